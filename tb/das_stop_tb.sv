// =============================================================================
// das_stop_tb.sv    Acrux-DAS testbench for clearing and setting ENABLE
// =============================================================================

`timescale 1ns/1ps

module das_stop_tb;
  import das_tb_pkg::*;

  localparam real    PCLK_PERIOD     = 10.0;
  localparam int     WATCHDOG_CYCLES = 30000;
  localparam longint RUN_CYCLES      = 300000;
  localparam int     MAX_BURSTS      = 2048;
  localparam int     MAX_STEPS       = 16;
  localparam int     STEP_WORDS      = 13;

  // A stopped group still needs its fill (about 650 cycles at a 100-cycle
  // round trip), up to three jobs of 256 cycles at two lanes and two refills,
  // so BUSY must fall within this many clk cycles of the clear.
  localparam longint STOP_BOUND      = 4000;

  // Results of a step, from ENABLE set until the last beat, at most a
  // 3,000-cycle first fill plus five groups
  localparam longint RESULT_BOUND    = 20000;

  // BUSY after the last result beat
  localparam longint IDLE_BOUND      = 600;

  // Earliest gap between a clk edge and the pclk edge at which the bridge
  // raises its request, in ps
  localparam int     EDGE_MARGIN_PS  = 100;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;

  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic [15:0]  res_tag;
  logic [2:0]   res_head;
  logic         res_last;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic         scan_en;
  logic         test_mode;
  logic [das_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [das_pkg::SCAN_CHAINS-1:0] scan_out;

  acrux_das dut (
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
  // Run settings and clocks
  // ===========================================================================

  string       test;
  logic [63:0] seed;
  real         clk_period;
  int          round_trip;
  int          clear_after;

  initial begin
    longint seed_value;
    if (!$value$plusargs("test=%s", test))
      test = "stop_sweep";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.938;
    if (!$value$plusargs("clear_after=%d", clear_after))
      clear_after = 240;
    seed       = 64'(seed_value);
    round_trip = 100;
  end

  initial begin
    clk = 1'b0;
    #0.001;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ===========================================================================
  // Errors and verdict
  // ===========================================================================

  int errors;
  int axi_errors;

  initial
    errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0.3f ns: %s", $realtime, text);
  endtask

  task automatic finish_run();
    if (errors + axi_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in the testbench checks, %0d in the AXI checks", errors, axi_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(string text);
    fail(text);
    finish_run();
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [43:0]  regs_lines   [MAX_REGS];
  logic [63:0]  desc_lines   [MAX_DESC];
  logic [147:0] expect_lines [MAX_EXPECT];
  logic [47:0]  ar_lines     [MAX_BURSTS];
  logic [31:0]  step_words   [MAX_STEPS * STEP_WORDS];
  logic [31:0]  counts       [4];
  int           regs_total;
  int           desc_total;
  int           expect_total;
  int           ar_total;
  int           step_total;

  task automatic load_case();
    for (int i = 0; i < 4; i++)
      counts[i] = '1;
    for (int i = 0; i < MAX_BURSTS; i++)
      ar_lines[i] = '1;
    for (int i = 0; i < MAX_STEPS * STEP_WORDS; i++)
      step_words[i] = '1;

    $readmemh(case_path(test, "counts.hex"), counts);
    if (counts[0] == '1 || counts[1] == '1 || counts[2] == '1)
      fatal($sformatf("%s is missing or short", case_path(test, "counts.hex")));
    if (counts[0] > MAX_REGS || counts[1] > MAX_DESC || counts[2] > MAX_EXPECT || counts[1] == 0)
      fatal("case does not fit the testbench arrays");
    regs_total   = int'(counts[0]);
    desc_total   = int'(counts[1]);
    expect_total = int'(counts[2]);
    $readmemh(case_path(test, "regs.hex"), regs_lines, 0, regs_total - 1);
    $readmemh(case_path(test, "desc.hex"), desc_lines, 0, desc_total - 1);
    if (expect_total > 0)
      $readmemh(case_path(test, "expect.hex"), expect_lines, 0, expect_total - 1);
    $readmemh(case_path(test, "ar.hex"), ar_lines);
    $readmemh(case_path(test, "steps.hex"), step_words);

    // Burst and step lists end at the first unwritten entry
    ar_total = 0;
    while (ar_total < MAX_BURSTS && ar_lines[ar_total] != '1)
      ar_total++;
    step_total = 0;
    while (step_total < MAX_STEPS && step_words[step_total * STEP_WORDS] != '1)
      step_total++;
    if (ar_total == 0 || step_total == 0)
      fatal("case has no bursts or no steps");
    for (int s = 0; s < step_total; s++)
      if (step_words[s * STEP_WORDS + STEP_WORDS - 1] == '1)
        fatal($sformatf("step %0d of steps.hex is short", s));
    $display("case %s: %0d register writes, %0d descriptor beats, %0d result beats, %0d bursts, %0d steps",
             test, regs_total, desc_total, expect_total, ar_total, step_total);
  endtask

  // One line of steps.hex
  typedef struct {
    int          desc_first;
    int          cut;
    int          desc_end;
    int          expect_first;
    int          expect_stop;
    int          expect_end;
    int          ar_first;
    int          ar_stop;
    int          ar_end;
    logic [31:0] irq_status;
    int          jobs;
    int          misses;
    int          refills;
    logic        stop_checked;
  } step_t;

  function automatic step_t step_of(int index);
    step_t step;
    int    base;
    base              = index * STEP_WORDS;
    step.desc_first   = int'(step_words[base + 0]);
    step.cut          = int'(step_words[base + 1]);
    step.desc_end     = int'(step_words[base + 2]);
    step.expect_first = int'(step_words[base + 3]);
    step.expect_stop  = int'(step_words[base + 4]);
    step.expect_end   = int'(step_words[base + 5]);
    step.ar_first     = int'(step_words[base + 6]);
    step.ar_stop      = int'(step_words[base + 7]);
    step.ar_end       = int'(step_words[base + 8]);
    step.irq_status   = step_words[base + 9];
    step.jobs         = int'(step_words[base + 10]);
    step.misses       = int'(step_words[base + 11]);
    step.refills      = int'(step_words[base + 12]);
    step.stop_checked = step_words[base + 4] != '1;
    return step;
  endfunction

  // ===========================================================================
  // Core reset model and AXI memory
  // ===========================================================================

  logic [2:0] core_reset_pipe;
  logic       core_reset;

  initial
    core_reset_pipe = 3'b000;

  assign core_reset = core_reset_pipe[1];

  always @(posedge clk)
    core_reset_pipe <= {core_reset_pipe[1:0], ~rst_n};

  int     axi_bursts_out;
  int     axi_error_beats;
  longint axi_first_error;
  logic   axi_activity;

  das_axi_mem u_memory (
    .clk               (clk),
    .rst_n             (rst_n),
    .seed              (seed),
    .round_trip        (round_trip),
    .ar_gaps           (1'b0),
    .r_gaps            (1'b0),
    .core_reset        (core_reset),
    .quiet             (1'b0),
    .araddr            (axi_araddr),
    .arlen             (axi_arlen),
    .arsize            (axi_arsize),
    .arburst           (axi_arburst),
    .arid              (axi_arid),
    .arcache           (axi_arcache),
    .arprot            (axi_arprot),
    .arvalid           (axi_arvalid),
    .arready           (axi_arready),
    .rdata             (axi_rdata),
    .rresp             (axi_rresp),
    .rlast             (axi_rlast),
    .rid               (axi_rid),
    .rvalid            (axi_rvalid),
    .rready            (axi_rready),
    .errors            (axi_errors),
    .bursts_out        (axi_bursts_out),
    .error_beats       (axi_error_beats),
    .first_error_cycle (axi_first_error),
    .activity          (axi_activity)
  );

  // ===========================================================================
  // Port monitor, producer and checkers
  // ===========================================================================

  // Cycle n is the clk rising edge at first_edge_ps + (n - 1) * period_ps
  longint      cycle;
  longint      first_edge_ps;
  longint      period_ps;

  // Producer
  int          desc_index;
  int          desc_limit;
  longint      desc_start;
  longint      first_taken;
  longint      last_taken;
  logic [63:0] desc_random;

  // Clear of ENABLE as seen at desc_ready
  logic        stop_armed;
  logic        stop_seen;
  longint      stop_cycle;
  int          stop_cut;
  logic        enable_low;

  // Results and bursts
  int          res_index;
  int          res_limit;
  longint      res_cycle;
  int          ar_index;
  int          ar_limit;
  logic        slow_first_burst;

  // Watchdog
  int          quiet_cycles;
  int          apb_done;
  int          apb_done_seen;

  initial begin
    cycle            = 0;
    first_edge_ps    = 0;
    period_ps        = 0;
    desc_index       = 0;
    desc_limit       = 0;
    desc_start       = 0;
    first_taken      = 0;
    last_taken       = 0;
    desc_valid       = 1'b0;
    desc_data        = '0;
    desc_random      = 64'h0DE5_C000_0000_0000;
    stop_armed       = 1'b0;
    stop_seen        = 1'b0;
    stop_cycle       = 0;
    stop_cut         = 0;
    enable_low       = 1'b0;
    res_index        = 0;
    res_limit        = 0;
    res_cycle        = 0;
    res_ready        = 1'b1;
    ar_index         = 0;
    ar_limit         = 0;
    slow_first_burst = 1'b0;
    quiet_cycles     = 0;
    apb_done         = 0;
    apb_done_seen    = 0;
  end

  // $realtime goes through a real variable, which keeps its fraction
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  always @(posedge clk) begin
    logic [147:0] beat;

    cycle++;
    if (cycle == 1)
      first_edge_ps = now_ps();
    else if (cycle == 2)
      period_ps = now_ps() - first_edge_ps;

    // Beats taken, then the next one offered. A beat stays offered until
    // it is taken, through a clear of ENABLE.
    if (desc_valid && desc_ready) begin
      if (cycle != last_taken + 1)
        first_taken = cycle;
      desc_index++;
      last_taken = cycle;
    end
    if (!desc_valid || desc_ready) begin
      if (desc_index < desc_limit && cycle >= desc_start) begin
        desc_valid <= 1'b1;
        desc_data  <= desc_lines[desc_index];
      end else begin
        desc_valid <= 1'b0;
        desc_data  <= random_next(desc_random);
      end
    end

    // ENABLE cleared: desc_ready falls after the edge at which it lands
    if (stop_armed && !desc_ready) begin
      stop_armed = 1'b0;
      stop_seen  = 1'b1;
      stop_cycle = cycle - 1;
      stop_cut   = desc_index;
      enable_low = 1'b1;
    end
    if (enable_low && desc_ready)
      fail("desc_ready high while ENABLE is 0");

    // Result beats in order, none beyond the current limit
    beat = {res_last, res_head, res_tag, res_data};
    if (!core_reset && res_valid && res_ready) begin
      if (res_index >= res_limit)
        fail($sformatf("unexpected result beat: last %b head %0d tag %h data %h", res_last, res_head, res_tag, res_data));
      else if (beat != expect_lines[res_index])
        fail($sformatf("result beat %0d: got last %b head %0d tag %h data %h, expected last %b head %0d tag %h data %h",
                       res_index, res_last, res_head, res_tag, res_data,
                       expect_lines[res_index][147], expect_lines[res_index][146:144],
                       expect_lines[res_index][143:128], expect_lines[res_index][127:0]));
      res_index++;
      res_cycle = cycle;
    end

    // Bursts in order, none beyond the current limit
    if (!core_reset && axi_arvalid && axi_arready) begin
      if (ar_index >= ar_limit)
        fail($sformatf("unexpected burst at %h, %0d beats", axi_araddr, int'(axi_arlen) + 1));
      else if ({axi_araddr, axi_arlen} != ar_lines[ar_index])
        fail($sformatf("burst %0d at %h with %0d beats, expected at %h with %0d beats", ar_index,
                       axi_araddr, int'(axi_arlen) + 1, ar_lines[ar_index][47:8], int'(ar_lines[ar_index][7:0]) + 1));
      ar_index++;

      // The memory takes the latency of this burst from the old value
      if (slow_first_burst) begin
        slow_first_burst = 1'b0;
        round_trip <= 100;
      end
    end

    // Watchdog
    if ((desc_valid && desc_ready) || (res_valid && res_ready) || axi_activity || apb_done != apb_done_seen)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    apb_done_seen = apb_done;
    if (quiet_cycles > WATCHDOG_CYCLES)
      fatal($sformatf("watchdog: nothing moved for %0d cycles, %0d of %0d descriptor beats taken, %0d result beats, %0d bursts",
                      quiet_cycles, desc_index, desc_limit, res_index, ar_index));
    if (cycle > RUN_CYCLES)
      fatal($sformatf("watchdog: run longer than %0d cycles", RUN_CYCLES));
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  logic [63:0] apb_random;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_random  = 64'h0A9B_0000_0000_0002;
  end

  // Setup phase 1 ns after a pclk edge, so the bridge takes it at the next
  task automatic apb_setup(input logic write, input logic [11:0] address, input logic [31:0] data);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : 32'(random_next(apb_random));
    apb_pstrb   <= write ? 4'hF : 4'h0;
  endtask

  task automatic apb_complete(output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge pclk);
    #1;
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready)
        break;
      waits++;
      if (waits > 400)
        fatal($sformatf("APB access to %h not answered", apb_paddr));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwdata  <= 32'(random_next(apb_random));
    apb_done++;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    #1;
    apb_setup(write, address, data);
    apb_complete(rdata, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, address, data, rdata, error);
    if (error)
      fail($sformatf("APB write %h to %h refused with PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("APB read of %h refused with PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data != value)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, value));
  endtask

  // ===========================================================================
  // Register steps
  // ===========================================================================

  localparam logic [11:0] WIN_MARGIN_3 = 12'h17C;

  int     lanes;
  longint jobs_total;
  longint misses_total;
  longint refills_total;

  initial begin
    jobs_total    = 0;
    misses_total  = 0;
    refills_total = 0;
  end

  task automatic configure();
    for (int i = 0; i < regs_total; i++)
      apb_write(regs_lines[i][43:32], regs_lines[i][31:0]);
  endtask

  function automatic logic [31:0] margin_3();
    logic [31:0] value;
    value = 32'd0;
    for (int i = 0; i < regs_total; i++)
      if (regs_lines[i][43:32] == WIN_MARGIN_3)
        value = regs_lines[i][31:0] & 32'h7;
    return value;
  endfunction

  // A changed value read back shows that the write was performed; the case
  // value is then restored
  task automatic check_config_write();
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, WIN_MARGIN_3, margin_3() ^ 32'd5, rdata, error);
    if (error)
      fail("configuration write refused with PSLVERR after BUSY fell");
    apb_expect(WIN_MARGIN_3, margin_3() ^ 32'd5, "WIN_MARGIN[3] after a write");
    apb_write(WIN_MARGIN_3, margin_3());
    apb_expect(WIN_MARGIN_3, margin_3(), "WIN_MARGIN[3] restored");
  endtask

  task automatic set_enable(input step_t step);
    res_limit  = step.expect_end;
    ar_limit   = step.ar_end;
    enable_low = 1'b0;
    apb_write(REG_CTRL, 32'd1);
    desc_limit = step.desc_end;
  endtask

  task automatic check_counts();
    apb_expect(REG_JOB_COUNT, 32'(jobs_total), "JOB_COUNT");
    apb_expect(REG_MISS_COUNT, 32'(misses_total), "MISS_COUNT");
    apb_expect(REG_REFILL_COUNT, 32'(refills_total), "REFILL_COUNT");
  endtask

  // BUSY polled until 0 or until the bound has passed since a given cycle
  task automatic wait_busy_low(input longint since, input longint bound, input string what);
    logic [31:0] status;
    do
      apb_read(REG_STATUS, status);
    while (status[0] && cycle - since <= bound);
    if (status[0])
      fail($sformatf("STATUS.BUSY still 1 %0d cycles after %s", cycle - since, what));
    else
      $display("BUSY 0 within %0d cycles of %s", cycle - since, what);
    if (status != 32'(lanes) << 8)
      fail($sformatf("STATUS reads %h with the block idle", status));
  endtask

  // ===========================================================================
  // Timed clear of ENABLE
  // ===========================================================================

  // The bridge raises its request at the pclk edge after the setup phase,
  // and ENABLE changes at the third clk edge after that: two for the
  // request synchronizer and one for the register. Edges that fall too
  // close to that pclk edge are skipped, because the order of two edges at
  // one instant is not defined.
  function automatic longint clear_edge(longint request_ps);
    longint offset;
    offset = request_ps - first_edge_ps;
    return offset / period_ps + 4;
  endfunction

  function automatic logic edge_clear(longint request_ps);
    longint phase;
    phase = (request_ps - first_edge_ps) % period_ps;
    return phase >= EDGE_MARGIN_PS && phase <= period_ps - EDGE_MARGIN_PS;
  endfunction

  // Launches CTRL = 0 so that it lands at the first usable edge at or
  // after `earliest`, and returns that edge. With a cut given, the producer
  // starts so that exactly `cut` beats from the step's first are taken by then.
  task automatic timed_clear(input longint earliest, input int first, input int cut, output longint planned);
    longint reference_ps;
    longint request_ps;
    longint start;
    logic [31:0] rdata;
    logic        error;
    int          setup_edges;

    @(posedge pclk);
    reference_ps = now_ps();
    setup_edges  = 4;
    forever begin
      request_ps = reference_ps + longint'(setup_edges + 1) * longint'($rtoi(PCLK_PERIOD * 1000.0));
      planned    = clear_edge(request_ps);
      start      = planned - longint'(cut - first);
      if (edge_clear(request_ps) && planned >= earliest && (cut < 0 || start > cycle + 4))
        break;
      setup_edges++;
      if (setup_edges > 1000)
        fatal("no pclk edge found for a timed clear");
    end

    if (cut >= 0) begin
      desc_start = start;
      desc_index = first;
      desc_limit = desc_total;
    end
    stop_seen  = 1'b0;
    stop_armed = 1'b1;
    repeat (setup_edges) @(posedge pclk);
    #1;
    apb_setup(1'b1, REG_CTRL, 32'd0);
    apb_complete(rdata, error);
    if (error)
      fail("write of CTRL refused");
  endtask

  // Checks that follow a clear: the stop is seen at desc_ready, BUSY falls,
  // only the results and bursts of the taken beats have left, DESC_ERROR is
  // not set and a configuration write is performed
  task automatic after_stop(input step_t step, input longint planned);
    repeat (40) @(posedge clk);
    if (!stop_seen) begin
      fail("desc_ready did not fall after CTRL was written with 0");
      stop_armed = 1'b0;
      stop_cycle = planned;
      enable_low = 1'b1;
    end else if (stop_cycle != planned) begin
      fail($sformatf("ENABLE fell at cycle %0d, expected %0d", stop_cycle, planned));
    end
    if (stop_cut != step.cut)
      fail($sformatf("%0d descriptor beats taken before the clear, expected %0d", stop_cut, step.cut));
    $display("ENABLE cleared at cycle %0d after %0d beats, the last taken at cycle %0d", stop_cycle, stop_cut, last_taken);

    wait_busy_low(stop_cycle, STOP_BOUND, "the clear");
    if (step.stop_checked) begin
      if (res_index != step.expect_stop)
        fail($sformatf("%0d result beats out while stopped, expected %0d", res_index - step.expect_first,
                       step.expect_stop - step.expect_first));
      if (ar_index != step.ar_stop)
        fail($sformatf("%0d bursts requested while stopped, expected %0d", ar_index - step.ar_first,
                       step.ar_stop - step.ar_first));
    end
    apb_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after a stop");
    check_config_write();
  endtask

  // Every result and burst of the step, then BUSY, IRQ_STATUS and counters
  task automatic finish_step(input step_t step, input longint since);
    while (res_index < step.expect_end || ar_index < step.ar_end) begin
      @(posedge clk);
      if (cycle - since > RESULT_BOUND) begin
        fail($sformatf("%0d of %0d result beats and %0d of %0d bursts after %0d cycles",
                       res_index - step.expect_first, step.expect_end - step.expect_first,
                       ar_index - step.ar_first, step.ar_end - step.ar_first, RESULT_BOUND));
        break;
      end
    end
    if (desc_index != step.desc_end)
      fail($sformatf("%0d of %0d descriptor beats taken", desc_index, step.desc_end));

    // Extra beats show up at the checkers
    repeat (300) @(posedge clk);
    wait_busy_low(res_cycle, IDLE_BOUND, "the last result beat");
    if (axi_bursts_out != 0)
      fail($sformatf("%0d bursts outstanding at the end of the step", axi_bursts_out));
    apb_expect(REG_IRQ_STATUS, step.irq_status, "IRQ_STATUS");
    if (step.irq_status != 0) begin
      apb_write(REG_IRQ_STATUS, step.irq_status);
      apb_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after its clear");
    end
    jobs_total    += step.jobs;
    misses_total  += step.misses;
    refills_total += step.refills;
    check_counts();
  endtask

  task automatic begin_step(input step_t step);
    if (desc_valid)
      fail("descriptor beat still offered at the start of a step");
    desc_index = step.desc_first;
    desc_limit = step.desc_first;
    res_index  = step.expect_first;
    ar_index   = step.ar_first;
    res_limit  = step.stop_checked ? step.expect_stop : step.expect_end;
    ar_limit   = step.stop_checked ? step.ar_stop : step.ar_end;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic start_up();
    rst_n     = 1'b0;
    presetn   = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    repeat (5) @(posedge pclk);
    presetn = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);

    apb_expect(REG_STATUS, 32'(das_pkg::LANES) << 8, "STATUS after reset");
    lanes = das_pkg::LANES;
    configure();
    apb_write(REG_CTRL, 32'd1);
  endtask

  // Case 1: group open, nothing waiting, clear a set number of cycles after
  // the last beat (240 by default, before the fill has returned)
  task automatic run_stop_open();
    step_t  step;
    longint planned;
    longint start;

    step = step_of(0);
    begin_step(step);
    desc_limit = step.cut;
    start = cycle;
    while (desc_index < step.cut && cycle - start < 1000)
      @(posedge clk);
    if (desc_index < step.cut)
      fatal($sformatf("%0d of %0d descriptor beats taken", desc_index - step.desc_first, step.cut - step.desc_first));
    if (last_taken - first_taken != longint'(step.cut - step.desc_first - 1))
      fail($sformatf("beats taken over %0d cycles, not one a cycle", last_taken - first_taken + 1));

    timed_clear(last_taken + longint'(clear_after), step.desc_first, -1, planned);
    after_stop(step, planned);
    set_enable(step);
    finish_step(step, cycle);
  endtask

  // Case 2: clear and set again while a group header and a query header
  // wait behind a full group table; the first fill returns after 3,000 cycles
  task automatic run_stop_waiting();
    step_t  step;
    longint start;
    longint planned;

    step = step_of(0);
    begin_step(step);
    round_trip       = 3000;
    slow_first_burst = 1'b1;
    desc_limit       = step.cut;
    start = cycle;
    while (desc_index < step.cut && cycle - start < 1000)
      @(posedge clk);
    if (desc_index < step.cut)
      fatal($sformatf("%0d of %0d descriptor beats taken", desc_index, step.cut));

    // Both beats wait in the input buffer, so desc_ready stays low
    repeat (100) @(posedge clk);
    if (desc_ready)
      fail("desc_ready high with two beats waiting behind a full group table");
    if (res_index != 0)
      fail("results before the first fill returned");

    apb_write(REG_CTRL, 32'd0);
    enable_low = 1'b1;
    set_enable(step);
    start = cycle;
    finish_step(step, start);

    // Stop with nothing open, then the last group
    step = step_of(1);
    begin_step(step);
    timed_clear(cycle, step.desc_first, -1, planned);
    after_stop(step, planned);
    set_enable(step);
    finish_step(step, cycle);
  endtask

  // Clear at each beat position from five before the last beat of a group
  // to five after it
  task automatic run_stop_sweep();
    step_t  step;
    longint planned;

    for (int s = 0; s < step_total; s++) begin
      int errors_before;
      errors_before = errors;
      step   = step_of(s);
      begin_step(step);
      timed_clear(cycle, step.desc_first, step.cut, planned);
      after_stop(step, planned);
      set_enable(step);
      finish_step(step, cycle);
      $display("clear after %0d beats: %s (%0d errors)", step.cut, errors == errors_before ? "pass" : "FAIL", errors - errors_before);
    end
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  initial begin
    rst_n     = 1'b0;
    presetn   = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    #1;
    $display("test %s, seed %0d, clk %0.3f ns, %0d lanes", test, seed, clk_period, das_pkg::LANES);
    load_case();
    start_up();

    case (test)
      "stop_open":    run_stop_open();
      "stop_waiting": run_stop_waiting();
      "stop_sweep":   run_stop_sweep();
      default:        fatal($sformatf("unknown test %s", test));
    endcase

    finish_run();
  end

endmodule
