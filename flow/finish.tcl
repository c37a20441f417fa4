source flow/common.tcl
load_routing_checkpoint 6_4_route
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# last hold misses
define_process_corner -ext_model_index 0 nominal
# the top's short input paths lose about 0.04 ns more hold in sign-off's fast
# corner, whose capacitance is the extraction's times 0.88, than the partition's
set eco_hold_margin [dict get {port_scheduler 0.05 upstream_shaper 0.1} $level]
# the repair starts under the trigger. the partition's sign-off reads about
# 0.04 ns more hold than this extraction (+0.089 against +0.047 ns), and the
# top's input ports as much less, so the top repairs while under its margin
set eco_hold_trigger [dict get {port_scheduler 0 upstream_shaper 0.1} $level]
source flow/eco.tcl

# last setup misses, and hold again after them
source flow/eco_setup.tcl

# last slew and load misses
source flow/eco_slew.tcl

# memory input diodes
# check_antennas takes a driver that only a higher metal joins as the diode of
# a lower layer's island, so a long Metal3 run into a memory input that meets
# its driver through Metal4 passes it and fails the strict check of the GDS
# (269.2 at u_group_shaper.u_bucket_low B_ADDR[2] at 128 bins). the top puts
# a diode beside every memory input that logic drives, after the last buffer
# that the ECOs insert in front of it, just outside the memory's halo
set memory_diodes [dict get {port_scheduler 0 upstream_shaper 1} $level]
if {$memory_diodes} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set gap [$block micronsToDbu [expr {$macro_halo + 0.5}]]
  global_route -start_incremental
  set added {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
          [string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$diode getWidth] / 2}]
      if {[$outline yMax] - [$pin yMax] < [$pin yMin] - [$outline yMin]} {
        set y [expr {[$outline yMax] + $gap}]
      } else {
        set y [expr {[$outline yMin] - $gap - [$diode getHeight]}]
      }
      set cell [odb::dbInst_create $block $diode "memory_diode_[llength $added]"]
      [$cell findITerm A] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend added $cell
    }
  }
  global_connect
  set routed [eco_route_changed $added]
  puts "memory input diodes [llength $added], $routed nets routed again"
}

# antennas left after routing
# global routing repairs them with margin, and up to five more rounds mend
# the few nets that detailed routing or the hold repair makes longer than
# their global routes
for {set round 0} {$round < 5 && [check_antennas] > 0} {incr round} {
  set routed_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set routed_cells [$inst getName] 1
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30

  # a diode put on a tie column or against a padded cell is legalized again,
  # with the routed cells locked where they are
  if {[catch {check_placement}]} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $routed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    apply_rule2_padding
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
  }
  detailed_route -output_drc $reports/6_4_route_drc.rpt -droute_end_iter 20 -verbose 1
}

# the hold repair and the antenna rounds route some trunk nets again
source flow/clock_trunks.tcl

# trunk nets left short
# the trunk rounds give each metal4 and metal5 run two repair iterations. a
# trunk net beside its driver had its via stack under another trunk's metal4
# wire, which two iterations left shorted, so that a later run took it down
# to metal2 and metal3. a net left short gets one more run with ten
set trunk_route [short_trunk_nets]
if {[llength $trunk_route] > 0} {
  foreach net [$trunk_block getNets] {
    $net clearGuides
  }
  foreach net $trunk_nets {
    set_trunk_guides $net
  }
  foreach net $trunk_route {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
  pin_access
  file delete $reports/6_4_trunks_drc.rpt
  detailed_route -output_drc $reports/6_4_trunks_drc.rpt -droute_end_iter 10 -no_pin_access -verbose 1
  lassign [marker_nets $reports/6_4_trunks_drc.rpt] markers
  puts "clock trunks: [llength $trunk_route] short nets routed with ten iterations, $markers markers"

  # markers are mended on the flow's layers around the trunk wires
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  if {$markers > 0} {
    foreach net [$trunk_block getNets] {
      if {[dict exists $trunk_ids [$net getId]]} {
        $net clearGuides
      } else {
        restore_guides $net
      }
    }
    pin_access
    file delete $reports/6_4_route_drc.rpt
    detailed_route -output_drc $reports/6_4_route_drc.rpt -droute_end_iter 20 -no_pin_access -verbose 1
    lassign [marker_nets $reports/6_4_route_drc.rpt] markers
    puts "clock trunks: last run leaves $markers markers"
  }
  foreach net [$trunk_block getNets] {
    restore_guides $net
  }
  short_trunk_nets
}
set antenna_nets [check_antennas -report_file $reports/6_4_route_antennas.txt]

# fill
# plain fill cells only, since decap cells break the kit's Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose

# routed views
save_checkpoint 6_final
write_def $build/6_final.def.tmp
file rename -force $build/6_final.def.tmp $build/6_final.def

# figures
# the database and the DEF are written first, since extraction drops the
# router's patches
set violations 0
if {[file exists $reports/6_4_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/6_4_route_drc.rpt]]
}
set file [open $reports/6_4_route.txt w]
puts $file "router_violations $violations"
puts $file "antenna_nets $antenna_nets"
close $file
tee -file $reports/6_4_route.txt -append "report_wire_length -detailed_route -summary"
puts [exec cat $reports/6_4_route.txt]

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_setup 6_4_route
report_hold 6_4_route
report_utilization 6_4_route
write_boxes $build/6_4_route.boxes
