# slew and load after routing
# hold repair puts delay cells in front of memory inputs, and a delay cell that
# drives a long route can miss a memory's slew limit once the route is
# extracted and scaled to the slow corner. the routed database is extracted
# again, and a buffer is put beside the driver of each memory input over a
# fifth under its 0.595 ns limit and of every other slew miss. only
# the new buffers are legalized, and only their nets are routed again
set block [ord::get_db_block]
save_checkpoint 6_4_eco
set ::env(EXTRACT_CHECKPOINT) 6_4_eco
exec openroad -no_init -no_splash -exit flow/extract.tcl > $build/logs/6_4_eco_extract.log 2>@1
read_spef $build/6_4_eco.spef

set slew_nets {}
set memory_input_slew 0.476
# memories alone, since a partition is a block too and its inputs have no
# such limit. at the top the rule had listed 84 partition inputs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $memory_input_slew} {
      lappend slew_nets [$iterm getNet]
    }
  }
}
# other pins are judged on slew alone. the flow's blanket load margin of
# 0.24 pF held 180 top repeaters at 0.32 to 0.35 pF, far under their own
# limits of 0.6 to 4.8 pF, and a buffer beside such a driver changes nothing
# but crowded the incremental route

# sign-off's slow extraction adds 12% of capacitance, which raised a weak
# driver's 2.30 ns here to 2.56 ns there, over the kit's 2.507 ns. slews are
# therefore listed from four fifths of the kit's limit, the margin that the
# top's flow constraints keep, and the level's own limit is restored after
set lib_file [open $slow_lib]
if {![regexp -line {^\s*default_max_transition\s*:\s*([0-9.]+)} [read $lib_file] -> kit_slew]} {
  error "eco: no default_max_transition in $slow_lib"
}
close $lib_file
set_max_transition [expr {0.8 * $kit_slew}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set sdc_file [open $::env(SDC)]
set restore_slew 1000
regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $sdc_file] -> restore_slew
close $sdc_file
set_max_transition $restore_slew [current_design]
foreach line [split $violators "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
    set objects [get_pins -quiet $name]
    if {[llength $objects] == 0} {
      set objects [get_ports -quiet $name]
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $objects]]]
    if {$net ne "NULL" && [lsearch -exact $slew_nets $net] < 0} {
      lappend slew_nets $net
    }
  }
}

# a setting may add the cell outputs whose load is over a share of their own
# Liberty limit (eco_capacitance, a fraction such as 0.9), since sign-off's
# slow extraction reads more capacitance than this one. the limits are read
# from the slow view itself: report_check_types takes the lower of Liberty's
# limit and the top flow's blanket 0.24 pF, and so had listed 83 nets of the
# 128-bin top's fourth pass, up to 0.35 pF and each under nine tenths of its
# driver's own limit. pins without a limit of their own, such as a
# partition's, are left out
if {[info exists eco_capacitance] && $eco_capacitance > 0} {
  set lib_file [open $slow_lib]
  set cell_limits [dict create]
  set lib_cell ""
  set lib_pin ""
  foreach line [split [read $lib_file] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> lib_cell]} {
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> lib_pin]} {
      continue
    }
    if {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
      dict set cell_limits $lib_cell/$lib_pin $value
    }
  }
  close $lib_file
  if {[dict size $cell_limits] == 0} {
    error "eco: no max_capacitance read from $slow_lib"
  }
  set lowest [tcl::mathfunc::min {*}[dict values $cell_limits]]
  # every pin over the share of the lowest limit is listed, with its load
  set_max_capacitance [expr {$eco_capacitance * $lowest}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -verbose -digits 4
  set violators [sta::redirect_string_end]
  # the level's own blanket limit again, or none under Liberty's
  set sdc_file [open $::env(SDC)]
  set restore 1000
  regexp -line {^\s*set_max_capacitance\s+([0-9.]+)\s+\[current_design\]} [read $sdc_file] -> restore
  close $sdc_file
  set_max_capacitance $restore [current_design]
  set listed 0
  set over 0
  foreach {match name load} [regexp -all -inline {Pin (\S+) [^\n]*\n[^\n]*\ncapacitance\s+([0-9.]+)} $violators] {
    incr listed
    set objects [get_pins -quiet $name]
    if {[llength $objects] == 0} {
      continue
    }
    set key "[get_property [get_cells -of_objects $objects] ref_name]/[get_property $objects lib_pin_name]"
    if {![dict exists $cell_limits $key] || $load <= $eco_capacitance * [dict get $cell_limits $key]} {
      continue
    }
    incr over
    set net [$block findNet [get_full_name [get_nets -of_objects $objects]]]
    if {$net ne "NULL" && [lsearch -exact $slew_nets $net] < 0} {
      lappend slew_nets $net
    }
  }
  puts "eco: $listed pins over [expr {$eco_capacitance * $lowest}] pF, $over over [expr {$eco_capacitance}] of their own limit"
}

set touched {}
set count 0
if {[llength $slew_nets] > 0} {
  set placed {}
  set old_names [dict create]
  foreach inst [$block getInsts] {
    dict set old_names [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  global_route -start_incremental
  foreach net $slew_nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    # at the driver's pin, since a partition's origin lies far from its pins
    set pin [$driver getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set name [$net getName]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    incr count
  }
  foreach inst [$block getInsts] {
    if {[dict exists $old_names [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set buffer_net [$iterm getNet]
      if {$buffer_net ne "NULL" && [$buffer_net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $buffer_net] < 0} {
        lappend touched $buffer_net
      }
    }
  }
  apply_rule2_padding
  detailed_placement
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
}
puts "eco: [llength $slew_nets] nets over their slew or load limit, $count buffers added, [llength $touched] nets routed again"

# hold after the new buffers
# a setting may extract the database again and repair hold once more when
# this ECO added buffers. in the 128-bin top's fourth pass, 83 buffers added
# after the hold ECO left hold at -0.288 ns
if {$count > 0 && [info exists eco_slew_hold] && $eco_slew_hold} {
  save_checkpoint 6_4_slew
  set ::env(EXTRACT_CHECKPOINT) 6_4_slew
  exec openroad -no_init -no_splash -exit flow/extract.tcl > $build/logs/6_4_slew_extract.log 2>@1
  read_spef $build/6_4_slew.spef
  puts [format "eco: worst setup %.3f ns and hold %.3f ns after the slew and load buffers" [sta::worst_slack -max] \
    [sta::worst_slack -min]]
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
    puts "eco: [llength $added] cells added for hold after the slew and load buffers, $routed nets routed again"
  }
}
