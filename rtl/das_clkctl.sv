// =============================================================================
// das_clkctl.sv    Core reset and root clock gates
// =============================================================================

module das_clkctl
  import das_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             sched_busy,
  input  logic             issue_ahead,
  input  logic             pf_busy,
  input  logic             rd_busy,
  input  logic [LANES-1:0] lane_busy,
  output logic             rst_core,
  output logic             clk_sched,
  output logic             clk_pf,
  output logic             clk_rd,
  output logic [LANES-1:0] clk_lane
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  das_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  // ---------------------------------------------------------------------------
  // Gate enables
  // ---------------------------------------------------------------------------

  // The enables reset to 1 so that every gated register sees the reset edges.
  logic             en_sched_q;
  logic             en_pf_q;
  logic             en_rd_q;
  logic [LANES-1:0] en_lane_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      en_sched_q <= 1'b1;
      en_pf_q    <= 1'b1;
      en_rd_q    <= 1'b1;
      en_lane_q  <= '1;
    end else begin
      en_sched_q <= sched_busy;
      en_pf_q    <= pf_busy;
      en_rd_q    <= issue_ahead | rd_busy;
      en_lane_q  <= {LANES{issue_ahead | rd_busy}} | lane_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Root gates
  // ---------------------------------------------------------------------------

  das_icg u_gate_sched (
    .clk       (clk),
    .enable    (en_sched_q),
    .scan_en   (scan_en),
    .gated_clk (clk_sched)
  );

  das_icg u_gate_pf (
    .clk       (clk),
    .enable    (en_pf_q),
    .scan_en   (scan_en),
    .gated_clk (clk_pf)
  );

  das_icg u_gate_rd (
    .clk       (clk),
    .enable    (en_rd_q),
    .scan_en   (scan_en),
    .gated_clk (clk_rd)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    das_icg u_gate_lane (
      .clk       (clk),
      .enable    (en_lane_q[lane]),
      .scan_en   (scan_en),
      .gated_clk (clk_lane[lane])
    );
  end

endmodule
