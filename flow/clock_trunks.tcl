set trunk_start [clock seconds]
set trunk_block [ord::get_db_block]
set trunk_tech [ord::get_db_tech]

# clock trunk nets
# from each clock port through buffers, inverters and clock gates, every net
# that reaches no other sink
proc clock_trunk_nets {} {
  set passing {sg13g2_buf_ {A X} sg13g2_inv_ {A Y} sg13g2_slgcp_ {CLK GCLK} sg13g2_lgcp_ {CLK GCLK}}
  set pending {}
  foreach port {clk_core clk_pon} {
    lappend pending [[$::trunk_block findBTerm $port] getNet]
  }
  set seen {}
  set trunk {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set pins {}
      dict for {prefix pair} $passing {
        if {[string match $prefix* [$master getName]]} {
          set pins $pair
        }
      }
      if {$pins ne {} && [[$iterm getMTerm] getName] eq [lindex $pins 0]} {
        set output [[$iterm getInst] findITerm [lindex $pins 1]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        incr sinks
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      lappend trunk $net
    }
  }
  return $trunk
}

# trunk nets under the share
# wire length by layer along the routed paths, vias left out
proc short_trunk_nets {} {
  set short {}
  set total 0
  set upper 0
  foreach net $::trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend short $net
      continue
    }
    set net_total 0
    set net_upper 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      set point [odb::dbWirePath_point_get $path]
      set x [$point x]
      set y [$point y]
      while {[$paths getNextShape $shape]} {
        set point [odb::dbWirePathShape_point_get $shape]
        if {![[odb::dbWirePathShape_shape_get $shape] isVia]} {
          set length [expr {abs([$point x] - $x) + abs([$point y] - $y)}]
          incr net_total $length
          if {[[odb::dbWirePathShape_layer_get $shape] getName] in {Metal4 Metal5}} {
            incr net_upper $length
          }
        }
        set x [$point x]
        set y [$point y]
      }
    }
    incr total $net_total
    incr upper $net_upper
    if {10 * $net_upper < 9 * $net_total} {
      lappend short $net
    }
  }
  puts [format "clock trunks: %d of %d nets under 90%% on Metal4 and Metal5, share %.1f%%" \
    [llength $short] [llength $::trunk_nets] [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}]]
  return $short
}

# trunk guides
# metal4 and metal5 over every gcell of the global route, metal1 to metal3
# only in the gcells of the pins for the via stacks down to them
proc set_trunk_guides {net} {
  set tiles {}
  foreach guide [dict get $::held_guides [$net getId]] {
    lappend tiles [lrange $guide 2 5]
  }
  set grid [$::trunk_block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$::trunk_block getDieArea]
  set pin_tiles {}
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set column [expr {max(0, [lsearch -bisect -integer $grid_x [expr {([$pin xMin] + [$pin xMax]) / 2}]])}]
    set row [expr {max(0, [lsearch -bisect -integer $grid_y [expr {([$pin yMin] + [$pin yMax]) / 2}]])}]
    set x1 [expr {$column + 1 < [llength $grid_x] ? [lindex $grid_x $column+1] : [$die xMax]}]
    set y1 [expr {$row + 1 < [llength $grid_y] ? [lindex $grid_y $row+1] : [$die yMax]}]
    lappend pin_tiles [list [lindex $grid_x $column] [lindex $grid_y $row] $x1 $y1]
  }
  $net clearGuides
  foreach name {Metal4 Metal5} {
    set layer [$::trunk_tech findLayer $name]
    foreach tile [lsort -unique [concat $tiles $pin_tiles]] {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$tile] 0
    }
  }
  foreach name {Metal1 Metal2 Metal3} {
    set layer [$::trunk_tech findLayer $name]
    foreach tile [lsort -unique $pin_tiles] {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$tile] 0
    }
  }
}

