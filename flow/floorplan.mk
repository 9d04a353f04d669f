# wire parasitics
# The platform's values miss sign-off's extraction on this level: Metal2 and Metal3 at five and
# three times the resistance, Metal5 at less than half the capacitance, vias at 2 ohm against 20,
# and no corner scaling. Every stage from here on, and the repair on the routed database, takes
# the values fitted to sign-off's extraction of a routed run instead.
export LAYER_PARASITICS_FILE = $(MMT_ROOT)/flow/layer_rc.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(MMT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MMT_ROOT)/flow/floorplan.tcl
export MMT_UTILIZATION = 50
export MMT_ASPECT_RATIO = 1.6
export MMT_PLACE_GROWTH = 1.08
# Core width and height in um, frozen at RTL freeze; empty derives them from the netlist.
export MMT_OUTLINE ?= 2889.12 1806.84
export MMT_HIT_GAP = 150
export MMT_MAP_CHANNEL = 200
export MMT_MAP_PASSAGE = 100
export MMT_MACRO_HALO_PINS = 7.56
export MMT_MACRO_HALO_SIDE = 3.78
export MMT_BUS_BAND = 30 110
export MMT_DECISION_SPAN = 80
export MMT_BAND_B_DEPTH = 30.24
export MMT_BAND_B_DENSITY = 25
export MAKE_TRACKS = $(MMT_ROOT)/flow/make_tracks.tcl
export TAPCELL_TCL = $(MMT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(MMT_ROOT)/flow/pdn.tcl
