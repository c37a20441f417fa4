# The derivative's partition is repaired against the release's flow constraints with the framer inputs closed
# 0.3 ns inside their 2.8 ns budget. The top times these inputs against its own registers, which its tree sets at
# the partitions' latest internal arrival, and through the partition's view. At 128 bins that view gave
# report_valid 2.24 ns of setup (1.73 ns at 64 bins), and pon3_report_valid missed by 0.069 ns at the top's first
# sign-off while the partition itself passed with 0.17 ns.
source constraints/port_scheduler.flow.sdc

set_input_delay {*}$pon_clock -max 3.1 $framer_inputs
