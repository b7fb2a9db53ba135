// =============================================================================
// das_prefetch.sv    AXI4 read master and window fill
// =============================================================================

module das_prefetch
  import das_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_pf,
  input  logic                   rst,
  input  logic [39:0]            cfg_fm_base    [4],
  input  logic [39:0]            cfg_head_pitch [4],
  input  logic [31:0]            cfg_row_pitch  [4],
  input  logic [13:0]            cfg_width      [4],
  input  logic [13:0]            cfg_height     [4],
  input  logic [2:0]             cfg_win_margin [4],
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic                   fill_buffer,
  input  logic [2:0]             fill_head,
  input  logic [12:0]            fill_tile_x,
  input  logic [12:0]            fill_tile_y,
  output logic [1:0]             fill_done,
  input  logic                   refill_valid,
  output logic                   refill_ready,
  input  logic                   refill_buffer,
  input  logic [1:0]             refill_level,
  input  logic [ORIGIN_BITS-1:0] refill_origin_x,
  input  logic [ORIGIN_BITS-1:0] refill_origin_y,
  output logic                   refill_done,
  output logic [ORIGIN_BITS-1:0] origin_x [2][4],
  output logic [ORIGIN_BITS-1:0] origin_y [2][4],
  output logic [3:0]             wr_enable,
  output logic [3:0]             wr_buffer,
  output logic [7:0]             wr_addr [4],
  output logic [127:0]           wr_data [4],
  output logic [39:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic [3:0]             axi_arid,
  output logic [3:0]             axi_arcache,
  output logic [2:0]             axi_arprot,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  input  logic [255:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,
  input  logic [3:0]             axi_rid,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  output logic                   pf_busy,
  output logic                   evt_refill,
  output logic                   evt_axi_error
);

  // ---------------------------------------------------------------------------
  // Requests and window origins
  // ---------------------------------------------------------------------------

  // One request waits here until the walker takes it. The walker runs on the
  // gated clock, so it acknowledges by toggling its own flip-flop rather than
  // by a pulse that a closed gate could drop.
  logic       request_toggle_q;
  logic       taken_toggle;
  logic       request_pending;
  logic       request_refill_q;
  logic       request_buffer_q;
  logic [2:0] request_head_q;
  logic [1:0] request_level_q;
  logic [2:0] buffer_head_q [2];
  logic       fill_accept;
  logic       refill_accept;

  assign request_pending = request_toggle_q ^ taken_toggle;

  // A refill is taken ahead of a fill offered in the same cycle, because the
  // miss service is stalled until it completes.
  assign refill_ready  = !request_pending;
  assign fill_ready    = !request_pending && !refill_valid;
  assign refill_accept = refill_valid && refill_ready;
  assign fill_accept   = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_toggle_q <= 1'b0;
    end else if (fill_accept || refill_accept) begin
      request_toggle_q <= ~request_toggle_q;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_accept) begin
      request_refill_q <= 1'b1;
      request_buffer_q <= refill_buffer;
      request_head_q   <= buffer_head_q[refill_buffer];
      request_level_q  <= refill_level;
    end else if (fill_accept) begin
      request_refill_q <= 1'b0;
      request_buffer_q <= fill_buffer;
      request_head_q   <= fill_head;
      request_level_q  <= 2'd0;
      buffer_head_q[fill_buffer] <= fill_head;
    end
  end

  // Origins
  for (genvar level = 0; level < 4; level++) begin : g_origin
    logic [15:0] fill_origin_x;
    logic [15:0] fill_origin_y;

    assign fill_origin_x = ({3'd0, fill_tile_x} >> level) - {13'd0, cfg_win_margin[level]};
    assign fill_origin_y = ({3'd0, fill_tile_y} >> level) - {13'd0, cfg_win_margin[level]};

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      always_ff @(posedge clk) begin
        if (rst) begin
          origin_x[buffer][level] <= '0;
          origin_y[buffer][level] <= '0;
        end else if (refill_accept && refill_buffer == 1'(buffer) && refill_level == 2'(level)) begin
          origin_x[buffer][level] <= refill_origin_x;
          origin_y[buffer][level] <= refill_origin_y;
        end else if (fill_accept && fill_buffer == 1'(buffer)) begin
          origin_x[buffer][level] <= fill_origin_x;
          origin_y[buffer][level] <= fill_origin_y;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Walker and write side, on the gated clock
  // ---------------------------------------------------------------------------

  logic        row_push;
  logic        row_space;
  logic        row_buffer;
  logic [1:0]  row_level;
  logic [2:0]  row_index;
  logic [3:0]  row_read_first;
  logic [3:0]  row_read_end;
  logic        row_last;
  logic        row_refill;
  logic        burst_valid;
  logic        burst_accept;
  logic [39:0] burst_address;
  logic [4:0]  burst_beats;
  logic        walk_busy;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_error;
  logic         beat_pop;
  logic         done;
  logic         done_refill;
  logic         done_buffer;
  logic         stage_busy;

  das_pf_walk u_walk (
    .clk             (clk_pf),
    .rst             (rst),
    .cfg_fm_base     (cfg_fm_base),
    .cfg_head_pitch  (cfg_head_pitch),
    .cfg_row_pitch   (cfg_row_pitch),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .request_pending (request_pending),
    .request_refill  (request_refill_q),
    .request_buffer  (request_buffer_q),
    .request_head    (request_head_q),
    .request_level   (request_level_q),
    .taken_toggle    (taken_toggle),
    .row_push        (row_push),
    .row_space       (row_space),
    .row_buffer      (row_buffer),
    .row_level       (row_level),
    .row_index       (row_index),
    .row_read_first  (row_read_first),
    .row_read_end    (row_read_end),
    .row_last        (row_last),
    .row_refill      (row_refill),
    .burst_valid     (burst_valid),
    .burst_accept    (burst_accept),
    .burst_address   (burst_address),
    .burst_beats     (burst_beats),
    .busy            (walk_busy)
  );

  das_pf_stage u_stage (
    .clk            (clk_pf),
    .rst            (rst),
    .row_push       (row_push),
    .row_space      (row_space),
    .row_buffer     (row_buffer),
    .row_level      (row_level),
    .row_index      (row_index),
    .row_read_first (row_read_first),
    .row_read_end   (row_read_end),
    .row_last       (row_last),
    .row_refill     (row_refill),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_error     (beat_error),
    .beat_pop       (beat_pop),
    .wr_enable      (wr_enable),
    .wr_buffer      (wr_buffer),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .done           (done),
    .done_refill    (done_refill),
    .done_buffer    (done_buffer),
    .busy           (stage_busy)
  );

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  // The feature memory registers each bank write, so the last word reaches
  // its macro one cycle after the stage reports it.
  logic written_q;
  logic written_refill_q;
  logic written_buffer_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= 1'b0;
    end else begin
      written_q <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      written_refill_q <= done_refill;
      written_buffer_q <= done_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done   <= 2'b00;
      refill_done <= 1'b0;
      evt_refill  <= 1'b0;
    end else begin
      refill_done <= written_q && written_refill_q;
      evt_refill  <= written_q && written_refill_q;
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (fill_accept && fill_buffer == 1'(buffer)) begin
          fill_done[buffer] <= 1'b0;
        end else if (written_q && !written_refill_q && written_buffer_q == 1'(buffer)) begin
          fill_done[buffer] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding bursts and beats
  // ---------------------------------------------------------------------------

  // Counted from the walker's request to the beat's arrival, so the bursts
  // waiting for the AR channel are included. Free beats are counted rather
  // than outstanding ones to keep the adder off the request path.
  logic [5:0] bursts_out_q;
  logic [8:0] beats_free_q;
  logic       read_accept;
  logic       pre_valid_q;

  assign read_accept  = axi_rvalid && axi_rready;
  assign burst_accept = burst_valid && !pre_valid_q && (bursts_out_q != 6'(MAX_BURSTS)) &&
                        ({4'd0, burst_beats} <= beats_free_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      bursts_out_q <= '0;
      beats_free_q <= 9'(MAX_BEATS_OUT);
    end else begin
      bursts_out_q <= bursts_out_q + {5'd0, burst_accept} - {5'd0, read_accept && axi_rlast};
      beats_free_q <= beats_free_q - (burst_accept ? {4'd0, burst_beats} : 9'd0) + {8'd0, read_accept};
    end
  end

  // ---------------------------------------------------------------------------
  // AR channel
  // ---------------------------------------------------------------------------

  // axi_arready loads the port registers in the cycle it is seen, and goes no
  // further than the valid flag of the register in front of them.
  logic [39:0] pre_address_q;
  logic [3:0]  pre_length_q;
  logic        ar_valid_q;
  logic [39:0] ar_address_q;
  logic [3:0]  ar_length_q;
  logic        ar_load;

  assign ar_load = !ar_valid_q || axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_valid_q <= 1'b0;
      ar_valid_q  <= 1'b0;
    end else begin
      if (burst_accept) begin
        pre_valid_q <= 1'b1;
      end else if (ar_load) begin
        pre_valid_q <= 1'b0;
      end
      if (ar_load) begin
        ar_valid_q <= pre_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_accept) begin
      pre_address_q <= burst_address;
      pre_length_q  <= 4'(burst_beats - 5'd1);
    end
    if (ar_load) begin
      ar_address_q <= pre_address_q;
      ar_length_q  <= pre_length_q;
    end
  end

  assign axi_arvalid = ar_valid_q && !rst;
  assign axi_araddr  = ar_address_q;
  assign axi_arlen   = {4'd0, ar_length_q};
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arid    = 4'd0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'b000;

  // ---------------------------------------------------------------------------
  // R channel, two-entry skid buffer behind a registered ready
  // ---------------------------------------------------------------------------

  // rready is registered, so the buffer takes the beat that arrives in the
  // cycle after it fills. Error beats keep their flag and are zeroed at the
  // bank write. The single ID makes rid redundant.
  logic [255:0] skid_data_q  [2];
  logic         skid_error_q [2];
  logic         skid_write_q;
  logic         skid_read_q;
  logic [1:0]   skid_count_q;
  logic [1:0]   skid_count_next;
  logic         rready_q;

  assign skid_count_next = skid_count_q + {1'b0, read_accept} - {1'b0, beat_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_q  <= 1'b0;
      skid_read_q   <= 1'b0;
      skid_count_q  <= 2'd0;
      rready_q      <= 1'b0;
      evt_axi_error <= 1'b0;
    end else begin
      if (read_accept) begin
        skid_write_q <= ~skid_write_q;
      end
      if (beat_pop) begin
        skid_read_q <= ~skid_read_q;
      end
      skid_count_q  <= skid_count_next;
      rready_q      <= (skid_count_next < 2'd2);
      evt_axi_error <= read_accept && axi_rresp[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      skid_data_q[skid_write_q]  <= axi_rdata;
      skid_error_q[skid_write_q] <= axi_rresp[1];
    end
  end

  assign axi_rready = rready_q && !rst;
  assign beat_valid = (skid_count_q != 2'd0);
  assign beat_data  = skid_data_q[skid_read_q];
  assign beat_error = skid_error_q[skid_read_q];

  // ---------------------------------------------------------------------------
  // Clock request
  // ---------------------------------------------------------------------------

  assign pf_busy = request_pending || walk_busy || stage_busy || pre_valid_q || ar_valid_q ||
                   (bursts_out_q != 6'd0) || (skid_count_q != 2'd0);

endmodule
