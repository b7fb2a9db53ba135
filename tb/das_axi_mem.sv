// =============================================================================
// das_axi_mem.sv    AXI4 read memory with protocol checks
// =============================================================================

module das_axi_mem
  import das_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Run settings
  input  logic [63:0]  seed,
  input  int           round_trip,
  input  logic         ar_gaps,
  input  logic         r_gaps,
  input  logic         core_reset,
  input  logic         quiet,

  // AR channel
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arid,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,

  // R channel
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [3:0]   rid,
  output logic         rvalid,
  input  logic         rready,

  // Status for the test sequence
  output int           errors,
  output int           bursts_out,
  output int           error_beats,
  output longint       first_error_cycle,
  output logic         activity
);

  typedef struct {
    logic [39:0] address;
    int          beats;
    longint      due;
  } burst_t;

  // ---------------------------------------------------------------------------
  // Overrides and error addresses
  // ---------------------------------------------------------------------------

  logic [295:0] override_lines [MAX_OVERRIDE];
  logic [39:0]  error_lines    [MAX_ERRORS];
  logic [31:0]  counts         [6];
  logic [255:0] overrides      [logic [39:0]];
  int           error_index    [logic [39:0]];
  string        test;

  initial begin
    for (int i = 0; i < 6; i++)
      counts[i] = '1;
    for (int i = 0; i < MAX_ERRORS; i++)
      error_lines[i] = '1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";

    $readmemh(case_path(test, "counts.hex"), counts);
    if (counts[3] != '1 && counts[3] != 0 && counts[3] <= MAX_OVERRIDE) begin
      $readmemh(case_path(test, "mem.hex"), override_lines, 0, counts[3] - 1);
      for (int i = 0; i < int'(counts[3]); i++)
        overrides[override_lines[i][295:256]] = override_lines[i][255:0];
    end

    // Only the AXI error run answers with error responses
    if (test == "axierr") begin
      $readmemh(case_path(test, "errors.hex"), error_lines);
      for (int i = 0; i < MAX_ERRORS; i++)
        if (error_lines[i] != '1)
          error_index[error_lines[i]] = i;
    end
  end

  function automatic logic [255:0] beat_data(logic [39:0] address);
    if (overrides.exists(address))
      return overrides[address];
    return feature_beat(address);
  endfunction

  // ---------------------------------------------------------------------------
  // Protocol checks and AR acceptance
  // ---------------------------------------------------------------------------

  burst_t      queue [$];
  logic [63:0] random_state;
  longint      cycle;
  logic        ar_pending;
  logic [39:0] ar_address_held;
  logic [7:0]  ar_length_held;
  logic [12:0] end_offset;
  int          latency;
  int          served;
  int          jitter;
  int          error_count;
  int          bursts_now;
  int          beats_now;

  initial begin
    random_state      = 64'h5EED_0000_0000_0001;
    cycle             = 0;
    ar_pending        = 1'b0;
    ar_address_held   = '0;
    ar_length_held    = '0;
    served            = 0;
    error_count       = 0;
    bursts_now        = 0;
    beats_now         = 0;
    errors            = 0;
    bursts_out        = 0;
    error_beats       = 0;
    first_error_cycle = -1;
    activity          = 1'b0;
    arready           = 1'b0;
    rvalid            = 1'b0;
    rdata             = '0;
    rresp             = '0;
    rlast             = 1'b0;
    rid               = '0;
  end

  initial begin
    @(posedge clk);
    random_state = random_state ^ seed;
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0.3f ns axi: %s", $realtime, text);
  endtask

  always @(posedge clk) begin
    cycle++;
    activity <= 1'b0;

    if (!rst_n) begin
      queue.delete();
      served       = 0;
      bursts_now   = 0;
      beats_now    = 0;
      ar_pending   = 1'b0;
      arready     <= 1'b0;
      rvalid      <= 1'b0;
      rlast       <= 1'b0;
      bursts_out  <= 0;
    end else begin

      // Fixed AR attributes hold in every cycle out of reset
      if (!core_reset && (arid != 4'd0 || arsize != 3'd5 || arburst != 2'b01 || arcache != 4'b0011 || arprot != 3'b000))
        fail($sformatf("AR attributes id %0d size %0d burst %0d cache %0d prot %0d",
                       arid, arsize, arburst, arcache, arprot));

      // AR stays put until accepted
      if (ar_pending && !core_reset) begin
        if (!arvalid)
          fail("axi_arvalid fell before axi_arready");
        else if (araddr != ar_address_held || arlen != ar_length_held)
          fail($sformatf("AR request changed while waiting: %h/%0d became %h/%0d",
                         ar_address_held, ar_length_held, araddr, arlen));
      end
      ar_pending      = arvalid && !arready && !core_reset;
      ar_address_held = araddr;
      ar_length_held  = arlen;

      // AR handshake
      if (arvalid && arready) begin
        activity <= 1'b1;
        end_offset = {1'b0, araddr[11:0]} + 13'({arlen, 5'd0}) + 13'd32;
        if (arlen > 8'd15 || !arlen[0])
          fail($sformatf("AR length %0d at %h is not a whole number of pixels up to 16 beats", arlen, araddr));
        if (araddr[5:0] != 6'd0)
          fail($sformatf("AR address %h is not pixel aligned", araddr));
        if (end_offset > 13'd4096)
          fail($sformatf("AR burst at %h of %0d beats crosses a 4 KB boundary", araddr, arlen + 1));
        bursts_now++;
        beats_now += int'(arlen) + 1;
        if (bursts_now > 32)
          fail($sformatf("%0d bursts outstanding", bursts_now));
        if (beats_now > 256)
          fail($sformatf("%0d beats outstanding", beats_now));
        jitter  = random_below(random_state, round_trip / 8 + 1);
        latency = round_trip - jitter;
        if (latency < 2)
          latency = 2;
        queue.push_back('{address: araddr, beats: int'(arlen) + 1, due: cycle + longint'(latency) - 1});
      end

      // R handshake
      if (rvalid && rready) begin
        activity <= 1'b1;
        served++;
        beats_now--;
        if (rlast) begin
          void'(queue.pop_front());
          served = 0;
          bursts_now--;
        end
      end

      // Next R beat: holds while stalled, else the queue head once due
      if (!rvalid || rready) begin
        if (queue.size() > 0 && queue[0].due <= cycle && (!r_gaps || random_below(random_state, 8) < 5)) begin
          logic [39:0] address;
          address = queue[0].address + 40'(served * 32);
          rvalid <= 1'b1;
          rlast  <= (served == queue[0].beats - 1);
          rid    <= 4'(random_next(random_state));
          if (error_index.exists(address)) begin
            rresp <= error_index[address][0] ? 2'b11 : 2'b10;
            rdata <= {random_next(random_state), random_next(random_state),
                      random_next(random_state), random_next(random_state)};
            error_beats <= error_beats + 1;
            if (first_error_cycle < 0)
              first_error_cycle <= cycle;
          end else begin
            rresp <= 2'b00;
            rdata <= beat_data(address);
          end
        end else begin
          rvalid <= 1'b0;

          // Lines carry noise without valid, except on a quiet interconnect
          if (!quiet) begin
            rlast  <= 1'(random_next(random_state));
            rresp  <= 2'(random_next(random_state));
            rdata  <= {random_next(random_state), random_next(random_state),
                       random_next(random_state), random_next(random_state)};
          end
        end
      end

      arready    <= !ar_gaps || random_below(random_state, 8) < 5;
      bursts_out <= bursts_now;
    end
  end

endmodule
