// =============================================================================
// scan_shift_tb.sv    Shift through every scan chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 16;
  localparam int PATTERN     = 200;
  localparam int MAX_LENGTH  = 4096;
  localparam real HALF_CYCLE = 5.0;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic               clk;
  logic               pclk;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  // Functional inputs stay low, resets inactive, test mode and shift on
  acrux_das dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .desc_valid  (1'b0),
    .desc_ready  (),
    .desc_data   (64'd0),
    .axi_araddr  (),
    .axi_arlen   (),
    .axi_arsize  (),
    .axi_arburst (),
    .axi_arid    (),
    .axi_arcache (),
    .axi_arprot  (),
    .axi_arvalid (),
    .axi_arready (1'b0),
    .axi_rdata   (256'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .axi_rid     (4'd0),
    .axi_rvalid  (1'b0),
    .axi_rready  (),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_data    (),
    .res_tag     (),
    .res_head    (),
    .res_last    (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Chain table
  // ===========================================================================

  // One line per chain: length (16 bits) and inversion (4 bits)
  logic [19:0] chain_info [CHAINS];
  int          length     [CHAINS];
  bit          inverted   [CHAINS];
  bit          pattern    [CHAINS][MAX_LENGTH + PATTERN];
  int          errors     [CHAINS];
  int          checked    [CHAINS];
  int          cycles;
  int          seed;
  string       table_file;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_info[chain] = 'x;
    end
    $readmemh(table_file, chain_info);
  end

  // ===========================================================================
  // Clocks, both at 100 MHz and in phase
  // ===========================================================================

  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(HALF_CYCLE);
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  // ===========================================================================
  // Shift
  // ===========================================================================

  // The bit applied before edge t reaches the last flop at edge t + L - 1,
  // so after edge e the output shows bit e - L + 1, inverted where the
  // chain inverts
  initial begin
    int longest;
    logic [31:0] state;

    scan_in = '0;
    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_info[chain]) || chain_info[chain][19:4] == 0) begin
        $display("SCAN FAIL: chain %0d missing from %s", chain, table_file);
        $finish;
      end
      length[chain]   = chain_info[chain][19:4];
      inverted[chain] = chain_info[chain][0];
      if (length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d is %0d long, over %0d", chain, length[chain], MAX_LENGTH);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      // Xorshift sequence, its own start for every chain
      state = 32'h9E37_79B9 ^ (seed * 32'd7919) ^ (chain * 32'd104729);
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[0];
      end
    end
    cycles = longest + PATTERN;

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = edge_index - length[chain] + 1;
        if (source >= 0 && source < PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ inverted[chain])) begin
            errors[chain]++;
          end
        end
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (errors[chain] != 0 || checked[chain] != PATTERN) begin
          $display("SCAN FAIL: chain %0d, %0d flops, %0d of %0d bits wrong",
                   chain, length[chain], errors[chain], checked[chain]);
          failed++;
        end
      end
      if (failed == 0) begin
        $display("SCAN PASS: %0d chains, %0d bits each, %0d shift cycles", CHAINS, PATTERN, cycles);
      end
    end
    $finish;
  end

endmodule
