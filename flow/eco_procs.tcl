# Procedures of the repair on the routed database (flow/eco.tcl) and of the touch-up on the
# repaired level (flow/eco_touchup.tcl).

# pins of a net, with their cells' masters and places: a net whose list changes is rerouted
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# electrical misses on routed wires
# Each driver of a capacitance or slew miss at either corner, judged on sign-off's extraction, is
# made one size larger, or, for an SRAM output, gets a sg13g2_buf_4 at its pin; up to three rounds.
# A pin counts as a miss when its slack is less than margin times its limit (margin 0: a violation).
proc electrical_miss_drivers {{margin 0.0}} {
  set block [ord::get_db_block]
  set drivers {}
  set ::mmt_miss_loads {}
  foreach corner {slow fast} {
    # With a margin the report lists every pin, worst slack first, so it is cut at a count that
    # is raised until each section's last pin is clear of the margin at that section's largest
    # limit (a report of every pin takes minutes on this level).
    set count 2000
    while 1 {
      sta::redirect_string_begin
      if {$margin > 0} {
        report_check_types -max_capacitance -max_slew -max_count $count -digits 5 -corner $corner
      } else {
        report_check_types -max_capacitance -max_slew -violators -max_count 100000 -digits 5 -corner $corner
      }
      set text [sta::redirect_string_end]
      set pins {}
      set cut 0
      set section ""
      foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance)} $line -> section]} {
          set listed($section) 0
          set largest($section) 0.0
          continue
        }
        if {![regexp {^(\S+)/([^/\s]+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> inst_name pin_name limit slack tag]} {
          continue
        }
        incr listed($section)
        set largest($section) [expr {max($largest($section), $limit)}]
        if {$margin > 0 && $listed($section) == $count && $slack < $margin * $largest($section)} {
          set cut 1
        }
        if {$tag eq "VIOLATED" || $slack < $margin * $limit} {
          lappend pins $inst_name $pin_name $line
        }
      }
      if {!$cut} {
        break
      }
      set count [expr {$count * 4}]
    }
    foreach {inst_name pin_name line} $pins {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst eq "NULL"} {
        error "eco: no instance $inst_name in an electrical report line: $line"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        dict set drivers $name $driver
        if {$iterm ne $driver} {
          dict lappend ::mmt_miss_loads $name $iterm
        }
      }
    }
  }
  return [dict values $drivers]
}

# A driver that has no larger size keeps its misses after sizing (route16: place41642, a
# sg13g2_buf_16 whose 0.3 pF net reached an SRAM BIST input at 0.48 ns against the SRAM's 0.38 ns
# fast-corner limit, and _257060_ at 330 fF against 300). An SRAM input that misses gets a
# sg13g2_buf_4 of its own beside the pin; any other net gets a sg13g2_buf_16 at its driver, as a
# detoured net does. The new nets are judged on the estimate until they are rerouted.
proc split_miss_net {driver} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  set loads [expr {[dict exists $::mmt_miss_loads $name] ? [lsort -unique [dict get $::mmt_miss_loads $name]] : {}}]
  set sram_loads [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  set sta_net [sta::find_net [[$driver getNet] getName]]
  if {[llength $sram_loads]} {
    foreach iterm $sram_loads {
      lassign [$iterm getAvgXY] ok x y
      puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] gets a buffer of its own"
      insert_buffer -net $sta_net -load_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -buffer_cell sg13g2_buf_4 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_input_buffer -net_name sram_input_net
    }
    return [llength $sram_loads]
  }
  puts "eco: $name drives its loads through a buffer"
  buffer_at_driver $driver sg13g2_buf_16 miss_buffer miss_net
  return 1
}

# every load of a driver's net moved behind one buffer at the driver
proc buffer_at_driver {driver cell buffer_name net_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sta_net [sta::find_net [[$driver getNet] getName]]
  lassign [$driver getAvgXY] ok x y
  insert_buffer -net $sta_net -load_pins [get_pins -of_objects $sta_net -filter "direction == input"] \
    -buffer_cell $cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $buffer_name -net_name $net_name
}

