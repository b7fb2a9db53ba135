// =============================================================================
// xprop_tb.sv    Four-state check of control outputs after reset
// =============================================================================

`timescale 1ps/1ps

module xprop_tb;
  import das_pkg::*;

  localparam int CLK_HALF      = 469;
  localparam int PCLK_HALF     = 5000;
  localparam int RESET_CYCLES  = 40;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES   = 2000;
  localparam int REPORT_LIMIT  = 20;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                   clk;
  logic                   rst_n;
  logic                   pclk;
  logic                   presetn;

  logic                   desc_valid;
  logic                   desc_ready;
  logic [63:0]            desc_data;

  logic [39:0]            axi_araddr;
  logic [7:0]             axi_arlen;
  logic [2:0]             axi_arsize;
  logic [1:0]             axi_arburst;
  logic [3:0]             axi_arid;
  logic [3:0]             axi_arcache;
  logic [2:0]             axi_arprot;
  logic                   axi_arvalid;
  logic                   axi_arready;
  logic [255:0]           axi_rdata;
  logic [1:0]             axi_rresp;
  logic                   axi_rlast;
  logic [3:0]             axi_rid;
  logic                   axi_rvalid;
  logic                   axi_rready;

  logic                   res_valid;
  logic                   res_ready;
  logic [127:0]           res_data;
  logic [15:0]            res_tag;
  logic [2:0]             res_head;
  logic                   res_last;

  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [3:0]             apb_pstrb;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   irq;

  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  acrux_das u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rid     (axi_rid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_tag     (res_tag),
    .res_head    (res_head),
    .res_last    (res_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Clocks and quiet inputs
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  // pclk starts at an offset that is not a multiple of the clk period
  initial begin
    pclk = 1'b0;
    #(1234);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    desc_valid  = 1'b0;
    desc_data   = '0;
    axi_arready = 1'b1;
    axi_rdata   = '0;
    axi_rresp   = 2'b00;
    axi_rlast   = 1'b0;
    axi_rid     = '0;
    axi_rvalid  = 1'b0;
    res_ready   = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The reset-gated outputs are checked for 0 from the cycle after the reset
  // synchronizer has acted, and every control output is checked for a known
  // value once each domain has been out of reset for SETTLE_CYCLES.
  logic check_core_reset;
  logic check_apb_reset;
  logic check_core;
  logic check_apb;
  int   core_edges;
  int   apb_edges;
  int   failures;

  initial begin
    check_core_reset = 1'b0;
    check_apb_reset  = 1'b0;
    check_core       = 1'b0;
    check_apb        = 1'b0;
    core_edges       = 0;
    apb_edges        = 0;
    failures         = 0;
  end

  task automatic report_unknown(input string name, input logic value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XPROP unknown %s = %b at %0t ps", name, value, $time);
    end
  endtask

  task automatic report_active(input string name);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XPROP %s is not 0 in reset at %0t ps", name, $time);
    end
  endtask

  // Flip-flops, clock-gate latches and SRAM outputs must start unknown, so at
  // least one control output is unknown before the first clock edge. Icarus
  // gives $isunknown of a concatenation as 1 even when every bit is known, so
  // the reduction is used instead.
  initial begin
    #(CLK_HALF - 1);
    if ((^{desc_ready, res_valid, res_last, axi_arvalid, axi_rready,
           apb_pready, apb_pslverr, irq}) !== 1'bx) begin
      failures++;
      $display("XPROP every control output is known before the first clock edge");
    end
  end

  // A failing run stops once the report is full, because a netlist left
  // unknown simulates about ten times slower
  always @(failures) begin
    if (failures >= REPORT_LIMIT) begin
      $display("XPROP FAIL: %0d unknown or active control outputs by %0t ps, run stopped",
               failures, $time);
      $finish;
    end
  end

  always @(posedge clk) begin
    if (check_core) begin
      core_edges++;
      if ($isunknown(desc_ready))  report_unknown("desc_ready", desc_ready);
      if ($isunknown(res_valid))   report_unknown("res_valid", res_valid);
      if ($isunknown(res_last))    report_unknown("res_last", res_last);
      if ($isunknown(axi_arvalid)) report_unknown("axi_arvalid", axi_arvalid);
      if ($isunknown(axi_rready))  report_unknown("axi_rready", axi_rready);
    end
    if (check_core_reset) begin
      core_edges++;
      if (desc_ready !== 1'b0)  report_active("desc_ready");
      if (res_valid !== 1'b0)   report_active("res_valid");
      if (axi_arvalid !== 1'b0) report_active("axi_arvalid");
      if (axi_rready !== 1'b0)  report_active("axi_rready");
    end
  end

  always @(posedge pclk) begin
    if (check_apb) begin
      apb_edges++;
      if ($isunknown(apb_pready))  report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
      if ($isunknown(irq))         report_unknown("irq", irq);
    end
    if (check_apb_reset) begin
      apb_edges++;
      if (apb_pready !== 1'b0) report_active("apb_pready");
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  // Inputs change on the falling edge, so the bench never races the design
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    waits = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waits < 100) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      failures++;
      $display("XPROP APB access to %h did not complete", address);
    end
    @(posedge pclk);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    rst_n   = 1'b0;
    presetn = 1'b0;

    // Reset-gated outputs are 0 once both synchronizers have acted
    repeat (3) @(posedge pclk);
    check_core_reset = 1'b1;
    check_apb_reset  = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // Release the core first, then the bridge
    @(negedge clk);
    rst_n = 1'b1;
    check_core_reset = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    check_core = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    check_apb_reset = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    check_apb = 1'b1;

    // A few accesses with no traffic
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b1, 12'h010, 32'h3);
    apb_access(1'b1, 12'h100, 32'h1000_0000);
    apb_access(1'b1, 12'h004, 32'h1);
    apb_access(1'b0, 12'h008, 32'h0);
    apb_access(1'b1, 12'h114, 32'h40);
    apb_access(1'b0, 12'h0F0, 32'h0);
    apb_access(1'b1, 12'h00C, 32'h3);
    repeat (IDLE_CYCLES) @(posedge clk);
    apb_access(1'b1, 12'h004, 32'h0);
    apb_access(1'b0, 12'h014, 32'h0);
    repeat (100) @(posedge clk);

    if (failures == 0) begin
      $display("XPROP PASS: %0d clk and %0d pclk edges checked, no unknown control output",
               core_edges, apb_edges);
    end else begin
      $display("XPROP FAIL: %0d unknown or active control outputs", failures);
    end
    $finish;
  end

endmodule
