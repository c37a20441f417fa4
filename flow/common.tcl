set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
# the level's settings, or a derivative's (make BINS=128), which source them first
source [expr {[info exists ::env(LEVEL_CONFIG)] && $::env(LEVEL_CONFIG) ne "" ? $::env(LEVEL_CONFIG) : "flow/$level/config.tcl"}]

set_thread_count $::env(THREADS)

# kit views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

proc read_libraries {} {
  read_liberty $::slow_lib
  foreach macro $::macro_masters {
    read_liberty $::sram_dir/lib/${macro}_slow_1p08V_125C.lib
  }
  if {[info exists ::block_libs]} {
    read_liberty [dict get $::block_libs slow]
  }
}

# slow and fast corners
# from the clock tree on, hold is repaired at both corners, so the later
# stages load both views of every cell and memory
set fast_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

proc read_corner_libraries {} {
  define_corners slow fast
  read_liberty -corner slow $::slow_lib
  read_liberty -corner fast $::fast_lib
  foreach macro $::macro_masters {
    read_liberty -corner slow $::sram_dir/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $::sram_dir/lib/${macro}_fast_1p32V_m55C.lib
  }
  if {[info exists ::block_libs]} {
    read_liberty -corner slow [dict get $::block_libs slow]
    read_liberty -corner fast [dict get $::block_libs fast]
  }
}

proc read_physical_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $::macro_masters {
    read_lef $::sram_dir/lef/$macro.lef
  }
  if {[info exists ::block_lefs]} {
    foreach lef $::block_lefs {
      read_lef $lef
    }
  }
}

proc load_checkpoint {name} {
  read_libraries
  read_db $::build/$name.odb
}

proc load_routing_checkpoint {name} {
  read_corner_libraries
  read_db $::build/$name.odb
}

proc save_checkpoint {name} {
  write_db $::build/$name.odb.tmp
  file rename -force $::build/$name.odb.tmp $::build/$name.odb
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
}

# constraints on a built tree
# port delays then count from the registers' mean clock arrival. scan enable
# is left free, so that hold repair also covers the shift paths
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  source $::platform/setRC.tcl
}

# rule 2 padding
# one free site each side of every flop, clock gate and cell with five or more
# signal pins. dpl keeps the padding only for the session, so every stage that
# legalizes calls this first
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set name [$master getName]
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signals
        }
      }
      if {$signals >= 5 || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} $name]} {
        lappend masters $name
      }
    }
  }
  return $masters
}

proc apply_rule2_padding {} {
  set_placement_padding -masters [padded_masters] -left 1 -right 1
}

# reserved track clearance
# no supply shape on metal5 may come nearer a reserved track than the wide
# metal spacing
proc check_reserved_clearance {} {
  set block [ord::get_db_block]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set pitch [expr {4 * [$metal5 getPitchY]}]
  set keep [expr {[$metal5 getWidth] / 2 + [$block micronsToDbu 0.24]}]
  set offenders {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $metal5} {
          continue
        }
        set track [expr {int(ceil(double([$box yMin] - $keep) / $pitch)) * $pitch}]
        if {$track < [$box yMax] + $keep} {
          lappend offenders "[$net getName] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]"
        }
      }
    }
  }
  if {$offenders ne {}} {
    error "[llength $offenders] metal5 supply shapes crowd a reserved track, first at [lindex $offenders 0] um"
  }
}

# reserved metal5 tracks
# every fourth metal5 track from the die origin carries the chip's routes past
# the block. a blockage as wide as a minimum wire keeps each one free. pdngen
# takes these blockages for wide metal and strips the straps beside them, so
# they go in after the grid
proc reserve_metal5_tracks {} {
  set block [ord::get_db_block]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set pitch [expr {4 * [$metal5 getPitchY]}]
  set half_width [expr {[$metal5 getWidth] / 2}]
  set die [$block getDieArea]
  set count 0
  for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $pitch} {
    odb::dbObstruction_create $block $metal5 [$die xMin] [expr {max($y - $half_width, [$die yMin])}] \
      [$die xMax] [expr {min($y + $half_width, [$die yMax])}]
    incr count
  }
  return $count
}

