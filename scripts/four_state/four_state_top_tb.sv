// Four-state reset bench of pda_top, whose control outputs must be known after reset
`timescale 1ns / 10ps

module four_state_top_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 500;
  localparam int APB_TIMEOUT = 64;
  localparam logic [11:0] STATUS = 12'h004;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [18:0]  s_axis_tuser;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [34:0]  scan_in;
  logic [34:0]  scan_out;

  logic         checking;
  int           cycles;
  int           unknowns;
  int           waited;

  pda_top u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 1 GHz core clock, and a 100 MHz APB clock with no fixed phase to it
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #2.3;
    forever #5 pclk = ~pclk;
  end

  // control outputs
  // PSLVERR is checked while PSEL is low and on the cycle that completes an
  // access. scan_out is checked too, since the RTL drives it to 0 with scan_en
  // at 0.
  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      check("s_axis_tready", s_axis_tready);
      check("m_axis_tvalid", m_axis_tvalid);
      check("m_axis_tlast", m_axis_tlast);
      check("apb_pready", apb_pready);
      if (!apb_psel)
        check("apb_pslverr", apb_pslverr);
      for (int chain = 0; chain < 35; chain++)
        check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
  end

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("FAIL %s is %b at %0.1f ns, clk cycle %0d after reset", name, value, $realtime, cycles);
    end
  endtask

  initial begin
    checking = 1'b0;
    cycles = 0;
    unknowns = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // resets, each for its minimum length
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        presetn <= 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    @(posedge clk);
    checking = 1'b1;
    $display("resets released, checking from %0.1f ns", $realtime);

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // one APB read of STATUS
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= STATUS;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      unknowns++;
      $display("FAIL the APB read did not complete in %0d pclk cycles (apb_pready %b)", APB_TIMEOUT, apb_pready);
    end else begin
      check("apb_pslverr", apb_pslverr);
      check("apb_prdata", ^apb_prdata);
      $display("APB read of STATUS: prdata %h, pslverr %b, after %0d pclk cycles", apb_prdata, apb_pslverr,
               waited);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("four-state: %0d clk cycles checked after reset, %0d unknown values", cycles, unknowns);
    if (unknowns == 0)
      $display("four-state: PASS");
    else
      $display("four-state: FAIL");
    $finish;
  end

endmodule
