# partition antenna diodes
# the partition's abstract carries no antenna values, so repair_antennas
# can't see the gates behind its inputs or the drivers behind its outputs.
# a diode stands beside every partition input on the north edge and beside
# every gate that a north output drives. the framer links on the south edge
# only cross the 30 um gap to their port buffers, which their diodes would
# crowd further, so those stubs are left to the antenna check of the GDS
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set gap [$block micronsToDbu 1.5]
set diodes 0

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::diode "partition_diode_[incr ::diodes]"]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {$x - [$::diode getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $partition_master} {
    continue
  }
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$outline yMax] - [$pin yMax] > [$pin yMin] - [$outline yMin]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$outline yMax] + $gap}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
          continue
        }
        set box [[$load getInst] getBBox]
        add_diode $net [expr {[$box xMax] + [$diode getWidth] / 2}] [$box yMin]
      }
    }
  }
}
puts "partition antenna diodes $diodes"

apply_rule2_padding
detailed_placement
global_connect

