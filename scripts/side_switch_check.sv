// Proof wrapper for scripts/side_switch.tcl, read by Yosys's own parser with -formal: the
// enumerator's side switch register equals the decode of active, side and remaining at every
// cycle. With BAD set, it is compared with the decode one cycle early, which must fail.
module side_switch_check (side_switch, active, side, remaining);
  parameter BAD = 0;
  input side_switch;
  input active;
  input side;
  input [5:0] remaining;

  always @* begin
    assert (side_switch == (active && !side && remaining == (BAD ? 6'd2 : 6'd1)));
  end
endmodule
