// Max-plus lanes of the tile, D of them, over four pipeline stages. Ahead of
// an evaluation each lane looks up its duration cost by d_j = ((wp - 1 - j)
// mod D) + 1, with trans_gp folded in for a pulse, and gets its one-hot register
// file selects, none for the boundary before frame 0 and the lanes past it.
// The read stage forms the entry score minus the duration cost, the offset
// N[t-d] - N[t-1] mod 2^14 and the segment cost C[t] - C[t-d] mod 4096, each
// with its upper half formed for both borrows. The sum stage adds them into a
// key of validity and score whose upper half the argmax resolves with one select.
module pda_tile_lanes
  import pda_pkg::*;
(
  input  logic                          clk,
  input  logic [STATES-1:0]             row_state,
  input  logic                          prep_well,
  input  logic [STATES-1:0]             prep_state,
  input  logic                          prep_first,
  input  logic [DUR_BITS-1:0]           prep_wp,
  input  logic [6:0]                    prep_frame,
  input  logic [COST_BITS-1:0]          gapdur [D],
  input  logic [COST_BITS-1:0]          width [BASES][D],
  input  logic [COST_BITS-1:0]          trans_gp [BASES],
  input  logic [NORM_BITS-1:0]          norm_last [WELLS],
  output logic [WELLS*STATES-1:0]       cost_select [D],
  output logic [WELLS*2-1:0]            score_select [D],
  output logic [WELLS-1:0]              norm_select [D],
  input  logic [SCORE_BITS-1:0]         lane_score [D],
  input  logic [NORM_BITS-1:0]          lane_norm [D],
  input  logic [SUM_BITS-1:0]           lane_cost_sum [D],
  input  logic [SUM_BITS-1:0]           current_sum,
  output logic [LANE_BITS:0]            key [D],
  output logic [DUR_BITS-1:0]           key_wp
);

  localparam int DUR_COST_BITS = COST_BITS + 1;
  localparam int LOW_BITS = 8;
  localparam int HIGH_BITS = LANE_BITS - LOW_BITS;

  // duration cost row of the next evaluation
  logic [COST_BITS-1:0]     gp_cost;
  logic [DUR_COST_BITS-1:0] row_q [D];

  always_comb begin
    gp_cost = '0;
    for (int b = 0; b < BASES; b++) begin
      gp_cost |= {COST_BITS{row_state[b+1]}} & trans_gp[b];
    end
  end

  for (genvar i = 0; i < D; i++) begin : g_row
    logic [COST_BITS-1:0] pulse_width;

    always_comb begin
      pulse_width = '0;
      for (int b = 0; b < BASES; b++) begin
        pulse_width |= {COST_BITS{row_state[b+1]}} & width[b][i];
      end
    end

    always_ff @(posedge clk) begin
      if (row_state[0]) begin
        row_q[i] <= DUR_COST_BITS'(gapdur[i]);
      end else begin
        row_q[i] <= DUR_COST_BITS'(pulse_width) + DUR_COST_BITS'(gp_cost);
      end
    end
  end

  // control stage
  logic [D-1:0]             wp_onehot;
  logic [D-1:0]             from_frame;
  logic [DUR_COST_BITS-1:0] dur_cost_q [D];
  logic                     well_r;
  logic                     first_r;
  logic [DUR_BITS-1:0]      wp_r;
  logic [6:0]               frame_r;

  always_comb begin
    for (int x = 0; x < D; x++) begin
      wp_onehot[x] = (int'(prep_wp) == x);
      from_frame[x] = (x >= int'(prep_frame));
    end
  end

  // lane j has d - 1 = i when wp = (j + i + 1) mod D
  for (genvar j = 0; j < D; j++) begin : g_prep
    logic                     past_start;
    logic                     live;
    logic [DUR_COST_BITS-1:0] dur_cost;

    always_comb begin
      past_start = 1'b0;
      dur_cost = '0;
      for (int i = 0; i < D; i++) begin
        past_start |= wp_onehot[(j+i+1)%D] & from_frame[i];
        dur_cost |= {DUR_COST_BITS{wp_onehot[(j+i+1)%D]}} & row_q[i];
      end
    end

    assign live = !past_start;

    always_ff @(posedge clk) begin
      dur_cost_q[j] <= dur_cost;
      for (int w = 0; w < WELLS; w++) begin
        for (int k = 0; k < STATES; k++) begin
          cost_select[j][STATES*w+k] <= live && (prep_well == 1'(w)) && prep_state[k];
        end
        score_select[j][2*w] <= live && (prep_well == 1'(w)) && !prep_state[0];
        score_select[j][2*w+1] <= live && (prep_well == 1'(w)) && prep_state[0];
        norm_select[j][w] <= live && (prep_well == 1'(w));
      end
    end
  end

  always_ff @(posedge clk) begin
    well_r <= prep_well;
    first_r <= prep_first;
    wp_r <= prep_wp;
    frame_r <= prep_frame;
  end

  // read stage, upper parts at index 0 without and 1 with a borrow
  localparam int SPLIT_BITS = 6;

  logic [NORM_BITS-1:0]            norm_before;
  logic [SPLIT_BITS:0]             score_low_q [D];
  logic [SCORE_BITS-SPLIT_BITS:0]  score_high_q [D][2];
  logic [SPLIT_BITS:0]             offset_low_q [D];
  logic [NORM_BITS-SPLIT_BITS-1:0] offset_high_q [D][2];
  logic [SPLIT_BITS:0]             segment_low_q [D];
  logic [SUM_BITS-SPLIT_BITS-1:0]  segment_high_q [D][2];
  logic [DUR_BITS-1:0]             wp_s;
  logic [6:0]                      frame_s;

  assign norm_before = first_r ? '0 : norm_last[well_r];

  for (genvar j = 0; j < D; j++) begin : g_read
    logic [SCORE_BITS:0] score;
    logic [SCORE_BITS:0] dur_cost;

    assign score = (SCORE_BITS+1)'(signed'(lane_score[j]));
    assign dur_cost = (SCORE_BITS+1)'(dur_cost_q[j]);

    always_ff @(posedge clk) begin
      score_low_q[j] <= {1'b0, score[SPLIT_BITS-1:0]} - {1'b0, dur_cost[SPLIT_BITS-1:0]};
      score_high_q[j][0] <= score[SCORE_BITS:SPLIT_BITS] - dur_cost[SCORE_BITS:SPLIT_BITS];
      score_high_q[j][1] <= score[SCORE_BITS:SPLIT_BITS] - dur_cost[SCORE_BITS:SPLIT_BITS] - 1'b1;
      offset_low_q[j] <= {1'b0, lane_norm[j][SPLIT_BITS-1:0]} - {1'b0, norm_before[SPLIT_BITS-1:0]};
      offset_high_q[j][0] <= lane_norm[j][NORM_BITS-1:SPLIT_BITS] - norm_before[NORM_BITS-1:SPLIT_BITS];
      offset_high_q[j][1] <= lane_norm[j][NORM_BITS-1:SPLIT_BITS] - norm_before[NORM_BITS-1:SPLIT_BITS] - 1'b1;
      segment_low_q[j] <= {1'b0, current_sum[SPLIT_BITS-1:0]} - {1'b0, lane_cost_sum[j][SPLIT_BITS-1:0]};
      segment_high_q[j][0] <= current_sum[SUM_BITS-1:SPLIT_BITS] - lane_cost_sum[j][SUM_BITS-1:SPLIT_BITS];
      segment_high_q[j][1] <= current_sum[SUM_BITS-1:SPLIT_BITS] - lane_cost_sum[j][SUM_BITS-1:SPLIT_BITS] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    wp_s <= wp_r;
    frame_s <= frame_r;
  end

  // Sum stage with one carry-save level. The +1 of the subtrahend enters as
  // the free low bit of the carry vector, and the upper half is summed for
  // both carries.
  logic [D-1:0] wp_onehot_s;

  always_comb begin
    for (int x = 0; x < D; x++) begin
      wp_onehot_s[x] = (int'(wp_s) == x);
    end
  end

  for (genvar j = 0; j < D; j++) begin : g_sum
    logic                 valid;
    logic [LANE_BITS-1:0] score;
    logic [LANE_BITS-1:0] offset;
    logic [LANE_BITS-1:0] segment_neg;
    logic [LANE_BITS-1:0] save_sum;
    logic [LANE_BITS-1:0] save_carry;
    logic [LOW_BITS:0]    low;
    logic                 valid_q;
    logic [LOW_BITS:0]    low_q;
    logic [HIGH_BITS-1:0] high_q;
    logic [HIGH_BITS-1:0] high_plus_one_q;
    logic [LANE_BITS-1:0] sum;

    always_comb begin
      valid = 1'b0;
      for (int i = 0; i < D; i++) begin
        valid |= wp_onehot_s[(j+i+1)%D] && (i <= int'(frame_s));
      end
    end

    assign score = LANE_BITS'(signed'({score_high_q[j][score_low_q[j][SPLIT_BITS]], score_low_q[j][SPLIT_BITS-1:0]}));
    assign offset = LANE_BITS'({offset_high_q[j][offset_low_q[j][SPLIT_BITS]], offset_low_q[j][SPLIT_BITS-1:0]});
    assign segment_neg = ~LANE_BITS'({segment_high_q[j][segment_low_q[j][SPLIT_BITS]], segment_low_q[j][SPLIT_BITS-1:0]});
    assign save_sum = score ^ offset ^ segment_neg;
    assign save_carry = {(score[LANE_BITS-2:0] & offset[LANE_BITS-2:0]) | (score[LANE_BITS-2:0] & segment_neg[LANE_BITS-2:0]) | (offset[LANE_BITS-2:0] & segment_neg[LANE_BITS-2:0]), 1'b1};
    assign low = (LOW_BITS+1)'(save_sum[LOW_BITS-1:0]) + (LOW_BITS+1)'(save_carry[LOW_BITS-1:0]);

    always_ff @(posedge clk) begin
      valid_q <= valid;
      low_q <= low;
      high_q <= save_sum[LANE_BITS-1:LOW_BITS] + save_carry[LANE_BITS-1:LOW_BITS];
      high_plus_one_q <= save_sum[LANE_BITS-1:LOW_BITS] + save_carry[LANE_BITS-1:LOW_BITS] + 1'b1;
    end

    assign sum = {low_q[LOW_BITS] ? high_plus_one_q : high_q, low_q[LOW_BITS-1:0]};
    assign key[j] = {valid_q, !sum[LANE_BITS-1], sum[LANE_BITS-2:0]};
  end

  always_ff @(posedge clk) begin
    key_wp <= wp_s;
  end

endmodule
