module mmt_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [135:0] ro_in,
  output logic [135:0] ro_out
);

  logic [135:0] stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      ro_out <= '0;
    end else begin
      stage1 <= ro_in;
      ro_out <= stage1;
    end
  end

endmodule
