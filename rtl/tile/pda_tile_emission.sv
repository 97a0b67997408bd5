// Emission cost unit for one state of one well per cycle, in eight stages.
// It forms e = min(255, (scale * dist) >> 12) with dist the squared distance of
// the two channels to the state's means. A channel distance of 1024 or more,
// or a dist of 2^20 or more, already gives 255 for any nonzero scale, so dist
// is saturated to 20 bits before the product.
module pda_tile_emission
  import pda_pkg::*;
(
  input  logic                          clk,
  input  logic                          well,
  input  logic [STATES-1:0]             state,
  input  logic signed [SAMPLE_BITS-1:0] sample [WELLS][2],
  input  logic signed [SAMPLE_BITS-1:0] mean [STATES][2],
  input  logic [SCALE_BITS-1:0]         scale [STATES],
  output logic [COST_BITS-1:0]          cost
);

  localparam int MAG_BITS = 10;
  localparam int DIST_BITS = 2 * MAG_BITS;
  localparam int PRODUCT_BITS = DIST_BITS + SCALE_BITS;
  localparam int SCALED_BITS = PRODUCT_BITS - EMISSION_SHIFT;

  // stage 1, channel differences
  logic [SAMPLE_BITS-1:0]      operand_mean [2];
  logic [SCALE_BITS-1:0]       operand_scale;
  logic signed [SAMPLE_BITS:0] diff_q [2];
  logic [SCALE_BITS-1:0]       scale_q1;

  always_comb begin
    operand_scale = '0;
    for (int c = 0; c < 2; c++) begin
      operand_mean[c] = '0;
      for (int k = 0; k < STATES; k++) begin
        operand_mean[c] |= {SAMPLE_BITS{state[k]}} & mean[k][c];
      end
    end
    for (int k = 0; k < STATES; k++) begin
      operand_scale |= {SCALE_BITS{state[k]}} & scale[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      diff_q[c] <= (SAMPLE_BITS+1)'(sample[well][c]) - (SAMPLE_BITS+1)'(signed'(operand_mean[c]));
    end
    scale_q1 <= operand_scale;
  end

  // stage 2, saturated magnitudes
  logic [SAMPLE_BITS-1:0] magnitude [2];
  logic [MAG_BITS-1:0]    mag_q [2];
  logic                   far_q;
  logic [SCALE_BITS-1:0]  scale_q2;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [SAMPLE_BITS-1:0] negated;

    assign negated = -diff_q[c][SAMPLE_BITS-1:0];
    assign magnitude[c] = diff_q[c][SAMPLE_BITS] ? negated : diff_q[c][SAMPLE_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    mag_q[0] <= magnitude[0][MAG_BITS-1:0];
    mag_q[1] <= magnitude[1][MAG_BITS-1:0];
    far_q <= (magnitude[0][SAMPLE_BITS-1:MAG_BITS] != '0) || (magnitude[1][SAMPLE_BITS-1:MAG_BITS] != '0);
    scale_q2 <= scale_q1;
  end

  // stage 3, partial squares of the two 5-bit halves of each magnitude
  localparam int PART_BITS = MAG_BITS / 2;

  logic [2*PART_BITS-1:0] high_square_q [2];
  logic [2*PART_BITS-1:0] cross_q [2];
  logic [2*PART_BITS-1:0] low_square_q [2];
  logic                   far_q3;
  logic [SCALE_BITS-1:0]  scale_q3;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      high_square_q[c] <= mag_q[c][MAG_BITS-1:PART_BITS] * mag_q[c][MAG_BITS-1:PART_BITS];
      cross_q[c] <= mag_q[c][MAG_BITS-1:PART_BITS] * mag_q[c][PART_BITS-1:0];
      low_square_q[c] <= mag_q[c][PART_BITS-1:0] * mag_q[c][PART_BITS-1:0];
    end
    far_q3 <= far_q;
    scale_q3 <= scale_q2;
  end

  // stage 4, squares, the cross term counts twice
  logic [DIST_BITS-1:0]  square_q [2];
  logic                  far_q4;
  logic [SCALE_BITS-1:0] scale_q4;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      square_q[c] <= {high_square_q[c], low_square_q[c]} + (DIST_BITS'(cross_q[c]) << (PART_BITS + 1));
    end
    far_q4 <= far_q3;
    scale_q4 <= scale_q3;
  end

  // stage 5, saturated distance
  logic [DIST_BITS:0]    distance;
  logic [DIST_BITS-1:0]  distance_q;
  logic [SCALE_BITS-1:0] scale_q5;

  assign distance = (DIST_BITS+1)'(square_q[0]) + (DIST_BITS+1)'(square_q[1]);

  always_ff @(posedge clk) begin
    if (far_q4 || distance[DIST_BITS]) begin
      distance_q <= '1;
    end else begin
      distance_q <= distance[DIST_BITS-1:0];
    end
    scale_q5 <= scale_q4;
  end

  // stage 6, products of the four 5-bit digits of the distance
  localparam int DIGITS = 4;
  localparam int DIGIT_BITS = DIST_BITS / DIGITS;
  localparam int DIGIT_PRODUCT_BITS = DIGIT_BITS + SCALE_BITS;

  logic [DIGIT_PRODUCT_BITS-1:0] digit_product_q [DIGITS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DIGITS; i++) begin
      digit_product_q[i] <= DIGIT_PRODUCT_BITS'(distance_q[i*DIGIT_BITS +: DIGIT_BITS]) * DIGIT_PRODUCT_BITS'(scale_q5);
    end
  end

  // stage 7, products of the two halves of the distance
  localparam int HALF_BITS = 2 * DIGIT_BITS;
  localparam int HALF_PRODUCT_BITS = HALF_BITS + SCALE_BITS;

  logic [HALF_PRODUCT_BITS-1:0] low_product_q;
  logic [HALF_PRODUCT_BITS-1:0] high_product_q;

  always_ff @(posedge clk) begin
    low_product_q <= HALF_PRODUCT_BITS'(digit_product_q[0]) + (HALF_PRODUCT_BITS'(digit_product_q[1]) << DIGIT_BITS);
    high_product_q <= HALF_PRODUCT_BITS'(digit_product_q[2]) + (HALF_PRODUCT_BITS'(digit_product_q[3]) << DIGIT_BITS);
  end

  // stage 8, scaled and clipped cost
  logic [SCALED_BITS-1:0] scaled;

  assign scaled = SCALED_BITS'((PRODUCT_BITS'(low_product_q) + (PRODUCT_BITS'(high_product_q) << HALF_BITS)) >> EMISSION_SHIFT);

  always_ff @(posedge clk) begin
    if (scaled[SCALED_BITS-1:COST_BITS] != '0) begin
      cost <= '1;
    end else begin
      cost <= scaled[COST_BITS-1:0];
    end
  end

endmodule
