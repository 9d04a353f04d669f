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
mmt_read_signoff_spef
puts "eco: before the touch-up"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

mmt_snapshot
source $::env(MMT_ROOT)/flow/grt_settings.tcl
global_route -start_incremental

# detoured nets
# A few nets leave detailed routing several times longer than their pins' span, where Metal5 is
# kept free over the hit buffers (route15: _099593_, an sg13g2_xor2_1 output routed 1,950 um
# for 243 um of span, 0.39 pF, -1.43 ns on sign-off's extraction). The repair judges them on
# that extraction but has no larger cell for such a driver, so each gets a sg13g2_buf_4 at its
# driver here; the net is then rerouted with the others and judged on the estimate until then.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set detoured {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > 1500 * $dbu} {
    continue
  }
  set length 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode <= 3} {
      set last {}
    } elseif {$opcode == 4 || $opcode == 5} {
      set point [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      if {[llength $last]} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last [lrange $point 0 1]
    }
  }
  if {$length > 3 * $span + 300 * $dbu} {
    lappend detoured [list $net $driver $length $span]
  }
}
foreach entry $detoured {
  lassign $entry net driver length span
  puts [format "eco: %s routed %.0f um for %.0f um of span, buffered at its driver" [$net getName] \
    [expr {$length / double($dbu)}] [expr {$span / double($dbu)}]]
  buffer_at_driver $driver sg13g2_buf_4 detour_buffer detour_net
}
puts "eco: [llength $detoured] detoured nets buffered"

# clock slew
# The specification holds clock pins to 150 ps of slew at the typical corner. On route16 one clk_ro
# leaf missed it (u_ro_reset_sync.late_n at 365 ps on sign-off's extraction, 7 of 19,427 pins
# over): its sg13g2_buf_16 clocks five readout flip-flops 200 to 340 um west of it and the reset
# synchroniser's two flip-flops 560 um east, on 1.49 mm of wire. This session has the slow and
# fast corners only. On route16's repaired level with sign-off's slow extraction those seven pins
# read 333 to 430 ps and every other register 159 ps at most, and the wire-dominated edge at
# late_n reads 0.85 times as much at typical (365 against 430 ps), so the limit is about 176 ps at
# slow. A register whose clock pin reads over 170 ps at slow gets its net split: the loads more
# than 400 um from the driver go behind a sg13g2_buf_8 beside the driver, which takes their wire
# off the near loads, and a second sg13g2_buf_8 at their centroid drives them. SRAM clock pins are
# left out: u_hit_buf_dn's read 295 ps at slow on route16 and met the limit at typical.
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [get_property $pin slew_max] <= 0.170} {
    continue
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net ne "NULL" && $net ni $clock_nets} {
    lappend clock_nets $net
    puts [format "eco: clock pin %s at %.3f ns at slow on net %s" [get_full_name $pin] [get_property $pin slew_max] [$net getName]]
  }
}
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco: clock net [$net getName] has no cell driver and is left as it is"
    continue
  }
  lassign [$driver getAvgXY] ok x0 y0
  set far [lmap iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    expr {[$iterm isInputSignal] && abs($x - $x0) + abs($y - $y0) > 400 * $dbu ? $iterm : [continue]}
  }]
  if {![llength $far]} {
    puts "eco: clock net [$net getName] has no load over 400 um from its driver and is left as it is"
    continue
  }
  set pins [lmap iterm $far {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] -buffer_name clock_split -net_name clock_split_net
  set branch [[lindex $far 0] getNet]
  $branch setSigType CLOCK
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [$iterm getAvgXY] 1}]] / double([llength $far] * $dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [$iterm getAvgXY] 2}]] / double([llength $far] * $dbu)}]
  insert_buffer -net [$branch getName] -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name clock_split -net_name clock_split_net
  [[lindex $far 0] getNet] setSigType CLOCK
  puts [format "eco: clock net %s: %d loads over 400 um from its driver behind two buffers, the second at (%.0f, %.0f) um" \
    [$net getName] [llength $far] $x $y]
}
puts "eco: [llength $clock_nets] clock nets over the slew limit"

# A pin within 3% of its limit is fixed too: after the first touch-up (sign-off run signoff15),
# u_config.op_wstrb[0] read 300.7 fF against 300 once nets beside it were rerouted, having been
# under the limit before.
mmt_fix_electrical 0.03

# setup and hold on sign-off's extraction
# Nets that the repair changes get the placement estimate, as in the repair. In trial touchup4 on
# eco11 this pass ended at +0.049 ns on its own reading, and sign-off's slack check then passed in
# every mode and corner (setup +0.056 ns, hold +0.022 ns), against -0.160 ns without it.
# The setup repair removes no buffers. In run route18 it removed four and then stopped with
# GRT-0703 (no routed segment at a pin position) in its incremental global route; the stop
# repeats on that run's input, and with -skip_buffer_removal the same input went through both
# repairs without it (trial repro0703, stopped by hand in its reroute).
mmt_estimate_changed_nets
repair_timing -setup -setup_margin $::env(MMT_ECO_SETUP_MARGIN) -repair_tns 100 -verbose -skip_buffer_removal
repair_timing -hold -hold_margin $::env(MMT_ECO_HOLD_MARGIN) -verbose

puts "eco: after the touch-up, on sign-off's extraction of unchanged wires"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Fill comes out so that larger cells find room.
remove_fillers
mmt_legalize_changed
mmt_reroute_changed

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db [file join $eco_dir 6_1_fill.odb]
write_sdc [file join $eco_dir 6_1_fill.sdc]
