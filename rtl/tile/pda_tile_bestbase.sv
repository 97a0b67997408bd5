// Best-base select, one evaluation per cycle. The gap evaluation keeps Gr, its
// clip and two forms of Gr - trans_gg for the bases to compare against. Each
// base then updates the running best (ties to the lower base), and every
// decision that depends on the current base alone is formed for both outcomes,
// so fpulse, qgap, Qr and the step n = clip(B, -765, 0) of the frame cost one
// compare and two selects after base 3.
module pda_tile_bestbase
  import pda_pkg::*;
(
  input  logic                          clk,
  input  logic [STATES-1:0]             state,
  input  logic signed [SCORE_BITS-1:0]  best_score,
  input  logic signed [STEP_BITS-1:0]   best_step,
  input  logic [DUR_BITS-1:0]           best_dur_minus_one,
  input  logic [COST_BITS-1:0]          trans_gg,
  input  logic [COST_BITS-1:0]          trans_pg,
  output logic                          take,
  output logic signed [SCORE_BITS-1:0]  final_gap,
  output logic signed [SCORE_BITS:0]    final_q,
  output logic signed [STEP_BITS-1:0]   final_step,
  output logic                          final_qgap,
  output logic                          final_pulse,
  output logic [1:0]                    final_base,
  output logic [DUR_BITS-1:0]           final_width,
  output logic [DUR_BITS-1:0]           final_gap_dur
);

  // Qr ties to the gap when Pr <= Gr - trans_gg + trans_pg
  logic signed [COST_BITS:0] gap_over_pulse_q;

  always_ff @(posedge clk) begin
    gap_over_pulse_q <= (COST_BITS+1)'(trans_gg) - (COST_BITS+1)'(trans_pg);
  end

  // gap evaluation
  logic signed [SCORE_BITS-1:0]  gap_q;
  logic signed [SCORE_BITS:0]    gap_to_gap_q;
  logic signed [SCORE_BITS+1:0]  gap_limit_q;
  logic signed [STEP_BITS-1:0]   gap_step_q;
  logic [DUR_BITS-1:0]           gap_dur_q;

  always_ff @(posedge clk) begin
    if (state[0]) begin
      gap_q <= best_score;
      gap_to_gap_q <= (SCORE_BITS+1)'(best_score) - (SCORE_BITS+1)'(signed'({1'b0, trans_gg}));
      gap_limit_q <= (SCORE_BITS+2)'(best_score) - (SCORE_BITS+2)'(gap_over_pulse_q);
      gap_step_q <= best_step;
      gap_dur_q <= best_dur_minus_one;
    end
  end

  // current base, both outcomes
  logic                          pulse_wins;
  logic                          queue_gap;
  logic signed [SCORE_BITS:0]    pulse_to_gap;
  logic signed [STEP_BITS-1:0]   step_if_taken;
  logic signed [SCORE_BITS:0]    q_if_taken;
  logic [1:0]                    base;

  // running best base
  logic signed [SCORE_BITS-1:0]  best_q;

  always_comb begin
    base = '0;
    for (int b = 1; b < BASES; b++) begin
      if (state[b+1]) begin
        base = 2'(b);
      end
    end
  end

  assign take = state[1] || (best_score > best_q);
  assign pulse_wins = (best_score > gap_q);
  assign queue_gap = ((SCORE_BITS+2)'(best_score) <= gap_limit_q);
  assign pulse_to_gap = (SCORE_BITS+1)'(best_score) - (SCORE_BITS+1)'(signed'({1'b0, trans_pg}));
  assign step_if_taken = pulse_wins ? best_step : gap_step_q;
  assign q_if_taken = queue_gap ? gap_to_gap_q : pulse_to_gap;

  always_ff @(posedge clk) begin
    if (take) begin
      best_q <= best_score;
    end
  end

  // frame result, used after base 3: the fields of the running best, which
  // hold while no later base is taken
  always_ff @(posedge clk) begin
    final_gap <= gap_q;
    final_gap_dur <= gap_dur_q;
    if (take) begin
      final_pulse <= pulse_wins;
      final_qgap <= queue_gap;
      final_step <= step_if_taken;
      final_q <= q_if_taken;
      final_base <= base;
      final_width <= best_dur_minus_one;
    end
  end

endmodule
