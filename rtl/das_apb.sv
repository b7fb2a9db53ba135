// =============================================================================
// das_apb.sv    APB4 bridge into the core domain
// =============================================================================

module das_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        rst_core,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  output logic        xreq,
  output logic        xreq_write,
  output logic [11:0] xreq_addr,
  output logic [31:0] xreq_wdata,
  output logic [3:0]  xreq_strb,
  input  logic        xack,
  input  logic [31:0] xack_rdata,
  input  logic        xack_error,
  input  logic        irq_core
);

  // ---------------------------------------------------------------------------
  // Reset and synchronizers
  // ---------------------------------------------------------------------------

  logic rst;
  logic core_in_reset;
  logic xack_sync;
  logic irq_sync;

  das_rst_sync u_rst_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (rst)
  );

  das_sync u_sync_core_reset (
    .clk      (pclk),
    .async_in (rst_core),
    .sync_out (core_in_reset)
  );

  das_sync u_sync_xack (
    .clk      (pclk),
    .async_in (xack),
    .sync_out (xack_sync)
  );

  das_sync u_sync_irq (
    .clk      (pclk),
    .async_in (irq_core),
    .sync_out (irq_sync)
  );

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    DONE
  } state_t;

  state_t      state_q;
  logic        xreq_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // A transfer is taken up in its setup phase, so that an access refused
  // while the core is in reset completes in the first cycle of its access
  // phase. A request once sent always waits for its acknowledge, which the
  // core gives even in reset.
  //
  // A request cut short by presetn still reaches the core, because xreq is
  // held for at least one pclk cycle. Its acknowledge rises and falls within
  // a few clk cycles, well inside the three-cycle minimum presetn pulse, so
  // the xack_sync test before each request never pairs a new request with
  // the acknowledge of an abandoned one.
  always_ff @(posedge pclk) begin
    if (rst) begin
      state_q   <= IDLE;
      xreq_q    <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      unique case (state_q)
        IDLE: begin
          if (apb_psel && core_in_reset) begin
            state_q   <= DONE;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q  <= '0;
          end else if (apb_psel && !xack_sync) begin
            state_q   <= REQUEST;
            xreq_q    <= 1'b1;
          end
        end
        REQUEST: begin
          if (xack_sync) begin
            state_q   <= DONE;
            xreq_q    <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= xack_error;
            prdata_q  <= xack_rdata;
          end
        end
        DONE: begin
          state_q   <= IDLE;
          pready_q  <= 1'b0;
          pslverr_q <= 1'b0;
        end
        default: begin
          state_q   <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request fields
  // ---------------------------------------------------------------------------

  // Loaded only while xreq is low, so they are stable for the core while the
  // request is up.
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  strb_q;

  always_ff @(posedge pclk) begin
    if (state_q == IDLE && apb_psel) begin
      write_q <= apb_pwrite;
      addr_q  <= apb_paddr;
      wdata_q <= apb_pwdata;
      strb_q  <= apb_pstrb;
    end
  end

  assign xreq       = xreq_q;
  assign xreq_write = write_q;
  assign xreq_addr  = addr_q;
  assign xreq_wdata = wdata_q;
  assign xreq_strb  = strb_q;

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  logic irq_q;

  always_ff @(posedge pclk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // APB response
  // ---------------------------------------------------------------------------

  // pready is forced low by the reset register itself, so no transfer
  // completes at the edge where the bridge enters reset.
  assign apb_pready  = pready_q & ~rst;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;
  assign irq         = irq_q;

endmodule
