source flow/common.tcl
load_routing_checkpoint 6_1_stitch
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2}

# clock trees
# the kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most eight sinks, and the trunk gets a buffer every 100 um
apply_rule2_padding
estimate_parasitics -placement

# a level may lay its own trunks first and name the nets that the tree
# builder starts from
set tree_options {}
if {[file exists flow/$level/cts.tcl]} {
  source flow/$level/cts.tcl
}
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -repair_clock_nets -apply_ndr none {*}$tree_options

# clock nets over the fanout limit
# the tree builder puts no buffer on branches shorter than its wire segment,
# so a compact gated tree can hang all its leaf buffers on the root. such a
# net gets one more buffer for every eight loads, grouped from left to right
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set inserted 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [lindex [$iterm getAvgXY] 1] [$iterm getName]]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < $count} {incr first $size} {
      set pins {}
      foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
        lappend pins [get_pins [lindex $load 1]]
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clkbuf_split_$inserted \
        -net_name clknet_split_$inserted
      incr inserted
    }
  }
  puts "split_clock_fanout: inserted $inserted buffers"
}
split_clock_fanout 8

# port budgets now count from the tree's mean arrival
read_tree_constraints
estimate_parasitics -placement
if {[llength [info procs balance_tree]]} {
  balance_tree
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_setup 6_2_cts_unrepaired
report_hold 6_2_cts_unrepaired

# timing repair
# setup first, then hold at both corners with a margin for the extracted
# parasitics of sign-off. setup gets 0.75 ns of margin, since global routes
# read the decision loop's paths up to 0.9 ns slower than placement did, and
# sign-off's slow extraction has about 12% more capacitance than the estimate
repair_timing -setup -setup_margin 0.75
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
estimate_parasitics -placement
check_placement -verbose
global_connect

# reports
report_setup 6_2_cts
report_hold 6_2_cts
report_clock_skew > $reports/6_2_cts_skew.txt
report_clock_min_period >> $reports/6_2_cts_skew.txt
report_utilization 6_2_cts
write_boxes $build/6_2_cts.boxes
save_checkpoint 6_2_cts
