// =============================================================================
// das_pf_stage.sv    Row queue and bank write staging
// =============================================================================

// A beat carries two words of one pixel, and the four words of a pixel share a
// bank. Consecutive pixels alternate banks, so each bank writes a word in
// every cycle while a row streams at one beat per cycle.
module das_pf_stage (
  input  logic         clk,
  input  logic         rst,

  // Rows from the walker
  input  logic         row_push,
  output logic         row_space,
  input  logic         row_buffer,
  input  logic [1:0]   row_level,
  input  logic [2:0]   row_index,
  input  logic [3:0]   row_read_first,
  input  logic [3:0]   row_read_end,
  input  logic         row_last,
  input  logic         row_refill,

  // Read data beats
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_error,
  output logic         beat_pop,

  // Bank writes
  output logic [3:0]   wr_enable,
  output logic [3:0]   wr_buffer,
  output logic [7:0]   wr_addr [4],
  output logic [127:0] wr_data [4],

  // Last word of a fill or refill written
  output logic         done,
  output logic         done_refill,
  output logic         done_buffer,

  output logic         busy
);

  // Sixteen rows hold 256 cycles of bank writes, which covers a 200-cycle
  // round trip with the rows still to be issued.
  localparam int ROW_DEPTH = 16;

  // ---------------------------------------------------------------------------
  // Row queue
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       buffer;
    logic [1:0] level;
    logic [2:0] index;
    logic [3:0] read_first;
    logic [3:0] read_end;
    logic       last;
    logic       refill;
  } row_t;

  row_t       row_queue [ROW_DEPTH];
  logic [3:0] queue_write_q;
  logic [3:0] queue_read_q;
  logic [4:0] queue_count_q;
  logic       queue_pop;

  assign row_space = (queue_count_q != 5'(ROW_DEPTH));

  always_ff @(posedge clk) begin
    if (row_push) begin
      row_queue[queue_write_q] <= {row_buffer, row_level, row_index, row_read_first, row_read_end, row_last, row_refill};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_q <= 4'd0;
      queue_read_q  <= 4'd0;
      queue_count_q <= 5'd0;
    end else begin
      if (row_push) begin
        queue_write_q <= queue_write_q + 4'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 4'd1;
      end
      queue_count_q <= queue_count_q + {4'd0, row_push} - {4'd0, queue_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat sequencer, two beats per pixel in ascending column order
  // ---------------------------------------------------------------------------

  row_t       current_q;
  logic       current_valid_q;
  logic [2:0] pixel_q;
  logic       half_q;

  logic [1:0] pending_q [2];

  logic       read_beat;
  logic       slot;
  logic       go;
  logic       row_end;
  logic       keep_data;
  logic [6:0] beat_address;
  logic       final_beat;

  assign read_beat    = ({1'b0, pixel_q} >= current_q.read_first) && ({1'b0, pixel_q} < current_q.read_end);
  assign slot         = pixel_q[0];
  assign go           = current_valid_q && (pending_q[slot] != 2'b11) && (!read_beat || beat_valid);
  assign beat_pop     = go && read_beat;
  assign row_end      = go && (pixel_q == 3'd7) && half_q;
  assign keep_data    = read_beat && !beat_error;
  assign beat_address = {current_q.level, current_q.index[2:1], pixel_q[2:1], half_q};
  assign final_beat   = current_q.last && (pixel_q == 3'd7) && half_q;

  assign queue_pop = (queue_count_q != 5'd0) && (!current_valid_q || row_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid_q <= 1'b0;
      pixel_q         <= 3'd0;
      half_q          <= 1'b0;
    end else begin
      if (queue_pop) begin
        current_valid_q <= 1'b1;
      end else if (row_end) begin
        current_valid_q <= 1'b0;
      end
      if (go) begin
        half_q <= ~half_q;
        if (half_q) begin
          pixel_q <= pixel_q + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current_q <= row_queue[queue_read_q];
    end
  end

  // ---------------------------------------------------------------------------
  // Staging by column parity
  // ---------------------------------------------------------------------------

  // Only the two latest pixels can have words waiting, and they differ in
  // column parity, so one beat register per parity serves all four banks. A
  // slot's words go to bank {row, parity[0]} of its row parity. A beat that
  // finds its slot empty writes its low word straight through.
  logic [255:0] slot_data_q    [2];
  logic         slot_row_q     [2];
  logic [6:0]   slot_address_q [2];
  logic         slot_buffer_q  [2];
  logic         slot_final_q   [2];
  logic         slot_refill_q  [2];

  logic [127:0] word_low;
  logic         slot_busy   [2];
  logic [127:0] slot_word   [2];
  logic [7:0]   slot_target [2];

  assign word_low = beat_data[127:0] & {128{keep_data}};

  for (genvar parity = 0; parity < 2; parity++) begin : g_slot
    logic incoming;

    assign incoming             = go && (slot == 1'(parity));
    assign slot_busy[parity]    = (pending_q[parity] != 2'b00);
    assign slot_word[parity]    = pending_q[parity][0] ? slot_data_q[parity][127:0] : slot_data_q[parity][255:128];
    assign slot_target[parity]  = {slot_address_q[parity], !pending_q[parity][0]};

    always_ff @(posedge clk) begin
      if (rst) begin
        pending_q[parity] <= 2'b00;
      end else if (incoming) begin
        pending_q[parity] <= slot_busy[parity] ? 2'b11 : 2'b10;
      end else if (pending_q[parity][0]) begin
        pending_q[parity][0] <= 1'b0;
      end else begin
        pending_q[parity][1] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (incoming) begin
        slot_data_q[parity]    <= beat_data & {256{keep_data}};
        slot_row_q[parity]     <= current_q.index[0];
        slot_address_q[parity] <= beat_address;
        slot_buffer_q[parity]  <= current_q.buffer;
        slot_final_q[parity]   <= final_beat;
        slot_refill_q[parity]  <= current_q.refill;
      end
    end
  end

  // Bank ports
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int PARITY = bank % 2;
    localparam int ROW    = bank / 2;

    logic from_slot;
    logic direct;

    assign from_slot = slot_busy[PARITY] && (slot_row_q[PARITY] == 1'(ROW));
    assign direct    = go && (slot == 1'(PARITY)) && !slot_busy[PARITY] && (current_q.index[0] == 1'(ROW));

    assign wr_enable[bank] = from_slot || direct;
    assign wr_buffer[bank] = slot_busy[PARITY] ? slot_buffer_q[PARITY] : current_q.buffer;
    assign wr_addr[bank]   = slot_busy[PARITY] ? slot_target[PARITY] : {beat_address, 1'b0};
    assign wr_data[bank]   = slot_busy[PARITY] ? slot_word[PARITY] : word_low;
  end

  // ---------------------------------------------------------------------------
  // Completion and activity
  // ---------------------------------------------------------------------------

  // The final word is the high word of the last beat. It is written from its
  // slot after every earlier word, because the other slot holds an earlier
  // pixel whose last word leaves no later than this one's low word.
  always_comb begin
    done        = 1'b0;
    done_refill = 1'b0;
    done_buffer = 1'b0;
    for (int parity = 0; parity < 2; parity++) begin
      if (pending_q[parity] == 2'b10 && slot_final_q[parity]) begin
        done        = 1'b1;
        done_refill = slot_refill_q[parity];
        done_buffer = slot_buffer_q[parity];
      end
    end
  end

  assign busy = current_valid_q || (queue_count_q != 5'd0) || slot_busy[0] || slot_busy[1];

endmodule
