# derivative at 128 bins a class (make BINS=128): the release's settings,
# then what differs
source flow/upstream_shaper/config.tcl

# floorplan
# outline derived from the 128-bin partition (1,287.84 x 1,073.52 um): its
# height with the south gap and north channel, rounded up to the 15.12 um
# step, and 6:1 around four partitions in a row. empty would derive it again
set die_size {7348.32 1224.72}
