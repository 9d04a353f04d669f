module mmt_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_en,
  input  logic [3:0]        bist_sel,
  input  logic [7:0]        bist_addr,
  input  logic [31:0]       bist_din,
  input  logic [31:0]       bist_bm,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  output logic [31:0]       bist_dout,
  input  logic              held,
  input  logic              hold_request,
  input  logic              cfg_mem_busy,
  output logic              bist_active,
  output logic              bist_guard,
  output logic              bist_hold,
  output logic              macro_bist_en,
  output logic [10:0]       port_men,
  output logic              port_wen,
  output logic              port_ren,
  output logic [7:0]        port_addr,
  output logic [31:0]       port_din,
  output logic [31:0]       port_bm,
  input  logic [10:0][31:0] port_q
);

  logic        en_q;
  logic [3:0]  sel_q;
  logic        men_q;
  logic        active_next;
  logic        macro_en_late;
  logic [10:0] sel_onehot;
  logic [10:0] read_sel_d1;
  logic [10:0] read_sel_d2;
  logic [31:0] read_data;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      sel_q <= 4'b0;
      men_q <= 1'b0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
      port_addr <= 8'b0;
      port_din <= 32'b0;
      port_bm <= 32'b0;
    end else begin
      en_q <= bist_en;
      sel_q <= bist_sel;
      men_q <= bist_men;
      port_wen <= bist_wen;
      port_ren <= bist_ren;
      port_addr <= bist_addr;
      port_din <= bist_din;
      port_bm <= bist_bm;
    end
  end

  // BIST mode starts only while software still asks for the hold and no
  // configuration access is using a macro; once started it keeps the hold.
  assign active_next = en_q & held & (bist_active | (hold_request & ~cfg_mem_busy));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      macro_bist_en <= 1'b0;
      macro_en_late <= 1'b0;
    end else begin
      bist_active <= active_next;
      macro_bist_en <= bist_active;
      macro_en_late <= macro_bist_en;
    end
  end

  assign bist_hold = bist_active | macro_bist_en | macro_en_late;
  assign bist_guard = en_q | bist_hold;

  // macro select
  always_comb begin
    sel_onehot = 11'b0;
    if (!sel_q[3]) begin
      sel_onehot[{1'b0, sel_q[2:0]}] = 1'b1;
    end else if (sel_q[2:0] >= 3'd5) begin
      sel_onehot[sel_q[2:0] + 4'd3] = 1'b1;
    end
  end

  // An access counts only with bist_en still high at its own edge and the mode
  // active in this cycle and the last, because macro_bist_en lags bist_en.
  assign port_men = sel_onehot & {11{men_q & en_q & bist_active & macro_bist_en}};

  // read back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sel_d1 <= 11'b0;
      read_sel_d2 <= 11'b0;
    end else begin
      read_sel_d1 <= sel_onehot;
      read_sel_d2 <= read_sel_d1;
    end
  end

  always_comb begin
    read_data = 32'b0;
    for (int i = 0; i < 11; i++) begin
      read_data = read_data | (port_q[i] & {32{read_sel_d2[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= 32'b0;
    end else begin
      bist_dout <= read_data & {32{active_next}};
    end
  end

endmodule