# setup reports
# worst and total negative slack for each capture clock, then the worst
# paths of each clock in short form and in full
proc report_setup {stage} {
  set summary {}
  foreach clock [all_clocks] {
    dict set summary [get_name $clock] [list 1e30 0.0 0]
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    if {$clock in {"" NULL}} {
      continue
    }
    set name [get_name $clock]
    set slack [get_property $path slack]
    lassign [dict get $summary $name] worst total failing
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set summary $name [list $worst $total $failing]
  }

  set file [open $::reports/${stage}_setup.txt w]
  puts $file [format "%-10s %9s %10s %9s" clock wns_ns tns_ns failing]
  dict for {name figures} $summary {
    lassign $figures worst total failing
    puts $file [format "%-10s %9.3f %10.3f %9d" $name $worst $total $failing]
  }
  puts $file ""
  puts $file [format "%-8s %8s %6s  %s" clock slack_ns cells "startpoint -> endpoint"]
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    if {$clock in {"" NULL} || [$path is_path_delay] || ![string match *setup [$path check_role]]} {
      continue
    }
    lappend rows [list [get_name $clock] [get_property $path slack] [expr {[llength [get_property $path points]] / 2}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach row [lsort -real -index 1 $rows] {
    puts $file [format "%-8s %8.3f %6d  %s -> %s" {*}$row]
  }
  close $file
  puts [exec cat $::reports/${stage}_setup.txt]

  file delete $::reports/${stage}_paths.txt
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout input_pin} -digits 3 >> $::reports/${stage}_paths.txt
  }
  report_worst_slack -max -digits 3 >> $::reports/${stage}_paths.txt
  report_tns -digits 3 >> $::reports/${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.txt
}

# hold reports
# worst and total negative hold slack for each capture clock over the loaded
# corners, then electrical misses
proc report_hold {stage} {
  set summary {}
  foreach clock [all_clocks] {
    dict set summary [get_name $clock] [list 1e30 0.0 0]
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    if {$clock in {"" NULL}} {
      continue
    }
    set name [get_name $clock]
    set slack [get_property $path slack]
    lassign [dict get $summary $name] worst total failing
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set summary $name [list $worst $total $failing]
  }
  set file [open $::reports/${stage}_hold.txt w]
  puts $file [format "%-10s %9s %10s %9s" clock whs_ns ths_ns failing]
  dict for {name figures} $summary {
    lassign $figures worst total failing
    puts $file [format "%-10s %9.3f %10.3f %9d" $name $worst $total $failing]
  }
  close $file
  puts [exec cat $::reports/${stage}_hold.txt]
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout input_pin} \
    -digits 3 > $::reports/${stage}_hold_paths.txt
}

# utilization
# standard cells over the rows that the macros and their halos leave free
proc report_utilization {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set file [open $::reports/${stage}_utilization.txt w]
  puts $file "instances $cells"
  puts $file "cell_area_um2 [format %.0f $cell_area]"
  puts $file "macro_area_um2 [format %.0f $macro_area]"
  puts $file "core_area_um2 [format %.0f [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]"
  puts $file "free_row_area_um2 [format %.0f $row_area]"
  puts $file "utilization_pct [format %.1f [expr {100 * $cell_area / $row_area}]]"
  close $file
  puts [exec cat $::reports/${stage}_utilization.txt]
}

# picture outline
# die, memories, cells, pins and blockages as plain boxes in microns, which
# picture.py draws
proc write_boxes {path} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set file [open $path w]
  set die [$block getDieArea]
  puts $file "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]} {
      set kind flop
    } elseif {[regexp {lgcp} [$master getName]]} {
      set kind gate
    } else {
      set kind cell
    }
    set box [$inst getBBox]
    puts $file "$kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $file "blockage [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      puts $file "pin [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
    }
  }
  close $file
}
