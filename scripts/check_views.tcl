# usage: MMT_VIEW_DIR=FOLDER MMT_VIEW_CORNERS="NAMES" MMT_VIEW_LIBS="FILES" MMT_VIEW_LEFS="FILES"
#   [MMT_VIEW_SDC=FILE] [MMT_VIEW_VARIANT=lib-cut|lef-cut] openroad -no_init -exit scripts/check_views.tcl

source [file join [file dirname [file normalize [info script]]] check_common.tcl]
set check_verdict "views"

# inputs
foreach name {MMT_VIEW_DIR MMT_VIEW_CORNERS MMT_VIEW_LIBS MMT_VIEW_LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop inputs "$name is not set"
  }
}
set folder $::env(MMT_VIEW_DIR)
set sdc [expr {[info exists ::env(MMT_VIEW_SDC)] ? $::env(MMT_VIEW_SDC) : ""}]
set variant [expr {[info exists ::env(MMT_VIEW_VARIANT)] ? $::env(MMT_VIEW_VARIANT) : ""}]
if {$variant ni {"" lib-cut lef-cut}} {
  stop variant "unknown MMT_VIEW_VARIANT $variant"
}
# The Liberty and LEF views carry the block's supply pins, which the netlist leaves out.
set supplies {VDD VSS}
set netlist [file join $folder mmt.v]
set lef [file join $folder mmt.lef]
set views [list $netlist]
if {$sdc eq ""} {
  lappend views $lef {*}[lmap corner $::env(MMT_VIEW_CORNERS) {file join $folder mmt_$corner.lib}]
} else {
  lappend views $sdc
}
foreach file [concat $::env(MMT_VIEW_LEFS) $::env(MMT_VIEW_LIBS) $views] {
  if {![file readable $file] || [file size $file] == 0} {
    stop inputs "$file is missing or empty"
  }
}

# The variant reads a copy of one view cut to its first half, which must fail.
set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
proc cut_copy {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set kept [expr {[llength $lines] / 2}]
  set copy [file join $::scratch check_views_[pid]_[file tail $file]]
  set stream [open $copy w]
  puts $stream [join [lrange $lines 0 [expr {$kept - 1}]] \n]
  close $stream
  puts "variant $::variant: [file tail $file] read from $copy, $kept of [llength $lines] lines"
  return $copy
}

# netlist
foreach file $::env(MMT_VIEW_LEFS) {
  read_lef $file
}
foreach file $::env(MMT_VIEW_LIBS) {
  read_liberty $file
}
if {[catch {read_verilog $netlist; link_design mmt} message]} {
  stop netlist "$netlist does not link: $message"
}
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}
result [expr {[dict size $ports] > 0}] netlist "[dict size $ports] signal ports, [llength [[ord::get_db_block] getInsts]] instances"

# Names missing from a view, names only in it, and names whose direction differs from the netlist's.
proc compare_ports {found} {
  set faults {}
  dict for {name direction} $::ports {
    if {![dict exists $found $name]} {
      lappend faults "$name missing"
    } elseif {[dict get $found $name] ne $direction} {
      lappend faults "$name [dict get $found $name], netlist $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $::ports $name]} {
      lappend faults "$name not in the netlist"
    }
  }
  return $faults
}

proc port_summary {faults count} {
  if {[llength $faults]} {
    return "[llength $faults] faults: [join [lrange $faults 0 4] {, }]"
  }
  return "$count pins, each a netlist port with its direction"
}

