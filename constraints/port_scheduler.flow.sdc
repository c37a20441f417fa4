# The flow repairs the functional constraints. Detailed routing takes about 0.16 ns of hold slack from the memory
# inputs and the framer ports against the global routes' estimate, so the flow gives those endpoints that much more
# hold margin than sign-off asks for.
source constraints/port_scheduler.func.sdc

# test_mode is left free, so that repair also sees the reset ports' bypass to every flop, which the test modes bound
# like the functional reset
unset_case_analysis [get_ports test_mode]

set_clock_uncertainty -hold 0.21 [get_pins {u_flow_pipeline.u_sram.u_macro/A_CLK u_bin_lists.u_sram.u_macro/A_CLK u_bin_lists.u_sram.u_macro/B_CLK u_bin_lists.u_next.u_macro/A_CLK}]
set_input_delay {*}$pon_clock -min -0.4 $framer_inputs
set_output_delay {*}$pon_clock -min -0.55 $framer_outputs
