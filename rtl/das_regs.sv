// =============================================================================
// das_regs.sv    Core-domain register file
// =============================================================================

module das_regs
  import das_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        xreq,
  input  logic        xreq_write,
  input  logic [11:0] xreq_addr,
  input  logic [31:0] xreq_wdata,
  input  logic [3:0]  xreq_strb,
  output logic        xack,
  output logic [31:0] xack_rdata,
  output logic        xack_error,
  output logic        irq_core,
  input  logic        core_busy,
  input  logic        evt_job_done,
  input  logic        evt_miss,
  input  logic        evt_refill,
  input  logic        evt_axi_error,
  input  logic        evt_desc_error,
  output logic        cfg_enable,
  output logic [39:0] cfg_fm_base    [4],
  output logic [39:0] cfg_head_pitch [4],
  output logic [31:0] cfg_row_pitch  [4],
  output logic [13:0] cfg_width      [4],
  output logic [13:0] cfg_height     [4],
  output logic [2:0]  cfg_win_margin [4]
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h4441_5301;

  localparam logic [2:0] REG_ID           = 3'd0;
  localparam logic [2:0] REG_CTRL         = 3'd1;
  localparam logic [2:0] REG_STATUS       = 3'd2;
  localparam logic [2:0] REG_IRQ_STATUS   = 3'd3;
  localparam logic [2:0] REG_IRQ_ENABLE   = 3'd4;
  localparam logic [2:0] REG_JOB_COUNT    = 3'd5;
  localparam logic [2:0] REG_MISS_COUNT   = 3'd6;
  localparam logic [2:0] REG_REFILL_COUNT = 3'd7;

  localparam logic [2:0] CFG_FM_BASE_LO    = 3'd0;
  localparam logic [2:0] CFG_FM_BASE_HI    = 3'd1;
  localparam logic [2:0] CFG_HEAD_PITCH_LO = 3'd2;
  localparam logic [2:0] CFG_HEAD_PITCH_HI = 3'd3;
  localparam logic [2:0] CFG_ROW_PITCH     = 3'd4;
  localparam logic [2:0] CFG_WIDTH         = 3'd5;
  localparam logic [2:0] CFG_HEIGHT        = 3'd6;
  localparam logic [2:0] CFG_WIN_MARGIN    = 3'd7;

  // ---------------------------------------------------------------------------
  // Request from the bridge
  // ---------------------------------------------------------------------------

  logic xreq_sync;

  das_sync u_sync_xreq (
    .clk      (clk),
    .async_in (xreq),
    .sync_out (xreq_sync)
  );

  // The acknowledge follows the synchronized request and takes no core reset,
  // because the bridge is not reset with the core. A handshake in progress
  // then survives rst_n, and the response fields never change while xack is
  // high. xreq itself is reset with presetn, which settles xack within three
  // clk cycles. A request seen during the core reset is answered with an
  // error and not performed.
  logic xack_q;
  logic access;

  assign access = xreq_sync && !xack_q;

  always_ff @(posedge clk) begin
    xack_q <= xreq_sync;
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       aligned;
  logic       control_space;
  logic       config_space;
  logic [2:0] index;
  logic [1:0] level;

  assign aligned       = xreq_addr[1:0] == 2'b00;
  assign control_space = aligned && (xreq_addr[11:5] == 7'h00);
  assign config_space  = aligned && (xreq_addr[11:7] == 5'h02);
  assign index         = xreq_addr[4:2];
  assign level         = xreq_addr[6:5];

  logic [31:0] byte_mask;

  assign byte_mask = {{8{xreq_strb[3]}}, {8{xreq_strb[2]}}, {8{xreq_strb[1]}}, {8{xreq_strb[0]}}};

  // Configuration is locked while the block is enabled or busy
  logic config_locked;
  logic control_write;
  logic config_write;

  assign config_locked = cfg_enable || core_busy;
  assign control_write = access && xreq_write && control_space;
  assign config_write  = access && xreq_write && config_space && !config_locked;

  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;

  assign write_ctrl       = control_write && (index == REG_CTRL);
  assign write_irq_status = control_write && (index == REG_IRQ_STATUS);
  assign write_irq_enable = control_write && (index == REG_IRQ_ENABLE);

  // ---------------------------------------------------------------------------
  // Control and interrupt registers
  // ---------------------------------------------------------------------------

  logic       enable_q;
  logic [1:0] irq_status_q;
  logic [1:0] irq_enable_q;
  logic       irq_q;

  logic [1:0] irq_set;
  logic [1:0] irq_clear;

  assign irq_set   = {evt_desc_error, evt_axi_error};
  assign irq_clear = write_irq_status ? (xreq_wdata[1:0] & byte_mask[1:0]) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q     <= 1'b0;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      if (write_ctrl && xreq_strb[0]) begin
        enable_q <= xreq_wdata[0];
      end

      if (write_irq_enable && xreq_strb[0]) begin
        irq_enable_q <= xreq_wdata[1:0];
      end

      // An event in the same cycle as its clear wins
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;

      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign cfg_enable = enable_q;
  assign irq_core   = irq_q;

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [31:0] job_count_q;
  logic [31:0] miss_count_q;
  logic [31:0] refill_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count_q    <= '0;
      miss_count_q   <= '0;
      refill_count_q <= '0;
    end else begin
      if (evt_job_done) begin
        job_count_q <= job_count_q + 32'd1;
      end

      if (evt_miss) begin
        miss_count_q <= miss_count_q + 32'd1;
      end

      if (evt_refill) begin
        refill_count_q <= refill_count_q + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [25:0] fm_base_lo_q    [4];
  logic [7:0]  fm_base_hi_q    [4];
  logic [25:0] head_pitch_lo_q [4];
  logic [7:0]  head_pitch_hi_q [4];
  logic [25:0] row_pitch_q     [4];
  logic [13:0] width_q         [4];
  logic [13:0] height_q        [4];
  logic [2:0]  win_margin_q    [4];

  // Write data merged with the addressed register under the byte strobes
  logic [31:0] config_data;
  logic [31:0] merged;

  assign merged = (xreq_wdata & byte_mask) | (config_data & ~byte_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < 4; l++) begin
        fm_base_lo_q[l]    <= '0;
        fm_base_hi_q[l]    <= '0;
        head_pitch_lo_q[l] <= '0;
        head_pitch_hi_q[l] <= '0;
        row_pitch_q[l]     <= '0;
        width_q[l]         <= '0;
        height_q[l]        <= '0;
        win_margin_q[l]    <= '0;
      end
    end else if (config_write) begin
      unique case (index)
        CFG_FM_BASE_LO: begin
          fm_base_lo_q[level] <= merged[31:6];
        end
        CFG_FM_BASE_HI: begin
          fm_base_hi_q[level] <= merged[7:0];
        end
        CFG_HEAD_PITCH_LO: begin
          head_pitch_lo_q[level] <= merged[31:6];
        end
        CFG_HEAD_PITCH_HI: begin
          head_pitch_hi_q[level] <= merged[7:0];
        end
        CFG_ROW_PITCH: begin
          row_pitch_q[level] <= merged[31:6];
        end
        CFG_WIDTH: begin
          width_q[level] <= merged[13:0];
        end
        CFG_HEIGHT: begin
          height_q[level] <= merged[13:0];
        end
        CFG_WIN_MARGIN: begin
          win_margin_q[level] <= merged[2:0];
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_level
    assign cfg_fm_base[l]    = {fm_base_hi_q[l], fm_base_lo_q[l], 6'b0};
    assign cfg_head_pitch[l] = {head_pitch_hi_q[l], head_pitch_lo_q[l], 6'b0};
    assign cfg_row_pitch[l]  = {row_pitch_q[l], 6'b0};
    assign cfg_width[l]      = width_q[l];
    assign cfg_height[l]     = height_q[l];
    assign cfg_win_margin[l] = win_margin_q[l];
  end

  // ---------------------------------------------------------------------------
  // Read data and response
  // ---------------------------------------------------------------------------

  logic [31:0] control_data;

  always_comb begin
    unique case (index)
      REG_ID:           control_data = ID_VALUE;
      REG_CTRL:         control_data = {31'b0, enable_q};
      REG_STATUS:       control_data = {20'b0, 4'(LANES), 7'b0, core_busy};
      REG_IRQ_STATUS:   control_data = {30'b0, irq_status_q};
      REG_IRQ_ENABLE:   control_data = {30'b0, irq_enable_q};
      REG_JOB_COUNT:    control_data = job_count_q;
      REG_MISS_COUNT:   control_data = miss_count_q;
      REG_REFILL_COUNT: control_data = refill_count_q;
      default:          control_data = '0;
    endcase
  end

  always_comb begin
    unique case (index)
      CFG_FM_BASE_LO:    config_data = {fm_base_lo_q[level], 6'b0};
      CFG_FM_BASE_HI:    config_data = {24'b0, fm_base_hi_q[level]};
      CFG_HEAD_PITCH_LO: config_data = {head_pitch_lo_q[level], 6'b0};
      CFG_HEAD_PITCH_HI: config_data = {24'b0, head_pitch_hi_q[level]};
      CFG_ROW_PITCH:     config_data = {row_pitch_q[level], 6'b0};
      CFG_WIDTH:         config_data = {18'b0, width_q[level]};
      CFG_HEIGHT:        config_data = {18'b0, height_q[level]};
      CFG_WIN_MARGIN:    config_data = {29'b0, win_margin_q[level]};
      default:           config_data = '0;
    endcase
  end

  // Writes to ID, STATUS and the counters are refused
  logic control_writable;
  logic access_error;

  assign control_writable = (index == REG_CTRL) || (index == REG_IRQ_STATUS) || (index == REG_IRQ_ENABLE);

  always_comb begin
    if (control_space) begin
      access_error = xreq_write && !control_writable;
    end else if (config_space) begin
      access_error = xreq_write && config_locked;
    end else begin
      access_error = 1'b1;
    end
  end

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (!xreq_write && control_space) begin
      read_data = control_data;
    end else if (!xreq_write && config_space) begin
      read_data = config_data;
    end
  end

  logic [31:0] rdata_q;
  logic        error_q;

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_q <= rst ? '0 : read_data;
      error_q <= rst | access_error;
    end
  end

  assign xack       = xack_q;
  assign xack_rdata = rdata_q;
  assign xack_error = error_q;

endmodule
