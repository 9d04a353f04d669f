# Proves by induction that mmt_enumerator's side switch register equals active && !side &&
# last_cycle at every cycle, so the hit table's fit bank and gate copies see the switch that the
# decode gave.
# usage: [SIDE_SWITCH_VARIANT=bad] yosys -c scripts/side_switch.tcl
# In the variant bad, the register is compared with the decode one cycle early, and the proof
# must fail (make side-switch-proof runs both).
set bad [expr {[info exists ::env(SIDE_SWITCH_VARIANT)] && $::env(SIDE_SWITCH_VARIANT) eq "bad" ? 1 : 0}]
yosys read_slang rtl/mmt_enumerator.sv --top mmt_enumerator
yosys hierarchy -top mmt_enumerator
yosys proc
yosys expose w:active w:side w:remaining
yosys read_verilog -formal -sv scripts/side_switch_check.sv
yosys read_verilog scripts/side_switch_top.v
yosys chparam -set BAD $bad side_switch_top
yosys hierarchy -top side_switch_top
yosys proc
yosys flatten
yosys opt_clean
yosys async2sync
yosys setundef -anyseq
yosys opt -fast
# The proof holds only with the assertion and the registers in its cone.
yosys select -assert-count 1 t:\$assert
yosys select -assert-min 1 t:\$sdff t:\$dff %u
yosys sat -tempinduct -prove-asserts -set-init-zero -verify
