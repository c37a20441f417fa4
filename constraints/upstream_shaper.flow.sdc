# The flow repairs the functional constraints with test_mode left free, so that repair also sees the reset ports'
# bypass to the flops, which the test modes bound like the functional reset. Detailed routing takes about 0.16 ns of
# hold slack from memory inputs against the global routes' estimate, so the group memories get that much more hold
# margin than sign-off asks for. The links between the centre region and the partitions' notches run a millimetre and
# more, and their routes come out longer than the placement and global-route estimates, to which sign-off's slow
# extraction adds 12% of capacitance. Repair therefore keeps a fifth under the kit's slew and load limits.
source constraints/upstream_shaper.func.sdc
unset_case_analysis [get_ports test_mode]

# reset trunk
# The top's share of the reset bound is 3.2 ns from its reset ports to the partitions' reset pins, and the
# partitions take 3.0 ns from there. The check at a pin adds the partition model's own reset arc, which counts its
# synchronizer path less its clock insertion (-0.7 to +0.5 ns), so the flow bounds the pins 0.6 ns under the share.
set_max_delay 2.6 -ignore_clock_latency -from [get_ports {rst_core_n rst_pon_n}] \
  -to [get_pins {u_port*/rst_core_n u_port*/rst_pon_n}]
set_clock_uncertainty -hold 0.21 [get_pins {u_group_shaper.u_bucket_high.u_macro/A_CLK u_group_shaper.u_bucket_high.u_macro/B_CLK u_group_shaper.u_bucket_low.u_macro/A_CLK u_group_shaper.u_bucket_low.u_macro/B_CLK}]

# electrical margins
set_max_capacitance 0.24 [current_design]
set_max_transition 2.0 [current_design]
