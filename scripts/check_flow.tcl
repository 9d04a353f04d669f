# usage: the flow's make run, with MMT_CHECK_ODB and MMT_CHECK_SDC set, and with
# MMT_CHECK_GRID=floorplanning while the cells are not yet on their rows

set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MMT_CHECK_ODB)
set block [ord::get_db_block]
set sdc [file tail $::env(MMT_CHECK_SDC)]

# Every query in the SDC must find something, so each is checked as the file is read.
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
set read_ok [expr {![catch {source $::env(MMT_CHECK_SDC)} message]}]
result [expr {$read_ok && [llength $empty] == 0}] "$sdc names" \
  [expr {!$read_ok ? "reading stopped: $message" : [llength $empty] ? "match nothing: [join $empty {; }]" : "every query matches"}]

set report [file join $::env(OBJECTS_DIR) check_setup_[file rootname $sdc].txt]
check_setup -verbose > $report
set stream [open $report]
set lines [lmap line [split [read $stream] \n] {expr {[string trim $line] eq "" ? [continue] : $line}}]
close $stream
result [expr {[llength $lines] == 0}] "$sdc check_setup" \
  [expr {[llength $lines] ? "[llength $lines] lines, first: [lindex $lines 0]" : "no unconstrained endpoint, missing delay, unclocked register or loop"}]

# supplies
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $open_pins] == 0}] "supply pins" \
  [expr {[llength $open_pins] ? "[llength $open_pins] open, first: [join [lrange $open_pins 0 3] {, }]" : "every cell and macro supply pin on a net"}]
# Before detailed placement the cells are off their rows, so the grid is checked without them.
set grid_options [expr {[info exists ::env(MMT_CHECK_GRID)] && $::env(MMT_CHECK_GRID) eq "floorplanning" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net {*}$grid_options} message] && $message != 0}]
  result $ok "grid $net" [expr {$ok ? "check_power_grid finds every instance connected" : "check_power_grid: $message"}]
}

# The RTL instantiates sg13g2_slgcp_1, which stays on the platform's dont-use list so that nothing
# else maps to it. The flow does not make it dont_touch, which would keep it off the supply nets
# and stop the tree builder; no other cell matches its pins, so sizing cannot swap it. Here every
# clock gate that synthesis kept must still be there as the same cell.
set netlist [file join $::env(RESULTS_DIR) 1_2_yosys.v]
if {[file readable $netlist]} {
  set stream [open $netlist]
  set synthesized [regexp -all {\msg13g2_slgcp_1\s} [read $stream]]
  close $stream
  set kept [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]}}]]
  result [expr {$kept == $synthesized}] "clock gates" "$kept sg13g2_slgcp_1 in the database, $synthesized after synthesis"
} else {
  result 0 "clock gates" "no synthesized netlist at $netlist"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
