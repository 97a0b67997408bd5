// Shift bench that drives stimulus.hex into the chains and records scan_out,
// then gives one capture edge with scan_en at 0 and unloads the chains
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 1,
  parameter int CYCLES = 1,
  parameter int UNLOAD = 1
);

  localparam realtime SHIFT_PERIOD = 10.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  int                response;
  int                unload;
  real               scan_en_gap;
  realtime           scan_en_changed;
  int                scan_en_violations;

  scan_shift_dut u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // scan_en timing rule
  // The top's flow constraints take scan_en as a multicycle path of 10 clk
  // periods, which holds only when every rising clk edge comes one shift
  // period or more after the last change of scan_en. Both edges are named
  // because Verilator takes a bare always @(scan_en) for logic, and the
  // time stamp then never moves.
  always @(posedge scan_en or negedge scan_en)
    scan_en_changed = $realtime;

  always @(posedge clk)
    if ($realtime - scan_en_changed < SHIFT_PERIOD) begin
      $display("ERROR: clk rises at %0.3f ns, %0.3f ns after scan_en changed, less than the shift period (%0.1f ns)",
               $realtime, $realtime - scan_en_changed, SHIFT_PERIOD);
      scan_en_violations++;
    end

  task automatic clock_pulse();
    clk = 1'b1;
    #5;
    clk = 1'b0;
    #1;
  endtask

  // 100 MHz shift clock
  // Inputs change after the falling edge, and scan_out is recorded just
  // before the rising edge, so a chain of n flip-flops shows input k at
  // record k + n. scan_en rises at time 0, so the first edge waits one
  // shift period.
  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    scan_en_violations = 0;
    if (!$value$plusargs("scan_en_gap_ns=%f", scan_en_gap))
      scan_en_gap = SHIFT_PERIOD;
    if (scan_en_gap <= 0.0) begin
      $display("FAIL: +scan_en_gap_ns must be above 0");
      $fatal(1);
    end
    $readmemh("stimulus.hex", stimulus);
    response = $fopen("response.hex", "w");
    unload = $fopen("unload.hex", "w");
    if (response == 0 || unload == 0) begin
      $display("FAIL: cannot write response.hex or unload.hex");
      $fatal(1);
    end
    #15;

    // load and shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fwrite(response, "%h\n", scan_out);
      clock_pulse();
    end
    $fclose(response);
    $display("shifted %0d cycles", CYCLES);

    // capture
    scan_in = '0;
    scan_en = 1'b0;
    #(scan_en_gap);
    clock_pulse();

    // unload
    // What the flip-flops took at the capture edge depends on the design,
    // so sim_scan_shift counts these records and does not compare them.
    scan_en = 1'b1;
    #(scan_en_gap);
    for (int cycle = 0; cycle < UNLOAD; cycle++) begin
      if (cycle > 0)
        #4;
      $fwrite(unload, "%h\n", scan_out);
      clock_pulse();
    end
    $fclose(unload);
    $display("captured once and unloaded %0d cycles, scan_en gap %0.3f ns", UNLOAD, scan_en_gap);

    if (scan_en_violations > 0) begin
      $display("FAIL: %0d rising clk edges came less than %0.1f ns after a change of scan_en",
               scan_en_violations, SHIFT_PERIOD);
      $fatal(1);
    end
    $finish;
  end

endmodule
