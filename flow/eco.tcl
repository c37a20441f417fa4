# hold after routing
# the earlier stages keep a hold margin for what routing takes. a miss left on
# the extracted database is repaired here: the cells already placed are
# locked, so only the new delay cells are legalized, and the nets that they
# split lose their wires and are routed again. the incremental global route
# restores the other nets from guides that detailed routing has outgrown, so
# its congestion is left to the detailed router. extraction drops the
# router's min-area patches from the wires in memory, so the routed checkpoint
# is extracted in a session of its own and only its SPEF is read here
set ::env(EXTRACT_CHECKPOINT) 6_4_route
exec openroad -no_init -no_splash -exit flow/extract.tcl > $build/logs/6_4_extract.log 2>@1
read_spef $build/6_4_route.spef

# constraints as sign-off reads them
# port delays count from the mean clock arrival at the level's own registers,
# with memories and partitions left out as blocks, on the extracted tree. read
# with the blocks in and before the parasitics, the top's input ports had
# 0.12 ns more hold than sign-off gave them
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_masters [[$inst getMaster] getName]
  }
}
rename ::sta::all_registers ::sta::all_registers_with_blocks
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_with_blocks {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  lmap pin $found {
    if {[[[$pin instance] cell] name] in $::block_masters} {
      continue
    }
    set pin
  }
}
read_tree_constraints
rename ::sta::all_registers {}
rename ::sta::all_registers_with_blocks ::sta::all_registers

set eco_hold_before [sta::worst_slack -min]
puts [format "eco: worst hold %.3f ns after detailed routing" $eco_hold_before]

if {$eco_hold_before < $eco_hold_trigger} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  set old_cells [llength [$block getInsts]]
  set old_names [dict create]
  foreach inst [$block getInsts] {
    dict set old_names [$inst getName] 1
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin
  apply_rule2_padding
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    if {[dict exists $old_names [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports/6_4_route_drc.rpt -droute_end_iter 20 -verbose 1
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [expr {[llength [$block getInsts]] - $old_cells}] cells added, [llength $touched] nets routed again"

}
