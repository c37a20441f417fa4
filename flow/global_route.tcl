source flow/common.tcl
load_routing_checkpoint 6_2_cts
read_tree_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2}

# layers
# signals stay at or below Metal5. the clock nets from the root to the last
# buffer level route on Metal4 and Metal5, the leaf nets with the signals.
# the reserved Metal5 tracks are obstructions since the grid was built
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a level may add cells ahead of the routes
if {[file exists flow/$level/global_route.tcl]} {
  source flow/$level/global_route.tcl
}

# global routing
# an overflow stops the run here, before any detailed routing
apply_rule2_padding
global_route -congestion_iterations 100 -congestion_report_file $reports/6_3_congestion.rpt -verbose
estimate_parasitics -global_routing
report_setup 6_3_global_route_unrepaired
report_hold 6_3_global_route_unrepaired

# timing repair
# on the global routes' parasitics, then again over the nets that the new
# and resized cells change. a level whose long nets the placement estimate
# reads short has slew and load repaired here too, with margin for sign-off's
# extraction. setup keeps 0.6 ns of margin, since sign-off's
# slow extraction has about 12% more capacitance than this estimate and hold
# repair takes back about 0.1 ns
global_route -start_incremental
if {$route_repair_design} {
  repair_design -slew_margin 20 -cap_margin 20
}
repair_timing -setup -setup_margin 0.6

# rebuffer runs
# setup repair can string a run of rebuffer cells, each the only load of the
# one before, along a side branch that then becomes critical, and sign-off's
# extraction reads such a run far slower than this estimate (24 of them cost
# a decision-loop path 0.39 ns in the 128-bin partition). runs of four or
# more are taken out, and setup is repaired again without new buffers
proc rebuffer_runs {length} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} {
      continue
    }
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next $name [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set cells {}
  dict for {name successor} $next {
    if {[dict exists $has_previous $name]} {
      continue
    }
    set run [list $name]
    while {[dict exists $next [lindex $run end]]} {
      lappend run [dict get $next [lindex $run end]]
    }
    if {[llength $run] >= $length} {
      lappend cells {*}$run
    }
  }
  return $cells
}

set run_cells [rebuffer_runs 4]
if {[llength $run_cells] > 0} {
  remove_buffers {*}$run_cells
  repair_timing -setup -setup_margin 0.6 -skip_buffering
}
puts "global_route: [llength $run_cells] rebuffer cells in runs of four or more removed"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_3_congestion_incremental.rpt
estimate_parasitics -global_routing

# antennas
# repaired here with a wide margin, so that detailed routing needs one run
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
# a diode that the repair puts against a padded cell or on a tie column is
# legalized again
if {[catch {check_placement}]} {
  detailed_placement
}
check_placement -verbose
global_connect

# reports
report_setup 6_3_global_route
report_hold 6_3_global_route
report_utilization 6_3_global_route
write_boxes $build/6_3_global_route.boxes
save_checkpoint 6_3_global_route
