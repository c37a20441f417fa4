set top $::env(TOP)
set partition $::env(PARTITION)
set corner $::env(CORNER)

# both levels flat, one corner
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set memory_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
set memories {}
foreach netlist [list $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)] {
  set netlist_in [open $netlist]
  lappend memories {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $netlist_in]]
  close $netlist_in
}
foreach memory [lsort -unique $memories] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_[dict get $memory_corners $corner].lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top
read_spef $::env(TOP_SPEF)
set copies [get_cells -filter "ref_name == $partition"]
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# port registers
# the register at the far end of the worst path from or to each data port,
# and its clock arrival midway between early and late
set file [open $::env(OUT) w]
puts $file "# corner $corner, [llength $copies] copies of $partition"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clk_|rst_|test_mode|scan_en)} $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
  }
  foreach path $paths {
    # an input may end on a clock gate's enable, and an output starts at a register's output
    set clock_pin ""
    if {[get_property $port direction] eq "input"} {
      set clock_pin [get_property $path endpoint_clock_pin]
    } else {
      foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]]] {
        if {[get_property $pin is_register_clock]} {
          set clock_pin $pin
        }
      }
    }
    if {$clock_pin in {"" NULL}} {
      puts $file "$name\t-\t-\t-"
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1] {
      dict for {analysis seconds} $corners {
        puts $file [format "%s\t%s\t%s\t%.4f" $name $clock [get_full_name $clock_pin] [sta::time_sta_ui $seconds]]
      }
    }
  }
}
close $file
