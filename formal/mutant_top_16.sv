// APB slave against its mutant, with every input free
module mutant_top_16 (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic [31:0] prdata [2];
  logic        pready [2];
  logic        pslverr [2];
  logic        req [2];
  logic [9:0]  req_addr [2];
  logic [11:0] req_wdata [2];
  logic        req_write [2];

  pda_apb u_original (
    .pclk        (pclk),
    .presetn     (presetn),
    .rst_n       (rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (prdata[0]),
    .apb_pready  (pready[0]),
    .apb_pslverr (pslverr[0]),
    .req         (req[0]),
    .req_addr    (req_addr[0]),
    .req_wdata   (req_wdata[0]),
    .req_write   (req_write[0]),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

  pda_apb_mutant u_mutant (
    .pclk        (pclk),
    .presetn     (presetn),
    .rst_n       (rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (prdata[1]),
    .apb_pready  (pready[1]),
    .apb_pslverr (pslverr[1]),
    .req         (req[1]),
    .req_addr    (req_addr[1]),
    .req_wdata   (req_wdata[1]),
    .req_write   (req_write[1]),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

  always_comb begin
    assert (pslverr[0] == pslverr[1]);
    assert (pready[0] == pready[1]);
    assert (prdata[0] == prdata[1]);
    assert (req[0] == req[1]);
    assert (req_addr[0] == req_addr[1]);
    assert (req_wdata[0] == req_wdata[1]);
    assert (req_write[0] == req_write[1]);
  end

endmodule
