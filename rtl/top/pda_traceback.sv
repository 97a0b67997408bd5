// Traceback engine for one tile row. Once the packer has landed a group, the
// engine walks the four wells back from frame 127 with one context per well
// circulating in a four-stage ring, so that one SRAM read issues per cycle and
// each context sees its record four cycles after issuing it. Each decoded
// pulse goes to the merge with its owned and seam flags, and an end marker
// closes the group. A group that ended in error gives only its end marker.
module pda_traceback
  import pda_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [2:0]           landed_seq,
  input  logic [3:0]           desc_error,
  input  logic [3:0]           desc_acq_first,
  input  logic [3:0]           desc_acq_last,

  input  logic                 write_now,
  input  logic [7:0]           write_addr,
  output logic [7:0]           sram_addr,
  output logic                 sram_we,
  output logic                 sram_ce,
  input  logic [127:0]         sram_rd,

  output logic                 seg_valid,
  output logic [34:0]          seg_data,
  input  logic                 seg_taken,

  output logic [2:0]           engine_seq
);

  localparam int OVERLAP = 16;
  localparam int STRIDE = FRAMES - OVERLAP;

  typedef struct packed {
    logic       live;
    logic       issued;
    logic [1:0] well;
    logic       first;
    logic       choose;
    logic [6:0] frame;
  } context_t;

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    MARK
  } state_t;

  state_t     state;
  logic [1:0] slot;
  logic       job_ready;
  logic       job_first;
  logic       job_last;

  assign slot = engine_seq[1:0];
  assign job_ready = landed_seq != engine_seq;

  // Queue credits
  logic [2:0] space;
  logic       room;
  logic       emit;
  logic       mark;

  assign room = space != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      space <= 3'(QUEUE_DEPTH);
    end else begin
      space <= space - {2'b0, emit | mark} + {2'b0, seg_taken};
    end
  end

  // Context ring
  context_t [3:0] ring;
  context_t issuing;
  logic     grant;
  logic     walking;

  assign grant = ring[0].live & !write_now;

  always_comb begin
    issuing = ring[0];
    issuing.issued = grant;
  end

  assign walking = ring[0].live | ring[1].live | ring[2].live | ring[3].live;

  // SRAM port
  // A packer write takes the cycle and the context's read issues again on
  // its next pass.
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_we <= 1'b0;
      sram_ce <= 1'b0;
    end else begin
      sram_we <= write_now;
      sram_ce <= write_now | grant;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= write_now ? write_addr : {engine_seq[0], ring[0].frame};
  end

  logic [28:0] record_q;

  always_ff @(posedge clk) begin
    record_q <= sram_rd[32*ring[2].well +: 29];
  end

  // Step of the context in the last stage
  logic        fpulse;
  logic        qgap;
  logic [3:0]  gdur;
  logic [3:0]  pwid;
  logic [1:0]  pbase;
  logic [16:0] ssum;
  logic        pulse;
  logic        step;
  logic        advance;
  logic [3:0]  length;
  logic [7:0]  back;
  context_t    stepped;

  assign fpulse = record_q[28];
  assign qgap = record_q[27];
  assign gdur = record_q[26:23];
  assign pwid = record_q[22:19];
  assign pbase = record_q[18:17];
  assign ssum = record_q[16:0];

  assign pulse = ring[3].first ? fpulse : ring[3].choose & !qgap;
  assign step = ring[3].live & ring[3].issued;
  assign advance = step & (!pulse | room);
  assign emit = step & pulse & room;
  assign length = pulse ? pwid : gdur;
  assign back = {1'b0, ring[3].frame} - {4'b0, length} - 8'd1;

  always_comb begin
    stepped = ring[3];
    if (advance) begin
      stepped.live = !back[7];
      stepped.first = 1'b0;
      stepped.choose = !pulse;
      stepped.frame = back[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        ring[i] <= '0;
      end
    end else if (state == IDLE && job_ready && !desc_error[slot]) begin
      for (int i = 0; i < 4; i++) begin
        ring[i] <= {1'b1, 1'b0, 2'(i), 1'b1, 1'b0, 7'(FRAMES - 1)};
      end
    end else begin
      ring[0] <= stepped;
      ring[1] <= issuing;
      ring[2] <= ring[1];
      ring[3] <= ring[2];
    end
  end

  // Job control
  assign mark = state == MARK && room;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      engine_seq <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (job_ready) begin
            if (desc_error[slot]) begin
              state <= MARK;
            end else begin
              state <= WALK;
            end
          end
        end
        WALK: begin
          if (!walking) begin
            state <= MARK;
          end
        end
        default: begin
          if (room) begin
            state <= IDLE;
            engine_seq <= engine_seq + 3'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      job_first <= desc_acq_first[slot];
      job_last <= desc_acq_last[slot];
    end
  end

  // Segment register
  logic        seg_marker;
  logic [16:0] seg_ssum;
  logic [1:0]  seg_base;
  logic [3:0]  seg_width;
  logic [6:0]  seg_start;
  logic [1:0]  seg_well;
  logic        seg_late;
  logic        owned;
  logic        seam;

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= emit | mark;
    end
  end

  always_ff @(posedge clk) begin
    seg_marker <= mark;
    seg_ssum <= ssum;
    seg_base <= pbase;
    seg_width <= pwid;
    seg_start <= ring[3].frame - {3'b0, pwid};
    seg_well <= ring[3].well;
    seg_late <= ring[3].frame >= 7'(STRIDE);
  end

  // Window and seam flags
  assign owned = (job_first | seg_start >= 7'(W)) & (job_last | seg_start <= 7'(W + STRIDE - 1));
  assign seam = (!job_first & seg_start < 7'(OVERLAP)) | (!job_last & seg_late);
  assign seg_data = {seg_marker, owned, seam, seg_well, seg_start, seg_width, seg_base, seg_ssum};

endmodule
