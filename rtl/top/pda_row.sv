// Back end of one tile row, with its packer, back-pointer SRAM and traceback engine
module pda_row
  import pda_pkg::*;
#(
  parameter int ROW = 0,
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [1:0]           rec_valid,
  input  logic [1:0]           rec_well,
  input  logic [1:0][28:0]     rec_data,

  input  logic [3:0]           desc_ended,
  input  logic [3:0]           desc_lap,
  input  logic [3:0]           desc_error,
  input  logic [3:0]           desc_acq_first,
  input  logic [3:0]           desc_acq_last,
  input  logic [3:0][10:0]     desc_beats,

  output logic                 seg_valid,
  output logic [34:0]          seg_data,
  input  logic                 seg_taken,

  output logic [2:0]           engine_seq
);

  logic         write_now;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic [2:0]   landed_seq;
  logic [7:0]   sram_addr;
  logic         sram_we;
  logic         sram_ce;
  logic [127:0] sram_rd;

  pda_packer #(
    .ROW (ROW)
  ) u_packer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .rec_valid  (rec_valid),
    .rec_well   (rec_well),
    .rec_data   (rec_data),
    .desc_ended (desc_ended),
    .desc_lap   (desc_lap),
    .desc_beats (desc_beats),
    .write_now  (write_now),
    .write_addr (write_addr),
    .write_data (write_data),
    .landed_seq (landed_seq)
  );

  pda_sram_256x128 u_sram (
    .rd_out  (sram_rd),
    .addr_in (sram_addr),
    .we_in   (sram_we),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (sram_ce)
  );

  pda_traceback #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_traceback (
    .clk            (clk),
    .rst            (rst),
    .landed_seq     (landed_seq),
    .desc_error     (desc_error),
    .desc_acq_first (desc_acq_first),
    .desc_acq_last  (desc_acq_last),
    .write_now      (write_now),
    .write_addr     (write_addr),
    .sram_addr      (sram_addr),
    .sram_we        (sram_we),
    .sram_ce        (sram_ce),
    .sram_rd        (sram_rd),
    .seg_valid      (seg_valid),
    .seg_data       (seg_data),
    .seg_taken      (seg_taken),
    .engine_seq     (engine_seq)
  );

endmodule
