# usage: MMT_CHECK_ODB=FILE [MMT_CHECK_SPEF=FILE] [MMT_CHECK_SDC=FILE] openroad -no_init -exit scripts/clock_tree.tcl

source [file join [file dirname [file normalize [info script]]] check_common.tcl]
set check_verdict "clock tree"

# targets
set insertion_limit 2.7
set skew_limit 0.6
set axi_match_limit 0.3
set fanout_limit 8
set clocks {clk_core clk_axi clk_ro}

# inputs
foreach name {MMT_CHECK_ODB PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop inputs "$name is not set"
  }
}
set sdc [expr {[info exists ::env(MMT_CHECK_SDC)] ? $::env(MMT_CHECK_SDC) : "$check_root/constraints/mmt_func.sdc"}]
set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set set_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach file [list $::env(MMT_CHECK_ODB) $sdc $set_rc $library_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib] {
  if {![file readable $file]} {
    stop inputs "$file is not readable"
  }
}

read_db $::env(MMT_CHECK_ODB)
set block [ord::get_db_block]

# slow corner, with each macro's own view
read_liberty $library_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  set view $library_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  if {![file readable $view]} {
    stop inputs "no slow view $view"
  }
  read_liberty $view
}

# A buffer or inverter has one signal input and one signal output.
proc repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
}

# Flip-flops are clocked at CLK, latches (the scan lockups among them) at GATE or GATE_N.
proc register {master} {
  set clocked [lmap pin {CLK GATE GATE_N} {expr {[$master findMTerm $pin] ne "NULL" ? $pin : [continue]}}]
  return [expr {[llength $clocked] && [$master findMTerm Q] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# clock networks, traced from each clock port through repeaters and clock gates
set network {}
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "clock ports" "no net on port $clock"
  }
  set nets [list [$bterm getNet]]
  set seen {}
  set sinks {}
  set others {}
  set repeaters 0
  set gates 0
  set fanout 0
  set widest ""
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set next ""
      if {[repeater $master]} {
        incr repeaters
        set next [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      } elseif {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
        set next [$inst findITerm GCLK]
      } elseif {[$master isBlock] || ([register $master] && [[$iterm getMTerm] getName] in {CLK GATE GATE_N})} {
        lappend sinks $iterm
      } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        # An antenna diode is no sink; it counts toward the net's fanout only.
      } else {
        lappend others [pin_name $iterm]
      }
      if {$next ne "" && [$next getNet] ne "NULL"} {
        lappend nets [$next getNet]
      }
    }
    if {$loads > $fanout} {
      set fanout $loads
      set widest [$net getName]
    }
  }
  dict set network $clock [dict create sinks $sinks others $others repeaters $repeaters gates $gates \
    fanout $fanout widest $widest nets [dict keys $seen]]
}

set treeless [lmap clock $clocks {expr {[dict get $network $clock repeaters] ? [continue] : $clock}}]
if {[llength $treeless]} {
  stop "clock tree" "no buffer or inverter on [join $treeless {, }], so the database is from before clock tree synthesis"
}
foreach clock $clocks {
  set traced [dict get $network $clock]
  result [expr {[dict get $traced fanout] <= $fanout_limit}] "$clock tree" \
    [format "%d buffers and inverters, %d clock gates, largest fanout %d on %s (limit %d)" \
      [dict get $traced repeaters] [dict get $traced gates] [dict get $traced fanout] [dict get $traced widest] $fanout_limit]
  if {[llength [dict get $traced others]]} {
    result 0 "$clock loads" "clock reaches pins that are neither register nor macro clock pins: [join [lrange [dict get $traced others] 0 4] {, }]"
  }
}

# The SDC sets its port delays against the built tree, so it is read as after clock tree synthesis.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $set_rc

