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
        dict set drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] $driver
      }
    }
  }
  return [dict values $drivers]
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
          lappend unfixed [$inst getName]/[[$driver getMTerm] getName]
          continue
        }
        $inst swapMaster $larger
        incr upsized
      }
    }
  }
  puts "eco: $upsized drivers made larger, $dout_buffers SRAM outputs buffered, left: [lsort -unique $unfixed]"
}
