// Prefix-sum unit with the five wrapping emission cost sums and the wrapping
// signal sum of each well. A sum advances when its emission cost arrives, one
// cycle before the lanes read, restarts from zero on a chunk's first frame, and
// is the write data of the well's next register file entry. The addressed sums
// are selected and cleared one cycle ahead, as no other slot writes them then.
module pda_tile_prefix
  import pda_pkg::*;
(
  input  logic                          clk,
  input  logic                          next_well,
  input  logic [STATES-1:0]             next_state,
  input  logic                          next_first,
  input  logic                          update,
  input  logic                          well,
  input  logic [STATES-1:0]             state,
  input  logic [COST_BITS-1:0]          cost,
  input  logic signed [SAMPLE_BITS:0]   signal,
  input  logic                          write_well,
  output logic [SUM_BITS-1:0]           current_sum,
  output logic [SUM_BITS-1:0]           write_cost_sum [STATES],
  output logic [SIGNAL_BITS-1:0]        write_signal_sum
);

  logic [SUM_BITS-1:0]    cost_sum_q [WELLS][STATES];
  logic [SIGNAL_BITS-1:0] signal_sum_q [WELLS];
  logic [SUM_BITS-1:0]    cost_base;
  logic [SUM_BITS-1:0]    cost_next;
  logic [SIGNAL_BITS-1:0] signal_base;
  logic [SIGNAL_BITS-1:0] signal_next;

  logic [SUM_BITS-1:0]    cost_addressed;

  // addressed sums of the next slot
  always_comb begin
    cost_addressed = '0;
    for (int k = 0; k < STATES; k++) begin
      cost_addressed |= {SUM_BITS{next_state[k]}} & cost_sum_q[next_well][k];
    end
  end

  always_ff @(posedge clk) begin
    cost_base <= next_first ? '0 : cost_addressed;
    signal_base <= next_first ? '0 : signal_sum_q[next_well];
  end

  // next sums
  assign cost_next = cost_base + SUM_BITS'(cost);
  assign signal_next = signal_base + SIGNAL_BITS'(signal);

  for (genvar w = 0; w < WELLS; w++) begin : g_well
    for (genvar k = 0; k < STATES; k++) begin : g_state
      always_ff @(posedge clk) begin
        if (update && (well == 1'(w)) && state[k]) begin
          cost_sum_q[w][k] <= cost_next;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (update && (well == 1'(w)) && state[0]) begin
        signal_sum_q[w] <= signal_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    current_sum <= cost_next;
  end

  // entry write data
  always_comb begin
    for (int k = 0; k < STATES; k++) begin
      write_cost_sum[k] = cost_sum_q[write_well][k];
    end
    write_signal_sum = signal_sum_q[write_well];
  end

endmodule
