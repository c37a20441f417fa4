set partition $::env(PARTITION)
set views $::env(VIEWS)
set corner $::env(CORNER)
file mkdir $views

read_db $::env(PARTITION_DB)
set block [ord::get_db_block]

# abstract LEF, corner free
# TopMetal1 holds nothing but the partition's supply pins, so its obstruction is dropped. Left in,
# it would cover those pins and every via that the top lands on them.
if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$partition.lef.tmp
  set lef_in [open $views/$partition.lef.tmp]
  set text [read $lef_in]
  close $lef_in
  regsub {\n\s*LAYER TopMetal1 ;\n\s*RECT[^\n]*;(?=\n\s*(LAYER|END))} $text {} text
  set lef_out [open $views/$partition.lef w]
  puts -nonewline $lef_out $text
  close $lef_out
  file delete $views/$partition.lef.tmp
  exit
}

# liberty of the corner, cells and memories
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set memory_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $memories [$master getName]] < 0} {
    lappend memories [$master getName]
  }
}
foreach memory $memories {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_[dict get $memory_corners $corner].lib
}

# constraints without driving cells
# write_timing_model would count a driving cell's delay into every arc, and the top adds its own
# drivers, so the partition's SDC is read with set_driving_cell left out.
set sdc_in [open $::env(PARTITION_SDC)]
set text [string map [list "\\\n" " "] [read $sdc_in]]
close $sdc_in
set sdc_out [open $views/${partition}_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out

# a routed partition has its clock tree, so its port delays count from the
# tree's mean arrival and its clocks propagate
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set ::clock_tree_built 1
}

# parasitics extracted when routed, else from placement when placed
# They are read ahead of the SDC, since its port delays count from the mean
# clock arrival at the registers, which needs the clock tree's wires.
source $::env(PLATFORM_DIR)/setRC.tcl
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $views/${partition}_$corner.spef
  read_spef $views/${partition}_$corner.spef
} elseif {$placed} {
  estimate_parasitics -placement
}
read_sdc $views/${partition}_$corner.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${partition}_$corner -cell_name $partition $views/${partition}_$corner.lib
