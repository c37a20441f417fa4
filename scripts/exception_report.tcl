set mode $::env(MODE)
set sdc $::env(SDC)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $::mode: $message"
}

proc finish {} {
  if {[llength $::failures] > 0} {
    puts "EXCEPTIONS $::mode FAIL [llength $::failures]"
    exit 1
  }
  puts "EXCEPTIONS $::mode PASS"
  exit 0
}

# design and libraries of the slow corner
read_db $::env(DATABASE)
set block [ord::get_db_block]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $memories} {
    lappend memories [$master getName]
  }
}
foreach memory $memories {
  read_liberty $sram_lib/${memory}_slow_1p08V_125C.lib
}

# object queries in the SDC
# every pattern of a query made by the SDC itself is looked up on its own, so
# that one name matching nothing shows even when the rest of its list matches
foreach command {get_pins get_cells get_ports get_clocks get_nets} {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list QUERY $command] {
    set result [uplevel 1 [linsert $args 0 ::original_QUERY]]
    if {[info level] == 1} {
      check_patterns QUERY $args
    }
    return $result
  }]
}

proc check_patterns {command arguments} {
  set options {}
  set patterns {}
  set of_objects 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-hsc -filter}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {$word eq "-of_objects"} {
      set of_objects 1
      lappend options $word [lindex $arguments [incr index]]
    } elseif {$word in {-hierarchical -regexp -nocase -quiet}} {
      lappend options $word
    } else {
      set patterns $word
    }
  }
  if {$of_objects} {
    if {[llength [::original_$command -quiet {*}$options]] == 0} {
      fail "line [sta::sdc_file_line]: $command [string range $arguments 0 60] matches no object"
    }
    return
  }
  foreach pattern $patterns {
    if {[llength [::original_$command -quiet {*}$options [list $pattern]]] == 0} {
      fail "line [sta::sdc_file_line]: $command $pattern matches no object"
    }
  }
}

# exception commands
# each call is recorded with its line and arguments, then made as written.
# a constant or clock group cuts paths that this report cannot attribute, so
# those commands fail the run rather than pass uncounted
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    record_exception COMMAND $args
    uplevel 1 [linsert $args 0 ::original_COMMAND]
  }]
}
foreach command {set_clock_groups set_disable_timing} {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    fail "line [sta::sdc_file_line]: COMMAND is not counted by this report"
    uplevel 1 [linsert $args 0 ::original_COMMAND]
  }]
}

proc record_exception {command arguments} {
  set line [sta::sdc_file_line]
  set file [sta::sdc_filename]
  set points {}
  set sides {setup hold}
  set reason ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -rise_from - -fall_from - -to - -rise_to - -fall_to - -through - -rise_through - -fall_through {
        set objects [lindex $arguments [incr index]]
        if {[llength $objects] == 0} {
          fail "line $line: $command $word matches no object"
          return
        }
        lappend points $word $objects
      }
      -setup {
        set sides setup
      }
      -hold {
        set sides hold
      }
      -comment {
        set reason [lindex $arguments [incr index]]
      }
      -ignore_clock_latency - -start - -end {
      }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          fail "line $line: cannot parse $command option $word"
          return
        }
      }
    }
  }
  switch -- $command {
    set_max_delay {
      set sides setup
    }
    set_min_delay {
      set sides hold
    }
    set_multicycle_path {
      if {$sides eq {setup hold}} {
        set sides setup
      }
    }
  }
  if {[llength $points] == 0} {
    fail "line $line: $command has no -from, -through or -to"
  }
  lappend ::exceptions [dict create line $line file $file command $command arguments $arguments points $points \
    sides $sides reason $reason]
}

# constraints of the mode
# the port delays count from the mean clock arrival of the routed tree
set ::clock_tree_built 1
if {![file readable $sdc]} {
  fail "cannot read $sdc"
  finish
}
# after a line that does not parse, the lines read before it are still
# counted, so that one run shows every fault of the file
if {[catch {read_sdc $sdc} message]} {
  fail "cannot parse $sdc: [string map {"Error: " ""} $message]"
}
if {[llength [all_clocks]] > 0} {
  set_propagated_clock [all_clocks]
}
puts "EXCEPTIONS $mode: [llength $exceptions] exception commands in $sdc"

