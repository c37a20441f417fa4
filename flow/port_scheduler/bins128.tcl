# derivative at 128 bins a class (make BINS=128): the release's settings,
# then what differs
source flow/port_scheduler/config.tcl

# floorplan
# outline fitted to the 128-bin synthesis (25,717 cells without buffers,
# 47.3% of the free core area at 1.2:1) and held, so that a new synthesis
# cannot move it. empty would fit it again
set die_size {1287.84 1073.52}
