# clocks
create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_pon -period 6.43 [get_ports clk_pon]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.19 [get_clocks clk_pon]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_pon}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode, so the reset synchronizers are in the path and no flop shifts
set_case_analysis 0 [get_ports {test_mode scan_en}]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set pon_clock [at_mean_arrival clk_pon]

# clk_pon: framer links
# the top's budgets plus 0.2 ns for its wiring from the die edge to these pins.
# hold is closed here with 0.25 ns to spare on inputs and 0.4 ns on outputs,
# since the top's 15 um south gap has no room for a hold buffer on each of
# the 304 links. inputs spare less, as their delay cells sit on setup paths
set framer_inputs [get_ports {report_valid report_data[*] grant_ready}]
set framer_outputs [get_ports {report_ready grant_valid grant_data[*]}]
set_input_delay {*}$pon_clock -max 2.8 $framer_inputs
set_input_delay {*}$pon_clock -min -0.25 $framer_inputs
set_output_delay {*}$pon_clock -max 3.1 $framer_outputs
set_output_delay {*}$pon_clock -min -0.4 $framer_outputs

# clk_pon: scan chain 4
set_input_delay {*}$pon_clock -max [expr {0.25 * 6.43}] [get_ports {scan_in[4]}]
set_input_delay {*}$pon_clock -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$pon_clock -max [expr {0.25 * 6.43}] [get_ports {scan_out[4]}]
set_output_delay {*}$pon_clock -min 0.0 [get_ports {scan_out[4]}]

# clk_core: port link to the top
# Both sides register these ports. The top takes 70% of the period for its own flop, up to 3.0 mm
# of repeated route at 0.3 to 0.5 ns/mm and the setup at the far end, which leaves the partition
# 2.55 ns of the functional period from its pin to its flop, or from its flop to its pin.
set top_share [expr {0.70 * 8.51}]
set link_inputs [get_ports {cfg_req_* shaper_rsp_* slot_strobe time_*}]
set link_outputs [get_ports {cfg_rsp_* shaper_req_*}]
set_input_delay {*}$core_clock -max $top_share $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs
set_output_delay {*}$core_clock -max $top_share $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs

# clk_core: scan chains 0 to 3
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max [expr {0.25 * 8.51}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.25 * 8.51}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# asynchronous resets
# Each reset is asserted at any time and only released into a domain through a synchronizer,
# so the path is bounded to one framer period instead of a clock edge. The partition's share of
# that period is 3.0 ns from its pins, and the top's wiring to the pins takes the rest.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_pon_n}]
# no removal check from a port that has no clock
set_false_path -hold -from [get_ports {rst_core_n rst_pon_n}]

# clk_pon to clk_core: report FIFO write side, grant FIFO read side
# Synthesis merges the two FIFOs' peer-reset synchronizers of each domain, which sample the same
# reset, so they are named by their own name alone and sorted by the clock of the path.
set core_first_stages [get_pins {
  u_report_intake.*u_wr_gray_sync.first*/D
  u_grant_former.*u_rd_gray_sync.first*/D
  *_peer.first*/D
}]
set report_words [get_cells u_report_intake.*entry*_reg]
# Gray pointers and the other side's reset enter two-flop synchronizers. The bound keeps the skew
# between pointer bits under one framer period, so the read side never sees two bits change at once.
set_max_delay 6.43 -ignore_clock_latency -from [get_clocks clk_pon] -to $core_first_stages
# the first synchronizer stage resolves, so no hold check applies
set_false_path -hold -from [get_clocks clk_pon] -to $core_first_stages
# A report word is written at least two core cycles before the synchronized write pointer makes it
# visible, and it is held until the read pointer passes, so the word only needs the same bound.
set_max_delay 6.43 -ignore_clock_latency -from $report_words -to [get_clocks clk_core]
# the word is stable whenever the read side samples it
set_false_path -hold -from $report_words -to [get_clocks clk_core]

# clk_core to clk_pon: report FIFO read side, grant FIFO write side
set pon_first_stages [get_pins {
  u_report_intake.u_accept.first*/D
  u_report_intake.*u_rd_gray_sync.first*/D
  u_grant_former.*u_wr_gray_sync.first*/D
  *_peer.first*/D
}]
set grant_words [get_cells u_grant_former.*entry*_reg]
# Gray pointers, the other side's reset and the intake's accept level, bounded as in the other direction
set_max_delay 6.43 -ignore_clock_latency -from [get_clocks clk_core] -to $pon_first_stages
# the first synchronizer stage resolves, so no hold check applies
set_false_path -hold -from [get_clocks clk_core] -to $pon_first_stages
# a grant word is written ahead of its pointer and held until it is read
set_max_delay 6.43 -ignore_clock_latency -from $grant_words -to [get_clocks clk_pon]
# the word is stable whenever the read side samples it
set_false_path -hold -from $grant_words -to [get_clocks clk_pon]