# reasons
# the comment lines right above a command, or its -comment
set source_file [open $sdc]
set source_lines [split [read $source_file] "\n"]
close $source_file
proc written_reason {exception} {
  if {[dict get $exception reason] ne ""} {
    return [dict get $exception reason]
  }
  if {[file normalize [dict get $exception file]] ne [file normalize $::sdc]} {
    return ""
  }
  set index [expr {[dict get $exception line] - 1}]
  while {$index > 0 && [string match {*\\} [lindex $::source_lines [expr {$index - 1}]]]} {
    incr index -1
  }
  set comment {}
  while {$index > 0 && [regexp {^\s*#\s?(.*)$} [lindex $::source_lines [expr {$index - 1}]] -> text]} {
    set comment [linsert $comment 0 $text]
    incr index -1
  }
  return [join $comment " "]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

# worst path to each endpoint, one row per endpoint
proc worst_paths {side arguments} {
  set rows {}
  set path_delay [dict get {setup max hold min} $side]
  foreach path_end [find_timing_paths -path_delay $path_delay {*}$arguments -group_path_count 10000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    set endpoint [get_full_name $pin]
    if {[dict exists $rows $endpoint]} {
      continue
    }
    dict set rows $endpoint [dict create pin $pin \
      startpoint [get_full_name [get_property $path_end startpoint]] \
      launch [clock_name [get_property $path_end startpoint_clock]] \
      capture [clock_name [get_property $path_end endpoint_clock]] \
      path_delay [$path_end is_path_delay]]
  }
  return $rows
}

# endpoints and whether a path delay governs each, in name order
proc timed_endpoints {side} {
  set timed {}
  dict for {endpoint row} [worst_paths $side {}] {
    lappend timed $endpoint [dict get $row path_delay]
  }
  return [lsort -stride 2 $timed]
}

# the exception's startpoints, one list for each launching clock
# registers go by the clocks at their clock pins, and a port or pin without a
# clock is left to the worst path's own launching clock
proc launch_groups {points} {
  set groups {}
  set from_points {}
  foreach {option objects} $points {
    if {$option in {-from -rise_from -fall_from}} {
      set from_points [concat $from_points $objects]
      set from_option $option
    }
  }
  if {[llength $from_points] == 0} {
    foreach clock [all_clocks] {
      dict lappend groups [get_name $clock] $clock
    }
    return [list -from $groups]
  }
  foreach object $from_points {
    switch -- [sta::object_type $object] {
      Clock {
        dict lappend groups [get_name $object] $object
      }
      Instance {
        foreach pin [get_pins -of_objects $object -filter "is_register_clock==1"] {
          foreach clock [get_property $pin clocks] {
            dict lappend groups [get_name $clock] $object
          }
        }
      }
      Pin {
        if {[get_property $object is_register_clock]} {
          set clock_pins [list $object]
        } else {
          set clock_pins [get_pins -of_objects [get_cells -of_objects $object] -filter "is_register_clock==1"]
        }
        foreach pin $clock_pins {
          foreach clock [get_property $pin clocks] {
            dict lappend groups [get_name $clock] $object
          }
        }
      }
    }
  }
  return [list $from_option $groups]
}

proc same_clock_endpoints {exception side} {
  set other_points {}
  foreach {option objects} [dict get $exception points] {
    if {$option ni {-from -rise_from -fall_from}} {
      lappend other_points $option $objects
    }
  }
  lassign [launch_groups [dict get $exception points]] from_option groups
  set found {}
  dict for {clock objects} $groups {
    dict for {endpoint row} [worst_paths $side [concat [list $from_option $objects] $other_points]] {
      if {[dict get $row capture] eq $clock} {
        dict set found $endpoint $clock
      }
    }
  }
  return $found
}

proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  set name [get_property $pin lib_pin_name]
  set cell [get_cells -of_objects $pin]
  set instance [get_full_name $cell]
  set master [get_property [get_property $cell liberty_cell] name]
  set unit [join [lrange [split $instance .] 0 end-1] .]
  if {$unit eq ""} {
    set unit "top"
  }
  if {$master in $::memories} {
    return "memory $name in $unit"
  }
  if {[llength [get_pins -of_objects $cell -filter "is_register_clock==1"]] == 0} {
    return "$master/$name, no register, in $unit"
  }
  if {$name in {RESET_B SET_B}} {
    return "reset pin in $unit"
  }
  if {$name in {SCD SCE}} {
    return "scan input in $unit"
  }
  if {[string match {*first*_reg} [lindex [split $instance .] end]]} {
    return "synchronizer first stage in $unit"
  }
  return "register $name in $unit"
}

proc restore {points kinds} {
  foreach exception $::exceptions {
    if {[dict get $exception points] eq $points && [dict get $exception command] in $kinds} {
      # a list, since the timer reads the calling command back as one
      set call [linsert [dict get $exception arguments] 0 ::original_[dict get $exception command]]
      uplevel #0 $call
    }
  }
}

# coverage
# reached: every endpoint of a path through the exception's points, with the
# false paths on those points lifted, since the timer drops their paths.
# governed: an endpoint whose worst path on the exception's side the exception
# decides. a max or min delay or a multicycle path loses a path to a path
# delay of higher priority, and a false path, lifted on its own side for the
# count, always wins. every exception on the same points is set again after
set timed_before [list [timed_endpoints setup] [timed_endpoints hold]]
set all_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set rows {}
set endpoints {}
foreach exception $exceptions {
  set line [dict get $exception line]
  set command [dict get $exception command]
  set points [dict get $exception points]
  set governed {}
  set same_clock {}
  foreach side [dict get $exception sides] {
    if {$command eq "set_false_path"} {
      set call [linsert $points 0 unset_path_exceptions -$side]
      uplevel #0 $call
    }
    dict for {endpoint row} [worst_paths $side $points] {
      set decided [dict get $row path_delay]
      if {$command eq "set_multicycle_path"} {
        set decided [expr {!$decided}]
      }
      if {$command ne "set_false_path" && !$decided} {
        continue
      }
      dict set governed $endpoint 1
      set key [list $endpoint $line]
      if {![dict exists $endpoints $key]} {
        dict set endpoints $key [dict merge $row [dict create line $line command $command sides {}]]
      }
      dict set endpoints $key sides [concat [dict get $endpoints $key sides] $side]
      if {[dict get $row launch] ne "-" && [dict get $row launch] eq [dict get $row capture]} {
        dict set same_clock $endpoint [dict get $row launch]
      }
    }
    dict for {endpoint clock} [same_clock_endpoints $exception $side] {
      if {[dict exists $governed $endpoint]} {
        dict set same_clock $endpoint $clock
      }
    }
    if {$command eq "set_false_path"} {
      restore $points $all_commands
    }
  }
  if {[dict size $same_clock] > 0} {
    set first [lindex [dict keys $same_clock] 0]
    fail "line $line: $command covers [dict size $same_clock] endpoints on paths launched and captured by one\
      clock, such as $first ([dict get $same_clock $first])"
  }

  set lifted 0
  foreach other $exceptions {
    if {[dict get $other points] eq $points && [dict get $other command] eq "set_false_path"} {
      set lifted 1
    }
  }
  if {$lifted} {
    set call [linsert $points 0 unset_path_exceptions]
    uplevel #0 $call
    restore $points {set_max_delay set_min_delay set_multicycle_path}
  }
  set reached {}
  foreach side {setup hold} {
    dict for {endpoint row} [worst_paths $side $points] {
      dict set reached $endpoint 1
      if {![dict exists $endpoints [list $endpoint $line]]} {
        dict set endpoints [list $endpoint $line] [dict merge $row [dict create line $line command $command sides {}]]
      }
    }
  }
  if {$lifted} {
    restore $points set_false_path
  }
  dict for {endpoint clock} $same_clock {
    dict set endpoints [list $endpoint $line] same_clock $clock
  }
  lappend rows [dict merge $exception [dict create governed $governed reached $reached same_clock $same_clock]]
}

# the constraints set again must time what they timed before
set timed_after [list [timed_endpoints setup] [timed_endpoints hold]]
if {$timed_after ne $timed_before} {
  fail "constraints not restored after the false path count"
}

# table
set excepted {}
set summed_reached 0
set summed_governed 0
set table [open $out/$mode.tsv w]
puts $table [join {mode line command reached governed same_clock reason} "\t"]
puts [format "%-8s %5s  %-20s %8s %9s %10s  %s" mode line command reached governed same_clock reason]
foreach row $rows {
  set reached [dict size [dict get $row reached]]
  set governed [dict size [dict get $row governed]]
  set same [dict size [dict get $row same_clock]]
  set reason [written_reason $row]
  if {$reason eq ""} {
    set reason "(none written)"
  }
  incr summed_reached $reached
  incr summed_governed $governed
  set excepted [dict merge $excepted [dict get $row governed]]
  puts $table [join [list $mode [dict get $row line] [dict get $row command] $reached $governed $same $reason] "\t"]
  puts [format "%-8s %5s  %-20s %8d %9d %10d  %s" $mode [dict get $row line] [dict get $row command] $reached $governed \
    $same $reason]
}
close $table

# endpoints and their classes, by exception
set classes {}
set endpoint_file [open $out/$mode.endpoints.tsv w]
puts $endpoint_file [join {mode line command governed_side endpoint class startpoint launch capture same_clock} "\t"]
dict for {key row} $endpoints {
  set endpoint [lindex $key 0]
  set class [endpoint_class [dict get $row pin]]
  set sides [join [dict get $row sides] +]
  if {$sides eq ""} {
    set sides "-"
  }
  set same "-"
  if {[dict exists $row same_clock]} {
    set same [dict get $row same_clock]
  }
  puts $endpoint_file [join [list $mode [dict get $row line] [dict get $row command] $sides $endpoint $class \
    [dict get $row startpoint] [dict get $row launch] [dict get $row capture] $same] "\t"]
  dict set classes "[format %5d [dict get $row line]]  $class" $endpoint 1
}
close $endpoint_file
foreach class [lsort [dict keys $classes]] {
  puts [format "CLASS %-8s %s: %d" $mode $class [dict size [dict get $classes $class]]]
}

puts "TOTAL $mode excepted [dict size $excepted] reached $summed_reached governed $summed_governed\
  timed [expr {[llength [lindex $timed_after 0]] / 2}]"
finish
