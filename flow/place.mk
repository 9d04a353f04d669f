# placement
export MMT_STAGE2_WIDTH = 150
export MMT_TOWER_INPUT_WIDTH = 120
export MMT_TOWER_INPUT_DEPTH = 20
# The park banks of release 1.1 fill 57.7% of the fixed core after placement (run place34), so
# the target density leaves the placer some room above that.
export PLACE_DENSITY = 0.65
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(MMT_ROOT)/flow/readout.tcl
export POST_GLOBAL_PLACE_TCL = $(MMT_ROOT)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(MMT_ROOT)/flow/detail_place.tcl
