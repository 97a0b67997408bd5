// Renormalization against its mutant, behind the argmax and the best-base
// select. The lane keys, the slot state and the tables are free inputs, which
// covers every sequence that the tile can give this part and more.
module mutant_tile_9
  import pda_pkg::*;
(
  input  logic                          clk,
  input  logic [D-1:0][LANE_BITS:0]     lane_key,
  input  logic [DUR_BITS-1:0]           key_wp,
  input  logic [STATES-1:0]             state,
  input  logic [COST_BITS-1:0]          trans_gg,
  input  logic [COST_BITS-1:0]          trans_pg,
  input  logic                          write,
  input  logic                          well,
  input  logic                          first
);

  logic [LANE_BITS:0] key [D];

  for (genvar j = 0; j < D; j++) begin : g_key
    assign key[j] = lane_key[j];
  end

  // argmax and best-base select
  logic signed [SCORE_BITS-1:0] best_score;
  logic signed [STEP_BITS-1:0]  best_step;
  logic [DUR_BITS-1:0]          best_dur_minus_one;
  logic signed [SCORE_BITS-1:0] final_gap;
  logic signed [SCORE_BITS:0]   final_q;
  logic signed [STEP_BITS-1:0]  final_step;

  pda_tile_argmax u_argmax (
    .clk                (clk),
    .key                (key),
    .key_wp             (key_wp),
    .best_score         (best_score),
    .best_step          (best_step),
    .best_dur_minus_one (best_dur_minus_one)
  );

  pda_tile_bestbase u_bestbase (
    .clk                (clk),
    .state              (state),
    .best_score         (best_score),
    .best_step          (best_step),
    .best_dur_minus_one (best_dur_minus_one),
    .trans_gg           (trans_gg),
    .trans_pg           (trans_pg),
    .take               (),
    .final_gap          (final_gap),
    .final_q            (final_q),
    .final_step         (final_step),
    .final_qgap         (),
    .final_pulse        (),
    .final_base         (),
    .final_width        (),
    .final_gap_dur      ()
  );

  // original and mutant
  logic [SCORE_BITS-1:0] gs [2];
  logic [SCORE_BITS-1:0] qs [2];
  logic [NORM_BITS-1:0]  norm [2];
  logic [NORM_BITS-1:0]  norm_last [2][WELLS];

  pda_tile_renorm u_original (
    .clk        (clk),
    .write      (write),
    .well       (well),
    .first      (first),
    .final_gap  (final_gap),
    .final_q    (final_q),
    .final_step (final_step),
    .write_gs   (gs[0]),
    .write_qs   (qs[0]),
    .write_norm (norm[0]),
    .norm_last  (norm_last[0])
  );

  pda_tile_renorm_mutant u_mutant (
    .clk        (clk),
    .write      (write),
    .well       (well),
    .first      (first),
    .final_gap  (final_gap),
    .final_q    (final_q),
    .final_step (final_step),
    .write_gs   (gs[1]),
    .write_qs   (qs[1]),
    .write_norm (norm[1]),
    .norm_last  (norm_last[1])
  );

  always_comb begin
    assert (qs[0] == qs[1]);
    assert (gs[0] == gs[1]);
    assert (norm[0] == norm[1]);
    assert (norm_last[0][0] == norm_last[1][0]);
    assert (norm_last[0][1] == norm_last[1][1]);
  end

endmodule
