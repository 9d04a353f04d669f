source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(MMT_ROOT)/flow/eco_procs.tcl
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]

# parasitics
# Sign-off's own extraction of the routed level is read, so that the repair sees the slews and
# slacks that sign-off judges. It is read before any net is renamed.
mmt_read_signoff_spef

# net names
# The clock-tree hook's insert_buffer calls gave some nets exactly the names of their buffers,
# which a Verilog netlist can't hold, so those nets get a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# state before the edits
mmt_snapshot

# global route of the edits
# The settings are those of the global-route stage, which live only in that session, so the
# stage's settings file is sourced here too.
source $::env(MMT_ROOT)/flow/grt_settings.tcl
global_route -start_incremental

# clock sinks on branch nets
# The tree builder left a few registers on nets that also drive leaf buffers; such a pin sees the
# branch's slow edge (249 ps against the specification's 150 in sign-off run signoff7). Each moves
# to the nearest leaf net below its branch that has room, or else behind a leaf buffer of its own,
# so it is clocked one stage later, as its neighbours are. Macro clock pins stay where the
# clock-tree hook put them.
proc is_leaf_buffer {iterm} {
  return [expr {[string match "clkbuf_leaf_*" [[$iterm getInst] getName]] && [$iterm isInputSignal]}]
}
proc sink_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}
set moved 0
foreach net [$block getNets] {
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[is_leaf_buffer $iterm]} {
      lappend leaves [[[$iterm getInst] findITerm X] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock]} {
      lappend sinks $iterm
    }
  }
  if {$leaves eq {} || $sinks eq {}} {
    continue
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      if {[sink_count $leaf] >= 8} {
        continue
      }
      lassign [[[lindex [lmap d [$leaf getITerms] {expr {[$d isOutputSignal] ? $d : [continue]}}] 0] getInst] getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      # Every leaf below is full: the register gets a leaf buffer of its own at its side.
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_sink_$moved]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set best [odb::dbNet_create $block clock_sink_${moved}_net]
      $best setSigType CLOCK
      [$buffer findITerm X] connect $best
    }
    $iterm disconnect
    $iterm connect $best
    puts "eco: [$inst getName]/CLK moved from [$net getName] to [$best getName]"
    incr moved
  }
}
puts "eco: $moved clock sinks moved to leaf nets"

# electrical misses on routed wires
# A routed net can be much longer than its placement estimate (route13: u_map_bank3.q[27], a
# scan flip-flop driving 900 um to two loads, 396 fF on sign-off's extraction against 300). The
# repair below judges changed nets on the estimate, and left 34 capacitance and 9 slew pins open
# on eco9 (sign-off run signoff13), all on nets that it had not changed. So, while every net still
# has sign-off's extraction, each driver of a capacitance or slew miss at either corner is made
# one size larger (sg13g2_X_1 to _2 and so on), or, for an SRAM output, which has no size, gets a
# sg13g2_buf_4 at its pin. The check and the fix go round up to three times. (In a probe on
# route13 with sign-off's extraction: 70 drivers, then 10, then 7, of which 6 buffered SRAM
# outputs and one cell with no larger size.)
mmt_fix_electrical

# repair
# Fill comes out so that new and larger cells find room, and goes back in after legalisation.
# The global-route stage leaves some fanout, slew and capacitance misses, so repair_design runs
# here too.
remove_fillers

mmt_estimate_changed_nets

# sram clock delay
# The clock-tree hook moves an SRAM's clock pins up the tree a whole buffer level at a time, so
# an SRAM can end up 0.1 to 0.2 ns ahead of its capture registers and be the earliest sink of
# clk_core (route10: skew 0.635 ns against 0.6, an SRAM clock pin earliest). Where an SRAM with
# its own clock buffer leads its earliest capture register by more than 0.15 ns, that buffer is
# made smaller, one size at a time, as long as the SRAM stays 0.05 ns ahead and its clock slew
# within 0.15 ns. An SRAM still more than 0.15 ns ahead gets up to four sg13g2_buf_2 in front of
# that buffer, each kept only if the SRAM stays 0.05 ns ahead (route12 on sign-off's
# extraction: u_hit_buf_up 0.436 ns ahead, its buffer 2 mm away with too slow an edge to size
# down).
proc sram_lead {name} {
  set captures {}
  foreach pin [get_fanout -from [get_pins $name/*DOUT*] -endpoints_only -flat] {
    set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock]} {
      lappend captures [get_property $clock arrival_max_rise]
    }
  }
  if {![llength $captures]} {
    return ""
  }
  set sram [tcl::mathfunc::max {*}[lmap pin [get_pins $name/*CLK] {get_property $pin arrival_max_rise}]]
  return [expr {[tcl::mathfunc::min {*}$captures] - $sram}]
}
proc sram_clock_slew {name} {
  return [tcl::mathfunc::max {*}[lmap pin [get_pins $name/*CLK] {get_property $pin slew_max_rise}]]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set resized 0
set delays 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set own [[[$inst findITerm A_CLK] getNet] getFirstOutput]
  if {$own eq "NULL" || ![string match sram_clock_* [[$own getInst] getName]]} {
    continue
  }
  set own [$own getInst]
  set before [sram_lead $name]
  if {$before eq ""} {
    continue
  }
  set lead $before
  foreach size {8 4 2} {
    if {$lead <= 0.15} {
      break
    }
    set master [$own getMaster]
    $own swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
    set lead [sram_lead $name]
    if {$lead < 0.05 || [sram_clock_slew $name] > 0.15} {
      $own swapMaster $master
      set lead [sram_lead $name]
      break
    }
    incr resized
  }
  set added 0
  while {$lead > 0.15 && $added < 4} {
    set input [[$own findITerm A] getNet]
    lassign [$own getLocation] x y
    insert_buffer -net [$input getName] -load_pins [list [get_pins [$own getName]/A]] -buffer_cell sg13g2_buf_2 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay_net
    set trial [sram_lead $name]
    if {$trial < 0.05} {
      set delay_net [[$own findITerm A] getNet]
      set buffer [[$delay_net getFirstOutput] getInst]
      [$own findITerm A] disconnect
      [$own findITerm A] connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delay_net
      break
    }
    set lead $trial
    incr added
  }
  incr delays $added
  puts [format "eco: %s leads its capture registers by %.3f ns, by %.3f ns with %s and %d delay buffers" \
    $name $before $lead [[$own getMaster] getName] $added]
}
puts "eco: $resized sram clock buffer size steps, $delays delay buffers"

# The setup repair removes no buffers: in run route19 it removed four and then stopped with
# GRT-0703 (no routed segment at a pin position) in its incremental global route, as the touch-up
# of run route18 did (see flow/eco_touchup.tcl).
repair_design -verbose
repair_timing -setup -setup_margin $::env(MMT_ECO_SETUP_MARGIN) -repair_tns 100 -verbose -skip_buffer_removal
repair_timing -hold -hold_margin $::env(MMT_ECO_HOLD_MARGIN) -verbose
puts "eco: after the repair, before rerouting"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

mmt_legalize_changed
mmt_reroute_changed

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db [file join $eco_dir 6_1_fill.odb]
write_sdc [file join $eco_dir 6_1_fill.sdc]
