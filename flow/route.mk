# global route
export PRE_GLOBAL_ROUTE_TCL = $(MMT_ROOT)/flow/global_route.tcl
# Global route goes on with any overflow left, so that the detailed router, which reads the
# real obstructions, decides; every overflow is listed in the run record.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose \
  -allow_congestion

# detailed route
# Fill goes in before detailed routing, without decap. With every site filled, the detailed
# placer can't fit a new diode (DPL-0036), so antennas are repaired at global route and only
# checked after detailed routing.
export PRE_DETAIL_ROUTE_TCL = $(MMT_ROOT)/flow/detail_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
