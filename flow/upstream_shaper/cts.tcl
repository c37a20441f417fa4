# centre of the top
set block [ord::get_db_block]
set partitions {}
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
if {[llength $partitions] != 4} {
  error "cts: expected four $partition_master instances, found [llength $partitions]"
}
set root_x [expr {([[[lindex $partitions 1] getBBox] xMax] + [[[lindex $partitions 2] getBBox] xMin]) / 2}]

# buffer chains
# one buffer at each point of a list of {x y}, the first fed by a net, the
# last driving a new net, which is returned
proc buffer_chain {name source points} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_master]
  set previous $source
  set i 0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master ${name}_$i]
    set net [odb::dbNet_create $block ${name}_${i}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set previous $net
    incr i
  }
  return $previous
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# a lockup latch takes its bit from a partition's scan output
proc leaves_partition {latch partition} {
  foreach iterm [[[$latch findITerm D] getNet] getITerms] {
    if {[$iterm getInst] eq $partition} {
      return 1
    }
  }
  return 0
}

# clock trunks
# each clock port feeds a chain of buffers along the north channel, so the
# long run from the west pin is laid out once and routed as clock. its last
# buffer is the root over the centre region
set step [$block micronsToDbu $trunk_step]
set core [$block getCoreArea]
set tree_nets {}
set register_roots {}
foreach {port offset} $trunk_offsets {
  set source [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$source getITerms] {
    if {[$iterm getInst] ni $partitions} {
      lappend loads $iterm
    }
  }
  set y [expr {$partition_top + [$block micronsToDbu $offset]}]
  set x [expr {[$core xMin] + [$block micronsToDbu 2.0]}]
  set count [expr {int(ceil(double($root_x - $x) / $step))}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [list [expr {$x + $i * $step}] $y]
  }
  lappend points [list $root_x $y]
  set root [buffer_chain ${port}_trunk $source $points]

  # partition branches
  # every partition clock pin gets a chain of the same number of buffers
  # from the root, spread evenly along the channel and ending over the pin,
  # so the near and far partitions see about the same delay
  set farthest 0
  foreach partition $partitions {
    set pin [[$partition findITerm $port] getBBox]
    set farthest [expr {max($farthest, abs([$pin xMin] - $root_x))}]
  }
  set stages [expr {int(ceil(double($farthest) / $step))}]
  foreach partition $partitions {
    set iterm [$partition findITerm $port]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set points {}
    for {set i 1} {$i <= $stages} {incr i} {
      lappend points [list [expr {$root_x + ($pin_x - $root_x) * $i / $stages}] $y]
    }
    lappend points [list $pin_x [expr {[$pin yMax] + [$block micronsToDbu 3.0]}]]
    set branch [buffer_chain ${port}_[$partition getName] $root $points]
    move_loads [list $iterm] $branch

    # a lockup latch stands beside the scan output of the partition that it
    # leaves and takes that partition's branch, so it closes on the edge that
    # launches the partition's bit. the register tree's nearest leaf is a
    # millimetre away
    set others {}
    foreach load $loads {
      set inst [$load getInst]
      if {[[$inst getMaster] getName] eq $lockup_latch && [leaves_partition $inst $partition]} {
        move_loads [list $load] $branch
      } else {
        lappend others $load
      }
    }
    set loads $others
  }

  # register root
  # the top's own registers, latches and memories hang on a buffer of their
  # own at the root, ahead of which the tree is delayed once it is built
  set register_root [buffer_chain ${port}_registers $root [list [list $root_x [expr {$y - [$block micronsToDbu 10.0]}]]]]
  move_loads $loads $register_root
  lappend tree_nets [$register_root getName]
  dict set register_roots $port $register_root
  puts "cts: $port trunk of [expr {$count + 1}] buffers to the root at x [ord::dbu_to_microns $root_x] um,\
    partition branches of [expr {$stages + 1}] buffers, [llength $loads] other loads"
}