# Without MMT_VIEW_SDC the Liberty and LEF views are read against the netlist's ports, and with
# it only that mode SDC is read against the netlist.
if {$sdc eq ""} {
  # liberty, one corner each
  foreach corner $::env(MMT_VIEW_CORNERS) {
    set file [file join $folder mmt_$corner.lib]
    if {$variant eq "lib-cut" && $corner eq [lindex $::env(MMT_VIEW_CORNERS) 0]} {
      set file [cut_copy $file]
    }
    if {[catch {read_liberty $file} message]} {
      result 0 "liberty $corner" "read_liberty stopped: $message"
      continue
    }
    set cell [get_lib_cells -quiet mmt_$corner/mmt]
    if {$cell eq ""} {
      result 0 "liberty $corner" "no cell mmt in library mmt_$corner"
      continue
    }
    set pins {}
    foreach pin [get_lib_pins mmt_$corner/mmt/*] {
      if {![$pin is_bus] && ![$pin is_pwr_gnd] && [get_name $pin] ni $supplies} {
        dict set pins [get_name $pin] [string map {bidirect inout} [sta::liberty_port_direction $pin]]
      }
    }
    set faults [compare_ports $pins]

    # A model written with another corner's libraries loaded carries that corner's conditions.
    set stream [open $file]
    set head [read $stream 4000]
    close $stream
    set voltage ?
    set temperature ?
    regexp {nom_voltage\s*:\s*([-0-9.]+)} $head -> voltage
    regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> temperature
    if {![regexp {_([0-9]+)p([0-9]+)V_(m?)([0-9]+)C$} $corner -> volts fraction minus degrees]} {
      lappend faults "corner name $corner gives no voltage and temperature"
    } elseif {![string is double -strict $voltage] || ![string is double -strict $temperature]
        || abs($voltage - "$volts.$fraction") > 1e-6 || abs($temperature - [expr {$minus eq "m" ? -$degrees : $degrees}]) > 1e-6} {
      lappend faults "conditions $voltage V and $temperature C, not those of $corner"
    }
    result [expr {[llength $faults] == 0}] "liberty $corner" "cell mmt at $voltage V and $temperature C, [port_summary $faults [dict size $pins]]"
  }

  # abstract LEF
  set file [expr {$variant eq "lef-cut" ? [cut_copy $lef] : $lef}]
  set stream [open $file]
  set text [read $stream]
  close $stream
  set ended [regexp {\nEND LIBRARY\s*$} $text]
  if {[catch {read_lef -library $file} message]} {
    result 0 lef "read_lef stopped: $message"
  } elseif {[set master [[ord::get_db] findMaster mmt]] eq "NULL"} {
    result 0 lef "no macro mmt read from $file"
  } else {
    set pins {}
    set supply_pins {}
    set shapeless {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
      } else {
        dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
      }
      if {[llength [$mterm getMPins]] == 0} {
        lappend shapeless [$mterm getName]
      }
    }
    set faults [compare_ports $pins]
    set ok [expr {$ended && [llength $faults] == 0 && [llength $shapeless] == 0 && [lsort $supply_pins] eq [lsort $supplies]}]
    set detail "macro mmt [format %.2f [microns [$master getWidth]]] x [format %.2f [microns [$master getHeight]]] um, [port_summary $faults [dict size $pins]]"
    append detail ", supply pins [join [lsort $supply_pins] {, }]"
    if {[llength $shapeless]} {
      append detail ", [llength $shapeless] pins without a shape"
    }
    if {!$ended} {
      append detail ", no END LIBRARY at the end of the file"
    }
    result $ok lef $detail
  }
} else {
  # mode SDC
  set name [file tail $sdc]
  set stream [open $sdc]
  set lines [split [read $stream] \n]
  close $stream
  set sourced [lmap line $lines {expr {[regexp {^\s*source\s} $line] ? $line : [continue]}}]
  set delays 0
  set unnumbered {}
  foreach line $lines {
    if {[regexp {^\s*set_(input|output)_delay\s} $line]} {
      incr delays
      if {![regexp {^\s*set_(input|output)_delay\s+-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?\s} $line]} {
        lappend unnumbered $line
      }
    }
  }
  result [expr {[llength $sourced] == 0}] "$name alone" \
    [expr {[llength $sourced] ? "sources [join $sourced {; }]" : "sources no file"}]
  result [expr {$delays > 0 && [llength $unnumbered] == 0}] "$name port delays" \
    [expr {[llength $unnumbered] ? "[llength $unnumbered] without a number as the delay, first: [lindex $unnumbered 0]" : "$delays set_input_delay and set_output_delay lines, each with a number"}]

  # Every query must find something in the netlist, so each is checked as the file is read.
  set empty {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::check_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [::check_COMMAND {*}$args]
      if {$found eq ""} {
        lappend ::empty "COMMAND [join $args]"
      }
      return $found
    }]
  }
  set read_ok [expr {![catch {source $sdc} message]}]
  result [expr {$read_ok && [llength $empty] == 0}] "$name names" \
    [expr {!$read_ok ? "reading stopped: $message" : [llength $empty] ? "match nothing: [join [lrange $empty 0 4] {; }]" : "every query matches in the netlist"}]
  if {$read_ok} {
    set report [file join $scratch check_views_[pid]_setup.txt]
    # clk_axi is generated on its own port, from clk_core outside the block, so once clocks are
    # propagated the timer warns that it has no path from its master. That warning is left out.
    check_setup -verbose > $report
    set stream [open $report]
    set lines [lmap line [split [read $stream] \n] {
      expr {[string trim $line] eq "" || [regexp {STA-1062\] generated clock clk_axi source pin clk_axi missing paths} $line] ? [continue] : $line}
    }]
    close $stream
    file delete $report
    result [expr {[llength $lines] == 0}] "$name check_setup" \
      [expr {[llength $lines] ? "[llength $lines] lines, first: [lindex $lines 0]" : "no unconstrained endpoint, missing delay, unclocked register or loop"}]
  }
}

if {$variant ne ""} {
  file delete {*}[glob -nocomplain -directory $scratch check_views_[pid]_*]
}
finish
