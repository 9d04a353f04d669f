module mmt_fit_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_active,
  input  logic        issue_side,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic [8:0]  issue_tag,
  input  logic [3:0]  issue_present,
  input  logic [31:0] cfg_up_window,
  input  logic [31:0] cfg_dn_window,
  input  logic        cfg_apply_all,
  input  logic        cfg_epoch,
  output logic [3:0]  residual_present,
  output logic [31:0] residual_window,
  output logic        best_active,
  output logic        best_side,
  output logic        best_first,
  output logic        best_last,
  output logic [8:0]  best_tag,
  output logic        select_active,
  output logic        select_side,
  output logic        select_first,
  output logic        select_last,
  output logic [8:0]  select_tag,
  output logic [31:0] a_applied_up_window,
  output logic [31:0] a_applied_dn_window,
  output logic        busy
);

  // one entry per lane stage, shared by every lane
  logic [8:1]      stage_active;
  logic [8:1]      stage_side;
  logic [8:1]      stage_first;
  logic [8:1]      stage_last;
  logic [8:1][8:0] stage_tag;
  logic [3:1][3:0] stage_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_active <= '0;
      stage_side <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_tag <= '0;
      stage_present <= '0;
    end else begin
      stage_active <= {stage_active[7:1], issue_active};
      stage_side <= {stage_side[7:1], issue_side};
      stage_first <= {stage_first[7:1], issue_first};
      stage_last <= {stage_last[7:1], issue_last};
      stage_tag <= {stage_tag[7:1], issue_tag};
      stage_present <= {stage_present[2:1], issue_present};
    end
  end

  // windows, applied as the first fit of a new epoch enters stage 3
  logic window_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_epoch <= 1'b0;
      a_applied_up_window <= '0;
      a_applied_dn_window <= '0;
    end else if (cfg_apply_all) begin
      window_epoch <= cfg_epoch;
      a_applied_up_window <= cfg_up_window;
      a_applied_dn_window <= cfg_dn_window;
    end else if (stage_active[2] && stage_tag[2][8] != window_epoch) begin
      window_epoch <= stage_tag[2][8];
      a_applied_up_window <= cfg_up_window;
      a_applied_dn_window <= cfg_dn_window;
    end
  end

  assign residual_present = stage_present[3];
  assign residual_window = stage_side[3] ? a_applied_dn_window : a_applied_up_window;

  assign best_active = stage_active[6];
  assign best_side = stage_side[6];
  assign best_first = stage_first[6];
  assign best_last = stage_last[6];
  assign best_tag = stage_tag[6];

  assign select_active = stage_active[8];
  assign select_side = stage_side[8];
  assign select_first = stage_first[8];
  assign select_last = stage_last[8];
  assign select_tag = stage_tag[8];

  assign busy = |stage_active;

endmodule
