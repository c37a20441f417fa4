source flow/common.tcl
load_routing_checkpoint 6_3_global_route
read_tree_constraints

# detailed routing
# on the global routes' layers, with the thread count of the run fixed so
# that a rerun gives the same wires. a run that has not converged after 40
# passes stops there and keeps its markers
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $reports/6_4_route_drc.rpt -droute_end_iter 40 -verbose 1

# clock trunks on Metal4 and Metal5 (rule 1)
source flow/clock_trunks.tcl
save_checkpoint 6_4_route
