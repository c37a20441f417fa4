# The flow repairs the functional constraints with test_mode left free, so that repair also sees the reset ports'
# bypass to the flops, which the test modes bound like the functional reset. Detailed routing takes about 0.16 ns of
# hold slack from memory inputs against the global routes' estimate, so the group memories get that much more hold
# margin than sign-off asks for. The links between the centre region and the partitions' notches run a millimetre and
# more, and their routes come out longer than the placement and global-route estimates, to which sign-off's slow
# extraction adds 12% of capacitance. Repair therefore keeps a fifth under the kit's slew and load limits.
source constraints/upstream_shaper.func.sdc
unset_case_analysis [get_ports test_mode]
set_clock_uncertainty -hold 0.21 [get_pins {u_group_shaper.u_bucket_high.u_macro/A_CLK u_group_shaper.u_bucket_high.u_macro/B_CLK u_group_shaper.u_bucket_low.u_macro/A_CLK u_group_shaper.u_bucket_low.u_macro/B_CLK}]

# electrical margins
set_max_capacitance 0.24 [current_design]
set_max_transition 2.0 [current_design]
