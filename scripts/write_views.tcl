# usage: MMT_VIEW_ODB=FILE [MMT_VIEW_LEF=FILE] [MMT_VIEW_NETLIST=FILE]
#   [MMT_VIEW_LIBS="FILES" MMT_VIEW_SPEF=FILE MMT_VIEW_SDC=FILE (MMT_VIEW_LIBERTY=FILE | MMT_VIEW_MODE_SDC=FILE)]
#   openroad -no_init -exit scripts/write_views.tcl

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc stop {detail} {
  puts "views: $detail"
  exit 1
}

set liberty [setting MMT_VIEW_LIBERTY]
set mode_sdc [setting MMT_VIEW_MODE_SDC]
set lef [setting MMT_VIEW_LEF]
set netlist [setting MMT_VIEW_NETLIST]
if {$liberty ne "" && $mode_sdc ne ""} {
  stop "a timing model and a mode SDC need different constraints, so each is written in a session of its own"
}
if {$liberty eq "" && $mode_sdc eq "" && $lef eq "" && $netlist eq ""} {
  stop "no view asked for"
}
set inputs [list [setting MMT_VIEW_ODB]]
if {$liberty ne "" || $mode_sdc ne ""} {
  if {[setting MMT_VIEW_LIBS] eq ""} {
    stop "MMT_VIEW_LIBS is empty"
  }
  lappend inputs {*}[setting MMT_VIEW_LIBS] [setting MMT_VIEW_SPEF] [setting MMT_VIEW_SDC]
}
foreach file $inputs {
  if {$file eq "" || ![file readable $file]} {
    stop "input [expr {$file eq "" ? "not set" : "$file is not readable"}]"
  }
}

read_db [setting MMT_VIEW_ODB]

# layout views
if {$lef ne ""} {
  write_abstract_lef -bloat_occupied_layers $lef
  puts "views: wrote $lef"
}
# The same cells are left out as in the flow's final netlist.
if {$netlist ne ""} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|CORE_FEEDTHROUGH|ENDCAP.*)$} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $netlist
  puts "views: wrote $netlist, without [llength $physical] physical-only masters"
}

if {$liberty eq "" && $mode_sdc eq ""} {
  exit 0
}

# one corner
foreach file [setting MMT_VIEW_LIBS] {
  read_liberty $file
}

# Sign-off writes the divider as | where flat names hold a slash.
set spef [setting MMT_VIEW_SPEF]
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

# Every net with a load must be in the SPEF, or the SPEF is not this database's extraction.
# Unread input ports have no load and need no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts [regexp -all -line {^Found \d+ (partially )?unannotated drivers\.$} $annotation]
if {$counts != 2} {
  stop "report_parasitic_annotation printed [expr {$counts ? "one count" : "no count"}]"
}
set block [ord::get_db_block]
set missing {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string map {\\ {}} [string trim $line]]
  set bterm [$block findBTerm $name]
  set iterm [expr {$bterm eq "NULL" ? [$block findITerm $name] : "NULL"}]
  if {$bterm eq "NULL" && $iterm eq "NULL"} {
    lappend missing $name
    continue
  }
  # An output without a net, such as a dummy load cell of the clock tree (clkload*), has nothing
  # to annotate (route17's final level: 1,243 of them).
  set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [$iterm getNet]}]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  stop "[llength $missing] drivers with loads lack parasitics in $spef, first: [join [lrange $missing 0 4] {, }]"
}
puts "views: parasitics read from $spef, every loaded net annotated"

# constraints, read as sign-off reads them
# The timing model would count the clock ports' driving cell into every arc, so set_driving_cell
# is skipped for it, in sourced files too.
set skipped_drivers 0
if {$liberty ne ""} {
  proc set_driving_cell {args} {
    incr ::skipped_drivers
  }
}
set ::clock_tree_built 1
source [setting MMT_VIEW_SDC]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# After an SDC has asked for an arrival, each net keeps its reduced model until the SPEF is read again.
read_parasitics $spef

if {$liberty ne ""} {
  write_timing_model -library_name [file rootname [file tail $liberty]] $liberty
  puts "views: wrote $liberty, $skipped_drivers set_driving_cell commands skipped"
} else {
  write_sdc -no_timestamp $mode_sdc
  puts "views: wrote $mode_sdc"
}
