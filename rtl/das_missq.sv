// =============================================================================
// das_missq.sv    FIFO of descriptor list slot numbers
// =============================================================================

module das_missq
  import das_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  logic [3:0] push_slot,
  input  logic       pop,
  output logic [3:0] head_slot,
  output logic       empty,
  output logic       full
);

  localparam int PTR_BITS = $clog2(MISSQ_DEPTH);

  logic [3:0]          entry [MISSQ_DEPTH];
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS:0]   count;
  logic [3:0]          after_head;

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_slot;
    end
  end

  // Pointers. pop comes late from the issue decision, so every next value
  // is formed for both cases and pop selects last, without an enable.
  logic [PTR_BITS:0] count_popped;
  logic [PTR_BITS:0] count_kept;
  logic [3:0]        head_popped;
  logic [3:0]        head_kept;

  assign count_popped = push ? count : count - 1'b1;
  assign count_kept   = push ? count + 1'b1 : count;
  assign after_head   = entry[read_ptr + 1'b1];
  assign head_popped  = (count <= 1) ? push_slot : after_head;
  assign head_kept    = (count == '0) ? push_slot : head_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      read_ptr <= read_ptr + PTR_BITS'(pop);
      count    <= pop ? count_popped : count_kept;
    end
  end

  // The head is a register so that the scheduler's issue decision does not
  // wait for the read multiplexer.
  always_ff @(posedge clk) begin
    head_slot <= pop ? head_popped : head_kept;
  end

  assign empty     = (count == '0);
  assign full      = (count == MISSQ_DEPTH[PTR_BITS:0]);

  overflow : assert property (@(posedge clk) disable iff (rst) !(push && full && !pop));
  underflow : assert property (@(posedge clk) disable iff (rst) !(pop && empty));

endmodule
