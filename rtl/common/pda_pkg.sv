// Malkoha-PDA shared constants
package pda_pkg;

  // longest segment in frames, 10 to 16
  localparam int D = 12;

  // first frame of a group's window
  localparam int W = 17 - D;

  localparam int FRAMES = 128;
  localparam int TILES = 16;
  localparam int ROWS = 8;

  localparam int SAMPLE_BITS = 12;
  localparam int COST_BITS = 8;
  localparam int SUM_BITS = 12;
  localparam int SCORE_BITS = 12;
  localparam int NORM_BITS = 14;
  localparam int SIGNAL_BITS = 17;
  localparam int LANE_BITS = 15;
  localparam int EMISSION_SHIFT = 12;
  localparam int NORM_STEP_MAX = 765;

  localparam int RECORD_BITS = 32;
  localparam int TABLE_ADDR_BITS = 7;
  localparam int TABLE_ENTRIES = 102;

endpackage
