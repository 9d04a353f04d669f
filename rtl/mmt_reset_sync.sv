module mmt_reset_sync #(
  parameter int CLEAR_STAGES = 3
) (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_pin_n,
  output logic reset_early_n,
  output logic reset_n
);

  logic capture_n;
  logic sync_n;
  logic [CLEAR_STAGES-3:0] late_n;

  // Assertion is synchronised too, so these stages take no clear from the pin.
  always_ff @(posedge clk) begin
    capture_n <= rst_pin_n;
    sync_n <= capture_n;
    late_n <= (CLEAR_STAGES-2)'({late_n, sync_n});
  end

  assign reset_early_n = sync_n | scan_mode;
  assign reset_n = late_n[CLEAR_STAGES-3] | scan_mode;

endmodule
