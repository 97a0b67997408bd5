// Record packer for one tile row. Each record from the record path loads its
// own quarter of the frame register beside the SRAM, A records first and B
// records five cycles later, and the word is written at buffer x 128 + frame
// in the next cycle. A group has landed once its descriptor shows it closed
// and as many frames are written as the dispatcher sent to this row.
module pda_packer
  import pda_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [1:0]           rec_valid,
  input  logic [1:0]           rec_well,
  input  logic [1:0][28:0]     rec_data,

  input  logic [3:0]           desc_ended,
  input  logic [3:0]           desc_lap,
  input  logic [3:0][10:0]     desc_beats,

  output logic                 write_now,
  output logic [7:0]           write_addr,
  output logic [127:0]         write_data,
  output logic [2:0]           landed_seq
);

  // Frame register
  // Well w of the row sits at bits 32w+31:32w. The west tile holds wells 0
  // and 1, the east tile wells 2 and 3.
  logic [3:0][28:0] quarter;
  logic [3:0]       quarter_load;

  assign quarter_load[0] = rec_valid[0] & !rec_well[0];
  assign quarter_load[1] = rec_valid[0] & rec_well[0];
  assign quarter_load[2] = rec_valid[1] & !rec_well[1];
  assign quarter_load[3] = rec_valid[1] & rec_well[1];

  for (genvar w = 0; w < 4; w++) begin : gen_quarter
    logic quarter_clk;

    pda_clock_gate u_gate (
      .clk       (clk),
      .enable    (quarter_load[w]),
      .scan_en   (scan_en),
      .gated_clk (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      quarter[w] <= rec_data[w / 2];
    end

    assign write_data[32*w +: 32] = {3'b000, quarter[w]};
  end

  // Both tiles of a row run in lockstep, so their B records arrive together.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_now <= 1'b0;
    end else begin
      write_now <= quarter_load[1] & quarter_load[3];
    end
  end

  // Group accounting
  logic [2:0] seq;
  logic [7:0] written;
  logic [1:0] slot;
  logic [7:0] row_frames;
  logic       landed;

  // Beats 8t + ROW went to this row, so it received (beats + 7 - ROW) / 8 frames.
  // The packer may run up to four groups ahead of the merge, so the slot can
  // still hold the group four earlier, which the lap bit rules out.
  assign slot = seq[1:0];
  assign row_frames = 8'((desc_beats[slot] + 11'(ROWS - 1 - ROW)) >> 3);
  assign landed = desc_ended[slot] & (desc_lap[slot] == seq[2]) & (written == row_frames);

  assign write_addr = {seq[0], written[6:0]};
  assign landed_seq = seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq <= '0;
      written <= '0;
    end else if (landed) begin
      seq <= seq + 3'd1;
      written <= '0;
    end else if (write_now) begin
      written <= written + 8'd1;
    end
  end

endmodule
