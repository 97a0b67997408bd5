// Record builder. Along the best-base select it tracks the register file row
// of the best pulse's start boundary (none for the boundary before frame 0).
// In the write cycle it reads S of that row on the signal port and registers
// it with S[t], and the next cycle forms the signal sum and drives the 32-bit
// record on rec_.
module pda_tile_record
  import pda_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          port_clear,
  input  logic                          take,
  input  logic [DUR_BITS-1:0]           new_width,
  input  logic                          write,
  input  logic                          well,
  input  logic [DUR_BITS-1:0]           wp,
  input  logic [6:0]                    frame,
  input  logic                          final_qgap,
  input  logic                          final_pulse,
  input  logic [1:0]                    final_base,
  input  logic [DUR_BITS-1:0]           final_width,
  input  logic [DUR_BITS-1:0]           final_gap_dur,
  input  logic [SIGNAL_BITS-1:0]        current_signal_sum,
  output logic [D-1:0]                  signal_row [WELLS],
  input  logic [SIGNAL_BITS-1:0]        signal_sum,
  output logic                          rec_valid,
  output logic                          rec_well,
  output logic [6:0]                    rec_frame,
  output logic [RECORD_BITS-1:0]        rec_data
);

  // start boundary row of the current base, lane j has d - 1 = i when
  // wp = (j + i + 1) mod D
  logic [D-1:0] wp_onehot;
  logic [D-1:0] width_onehot;
  logic         in_chunk;
  logic [D-1:0] new_row;
  logic [D-1:0] final_row_q;

  always_comb begin
    for (int x = 0; x < D; x++) begin
      wp_onehot[x] = (int'(wp) == x);
      width_onehot[x] = (int'(new_width) == x);
    end
  end

  assign in_chunk = (int'(new_width) < int'(frame));

  always_comb begin
    for (int j = 0; j < D; j++) begin
      new_row[j] = 1'b0;
      for (int i = 0; i < D; i++) begin
        new_row[j] |= in_chunk & width_onehot[i] & wp_onehot[(j+i+1)%D];
      end
    end
  end

  // start row of the running best base, held while no later base is taken,
  // as in the best-base select
  always_ff @(posedge clk) begin
    if (take) begin
      final_row_q <= new_row;
    end
  end

  always_comb begin
    for (int j = 0; j < D; j++) begin
      signal_row[0][j] = final_row_q[j] && !well;
      signal_row[1][j] = final_row_q[j] && well;
    end
  end

  // signal sum and record fields
  localparam int FIELD_BITS = 2 * DUR_BITS + 4;

  logic                   valid_q;
  logic                   well_q;
  logic [6:0]             frame_q;
  logic [SIGNAL_BITS-1:0] end_sum_q;
  logic [SIGNAL_BITS-1:0] start_sum_q;
  logic [FIELD_BITS-1:0]  fields_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    well_q <= well;
    frame_q <= frame;
    end_sum_q <= current_signal_sum;
    start_sum_q <= signal_sum;
    fields_q <= {final_pulse, final_qgap, final_gap_dur, final_width, final_base};
  end

  always_ff @(posedge clk) begin
    if (port_clear) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    rec_well <= well_q;
    rec_frame <= frame_q;
    rec_data <= {3'b000, fields_q, end_sum_q - start_sum_q};
  end

endmodule
