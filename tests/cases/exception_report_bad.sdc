create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_pon -period 6.43 [get_ports clk_pon]

# a synchronizer that the partition does not have
set_max_delay 6.43 -ignore_clock_latency -from [get_clocks clk_pon] -to [get_pins u_report_intake.u_missing_sync.first*/D]

# grant words are written on clk_core, so this cuts the hold checks of the grant FIFO itself
set_false_path -hold -from [get_cells u_grant_former.*entry*_reg] -to [get_clocks clk_core]

# a command name misspelled
set_flase_path -hold -from [get_ports {rst_core_n rst_pon_n}]
