# touch-up of revision B on sign-off's extraction of its own level
# Revision B's stage (flow/revision_b.tcl) repairs on sign-off's extraction of revision A and
# judges the nets that it changes on the placement estimate until they are rerouted. On trial
# revbt (revision B on route16's level) sign-off then read setup -0.146 ns at 4 endpoints of
# u_hit_front.u_loader_up at the slow corner, on an internal path whose nets the stage had
# rerouted. This pass reads sign-off's extraction of revision B's level, as revision A's touch-up
# (flow/eco_touchup.tcl) does for A, fixes electrical misses and repairs setup and hold once more.
# Registers and clock tree cells stay frozen as in the stage: their masters are dont_use, the
# electrical fix buffers a register's net in place of sizing the register, clock nets are left
# alone (no clock slew split here), and the pass stops if any frozen cell changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_revb_start.odb 6_revb_start.sdc
source $::env(MMT_ROOT)/flow/eco_procs.tcl
source $::env(MMT_ROOT)/flow/revb_procs.tcl
set eco_dir $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]

# The SDC is the one that revision B's stage wrote, with revision B's budgets.
mmt_read_signoff_spef
puts "revb: before the touch-up, on sign-off's extraction of revision B"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# frozen cells, as in revision B's stage (flow/revb_procs.tcl)
mmt_freeze

# A register that drives an electrical miss has no larger size here: the electrical fix then
# buffers its net at the register's output, as it does for a driver of the largest size.
rename next_size mmt_next_size
proc next_size {master} {
  if {[$master getName] in $::mmt_frozen_masters} {
    return NULL
  }
  return [mmt_next_size $master]
}

mmt_snapshot
source $::env(MMT_ROOT)/flow/grt_settings.tcl
global_route -start_incremental

# A pin within 3% of its limit is fixed too, as in revision A's touch-up.
mmt_fix_electrical 0.03

# setup and hold on sign-off's extraction, the changed nets on the placement estimate; the setup
# repair removes no buffers, as in revision A's touch-up (GRT-0703 in run route18)
mmt_estimate_changed_nets
repair_timing -setup -setup_margin $::env(MMT_ECO_SETUP_MARGIN) -repair_tns 100 -verbose -skip_buffer_removal
repair_timing -hold -hold_margin $::env(MMT_ECO_HOLD_MARGIN) -verbose

puts "revb: after the touch-up, on sign-off's extraction of unchanged wires"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

mmt_check_frozen "the touch-up"

# Fill comes out so that larger cells find room; only new, resized and moved cells move.
remove_fillers
mmt_legalize_changed
mmt_reroute_changed 6_revb_touchup

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db [file join $eco_dir 6_1_fill.odb]
write_sdc [file join $eco_dir 6_1_fill.sdc]
