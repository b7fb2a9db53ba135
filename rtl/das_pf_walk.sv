// =============================================================================
// das_pf_walk.sv    Window walker, row and burst requests
// =============================================================================

// Addresses are kept in 64-byte units (34 bits), because bases and pitches are
// 64-byte aligned, so a pixel never straddles a 4 KB page.
module das_pf_walk
  import das_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Configuration
  input  logic [39:0]            cfg_fm_base    [4],
  input  logic [39:0]            cfg_head_pitch [4],
  input  logic [31:0]            cfg_row_pitch  [4],
  input  logic [13:0]            cfg_width      [4],
  input  logic [13:0]            cfg_height     [4],
  input  logic [ORIGIN_BITS-1:0] origin_x [2][4],
  input  logic [ORIGIN_BITS-1:0] origin_y [2][4],

  // Request
  input  logic                   request_pending,
  input  logic                   request_refill,
  input  logic                   request_buffer,
  input  logic [2:0]             request_head,
  input  logic [1:0]             request_level,
  output logic                   taken_toggle,

  // Rows to the write side
  output logic                   row_push,
  input  logic                   row_space,
  output logic                   row_buffer,
  output logic [1:0]             row_level,
  output logic [2:0]             row_index,
  output logic [3:0]             row_read_first,
  output logic [3:0]             row_read_end,
  output logic                   row_last,
  output logic                   row_refill,

  // Bursts to the AR channel
  output logic                   burst_valid,
  input  logic                   burst_accept,
  output logic [39:0]            burst_address,
  output logic [4:0]             burst_beats,

  output logic                   busy
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_LOAD,
    WALK_ACCUMULATE,
    WALK_ROWS,
    WALK_SPLIT
  } walk_state_t;

  walk_state_t state_q;

  // Request being walked
  logic        refill_q;
  logic        buffer_q;
  logic [2:0]  head_q;
  logic [1:0]  level_q;
  logic [1:0]  last_level_q;

  // Level setup
  logic [3:0]  read_first_q;
  logic [3:0]  read_end_q;
  logic [33:0] multiplicand_q;
  logic [15:0] multiplier_q;
  logic [3:0]  step_q;

  // Level parameters used after the setup
  logic [15:0] origin_x_q;
  logic [13:0] width_q;
  logic [13:0] height_q;
  logic [33:0] row_pitch_q;

  // Row position and decode
  logic [2:0]  row_q;
  logic [16:0] row_y_q;
  logic        row_read_q;
  logic        row_split_q;
  logic [3:0]  first_pixels_q;
  logic [3:0]  second_pixels_q;
  logic [33:0] next_page_q;

  // ---------------------------------------------------------------------------
  // Level parameters
  // ---------------------------------------------------------------------------

  logic [33:0] level_base;
  logic [33:0] level_head_pitch;
  logic [33:0] level_row_pitch;
  logic [13:0] level_width;
  logic [13:0] level_height;
  logic [15:0] level_origin_x;
  logic [15:0] level_origin_y;

  assign level_base       = cfg_fm_base[level_q][39:6];
  assign level_head_pitch = cfg_head_pitch[level_q][39:6];
  assign level_row_pitch  = {8'd0, cfg_row_pitch[level_q][31:6]};
  assign level_width      = cfg_width[level_q];
  assign level_height     = cfg_height[level_q];
  assign level_origin_x   = origin_x[buffer_q][level_q];
  assign level_origin_y   = origin_y[buffer_q][level_q];

  // Columns of the window inside the map, the end from registered values
  logic [17:0] columns_left;
  logic [3:0]  read_first;
  logic [3:0]  read_end;

  assign columns_left = {4'd0, width_q} - {{2{origin_x_q[15]}}, origin_x_q};

  always_comb begin
    if (!level_origin_x[15]) begin
      read_first = 4'd0;
    end else if (level_origin_x <= 16'hFFF8) begin
      read_first = 4'd8;
    end else begin
      read_first = 4'd0 - level_origin_x[3:0];
    end
  end

  always_comb begin
    if (columns_left[17] || columns_left == 18'd0) begin
      read_end = 4'd0;
    end else if (columns_left >= 18'd8) begin
      read_end = 4'd8;
    end else begin
      read_end = columns_left[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Address accumulator
  // ---------------------------------------------------------------------------

  // Operands are registered, and the 34-bit sums are split at bit 17. The low
  // half adds in the cycle after the operands are set and the high half one
  // cycle later with the saved carry, so no carry chain is longer than 19
  // bits. The address is whole once no high half is pending.
  logic [33:0] address_q;
  logic [33:0] operand_a_q;
  logic [33:0] operand_b_q;
  logic        carry_in_q;
  logic        add_q;
  logic [16:0] high_a_q;
  logic [16:0] high_b_q;
  logic [1:0]  high_carry_q;
  logic        high_pending_q;

  logic        add_next;
  logic [33:0] operand_a;
  logic [33:0] operand_b;
  logic        carry_in;
  logic [18:0] low_sum;

  assign low_sum = {2'd0, address_q[16:0]} + {2'd0, operand_a_q[16:0]} + {2'd0, operand_b_q[16:0]} +
                   {18'd0, carry_in_q};

  // Step 0 adds origin_x and the first read column. Steps 1 and 2 add
  // head * HEAD_PITCH and steps 3 to 10 origin_y * ROW_PITCH, two multiplier
  // bits per step. origin_y is signed, so its top bit is subtracted in step 10.
  logic        negate_top;
  logic [33:0] partial_low;
  logic [33:0] partial_high;

  assign negate_top   = (step_q == 4'd10);
  assign partial_low  = multiplier_q[0] ? multiplicand_q : 34'd0;
  assign partial_high = multiplier_q[1] ? {multiplicand_q[32:0], 1'b0} : 34'd0;

  // ---------------------------------------------------------------------------
  // Row decode
  // ---------------------------------------------------------------------------

  // Every row spends one cycle with its high address half pending. The row is
  // decoded in that cycle from the low address bits and issued in the next.
  // A row therefore takes at least three cycles, far ahead of its 16 beats.
  logic        row_inside;
  logic        row_read;
  logic [3:0]  pixel_count;
  logic [6:0]  page_room;
  logic        row_split;
  logic        row_prepare;
  logic        row_ready;
  logic        last_row;
  logic        row_done;

  assign row_inside  = !row_y_q[16] && (row_y_q[15:0] < {2'd0, height_q});
  assign row_read    = row_inside && (read_first_q < read_end_q);
  assign pixel_count = read_end_q - read_first_q;
  assign page_room   = 7'd64 - {1'b0, address_q[5:0]};
  assign row_split   = row_read && ({3'd0, pixel_count} > page_room);
  assign row_prepare = (state_q == WALK_ROWS) && !add_q && high_pending_q;
  assign row_ready   = (state_q == WALK_ROWS) && !add_q && !high_pending_q;
  assign last_row    = (row_q == 3'd7);

  always_ff @(posedge clk) begin
    if (row_prepare) begin
      row_read_q      <= row_read;
      row_split_q     <= row_split;
      first_pixels_q  <= row_split ? page_room[3:0] : pixel_count;
      second_pixels_q <= pixel_count - page_room[3:0];
    end
  end

  // Row entry and bursts
  always_comb begin
    row_push      = 1'b0;
    burst_valid   = 1'b0;
    burst_address = {address_q, 6'd0};
    burst_beats   = {first_pixels_q, 1'b0};
    row_done      = 1'b0;

    if (row_ready) begin
      burst_valid = row_read_q && row_space;
      row_push    = row_space && (!row_read_q || burst_accept);
      row_done    = row_push && !row_split_q;
    end

    if (state_q == WALK_SPLIT) begin
      burst_valid   = 1'b1;
      burst_address = {next_page_q, 6'd0};
      burst_beats   = {second_pixels_q, 1'b0};
      row_done      = burst_accept;
    end
  end

  assign row_buffer     = buffer_q;
  assign row_level      = level_q;
  assign row_index      = row_q;
  assign row_read_first = row_read_q ? read_first_q : 4'd0;
  assign row_read_end   = row_read_q ? read_end_q : 4'd0;
  assign row_last       = last_row && (level_q == last_level_q);
  assign row_refill     = refill_q;

  // Accumulator operands
  always_comb begin
    add_next  = 1'b0;
    operand_a = row_pitch_q;
    operand_b = 34'd0;
    carry_in  = 1'b0;

    if (state_q == WALK_ACCUMULATE) begin
      add_next = 1'b1;
      if (step_q == 4'd0) begin
        operand_a = {{18{origin_x_q[15]}}, origin_x_q};
        operand_b = {30'd0, read_first_q};
      end else begin
        operand_a = partial_low;
        operand_b = partial_high ^ {34{negate_top}};
        carry_in  = negate_top;
      end
    end

    // The step after the last row of a level is skipped, because the next
    // level loads a new base.
    if (row_done && !last_row) begin
      add_next = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Walk control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= WALK_IDLE;
      taken_toggle   <= 1'b0;
      add_q          <= 1'b0;
      high_pending_q <= 1'b0;
    end else begin
      add_q          <= add_next;
      high_pending_q <= add_q;
      case (state_q)
        WALK_IDLE: begin
          if (request_pending) begin
            state_q      <= WALK_LOAD;
            taken_toggle <= ~taken_toggle;
          end
        end
        WALK_LOAD: begin
          state_q <= WALK_ACCUMULATE;
        end
        WALK_ACCUMULATE: begin
          if (step_q == 4'd10) begin
            state_q <= WALK_ROWS;
          end
        end
        WALK_ROWS: begin
          if (row_push && row_split_q) begin
            state_q <= WALK_SPLIT;
          end else if (row_done && last_row && level_q == last_level_q) begin
            state_q <= WALK_IDLE;
          end else if (row_done && last_row) begin
            state_q <= WALK_LOAD;
          end
        end
        WALK_SPLIT: begin
          if (row_done && !last_row) begin
            state_q <= WALK_ROWS;
          end else if (row_done && level_q == last_level_q) begin
            state_q <= WALK_IDLE;
          end else if (row_done) begin
            state_q <= WALK_LOAD;
          end
        end
        default: begin
          state_q <= WALK_IDLE;
        end
      endcase
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if (state_q == WALK_IDLE && request_pending) begin
      refill_q     <= request_refill;
      buffer_q     <= request_buffer;
      head_q       <= request_head;
      level_q      <= request_refill ? request_level : 2'd0;
      last_level_q <= request_refill ? request_level : 2'd3;
    end else if (row_done && last_row && level_q != last_level_q) begin
      level_q <= level_q + 2'd1;
    end
  end

  // Accumulator
  always_ff @(posedge clk) begin
    if (state_q == WALK_LOAD) begin
      address_q <= level_base;
    end else begin
      address_q[33:17] <= address_q[33:17] + high_a_q + high_b_q + {15'd0, high_carry_q};
      if (add_q) begin
        address_q[16:0] <= low_sum[16:0];
      end
    end

    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
    carry_in_q  <= carry_in;

    if (add_q) begin
      high_a_q     <= operand_a_q[33:17];
      high_b_q     <= operand_b_q[33:17];
      high_carry_q <= low_sum[18:17];
    end else begin
      high_a_q     <= 17'd0;
      high_b_q     <= 17'd0;
      high_carry_q <= 2'd0;
    end
  end

  // Level setup and row stepping
  always_ff @(posedge clk) begin
    case (state_q)
      WALK_LOAD: begin
        read_first_q   <= read_first;
        origin_x_q     <= level_origin_x;
        width_q        <= level_width;
        height_q       <= level_height;
        row_pitch_q    <= level_row_pitch;
        row_y_q        <= {level_origin_y[15], level_origin_y};
        row_q          <= 3'd0;
        multiplicand_q <= level_head_pitch;
        multiplier_q   <= {13'd0, head_q};
        step_q         <= 4'd0;
      end
      WALK_ACCUMULATE: begin
        step_q <= step_q + 4'd1;
        if (step_q == 4'd0) begin
          read_end_q <= read_end;
        end
        if (step_q == 4'd2) begin
          multiplicand_q <= row_pitch_q;
          multiplier_q   <= row_y_q[15:0];
        end else if (step_q != 4'd0) begin
          multiplicand_q <= {multiplicand_q[31:0], 2'd0};
          multiplier_q   <= {2'd0, multiplier_q[15:2]};
        end
      end
      WALK_ROWS: begin
        if (row_push && row_split_q) begin
          next_page_q <= {address_q[33:6] + 28'd1, 6'd0};
        end
        if (row_done) begin
          row_y_q <= row_y_q + 17'd1;
          row_q   <= row_q + 3'd1;
        end
      end
      WALK_SPLIT: begin
        if (row_done) begin
          row_y_q <= row_y_q + 17'd1;
          row_q   <= row_q + 3'd1;
        end
      end
      default: begin
      end
    endcase
  end

  assign busy = (state_q != WALK_IDLE);

endmodule
