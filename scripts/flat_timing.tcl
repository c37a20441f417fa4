set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set top $::env(TOP)
set partition $::env(PARTITION)
set instances $::env(INSTANCES)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# libraries of the session's corner
array set cell_lib {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![info exists cell_lib($corner)]} {
  puts "FLAT unknown corner $corner"
  exit 1
}
define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_lib($corner).lib
foreach master $::env(MEMORIES) {
  read_liberty -corner $corner $sram_lib/${master}_$sram_corner($corner).lib
}

# both levels linked into one design
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top
puts "FLAT instances [llength [get_cells -hierarchical *]]"

# parasitics, the partition's once for every copy
# only the corner's first file is read with -corner and the rest are added to
# it by name, since each read with -corner starts the corner afresh and kept
# only the last copy's parasitics
set top_spef [lindex [array get ::env TOP_SPEF_[string toupper $corner]] 1]
set partition_spef [lindex [array get ::env PARTITION_SPEF_[string toupper $corner]] 1]
set target [list -corner $corner]
if {$top_spef ne ""} {
  read_spef {*}$target $top_spef
  set target [list -name $corner]
}
if {$partition_spef ne ""} {
  foreach instance $instances {
    read_spef {*}$target -path $instance $partition_spef
    set target [list -name $corner]
  }
}
sta::redirect_string_begin
report_parasitic_annotation -name $corner
set annotation [sta::redirect_string_end]
puts "FLAT parasitics $corner: [join [regexp -all -inline {\d+ (?:\S+ )?unannotated} $annotation] {, }] drivers"

# constraints
# the top's SDC for the mode, then the partition's exceptions in each copy.
# its clocks, port delays, loads and case analysis belong to its own ports
# and are left to the top's SDC
set ::clock_tree_built 1

# port delays against the top's own registers
# while the top's SDC is read, at_mean_arrival is shown the top's registers
# only, as in the top's sign-off, which leaves partitions and memories out as
# blocks. over the whole session its mean and reference fall in a partition
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_flat {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  lmap pin $found {
    set instance [$pin instance]
    if {[lindex [split [get_full_name $instance] /] 0] in $::instances || [[$instance cell] name] in $::env(MEMORIES)} {
      continue
    }
    set pin
  }
}
read_sdc constraints/$top.$mode.sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "FLAT port reference [string map {, " "} $name]"
}
set_propagated_clock [all_clocks]

set skipped {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
  set_max_fanout set_input_delay set_output_delay source}
set file [open constraints/$partition.$mode.sdc]
set text [read $file]
close $file
set applied 0
set failed 0
foreach instance $instances {
  current_instance $instance
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set words [string trim $command]
    set command ""
    if {$words eq "" || [string index $words 0] eq "#"} {
      continue
    }
    set name [lindex [regexp -inline {^\S+} $words] 0]
    if {$name in $skipped || [string match "*at_mean_arrival*" $words]} {
      continue
    }
    # an exception on the partition's own ports would find the top's ports of
    # the same name and bound the whole path to the partition's share, so the
    # top's SDC alone bounds paths from ports
    if {[string match "*get_ports*" $words] && $name ne "set"} {
      continue
    }
    # a variable that only a skipped port delay reads may name ports of the
    # partition, which the top does not have
    if {[catch {uplevel #0 $words} message]} {
      if {$name ne "set"} {
        puts "FLAT exception not applied in $instance: [string range $words 0 80]: $message"
        incr failed
      }
    } elseif {$name ne "set"} {
      incr applied
    }
  }
  current_instance
}
puts "FLAT partition exceptions applied $applied, failed $failed"

# worst slack for each clock and check at the session's corner
set worst {}
foreach {check corner} [list max $corner min $corner] {
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set key [list $corner [$path check_role] $clock_name]
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
}
set file [open $out w]
dict for {key figures} $worst {
  lassign $key corner role clock_name
  lassign $figures slack endpoint
  puts $file [format "%-8s %-5s %-14s %-10s %9.3f  %s" $mode $corner [string map {" " _} $role] $clock_name $slack $endpoint]
}
close $file
if {$failed} {
  exit 1
}
