module mmt_crossbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          lane_valid,
  input  logic [7:0]    lane_digits,
  input  logic [1055:0] fit_entries,
  output logic [263:0]  lane_terms
);

  logic input_clk;

  // idle lanes keep their input stage
  mmt_clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  for (genvar p = 0; p < 4; p++) begin : g_plane
    logic [65:0] selected;
    logic [65:0] captured;

    always_comb begin
      case (lane_digits[2*p +: 2])
        2'd0: selected = fit_entries[(p*4)*66 +: 66];
        2'd1: selected = fit_entries[(p*4+1)*66 +: 66];
        2'd2: selected = fit_entries[(p*4+2)*66 +: 66];
        default: selected = fit_entries[(p*4+3)*66 +: 66];
      endcase
    end

    always_ff @(posedge input_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= selected;
      end
    end

    assign lane_terms[p*66 +: 66] = captured;
  end

endmodule
