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

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // The head is a register so that the scheduler's issue decision does not
  // wait for the read multiplexer.
  assign after_head = entry[read_ptr + 1'b1];

  always_ff @(posedge clk) begin
    if (count == '0 || (pop && count == 1)) begin
      head_slot <= push_slot;
    end else if (pop) begin
      head_slot <= after_head;
    end
  end

  assign empty     = (count == '0);
  assign full      = (count == MISSQ_DEPTH[PTR_BITS:0]);

  overflow : assert property (@(posedge clk) disable iff (rst) !(push && full && !pop));
  underflow : assert property (@(posedge clk) disable iff (rst) !(pop && empty));

endmodule
