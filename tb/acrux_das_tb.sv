// =============================================================================
// acrux_das_tb.sv    Acrux-DAS self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module acrux_das_tb;
  import das_tb_pkg::*;

  localparam real    PCLK_PERIOD     = 10.0;
  localparam int     WATCHDOG_CYCLES = 20000;
  localparam longint RUN_CYCLES      = 600000;
  localparam int     IDLE_TAIL_NS    = 2100;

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
  // Run settings
  // ===========================================================================

  string       test;
  logic [63:0] seed;
  real         clk_period;
  int          round_trip;
  logic        ar_gaps;
  logic        r_gaps;
  logic        desc_gaps;
  logic        res_random;

  initial begin
    longint seed_value;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.938;
    seed       = 64'(seed_value);
    round_trip = test == "groups6" ? 200 : 100;
    ar_gaps    = test == "handshake";
    r_gaps     = test == "handshake";
    desc_gaps  = test == "handshake";
    res_random = test == "misses" || test == "handshake" || test == "reset_core" || test == "reset_apb";
  end

  // Clocks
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
  // Case files
  // ===========================================================================

  logic [43:0]  regs_lines   [MAX_REGS];
  logic [63:0]  desc_lines   [MAX_DESC];
  logic [147:0] expect_lines [MAX_EXPECT];
  logic [31:0]  counts       [6];
  int           regs_total;
  int           desc_total;
  int           expect_total;

  // Groups of an error-free stream and their first result line
  int           group_count;
  int           group_header [64];
  int           group_queries [64];
  int           group_first_line [65];

  task automatic load_case();
    for (int i = 0; i < 6; i++)
      counts[i] = '1;
    $readmemh(case_path(test, "counts.hex"), counts);
    if (counts[0] == '1 || counts[1] == '1 || counts[2] == '1 || counts[3] == '1)
      fatal($sformatf("%s is missing or short", case_path(test, "counts.hex")));
    if (counts[0] > MAX_REGS || counts[1] > MAX_DESC || counts[2] > MAX_EXPECT || counts[3] > MAX_OVERRIDE)
      fatal("case larger than the testbench arrays");
    if (counts[1] == 0 || counts[2] == 0)
      fatal("case has no descriptors or no expected results");
    regs_total   = int'(counts[0]);
    desc_total   = int'(counts[1]);
    expect_total = int'(counts[2]);
    if (regs_total > 0)
      $readmemh(case_path(test, "regs.hex"), regs_lines, 0, regs_total - 1);
    $readmemh(case_path(test, "desc.hex"), desc_lines, 0, desc_total - 1);
    $readmemh(case_path(test, "expect.hex"), expect_lines, 0, expect_total - 1);
    if (expect_total % 4 != 0)
      fail($sformatf("expected result count %0d is not whole jobs", expect_total));

    group_count = 0;
    group_first_line[0] = 0;
    for (int i = 0; i < desc_total && group_count < 64; i++) begin
      if (desc_lines[i][63:62] == 2'b01) begin
        group_header[group_count]         = i;
        group_queries[group_count]        = int'(desc_lines[i][7:4]);
        group_first_line[group_count + 1] = group_first_line[group_count] + 4 * group_queries[group_count];
        group_count++;
      end
    end
    $display("case %s: %0d register writes, %0d descriptor beats in %0d groups, %0d result beats, %0d memory overrides",
             case_of_test(test), regs_total, desc_total, group_count, expect_total, counts[3]);
  endtask

  // Streams without format errors give four beats per query, in group order
  task automatic check_group_lines();
    if (group_count == 0 || group_first_line[group_count] != expect_total)
      fatal($sformatf("descriptor groups give %0d result beats, the expected file has %0d",
                      group_first_line[group_count], expect_total));
  endtask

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
  // Reset models
  // ===========================================================================

  // rst_core is high from the second clk edge after rst_n falls to the second
  // edge after it rises, and the bridge's own reset follows presetn alike.
  logic [2:0] core_reset_pipe;
  logic [2:0] apb_reset_pipe;
  logic       core_reset;
  logic       apb_reset;
  logic       core_reset_seen;
  logic       apb_reset_seen;
  longint     cycle;

  initial begin
    core_reset_pipe = 3'b000;
    apb_reset_pipe  = 3'b000;
    core_reset_seen = 1'b0;
    apb_reset_seen  = 1'b0;
    cycle           = 0;
  end

  assign core_reset = core_reset_pipe[1];
  assign apb_reset  = apb_reset_pipe[1];

  always @(posedge clk) begin
    cycle++;
    if (core_reset)
      core_reset_seen = 1'b1;
    core_reset_pipe <= {core_reset_pipe[1:0], ~rst_n};
  end

  always @(posedge pclk) begin
    if (apb_reset)
      apb_reset_seen = 1'b1;
    apb_reset_pipe <= {apb_reset_pipe[1:0], ~presetn};
  end

  // ===========================================================================
  // AXI memory
  // ===========================================================================

  logic   ports_quiet = 1'b0;
  int     axi_bursts_out;
  int     axi_error_beats;
  longint axi_first_error;
  logic   axi_activity;

  das_axi_mem u_memory (
    .clk               (clk),
    .rst_n             (rst_n),
    .seed              (seed),
    .round_trip        (round_trip),
    .ar_gaps           (ar_gaps),
    .r_gaps            (r_gaps),
    .core_reset        (core_reset),
    .quiet             (ports_quiet),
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
  // Descriptor producer
  // ===========================================================================

  int          desc_index;
  logic [63:0] desc_random;
  logic        enable_allowed;

  initial begin
    desc_index     = 0;
    desc_total     = 0;
    desc_valid     = 1'b0;
    desc_data      = '0;
    enable_allowed = 1'b0;
    desc_random    = 64'h0DE5_C000_0000_0000;
    @(posedge clk);
    desc_random    = desc_random ^ seed;
  end

  // The beat stays offered until it is taken, and the producer keeps its
  // place through a core reset, as a producer in another domain would.
  always @(posedge clk) begin
    int next;
    next = desc_index;
    if (desc_valid && desc_ready)
      next++;
    desc_index = next;
    if (!desc_valid || desc_ready) begin
      if (next < desc_total && (!desc_gaps || random_below(desc_random, 8) < 5)) begin
        desc_valid <= 1'b1;
        desc_data  <= desc_lines[next];
      end else begin
        desc_valid <= 1'b0;
        if (!ports_quiet)
          desc_data <= random_next(desc_random);
      end
    end
  end

  // ===========================================================================
  // Port rules in reset and with ENABLE low
  // ===========================================================================

  logic last_cleared;

  initial
    last_cleared = 1'b0;

  always @(posedge clk) begin
    if (core_reset) begin
      enable_allowed = 1'b0;
      if (desc_ready || res_valid || axi_arvalid || axi_rready)
        fail($sformatf("port active in core reset: desc_ready %b res_valid %b axi_arvalid %b axi_rready %b",
                       desc_ready, res_valid, axi_arvalid, axi_rready));
      last_cleared = 1'b1;
    end else begin
      if (core_reset_seen && !enable_allowed && desc_ready)
        fail("desc_ready high while ENABLE is 0");
      if (last_cleared && res_last)
        fail("res_last high after reset, before the first result beat");
      if (res_valid)
        last_cleared = 1'b0;
    end
  end

  logic irq_must_be_low;

  initial
    irq_must_be_low = 1'b1;

  always @(posedge pclk) begin
    if (apb_reset && apb_pready)
      fail("apb_pready high while the bridge is in reset");
    if (apb_reset && apb_reset_pipe[2] && irq)
      fail("irq high while the bridge is in reset");
    if (apb_reset_seen && !apb_reset && irq_must_be_low && irq)
      fail("irq high without an enabled event");
  end

  // ===========================================================================
  // Result checker
  // ===========================================================================

  int           res_index;
  logic         res_armed;
  logic         res_hold;
  logic [147:0] res_held;
  logic [63:0]  ready_random;
  int           ready_stall;
  longint       beat_cycle [MAX_EXPECT];
  real          beat_time  [MAX_EXPECT];

  initial begin
    res_index   = 0;
    res_armed   = 1'b0;
    res_hold    = 1'b0;
    res_held    = '0;
    res_ready   = 1'b0;
    ready_stall  = 0;
    ready_random = 64'h2E5A_D000_0000_0000;
    @(posedge clk);
    ready_random = ready_random ^ seed;
  end

  always @(posedge clk) begin
    logic [147:0] beat;
    beat = {res_last, res_head, res_tag, res_data};

    if (core_reset) begin
      res_hold  = 1'b0;
      res_armed = 1'b0;
    end else if (core_reset_seen) begin
      if (res_hold && !res_valid)
        fail("res_valid fell while res_ready was 0");
      else if (res_hold && beat != res_held)
        fail("result beat changed while res_ready was 0");

      if (res_valid && res_ready) begin
        if (!res_armed)
          fail("result beat after a core reset, before the block was enabled again");
        else if (res_index >= expect_total)
          fail($sformatf("extra result beat: last %b head %0d tag %h data %h", res_last, res_head, res_tag, res_data));
        else begin
          if (beat != expect_lines[res_index])
            fail($sformatf("result beat %0d: got last %b head %0d tag %h data %h, expected last %b head %0d tag %h data %h",
                           res_index, res_last, res_head, res_tag, res_data,
                           expect_lines[res_index][147], expect_lines[res_index][146:144],
                           expect_lines[res_index][143:128], expect_lines[res_index][127:0]));
          beat_cycle[res_index] = cycle;
          beat_time[res_index]  = $realtime;
        end
        res_index++;
      end

      res_hold = res_valid && !res_ready;
      res_held = beat;
    end

    // Random backpressure mixes single-cycle gaps with long stalls
    if (!res_random) begin
      res_ready <= 1'b1;
    end else if (ready_stall > 0) begin
      ready_stall--;
      res_ready <= 1'b0;
    end else if (random_below(ready_random, 64) == 0) begin
      ready_stall = 16 + random_below(ready_random, 64);
      res_ready <= 1'b0;
    end else begin
      res_ready <= random_below(ready_random, 2) == 1;
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  int quiet_cycles;
  int apb_done;
  int apb_done_seen;

  initial begin
    quiet_cycles  = 0;
    apb_done      = 0;
    apb_done_seen = 0;
  end

  always @(posedge clk) begin
    if ((desc_valid && desc_ready) || (res_valid && res_ready) || axi_activity || apb_done != apb_done_seen)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    apb_done_seen = apb_done;
    if (quiet_cycles > WATCHDOG_CYCLES)
      fatal($sformatf("watchdog: nothing moved for %0d cycles, %0d of %0d descriptor beats taken, %0d of %0d result beats, %0d bursts outstanding",
                      quiet_cycles, desc_index, desc_total, res_index, expect_total, axi_bursts_out));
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
    apb_random  = 64'h0A9B_0000_0000_0001;
  end

  // Setup phase, driven 1 ns after a pclk edge so that no design flip-flop
  // can take the new value at that same edge
  task automatic apb_setup(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : 32'(random_next(apb_random));
    apb_pstrb   <= write ? strobe : 4'b0000;
  endtask

  // Access phase until pready, sampled half a cycle ahead of the edge
  task automatic apb_complete(output logic [31:0] rdata, output logic error, output int waits);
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

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] rdata, output logic error, output int waits);
    @(posedge pclk);
    #1;
    apb_setup(write, address, data, strobe);
    apb_complete(rdata, error, waits);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input logic refused = 1'b0);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    apb_access(1'b1, address, data, strobe, rdata, error, waits);
    if (error != refused)
      fail($sformatf("APB write %h to %h: PSLVERR %b, expected %b", data, address, error, refused));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic refused = 1'b0);
    logic error;
    int   waits;
    apb_access(1'b0, address, 32'd0, 4'h0, data, error, waits);
    if (error != refused)
      fail($sformatf("APB read of %h: PSLVERR %b, expected %b", address, error, refused));
    if (refused && data != 32'd0)
      fail($sformatf("APB read of %h refused with data %h", address, data));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data != value)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, value));
  endtask

  // ===========================================================================
  // Register helpers
  // ===========================================================================

  int lanes;

  function automatic logic [31:0] config_mask(logic [11:0] address);
    case (address[4:0])
      5'h00, 5'h08, 5'h10: return 32'hFFFF_FFC0;
      5'h04, 5'h0C:        return 32'h0000_00FF;
      5'h14, 5'h18:        return 32'h0000_3FFF;
      default:             return 32'h0000_0007;
    endcase
  endfunction

  function automatic logic [11:0] config_address(int index);
    return REG_LEVEL_BASE + 12'(4 * index);
  endfunction

  task automatic configure();
    for (int i = 0; i < regs_total; i++)
      apb_write(regs_lines[i][43:32], regs_lines[i][31:0]);
  endtask

  task automatic set_enable(input logic value);
    if (value) begin
      enable_allowed = 1'b1;
      res_armed      = 1'b1;
    end
    apb_write(REG_CTRL, {31'd0, value});
    if (!value)
      enable_allowed = 1'b0;
  endtask

  task automatic read_lanes();
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    lanes = int'(status[11:8]);
    if (!(lanes inside {2, 4, 8}) || status != {20'd0, status[11:8], 8'd0})
      fail($sformatf("STATUS reads %h after reset", status));
    if (lanes != das_pkg::LANES)
      fail($sformatf("STATUS gives %0d lanes, the design is built with %0d", lanes, das_pkg::LANES));
  endtask

  task automatic check_reset_values();
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_CTRL, 32'd0, "CTRL");
    apb_expect(REG_STATUS, 32'(lanes) << 8, "STATUS");
    apb_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    apb_expect(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    apb_expect(REG_JOB_COUNT, 32'd0, "JOB_COUNT");
    apb_expect(REG_MISS_COUNT, 32'd0, "MISS_COUNT");
    apb_expect(REG_REFILL_COUNT, 32'd0, "REFILL_COUNT");
    for (int i = 0; i < 32; i++)
      apb_expect(config_address(i), 32'd0, $sformatf("configuration register %0d", i));
  endtask

  // ===========================================================================
  // Run steps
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

    // The bridge leaves reset a few pclk cycles after the core
    repeat (8) @(posedge pclk);
    read_lanes();
  endtask

  task automatic wait_results(input longint limit);
    longint start;
    start = cycle;
    while (res_index < expect_total) begin
      @(posedge clk);
      if (cycle - start > limit)
        fatal($sformatf("%0d of %0d result beats after %0d cycles", res_index, expect_total, limit));
    end

    // Extra beats show up at the checker
    repeat (300) @(posedge clk);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 50);
    if (status[0])
      fail("STATUS.BUSY stays 1 after the last result");
  endtask

  // Miss rules: none, some (misses in the service), or taken from the case
  localparam int MISSES_NONE = 0;
  localparam int MISSES_SOME = 1;
  localparam int MISSES_CASE = 2;

  task automatic check_counts(input int jobs, input int miss_rule);
    logic [31:0] misses;
    logic [31:0] refills;
    apb_expect(REG_JOB_COUNT, 32'(jobs), "JOB_COUNT");
    apb_read(REG_MISS_COUNT, misses);
    apb_read(REG_REFILL_COUNT, refills);
    $display("JOB_COUNT %0d, MISS_COUNT %0d, REFILL_COUNT %0d", jobs, misses, refills);
    if (counts[4] != '1 && counts[5] != '1) begin
      if (misses != counts[4] || refills != counts[5])
        fail($sformatf("MISS_COUNT %0d and REFILL_COUNT %0d, the case gives %0d and %0d",
                       misses, refills, counts[4], counts[5]));
    end else if (miss_rule == MISSES_NONE) begin
      if (misses != 0 || refills != 0)
        fail($sformatf("MISS_COUNT %0d and REFILL_COUNT %0d in a case without misses", misses, refills));
    end else if (miss_rule == MISSES_SOME) begin
      if (misses == 0 || refills == 0 || refills > misses)
        fail($sformatf("MISS_COUNT %0d and REFILL_COUNT %0d in a case with misses in the service", misses, refills));
    end else begin
      $display("note: MISS_COUNT and REFILL_COUNT not compared, counts.hex gives no figures");
    end
  endtask

  task automatic end_checks(input logic [31:0] irq_status, input int jobs, input int miss_rule);
    if (desc_index != desc_total)
      fail($sformatf("%0d of %0d descriptor beats taken", desc_index, desc_total));
    wait_idle();
    if (axi_bursts_out != 0)
      fail($sformatf("%0d bursts outstanding at the end", axi_bursts_out));
    apb_expect(REG_STATUS, 32'(lanes) << 8, "STATUS");
    apb_expect(REG_IRQ_STATUS, irq_status, "IRQ_STATUS");
    check_counts(jobs, miss_rule);
  endtask

  // Clears the pending interrupt and checks that irq falls
  task automatic clear_irq(input logic [31:0] bits);
    apb_write(REG_IRQ_STATUS, bits);
    repeat (8) @(posedge pclk);
    if (irq)
      fail("irq stays high after IRQ_STATUS was cleared");
    apb_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS");
  endtask

  // ===========================================================================
  // Throughput and power windows
  // ===========================================================================

  // head_cycles = (C(L) - C(F)) / J, where C(n) is the clk cycle of the nth
  // result beat handshake, F is the last beat of the first group, L the last
  // beat of the final group and J the number of jobs of all groups after the
  // first. The first group carries the exposed window fill, so it is left out.
  function automatic real head_cycles();
    int first_end;
    int jobs;
    first_end = group_first_line[1] - 1;
    jobs      = (expect_total - group_first_line[1]) / 4;
    if (group_count < 2 || jobs <= 0)
      return 0.0;
    return real'(beat_cycle[expect_total - 1] - beat_cycle[first_end]) / real'(jobs);
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_workload();
    real per_head;
    real idle_start;
    check_group_lines();
    if (group_count < 3)
      fail("workload needs at least three groups");
    configure();
    set_enable(1'b1);
    wait_results(RUN_CYCLES);
    per_head = head_cycles();
    end_checks(32'd0, expect_total / 4, MISSES_NONE);

    // Idle tail with the clock running and no descriptors. The producer and
    // the interconnect offer nothing, and their data lines hold still.
    ports_quiet = 1'b1;
    idle_start  = $realtime;
    while ($realtime - idle_start < real'(IDLE_TAIL_NS)) begin
      @(posedge clk);
      if (axi_activity || res_valid)
        fail("activity at the ports during the idle tail");
    end

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE head_cycles %0.2f", per_head);
    $display("FIGURE busy_start_ns %0.3f", beat_time[group_first_line[1] - 1]);
    $display("FIGURE busy_end_ns %0.3f", beat_time[expect_total - 1]);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  // A group sustains 512 / LANES cycles per job only when its pass covers the
  // next fill, Q * 512 / LANES >= 5 + 512 + R + 32. Below that (six queries at
  // eight lanes) the bound is that fill time per job.
  task automatic run_groups6();
    real per_head;
    real bound;
    check_group_lines();
    configure();
    set_enable(1'b1);
    wait_results(RUN_CYCLES);
    per_head = head_cycles();
    bound    = 16.0 * 32.0 / real'(lanes);
    if (group_queries[1] * 512 / lanes < 5 + 512 + round_trip + 32)
      bound = real'(5 + 512 + round_trip + 32) / real'(group_queries[1]);
    $display("groups6 head_cycles %0.2f, bound %0.2f", per_head, bound);
    if (per_head > bound || per_head <= 0.0)
      fail($sformatf("head_cycles %0.2f above the bound of %0.2f", per_head, bound));
    end_checks(32'd0, expect_total / 4, MISSES_NONE);
  endtask

  task automatic run_case(input logic [31:0] irq_enable, input logic [31:0] irq_status, input int miss_rule);
    configure();
    if (irq_enable != 0) begin
      apb_write(REG_IRQ_ENABLE, irq_enable);
      irq_must_be_low = 1'b0;
    end
    set_enable(1'b1);
    wait_results(RUN_CYCLES);
    end_checks(irq_status, expect_total / 4, miss_rule);
    if (irq_enable != 0) begin
      if (!irq)
        fail("irq low with a pending enabled event");
      clear_irq(irq_status);
    end
  endtask

  // irq must stay low until the first error beat and rise soon after it
  task automatic run_axierr();
    int waited;
    configure();
    apb_write(REG_IRQ_ENABLE, 32'd1);
    set_enable(1'b1);
    while (axi_first_error < 0 && res_index < expect_total)
      @(posedge clk);
    if (axi_first_error < 0)
      fail("no read touched an error address");
    irq_must_be_low = 1'b0;
    waited = 0;
    while (!irq && waited < 40) begin
      @(posedge pclk);
      waited++;
    end
    if (!irq)
      fail("irq did not rise after an error response");
    wait_results(RUN_CYCLES);
    if (!irq)
      fail("irq fell without a clear");
    end_checks(32'd1, expect_total / 4, MISSES_CASE);
    $display("%0d error beats answered", axi_error_beats);
    clear_irq(32'd1);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic run_reset_core();
    logic [31:0] data;
    logic        error;
    int          waits;
    int          realign;
    logic        discard;
    longint      start;

    check_group_lines();
    configure();
    set_enable(1'b1);

    // Mid-group, bursts outstanding and a result waiting at the port
    start = cycle;
    do begin
      @(posedge clk);
      if (cycle - start > RUN_CYCLES / 2)
        fatal("traffic never reached the point for the reset");
    end while (!(res_index >= 8 && res_index < expect_total && axi_bursts_out > 0 && res_valid && !res_ready
                 && desc_index < group_header[group_count - 1] && desc_lines[desc_index][63:62] != 2'b01));
    $display("rst_n falls after %0d result beats, %0d descriptor beats, %0d bursts outstanding",
             res_index, desc_index, axi_bursts_out);
    @(negedge clk);
    rst_n = 1'b0;

    // The bridge answers at once with PSLVERR while the core is in reset
    repeat (6) @(posedge pclk);
    apb_access(1'b0, REG_ID, 32'd0, 4'h0, data, error, waits);
    if (!error || data != 32'd0 || waits != 0)
      fail($sformatf("read of ID in core reset: PSLVERR %b data %h after %0d wait states", error, data, waits));
    apb_access(1'b1, REG_CTRL, 32'd1, 4'hF, data, error, waits);
    if (!error || waits != 0)
      fail($sformatf("write of CTRL in core reset: PSLVERR %b after %0d wait states", error, waits));
    apb_access(1'b1, config_address(0), 32'hFFFF_FFC0, 4'hF, data, error, waits);
    if (!error || waits != 0)
      fail($sformatf("write of FM_BASE_LO in core reset: PSLVERR %b after %0d wait states", error, waits));
    repeat (4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;

    // An access in the first pclk cycle after rst_n rises is either refused
    // by the bridge, still in reset, or served, and its outcome must stick
    apb_access(1'b1, REG_IRQ_ENABLE, 32'd3, 4'hF, data, error, waits);
    $display("first access after rst_n: PSLVERR %b, %0d wait states", error, waits);
    repeat (8) @(posedge pclk);
    apb_expect(REG_IRQ_ENABLE, error ? 32'd0 : 32'd3, "IRQ_ENABLE after the first access");
    apb_write(REG_IRQ_ENABLE, 32'd0);
    check_reset_values();

    // The producer resumes mid-group and the block realigns at the next header
    realign = 0;
    while (realign < group_count && group_header[realign] < desc_index)
      realign++;
    if (realign >= group_count)
      fatal("no group left after the reset");
    discard = group_header[realign] != desc_index;
    $display("realignment at group %0d of %0d, %0d result beats to check", realign, group_count,
             expect_total - group_first_line[realign]);

    configure();
    res_index = group_first_line[realign];
    set_enable(1'b1);
    wait_results(RUN_CYCLES);
    end_checks({30'd0, discard, 1'b0}, (expect_total - group_first_line[realign]) / 4, MISSES_NONE);
  endtask

  // ---------------------------------------------------------------------------
  // APB reset in mid-traffic and mid-access
  // ---------------------------------------------------------------------------

  // Drops presetn in the access phase, holds it for five pclk cycles and starts
  // the next access in the pclk cycle in which presetn rises
  task automatic preset_during_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                      input int access_cycles);
    @(posedge pclk);
    #1;
    apb_setup(write, address, data, 4'hF);
    @(posedge pclk);
    #1;
    apb_penable <= 1'b1;
    for (int i = 0; i <= access_cycles; i++) begin
      @(negedge pclk);
      if (apb_pready)
        fail("APB access finished before presetn could interrupt it");
      if (i < access_cycles)
        @(posedge pclk);
    end
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (5) @(posedge pclk);
  endtask

  task automatic release_with_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                     output logic [31:0] rdata);
    logic error;
    int   waits;
    @(posedge pclk);
    presetn <= 1'b1;
    apb_setup(write, address, wdata, 4'hF);
    apb_complete(rdata, error, waits);
    if (error)
      fail($sformatf("first access after presetn (%h) refused", address));
    $display("first access after presetn: %0d wait states", waits);
  endtask

  task automatic run_reset_apb();
    logic [31:0] first;
    logic [31:0] second;
    longint      start;

    check_group_lines();
    configure();
    set_enable(1'b1);
    start = cycle;
    while (res_index < 8 && cycle - start < RUN_CYCLES / 2)
      @(posedge clk);

    // Interrupted write: it may or may not have reached the core
    preset_during_access(1'b1, REG_IRQ_ENABLE, 32'd2, 1);
    release_with_access(1'b0, REG_IRQ_ENABLE, 32'd0, first);
    if (first != 32'd0 && first != 32'd2)
      fail($sformatf("IRQ_ENABLE reads %h after an interrupted write of 2", first));
    apb_read(REG_IRQ_ENABLE, second);
    if (second != first)
      fail($sformatf("IRQ_ENABLE reads %h, then %h", first, second));

    start = cycle;
    while (res_index < 24 && cycle - start < RUN_CYCLES / 2)
      @(posedge clk);
    if (res_index >= expect_total)
      fail("results finished before the second presetn");

    // Interrupted read, then a write in the first cycle
    preset_during_access(1'b0, REG_JOB_COUNT, 32'd0, 0);
    release_with_access(1'b1, REG_IRQ_ENABLE, 32'd1, first);
    apb_expect(REG_IRQ_ENABLE, 32'd1, "IRQ_ENABLE after the first write");
    apb_write(REG_IRQ_ENABLE, 32'd0);
    apb_expect(REG_CTRL, 32'd1, "CTRL after presetn");

    wait_results(RUN_CYCLES);
    end_checks(32'd0, expect_total / 4, MISSES_NONE);
  endtask

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [11:0] unmapped [8];
    logic [11:0] read_only [5];
    logic [31:0] read_only_value [5];
    longint      start;
    logic        error;
    int          waits;

    check_group_lines();
    check_reset_values();

    // Unmapped addresses
    unmapped = '{12'h020, 12'h024, 12'h07C, 12'h0FC, 12'h180, 12'h1FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end

    // Read-only registers refuse writes and keep their value
    read_only       = '{REG_ID, REG_STATUS, REG_JOB_COUNT, REG_MISS_COUNT, REG_REFILL_COUNT};
    read_only_value = '{ID_VALUE, 32'(lanes) << 8, 32'd0, 32'd0, 32'd0};
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'h5A5A_A5A5, 4'hF, 1'b1);
      apb_expect(read_only[i], read_only_value[i], "read-only register after a write");
    end

    // Configuration masks, then a distinct value in every register
    for (int i = 0; i < 32; i++)
      apb_write(config_address(i), 32'hFFFF_FFFF);
    for (int i = 0; i < 32; i++)
      apb_expect(config_address(i), config_mask(config_address(i)), $sformatf("configuration register %0d", i));
    for (int i = 0; i < 32; i++)
      apb_write(config_address(i), 32'h1357_9BDF * 32'(i + 1) ^ 32'hA5C3_0F69);
    for (int i = 0; i < 32; i++) begin
      pattern = (32'h1357_9BDF * 32'(i + 1) ^ 32'hA5C3_0F69) & config_mask(config_address(i));
      apb_expect(config_address(i), pattern, $sformatf("configuration register %0d", i));
    end

    // Byte strobes
    apb_write(12'h150, 32'd0);
    apb_write(12'h150, 32'hFFFF_FFFF, 4'b0010);
    apb_expect(12'h150, 32'h0000_FF00, "ROW_PITCH[2] after strobe 0010");
    apb_write(12'h150, 32'hFFFF_FFFF, 4'b1000);
    apb_expect(12'h150, 32'hFF00_FF00, "ROW_PITCH[2] after strobe 1000");
    apb_write(12'h150, 32'h0000_0000, 4'b0101);
    apb_expect(12'h150, 32'hFF00_FF00, "ROW_PITCH[2] after strobe 0101");
    apb_write(12'h150, 32'hFFFF_FFFF, 4'b0001);
    apb_expect(12'h150, 32'hFF00_FFC0, "ROW_PITCH[2] after strobe 0001");
    apb_write(12'h154, 32'hFFFF_FFFF, 4'b0010);
    apb_expect(12'h154, 32'h0000_3F00 | (pattern_of(21) & 32'h0000_00FF), "WIDTH[2] after strobe 0010");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0000);
    apb_expect(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after strobe 0000");
    apb_write(REG_CTRL, 32'hFFFF_FFFF, 4'b0000);
    apb_expect(REG_CTRL, 32'd0, "CTRL after strobe 0000");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_ENABLE, 32'd3, "IRQ_ENABLE");
    apb_write(REG_IRQ_ENABLE, 32'd0);

    // Case configuration over cleared registers
    for (int i = 0; i < 32; i++)
      apb_write(config_address(i), 32'd0);
    configure();
    for (int i = 0; i < regs_total; i++)
      apb_expect(regs_lines[i][43:32], regs_lines[i][31:0] & config_mask(regs_lines[i][43:32]), "configuration readback");

    // Refused while ENABLE is 1
    set_enable(1'b1);
    apb_expect(REG_CTRL, 32'd1, "CTRL");
    refused_write(7, "WIN_MARGIN[0]");
    refused_write(0, "FM_BASE_LO[0]");

    // Refused while BUSY with ENABLE already 0
    start = cycle;
    while (desc_index < desc_total && cycle - start < 100000)
      @(posedge clk);
    set_enable(1'b0);
    apb_read(REG_STATUS, data);
    if (data != ((32'(lanes) << 8) | 32'd1))
      fail($sformatf("STATUS reads %h while the case runs", data));
    refused_write(29, "WIDTH[3]");
    refused_write(1, "FM_BASE_HI[0]");
    wait_results(RUN_CYCLES);
    end_checks(32'd0, expect_total / 4, MISSES_NONE);

    // Accepted again once idle
    apb_write(config_address(31), 32'd5);
    apb_expect(config_address(31), 32'd5, "WIN_MARGIN[3]");
    apb_write(config_address(31), regs_value(config_address(31)));

    // A read writes nothing, even from a master that drives its strobes
    @(posedge pclk);
    #1;
    apb_setup(1'b0, config_address(31), 32'd0, 4'h0);
    apb_pstrb  <= 4'hF;
    apb_pwdata <= 32'd6;
    apb_complete(data, error, waits);
    if (error)
      fail("read of WIN_MARGIN[3] with strobes refused");
    apb_expect(config_address(31), regs_value(config_address(31)), "WIN_MARGIN[3] after a read with strobes");

    // Reads of the configuration stay allowed while ENABLE is 1
    set_enable(1'b1);
    for (int i = 0; i < regs_total; i++)
      apb_expect(regs_lines[i][43:32], regs_lines[i][31:0] & config_mask(regs_lines[i][43:32]), "configuration read while enabled");
    set_enable(1'b0);

    // A type 00 beat after ENABLE sets DESC_ERROR
    desc_lines[desc_total] = 64'h0000_0000_0000_0001;
    desc_total++;
    set_enable(1'b1);
    start = cycle;
    while (desc_index < desc_total && cycle - start < 10000)
      @(posedge clk);
    if (desc_index < desc_total)
      fail("type 00 beat not taken");
    repeat (20) @(posedge clk);
    set_enable(1'b0);
    apb_expect(REG_IRQ_STATUS, 32'd2, "IRQ_STATUS after a type 00 beat");
    repeat (10) @(posedge pclk);
    if (irq)
      fail("irq high with IRQ_ENABLE 0");

    // irq follows IRQ_STATUS and IRQ_ENABLE, and W1C clears only ones
    irq_must_be_low = 1'b0;
    apb_write(REG_IRQ_ENABLE, 32'd2);
    repeat (8) @(posedge pclk);
    if (!irq)
      fail("irq low with DESC_ERROR enabled");
    apb_write(REG_IRQ_ENABLE, 32'd1);
    repeat (8) @(posedge pclk);
    if (irq)
      fail("irq high with only AXI_ERROR enabled");
    apb_write(REG_IRQ_ENABLE, 32'd2);
    apb_write(REG_IRQ_STATUS, 32'd1);
    apb_expect(REG_IRQ_STATUS, 32'd2, "IRQ_STATUS after writing 1 to AXI_ERROR");
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b0000);
    apb_expect(REG_IRQ_STATUS, 32'd2, "IRQ_STATUS after a write with strobe 0000");
    repeat (8) @(posedge pclk);
    if (!irq)
      fail("irq fell after a write of 1 to another bit");
    clear_irq(32'd2);
    irq_must_be_low = 1'b1;
    apb_write(REG_IRQ_ENABLE, 32'd0);
    check_counts(expect_total / 4, MISSES_NONE);
  endtask

  // A write of the complement, so that a wrongly accepted write shows
  task automatic refused_write(input int index, input string name);
    logic [31:0] value;
    value = regs_value(config_address(index));
    apb_write(config_address(index), ~value, 4'hF, 1'b1);
    apb_expect(config_address(index), value, {name, " after a refused write"});
  endtask

  function automatic logic [31:0] pattern_of(int index);
    return (32'h1357_9BDF * 32'(index + 1) ^ 32'hA5C3_0F69) & config_mask(config_address(index));
  endfunction

  // Value that regs.hex leaves in a configuration register
  function automatic logic [31:0] regs_value(logic [11:0] address);
    logic [31:0] value;
    value = 32'd0;
    for (int i = 0; i < regs_total; i++)
      if (regs_lines[i][43:32] == address)
        value = regs_lines[i][31:0] & config_mask(address);
    return value;
  endfunction

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  initial begin
    rst_n     = 1'b0;
    presetn   = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    #1;
    $display("test %s, seed %0d, clk %0.3f ns", test, seed, clk_period);
    load_case();
    start_up();

    case (test)
      "workload":   run_workload();
      "groups6":    run_groups6();
      "misses":     run_case(32'd0, 32'd0, MISSES_SOME);
      "handshake":  run_case(32'd0, 32'd0, MISSES_SOME);
      "arith":      run_case(32'd0, 32'd0, MISSES_CASE);
      "edges":      run_case(32'd0, 32'd0, MISSES_CASE);
      "format":     run_case(32'd2, 32'd2, MISSES_CASE);
      "axierr":     run_axierr();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "apb":        run_apb();
      default:      fatal($sformatf("unknown test %s", test));
    endcase

    finish_run();
  end

endmodule
