// Central channel pipeline. The sample bus, the table broadcast and the tile
// reset run north with a register stage every two tile rows, the first stage
// being the driver's own output register. Each row's records and credits run
// south through a register beside its row pair and one beside every row pair
// below it, to the packer and the dispatcher in the strip.
module pda_channel
  import pda_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_rst_n,

  input  logic [ROWS-1:0]                    bus_strobe,
  input  logic                               bus_first,
  input  logic [8*SAMPLE_BITS-1:0]           bus_data,
  input  logic                               bus_cfg_we,
  input  logic [TABLE_ADDR_BITS-1:0]         bus_cfg_addr,
  input  logic [11:0]                        bus_cfg_wdata,

  output logic [TILES-1:0]                   tile_rst_n,
  output logic [TILES-1:0]                   tile_smp_valid,
  output logic [TILES-1:0]                   tile_smp_first,
  output logic [TILES-1:0][4*SAMPLE_BITS-1:0] tile_smp_data,
  output logic [TILES-1:0]                   tile_cfg_we,
  output logic [TILES-1:0][TABLE_ADDR_BITS-1:0] tile_cfg_addr,
  output logic [TILES-1:0][11:0]             tile_cfg_wdata,

  input  logic [TILES-1:0]                   tile_smp_taken,
  input  logic [TILES-1:0]                   tile_rec_valid,
  input  logic [TILES-1:0]                   tile_rec_well,
  input  logic [TILES-1:0][28:0]             tile_rec_data,

  output logic [ROWS-1:0][1:0]               row_taken,
  output logic [ROWS-1:0][1:0]               row_rec_valid,
  output logic [ROWS-1:0][1:0]               row_rec_well,
  output logic [ROWS-1:0][1:0][28:0]         row_rec_data
);

  localparam int PAIRS = ROWS / 2;

  // Northbound stages
  // Stage p feeds row pair p. Stage 0 is the driver's output register.
  typedef struct packed {
    logic [ROWS-1:0]                strobe;
    logic                           first;
    logic [8*SAMPLE_BITS-1:0]       data;
    logic                           cfg_we;
    logic [TABLE_ADDR_BITS-1:0]     cfg_addr;
    logic [11:0]                    cfg_wdata;
  } north_t;

  north_t                bus;
  north_t [PAIRS-1:1]    north_q;
  logic   [PAIRS-1:0]    rst_n_q;

  assign bus = {bus_strobe, bus_first, bus_data, bus_cfg_we, bus_cfg_addr, bus_cfg_wdata};

  always_ff @(posedge clk) begin
    north_q[1] <= bus;
    rst_n_q[0] <= core_rst_n;
  end

  for (genvar p = 2; p < PAIRS; p++) begin : gen_north
    always_ff @(posedge clk) begin
      north_q[p] <= north_q[p-1];
    end
  end

  for (genvar p = 1; p < PAIRS; p++) begin : gen_reset
    always_ff @(posedge clk) begin
      rst_n_q[p] <= rst_n_q[p-1];
    end
  end

  // Tile taps
  // Tile 2r is the west tile of row r with samples 0 to 3 of the beat, tile
  // 2r+1 the east tile with samples 4 to 7.
  for (genvar t = 0; t < TILES; t++) begin : gen_tap
    localparam int ROW = t / 2;
    localparam int PAIR = t / 4;
    localparam int SIDE = t % 2;

    north_t tap;

    if (PAIR == 0) begin : gen_first
      assign tap = bus;
    end else begin : gen_later
      assign tap = north_q[PAIR];
    end

    assign tile_rst_n[t] = rst_n_q[PAIR];
    assign tile_smp_valid[t] = tap.strobe[ROW];
    assign tile_smp_first[t] = tap.first;
    assign tile_smp_data[t] = tap.data[4*SAMPLE_BITS*SIDE +: 4*SAMPLE_BITS];
    assign tile_cfg_we[t] = tap.cfg_we;
    assign tile_cfg_addr[t] = tap.cfg_addr;
    assign tile_cfg_wdata[t] = tap.cfg_wdata;
  end

  // Southbound stages
  // A row's bundle is {taken, valid, well, data}, east tile above west.
  for (genvar r = 0; r < ROWS; r++) begin : gen_south
    localparam int PAIR = r / 2;

    logic [63:0]          tap;
    logic [PAIR:0][63:0]  hop;

    assign tap = {tile_smp_taken[2*r+1], tile_smp_taken[2*r],
                  tile_rec_valid[2*r+1], tile_rec_valid[2*r],
                  tile_rec_well[2*r+1], tile_rec_well[2*r],
                  tile_rec_data[2*r+1], tile_rec_data[2*r]};

    always_ff @(posedge clk) begin
      hop[PAIR] <= tap;
    end

    for (genvar k = 0; k < PAIR; k++) begin : gen_hop
      always_ff @(posedge clk) begin
        hop[k] <= hop[k+1];
      end
    end

    assign {row_taken[r], row_rec_valid[r], row_rec_well[r], row_rec_data[r]} = hop[0];
  end

endmodule
