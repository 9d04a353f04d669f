# The stage script sources the platform's parasitics after its PRE hook, so the flow's own are
# read again here.
source $::env(LAYER_PARASITICS_FILE)

# setup repair
# The paths that remain after the RTL changes are long wires driven by small cells, so they are
# sized and buffered here, against placement parasitics and ideal clocks, ahead of the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
detailed_placement
check_placement

# supplies
# Cells added since global placement (repair buffers) join the supply nets.
global_connect