proc next_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} {
    return NULL
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [lsearch $::env(DONT_USE_CELLS) ${family}_$larger] < 0} {
      set candidate [[ord::get_db] findMaster ${family}_$larger]
      if {$candidate ne "NULL"} {
        return $candidate
      }
    }
  }
  return NULL
}
proc mmt_fix_electrical {{margin 0.0}} {
  set upsized 0
  set dout_buffers 0
  set split_nets 0
  set unfixed {}
  for {set round 0} {$round < 3} {incr round} {
    set drivers [electrical_miss_drivers $margin]
    puts "eco: electrical round $round, [llength $drivers] drivers of misses"
    if {![llength $drivers]} {
      break
    }
    set unfixed {}
    foreach driver $drivers {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        # A buffered output's net keeps its old extraction until it is rerouted, so it is not
        # judged again here.
        if {$round > 0} {
          continue
        }
        lassign [$driver getAvgXY] ok x y
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        insert_buffer -net [sta::find_net [[$driver getNet] getName]] \
          -buffer_cell sg13g2_buf_4 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name sram_output_buffer -net_name sram_output_net
        incr dout_buffers
      } else {
        set larger [next_size $master]
        if {$larger eq "NULL"} {
          if {$round == 0} {
            incr split_nets [split_miss_net $driver]
          } else {
            lappend unfixed [$inst getName]/[[$driver getMTerm] getName]
          }
          continue
        }
        $inst swapMaster $larger
        incr upsized
      }
    }
  }
  puts "eco: $upsized drivers made larger, $dout_buffers SRAM outputs buffered, $split_nets nets of largest drivers split, left: [lsort -unique $unfixed]"
}

# sign-off's extraction, one SPEF a corner
proc mmt_read_signoff_spef {} {
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    read_spef -corner $corner [file join $::env(MMT_ECO_SPEF_DIR) $file]
  }
}

# masters and places of the cells and pins of the nets before the edits
proc mmt_snapshot {} {
  set block [ord::get_db_block]
  set ::mmt_masters {}
  set ::mmt_locations {}
  foreach inst [$block getInsts] {
    dict set ::mmt_masters [$inst getName] [[$inst getMaster] getName]
    dict set ::mmt_locations [$inst getName] [$inst getLocation]
  }
  set ::mmt_signatures {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::mmt_signatures [$net getName] [net_pins $net]
    }
  }
}

# parasitics of the nets that a repair changes
# Every net keeps sign-off's extraction; a net that the repair makes or changes gets the
# placement estimate (Steiner tree and the flow's wire RC). With no source named, the repair took
# no wire at all on such nets (EST-0027 in run eco7: fanout buffers of sg13g2_buf_1 on 0.28 pF,
# setup -1.247 ns before and -2.876 ns at sign-off after). The global routes that
# -start_incremental builds on the routed database miss pins on some nets, so the global-route
# source fails here (RSZ-0074 in repair_design; 385 RSZ-0075 in eco7's repair_timing, which names
# that source itself on a routed database). repair_timing's choice is therefore held at the
# placement estimate too. In a probe on eco7's input (slow corner, sign-off's SPEF) the repair
# then ended at -0.145 ns, against -1.247 ns before it.
proc mmt_estimate_changed_nets {} {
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
}

# Unchanged cells are locked around legalisation, so that only new, resized and moved cells move.
proc mmt_legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::mmt_masters $name] && [dict get $::mmt_masters $name] eq [[$inst getMaster] getName]
        && [dict get $::mmt_locations $name] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# reroute of the touched nets, then antennas
# The rows are still free of fill here, so diodes find room beside the gates. The repair's own
# global routes take the stage's layers (TopMetal1 above the SRAMs, see grt_settings.tcl) and the
# detailed route Metal2 to Metal5. Rerouted nets can break the rule again, so the check and repair
# go round up to five times; what is left is in the log's last check_antennas. On eco9 one net
# was left after three rounds, at a ratio of 266.86 against 200 in sign-off run signoff13, and the
# stricter deck of 'signoff help closing' found two more at 200.0; the repair therefore aims 10%
# under the rule.
# The stem names the stage's DRC and antenna reports.
proc mmt_reroute_changed {{stem 6_eco}} {
  set block [ord::get_db_block]
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::mmt_signatures $name] || [dict get $::mmt_signatures $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  set added [llength [lmap inst [$block getInsts] {expr {[dict exists $::mmt_masters [$inst getName]] ? [continue] : 1}}]]
  puts "eco: $added cells added, $touched nets rerouted"
  global_route -end_incremental -allow_congestion -congestion_iterations 5

  ::mmt_detail_layers
  set route_args [list -output_drc [file join $::env(RESULTS_DIR) ${stem}_drc.rpt] -verbose 1]
  detailed_route {*}$route_args

  # the routed level ahead of the antenna rounds, kept to look into them
  write_db [file join $::env(RESULTS_DIR) ${stem}_routed.odb]
  check_antennas -report_file [file join $::env(REPORTS_DIR) ${stem}_antennas_routed.log]

  set round 0
  while {[check_antennas] > 0 && $round < 5} {
    ::mmt_global_layers
    ::mmt_close_diode_gaps
    repair_antennas -ratio_margin 10
    ::mmt_detail_layers
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file [file join $::env(REPORTS_DIR) ${stem}_antennas.log]
}
