module mmt_fit_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_valid,
  input  logic [263:0] lane_terms,
  input  logic [3:0]   residual_present,
  input  logic [31:0]  residual_window,
  input  logic         best_found,
  input  logic [17:0]  best_chi2,
  input  logic [13:0]  best_low,
  input  logic [13:0]  best_high,
  input  logic [19:0]  best_room,
  output logic         up_candidate,
  output logic [1:0]   up_quality,
  output logic [17:0]  up_chi2,
  output logic [12:0]  up_pos,
  output logic [12:0]  up_slope,
  output logic         dn_eligible,
  output logic [1:0]   dn_quality,
  output logic [18:0]  dn_chi2,
  output logic [12:0]  dn_pos,
  output logic [12:0]  dn_slope
);

  function automatic logic [2:0] quality_code(input logic [3:0] coincide);
    case (coincide)
      4'b1111: quality_code = 3'b111;
      4'b0111: quality_code = 3'b110;
      4'b1011: quality_code = 3'b110;
      4'b1110: quality_code = 3'b101;
      4'b1101: quality_code = 3'b100;
      default: quality_code = 3'b000;
    endcase
  endfunction

  // (m + increment)^2 with every cross product m[i] m[j] taken once, in row i
  function automatic logic [15:0] magnitude_square(input logic [7:0] m, input logic increment);
    logic [15:0] rows;
    rows = {7'd0, m, 1'b1} & {16{increment}};
    for (int i = 0; i < 8; i++) begin
      rows = rows + ((16'({m >> (i + 1), 1'b0, 1'b1}) << (2 * i)) & {16{m[i]}});
    end
    magnitude_square = rows;
  endfunction

  // stage 1 valid, aligned with the crossbar register
  logic valid1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= lane_valid;
    end
  end

  // stage 2, sums of plane pairs
  logic        valid2;
  logic [71:0] pair_low;
  logic [71:0] pair_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      pair_low <= '0;
      pair_high <= '0;
    end else begin
      valid2 <= valid1;
      for (int t = 0; t < 6; t++) begin
        pair_low[12*t +: 12] <= 12'($signed(lane_terms[11*t +: 11])) + 12'($signed(lane_terms[66 + 11*t +: 11]));
        pair_high[12*t +: 12] <= 12'($signed(lane_terms[132 + 11*t +: 11])) + 12'($signed(lane_terms[198 + 11*t +: 11]));
      end
    end
  end

  // stage 3, position, slope and residual sums
  logic        valid3;
  logic [77:0] sums;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      sums <= '0;
    end else begin
      valid3 <= valid2;
      for (int t = 0; t < 6; t++) begin
        sums[13*t +: 13] <= 13'($signed(pair_low[12*t +: 12])) + 13'($signed(pair_high[12*t +: 12]));
      end
    end
  end

  // stage 4, squares and window coincidence
  // The magnitude is the ones' complement of a negative residual plus one, and
  // the square adds that one back as 2m+1, to keep negation out of the stage.
  logic [63:0] square;
  logic [3:0]  coincide;

  for (genvar j = 0; j < 4; j++) begin : g_residual
    logic [12:0] residual;
    logic        negative;
    logic        saturated;
    logic [7:0]  magnitude;
    logic        increment;
    logic [7:0]  window;

    assign residual = sums[13*(j+2) +: 13];
    assign window = residual_window[8*j +: 8];
    assign negative = residual[12];
    assign saturated = negative ? !(&residual[11:8] && |residual[7:0]) : |residual[11:8];

    always_comb begin
      if (!residual_present[j]) begin
        magnitude = 8'd0;
      end else if (saturated) begin
        magnitude = 8'hFF;
      end else begin
        magnitude = residual[7:0] ^ {8{negative}};
      end
    end

    assign increment = residual_present[j] && negative && !saturated;
    assign square[16*j +: 16] = magnitude_square(magnitude, increment);
    assign coincide[j] = residual_present[j] && {1'b0, magnitude} + {1'b0, ~window} + {8'd0, increment} < 9'd256;
  end

  logic        valid4;
  logic [63:0] square4;
  logic [3:0]  coincide4;
  logic [12:0] pos4;
  logic [12:0] slope4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      square4 <= '0;
      coincide4 <= '0;
      pos4 <= '0;
      slope4 <= '0;
    end else begin
      valid4 <= valid3;
      square4 <= square;
      coincide4 <= coincide;
      pos4 <= sums[12:0];
      slope4 <= sums[25:13];
    end
  end

  // stage 5, chi-square pairs and quality
  logic        valid5;
  logic [16:0] chi2_low5;
  logic [16:0] chi2_high5;
  logic [2:0]  quality5;
  logic [12:0] pos5;
  logic [12:0] slope5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      chi2_low5 <= '0;
      chi2_high5 <= '0;
      quality5 <= '0;
      pos5 <= '0;
      slope5 <= '0;
    end else begin
      valid5 <= valid4;
      chi2_low5 <= {1'b0, square4[15:0]} + {1'b0, square4[31:16]};
      chi2_high5 <= {1'b0, square4[47:32]} + {1'b0, square4[63:48]};
      quality5 <= quality_code(coincide4);
      pos5 <= pos4;
      slope5 <= slope4;
    end
  end

  // stage 6, chi-square and the upstream result
  logic        candidate6;
  logic [1:0]  quality6;
  logic [17:0] chi2_6;
  logic [12:0] pos6;
  logic [12:0] slope6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate6 <= 1'b0;
      quality6 <= '0;
      chi2_6 <= '0;
      pos6 <= '0;
      slope6 <= '0;
    end else begin
      candidate6 <= valid5 && quality5[2];
      quality6 <= quality5[1:0];
      chi2_6 <= {1'b0, chi2_low5} + {1'b0, chi2_high5};
      pos6 <= pos5;
      slope6 <= slope5;
    end
  end

  assign up_candidate = candidate6;
  assign up_quality = quality6;
  assign up_chi2 = chi2_6;
  assign up_pos = pos6;
  assign up_slope = slope6;

  // stage 7, waiting for the upstream best
  logic        candidate7;
  logic [1:0]  quality7;
  logic [17:0] chi2_7;
  logic [12:0] pos7;
  logic [12:0] slope7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate7 <= 1'b0;
      quality7 <= '0;
      chi2_7 <= '0;
      pos7 <= '0;
      slope7 <= '0;
    end else begin
      candidate7 <= candidate6;
      quality7 <= quality6;
      chi2_7 <= chi2_6;
      pos7 <= pos6;
      slope7 <= slope6;
    end
  end

  // stage 8, vertex match and chi-square cut
  logic vertex_match;
  logic within_cut;

  assign vertex_match = $signed({pos7[12], pos7}) >= $signed(best_low) && $signed({pos7[12], pos7}) <= $signed(best_high);
  assign within_cut = $signed({2'b00, chi2_7}) <= $signed(best_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_eligible <= 1'b0;
      dn_quality <= '0;
      dn_chi2 <= '0;
      dn_pos <= '0;
      dn_slope <= '0;
    end else begin
      dn_eligible <= candidate7 && best_found && vertex_match && within_cut;
      dn_quality <= quality7;
      dn_chi2 <= {1'b0, best_chi2} + {1'b0, chi2_7};
      dn_pos <= pos7;
      dn_slope <= slope7;
    end
  end

endmodule
