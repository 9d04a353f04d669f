module mmt_decision_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [7:0]  in_event,
  input  logic        in_candidate,
  input  logic        in_kick,
  input  logic        in_mip,
  input  logic [1:0]  in_quality,
  input  logic        in_overflow,
  input  logic        in_realign,
  input  logic        in_tower_error,
  input  logic        in_excess,
  input  logic        in_epoch,
  input  logic [5:0]  in_tower,
  input  logic [14:0] in_chi2,
  input  logic [2:0]  in_discard,

  output logic        decision_valid,
  output logic [39:0] decision_word,
  output logic        events_inc,
  output logic        triggers_inc,
  output logic        overflows_inc,
  output logic        realigns_inc,
  output logic [2:0]  tower_errors_inc
);

  // field rules of the decision word
  logic       kick;
  logic       mip;
  logic       trigger;
  logic [1:0] quality;
  logic [5:0] tower;
  logic [14:0] chi2;

  assign kick = in_candidate && in_kick;
  assign mip = in_candidate && !in_tower_error && in_mip;
  assign trigger = kick && mip;
  assign quality = in_candidate ? in_quality : 2'd0;
  assign tower = in_candidate ? in_tower : 6'd0;
  assign chi2 = in_candidate ? in_chi2 : 15'd0;

  // output register at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_word <= '0;
      events_inc <= 1'b0;
      triggers_inc <= 1'b0;
      overflows_inc <= 1'b0;
      realigns_inc <= 1'b0;
      tower_errors_inc <= '0;
    end else begin
      decision_valid <= in_valid;
      if (in_valid) begin
        decision_word <= {in_event, trigger, in_candidate, kick, mip, quality, in_overflow, in_realign,
                          in_tower_error, in_excess, in_epoch, tower, chi2};
      end
      events_inc <= in_valid;
      triggers_inc <= in_valid && trigger;
      overflows_inc <= in_valid && in_overflow;
      realigns_inc <= in_valid && in_realign;
      tower_errors_inc <= 3'(in_valid && in_tower_error) + in_discard;
    end
  end

endmodule
