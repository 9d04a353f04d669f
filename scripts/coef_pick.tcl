# Proves by induction that mmt_config's coefficient word select (coef_pick_up, coef_pick_dn)
# equals the decode of op_addr at every cycle. The holding registers' clock gates take their
# enables from the select, so they equal the enables that decoded op_addr.
# usage: [COEF_PICK_VARIANT=bad] yosys -c scripts/coef_pick.tcl
# In the variant bad, the select of word w is compared with the decode of word w ^ 1, and the
# proof must fail (make coef-pick-proof runs both).
set bad [expr {[info exists ::env(COEF_PICK_VARIANT)] && $::env(COEF_PICK_VARIANT) eq "bad" ? 1 : 0}]
yosys read_verilog -lib scripts/coef_pick_cells.v
yosys read_slang rtl/mmt_config.sv rtl/mmt_clock_gate.sv --top mmt_config
yosys hierarchy -top mmt_config
yosys proc
yosys expose w:coef_pick_up w:coef_pick_dn w:op_addr
yosys read_verilog -formal -sv scripts/coef_pick_check.sv
yosys read_verilog scripts/coef_pick_top.v
yosys chparam -set BAD $bad coef_pick_top
yosys hierarchy -top coef_pick_top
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
