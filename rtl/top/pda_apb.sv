// APB3 slave in the pclk domain. Each access goes to the core as a four-phase
// request and acknowledge, with the address, write data and direction held
// in registers for the whole handshake, and completes when the acknowledge
// returns. While its synchronized view of the core reset is set, the slave
// raises no request and ends an access at once with PSLVERR.
module pda_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Byte lanes and data bits above the widest register are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic [9:0]  req_addr,
  output logic [11:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // Reset and handshake synchronizers
  logic presetn_sync;
  logic core_rst_n_sync;
  logic ack_sync;
  logic rst;
  logic core_down;

  pda_sync2 u_sync_presetn (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_sync)
  );

  pda_sync2 u_sync_core_reset (
    .clk (pclk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  pda_sync2 u_sync_ack (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign rst = !presetn_sync;
  assign core_down = !core_rst_n_sync;

  // Access state
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND,
    DRAIN
  } state_t;

  state_t state;
  logic   launch;
  logic   finish;
  logic   abort;

  assign launch = state == IDLE && apb_psel && !core_down && !ack_sync;
  assign abort = core_down && ((state == IDLE && apb_psel) || state == WAIT);
  assign finish = state == WAIT && !core_down && ack_sync;

  always_ff @(posedge pclk) begin
    if (rst) begin
      state <= IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE, WAIT: begin
          if (abort || finish) begin
            state <= RESPOND;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= abort | ack_error;
          end else if (launch) begin
            state <= WAIT;
            req <= 1'b1;
          end
        end
        RESPOND: begin
          if (apb_penable) begin
            state <= DRAIN;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The acknowledge has passed the synchronizer, so the core's read data has
  // been stable for at least one pclk cycle.
  always_ff @(posedge pclk) begin
    if (finish) begin
      apb_prdata <= ack_rdata;
    end else if (state != RESPOND) begin
      apb_prdata <= '0;
    end
  end

  // Held request
  always_ff @(posedge pclk) begin
    if (launch) begin
      req_addr <= apb_paddr[11:2];
      req_wdata <= apb_pwdata[11:0];
      req_write <= apb_pwrite;
    end
  end

endmodule
