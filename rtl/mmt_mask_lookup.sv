module mmt_mask_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        up_request,
  input  logic [7:0]  up_address,
  output logic        up_grant,
  input  logic        dn_request,
  input  logic [7:0]  dn_address,
  output logic        dn_grant,
  input  logic        mask_cfg_req,
  input  logic        mask_cfg_we,
  input  logic [7:0]  mask_cfg_addr,
  input  logic [31:0] mask_cfg_wdata,
  input  logic [31:0] mask_cfg_bm,
  output logic [31:0] mask_cfg_rdata,
  output logic        mask_men,
  output logic        mask_wen,
  output logic        mask_ren,
  output logic [7:0]  mask_addr,
  output logic [31:0] mask_din,
  output logic [31:0] mask_bm,
  input  logic [31:0] mask_q,
  output logic [31:0] lookup_word
);

  logic favor_dn;

  // round-robin between the streams, configuration first
  assign up_grant = !mask_cfg_req && up_request && !(dn_request && favor_dn);
  assign dn_grant = !mask_cfg_req && dn_request && !(up_request && !favor_dn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      favor_dn <= 1'b0;
    end else if (up_grant) begin
      favor_dn <= 1'b1;
    end else if (dn_grant) begin
      favor_dn <= 1'b0;
    end
  end

  // macro port
  assign mask_men  = mask_cfg_req || up_request || dn_request;
  assign mask_wen  = mask_cfg_req && mask_cfg_we;
  assign mask_ren  = !(mask_cfg_req && mask_cfg_we);
  assign mask_addr = mask_cfg_req ? mask_cfg_addr : (up_grant ? up_address : dn_address);
  assign mask_din  = mask_cfg_wdata;
  assign mask_bm   = mask_cfg_req ? mask_cfg_bm : 32'd0;

  // The ingest selects the dead-strip bit straight from the wrapper's
  // capture flop; configuration reads get one more register, three cycles
  // after the request.
  assign lookup_word = mask_q;

  always_ff @(posedge clk) begin
    mask_cfg_rdata <= mask_q;
  end

endmodule
