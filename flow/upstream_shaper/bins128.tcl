# derivative at 128 bins a class (make BINS=128): the release's settings,
# then what differs
source flow/upstream_shaper/config.tcl

# partition views and scan report
set partition_build build/128/$partition_master

# floorplan
# outline derived from the 128-bin partition (1,287.84 x 1,073.52 um): its
# height with the south gap and north channel, rounded up to the 15.12 um
# step, and 6:1 around four partitions in a row. empty would derive it again
set die_size {7348.32 1224.72}

# clock tree
# clock wires are estimated on Metal5, where the trunks run, when the tree is
# balanced. on the platform's clock wire the fourth pass put 20 delays on the
# clk_pon register root, and after routing its registers came 0.98 ns after
# the partition pins, against 0.78 ns aimed at: pon3_grant_ready missed setup
# by 0.123 ns. on Metal5 the fifth pass put 16, and its registers came 0.52 ns
# after the pins, with +0.29 ns of setup there. neither estimate is the
# routed delay: Metal5 reads the branches 0.68 ns and the register root
# 0.47 ns short
set clock_wire_layer Metal5
