# setup after routing
# a setting may size cells on the paths within a margin of zero on the
# extracted database, since sign-off's slow extraction reads paths of weak
# cells under heavy loads slower than this one does. only the resized cells
# are legalized, and the nets on their pins are routed again. faster cells
# take hold from short paths, so the database is extracted again and hold is
# repaired once more, as before
proc eco_route_changed {changed} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  apply_rule2_padding
  detailed_placement
  set touched {}
  foreach inst $changed {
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
  if {[llength $touched] > 0} {
    detailed_route -output_drc $::reports/6_4_route_drc.rpt -droute_end_iter 20 -verbose 1
  }
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  return [llength $touched]
}

if {[info exists eco_setup_margin]} {
  set block [ord::get_db_block]
  set old_masters [dict create]
  foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
  }
  puts [format "eco: worst setup %.3f ns after detailed routing" [sta::worst_slack -max]]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal
  set resized {}
  foreach inst [$block getInsts] {
    if {[dict exists $old_masters [$inst getName]] &&
        [dict get $old_masters [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  set routed [eco_route_changed $resized]
  puts "eco: [llength $resized] cells resized for setup, $routed nets routed again"

  save_checkpoint 6_4_setup
  set ::env(EXTRACT_CHECKPOINT) 6_4_setup
  exec openroad -no_init -no_splash -exit flow/extract.tcl > $build/logs/6_4_setup_extract.log 2>@1
  read_spef $build/6_4_setup.spef
  puts [format "eco: worst setup %.3f ns and hold %.3f ns after sizing" [sta::worst_slack -max] [sta::worst_slack -min]]
  if {[sta::worst_slack -min] < $eco_hold_trigger} {
    set old_names [dict create]
    foreach inst [$block getInsts] {
      dict set old_names [$inst getName] 1
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin
    set added {}
    foreach inst [$block getInsts] {
      if {![dict exists $old_names [$inst getName]]} {
        lappend added $inst
      }
    }
    set routed [eco_route_changed $added]
    puts "eco: [llength $added] cells added for hold after sizing, $routed nets routed again"
  }
}
