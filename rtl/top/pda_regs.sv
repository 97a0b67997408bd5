// Register block in the clk domain. It takes each APB request from the
// handshake, copies the held address and data, decodes and reads in the next
// cycle and commits the access in the cycle after, then raises the
// acknowledge until the request falls. It keeps CTRL, the four counters, a
// read-back copy of the tables and drives the table broadcast to the tiles.
module pda_regs
  import pda_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       req,
  input  logic [9:0]                 req_addr,
  input  logic [11:0]                req_wdata,
  input  logic                       req_write,
  output logic                       ack,
  output logic [31:0]                ack_rdata,
  output logic                       ack_error,

  input  logic                       in_group,
  input  logic                       idle,
  input  logic                       group_started,
  input  logic                       group_failed,
  input  logic                       segment_sent,
  input  logic                       stall_cycle,

  output logic                       enable,
  output logic                       cfg_we,
  output logic [TABLE_ADDR_BITS-1:0] cfg_addr,
  output logic [11:0]                cfg_wdata
);

  localparam int MEANS = 10;
  localparam int SCALES = 5;
  localparam int UNUSED_ENTRY = MEANS + SCALES;
  localparam int COSTS = TABLE_ENTRIES - UNUSED_ENTRY - 1;

  // Request synchronizer
  logic req_sync;
  logic armed;

  pda_sync2 u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // A request still high from before a reset is ignored until it falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // Access pipeline
  logic        take;
  logic        decode_valid;
  logic        commit_valid;
  logic [9:0]  addr;
  logic [11:0] wdata;
  logic        write;

  assign take = req_sync & armed & !ack & !decode_valid & !commit_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      commit_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      decode_valid <= take;
      commit_valid <= decode_valid;
      if (commit_valid) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      addr <= req_addr;
      wdata <= req_wdata;
      write <= req_write;
    end
  end

  // Counters
  logic [3:0]       count_event;
  logic [3:0][31:0] counter;
  logic             clear;

  assign count_event = {stall_cycle, segment_sent, group_started, group_failed};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst || clear) begin
        counter[i] <= '0;
      end else if (count_event[i] && !(&counter[i])) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // Table read-back copy
  // Entry 15 is unmapped, so scales and costs are kept apart.
  logic [MEANS-1:0][11:0]                 mean_copy;
  logic [SCALES-1:0][7:0]                 scale_copy;
  logic [COSTS-1:0][7:0]                  cost_copy;
  logic [TABLE_ADDR_BITS-1:0]             entry;
  logic [11:0]                            table_value;

  assign entry = addr[TABLE_ADDR_BITS-1:0];

  always_comb begin
    table_value = '0;
    for (int i = 0; i < MEANS; i++) begin
      table_value = table_value | (mean_copy[i] & {12{entry == 7'(i)}});
    end
    for (int i = 0; i < SCALES; i++) begin
      table_value = table_value | ({4'b0, scale_copy[i]} & {12{entry == 7'(MEANS + i)}});
    end
    for (int i = 0; i < COSTS; i++) begin
      table_value = table_value | ({4'b0, cost_copy[i]} & {12{entry == 7'(UNUSED_ENTRY + 1 + i)}});
    end
  end

  // Decode and read
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_info;
  logic        hit_counter;
  logic        hit_table;
  logic [31:0] read_value;

  assign hit_ctrl = addr == 10'h000;
  assign hit_status = addr == 10'h001;
  assign hit_info = addr == 10'h002;
  assign hit_counter = addr[9:2] == 8'h01;
  assign hit_table = addr[9:7] == 3'b010 && entry < 7'(TABLE_ENTRIES) && entry != 7'(UNUSED_ENTRY);

  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value[0] = enable;
    end
    if (hit_status) begin
      read_value[2:0] = {in_group, idle, enable};
    end
    if (hit_info) begin
      read_value[23:0] = {8'(W), 8'(TILES), 8'(D)};
    end
    if (hit_counter) begin
      read_value = counter[addr[1:0]];
    end
    if (hit_table) begin
      read_value[11:0] = table_value;
    end
  end

  logic        held_ctrl;
  logic        held_table;
  logic        held_read_only;
  logic        held_unmapped;
  logic [31:0] held_value;

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      held_ctrl <= hit_ctrl;
      held_table <= hit_table;
      held_read_only <= hit_status | hit_info | hit_counter;
      held_unmapped <= !(hit_ctrl | hit_status | hit_info | hit_counter | hit_table);
      held_value <= read_value;
    end
  end

  // Commit
  logic refused;
  logic write_ctrl;
  logic write_table;

  // A table write committed in a cycle with the reset set takes no effect, so
  // that the read-back copy and the broadcast to the tiles are written together
  // or not at all. CTRL and the counters are inside the reset's branch below;
  // the response registers may take a value then, but the acknowledge that
  // qualifies them is held low and the next commit writes them again.
  assign refused = held_unmapped | (write & held_read_only) | (write & held_table & (enable | !idle));
  assign write_ctrl = commit_valid & write & held_ctrl;
  assign write_table = commit_valid & write & held_table & !refused & !rst;

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      ack_error <= refused;
      ack_rdata <= (write | refused) ? '0 : held_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      clear <= 1'b0;
      cfg_we <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= wdata[0];
      end
      clear <= write_ctrl & wdata[1];
      cfg_we <= write_table;
    end
  end

  always_ff @(posedge clk) begin
    if (write_table) begin
      cfg_addr <= entry;
      cfg_wdata <= wdata;
    end
  end

  // Each copy entry has its own clock gate, enabled in the cycle of its write.
  for (genvar i = 0; i < MEANS; i++) begin : gen_mean
    logic        entry_clk;
    logic [11:0] value;

    pda_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_table && entry == 7'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wdata;
    end

    assign mean_copy[i] = value;
  end

  for (genvar i = 0; i < SCALES; i++) begin : gen_scale
    logic       entry_clk;
    logic [7:0] value;

    pda_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_table && entry == 7'(MEANS + i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wdata[7:0];
    end

    assign scale_copy[i] = value;
  end

  for (genvar i = 0; i < COSTS; i++) begin : gen_cost
    logic       entry_clk;
    logic [7:0] value;

    pda_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_table && entry == 7'(UNUSED_ENTRY + 1 + i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wdata[7:0];
    end

    assign cost_copy[i] = value;
  end

endmodule