# parasitics
if {[info exists ::env(MMT_CHECK_SPEF)] && $::env(MMT_CHECK_SPEF) ne ""} {
  if {![file readable $::env(MMT_CHECK_SPEF)]} {
    stop parasitics "$::env(MMT_CHECK_SPEF) is not readable"
  }
  read_spef $::env(MMT_CHECK_SPEF)
  puts "parasitics read from [file tail $::env(MMT_CHECK_SPEF)], [file tail $sdc], slow corner"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    stop parasitics "report_parasitic_annotation printed no count"
  }
  set unannotated [lmap line [split $annotation "\n"] {expr {[string match " *" $line] ? [string trim $line] : [continue]}}]
  set missing {}
  foreach clock $clocks {
    foreach net [dict get $network $clock nets] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [pin_name $iterm] in $unannotated} {
          lappend missing [$net getName]
        }
      }
    }
  }
  result [expr {[llength $missing] == 0}] "clock parasitics" \
    "[llength $missing] clock nets without parasitics in the SPEF[expr {[llength $missing] ? ": [join [lrange $missing 0 4] {, }]" : ""}]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "parasitics estimated from global routing, [file tail $sdc], slow corner"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement, [file tail $sdc], slow corner"
}

# The active edge of a sink is the one its clock-to-output arc starts from.
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Latest arrival of the active edge of clock at pin, in ns from the clock's source edge. OpenSTA
# names a path's clock and source edge only in its tag, so the tag is parsed.
proc latest_arrival {pin clock} {
  set edge [active_edge $pin]
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [\^v]max (\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> name mark kind]} {
      $paths finish
      error "unparsed tag [$path tag] at [sta::get_full_name $pin]"
    }
    if {$name ne $clock} {
      continue
    }
    if {$kind ne "prop"} {
      $paths finish
      error "$clock is not propagated at [sta::get_full_name $pin]"
    }
    set source [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set time [sta::time_sta_ui [expr {[$path arrival] - $source}]]
    set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
  }
  $paths finish
  return $latest
}

proc timing_pin {iterm} {
  set name [pin_name $iterm]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin $name"
  }
  return $pin
}

sta::find_timing

# arrivals at every sink
set arrivals {}
set summary {}
foreach clock $clocks {
  set unclocked {}
  set registers 0
  set macro_pins 0
  set earliest ""
  set latest ""
  set total 0.0
  foreach iterm [dict get $network $clock sinks] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_pins
    } else {
      incr registers
    }
    if {[catch {latest_arrival [timing_pin $iterm] $clock} time]} {
      stop "$clock arrivals" $time
    }
    if {$time eq ""} {
      lappend unclocked [pin_name $iterm]
      continue
    }
    dict set arrivals $iterm $time
    set total [expr {$total + $time}]
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time $iterm]
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time $iterm]
    }
  }
  if {[llength $unclocked] || $latest eq ""} {
    result 0 "$clock arrivals" "[llength $unclocked] sinks without an arrival of $clock: [join [lrange $unclocked 0 4] {, }]"
    continue
  }
  dict set summary $clock [list $registers $macro_pins [lindex $earliest 0] [expr {$total / ($registers + $macro_pins)}] \
    [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 1] [lindex $latest 1]]
}

puts ""
puts [format "%-9s %9s %10s %11s %8s %9s %8s" clock registers "macro pins" "earliest ns" "mean ns" "latest ns" "skew ns"]
dict for {clock row} $summary {
  lassign $row registers macro_pins earliest mean latest skew
  puts [format "%-9s %9d %10d %11.3f %8.3f %9.3f %8.3f" $clock $registers $macro_pins $earliest $mean $latest $skew]
}
puts ""

if {![dict exists $summary clk_core] || ![dict exists $summary clk_axi]} {
  stop arrivals "clk_core or clk_axi has no measured sinks"
}

# limits
lassign [dict get $summary clk_core] registers macro_pins earliest mean latest skew early_pin late_pin
result [expr {$latest <= $insertion_limit}] "clk_core insertion" \
  [format "%.3f ns at %s (limit %.1f)" $latest [pin_name $late_pin] $insertion_limit]