proc restore_guides {net} {
  $net clearGuides
  foreach guide [dict get $::held_guides [$net getId]] {
    lassign $guide layer via x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}

# nets of the router's markers
# returns the marker count, the trunk nets, the other nets, and the trunk
# nets of markers between trunk nets alone
proc marker_nets {report} {
  set trunk {}
  set others {}
  set lone {}
  set markers 0
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    incr markers
    set marker_trunk {}
    set marker_others 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$::trunk_block findNet [string range $source 4 end]]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[dict exists $::trunk_ids [$net getId]]} {
        dict set trunk [$net getId] $net
        lappend marker_trunk $net
      } else {
        dict set others [$net getId] $net
        incr marker_others
      }
    }
    if {$marker_others == 0} {
      foreach net $marker_trunk {
        dict set lone [$net getId] $net
      }
    }
  }
  return [list $markers [dict values $trunk] [dict values $others] [dict values $lone]]
}

set trunk_nets [clock_trunk_nets]
set trunk_ids {}
foreach net $trunk_nets {
  dict set trunk_ids [$net getId] 1
}
set trunk_route [short_trunk_nets]

# guides held back
# a net without guides keeps its wires, so each run gets guides only for
# the nets that it may move
set held_guides {}
foreach net [$trunk_block getNets] {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  dict set held_guides [$net getId] $guides
}

# rounds
# the short trunk nets are routed again on metal4 and metal5 alone, with
# every trunk net free to move and the other wires fixed. the other nets in
# that run's markers are then routed again on the flow's layers around the
# fixed trunk wires. a trunk net left short or in a marker goes back to the
# metal4 and metal5 run of the next round. the router keeps its layers and
# wires from its first run of the session, and only pin access reads them
# again, so pin access runs before every change of layers
set trunk_round 0
set trunk_markers 0
while {$trunk_round < 3 && ([llength $trunk_route] > 0 || $trunk_markers != 0)} {
  incr trunk_round

  set marked_others {}
  set marked_lone {}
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
    detailed_route -output_drc $reports/6_4_trunks_drc.rpt -droute_end_iter 2 -no_pin_access -verbose 1
    lassign [marker_nets $reports/6_4_trunks_drc.rpt] markers marked_trunk marked_others marked_lone
    puts "clock trunks: round $trunk_round, [llength $trunk_route] trunk nets routed on Metal4 and Metal5,\
      $markers markers with [llength $marked_others] other nets"
  }

  # a trunk net in a marker between trunk nets alone may move in this run
  foreach net [$trunk_block getNets] {
    if {[dict exists $trunk_ids [$net getId]]} {
      $net clearGuides
    } else {
      restore_guides $net
    }
  }
  foreach net $marked_lone {
    set_trunk_guides $net
  }
  foreach net $marked_others {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  pin_access
  file delete $reports/6_4_route_drc.rpt
  detailed_route -output_drc $reports/6_4_route_drc.rpt -droute_end_iter 20 -no_pin_access -verbose 1

  lassign [marker_nets $reports/6_4_route_drc.rpt] trunk_markers marked_trunk
  set trunk_route [short_trunk_nets]
  foreach net $marked_trunk {
    if {$net ni $trunk_route} {
      lappend trunk_route $net
    }
  }
  puts "clock trunks: round $trunk_round leaves $trunk_markers markers, [llength $marked_trunk] trunk nets in them"
}

# last resort
# a trunk net still in a marker may leave metal4 and metal5 where it must,
# since a clean route comes before the share
if {$trunk_markers > 0} {
  foreach net $marked_trunk {
    restore_guides $net
  }
  file delete $reports/6_4_route_drc.rpt
  detailed_route -output_drc $reports/6_4_route_drc.rpt -droute_end_iter 20 -no_pin_access -verbose 1
  lassign [marker_nets $reports/6_4_route_drc.rpt] trunk_markers
  short_trunk_nets
  puts "clock trunks: last run leaves $trunk_markers markers"
}

# guides given back
foreach net $trunk_nets {
  restore_guides $net
}
puts "clock trunks: [expr {[clock seconds] - $trunk_start}] s"
