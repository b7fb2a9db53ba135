// =============================================================================
// das_out.sv    BF16 rounding, output FIFO and result port
// =============================================================================

module das_out
  import das_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              freeze,
  input  logic [LANES-1:0]  acc_valid,
  input  logic [31:0]       acc_result [LANES],
  input  lane_token_t       acc_token  [LANES],
  output logic              res_valid,
  input  logic              res_ready,
  output logic [127:0]      res_data,
  output logic [15:0]       res_tag,
  output logic [2:0]        res_head,
  output logic              res_last,
  output logic              beat_pop
);

  localparam int TOKENS_PER_BEAT = 8 / LANES;
  localparam int POINTER_BITS    = $clog2(OUT_BEATS);

  // ===========================================================================
  // BF16 rounding and beat assembly
  // ===========================================================================

  lane_token_t token;
  logic        take;
  logic [2:0]  base;
  logic [1:0]  beat_index;
  logic        beat_done;
  logic [15:0] rounded [LANES];

  // Held lane outputs are taken once, after the freeze cycle
  assign token      = acc_token[0];
  assign take       = acc_valid[0] && !freeze;
  assign base       = 3'(token.cycle * LANES);
  assign beat_index = 2'((token.cycle * LANES) / 8);
  assign beat_done  = 3'(base + LANES) == 3'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_round
    logic [31:0] value;
    logic        is_nan;
    logic        round_up;

    assign value    = acc_result[lane];
    assign is_nan   = (value[30:23] == 8'hFF) && (value[22:0] != '0);
    assign round_up = value[15] && ((value[14:0] != '0) || value[16]);
    assign rounded[lane] = is_nan ? 16'h7FC0 : (value[31:16] + 16'(round_up));
  end

  logic [15:0] partial [8];
  logic [15:0] merged  [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      merged[j] = partial[j];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      merged[3'(base + 3'(lane))] = rounded[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int j = 0; j < 8; j++) begin
        partial[j] <= merged[j];
      end
    end
  end

  // ===========================================================================
  // Output FIFO
  // ===========================================================================

  logic                  fifo_last [OUT_BEATS];
  logic [2:0]            fifo_head [OUT_BEATS];
  logic [15:0]           fifo_tag  [OUT_BEATS];
  logic [127:0]          fifo_data [OUT_BEATS];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic                  fifo_write;
  logic                  fifo_read;
  logic                  fifo_empty;
  logic                  fifo_full;
  logic                  load_output;

  assign fifo_write = take && beat_done;
  assign fifo_empty = write_pointer == read_pointer;
  assign fifo_full  = (write_pointer[POINTER_BITS] != read_pointer[POINTER_BITS])
                      && (write_pointer[POINTER_BITS-1:0] == read_pointer[POINTER_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_last[write_pointer[POINTER_BITS-1:0]] <= beat_index == 2'd3;
      fifo_head[write_pointer[POINTER_BITS-1:0]] <= token.head;
      fifo_tag[write_pointer[POINTER_BITS-1:0]]  <= token.tag;
      for (int j = 0; j < 8; j++) begin
        fifo_data[write_pointer[POINTER_BITS-1:0]][16*j +: 16] <= merged[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Credits reserve every beat before its job issues
  assert property (@(posedge clk) disable iff (rst) !(fifo_write && fifo_full && !fifo_read));

  // ===========================================================================
  // Result port registers
  // ===========================================================================

  // res_ready enables the port registers in the same cycle, so a beat leaves
  // at the edge where valid and ready are both high.
  logic res_valid_register;

  assign load_output = !res_valid_register || res_ready;
  assign fifo_read   = load_output && !fifo_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_register <= 1'b0;
    end else if (load_output) begin
      res_valid_register <= !fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      res_data <= fifo_data[read_pointer[POINTER_BITS-1:0]];
      res_tag  <= fifo_tag[read_pointer[POINTER_BITS-1:0]];
      res_head <= fifo_head[read_pointer[POINTER_BITS-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_last <= 1'b0;
    end else if (fifo_read) begin
      res_last <= fifo_last[read_pointer[POINTER_BITS-1:0]];
    end
  end

  assign res_valid = res_valid_register && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_pop <= 1'b0;
    end else begin
      beat_pop <= res_valid && res_ready;
    end
  end

endmodule