result [expr {$skew <= $skew_limit}] "clk_core skew" \
  [format "%.3f ns, earliest %.3f ns at %s (limit %.1f)" $skew $earliest [pin_name $early_pin] $skew_limit]
if {$macro_pins == 0} {
  result 0 "clk_core macro pins" "no SRAM clock pin on the clk_core tree"
}
set core_insertion $latest
lassign [dict get $summary clk_axi] registers macro_pins earliest mean latest skew
result [expr {abs($latest - $core_insertion) <= $axi_match_limit}] "clk_axi insertion" \
  [format "%.3f ns against clk_core's %.3f ns, %+.3f ns apart (limit %.1f)" $latest $core_insertion \
    [expr {$latest - $core_insertion}] $axi_match_limit]

# Each read port's capture flip-flops: reached from its data outputs through repeaters and at
# most one other cell, which is the 2:1 select that the architecture allows.
proc capture_flops {net selects seen} {
  upvar $seen visited
  set flops {}
  if {[info exists visited($net)]} {
    return {}
  }
  set visited($net) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[register $master]} {
      if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        lappend flops [$inst findITerm CLK]
      }
      continue
    }
    set cost [expr {[repeater $master] ? 0 : 1}]
    if {$selects < $cost} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend flops {*}[capture_flops [$out getNet] [expr {$selects - $cost}] visited]
      }
    }
  }
  return $flops
}

puts ""
puts [format "%-36s %10s %8s %17s %9s" "sram clock pin" "arrival ns" captures "earliest capture" "margin ns"]
set late_macros {}
set uncaptured {}
foreach iterm [dict get $network clk_core sinks] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set port [lindex [split [[$iterm getMTerm] getName] _] 0]
  set flops {}
  set bits 0
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL" || ![string match "${port}_DOUT*" [[$out getMTerm] getName]]} {
      continue
    }
    incr bits
    array unset visited
    set found [capture_flops [$out getNet] 1 visited]
    if {[llength $found] == 0} {
      lappend uncaptured [pin_name $out]
    }
    lappend flops {*}$found
  }
  set flops [lsort -unique $flops]
  if {$bits == 0} {
    continue
  }
  set times [lmap flop $flops {expr {[dict exists $arrivals $flop] ? [dict get $arrivals $flop] : [continue]}}]
  if {[llength $times] == 0} {
    lappend late_macros "[pin_name $iterm] (no clocked capture flop)"
    continue
  }
  set capture [tcl::mathfunc::min {*}$times]
  set margin [expr {$capture - [dict get $arrivals $iterm]}]
  puts [format "%-36s %10.3f %8d %17.3f %9.3f" [pin_name $iterm] [dict get $arrivals $iterm] [llength $times] $capture $margin]
  if {$margin < 0} {
    lappend late_macros [format "%s %.3f ns" [pin_name $iterm] $margin]
  }
}
puts ""
result [expr {[llength $uncaptured] == 0}] "sram capture" \
  [expr {[llength $uncaptured] ? "[llength $uncaptured] read data bits reach no flip-flop within one cell: [join [lrange $uncaptured 0 4] {, }]" : "every connected read data bit reaches a flip-flop within one cell"}]
result [expr {[llength $late_macros] == 0}] "sram clock order" \
  [expr {[llength $late_macros] ? "[llength $late_macros] clocked after their capture flip-flops: [join [lrange $late_macros 0 5] {, }]" : "every SRAM clock pin arrives no later than the capture flip-flops of its read data"}]

if {[dict exists $summary clk_ro]} {
  lassign [dict get $summary clk_ro] registers macro_pins earliest mean latest skew
  puts [format "NOTE clk_ro: insertion %.3f ns, skew %.3f ns over %d registers (no limit)" $latest $skew $registers]
} else {
  result 0 "clk_ro arrivals" "no measured sinks"
}

finish