# gated branches
# a net behind a clock gate gets its own tree only when it is named too
foreach inst [$block getInsts] {
  if {[regexp {lgcp} [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}

# the tree builder splits the names at spaces, and a list would brace the
# escaped brackets in them
set tree_options [list -clk_nets [join $tree_nets " "]]

# insertion delay of the partitions
# the latest clock tree path of each partition clock pin, from the slow view
proc internal_latency {port} {
  set file [open [dict get $::block_libs slow]]
  set text [read $file]
  close $file
  set start [string first "pin(\"$port\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set latest 0.0
  foreach {match value} [regexp -all -inline {max_clock_tree_path;[^\}]*?values\("([0-9.]+)"\)} \
    [string range $text $start $end]] {
    set latest [expr {max($latest, $value)}]
  }
  if {$latest == 0.0} {
    error "cts: no clock tree path for $port in [dict get $::block_libs slow]"
  }
  return $latest
}

set delay_cell sg13g2_buf_8

# delay buffers
# insert_buffer puts the new buffer at the net's driver, where it takes the
# net over, so repeated calls build a chain ahead of the loads
proc add_delay {net name anchor} {
  set box [[[ord::get_db_block] findInst $anchor] getBBox]
  insert_buffer -net [$net getName] -buffer_cell $::delay_cell -buffer_name $name \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  estimate_parasitics -placement
}

proc mean_register_arrival {port} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {$clocks in {"" NULL} || [lsearch -exact [lmap clock $clocks {get_name $clock}] $port] < 0} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# far registers
# the tree builder can hang a register on a mid-level net whose other loads
# lie half a millimetre or more away, and the long wire then slews past the
# clock pin limit. such registers get a buffer of their own among them. a
# setting may also give one to a register near its driver on a net whose
# loads span more than register_net_span um
proc net_span {net} {
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  return [expr {$x_max - $x_min + $y_max - $y_min}]
}

proc isolate_far_registers {reach} {
  set block [ord::get_db_block]
  set limit [$block micronsToDbu $reach]
  set span_limit 0
  if {[info exists ::register_net_span]} {
    set span_limit [$block micronsToDbu $::register_net_span]
  }
  set inserted 0
  set far {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm GATE_N]
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$clock_pin getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
      dict lappend far "[$net getName] [expr {$x < $driver_x ? "west" : "east"}]" [list $x $y [$clock_pin getName]]
    } elseif {$span_limit > 0 && [net_span $net] > $span_limit} {
      dict lappend far "[$net getName] near" [list $x $y [$clock_pin getName]]
    }
  }

  # a setting may split each group into clusters of at most
  # register_cluster_span um in x and in y, each with a buffer of its own. one
  # buffer at the middle of a whole side had served two registers 1 mm apart
  # on one net in the 128-bin top's fifth pass, at 229 ps of clock pin slew at
  # the typical corner
  if {[info exists ::register_cluster_span]} {
    set span [$block micronsToDbu $::register_cluster_span]
    set clustered [dict create]
    dict for {key entries} $far {
      set cluster 0
      set first ""
      foreach entry [lsort -real -index 0 $entries] {
        lassign $entry x y
        if {$first ne "" && ($x - [lindex $first 0] > $span || abs($y - [lindex $first 1]) > $span)} {
          incr cluster
          set first ""
        }
        if {$first eq ""} {
          set first [list $x $y]
        }
        dict lappend clustered "$key $cluster" $entry
      }
    }
    set far $clustered
  }

  # one buffer for each side of the driver, at the middle of its registers
  dict for {key entries} $far {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach entry $entries {
      lassign $entry x y name
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins $name]
    }
    set count [llength $entries]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name clkbuf_far_$inserted \
      -net_name clknet_far_$inserted \
      -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    incr inserted
  }
  estimate_parasitics -placement
  puts "cts: $inserted buffers for registers over $reach um from their clock driver"
}

# tree balance
# first the nearer partitions' branches are delayed to the farthest one's
# arrival. then the top's registers, which must see the clock when the
# partitions' own registers do, at the pin's arrival plus the view's insertion
# delay, are delayed at their root until the tree's mean arrival is within one
# buffer of that
proc balance_tree {} {
  # a setting may estimate clock wires on the layer that their trunks are
  # routed on. the platform's clock wire has 3.6 times Metal5's resistance.
  # on it the 128-bin top's fourth pass read its clk_pon partition pins at
  # 3.75 ns at the tree and 3.53 ns after routing, and its registers came
  # 0.98 ns after the pins, against the 0.78 ns that the balance aimed at
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
    estimate_parasitics -placement
  }
  isolate_far_registers 250.0
  foreach {port root} $::register_roots {
    set latest 0.0
    foreach partition $::partitions {
      set latest [expr {max($latest, [get_property [get_pins [$partition getName]/$port] arrival_max_rise])}]
    }
    set branch_delays 0
    foreach partition $::partitions {
      set name [$partition getName]
      set branch [[[[ord::get_db_block] findInst ${port}_${name}_0] findITerm X] getNet]
      for {set added 0} {$added < 10} {incr added} {
        if {[get_property [get_pins $name/$port] arrival_max_rise] > $latest - 0.08} {
          break
        }
        add_delay $branch ${port}_${name}_delay_$added ${port}_${name}_0
        incr branch_delays
      }
    }

    set target [expr {$latest + [internal_latency $port]}]
    for {set added 0} {$added < 40} {incr added} {
      set mean [mean_register_arrival $port]
      if {$mean > $target - 0.08} {
        break
      }
      add_delay $root ${port}_register_delay_$added ${port}_registers_0
    }
    puts [format "cts: %s partition pins at %.3f ns after %d branch delays, registers at %.3f ns against %.3f after %d delays" \
      $port $latest $branch_delays $mean $target $added]
  }
}
