// Model tables of the tile, written one entry at a time from the cfg_ port.
// Each entry has its own clock gate that opens in the cycle of its write, so
// the storage needs no hold multiplexer, and it holds the complement of its
// value since the kit's flip-flops have only an inverted output. Duration
// entries beyond D are not kept, as no lane reads them.
module pda_tile_tables
  import pda_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              cfg_we,
  input  logic [TABLE_ADDR_BITS-1:0]        cfg_addr,
  input  logic [SAMPLE_BITS-1:0]            cfg_wdata,
  output logic signed [SAMPLE_BITS-1:0]     mean [STATES][2],
  output logic [SCALE_BITS-1:0]             scale [STATES],
  output logic [COST_BITS-1:0]              gapdur [D],
  output logic [COST_BITS-1:0]              width [BASES][D],
  output logic [COST_BITS-1:0]              trans_gg,
  output logic [COST_BITS-1:0]              trans_pg,
  output logic [COST_BITS-1:0]              trans_gp [BASES]
);

  // means
  for (genvar k = 0; k < STATES; k++) begin : g_mean_state
    for (genvar c = 0; c < 2; c++) begin : g_mean_channel
      logic                   write_enable;
      logic                   gated_clk;
      logic [SAMPLE_BITS-1:0] value_q;

      assign write_enable = cfg_we && (cfg_addr == TABLE_ADDR_BITS'(TAB_MEAN + 2 * k + c));

      pda_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value_q <= ~cfg_wdata;
      end

      assign mean[k][c] = ~value_q;
    end
  end

  // scales
  for (genvar k = 0; k < STATES; k++) begin : g_scale
    logic                  write_enable;
    logic                  gated_clk;
    logic [SCALE_BITS-1:0] value_q;

    assign write_enable = cfg_we && (cfg_addr == TABLE_ADDR_BITS'(TAB_SCALE + k));

    pda_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= ~cfg_wdata[SCALE_BITS-1:0];
    end

    assign scale[k] = ~value_q;
  end

  // gap durations, index d - 1
  for (genvar i = 0; i < D; i++) begin : g_gapdur
    logic                 write_enable;
    logic                 gated_clk;
    logic [COST_BITS-1:0] value_q;

    assign write_enable = cfg_we && (cfg_addr == TABLE_ADDR_BITS'(TAB_GAPDUR + i + 1));

    pda_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= ~cfg_wdata[COST_BITS-1:0];
    end

    assign gapdur[i] = ~value_q;
  end

  // pulse widths, index d - 1
  for (genvar b = 0; b < BASES; b++) begin : g_width_base
    for (genvar i = 0; i < D; i++) begin : g_width
      logic                 write_enable;
      logic                 gated_clk;
      logic [COST_BITS-1:0] value_q;

      assign write_enable = cfg_we && (cfg_addr == TABLE_ADDR_BITS'(TAB_WIDTH + TAB_WIDTH_STRIDE * b + i + 1));

      pda_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value_q <= ~cfg_wdata[COST_BITS-1:0];
      end

      assign width[b][i] = ~value_q;
    end
  end

  // transitions
  logic                 trans_gg_write;
  logic                 trans_gg_clk;
  logic [COST_BITS-1:0] trans_gg_q;
  logic                 trans_pg_write;
  logic                 trans_pg_clk;
  logic [COST_BITS-1:0] trans_pg_q;

  assign trans_gg_write = cfg_we && (cfg_addr == TABLE_ADDR_BITS'(TAB_TRANS_GG));

  pda_clock_gate u_trans_gg_gate (
    .clk       (clk),
    .enable    (trans_gg_write),
    .scan_en   (scan_en),
    .gated_clk (trans_gg_clk)
  );

  always_ff @(posedge trans_gg_clk) begin
    trans_gg_q <= ~cfg_wdata[COST_BITS-1:0];
  end

  assign trans_gg = ~trans_gg_q;

  assign trans_pg_write = cfg_we && (cfg_addr == TABLE_ADDR_BITS'(TAB_TRANS_PG));

  pda_clock_gate u_trans_pg_gate (
    .clk       (clk),
    .enable    (trans_pg_write),
    .scan_en   (scan_en),
    .gated_clk (trans_pg_clk)
  );

  always_ff @(posedge trans_pg_clk) begin
    trans_pg_q <= ~cfg_wdata[COST_BITS-1:0];
  end

  assign trans_pg = ~trans_pg_q;

  for (genvar b = 0; b < BASES; b++) begin : g_trans_gp
    logic                 write_enable;
    logic                 gated_clk;
    logic [COST_BITS-1:0] value_q;

    assign write_enable = cfg_we && (cfg_addr == TABLE_ADDR_BITS'(TAB_TRANS_GP + b));

    pda_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= ~cfg_wdata[COST_BITS-1:0];
    end

    assign trans_gp[b] = ~value_q;
  end

endmodule
