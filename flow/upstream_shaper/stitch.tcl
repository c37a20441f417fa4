# framer port buffers
# a framer port that meets a partition pin sits right under it. its buffer
# is placed in the south gap in the same column, the rows taken in turn from
# west to east, so that every link stays a short vertical run on Metal4 and
# the gap's rows fill evenly
set gap_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$block micronsToDbu $partition_south_gap] && [$box xMax] - [$box xMin] > [$block micronsToDbu 1000.0]} {
    lappend gap_rows [$box yMin]
  }
}
set gap_rows [lsort -integer $gap_rows]
if {[llength $gap_rows] < 4} {
  error "stitch: the south gap has [llength $gap_rows] full rows, at least four are needed for the framer port buffers"
}
set framer_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set inner [$buffer findITerm [expr {[$iterm isInputSignal] ? "X" : "A"}]]
    set others [lsearch -all -inline -not -exact [[$inner getNet] getITerms] $inner]
    if {[llength $others] == 1 && [[[[lindex $others 0] getInst] getMaster] getName] eq $partition_master} {
      lappend framer_buffers [list [lindex [[lindex $others 0] getAvgXY] 1] $buffer]
    }
  }
}
set index 0
foreach entry [lsort -integer -index 0 $framer_buffers] {
  lassign $entry x buffer
  set width [[$buffer getMaster] getWidth]
  set site [$block micronsToDbu $site_pitch]
  $buffer setLocation [expr {($x - $width / 2) / $site * $site}] [lindex $gap_rows [expr {1 + $index % 4}]]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "stitch: $index framer port buffers under their partition pins"

# partition chains
# each top chain runs through the top's own flops of its clock, then through
# the matching chain of every partition from east to west, so that it ends at
# u_port0, a millimetre from the scan ports. ended at u_port3, the 6 mm run
# back missed the scan output's functional budget by 0.18 ns at clk_pon. the
# partitions' own chain reports give the flops inside them, in shift order
set partition_chains {}
set partition_report [file join $partition_build reports scan_chains.tsv]
if {![file exists $partition_report]} {
  error "stitch: no chain report $partition_report of the partition"
}
set table [open $partition_report]
gets $table header
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] index port input output position name
  dict lappend partition_chains $index $name
}
close $table

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list $inst [[$inst getBBox] xMin]]
  }
}
set partitions [lmap entry [lsort -integer -decreasing -index 1 $partitions] {lindex $entry 0}]
if {[llength $partitions] != 4} {
  error "stitch: expected four $partition_master instances, found [llength $partitions]"
}

# lockup latches
# a partition's last flop and the next partition's first one sit on
# different branches of the tree, so each chain leaves a partition through a
# latch on the leaving partition's branch, open while that clock is low. it
# holds the bit for the first half of the cycle, which covers any skew to the
# next branch
proc lockup_latch {partition index port data place} {
  set block [ord::get_db_block]
  set name "scan_lockup_${index}_[$partition getName]"
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "scan_tie_${index}_[$partition getName]"]
  set tie_net [odb::dbNet_create $block "scan_tie_${index}_[$partition getName]_net"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [[$partition findITerm $port] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output

  lassign $place x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation [expr {$x + [[$latch getMaster] getWidth] + [$block micronsToDbu 1.0]}] $y
  $tie setPlacementStatus PLACED
  return $output
}

# partition scan inputs
# each partition's scan input takes its chain's bit through an AND with
# scan_en, so that in functional mode the pin holds the constant 0 that the
# RTL ties it to and the partition's scan muxes see no toggling
proc scan_input_gate {partition index data} {
  set block [ord::get_db_block]
  set name "scan_gate_${index}_[$partition getName]"
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $name]
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set output [odb::dbNet_create $block ${name}_x]
  [$gate findITerm X] connect $output

  set pin [[$partition findITerm "scan_in\[$index\]"] getBBox]
  $gate setLocation [$pin xMin] [expr {[$pin yMax] + [$block micronsToDbu 12.0]}]
  $gate setPlacementStatus PLACED
  return $output
}

# chain extension
# called with the net that the top's own part of a chain ends on. returns the
# net that drives the chain's scan output
proc extend_chain {index port previous} {
  global partitions partition_chains chain_tails
  if {![dict exists $partition_chains $index]} {
    error "stitch: the partition has no chain $index"
  }
  foreach partition $partitions {
    set input [$partition findITerm "scan_in\[$index\]"]
    set output [$partition findITerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      error "stitch: [$partition getName] has no scan pins for chain $index"
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [scan_input_gate $partition $index $previous]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create [ord::get_db_block] "[$partition getName]_scan_out_$index"]
    }
    foreach name [dict get $partition_chains $index] {
      dict lappend chain_tails $index "[$partition getName]/$name"
    }

    # the latch stands north of the scan output, beside the branch of the
    # partition it leaves, and the run to the next partition gets the half
    # cycle after the latch opens, 20 ns in shift. the last partition's chain
    # runs straight to its scan output, since it meets no register on another
    # branch of the tree
    set next [lindex $partitions [expr {[lsearch $partitions $partition] + 1}]]
    if {$next eq ""} {
      set previous [$output getNet]
      continue
    }
    set pin [$output getBBox]
    set place [list [$pin xMin] [expr {[$pin yMax] + [[ord::get_db_block] micronsToDbu 5.0]}]]
    set previous [lockup_latch $partition $index $port [$output getNet] $place]
  }
  return $previous
}
