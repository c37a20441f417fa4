set level $::env(LEVEL)
set corner $::env(CORNER)

# one corner a session
# with several corners loaded, a timing model of the fast corner takes the
# slow clock-to-output, and the helper's mean arrival mixes the corners
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set memory_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_db $::env(DATABASE)
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $masters [$master getName]] < 0} {
    lappend masters [$master getName]
  }
}
foreach master $masters {
  if {[string match RM_IHPSG13_* $master]} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $memory_corners $corner].lib
  } else {
    read_liberty $::env(BLOCK_LIBS)/${master}_$corner.lib
  }
}

# constraints
# a timing model is written without set_driving_cell, which would count the
# driver's delay into every arc, while the chip adds its own drivers
set sdc $::env(SDC)
if {[info exists ::env(WRITE_LIB)]} {
  set sdc_in [open $::env(SDC)]
  set text [string map [list "\\\n" " "] [read $sdc_in]]
  close $sdc_in
  set sdc [file rootname $::env(WRITE_LIB)].sdc
  set sdc_out [open $sdc w]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $sdc_out $line
    }
  }
  close $sdc_out
}

# parasitics ahead of the constraints, as for the partition views that the top reads, since the port
# delays count from the mean clock arrival at the registers, which needs the clock tree's wires
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(WRITE_LIB)]} {
  write_timing_model -library_name ${level}_$corner -cell_name $level $::env(WRITE_LIB)
  file delete $sdc
}
if {[info exists ::env(WRITE_SDC)]} {
  write_sdc -no_timestamp -digits 4 $::env(WRITE_SDC)
}

# worst slack of each capture clock
if {[info exists ::env(REPORT)]} {
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
    dict for {name slack} $worst {
      puts [format "SLACK %s %s %s %.4f" $corner $check $name $slack]
    }
  }
}
