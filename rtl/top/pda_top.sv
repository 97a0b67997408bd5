// Malkoha-PDA top level, with the chunk dispatcher, sixteen decoder tiles,
// eight back-pointer SRAMs with their packers and traceback engines, the
// output merge and the APB registers. The core runs on clk and the APB slave on
// pclk, and both resets enter their domains through synchronizers.
module pda_top
  import pda_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [18:0]  s_axis_tuser,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  // Chains 32 and 33 are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [34:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [34:0]  scan_out
);

  // Core reset
  logic core_rst_n;
  logic rst;

  pda_sync2 u_sync_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  assign rst = !core_rst_n;

  // Unit reset copies
  // Each unit gets its own copy one stage after the synchronizer, so that the
  // copies are placed at their units and no single net spans the strip. All
  // copies release in the same cycle.
  (* keep *) logic rst_dispatch;
  (* keep *) logic rst_merge;
  (* keep *) logic rst_regs;
  (* keep *) logic [ROWS-1:0] rst_row;

  always_ff @(posedge clk) begin
    rst_dispatch <= rst;
    rst_merge <= rst;
    rst_regs <= rst;
    rst_row <= {ROWS{rst}};
  end

  // Dispatcher
  logic                         enable;
  logic [ROWS-1:0]              bus_strobe;
  logic                         bus_first;
  logic [8*SAMPLE_BITS-1:0]     bus_data;
  logic [ROWS-1:0][1:0]         row_taken;
  logic [ROWS-1:0][2:0]         engine_seq;
  logic [3:0]                   desc_ended;
  logic [3:0]                   desc_lap;
  logic [3:0]                   desc_error;
  logic [3:0]                   desc_acq_first;
  logic [3:0]                   desc_acq_last;
  logic [3:0][15:0]             desc_tag;
  logic [3:0][10:0]             desc_beats;
  logic                         desc_release;
  logic [1:0]                   desc_release_slot;
  logic                         group_started;
  logic                         group_failed;
  logic                         stall_cycle;
  logic                         in_group;
  logic                         dispatch_quiet;

  pda_dispatch u_dispatch (
    .clk               (clk),
    .rst               (rst_dispatch),
    .scan_en           (scan_en),
    .enable            (enable),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .smp_strobe        (bus_strobe),
    .smp_first         (bus_first),
    .smp_data          (bus_data),
    .smp_taken         (row_taken),
    .engine_seq        (engine_seq),
    .desc_ended        (desc_ended),
    .desc_lap          (desc_lap),
    .desc_error        (desc_error),
    .desc_acq_first    (desc_acq_first),
    .desc_acq_last     (desc_acq_last),
    .desc_tag          (desc_tag),
    .desc_beats        (desc_beats),
    .desc_release      (desc_release),
    .desc_release_slot (desc_release_slot),
    .group_started     (group_started),
    .group_failed      (group_failed),
    .stall_cycle       (stall_cycle),
    .in_group          (in_group),
    .quiet             (dispatch_quiet)
  );

  // Central channel
  logic                                  cfg_we;
  logic [TABLE_ADDR_BITS-1:0]            cfg_addr;
  logic [11:0]                           cfg_wdata;
  logic [TILES-1:0]                      tile_rst_n;
  logic [TILES-1:0]                      tile_smp_valid;
  logic [TILES-1:0]                      tile_smp_first;
  logic [TILES-1:0][4*SAMPLE_BITS-1:0]   tile_smp_data;
  logic [TILES-1:0]                      tile_cfg_we;
  logic [TILES-1:0][TABLE_ADDR_BITS-1:0] tile_cfg_addr;
  logic [TILES-1:0][11:0]                tile_cfg_wdata;
  logic [TILES-1:0]                      tile_smp_taken;
  logic [TILES-1:0]                      tile_rec_valid;
  logic [TILES-1:0]                      tile_rec_well;
  logic [TILES-1:0][28:0]                tile_rec_data;
  logic [ROWS-1:0][1:0]                  row_rec_valid;
  logic [ROWS-1:0][1:0]                  row_rec_well;
  logic [ROWS-1:0][1:0][28:0]            row_rec_data;

  // Record bits 31:29 are always 0 and the frame number is implied by the
  // packer's count, so neither travels south.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][2:0]                 tile_rec_spare;
  logic [TILES-1:0][6:0]                 tile_rec_frame;
  /* verilator lint_on UNUSEDSIGNAL */

  pda_channel u_channel (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .bus_strobe     (bus_strobe),
    .bus_first      (bus_first),
    .bus_data       (bus_data),
    .bus_cfg_we     (cfg_we),
    .bus_cfg_addr   (cfg_addr),
    .bus_cfg_wdata  (cfg_wdata),
    .tile_rst_n     (tile_rst_n),
    .tile_smp_valid (tile_smp_valid),
    .tile_smp_first (tile_smp_first),
    .tile_smp_data  (tile_smp_data),
    .tile_cfg_we    (tile_cfg_we),
    .tile_cfg_addr  (tile_cfg_addr),
    .tile_cfg_wdata (tile_cfg_wdata),
    .tile_smp_taken (tile_smp_taken),
    .tile_rec_valid (tile_rec_valid),
    .tile_rec_well  (tile_rec_well),
    .tile_rec_data  (tile_rec_data),
    .row_taken      (row_taken),
    .row_rec_valid  (row_rec_valid),
    .row_rec_well   (row_rec_well),
    .row_rec_data   (row_rec_data)
  );

  // Tiles
  // Tile t sits in row t / 2, west for even t and east for odd t, and carries
  // scan chains 2t and 2t + 1.

  pda_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .smp_valid (tile_smp_valid[0]),
    .smp_first (tile_smp_first[0]),
    .smp_data  (tile_smp_data[0]),
    .smp_taken (tile_smp_taken[0]),
    .rec_valid (tile_rec_valid[0]),
    .rec_well  (tile_rec_well[0]),
    .rec_frame (tile_rec_frame[0]),
    .rec_data  ({tile_rec_spare[0], tile_rec_data[0]}),
    .cfg_we    (tile_cfg_we[0]),
    .cfg_addr  (tile_cfg_addr[0]),
    .cfg_wdata (tile_cfg_wdata[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  pda_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .smp_valid (tile_smp_valid[1]),
    .smp_first (tile_smp_first[1]),
    .smp_data  (tile_smp_data[1]),
    .smp_taken (tile_smp_taken[1]),
    .rec_valid (tile_rec_valid[1]),
    .rec_well  (tile_rec_well[1]),
    .rec_frame (tile_rec_frame[1]),
    .rec_data  ({tile_rec_spare[1], tile_rec_data[1]}),
    .cfg_we    (tile_cfg_we[1]),
    .cfg_addr  (tile_cfg_addr[1]),
    .cfg_wdata (tile_cfg_wdata[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  pda_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .smp_valid (tile_smp_valid[2]),
    .smp_first (tile_smp_first[2]),
    .smp_data  (tile_smp_data[2]),
    .smp_taken (tile_smp_taken[2]),
    .rec_valid (tile_rec_valid[2]),
    .rec_well  (tile_rec_well[2]),
    .rec_frame (tile_rec_frame[2]),
    .rec_data  ({tile_rec_spare[2], tile_rec_data[2]}),
    .cfg_we    (tile_cfg_we[2]),
    .cfg_addr  (tile_cfg_addr[2]),
    .cfg_wdata (tile_cfg_wdata[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  pda_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .smp_valid (tile_smp_valid[3]),
    .smp_first (tile_smp_first[3]),
    .smp_data  (tile_smp_data[3]),
    .smp_taken (tile_smp_taken[3]),
    .rec_valid (tile_rec_valid[3]),
    .rec_well  (tile_rec_well[3]),
    .rec_frame (tile_rec_frame[3]),
    .rec_data  ({tile_rec_spare[3], tile_rec_data[3]}),
    .cfg_we    (tile_cfg_we[3]),
    .cfg_addr  (tile_cfg_addr[3]),
    .cfg_wdata (tile_cfg_wdata[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  pda_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .smp_valid (tile_smp_valid[4]),
    .smp_first (tile_smp_first[4]),
    .smp_data  (tile_smp_data[4]),
    .smp_taken (tile_smp_taken[4]),
    .rec_valid (tile_rec_valid[4]),
    .rec_well  (tile_rec_well[4]),
    .rec_frame (tile_rec_frame[4]),
    .rec_data  ({tile_rec_spare[4], tile_rec_data[4]}),
    .cfg_we    (tile_cfg_we[4]),
    .cfg_addr  (tile_cfg_addr[4]),
    .cfg_wdata (tile_cfg_wdata[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  pda_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .smp_valid (tile_smp_valid[5]),
    .smp_first (tile_smp_first[5]),
    .smp_data  (tile_smp_data[5]),
    .smp_taken (tile_smp_taken[5]),
    .rec_valid (tile_rec_valid[5]),
    .rec_well  (tile_rec_well[5]),
    .rec_frame (tile_rec_frame[5]),
    .rec_data  ({tile_rec_spare[5], tile_rec_data[5]}),
    .cfg_we    (tile_cfg_we[5]),
    .cfg_addr  (tile_cfg_addr[5]),
    .cfg_wdata (tile_cfg_wdata[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  pda_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .smp_valid (tile_smp_valid[6]),
    .smp_first (tile_smp_first[6]),
    .smp_data  (tile_smp_data[6]),
    .smp_taken (tile_smp_taken[6]),
    .rec_valid (tile_rec_valid[6]),
    .rec_well  (tile_rec_well[6]),
    .rec_frame (tile_rec_frame[6]),
    .rec_data  ({tile_rec_spare[6], tile_rec_data[6]}),
    .cfg_we    (tile_cfg_we[6]),
    .cfg_addr  (tile_cfg_addr[6]),
    .cfg_wdata (tile_cfg_wdata[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  pda_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .smp_valid (tile_smp_valid[7]),
    .smp_first (tile_smp_first[7]),
    .smp_data  (tile_smp_data[7]),
    .smp_taken (tile_smp_taken[7]),
    .rec_valid (tile_rec_valid[7]),
    .rec_well  (tile_rec_well[7]),
    .rec_frame (tile_rec_frame[7]),
    .rec_data  ({tile_rec_spare[7], tile_rec_data[7]}),
    .cfg_we    (tile_cfg_we[7]),
    .cfg_addr  (tile_cfg_addr[7]),
    .cfg_wdata (tile_cfg_wdata[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  pda_tile u_tile_8 (
    .clk       (clk),
    .rst_n     (tile_rst_n[8]),
    .smp_valid (tile_smp_valid[8]),
    .smp_first (tile_smp_first[8]),
    .smp_data  (tile_smp_data[8]),
    .smp_taken (tile_smp_taken[8]),
    .rec_valid (tile_rec_valid[8]),
    .rec_well  (tile_rec_well[8]),
    .rec_frame (tile_rec_frame[8]),
    .rec_data  ({tile_rec_spare[8], tile_rec_data[8]}),
    .cfg_we    (tile_cfg_we[8]),
    .cfg_addr  (tile_cfg_addr[8]),
    .cfg_wdata (tile_cfg_wdata[8]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[17:16]),
    .scan_out  (scan_out[17:16])
  );

  pda_tile u_tile_9 (
    .clk       (clk),
    .rst_n     (tile_rst_n[9]),
    .smp_valid (tile_smp_valid[9]),
    .smp_first (tile_smp_first[9]),
    .smp_data  (tile_smp_data[9]),
    .smp_taken (tile_smp_taken[9]),
    .rec_valid (tile_rec_valid[9]),
    .rec_well  (tile_rec_well[9]),
    .rec_frame (tile_rec_frame[9]),
    .rec_data  ({tile_rec_spare[9], tile_rec_data[9]}),
    .cfg_we    (tile_cfg_we[9]),
    .cfg_addr  (tile_cfg_addr[9]),
    .cfg_wdata (tile_cfg_wdata[9]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:18]),
    .scan_out  (scan_out[19:18])
  );

  pda_tile u_tile_10 (
    .clk       (clk),
    .rst_n     (tile_rst_n[10]),
    .smp_valid (tile_smp_valid[10]),
    .smp_first (tile_smp_first[10]),
    .smp_data  (tile_smp_data[10]),
    .smp_taken (tile_smp_taken[10]),
    .rec_valid (tile_rec_valid[10]),
    .rec_well  (tile_rec_well[10]),
    .rec_frame (tile_rec_frame[10]),
    .rec_data  ({tile_rec_spare[10], tile_rec_data[10]}),
    .cfg_we    (tile_cfg_we[10]),
    .cfg_addr  (tile_cfg_addr[10]),
    .cfg_wdata (tile_cfg_wdata[10]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[21:20]),
    .scan_out  (scan_out[21:20])
  );

  pda_tile u_tile_11 (
    .clk       (clk),
    .rst_n     (tile_rst_n[11]),
    .smp_valid (tile_smp_valid[11]),
    .smp_first (tile_smp_first[11]),
    .smp_data  (tile_smp_data[11]),
    .smp_taken (tile_smp_taken[11]),
    .rec_valid (tile_rec_valid[11]),
    .rec_well  (tile_rec_well[11]),
    .rec_frame (tile_rec_frame[11]),
    .rec_data  ({tile_rec_spare[11], tile_rec_data[11]}),
    .cfg_we    (tile_cfg_we[11]),
    .cfg_addr  (tile_cfg_addr[11]),
    .cfg_wdata (tile_cfg_wdata[11]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:22]),
    .scan_out  (scan_out[23:22])
  );

  pda_tile u_tile_12 (
    .clk       (clk),
    .rst_n     (tile_rst_n[12]),
    .smp_valid (tile_smp_valid[12]),
    .smp_first (tile_smp_first[12]),
    .smp_data  (tile_smp_data[12]),
    .smp_taken (tile_smp_taken[12]),
    .rec_valid (tile_rec_valid[12]),
    .rec_well  (tile_rec_well[12]),
    .rec_frame (tile_rec_frame[12]),
    .rec_data  ({tile_rec_spare[12], tile_rec_data[12]}),
    .cfg_we    (tile_cfg_we[12]),
    .cfg_addr  (tile_cfg_addr[12]),
    .cfg_wdata (tile_cfg_wdata[12]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[25:24]),
    .scan_out  (scan_out[25:24])
  );

  pda_tile u_tile_13 (
    .clk       (clk),
    .rst_n     (tile_rst_n[13]),
    .smp_valid (tile_smp_valid[13]),
    .smp_first (tile_smp_first[13]),
    .smp_data  (tile_smp_data[13]),
    .smp_taken (tile_smp_taken[13]),
    .rec_valid (tile_rec_valid[13]),
    .rec_well  (tile_rec_well[13]),
    .rec_frame (tile_rec_frame[13]),
    .rec_data  ({tile_rec_spare[13], tile_rec_data[13]}),
    .cfg_we    (tile_cfg_we[13]),
    .cfg_addr  (tile_cfg_addr[13]),
    .cfg_wdata (tile_cfg_wdata[13]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:26]),
    .scan_out  (scan_out[27:26])
  );

  pda_tile u_tile_14 (
    .clk       (clk),
    .rst_n     (tile_rst_n[14]),
    .smp_valid (tile_smp_valid[14]),
    .smp_first (tile_smp_first[14]),
    .smp_data  (tile_smp_data[14]),
    .smp_taken (tile_smp_taken[14]),
    .rec_valid (tile_rec_valid[14]),
    .rec_well  (tile_rec_well[14]),
    .rec_frame (tile_rec_frame[14]),
    .rec_data  ({tile_rec_spare[14], tile_rec_data[14]}),
    .cfg_we    (tile_cfg_we[14]),
    .cfg_addr  (tile_cfg_addr[14]),
    .cfg_wdata (tile_cfg_wdata[14]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[29:28]),
    .scan_out  (scan_out[29:28])
  );

  pda_tile u_tile_15 (
    .clk       (clk),
    .rst_n     (tile_rst_n[15]),
    .smp_valid (tile_smp_valid[15]),
    .smp_first (tile_smp_first[15]),
    .smp_data  (tile_smp_data[15]),
    .smp_taken (tile_smp_taken[15]),
    .rec_valid (tile_rec_valid[15]),
    .rec_well  (tile_rec_well[15]),
    .rec_frame (tile_rec_frame[15]),
    .rec_data  ({tile_rec_spare[15], tile_rec_data[15]}),
    .cfg_we    (tile_cfg_we[15]),
    .cfg_addr  (tile_cfg_addr[15]),
    .cfg_wdata (tile_cfg_wdata[15]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:30]),
    .scan_out  (scan_out[31:30])
  );

  // Chains 32 and 33 through the top's own clk and pclk flip-flops are
  // stitched by the flow.
  assign scan_out[34:32] = 3'b000;

  // Row back ends
  logic [ROWS-1:0]       seg_valid;
  logic [ROWS-1:0][34:0] seg_data;
  logic [ROWS-1:0]       seg_taken;

  pda_row #(
    .ROW (0)
  ) u_row_0 (
    .clk            (clk),
    .rst            (rst_row[0]),
    .scan_en        (scan_en),
    .rec_valid      (row_rec_valid[0]),
    .rec_well       (row_rec_well[0]),
    .rec_data       (row_rec_data[0]),
    .desc_ended     (desc_ended),
    .desc_lap       (desc_lap),
    .desc_error     (desc_error),
    .desc_acq_first (desc_acq_first),
    .desc_acq_last  (desc_acq_last),
    .desc_beats     (desc_beats),
    .seg_valid      (seg_valid[0]),
    .seg_data       (seg_data[0]),
    .seg_taken      (seg_taken[0]),
    .engine_seq     (engine_seq[0])
  );

  pda_row #(
    .ROW (1)
  ) u_row_1 (
    .clk            (clk),
    .rst            (rst_row[1]),
    .scan_en        (scan_en),
    .rec_valid      (row_rec_valid[1]),
    .rec_well       (row_rec_well[1]),
    .rec_data       (row_rec_data[1]),
    .desc_ended     (desc_ended),
    .desc_lap       (desc_lap),
    .desc_error     (desc_error),
    .desc_acq_first (desc_acq_first),
    .desc_acq_last  (desc_acq_last),
    .desc_beats     (desc_beats),
    .seg_valid      (seg_valid[1]),
    .seg_data       (seg_data[1]),
    .seg_taken      (seg_taken[1]),
    .engine_seq     (engine_seq[1])
  );

  pda_row #(
    .ROW (2)
  ) u_row_2 (
    .clk            (clk),
    .rst            (rst_row[2]),
    .scan_en        (scan_en),
    .rec_valid      (row_rec_valid[2]),
    .rec_well       (row_rec_well[2]),
    .rec_data       (row_rec_data[2]),
    .desc_ended     (desc_ended),
    .desc_lap       (desc_lap),
    .desc_error     (desc_error),
    .desc_acq_first (desc_acq_first),
    .desc_acq_last  (desc_acq_last),
    .desc_beats     (desc_beats),
    .seg_valid      (seg_valid[2]),
    .seg_data       (seg_data[2]),
    .seg_taken      (seg_taken[2]),
    .engine_seq     (engine_seq[2])
  );

  pda_row #(
    .ROW (3)
  ) u_row_3 (
    .clk            (clk),
    .rst            (rst_row[3]),
    .scan_en        (scan_en),
    .rec_valid      (row_rec_valid[3]),
    .rec_well       (row_rec_well[3]),
    .rec_data       (row_rec_data[3]),
    .desc_ended     (desc_ended),
    .desc_lap       (desc_lap),
    .desc_error     (desc_error),
    .desc_acq_first (desc_acq_first),
    .desc_acq_last  (desc_acq_last),
    .desc_beats     (desc_beats),
    .seg_valid      (seg_valid[3]),
    .seg_data       (seg_data[3]),
    .seg_taken      (seg_taken[3]),
    .engine_seq     (engine_seq[3])
  );

  pda_row #(
    .ROW (4)
  ) u_row_4 (
    .clk            (clk),
    .rst            (rst_row[4]),
    .scan_en        (scan_en),
    .rec_valid      (row_rec_valid[4]),
    .rec_well       (row_rec_well[4]),
    .rec_data       (row_rec_data[4]),
    .desc_ended     (desc_ended),
    .desc_lap       (desc_lap),
    .desc_error     (desc_error),
    .desc_acq_first (desc_acq_first),
    .desc_acq_last  (desc_acq_last),
    .desc_beats     (desc_beats),
    .seg_valid      (seg_valid[4]),
    .seg_data       (seg_data[4]),
    .seg_taken      (seg_taken[4]),
    .engine_seq     (engine_seq[4])
  );

  pda_row #(
    .ROW (5)
  ) u_row_5 (
    .clk            (clk),
    .rst            (rst_row[5]),
    .scan_en        (scan_en),
    .rec_valid      (row_rec_valid[5]),
    .rec_well       (row_rec_well[5]),
    .rec_data       (row_rec_data[5]),
    .desc_ended     (desc_ended),
    .desc_lap       (desc_lap),
    .desc_error     (desc_error),
    .desc_acq_first (desc_acq_first),
    .desc_acq_last  (desc_acq_last),
    .desc_beats     (desc_beats),
    .seg_valid      (seg_valid[5]),
    .seg_data       (seg_data[5]),
    .seg_taken      (seg_taken[5]),
    .engine_seq     (engine_seq[5])
  );

  pda_row #(
    .ROW (6)
  ) u_row_6 (
    .clk            (clk),
    .rst            (rst_row[6]),
    .scan_en        (scan_en),
    .rec_valid      (row_rec_valid[6]),
    .rec_well       (row_rec_well[6]),
    .rec_data       (row_rec_data[6]),
    .desc_ended     (desc_ended),
    .desc_lap       (desc_lap),
    .desc_error     (desc_error),
    .desc_acq_first (desc_acq_first),
    .desc_acq_last  (desc_acq_last),
    .desc_beats     (desc_beats),
    .seg_valid      (seg_valid[6]),
    .seg_data       (seg_data[6]),
    .seg_taken      (seg_taken[6]),
    .engine_seq     (engine_seq[6])
  );

  pda_row #(
    .ROW (7)
  ) u_row_7 (
    .clk            (clk),
    .rst            (rst_row[7]),
    .scan_en        (scan_en),
    .rec_valid      (row_rec_valid[7]),
    .rec_well       (row_rec_well[7]),
    .rec_data       (row_rec_data[7]),
    .desc_ended     (desc_ended),
    .desc_lap       (desc_lap),
    .desc_error     (desc_error),
    .desc_acq_first (desc_acq_first),
    .desc_acq_last  (desc_acq_last),
    .desc_beats     (desc_beats),
    .seg_valid      (seg_valid[7]),
    .seg_data       (seg_data[7]),
    .seg_taken      (seg_taken[7]),
    .engine_seq     (engine_seq[7])
  );

  // Output merge
  logic segment_sent;
  logic merge_quiet;

  pda_merge u_merge (
    .clk               (clk),
    .rst               (rst_merge),
    .scan_en           (scan_en),
    .seg_valid         (seg_valid),
    .seg_data          (seg_data),
    .seg_taken         (seg_taken),
    .desc_error        (desc_error),
    .desc_acq_first    (desc_acq_first),
    .desc_acq_last     (desc_acq_last),
    .desc_tag          (desc_tag),
    .desc_release      (desc_release),
    .desc_release_slot (desc_release_slot),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .segment_sent      (segment_sent),
    .quiet             (merge_quiet)
  );

  // Registers
  logic        req;
  logic [9:0]  req_addr;
  logic [11:0] req_wdata;
  logic        req_write;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  pda_regs u_regs (
    .clk           (clk),
    .rst           (rst_regs),
    .scan_en       (scan_en),
    .req           (req),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_write     (req_write),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .in_group      (in_group),
    .idle          (dispatch_quiet & merge_quiet),
    .group_started (group_started),
    .group_failed  (group_failed),
    .segment_sent  (segment_sent),
    .stall_cycle   (stall_cycle),
    .enable        (enable),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata)
  );

  pda_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .rst_n       (rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_write   (req_write),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

endmodule
