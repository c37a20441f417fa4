# The flow repairs the functional constraints with test_mode left free, so that repair also sees the reset ports'
# bypass to the flops, which the test modes bound like the functional reset. Detailed routing takes about 0.16 ns of
# hold slack from memory inputs against the global routes' estimate, so the group memories get that much more hold
# margin than sign-off asks for.
source constraints/upstream_shaper.func.sdc
unset_case_analysis [get_ports test_mode]
set_clock_uncertainty -hold 0.21 [get_pins {u_group_shaper.u_bucket_high.u_macro/A_CLK u_group_shaper.u_bucket_high.u_macro/B_CLK u_group_shaper.u_bucket_low.u_macro/A_CLK u_group_shaper.u_bucket_low.u_macro/B_CLK}]
