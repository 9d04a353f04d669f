module mmt_hit_table #(
  parameter int BANKS = 5,
  localparam int BW = $clog2(BANKS)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          up_load_we,
  input  logic [1:0]    up_load_plane,
  input  logic          up_load_slot,
  input  logic [BW-1:0] up_load_bank,
  input  logic [65:0]   up_load_terms,
  input  logic [BW-1:0] up_fit_bank,
  input  logic          dn_load_we,
  input  logic [1:0]    dn_load_plane,
  input  logic [1:0]    dn_load_slot,
  input  logic [BW-1:0] dn_load_bank,
  input  logic [65:0]   dn_load_terms,
  input  logic [BW-1:0] dn_fit_bank,
  input  logic          fit_start,
  input  logic [7:0]    fit_up_counts,
  input  logic [11:0]   fit_dn_counts,
  input  logic          side_switch,
  output logic [1055:0] fit_entries
);

  // term banks, one write clock per entry
  // Each loaded event has a bank of its own, and the fit bank copies the
  // bank of the event that starts.
  logic [527:0]  up_bank [BANKS];
  logic [1055:0] dn_bank [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < 4; p++) begin : g_up_plane
      for (genvar s = 0; s < 2; s++) begin : g_up_slot
        logic        write_clk;
        logic [65:0] entry;

        mmt_clock_gate u_gate (
          .clk         (clk),
          .enable      (up_load_we && up_load_bank == BW'(b) && up_load_plane == p && up_load_slot == s),
          .test_enable (scan_en),
          .gated_clk   (write_clk)
        );

        always_ff @(posedge write_clk or negedge rst_n) begin
          if (!rst_n) begin
            entry <= '0;
          end else begin
            entry <= up_load_terms;
          end
        end

        assign up_bank[b][(p*2+s)*66 +: 66] = entry;
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_dn_plane
      for (genvar s = 0; s < 4; s++) begin : g_dn_slot
        logic        write_clk;
        logic [65:0] entry;

        mmt_clock_gate u_gate (
          .clk         (clk),
          .enable      (dn_load_we && dn_load_bank == BW'(b) && dn_load_plane == p && dn_load_slot == s),
          .test_enable (scan_en),
          .gated_clk   (write_clk)
        );

        always_ff @(posedge write_clk or negedge rst_n) begin
          if (!rst_n) begin
            entry <= '0;
          end else begin
            entry <= dn_load_terms;
          end
        end

        assign dn_bank[b][(p*4+s)*66 +: 66] = entry;
      end
    end
  end

  logic [527:0]  up_source;
  logic [1055:0] dn_source;

  always_comb begin
    up_source = '0;
    dn_source = '0;
    for (int b = 0; b < BANKS; b++) begin
      up_source = up_source | ({528{up_fit_bank == BW'(b)}} & up_bank[b]);
      dn_source = dn_source | ({1056{dn_fit_bank == BW'(b)}} & dn_bank[b]);
    end
  end

  // fit bank
  // Slots 0 and 1 of every plane hold the upstream hits while the upstream
  // side issues and take the downstream hits 0 and 1 from the waiting copy at
  // the side switch, so a lane only ever selects one of four entries. A start
  // is refused while the upstream side issues, so it never meets a side
  // switch, and the side switch rather than the late start selects the data.
  logic fit_low_clk;
  logic fit_high_clk;

  mmt_clock_gate u_fit_low_gate (
    .clk         (clk),
    .enable      (fit_start || side_switch),
    .test_enable (scan_en),
    .gated_clk   (fit_low_clk)
  );

  mmt_clock_gate u_fit_high_gate (
    .clk         (clk),
    .enable      (fit_start),
    .test_enable (scan_en),
    .gated_clk   (fit_high_clk)
  );

  for (genvar p = 0; p < 4; p++) begin : g_fit_plane
    logic        up_present;
    logic        dn_present;
    logic [65:0] slot0;
    logic [65:0] slot1;
    logic [65:0] slot2;
    logic [65:0] slot3;
    logic [65:0] waiting0;
    logic [65:0] waiting1;

    // an empty plane always selects slot 0, which then holds zero terms
    assign up_present = fit_up_counts[2*p +: 2] != 2'd0;
    assign dn_present = fit_dn_counts[3*p +: 3] != 3'd0;

    always_ff @(posedge fit_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot0 <= '0;
        slot1 <= '0;
      end else if (side_switch) begin
        slot0 <= waiting0;
        slot1 <= waiting1;
      end else begin
        slot0 <= up_present ? up_source[(p*2)*66 +: 66] : '0;
        slot1 <= up_source[(p*2+1)*66 +: 66];
      end
    end

    always_ff @(posedge fit_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot2 <= '0;
        slot3 <= '0;
        waiting0 <= '0;
        waiting1 <= '0;
      end else begin
        slot2 <= dn_source[(p*4+2)*66 +: 66];
        slot3 <= dn_source[(p*4+3)*66 +: 66];
        waiting0 <= dn_present ? dn_source[(p*4)*66 +: 66] : '0;
        waiting1 <= dn_source[(p*4+1)*66 +: 66];
      end
    end

    assign fit_entries[(p*4)*66 +: 66] = slot0;
    assign fit_entries[(p*4+1)*66 +: 66] = slot1;
    assign fit_entries[(p*4+2)*66 +: 66] = slot2;
    assign fit_entries[(p*4+3)*66 +: 66] = slot3;
  end

endmodule
