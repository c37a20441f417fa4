set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

# outline from the partition's own size
set partition [[ord::get_db] findMaster $partition_master]
if {$partition eq "NULL"} {
  error "floorplan: no LEF view of $partition_master"
}
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
if {abs($partition_width - [snap $partition_width $site_pitch]) > 1e-6} {
  error "floorplan: $partition_master width $partition_width is off the $site_pitch um grid"
}

# The height is rounded up to the 15.12 um step (four rows, nine reserved Metal5 tracks) and the
# width follows from the 6:1 outline, so the centre region takes whatever the partitions leave.
set die_height [expr {ceil(($partition_south_gap + $partition_height + $north_channel) / $height_step - 1e-9) * $height_step}]
set die_width [expr {$aspect_ratio * $die_height}]
if {$die_size ne {}} {
  lassign $die_size die_width die_height
}
set centre_width [expr {$die_width - 2 * $west_margin - 4 * $partition_width - 2 * $partition_channel}]
if {$centre_width < $centre_minimum} {
  error "floorplan: centre region $centre_width um is below $centre_minimum um"
}
# The core keeps one row and ten sites from the die edge, so rails and straps stay inside it.
set core_margin_x [expr {10 * $site_pitch}]
set core_margin_y $row_height
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] \
  [expr {$die_height - $core_margin_y}]] -site CoreSite

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_pitch -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
  error "floorplan: expected four $partition_master instances, found [llength $partitions]"
}
set east_pair [expr {$die_width - $west_margin - 2 * $partition_width - $partition_channel}]
set partition_x [list $west_margin \
  [expr {$west_margin + $partition_width + $partition_channel}] \
  $east_pair \
  [expr {$east_pair + $partition_width + $partition_channel}]]
set placements {}
foreach name $partitions x $partition_x orientation {R0 R0 MY MY} {
  place_inst -name $name -location [list $x $partition_south_gap] -orientation $orientation -status FIRM
  lappend placements [format "partition %s %.2f %.2f %s" $name $x $partition_south_gap $orientation]
}
set centre_west [expr {[lindex $partition_x 1] + $partition_width}]
set centre_east [lindex $partition_x 2]
set centre_middle [expr {($centre_west + $centre_east) / 2}]
set partition_top [expr {$partition_south_gap + $partition_height}]

# group memories, south of the centre region, pins facing north
set memories [instances_of $group_memory_master]
set memory [[ord::get_db] findMaster $group_memory_master]
set memory_width [ord::dbu_to_microns [$memory getWidth]]
set memory_height [ord::dbu_to_microns [$memory getHeight]]
set memory_x [snap [expr {$centre_middle - $memory_width - $group_memory_gap / 2}] $site_pitch]
foreach name $memories {
  place_inst -name $name -location [list $memory_x $partition_south_gap] -orientation MX -status FIRM
  lappend placements [format "memory %s %.2f %.2f MX" $name $memory_x $partition_south_gap]
  set memory_east [expr {$memory_x + $memory_width}]
  create_blockage -region [list [expr {$memory_x - $macro_halo}] $partition_south_gap \
    [expr {$memory_east + $macro_halo}] \
    [expr {$partition_south_gap + $memory_height + $macro_halo}]]
  set memory_x [snap [expr {$memory_east + $group_memory_gap}] $site_pitch]
}

# plain channels between the partitions of each pair
foreach west {0 2} {
  set channel_west [expr {[lindex $partition_x $west] + $partition_width}]
  set channel_east [lindex $partition_x [expr {$west + 1}]]
  create_blockage -region [list $channel_west $partition_south_gap $channel_east $partition_top]
}

# Rows end a little short of every block, so that no rail runs onto a block's Metal1 obstruction.
cut_rows -halo_width_x $block_halo_x -halo_width_y $block_halo_y

# pins
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set_io_pin_constraint -pin_names [ports_matching $west_pins] \
  -region left:[expr {$partition_top + 5}]-[expr {$die_height - 5}]
set north_west [expr {$centre_middle - $north_pin_span / 2}]
set_io_pin_constraint -pin_names [ports_matching $north_pins] \
  -region top:$north_west-[expr {$north_west + $north_pin_span}]
set_io_pin_constraint -pin_names [ports_matching $centre_south_pins] \
  -region bottom:[expr {$centre_middle - 10}]-[expr {$centre_middle + 10}]

# A framer port that drives or reads a partition pin directly sits right under that pin, so the link
# crosses the south gap in one straight Metal4 run. place_pin takes the pin's centre, which is set half
# the pin's length inside the die. Others stay inside their own partition's span.
set pin_layer [$tech findLayer $vertical_pin_layer]
set pin_width [ord::dbu_to_microns [$pin_layer getWidth]]
set direct_ports {}
foreach name [ports_matching {pon[0-9]_*}] {
  set index [string index $name 3]
  set x {}
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[$iterm getInst] getName] eq [lindex $partitions $index]} {
      set x [snap [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]] $site_pitch]
    }
  }
  if {$x ne {}} {
    place_pin -pin_name $name -layer $vertical_pin_layer -location [list $x 0.5] \
      -pin_size [list $pin_width 1.0] -placed_status
    lappend direct_ports $name
  } else {
    set span_west [lindex $partition_x $index]
    set_io_pin_constraint -pin_names $name \
      -region bottom:$span_west-[expr {$span_west + $partition_width}]
  }
}
# place_pins moves PLACED pins of the inner partitions' spans, so the direct ports are made FIRM
# first and checked after
foreach name $direct_ports {
  foreach bpin [[$block findBTerm $name] getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 0.96

# direct ports under their pins
set misplaced {}
foreach name $direct_ports {
  set bterm [$block findBTerm $name]
  set port_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set pin_x [lindex [$iterm getAvgXY] 1]
    if {abs(([$port_box xMin] + [$port_box xMax]) / 2 - $pin_x) > [$block micronsToDbu $site_pitch]} {
      lappend misplaced $name
    }
  }
}
if {$misplaced ne {}} {
  error "floorplan: [llength $misplaced] direct framer ports are not under their partition pins: [lrange $misplaced 0 4]"
}

# report
set file [open $reports/floorplan.txt w]
puts $file [format "die_um %.2f %.2f" $die_width $die_height]
puts $file "direct_framer_ports [llength $direct_ports]"
puts $file [format "partition_um %.2f %.2f" $partition_width $partition_height]
puts $file [format "centre_region_um %.2f %.2f" $centre_west $centre_width]
puts $file [join $placements "\n"]
close $file
