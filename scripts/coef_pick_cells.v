// Blackbox of the kit's clock gate cell for scripts/coef_pick.tcl; its output clocks only the
// holding registers, which are outside the proof's cone.
(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
