// =============================================================================
// das_sched.sv    Tile scheduler, descriptor list and job issue
// =============================================================================

module das_sched
  import das_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_sched,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   cfg_enable,
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [63:0]            desc_data,
  output logic                   s1_valid,
  output logic                   s1_header,
  output logic [CYCLE_BITS-1:0]  s1_cycle,
  output logic [3:0]             s1_point,
  output logic                   s1_first_point,
  output logic                   s1_last_point,
  output logic                   s1_buffer,
  output logic [2:0]             s1_head,
  output logic [63:0]            s1_list_data,
  input  logic                   miss,
  input  logic [1:0]             miss_level,
  input  logic [ORIGIN_BITS-1:0] miss_floor_x,
  input  logic [ORIGIN_BITS-1:0] miss_floor_y,
  input  logic                   hit_last_point,
  output logic                   fill_valid,
  input  logic                   fill_ready,
  output logic                   fill_buffer,
  output logic [2:0]             fill_head,
  output logic [12:0]            fill_tile_x,
  output logic [12:0]            fill_tile_y,
  input  logic [1:0]             fill_done,
  output logic                   refill_valid,
  input  logic                   refill_ready,
  output logic                   refill_buffer,
  output logic [1:0]             refill_level,
  output logic [ORIGIN_BITS-1:0] refill_origin_x,
  output logic [ORIGIN_BITS-1:0] refill_origin_y,
  input  logic                   refill_done,
  input  logic                   beat_pop,
  output logic                   sched_busy,
  output logic                   issue_ahead,
  output logic                   core_busy,
  output logic                   evt_job_done,
  output logic                   evt_miss,
  output logic                   evt_desc_error
);

  // ---------------------------------------------------------------------------
  // Constants and types
  // ---------------------------------------------------------------------------

  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE   = CYCLE_BITS'(CYCLES_PER_PT - 1);
  localparam logic [3:0]            LAST_POINT   = 4'(POINTS_PER_JOB - 1);
  localparam logic [3:0]            JOB_CREDITS  = 4'd4;
  localparam logic [3:0]            ALL_CREDITS  = 4'(OUT_BEATS);
  localparam logic [4:0]            RELEASE_LAST = 5'(RELEASE_DELAY - 1);
  localparam logic [ORIGIN_BITS-1:0] REFILL_MARGIN = ORIGIN_BITS'(3);

  typedef enum logic [1:0] {
    RX_SYNC,
    RX_GROUP,
    RX_QUERY,
    RX_POINT
  } rx_state_t;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_PASS,
    MODE_SERVICE
  } mode_t;

  typedef enum logic [1:0] {
    SERVICE_RUN,
    SERVICE_DRAIN,
    SERVICE_REFILL,
    SERVICE_WAIT
  } service_t;

  // First list address of a slot (17 entries per slot)
  function automatic logic [7:0] slot_base(input logic [3:0] slot);
    return {slot, 4'b0000} + {4'b0000, slot};
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Descriptor input
  logic [63:0]     skid_data [2];
  logic [1:0]      skid_count;
  logic [1:0]      skid_count_next;
  logic            skid_head;
  logic            ready_q;
  logic            desc_push;
  logic            desc_pop;
  logic [63:0]     beat;
  logic            beat_valid;
  logic            beat_group;
  logic            beat_query;
  logic            beat_point;
  logic [3:0]      beat_queries;
  logic            beat_index_ok;

  // Parser
  rx_state_t       rx_state;
  rx_state_t       rx_state_next;
  logic [3:0]      rx_index;
  logic [3:0]      rx_slot;
  logic [7:0]      rx_addr;
  logic            rx_entry;
  logic            new_entry;
  logic            stop_q;
  logic            stopping;
  logic            accept_group;
  logic            accept_query;
  logic            accept_point;
  logic            query_complete;
  logic            drop_query;
  logic            close_group;
  logic            format_error;

  // Slots
  logic [SLOTS-1:0] slot_busy;
  logic             slot_available;
  logic [3:0]       free_slot;

  // Group table, one entry per buffer
  logic            entry_valid     [2];
  logic [2:0]      entry_head      [2];
  logic [12:0]     entry_tile_x    [2];
  logic [12:0]     entry_tile_y    [2];
  logic [3:0]      entry_count     [2];
  logic [3:0]      entry_jobs      [2];
  logic            entry_closed    [2];
  logic            entry_fill_sent [2];
  logic            entry_fill_low  [2];
  logic            entry_release   [2];
  logic [1:0]      entry_filled;
  logic [1:0]      entry_drained;
  logic            fill_entry;

  // Job order and miss queue
  logic            order_push;
  logic            order_pop;
  logic [3:0]      order_head;
  logic            order_empty;
  logic            order_full;
  logic            missq_push;
  logic            missq_pop;
  logic [3:0]      missq_head;
  logic            missq_empty;
  logic            missq_full;

  // Issue control
  mode_t           mode;
  mode_t           mode_next;
  logic            active;
  logic            active_next;
  logic [3:0]      popped;
  logic [3:0]      popped_next;
  service_t        service;
  logic            current_valid;
  logic [3:0]      current_slot;
  logic [3:0]      current_point;
  logic [CYCLE_BITS-1:0] current_cycle;
  logic [7:0]      current_addr;
  logic            header_valid;
  logic [3:0]      header_slot;
  logic [3:0]      credits;
  logic            settled;
  logic            pass_complete;
  logic            group_end;
  logic            to_service;
  logic            start_group;
  logic            successor_valid;
  logic [3:0]      successor_slot;
  logic            lookahead_valid;
  logic [3:0]      lookahead_slot;
  logic            issue_token;
  logic            start_job;
  logic            read_header;
  logic [3:0]      read_header_slot;
  logic            token_last;

  // Token pipeline, stages 0 to 4
  logic            s0_valid;
  logic [3:0]      s0_slot;
  logic [3:0]      s0_point;
  logic [CYCLE_BITS-1:0] s0_cycle;
  logic            s0_buffer;
  logic [2:0]      s0_head;
  logic [7:0]      s0_addr;
  logic            h0_valid;
  logic [7:0]      h0_addr;
  logic [3:0]      s1_slot;
  logic            s2_valid;
  logic [3:0]      s2_slot;
  logic [3:0]      s2_point;
  logic            s2_buffer;
  logic            s3_valid;
  logic [3:0]      s3_slot;
  logic [3:0]      s3_point;
  logic            s3_buffer;
  logic            s4_valid;
  logic            s4_buffer;
  logic            tokens_busy;

  // List port
  logic            list_read;
  logic            list_write_free;
  logic            list_ce;
  logic            list_we;
  logic [7:0]      list_addr;

  // Slot release
  logic            release_active;
  logic [4:0]      release_count;
  logic [3:0]      release_slot;
  logic            release_now;

  // Results
  logic [1:0]      beat_number;

  // ===========================================================================
  // Descriptor input
  // ===========================================================================

  // The skid buffer takes the beat that arrives in the cycle ready falls.
  // Ready stays low while a stop is pending, even if ENABLE is set again.
  assign desc_ready = ready_q & cfg_enable & ~stop_q & ~rst;
  assign desc_push  = desc_valid & desc_ready;
  assign beat       = skid_data[skid_head];
  assign beat_valid = (skid_count != 2'd0);

  assign skid_count_next = skid_count + {1'b0, desc_push} - {1'b0, desc_pop};

  always_ff @(posedge clk) begin
    if (desc_push) begin
      skid_data[skid_head ^ (skid_count != 2'd0)] <= desc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_head  <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_head  <= skid_head ^ desc_pop;
      ready_q    <= (skid_count_next != 2'd2);
    end
  end

  // Beat decode
  assign beat_group    = beat_valid && (beat[63:62] == BEAT_GROUP);
  assign beat_query    = beat_valid && (beat[63:62] == BEAT_QUERY);
  assign beat_point    = beat_valid && (beat[63:62] == BEAT_POINT);
  assign beat_queries  = beat[7:4];
  assign beat_index_ok = (beat[51:48] == rx_index);

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------

  // Clearing ENABLE requests a stop (interface specification, section 2.3).
  // The beats already in the skid buffer are parsed as usual; once it is
  // empty, an open group is closed as on a format error, without DESC_ERROR,
  // a partial query is dropped and the parser is left unaligned. The request
  // is held in stop_q while beats remain, so a rise of ENABLE before then
  // neither reopens the input nor realigns the beats accepted before it.
  assign stopping = stop_q | ~cfg_enable;

  // A group header that ends a group early is not consumed here; the parser
  // moves to RX_GROUP and takes it as a new group in a later cycle.
  always_comb begin
    rx_state_next  = rx_state;
    desc_pop       = 1'b0;
    accept_group   = 1'b0;
    accept_query   = 1'b0;
    accept_point   = 1'b0;
    query_complete = 1'b0;
    drop_query     = 1'b0;
    close_group    = 1'b0;
    format_error   = 1'b0;

    if (!beat_valid) begin
      if (stopping) begin
        rx_state_next = RX_SYNC;
        if (rx_state == RX_QUERY || rx_state == RX_POINT) begin
          close_group = 1'b1;
          drop_query  = (rx_state == RX_POINT);
        end
      end
    end else begin
      case (rx_state)
        RX_SYNC,
        RX_GROUP: begin
          if (beat_group && beat_queries != 4'd0) begin
            if (!entry_valid[new_entry]) begin
              accept_group  = 1'b1;
              desc_pop      = 1'b1;
              rx_state_next = RX_QUERY;
            end
          end else begin
            format_error  = 1'b1;
            desc_pop      = 1'b1;
            rx_state_next = RX_SYNC;
          end
        end

        RX_QUERY: begin
          if (beat_query) begin
            if (slot_available && list_write_free) begin
              accept_query  = 1'b1;
              desc_pop      = 1'b1;
              rx_state_next = RX_POINT;
            end
          end else if (beat_group) begin
            format_error  = 1'b1;
            close_group   = 1'b1;
            rx_state_next = RX_GROUP;
          end else begin
            format_error  = 1'b1;
            close_group   = 1'b1;
            desc_pop      = 1'b1;
            rx_state_next = RX_SYNC;
          end
        end

        RX_POINT: begin
          if (beat_point && beat_index_ok) begin
            if (list_write_free) begin
              accept_point = 1'b1;
              desc_pop     = 1'b1;
              if (rx_index == LAST_POINT) begin
                query_complete = 1'b1;
                if (entry_jobs[rx_entry] + 4'd1 == entry_count[rx_entry]) begin
                  rx_state_next = RX_GROUP;
                end else begin
                  rx_state_next = RX_QUERY;
                end
              end
            end
          end else if (beat_group) begin
            format_error  = 1'b1;
            drop_query    = 1'b1;
            close_group   = 1'b1;
            rx_state_next = RX_GROUP;
          end else begin
            format_error  = 1'b1;
            drop_query    = 1'b1;
            close_group   = 1'b1;
            desc_pop      = 1'b1;
            rx_state_next = RX_SYNC;
          end
        end

        default: begin
          rx_state_next = RX_SYNC;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_state  <= RX_SYNC;
      rx_index  <= 4'd0;
      rx_slot   <= 4'd0;
      rx_addr   <= 8'd0;
      rx_entry  <= 1'b0;
      new_entry <= 1'b0;
      stop_q    <= 1'b0;
    end else begin
      rx_state <= rx_state_next;
      stop_q   <= stopping & beat_valid;
      if (accept_group) begin
        rx_entry  <= new_entry;
        new_entry <= ~new_entry;
      end
      if (accept_query) begin
        rx_slot  <= free_slot;
        rx_addr  <= slot_base(free_slot) + 8'd1;
        rx_index <= 4'd0;
      end
      if (accept_point) begin
        rx_addr  <= rx_addr + 8'd1;
        rx_index <= rx_index + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot allocation and release
  // ---------------------------------------------------------------------------

  always_comb begin
    slot_available = 1'b0;
    free_slot      = 4'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        slot_available = 1'b1;
        free_slot      = 4'(slot);
      end
    end
  end

  // Two last-point hits are at least one job apart, so one timer serves
  assign release_now = release_active && (release_count == 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_active <= 1'b0;
      release_count  <= 5'd0;
      release_slot   <= 4'd0;
    end else if (hit_last_point) begin
      release_active <= 1'b1;
      release_count  <= RELEASE_LAST;
      release_slot   <= s3_slot;
    end else if (release_active) begin
      release_active <= (release_count != 5'd0);
      release_count  <= release_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (accept_query && free_slot == 4'(slot)) begin
          slot_busy[slot] <= 1'b1;
        end else if (drop_query && rx_slot == 4'(slot)) begin
          slot_busy[slot] <= 1'b0;
        end else if (release_now && release_slot == 4'(slot)) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Group table and fills
  // ===========================================================================

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_filled[e]  = entry_valid[e] && !entry_release[e] && entry_fill_sent[e] && entry_fill_low[e]
                              && fill_done[e];
    assign entry_drained[e] = !((s0_valid && s0_buffer == 1'(e)) || (s1_valid && s1_buffer == 1'(e))
                              || (s2_valid && s2_buffer == 1'(e)) || (s3_valid && s3_buffer == 1'(e))
                              || (s4_valid && s4_buffer == 1'(e)));
  end

  // fill_done of the previous fill can still be high when a request is taken,
  // so an entry counts as filled only after fill_done was seen low.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 2; e++) begin
        entry_valid[e]     <= 1'b0;
        entry_count[e]     <= 4'd0;
        entry_jobs[e]      <= 4'd0;
        entry_closed[e]    <= 1'b0;
        entry_fill_sent[e] <= 1'b0;
        entry_fill_low[e]  <= 1'b0;
        entry_release[e]   <= 1'b0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (accept_group && new_entry == 1'(e)) begin
          entry_valid[e]     <= 1'b1;
          entry_count[e]     <= beat_queries;
          entry_jobs[e]      <= 4'd0;
          entry_closed[e]    <= 1'b0;
          entry_fill_sent[e] <= 1'b0;
          entry_fill_low[e]  <= 1'b0;
          entry_release[e]   <= 1'b0;
        end else begin
          if (query_complete && rx_entry == 1'(e)) begin
            entry_jobs[e] <= entry_jobs[e] + 4'd1;
            if (entry_jobs[e] + 4'd1 == entry_count[e]) begin
              entry_closed[e] <= 1'b1;
            end
          end
          if (close_group && rx_entry == 1'(e)) begin
            entry_closed[e] <= 1'b1;
          end
          if (fill_valid && fill_ready && fill_buffer == 1'(e)) begin
            entry_fill_sent[e] <= 1'b1;
          end
          if (entry_fill_sent[e] && !fill_done[e]) begin
            entry_fill_low[e] <= 1'b1;
          end
          if (group_end && active == 1'(e)) begin
            entry_release[e] <= 1'b1;
          end
          if (entry_release[e] && entry_drained[e]) begin
            entry_valid[e]   <= 1'b0;
            entry_release[e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_group) begin
      entry_head[new_entry]   <= beat[2:0];
      entry_tile_x[new_entry] <= beat[20:8];
      entry_tile_y[new_entry] <= beat[33:21];
    end
  end

  // Fill requests in group order
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_entry <= 1'b0;
    end else if (fill_valid) begin
      if (fill_ready) begin
        fill_valid <= 1'b0;
        fill_entry <= ~fill_entry;
      end
    end else if (entry_valid[fill_entry] && !entry_fill_sent[fill_entry] && !entry_release[fill_entry]) begin
      fill_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!fill_valid) begin
      fill_buffer <= fill_entry;
      fill_head   <= entry_head[fill_entry];
      fill_tile_x <= entry_tile_x[fill_entry];
      fill_tile_y <= entry_tile_y[fill_entry];
    end
  end

  // ===========================================================================
  // Job order and miss queue
  // ===========================================================================

  assign order_push = query_complete;

  // The queues pop one cycle after a job starts, which keeps their pointers
  // off the issue decision. Jobs start at least four cycles apart, and no
  // head or empty flag is used while the job that just started is current.
  logic order_pop_q;
  logic missq_pop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_pop_q <= 1'b0;
      missq_pop_q <= 1'b0;
    end else begin
      order_pop_q <= order_pop;
      missq_pop_q <= missq_pop;
    end
  end

  das_missq u_order (
    .clk       (clk),
    .rst       (rst),
    .push      (order_push),
    .push_slot (rx_slot),
    .pop       (order_pop_q),
    .head_slot (order_head),
    .empty     (order_empty),
    .full      (order_full)
  );

  das_missq u_missq (
    .clk       (clk),
    .rst       (rst),
    .push      (missq_push),
    .push_slot (s3_slot),
    .pop       (missq_pop_q),
    .head_slot (missq_head),
    .empty     (missq_empty),
    .full      (missq_full)
  );

  // ===========================================================================
  // Issue control
  // ===========================================================================

  assign tokens_busy   = s0_valid || s1_valid || s2_valid || s3_valid || s4_valid;

  // Pass and service ends, group switch. A job's last point is at least in
  // stage 3 once its last token has issued, because a point takes at least
  // four cycles, so no hit check of the job is outstanding without a freeze.
  assign settled       = !current_valid && !miss && service == SERVICE_RUN;
  assign pass_complete = (mode == MODE_PASS) && entry_closed[active] && popped == entry_jobs[active];
  assign to_service    = settled && pass_complete && !missq_empty;
  assign group_end     = settled && missq_empty && (pass_complete || mode == MODE_SERVICE);
  assign active_next   = group_end ? ~active : active;
  assign start_group   = (mode == MODE_IDLE || group_end) && entry_filled[active_next];

  always_comb begin
    if (start_group) begin
      mode_next = MODE_PASS;
    end else if (mode == MODE_IDLE || group_end) begin
      mode_next = MODE_IDLE;
    end else if (to_service) begin
      mode_next = MODE_SERVICE;
    end else begin
      mode_next = mode;
    end
  end

  // Next job to start, and the header to read with the last token of a job.
  // A header read on a guess is dropped by the freeze or read again.
  always_comb begin
    successor_valid = 1'b0;
    successor_slot  = order_head;
    if (mode_next == MODE_PASS) begin
      successor_valid = (group_end || mode == MODE_IDLE) ? (entry_jobs[active_next] != 4'd0)
                                                         : (popped != entry_jobs[active]);
    end else if (mode_next == MODE_SERVICE) begin
      successor_valid = !missq_empty;
      successor_slot  = missq_head;
    end

    lookahead_valid = 1'b0;
    lookahead_slot  = order_head;
    if (mode == MODE_PASS && popped != entry_jobs[active]) begin
      lookahead_valid = 1'b1;
    end else if ((mode == MODE_PASS && entry_closed[active]) || mode == MODE_SERVICE) begin
      if (!missq_empty) begin
        lookahead_valid = 1'b1;
        lookahead_slot  = missq_head;
      end else begin
        lookahead_valid = !order_empty;
      end
    end
  end

  assign token_last = (current_point == LAST_POINT) && (current_cycle == LAST_CYCLE);

  // Nothing issues in the cycle that leaves MODE_IDLE, because the gate
  // request for clk_sched could not have been raised a cycle ahead of it.
  always_comb begin
    issue_token      = 1'b0;
    start_job        = 1'b0;
    read_header      = 1'b0;
    read_header_slot = successor_slot;
    if (!miss && mode != MODE_IDLE && mode_next != MODE_IDLE && service == SERVICE_RUN) begin
      if (current_valid) begin
        issue_token = 1'b1;
        if (token_last && lookahead_valid) begin
          read_header      = 1'b1;
          read_header_slot = lookahead_slot;
        end
      end else if (successor_valid) begin
        if (!header_valid || header_slot != successor_slot) begin
          read_header = 1'b1;
        end else if (credits >= JOB_CREDITS) begin
          issue_token = 1'b1;
          start_job   = 1'b1;
        end
      end
    end
  end

  assign order_pop  = start_job && mode_next == MODE_PASS;
  assign missq_pop  = start_job && mode_next == MODE_SERVICE;
  assign missq_push = miss && mode == MODE_PASS;

  assign popped_next = ((mode == MODE_IDLE || group_end) ? 4'd0 : popped) + {3'd0, order_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      mode    <= MODE_IDLE;
      active  <= 1'b0;
      popped  <= 4'd0;
      credits <= ALL_CREDITS;
    end else begin
      mode    <= mode_next;
      active  <= active_next;
      popped  <= popped_next;
      credits <= credits + {3'd0, beat_pop}
                 - (start_job ? JOB_CREDITS : 4'd0)
                 + (missq_push ? JOB_CREDITS : 4'd0);
    end
  end

  // Current job. In the freeze cycle a pass job is dropped and a service job
  // goes back to its missed point.
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_slot  <= 4'd0;
      current_point <= 4'd0;
      current_cycle <= '0;
      current_addr  <= 8'd0;
    end else if (miss) begin
      current_valid <= (mode == MODE_SERVICE);
      current_slot  <= s3_slot;
      current_point <= s3_point;
      current_cycle <= '0;
      current_addr  <= slot_base(s3_slot) + 8'd1 + {4'd0, s3_point};
    end else if (start_job) begin
      current_valid <= 1'b1;
      current_slot  <= successor_slot;
      current_point <= 4'd0;
      current_cycle <= CYCLE_BITS'(1);
      current_addr  <= slot_base(successor_slot) + 8'd1;
    end else if (issue_token) begin
      if (current_cycle == LAST_CYCLE) begin
        current_valid <= (current_point != LAST_POINT);
        current_point <= current_point + 4'd1;
        current_cycle <= '0;
        current_addr  <= current_addr + 8'd1;
      end else begin
        current_cycle <= current_cycle + 1'b1;
      end
    end
  end

  // Header held by the weight unit. A header read still in stages 0..1 at a
  // freeze is dropped, so the missed job's header stays. The record is
  // cleared when its slot is released, because the slot can then be given to
  // a new query whose header sits at the same list address.
  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
      header_slot  <= 4'd0;
    end else if (miss) begin
      header_valid <= 1'b1;
      header_slot  <= s3_slot;
    end else if (read_header) begin
      header_valid <= 1'b1;
      header_slot  <= read_header_slot;
    end else if (release_now && release_slot == header_slot) begin
      header_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Miss service: drain, refill, resume
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      service      <= SERVICE_RUN;
      refill_valid <= 1'b0;
    end else begin
      case (service)
        SERVICE_RUN: begin
          if (miss && mode == MODE_SERVICE) begin
            service <= SERVICE_DRAIN;
          end
        end
        SERVICE_DRAIN: begin
          if (!tokens_busy) begin
            refill_valid <= 1'b1;
            service      <= SERVICE_REFILL;
          end
        end
        SERVICE_REFILL: begin
          if (refill_ready) begin
            refill_valid <= 1'b0;
            service      <= SERVICE_WAIT;
          end
        end
        SERVICE_WAIT: begin
          if (refill_done) begin
            service <= SERVICE_RUN;
          end
        end
        default: begin
          service <= SERVICE_RUN;
        end
      endcase
    end
  end

  // Refill window centred on the missed point
  always_ff @(posedge clk) begin
    if (miss) begin
      refill_buffer   <= active;
      refill_level    <= miss_level;
      refill_origin_x <= miss_floor_x - REFILL_MARGIN;
      refill_origin_y <= miss_floor_y - REFILL_MARGIN;
    end
  end

  // ===========================================================================
  // Token pipeline
  // ===========================================================================

  // Stage 0 presents the list address of a point's first token or of a header
  always_ff @(posedge clk_sched) begin
    if (rst) begin
      s0_valid <= 1'b0;
      h0_valid <= 1'b0;
    end else begin
      s0_valid <= issue_token;
      h0_valid <= read_header;
    end
  end

  always_ff @(posedge clk_sched) begin
    if (issue_token) begin
      s0_slot   <= start_job ? successor_slot : current_slot;
      s0_point  <= start_job ? 4'd0 : current_point;
      s0_cycle  <= start_job ? '0 : current_cycle;
      s0_addr   <= start_job ? slot_base(successor_slot) + 8'd1 : current_addr;
      s0_buffer <= active_next;
      s0_head   <= entry_head[active_next];
    end
    if (read_header) begin
      h0_addr <= slot_base(read_header_slot);
    end
  end

  // Stages 1 and 2 are cleared in the freeze cycle, 3 is killed there too
  always_ff @(posedge clk_sched) begin
    if (rst) begin
      s1_valid  <= 1'b0;
      s1_header <= 1'b0;
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
      s4_valid  <= 1'b0;
    end else if (miss) begin
      s1_valid  <= 1'b0;
      s1_header <= 1'b0;
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
    end else begin
      s1_valid  <= s0_valid;
      s1_header <= h0_valid;
      s2_valid  <= s1_valid;
      s3_valid  <= s2_valid;
      s4_valid  <= s3_valid;
    end
  end

  always_ff @(posedge clk_sched) begin
    if (!miss) begin
      s1_slot        <= s0_slot;
      s1_point       <= s0_point;
      s1_cycle       <= s0_cycle;
      s1_first_point <= (s0_point == 4'd0);
      s1_last_point  <= (s0_point == LAST_POINT);
      s1_buffer      <= s0_buffer;
      s1_head        <= s0_head;
      s2_slot        <= s1_slot;
      s2_point       <= s1_point;
      s2_buffer      <= s1_buffer;
      s3_slot        <= s2_slot;
      s3_point       <= s2_point;
      s3_buffer      <= s2_buffer;
      s4_buffer      <= s3_buffer;
    end
  end

  // ===========================================================================
  // Descriptor list
  // ===========================================================================

  // Port order: point reads, header reads, descriptor writes
  assign list_read       = (s0_valid && s0_cycle == '0) || h0_valid;
  assign list_write_free = !list_read;
  assign list_we         = accept_query || accept_point;
  assign list_ce         = list_read || list_we;

  always_comb begin
    if (s0_valid && s0_cycle == '0) begin
      list_addr = s0_addr;
    end else if (h0_valid) begin
      list_addr = h0_addr;
    end else if (accept_query) begin
      list_addr = slot_base(free_slot);
    end else begin
      list_addr = rx_addr;
    end
  end

  das_sram_256x64 u_list (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (list_ce),
    .we      (list_we),
    .addr    (list_addr),
    .wdata   (beat),
    .rdata   (s1_list_data)
  );

  // ===========================================================================
  // Gate requests, status and events
  // ===========================================================================

  assign sched_busy  = (mode != MODE_IDLE) || (mode_next != MODE_IDLE) || tokens_busy || h0_valid || s1_header;
  assign issue_ahead = tokens_busy || (mode_next != MODE_IDLE && service == SERVICE_RUN);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= beat_valid || rx_state == RX_QUERY || rx_state == RX_POINT
                   || entry_valid[0] || entry_valid[1] || (|slot_busy)
                   || credits != ALL_CREDITS || tokens_busy || mode != MODE_IDLE
                   || release_active || fill_valid || refill_valid;
    end
  end

  // JOB_COUNT steps when the fourth beat of a job leaves the FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_number    <= 2'd0;
      evt_job_done   <= 1'b0;
      evt_miss       <= 1'b0;
      evt_desc_error <= 1'b0;
    end else begin
      beat_number    <= beat_number + {1'b0, beat_pop};
      evt_job_done   <= beat_pop && beat_number == 2'd3;
      evt_miss       <= miss;
      evt_desc_error <= format_error;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  credits_range : assert property (@(posedge clk) disable iff (rst) credits <= ALL_CREDITS);
  one_release : assert property (@(posedge clk) disable iff (rst) !(hit_last_point && release_active));
  order_room : assert property (@(posedge clk) disable iff (rst) !(order_push && order_full));
  missq_room : assert property (@(posedge clk) disable iff (rst) !(missq_push && missq_full));
  no_header_in_freeze : assert property (@(posedge clk) disable iff (rst) !(miss && s1_header));

endmodule
