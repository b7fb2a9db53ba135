// =============================================================================
// acrux_das.sv    Deformable-attention sampler, top level
// =============================================================================

module acrux_das
  import das_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Descriptor stream
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // AXI4 read master, AR channel
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arid,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 read master, R channel
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic [3:0]   axi_rid,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // Result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [15:0]  res_tag,
  output logic [2:0]   res_head,
  output logic         res_last,

  // APB4 slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Interrupt, pclk domain
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  // Resets and gated clocks
  logic             rst_core;
  logic             clk_sched;
  logic             clk_pf;
  logic             clk_rd;
  logic [LANES-1:0] clk_lane;

  // Clock gate requests
  logic             sched_busy;
  logic             issue_ahead;
  logic             pf_busy;
  logic             rd_busy;
  logic [LANES-1:0] lane_busy;

  // Configuration
  logic             cfg_enable;
  logic [39:0]      cfg_fm_base    [4];
  logic [39:0]      cfg_head_pitch [4];
  logic [31:0]      cfg_row_pitch  [4];
  logic [13:0]      cfg_width      [4];
  logic [13:0]      cfg_height     [4];
  logic [2:0]       cfg_win_margin [4];

  // Events and status for the registers
  logic             evt_job_done;
  logic             evt_miss;
  logic             evt_refill;
  logic             evt_axi_error;
  logic             evt_desc_error;
  logic             core_busy;

  // APB crossing
  logic             xreq;
  logic             xreq_write;
  logic [11:0]      xreq_addr;
  logic [31:0]      xreq_wdata;
  logic [3:0]       xreq_strb;
  logic             xack;
  logic [31:0]      xack_rdata;
  logic             xack_error;
  logic             irq_core;

  // Scheduler to weight unit, stage 1
  logic             s1_valid;
  logic             s1_header;
  logic [CYCLE_BITS-1:0] s1_cycle;
  logic [3:0]       s1_point;
  logic             s1_first_point;
  logic             s1_last_point;
  logic             s1_buffer;
  logic [2:0]       s1_head;
  logic [63:0]      s1_list_data;

  // Miss, freeze copies and miss details
  logic             miss_sched;
  logic             miss_rd;
  logic [LANES-1:0] miss_lane;
  logic             miss_out;
  logic [1:0]       miss_level;
  logic [ORIGIN_BITS-1:0] miss_floor_x;
  logic [ORIGIN_BITS-1:0] miss_floor_y;
  logic             hit_last_point;

  // Window origins, by buffer and level
  logic [ORIGIN_BITS-1:0] origin_x [2][4];
  logic [ORIGIN_BITS-1:0] origin_y [2][4];

  // Fill and refill requests
  logic             fill_valid;
  logic             fill_ready;
  logic             fill_buffer;
  logic [2:0]       fill_head;
  logic [12:0]      fill_tile_x;
  logic [12:0]      fill_tile_y;
  logic [1:0]       fill_done;
  logic             refill_valid;
  logic             refill_ready;
  logic             refill_buffer;
  logic [1:0]       refill_level;
  logic [ORIGIN_BITS-1:0] refill_origin_x;
  logic [ORIGIN_BITS-1:0] refill_origin_y;
  logic             refill_done;

  // Feature memory read side, stage 3 to stage 4
  logic             rd_valid;
  logic             rd_buffer;
  logic [7:0]       rd_addr [4];
  logic [127:0]     rd_word [4];

  // Feature memory write side
  logic [3:0]       wr_enable;
  logic [3:0]       wr_buffer;
  logic [7:0]       wr_addr [4];
  logic [127:0]     wr_data [4];

  // Stage 4 token and corner weights to the lanes
  lane_token_t      s4_token;
  corner_weight_t   s4_weight [4];

  // Lane results to the output stage
  logic [LANES-1:0] acc_valid;
  logic [31:0]      acc_result [LANES];
  lane_token_t      acc_token  [LANES];

  // Output credits
  logic             beat_pop;

  // ---------------------------------------------------------------------------
  // Clocks, resets and root gates
  // ---------------------------------------------------------------------------

  das_clkctl u_clkctl (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .sched_busy  (sched_busy),
    .issue_ahead (issue_ahead),
    .pf_busy     (pf_busy),
    .rd_busy     (rd_busy),
    .lane_busy   (lane_busy),
    .rst_core    (rst_core),
    .clk_sched   (clk_sched),
    .clk_pf      (clk_pf),
    .clk_rd      (clk_rd),
    .clk_lane    (clk_lane)
  );

  // ---------------------------------------------------------------------------
  // APB bridge and registers
  // ---------------------------------------------------------------------------

  das_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .rst_core    (rst_core),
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
    .xreq        (xreq),
    .xreq_write  (xreq_write),
    .xreq_addr   (xreq_addr),
    .xreq_wdata  (xreq_wdata),
    .xreq_strb   (xreq_strb),
    .xack        (xack),
    .xack_rdata  (xack_rdata),
    .xack_error  (xack_error),
    .irq_core    (irq_core)
  );

  das_regs u_regs (
    .clk            (clk),
    .rst            (rst_core),
    .xreq           (xreq),
    .xreq_write     (xreq_write),
    .xreq_addr      (xreq_addr),
    .xreq_wdata     (xreq_wdata),
    .xreq_strb      (xreq_strb),
    .xack           (xack),
    .xack_rdata     (xack_rdata),
    .xack_error     (xack_error),
    .irq_core       (irq_core),
    .core_busy      (core_busy),
    .evt_job_done   (evt_job_done),
    .evt_miss       (evt_miss),
    .evt_refill     (evt_refill),
    .evt_axi_error  (evt_axi_error),
    .evt_desc_error (evt_desc_error),
    .cfg_enable     (cfg_enable),
    .cfg_fm_base    (cfg_fm_base),
    .cfg_head_pitch (cfg_head_pitch),
    .cfg_row_pitch  (cfg_row_pitch),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_win_margin (cfg_win_margin)
  );

  // ---------------------------------------------------------------------------
  // Tile scheduler with the descriptor list and miss queue
  // ---------------------------------------------------------------------------

  das_sched u_sched (
    .clk             (clk),
    .clk_sched       (clk_sched),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .s1_valid        (s1_valid),
    .s1_header       (s1_header),
    .s1_cycle        (s1_cycle),
    .s1_point        (s1_point),
    .s1_first_point  (s1_first_point),
    .s1_last_point   (s1_last_point),
    .s1_buffer       (s1_buffer),
    .s1_head         (s1_head),
    .s1_list_data    (s1_list_data),
    .miss            (miss_sched),
    .miss_level      (miss_level),
    .miss_floor_x    (miss_floor_x),
    .miss_floor_y    (miss_floor_y),
    .hit_last_point  (hit_last_point),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_buffer     (fill_buffer),
    .fill_head       (fill_head),
    .fill_tile_x     (fill_tile_x),
    .fill_tile_y     (fill_tile_y),
    .fill_done       (fill_done),
    .refill_valid    (refill_valid),
    .refill_ready    (refill_ready),
    .refill_buffer   (refill_buffer),
    .refill_level    (refill_level),
    .refill_origin_x (refill_origin_x),
    .refill_origin_y (refill_origin_y),
    .refill_done     (refill_done),
    .beat_pop        (beat_pop),
    .sched_busy      (sched_busy),
    .issue_ahead     (issue_ahead),
    .core_busy       (core_busy),
    .evt_job_done    (evt_job_done),
    .evt_miss        (evt_miss),
    .evt_desc_error  (evt_desc_error)
  );

  // ---------------------------------------------------------------------------
  // Weight unit: position, hit check, corner weights, freeze source
  // ---------------------------------------------------------------------------

  das_weight u_weight (
    .clk            (clk_sched),
    .rst            (rst_core),
    .s1_valid       (s1_valid),
    .s1_header      (s1_header),
    .s1_cycle       (s1_cycle),
    .s1_point       (s1_point),
    .s1_first_point (s1_first_point),
    .s1_last_point  (s1_last_point),
    .s1_buffer      (s1_buffer),
    .s1_head        (s1_head),
    .s1_list_data   (s1_list_data),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .miss_sched     (miss_sched),
    .miss_rd        (miss_rd),
    .miss_lane      (miss_lane),
    .miss_out       (miss_out),
    .miss_level     (miss_level),
    .miss_floor_x   (miss_floor_x),
    .miss_floor_y   (miss_floor_y),
    .hit_last_point (hit_last_point),
    .rd_valid       (rd_valid),
    .rd_buffer      (rd_buffer),
    .rd_addr        (rd_addr),
    .s4_token       (s4_token),
    .s4_weight      (s4_weight)
  );

  // ---------------------------------------------------------------------------
  // Prefetcher and feature memory
  // ---------------------------------------------------------------------------

  das_prefetch u_prefetch (
    .clk             (clk),
    .clk_pf          (clk_pf),
    .rst             (rst_core),
    .cfg_fm_base     (cfg_fm_base),
    .cfg_head_pitch  (cfg_head_pitch),
    .cfg_row_pitch   (cfg_row_pitch),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_win_margin  (cfg_win_margin),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_buffer     (fill_buffer),
    .fill_head       (fill_head),
    .fill_tile_x     (fill_tile_x),
    .fill_tile_y     (fill_tile_y),
    .fill_done       (fill_done),
    .refill_valid    (refill_valid),
    .refill_ready    (refill_ready),
    .refill_buffer   (refill_buffer),
    .refill_level    (refill_level),
    .refill_origin_x (refill_origin_x),
    .refill_origin_y (refill_origin_y),
    .refill_done     (refill_done),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .wr_enable       (wr_enable),
    .wr_buffer       (wr_buffer),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arid        (axi_arid),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rid         (axi_rid),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .pf_busy         (pf_busy),
    .evt_refill      (evt_refill),
    .evt_axi_error   (evt_axi_error)
  );

  das_fmem u_fmem (
    .clk       (clk),
    .clk_rd    (clk_rd),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .freeze    (miss_rd),
    .rd_valid  (rd_valid),
    .rd_buffer (rd_buffer),
    .rd_addr   (rd_addr),
    .rd_word   (rd_word),
    .rd_busy   (rd_busy),
    .wr_enable (wr_enable),
    .wr_buffer (wr_buffer),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data)
  );

  // ---------------------------------------------------------------------------
  // Channel lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    das_lane #(
      .LANE (lane)
    ) u_lane (
      .clk        (clk_lane[lane]),
      .rst        (rst_core),
      .freeze     (miss_lane[lane]),
      .s4_token   (s4_token),
      .s4_weight  (s4_weight),
      .s4_word    (rd_word),
      .acc_valid  (acc_valid[lane]),
      .acc_result (acc_result[lane]),
      .acc_token  (acc_token[lane]),
      .lane_busy  (lane_busy[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  das_out u_out (
    .clk        (clk),
    .rst        (rst_core),
    .freeze     (miss_out),
    .acc_valid  (acc_valid),
    .acc_result (acc_result),
    .acc_token  (acc_token),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_tag    (res_tag),
    .res_head   (res_head),
    .res_last   (res_last),
    .beat_pop   (beat_pop)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
