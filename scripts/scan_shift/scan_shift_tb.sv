// Shift bench that drives stimulus.hex into the chains with scan_en at 1 and records scan_out
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 1,
  parameter int CYCLES = 1
);

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  int                response;

  scan_shift_dut u_dut (
    .clk      (clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 100 MHz shift clock
  // Inputs change after the falling edge, and scan_out is recorded just
  // before the rising edge, so a chain of n flip-flops shows input k at
  // record k + n.
  initial begin
    clk = 1'b0;
    scan_in = '0;
    $readmemh("stimulus.hex", stimulus);
    response = $fopen("response.hex", "w");
    if (response == 0) begin
      $display("cannot write response.hex");
      $fatal(1);
    end
    #5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fwrite(response, "%h\n", scan_out);
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #1;
    end
    $fclose(response);
    $display("shifted %0d cycles", CYCLES);
    $finish;
  end

endmodule
