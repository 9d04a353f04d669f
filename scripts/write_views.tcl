set corner $::env(MMT_VIEW_CORNER)
set out $::env(MMT_VIEW_DIR)
file mkdir $out

read_db $::env(MMT_VIEW_ODB)
foreach lib $::env(MMT_VIEW_LIBS) {
  read_liberty $lib
}

# functional constraints
# The timing model would count a port's driving cell into every arc, so the view is written
# from the functional constraints without their set_driving_cell lines.
set source [open $::env(MMT_VIEW_SDC)]
set lines [lmap line [split [read $source] \n] {
  expr {[string match set_driving_cell* $line] ? [continue] : $line}
}]
close $source
set sdc [file join $out mmt_view_$corner.sdc]
set target [open $sdc w]
puts $target [join $lines \n]
close $target
read_sdc $sdc
file delete $sdc
set_propagated_clock [all_clocks]

read_spef $::env(MMT_VIEW_SPEF)
write_timing_model -library_name mmt_$corner [file join $out mmt_$corner.lib]
puts "view: [file join $out mmt_$corner.lib]"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out mmt.lef]
  puts "view: [file join $out mmt.lef]"
}
