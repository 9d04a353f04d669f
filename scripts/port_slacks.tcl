# usage: ODB=FILE SDC=FILE SPEF=FILE CORNER=slow|fast openroad -no_init -exit scripts/port_slacks.tcl
# Worst setup and hold slack at the ports whose places or budgets revision B changes (the tower
# stream, the hit-stream inputs and the decision outputs), on a level's extraction at one corner.
# One corner is loaded a session, as in sign-off. The port budgets count from the mean clock
# arrival of the built tree, so the extraction is read and the tree marked as built before the SDC.
set corner $::env(CORNER)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stdcell $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libs [dict get [list \
  slow [list $stdcell/sg13g2_stdcell_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $stdcell/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
proc ports {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
set tower_inputs [concat [ports tower_valid] [ports {tower_data[*]}]]
set hit_inputs [concat [ports hit_up_valid] [ports {hit_up_data[*]}] [ports hit_dn_valid] [ports {hit_dn_data[*]}]]
set decision_outputs [concat [ports decision_valid] [ports {decision_word[*]}]]
foreach {group direction names} [list "tower inputs" -from $tower_inputs tower_ready -to tower_ready \
    "hit inputs" -from $hit_inputs decision -to $decision_outputs] {
  set line [format "ports %-6s %-13s" $corner $group]
  foreach side {max min} {
    set path [lindex [find_timing_paths $direction [get_ports $names] -path_delay $side -group_path_count 1] 0]
    append line [format " %s %7.3f" [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack]]
  }
  puts $line
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
