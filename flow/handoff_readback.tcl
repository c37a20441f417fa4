set level $::env(LEVEL)
set out [open $::env(OUT) w]

# abstract as OpenROAD reads it
if {$::env(STEP) eq "lef"} {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $::env(LEF)
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "$::env(LEF) has no macro $level"
  }
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  puts $out "macro [$master getName] [$master getType] [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $out "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName]\
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $out "obs [[$box getTechLayer] getName] [expr {[$box getDesignRuleWidth] / $dbu}]\
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
}

# netlist with its parasitics, slow corner, in sta
if {$::env(STEP) eq "parasitics"} {
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
  puts $out "instances [llength [get_cells *]]"
  puts $out "nets [llength [get_nets *]]"
  report_parasitic_annotation -report_unannotated > $::env(OUT).annotation

  # loads behind each unannotated driver
  set file [open $::env(OUT).annotation]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set nets [get_nets -quiet $name]
    } else {
      set nets [get_nets -quiet -of_objects [get_pins $name]]
    }
    set loads 0
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
          incr loads
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
          incr loads
        }
      }
    }
    puts $out "unannotated $name $loads"
  }
}
close $out
