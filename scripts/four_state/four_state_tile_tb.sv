// Four-state reset bench of pda_tile, whose control outputs must be known after reset
`timescale 1ns / 10ps

module four_state_tile_tb;

  localparam int RESET_CYCLES = 64;
  localparam int IDLE_CYCLES = 400;

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic        smp_first;
  logic [47:0] smp_data;
  logic        smp_taken;
  logic        rec_valid;
  logic        rec_well;
  logic [6:0]  rec_frame;
  logic [31:0] rec_data;
  logic        cfg_we;
  logic [6:0]  cfg_addr;
  logic [11:0] cfg_wdata;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  logic        checking;
  int          cycles;
  int          unknowns;
  int          taken;
  int          records;

  pda_tile u_tile (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_data  (smp_data),
    .smp_taken (smp_taken),
    .rec_valid (rec_valid),
    .rec_well  (rec_well),
    .rec_frame (rec_frame),
    .rec_data  (rec_data),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 1 GHz clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // control outputs
  // scan_out is checked too, since the RTL drives it to 0 with scan_en at 0.
  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      check("smp_taken", smp_taken);
      check("rec_valid", rec_valid);
      check("scan_out[0]", scan_out[0]);
      check("scan_out[1]", scan_out[1]);
      taken += int'(smp_taken === 1'b1);
      records += int'(rec_valid === 1'b1);
    end
  end

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("FAIL %s is %b at %0.1f ns, cycle %0d after reset", name, value, $realtime, cycles);
    end
  endtask

  initial begin
    checking = 1'b0;
    cycles = 0;
    unknowns = 0;
    taken = 0;
    records = 0;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = '0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // reset
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    checking = 1'b1;
    $display("reset released at %0.1f ns", $realtime);

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // one table write and one frame pair
    cfg_we <= 1'b1;
    cfg_addr <= 7'd96;
    cfg_wdata <= 12'd3;
    @(posedge clk);
    cfg_we <= 1'b0;
    smp_valid <= 1'b1;
    smp_first <= 1'b1;
    smp_data <= 48'h010_020_030_040;
    @(posedge clk);
    smp_valid <= 1'b0;
    smp_first <= 1'b0;
    smp_data <= '0;
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("four-state: %0d cycles checked after reset, %0d unknown values, %0d smp_taken and %0d rec_valid cycles",
             cycles, unknowns, taken, records);
    if (unknowns == 0)
      $display("four-state: PASS");
    else
      $display("four-state: FAIL");
    $finish;
  end

endmodule
