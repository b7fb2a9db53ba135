// =============================================================================
// das_rst_sync.sv    Reset synchronizer, both edges clocked
// =============================================================================

// The clocks run during reset, so assertion is synchronized as well as
// release. Every flip-flop behind this sees reset as a synchronous input and
// no untimed path starts at the reset pin. In test mode the pin drives the
// reset directly, so that capture can control it.
module das_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= ~rst_n;
    sync_q <= meta_q;
  end

  assign rst = test_mode ? ~rst_n : sync_q;

endmodule
