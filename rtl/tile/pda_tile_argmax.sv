// Argmax over the D lane keys in two stages of four-way selects. Each select
// compares all six pairs of its candidates at once. A key is validity and
// score in offset binary, and a tie in key goes to the shorter duration. The
// second stage also forms sat12 of each candidate and its clip to -765..0, so
// the best-base select starts from registered values.
module pda_tile_argmax
  import pda_pkg::*;
(
  input  logic                          clk,
  input  logic [LANE_BITS:0]            key [D],
  input  logic [DUR_BITS-1:0]           key_wp,
  output logic signed [SCORE_BITS-1:0]  best_score,
  output logic signed [STEP_BITS-1:0]   best_step,
  output logic [DUR_BITS-1:0]           best_dur_minus_one
);

  localparam int KEY_BITS = LANE_BITS + 1;
  localparam int WAYS = 4;
  localparam int GROUPS = (D + WAYS - 1) / WAYS;

  // one-hot winner of four candidates, each pair compared once
  function automatic logic beats(input logic [KEY_BITS-1:0] key_a, input logic [KEY_BITS-1:0] key_b,
                                 input logic [DUR_BITS-1:0] dur_a, input logic [DUR_BITS-1:0] dur_b);
    return (key_a > key_b) || ((key_a == key_b) && (dur_a < dur_b));
  endfunction

  function automatic logic [WAYS-1:0] winner(input logic [WAYS-1:0][KEY_BITS-1:0] keys, input logic [WAYS-1:0][DUR_BITS-1:0] durs);
    logic [WAYS-1:0] wins;
    wins = '1;
    for (int a = 0; a < WAYS; a++) begin
      for (int b = a + 1; b < WAYS; b++) begin
        if (beats(keys[a], keys[b], durs[a], durs[b])) begin
          wins[b] = 1'b0;
        end else begin
          wins[a] = 1'b0;
        end
      end
    end
    return wins;
  endfunction

  function automatic logic [DUR_BITS-1:0] lane_dur_minus_one(input logic [DUR_BITS-1:0] wp, input int lane);
    int diff;
    diff = int'(wp) - 1 - lane;
    if (diff < 0) begin
      diff += D;
    end
    return DUR_BITS'(diff);
  endfunction

  // group stage, padding lanes never win
  logic [KEY_BITS-1:0] group_key_q [GROUPS];
  logic [DUR_BITS-1:0] group_dur_q [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WAYS-1:0][KEY_BITS-1:0] keys;
    logic [WAYS-1:0][DUR_BITS-1:0] durs;
    logic [WAYS-1:0]               win;
    logic [KEY_BITS-1:0]           best_key;
    logic [DUR_BITS-1:0]           best_dur;

    for (genvar a = 0; a < WAYS; a++) begin : g_way
      if (WAYS * g + a < D) begin : g_lane
        assign keys[a] = key[WAYS*g+a];
        assign durs[a] = lane_dur_minus_one(key_wp, WAYS * g + a);
      end else begin : g_pad
        assign keys[a] = '0;
        assign durs[a] = '1;
      end
    end

    assign win = winner(keys, durs);

    always_comb begin
      best_key = '0;
      best_dur = '0;
      for (int a = 0; a < WAYS; a++) begin
        best_key |= {KEY_BITS{win[a]}} & keys[a];
        best_dur |= {DUR_BITS{win[a]}} & durs[a];
      end
    end

    always_ff @(posedge clk) begin
      group_key_q[g] <= best_key;
      group_dur_q[g] <= best_dur;
    end
  end

  // final stage with saturation and clip of each candidate
  localparam logic signed [LANE_BITS-1:0] SCORE_MAX = LANE_BITS'(2 ** (SCORE_BITS - 1) - 1);
  localparam logic signed [LANE_BITS-1:0] SCORE_MIN = -LANE_BITS'(2 ** (SCORE_BITS - 1));
  localparam logic signed [LANE_BITS-1:0] STEP_MIN = -LANE_BITS'(NORM_STEP_MAX);

  logic [WAYS-1:0][KEY_BITS-1:0]   final_keys;
  logic [WAYS-1:0][DUR_BITS-1:0]   final_durs;
  logic [WAYS-1:0]                 final_win;
  logic signed [SCORE_BITS-1:0]    saturated [WAYS];
  logic signed [STEP_BITS-1:0]     clipped [WAYS];

  for (genvar a = 0; a < WAYS; a++) begin : g_final
    logic signed [LANE_BITS-1:0] value;

    if (a < GROUPS) begin : g_group
      assign final_keys[a] = group_key_q[a];
      assign final_durs[a] = group_dur_q[a];
    end else begin : g_pad
      assign final_keys[a] = '0;
      assign final_durs[a] = '1;
    end

    assign value = {!final_keys[a][LANE_BITS-1], final_keys[a][LANE_BITS-2:0]};

    always_comb begin
      if (value > SCORE_MAX) begin
        saturated[a] = SCORE_MAX[SCORE_BITS-1:0];
      end else if (value < SCORE_MIN) begin
        saturated[a] = SCORE_MIN[SCORE_BITS-1:0];
      end else begin
        saturated[a] = value[SCORE_BITS-1:0];
      end
      if (!value[LANE_BITS-1]) begin
        clipped[a] = '0;
      end else if (value < STEP_MIN) begin
        clipped[a] = STEP_MIN[STEP_BITS-1:0];
      end else begin
        clipped[a] = value[STEP_BITS-1:0];
      end
    end
  end

  assign final_win = winner(final_keys, final_durs);

  logic [SCORE_BITS-1:0] final_score;
  logic [STEP_BITS-1:0]  final_step;
  logic [DUR_BITS-1:0]   final_dur;

  always_comb begin
    final_score = '0;
    final_step = '0;
    final_dur = '0;
    for (int a = 0; a < WAYS; a++) begin
      final_score |= {SCORE_BITS{final_win[a]}} & saturated[a];
      final_step |= {STEP_BITS{final_win[a]}} & clipped[a];
      final_dur |= {DUR_BITS{final_win[a]}} & final_durs[a];
    end
  end

  always_ff @(posedge clk) begin
    best_score <= final_score;
    best_step <= final_step;
    best_dur_minus_one <= final_dur;
  end

endmodule
