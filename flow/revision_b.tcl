source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_revb_start.odb 6_revb_start.sdc
source $::env(MMT_ROOT)/flow/eco_procs.tcl
source $::env(MMT_ROOT)/flow/revb_procs.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_dir $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]

# parasitics
mmt_read_signoff_spef

# ports whose budgets or places change
proc ports {pattern} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  return [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[string match $glob [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
}
set tower_inputs [concat [ports tower_valid] [ports {tower_data[*]}]]
set hit_inputs [concat [ports hit_up_valid] [ports {hit_up_data[*]}] [ports hit_dn_valid] [ports {hit_dn_data[*]}]]
set decision_outputs [concat [ports decision_valid] [ports {decision_word[*]}]]
if {[llength $tower_inputs] != 33 || [llength [ports tower_ready]] != 1 || [llength $hit_inputs] != 66
    || [llength $decision_outputs] != 41} {
  error "revb: expected 33 tower inputs, tower_ready, 66 hit inputs and 41 decision outputs"
}

proc port_slacks {label} {
  foreach {group direction names} [list \
      "tower inputs" -from $::tower_inputs \
      tower_ready -to tower_ready \
      "hit inputs" -from $::hit_inputs \
      decision -to $::decision_outputs] {
    set line [format "revb: %-32s %-13s" $label $group]
    foreach side {max min} {
      set path [lindex [find_timing_paths $direction [get_ports $names] -path_delay $side -group_path_count 1] 0]
      append line [format " %s %7.3f" [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack]]
    }
    puts $line
  }
}
port_slacks "before, revision A's budgets"

# revision B's constraints
# The budgets count from the mean clock arrival of the built tree, so the SDC is read with the
# tree marked as built, as at the clock-tree stage.
set ::clock_tree_built 1
source $::env(MMT_ROOT)/flow/mmt_b.sdc
port_slacks "before, revision B's budgets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# state before the edits
mmt_snapshot

# frozen cells: registers and the clock tree (flow/revb_procs.tcl)
mmt_freeze

source $::env(MMT_ROOT)/flow/grt_settings.tcl
global_route -start_incremental

# tower pins
# The handshake pins take the west end, nearest the tower registers, because tower_ready has the
# stream's tightest budget. The data bits follow in rising order, so that the bus keeps revision
# A's bit order when turned from the west edge to the north edge. The pins are on Metal2 at three
# tracks' pitch (1.44 um), from 10 um inside the east half of the north edge.
set die [$block getDieArea]
set track 0.48
set pitch 1.44
set tower_order [concat tower_valid tower_ready [ports {tower_data[*]}]]
set half [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set x [expr {ceil(($half + 10.0) / $track) * $track}]
set top [expr {[$die yMax] / double($dbu) - 0.5}]
foreach name $tower_order {
  place_pin -pin_name $name -layer Metal2 -location [list $x $top] -pin_size {0.2 1.0} -force_to_die_boundary
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  puts [format "revb: pin %-14s x %.2f um" $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  set x [expr {$x + $pitch}]
}

# port cells and repeaters
# Each tower port's buffer goes to the top row beside its pin as a sg13g2_buf_4, and the wire
# between it and the register gets further sg13g2_buf_4 at most 0.9 mm apart along the path that
# runs south from the pin and then west, the chain for which the port budgets were derived.
set repeater_cell sg13g2_buf_4
set spacing 900.0
set core [$block getCoreArea]
set top_row [expr {[$core yMax] / double($dbu) - 3.78}]

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc point_on_path {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set down [expr {abs($y1 - $y0)}]
  if {$distance <= $down} {
    return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
  }
  set across [expr {$distance - $down}]
  return [list [expr {$x0 + ($x1 > $x0 ? $across : -$across)}] $y1]
}

proc microns_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Repeaters spread evenly along the path from the pin's end to the other end, inserted from the
# pin's end on. The registers are dont_touch, so a repeater goes in after the port buffer on an
# input and before it on tower_ready.
proc add_repeaters {iterm pin_end other_end} {
  global repeater_cell spacing repeaters
  lassign $pin_end xp yp
  lassign $other_end xo yo
  set length [expr {abs($xp - $xo) + abs($yp - $yo)}]
  set count [expr {max(0, int(ceil($length / $spacing)) - 1)}]
  for {set index 1} {$index <= $count} {incr index} {
    set location [point_on_path $pin_end $other_end [expr {$length * $index / ($count + 1)}]]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      insert_buffer -load_pins [list [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] \
        -buffer_cell $repeater_cell -location $location -buffer_name tower_repeater -net_name tower_repeater_net
      set iterm [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    } else {
      insert_buffer -net [$net getName] -buffer_cell $repeater_cell -location $location \
        -buffer_name tower_repeater -net_name tower_repeater_net
      set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1} {
        error "revb: [llength $loads] loads behind [[$iterm getInst] getName] after a repeater"
      }
      set iterm [[[lindex $loads 0] getInst] findITerm X]
    }
    incr repeaters
  }
  return [list $length $count]
}

set repeaters 0
foreach name $tower_order {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set place [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] $top_row]
  if {$name eq "tower_ready"} {
    set port_iterms [list [$net getFirstOutput]]
  } else {
    set port_iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  if {[llength $port_iterms] != 1 || [lindex $port_iterms 0] eq "NULL" || ![is_buffer [[lindex $port_iterms 0] getInst]]} {
    error "revb: $name has no single port buffer"
  }
  set buffer [[lindex $port_iterms 0] getInst]
  $buffer swapMaster [[ord::get_db] findMaster $repeater_cell]
  $buffer setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]

  # the wire between the port buffer and the register
  if {$name eq "tower_ready"} {
    set iterm [$buffer findITerm A]
    set register [[[$iterm getNet] getFirstOutput] getInst]
  } else {
    set iterm [$buffer findITerm X]
    set register [[lindex [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}] 0] getInst]
  }
  lassign [add_repeaters $iterm [microns_of $buffer] [microns_of $register]] length count
  puts [format "revb: %-14s %s, %.0f um to its register, %d repeaters" $name [$buffer getName] $length $count]
}
puts "revb: $repeaters repeaters on the tower paths"

# repair
# Nets that the repair makes or changes get the placement estimate, as in the repair of revision
# A, for the same reason (the global-route source fails on a routed database). The setup repair
# removes no buffers, as in revision A's repair (GRT-0703 in runs route18 and route19).
remove_fillers
mmt_estimate_changed_nets
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose -skip_buffer_removal
repair_timing -hold -hold_margin 0.02 -verbose
port_slacks "after, before rerouting"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

mmt_check_frozen "the repair"

# legalisation
# Unchanged cells are locked, so that only the port buffers and new or resized cells move.
mmt_legalize_changed

# changed cells, fill aside (the snapshot holds revision A's fill, which remove_fillers took out)
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $::mmt_masters $name]} {
    incr added
    continue
  }
  if {[dict get $::mmt_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict get $::mmt_locations $name] ne [$inst getLocation]} {
    incr moved
  }
}
set removed [llength [lmap name [dict keys $::mmt_masters] {
  expr {[$block findInst $name] eq "NULL" && [[[ord::get_db] findMaster [dict get $::mmt_masters $name]] getType] ne "CORE_SPACER" ? $name : [continue]}
}]]
puts "revb: $added cells added, $resized resized, $moved moved, $removed removed, fill aside"

# wires of the touched nets, then antennas, as in the repair of revision A
mmt_reroute_changed 6_revb

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db [file join $eco_dir 6_1_fill.odb]
write_sdc [file join $eco_dir 6_1_fill.sdc]
