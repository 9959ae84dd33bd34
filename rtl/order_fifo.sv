// Small FIFO that records the order of granted writes.
module order_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 4                 // a power of two
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,          // only while full is low
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop            // only while head_valid is high
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [INDEX_BITS:0] POINTER_ONE = 1;
  localparam logic [INDEX_BITS:0] POINTER_LAST = (INDEX_BITS + 1)'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX_BITS:0]         write_pointer;   // with a wrap bit
  logic [INDEX_BITS:0]         read_pointer;

  assign head_valid = write_pointer != read_pointer;
  assign head = entry[read_pointer[INDEX_BITS-1:0]];

  // ENTRIES
  // The free entry at the write pointer is written in every cycle and a push only
  // moves the pointer, which keeps the grant off the entry enables.
  always_ff @(posedge clk) begin
    if (!full) begin
      entry[write_pointer[INDEX_BITS-1:0]] <= push_data;
    end
  end

  // POINTERS
  // The full flag is a register of its own, so that no pointer compare sits in
  // front of the arbiters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_ONE;
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_ONE;
      end
      full <= ~pop & (full | (push & (write_pointer - read_pointer == POINTER_LAST)));
    end
  end

  // CHECKS
  // The flag starts at 0 instead of through the reset, so that the checks stay off at the edges
  // that come before the synchronized reset has acted on a random start state.
  logic         reset_seen = 1'b0;      // assertions only

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && full));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && !head_valid));

endmodule
