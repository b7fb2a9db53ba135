// =============================================================================
// das_fmem.sv    Double-buffered feature memory, eight banks
// =============================================================================

module das_fmem (
  input  logic         clk,
  input  logic         clk_rd,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         freeze,
  input  logic         rd_valid,
  input  logic         rd_buffer,
  input  logic [7:0]   rd_addr [4],
  output logic [127:0] rd_word [4],
  output logic         rd_busy,
  input  logic [3:0]   wr_enable,
  input  logic [3:0]   wr_buffer,
  input  logic [7:0]   wr_addr [4],
  input  logic [127:0] wr_data [4]
);

  // ---------------------------------------------------------------------------
  // Read command and shadow
  // ---------------------------------------------------------------------------

  // The word read in the cycle before a freeze arrives while the capture is
  // held, so the freeze cycle repeats that read from the shadow copy and the
  // word arrives again one cycle later.
  logic       read_enable;
  logic       read_buffer;
  logic [7:0] read_address [4];
  logic       shadow_enable_q;
  logic       shadow_buffer_q;
  logic [7:0] shadow_address_q [4];

  assign read_enable = freeze ? shadow_enable_q : rd_valid;
  assign read_buffer = freeze ? shadow_buffer_q : rd_buffer;

  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    assign read_address[bank] = freeze ? shadow_address_q[bank] : rd_addr[bank];

    always_ff @(posedge clk_rd) begin
      shadow_address_q[bank] <= read_address[bank];
    end
  end

  always_ff @(posedge clk_rd) begin
    if (rst) begin
      shadow_enable_q <= 1'b0;
    end else begin
      shadow_enable_q <= read_enable;
    end
  end

  always_ff @(posedge clk_rd) begin
    shadow_buffer_q <= read_buffer;
  end

  assign rd_busy = rd_valid || shadow_enable_q;

  // ---------------------------------------------------------------------------
  // Write staging
  // ---------------------------------------------------------------------------

  // Bank writes are registered here, in the channel between the two macros of
  // a bank, so that only one gate lies between a flip-flop and the macro pins
  // and the clock-gate enable. The prefetcher delays its completion flags by
  // the same cycle.
  logic [3:0]   write_valid_q;
  logic [3:0]   write_buffer_q;
  logic [7:0]   write_address_q [4];
  logic [127:0] write_data_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= wr_enable;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    always_ff @(posedge clk) begin
      if (wr_enable[bank]) begin
        write_buffer_q[bank]  <= wr_buffer[bank];
        write_address_q[bank] <= wr_addr[bank];
        write_data_q[bank]    <= wr_data[bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------

  // Macro m holds bank m % 4 of buffer m / 4. Reads go to the buffer in use and
  // writes to the other one, except for a refill, which waits for the reads to
  // drain, so a macro never sees both in one cycle.
  logic [7:0]   macro_ce;
  logic [7:0]   macro_we;
  logic [7:0]   macro_address [8];
  logic [127:0] macro_wdata [8];
  logic [127:0] macro_rdata [8];

  for (genvar macro = 0; macro < 8; macro++) begin : g_port
    localparam int BANK   = macro % 4;
    localparam int BUFFER = macro / 4;

    logic write_select;
    logic read_select;

    assign write_select         = write_valid_q[BANK] && (write_buffer_q[BANK] == 1'(BUFFER));
    assign read_select          = read_enable && (read_buffer == 1'(BUFFER));
    assign macro_ce[macro]      = write_select || read_select;
    assign macro_we[macro]      = write_select;
    assign macro_address[macro] = write_select ? write_address_q[BANK] : read_address[BANK];
    assign macro_wdata[macro]   = write_data_q[BANK];

    assert property (@(posedge clk) disable iff (rst) !(write_select && read_select));
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  das_sram_256x128 u_fm0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0]),
    .we      (macro_we[0]),
    .addr    (macro_address[0]),
    .wdata   (macro_wdata[0]),
    .rdata   (macro_rdata[0])
  );

  das_sram_256x128 u_fm1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1]),
    .we      (macro_we[1]),
    .addr    (macro_address[1]),
    .wdata   (macro_wdata[1]),
    .rdata   (macro_rdata[1])
  );

  das_sram_256x128 u_fm2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[2]),
    .we      (macro_we[2]),
    .addr    (macro_address[2]),
    .wdata   (macro_wdata[2]),
    .rdata   (macro_rdata[2])
  );

  das_sram_256x128 u_fm3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[3]),
    .we      (macro_we[3]),
    .addr    (macro_address[3]),
    .wdata   (macro_wdata[3]),
    .rdata   (macro_rdata[3])
  );

  das_sram_256x128 u_fm4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[4]),
    .we      (macro_we[4]),
    .addr    (macro_address[4]),
    .wdata   (macro_wdata[4]),
    .rdata   (macro_rdata[4])
  );

  das_sram_256x128 u_fm5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[5]),
    .we      (macro_we[5]),
    .addr    (macro_address[5]),
    .wdata   (macro_wdata[5]),
    .rdata   (macro_rdata[5])
  );

  das_sram_256x128 u_fm6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[6]),
    .we      (macro_we[6]),
    .addr    (macro_address[6]),
    .wdata   (macro_wdata[6]),
    .rdata   (macro_rdata[6])
  );

  das_sram_256x128 u_fm7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[7]),
    .we      (macro_we[7]),
    .addr    (macro_address[7]),
    .wdata   (macro_wdata[7]),
    .rdata   (macro_rdata[7])
  );

  // ---------------------------------------------------------------------------
  // Read capture, held in the freeze cycle
  // ---------------------------------------------------------------------------

  // shadow_enable_q marks a read at the previous edge, so its word is on the
  // macro outputs now and shadow_buffer_q selects the buffer.
  always_ff @(posedge clk_rd) begin
    if (shadow_enable_q && !freeze) begin
      for (int bank = 0; bank < 4; bank++) begin
        rd_word[bank] <= shadow_buffer_q ? macro_rdata[bank + 4] : macro_rdata[bank];
      end
    end
  end

endmodule
