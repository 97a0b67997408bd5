// Boundary register file with D entries per well, each holding the five cost
// sums, Gs, Qs, N and S of one frame boundary. A row is written through its own
// clock gate in the one cycle of its write, so the write data goes straight to
// the flip-flops. Lane j reads entry j of either well through one-hot field
// selects of its own, and reads zero with no select set, which forms the
// boundary before frame 0. A second port reads S of one row for the record.
module pda_tile_regfile
  import pda_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [D-1:0]             write_row [WELLS],
  input  logic [SUM_BITS-1:0]      write_cost_sum [STATES],
  input  logic [SCORE_BITS-1:0]    write_gs,
  input  logic [SCORE_BITS-1:0]    write_qs,
  input  logic [NORM_BITS-1:0]     write_norm,
  input  logic [SIGNAL_BITS-1:0]   write_signal_sum,
  input  logic [WELLS*STATES-1:0]  cost_select [D],
  input  logic [WELLS*2-1:0]       score_select [D],
  input  logic [WELLS-1:0]         norm_select [D],
  output logic [SCORE_BITS-1:0]    lane_score [D],
  output logic [NORM_BITS-1:0]     lane_norm [D],
  output logic [SUM_BITS-1:0]      lane_cost_sum [D],
  input  logic [D-1:0]             signal_row [WELLS],
  output logic [SIGNAL_BITS-1:0]   signal_sum
);

  // entry layout, cost sum k lowest
  localparam int GS_LSB = STATES * SUM_BITS;
  localparam int QS_LSB = GS_LSB + SCORE_BITS;
  localparam int NORM_LSB = QS_LSB + SCORE_BITS;
  localparam int SIGNAL_LSB = NORM_LSB + NORM_BITS;

  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] entry [WELLS][D];

  always_comb begin
    for (int k = 0; k < STATES; k++) begin
      write_entry[k*SUM_BITS +: SUM_BITS] = write_cost_sum[k];
    end
    write_entry[GS_LSB +: SCORE_BITS] = write_gs;
    write_entry[QS_LSB +: SCORE_BITS] = write_qs;
    write_entry[NORM_LSB +: NORM_BITS] = write_norm;
    write_entry[SIGNAL_LSB +: SIGNAL_BITS] = write_signal_sum;
  end

  // storage rows
  for (genvar w = 0; w < WELLS; w++) begin : g_well
    for (genvar j = 0; j < D; j++) begin : g_row
      logic                  row_clk;
      logic [ENTRY_BITS-1:0] row_q;

      pda_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_row[w][j]),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      // A row holds the complement of its entry. The kit's flip-flops have
      // only an inverted output, so this leaves no inverter per stored bit.
      always_ff @(posedge row_clk) begin
        row_q <= ~write_entry;
      end

      assign entry[w][j] = ~row_q;
    end
  end

  // lane read, select bit 2w for Gs and 2w+1 for Qs, 5w+k for cost sum k
  for (genvar j = 0; j < D; j++) begin : g_lane
    always_comb begin
      lane_score[j] = '0;
      lane_norm[j] = '0;
      lane_cost_sum[j] = '0;
      for (int w = 0; w < WELLS; w++) begin
        lane_score[j] |= {SCORE_BITS{score_select[j][2*w]}} & entry[w][j][GS_LSB +: SCORE_BITS];
        lane_score[j] |= {SCORE_BITS{score_select[j][2*w+1]}} & entry[w][j][QS_LSB +: SCORE_BITS];
        lane_norm[j] |= {NORM_BITS{norm_select[j][w]}} & entry[w][j][NORM_LSB +: NORM_BITS];
        for (int k = 0; k < STATES; k++) begin
          lane_cost_sum[j] |= {SUM_BITS{cost_select[j][STATES*w+k]}} & entry[w][j][k*SUM_BITS +: SUM_BITS];
        end
      end
    end
  end

  // signal sum read
  always_comb begin
    signal_sum = '0;
    for (int w = 0; w < WELLS; w++) begin
      for (int j = 0; j < D; j++) begin
        signal_sum |= {SIGNAL_BITS{signal_row[w][j]}} & entry[w][j][SIGNAL_LSB +: SIGNAL_BITS];
      end
    end
  end

endmodule
