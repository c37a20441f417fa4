# The flow repairs one set of constraints. These are the functional ones with test_mode left free, so that
# repair also sees the reset ports' bypass to the flops, which the test modes bound like the functional reset.
source constraints/upstream_shaper.func.sdc
unset_case_analysis [get_ports test_mode]
