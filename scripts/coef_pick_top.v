// Top of the proof in scripts/coef_pick.tcl; mmt_config's other ports are left free.
module coef_pick_top;
  parameter BAD = 0;
  wire [39:0] coef_pick_up;
  wire [39:0] coef_pick_dn;
  wire [10:0] op_addr;
  mmt_config u_config (.coef_pick_up(coef_pick_up), .coef_pick_dn(coef_pick_dn), .op_addr(op_addr));
  coef_pick_check #(.BAD(BAD)) u_check (.coef_pick_up(coef_pick_up), .coef_pick_dn(coef_pick_dn), .op_addr(op_addr));
endmodule
