// Proof wrapper for scripts/coef_pick.tcl, read by Yosys's own parser with -formal: the
// coefficient word select of mmt_config, which enables the holding registers' clock gates, equals
// the decode of op_addr at every cycle. With BAD set, the select of word w is compared with the
// decode of word w ^ 1, which must fail.
module coef_pick_check (coef_pick_up, coef_pick_dn, op_addr);
  parameter BAD = 0;
  input [39:0] coef_pick_up;
  input [39:0] coef_pick_dn;
  input [10:0] op_addr;
  reg [39:0] decode_up;
  reg [39:0] decode_dn;
  integer w;

  always @* begin
    for (w = 0; w < 40; w = w + 1) begin
      decode_up[w] = op_addr[10:7] == 4'b0001 && !op_addr[6] && op_addr[5:0] == (BAD ? w ^ 1 : w);
      decode_dn[w] = op_addr[10:7] == 4'b0001 && op_addr[6] && op_addr[5:0] == (BAD ? w ^ 1 : w);
    end
    assert (coef_pick_up == decode_up && coef_pick_dn == decode_dn);
  end
endmodule
