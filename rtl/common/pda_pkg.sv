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

  // tile schedule
  localparam int WELLS = 2;
  localparam int STATES = 5;
  localparam int BASES = 4;
  localparam int INPUT_DEPTH = 4;

  // tile register file entry: five cost sums, Gs, Qs, N and S
  localparam int ENTRY_BITS = STATES * SUM_BITS + 2 * SCORE_BITS + NORM_BITS + SIGNAL_BITS;

  // duration minus 1 and lane index, for D up to 16
  localparam int DUR_BITS = 4;

  localparam int SCALE_BITS = 8;

  // renormalization step n, -765 to 0
  localparam int STEP_BITS = 11;

  // table addresses
  localparam int TAB_MEAN = 0;
  localparam int TAB_SCALE = 10;
  localparam int TAB_GAPDUR = 15;
  localparam int TAB_WIDTH = 31;
  localparam int TAB_WIDTH_STRIDE = 16;
  localparam int TAB_TRANS_GG = 96;
  localparam int TAB_TRANS_PG = 97;
  localparam int TAB_TRANS_GP = 98;

endpackage
