module mmt_selector #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    lane_eligible,
  input  logic [LANES*2-1:0]  lane_quality,
  input  logic [LANES*19-1:0] lane_chi2,
  input  logic [LANES*13-1:0] lane_pos,
  input  logic [LANES*13-1:0] lane_slope,
  input  logic                stage_active,
  input  logic                stage_side,
  input  logic                stage_first,
  input  logic                stage_last,
  input  logic [8:0]          stage_tag,
  input  logic [12:0]         upbest_slope,
  output logic                result_valid,
  output logic [8:0]          result_tag,
  output logic                result_found,
  output logic [1:0]          result_quality,
  output logic [18:0]         result_chi2,
  output logic [12:0]         result_pos,
  output logic [12:0]         result_slope,
  output logic [12:0]         result_up_slope,
  output logic                busy
);

  // pre-sort of the cycle
  // Neighbouring lanes are compared first and the pair winners then against
  // each other. A tie goes to the lower lane, which holds the lower combination.
  localparam int GROUPS = (LANES + 1) / 2;

  logic [2*GROUPS-1:0][21:0] key;
  logic [GROUPS-1:0]         pair_first;
  logic [GROUPS-1:0][21:0]   group_key;
  logic [GROUPS-1:0]         group_winner;
  logic [2*GROUPS-1:0]       winner;
  logic [1:0]                pick_quality;
  logic [18:0]               pick_chi2;
  logic [12:0]               pick_pos;
  logic [12:0]               pick_slope;

  for (genvar l = 0; l < 2*GROUPS; l++) begin : g_key
    if (l < LANES) begin : g_lane
      assign key[l] = {lane_eligible[l], lane_quality[2*l +: 2], ~lane_chi2[19*l +: 19]};
    end else begin : g_pad
      assign key[l] = '0;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pair_first[g] = key[2*g] >= key[2*g+1];
      group_key[g] = pair_first[g] ? key[2*g] : key[2*g+1];
    end
    for (int i = 0; i < GROUPS; i++) begin
      group_winner[i] = 1'b1;
      for (int j = 0; j < GROUPS; j++) begin
        if (j > i) begin
          group_winner[i] = group_winner[i] && group_key[i] >= group_key[j];
        end else if (j < i) begin
          group_winner[i] = group_winner[i] && !(group_key[j] >= group_key[i]);
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      winner[2*g] = group_winner[g] && pair_first[g];
      winner[2*g+1] = group_winner[g] && !pair_first[g];
    end
  end

  always_comb begin
    pick_quality = '0;
    pick_chi2 = '0;
    pick_pos = '0;
    pick_slope = '0;
    for (int l = 0; l < LANES; l++) begin
      pick_quality = pick_quality | (lane_quality[2*l +: 2] & {2{winner[l]}});
      pick_chi2 = pick_chi2 | (lane_chi2[19*l +: 19] & {19{winner[l]}});
      pick_pos = pick_pos | (lane_pos[13*l +: 13] & {13{winner[l]}});
      pick_slope = pick_slope | (lane_slope[13*l +: 13] & {13{winner[l]}});
    end
  end

  logic        cycle_valid;
  logic        cycle_first;
  logic        cycle_last;
  logic        cycle_found;
  logic [1:0]  cycle_quality;
  logic [18:0] cycle_chi2;
  logic [12:0] cycle_pos;
  logic [12:0] cycle_slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_valid <= 1'b0;
      cycle_first <= 1'b0;
      cycle_last <= 1'b0;
      cycle_found <= 1'b0;
      cycle_quality <= '0;
      cycle_chi2 <= '0;
      cycle_pos <= '0;
      cycle_slope <= '0;
    end else begin
      cycle_valid <= stage_active && stage_side;
      cycle_first <= stage_first;
      cycle_last <= stage_last;
      cycle_found <= |lane_eligible;
      cycle_quality <= pick_quality;
      cycle_chi2 <= pick_chi2;
      cycle_pos <= pick_pos;
      cycle_slope <= pick_slope;
    end
  end

  // tag and upstream slope of the event, taken with its last downstream fits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_tag <= '0;
      result_up_slope <= '0;
    end else if (stage_active && stage_side && stage_last) begin
      result_tag <= stage_tag;
      result_up_slope <= upbest_slope;
    end
  end

  // running best
  logic take;

  assign take = cycle_first || {cycle_found, cycle_quality, ~cycle_chi2} > {result_found, result_quality, ~result_chi2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_found <= 1'b0;
      result_quality <= '0;
      result_chi2 <= '0;
      result_pos <= '0;
      result_slope <= '0;
    end else begin
      result_valid <= cycle_valid && cycle_last;
      if (cycle_valid && take) begin
        result_found <= cycle_found;
        result_quality <= cycle_quality;
        result_chi2 <= cycle_chi2;
        result_pos <= cycle_pos;
        result_slope <= cycle_slope;
      end
    end
  end

  assign busy = cycle_valid || result_valid;

endmodule
