// Input FIFO of the tile, four frame pairs with their first-frame flag.
// A push takes a pair from the registered sample port, a pop hands the oldest
// pair to the frame register. The sender's credits keep it from overflowing.
module pda_tile_fifo
  import pda_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         push,
  input  logic                         push_first,
  input  logic [4*SAMPLE_BITS-1:0]     push_data,
  input  logic                         pop,
  output logic                         not_empty,
  output logic                         head_first,
  output logic [4*SAMPLE_BITS-1:0]     head_data
);

  localparam int PTR_BITS = $clog2(INPUT_DEPTH);

  logic [4*SAMPLE_BITS-1:0] data_q [INPUT_DEPTH];
  logic [INPUT_DEPTH-1:0]   first_q;
  logic [PTR_BITS-1:0]      write_ptr_q;
  logic [PTR_BITS-1:0]      read_ptr_q;
  logic [PTR_BITS:0]        count_q;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      data_q[write_ptr_q] <= push_data;
      first_q[write_ptr_q] <= push_first;
    end
  end

  assign not_empty = (count_q != '0);
  assign head_first = first_q[read_ptr_q];
  assign head_data = data_q[read_ptr_q];

endmodule
