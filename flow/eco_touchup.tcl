# touch-up on the repaired level
# The repair (flow/eco.tcl) fixes sign-off's electrical misses on the routed level before its
# antenna rounds, and those rounds then add diodes and reroute nets. On eco10 sign-off found 3 slew
# pins (SRAM BIST data inputs, 0.603 ns against 0.595) and 1 capacitance pin (a fanout buffer,
# 338 fF against 300, diodes included) in run signoff14. The repair also judges the nets it changes
# on the placement estimate: eco11 estimated +0.051 ns of setup and read -0.160 ns on sign-off's
# extraction (run signoff16, clock gate enables of the hit table). This pass reads sign-off's
# extraction of the repaired level, sizes up the drivers of electrical misses, repairs setup and
# hold once more on that extraction, legalises, reroutes the nets it touched and repairs their
# antennas.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(MMT_ROOT)/flow/eco_procs.tcl
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  read_spef -corner $corner [file join $::env(MMT_ECO_SPEF_DIR) $file]
}
puts "eco: before the touch-up"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_pins $net]
  }
}
source $::env(MMT_ROOT)/flow/grt_settings.tcl
global_route -start_incremental

# A pin within 3% of its limit is fixed too: after the first touch-up (sign-off run signoff15),
# u_config.op_wstrb[0] read 300.7 fF against 300 once nets beside it were rerouted, having been
# under the limit before.
mmt_fix_electrical 0.03

# setup and hold on sign-off's extraction
# Nets that the repair changes get the placement estimate, as in flow/eco.tcl (see there why the
# global-route source is not used). In trial touchup4 on eco11 this pass ended at +0.049 ns on its
# own reading, and sign-off's slack check then passed in every mode and corner (setup +0.056 ns,
# hold +0.022 ns), against -0.160 ns without it.
est::set_parasitics_src placement
if {[info commands ::est::mmt_set_parasitics_src] eq ""} {
  rename ::est::set_parasitics_src ::est::mmt_set_parasitics_src
  proc ::est::set_parasitics_src {source} {
    if {$source eq "detailed_routing"} {
      set source placement
    }
    ::est::mmt_set_parasitics_src $source
  }
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.02 -verbose

puts "eco: after the touch-up, on sign-off's extraction of unchanged wires"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Fill comes out so that larger cells find room; unchanged cells are locked around legalisation.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -allow_congestion -congestion_iterations 5
::mmt_detail_layers
set route_args [list -output_drc [file join $eco_dir 6_eco_drc.rpt] -verbose 1]
detailed_route {*}$route_args

# antennas, as in the repair
set round 0
while {[check_antennas] > 0 && $round < 5} {
  ::mmt_global_layers
  repair_antennas -ratio_margin 10
  ::mmt_detail_layers
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file [file join $::env(REPORTS_DIR) 6_eco_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db [file join $eco_dir 6_1_fill.odb]
write_sdc [file join $eco_dir 6_1_fill.sdc]
