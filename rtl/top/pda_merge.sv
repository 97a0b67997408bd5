// Output merge. Each traceback engine feeds its own segment queue, and a
// round-robin arbiter moves one segment a cycle to m_axis_. When every queue
// has the current group's end marker at its head, the merge sends the group's
// end-of-group beat, drops the markers and releases the group's descriptor.
module pda_merge
  import pda_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [ROWS-1:0]            seg_valid,
  input  logic [ROWS-1:0][34:0]      seg_data,
  output logic [ROWS-1:0]            seg_taken,

  input  logic [3:0]                 desc_error,
  input  logic [3:0]                 desc_acq_first,
  input  logic [3:0]                 desc_acq_last,
  input  logic [3:0][15:0]           desc_tag,
  output logic                       desc_release,
  output logic [1:0]                 desc_release_slot,

  output logic [63:0]                m_axis_tdata,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic                       m_axis_tlast,

  output logic                       segment_sent,
  output logic                       quiet
);

  localparam int PTR_BITS = $clog2(QUEUE_DEPTH);

  // Segment queues
  logic [ROWS-1:0][QUEUE_DEPTH-1:0][34:0] queue;
  logic [ROWS-1:0][PTR_BITS-1:0]          queue_write;
  logic [ROWS-1:0][PTR_BITS-1:0]          queue_read;
  logic [ROWS-1:0][PTR_BITS:0]            queue_count;
  logic [ROWS-1:0][34:0]                  head;
  logic [ROWS-1:0]                        filled;
  logic [ROWS-1:0]                        at_marker;
  logic [ROWS-1:0]                        request;
  logic [ROWS-1:0]                        pop;

  for (genvar i = 0; i < ROWS; i++) begin : gen_queue
    assign head[i] = queue[i][queue_read[i]];
    assign filled[i] = queue_count[i] != '0;
    assign at_marker[i] = filled[i] & head[i][34];
    assign request[i] = filled[i] & !head[i][34];

    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : gen_entry
      logic        entry_clk;
      logic [34:0] entry;

      pda_clock_gate u_gate (
        .clk       (clk),
        .enable    (seg_valid[i] && queue_write[i] == PTR_BITS'(j)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= seg_data[i];
      end

      assign queue[i][j] = entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (rst) begin
        queue_write[i] <= '0;
        queue_read[i] <= '0;
        queue_count[i] <= '0;
      end else begin
        if (seg_valid[i]) begin
          queue_write[i] <= queue_write[i] + 1'b1;
        end
        if (pop[i]) begin
          queue_read[i] <= queue_read[i] + 1'b1;
        end
        queue_count[i] <= queue_count[i] + (PTR_BITS+1)'(seg_valid[i]) - (PTR_BITS+1)'(pop[i]);
      end
    end
  end

  // Round-robin arbiter
  // Priority starts at the queue after the last grant.
  logic [ROWS-1:0] last_grant;
  logic [ROWS-1:0] above_last;
  logic [ROWS-1:0] request_above;
  logic [ROWS-1:0] candidates;
  logic [ROWS-1:0] grant;
  logic [2:0]      grant_row;

  assign above_last = ~((last_grant - 1'b1) | last_grant);
  assign request_above = request & above_last;
  assign candidates = (request_above != '0) ? request_above : request;
  assign grant = candidates & (~candidates + 1'b1);

  always_comb begin
    grant_row = '0;
    for (int i = 0; i < ROWS; i++) begin
      if (grant[i]) begin
        grant_row = grant_row | 3'(i);
      end
    end
  end

  // Beat selection
  logic [1:0]  slot;
  logic [15:0] seg_count;
  logic        can_push;
  logic        push_segment;
  logic        push_end;
  logic [34:0] chosen;
  logic [63:0] segment_beat;
  logic [63:0] end_beat;
  logic [63:0] push_data;
  logic        s2_valid;
  logic [63:0] s2_data;
  logic        s2_last;
  logic        consumed;

  assign can_push = !s2_valid;
  assign push_segment = can_push & (request != '0);
  assign push_end = can_push & (request == '0) & (&at_marker);

  always_comb begin
    chosen = '0;
    for (int i = 0; i < ROWS; i++) begin
      chosen = chosen | (head[i] & {35{grant[i]}});
    end
  end

  assign segment_beat = {desc_tag[slot], 1'b0, 10'b0, chosen[33], chosen[32], grant_row, chosen[31:0]};
  assign end_beat = {desc_tag[slot], 1'b1, desc_error[slot], desc_acq_first[slot], desc_acq_last[slot],
                     28'b0, seg_count};
  assign push_data = push_segment ? segment_beat : end_beat;
  assign pop = push_end ? '1 : (push_segment ? grant : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= ROWS'(1) << (ROWS - 1);
      slot <= '0;
      seg_count <= '0;
    end else begin
      if (push_segment) begin
        last_grant <= grant;
        seg_count <= seg_count + 16'd1;
      end
      if (push_end) begin
        slot <= slot + 2'd1;
        seg_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_taken <= '0;
      desc_release <= 1'b0;
    end else begin
      seg_taken <= pop;
      desc_release <= push_end;
    end
  end

  always_ff @(posedge clk) begin
    desc_release_slot <= slot;
  end

  // Output register and skid

  assign consumed = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      s2_valid <= 1'b0;
    end else if (!m_axis_tvalid || consumed) begin
      m_axis_tvalid <= s2_valid | push_segment | push_end;
      s2_valid <= 1'b0;
    end else if (push_segment || push_end) begin
      s2_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axis_tvalid || consumed) begin
      m_axis_tdata <= s2_valid ? s2_data : push_data;
      m_axis_tlast <= s2_valid ? s2_last : push_end;
    end
    if (push_segment || push_end) begin
      s2_data <= push_data;
      s2_last <= push_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_sent <= 1'b0;
    end else begin
      segment_sent <= consumed & !m_axis_tlast;
    end
  end

  assign quiet = !m_axis_tvalid & !s2_valid;

endmodule
