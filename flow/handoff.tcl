set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {[$block getName] ne $level} {
  error "$::env(DATABASE) holds [$block getName], not $level"
}

# netlists, without fill cells
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $out/$level.v
write_verilog -remove_cells $fillers -include_pwr_gnd $out/$level.pg.v

# abstract, before its metal5 and supply layer edit
write_abstract_lef -bloat_occupied_layers $out/$level.abstract.lef

# parasitics
# the kit's extraction rules hold one process model, so there is one
# extraction corner, as in the flow's own extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/$level.nominal.spef

# pin order
# each signal pin goes to the die edge that its shape touches, and each
# edge is listed in the direction of increasing x or y
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "port [$bterm getName] has [llength $bpins] pins"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "port [$bterm getName] has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [$box getDY]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [$box getDY]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
    set width [$box getDX]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
    set width [$box getDX]
  } else {
    error "port [$bterm getName] at [$box xMin] [$box yMin] touches no die edge"
  }
  lappend rows [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] $layer $width]
}
set file [open $out/$level.pins w]
puts $file [format "%-6s %5s %-26s %-6s %-7s %11s %9s" edge index port dir layer position_um width_um]
foreach edge {west north east south} {
  set index 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name direction layer width
    puts $file [format "%-6s %5d %-26s %-6s %-7s %11.3f %9.3f" $edge $index $name $direction $layer \
      [expr {$position / $dbu}] [expr {$width / $dbu}]]
    incr index
  }
}
close $file
puts "pins [llength $rows] signal ports"
