// Renormalization in the write cycle. It forms N[t] = N[t-1] + n with the step
// n from the best-base select, and the entry scores Gs = sat12(Gr - n) and
// Qs = sat12(Qr - n), of which Gs only saturates upwards since n <= 0. It keeps
// N of the last frame of each well, and uses 0 on a chunk's first frame.
module pda_tile_renorm
  import pda_pkg::*;
(
  input  logic                          clk,
  input  logic                          write,
  input  logic                          well,
  input  logic                          first,
  input  logic signed [SCORE_BITS-1:0]  final_gap,
  input  logic signed [SCORE_BITS:0]    final_q,
  input  logic signed [STEP_BITS-1:0]   final_step,
  output logic [SCORE_BITS-1:0]         write_gs,
  output logic [SCORE_BITS-1:0]         write_qs,
  output logic [NORM_BITS-1:0]          write_norm,
  output logic [NORM_BITS-1:0]          norm_last [WELLS]
);

  localparam logic [SCORE_BITS-1:0] SCORE_MAX = {1'b0, {(SCORE_BITS-1){1'b1}}};
  localparam logic [SCORE_BITS-1:0] SCORE_MIN = {1'b1, {(SCORE_BITS-1){1'b0}}};

  logic [NORM_BITS-1:0]       norm_before;
  logic signed [SCORE_BITS:0] gap_shifted;
  logic signed [SCORE_BITS:0] q_shifted;

  assign norm_before = first ? '0 : norm_last[well];
  assign write_norm = norm_before + NORM_BITS'(final_step);
  assign gap_shifted = (SCORE_BITS+1)'(final_gap) - (SCORE_BITS+1)'(final_step);
  assign q_shifted = final_q - (SCORE_BITS+1)'(final_step);

  // saturation
  always_comb begin
    if (gap_shifted[SCORE_BITS] != gap_shifted[SCORE_BITS-1]) begin
      write_gs = SCORE_MAX;
    end else begin
      write_gs = gap_shifted[SCORE_BITS-1:0];
    end
    if (q_shifted[SCORE_BITS] != q_shifted[SCORE_BITS-1]) begin
      write_qs = q_shifted[SCORE_BITS] ? SCORE_MIN : SCORE_MAX;
    end else begin
      write_qs = q_shifted[SCORE_BITS-1:0];
    end
  end

  for (genvar w = 0; w < WELLS; w++) begin : g_norm
    always_ff @(posedge clk) begin
      if (write && (well == 1'(w))) begin
        norm_last[w] <= write_norm;
      end
    end
  end

endmodule
