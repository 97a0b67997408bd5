// Chunk dispatcher. The port stage checks the framing of each accepted beat and
// queues the beats that belong to a group, with the group's start and end
// marked. The dispatcher sends each queued beat to its tile row on the first
// stage of the sample bus when the row has a credit, and holds a row's first
// frame of a group until the row's traceback engine has finished the group two
// back. Four descriptor slots carry each group's tag, flags and dispatched beat
// count to the packers, the traceback engines and the merge, and each slot's
// lap bit tells a group from the one four groups earlier.
module pda_dispatch
  import pda_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           enable,

  // Bits 15:12 of each sample are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                   s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           s_axis_tvalid,
  output logic                           s_axis_tready,
  input  logic                           s_axis_tlast,
  input  logic [18:0]                    s_axis_tuser,

  output logic [ROWS-1:0]                smp_strobe,
  output logic                           smp_first,
  output logic [8*SAMPLE_BITS-1:0]       smp_data,
  input  logic [ROWS-1:0][1:0]           smp_taken,

  input  logic [ROWS-1:0][2:0]           engine_seq,

  output logic [3:0]                     desc_ended,
  output logic [3:0]                     desc_lap,
  output logic [3:0]                     desc_error,
  output logic [3:0]                     desc_acq_first,
  output logic [3:0]                     desc_acq_last,
  output logic [3:0][15:0]               desc_tag,
  output logic [3:0][10:0]               desc_beats,
  input  logic                           desc_release,
  input  logic [1:0]                     desc_release_slot,

  output logic                           group_started,
  output logic                           group_failed,
  output logic                           stall_cycle,
  output logic                           in_group,
  output logic                           quiet
);

  localparam int QUEUE_DEPTH = 3;

  typedef struct packed {
    logic                     first;
    logic                     send;
    logic                     close;
    logic                     error;
    logic                     acq_first;
    logic                     acq_last;
    logic [15:0]              tag;
    logic [8*SAMPLE_BITS-1:0] data;
  } beat_t;

  // Port framing
  logic       ready_q;
  logic       port_in_group;
  logic [9:0] port_beat;
  logic       port_take;
  logic       port_start;
  logic       port_at_last;
  logic       port_push;
  logic       port_in_group_next;
  beat_t      port_entry;

  assign s_axis_tready = ready_q;
  assign port_take = s_axis_tvalid & ready_q;
  assign port_start = s_axis_tuser[0];
  assign port_at_last = &port_beat;
  assign port_push = port_take & (port_start | port_in_group);

  logic [8*SAMPLE_BITS-1:0] port_samples;

  for (genvar i = 0; i < 8; i++) begin : gen_sample
    assign port_samples[SAMPLE_BITS*i +: SAMPLE_BITS] = s_axis_tdata[16*i +: SAMPLE_BITS];
  end

  always_comb begin
    port_entry.first = port_start;
    port_entry.acq_first = s_axis_tuser[1];
    port_entry.acq_last = s_axis_tuser[2];
    port_entry.tag = s_axis_tuser[18:3];
    port_entry.data = port_samples;
    if (port_start) begin
      port_entry.send = !s_axis_tlast;
      port_entry.close = s_axis_tlast;
      port_entry.error = s_axis_tlast;
    end else begin
      port_entry.send = s_axis_tlast == port_at_last;
      port_entry.close = s_axis_tlast | port_at_last;
      port_entry.error = s_axis_tlast ^ port_at_last;
    end
  end

  always_comb begin
    port_in_group_next = port_in_group;
    if (port_take) begin
      if (port_start) begin
        port_in_group_next = !s_axis_tlast;
      end else begin
        port_in_group_next = port_in_group & !s_axis_tlast & !port_at_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_in_group <= 1'b0;
    end else begin
      port_in_group <= port_in_group_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      port_beat <= port_start ? 10'd1 : port_beat + 10'd1;
    end
  end

  // Beat queue
  beat_t      queue [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_pop;
  beat_t      head;
  logic       head_valid;

  assign head = queue[queue_read];
  assign head_valid = queue_count != 3'd0;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue
    logic  entry_clk;
    beat_t entry;

    pda_clock_gate u_gate (
      .clk       (clk),
      .enable    (port_push && queue_write == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= port_entry;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (port_push) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b0, port_push} - {2'b0, queue_pop};
    end
  end

  // Ready for the next cycle
  // Room is counted without this cycle's pop, for the beat at the port now
  // and the one that may come next.
  logic [2:0] queue_claim;

  assign queue_claim = queue_count + {2'b0, ready_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (enable | port_in_group_next) & (queue_claim < 3'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_cycle <= 1'b0;
    end else begin
      stall_cycle <= s_axis_tvalid & !ready_q & enable;
    end
  end

  // Dispatch state
  logic [2:0]            seq;
  logic [1:0]            slot;
  logic                  grouped;
  logic [9:0]            sent;
  logic [ROWS-1:0]       row_hot;
  logic                  frame_zero;
  logic [ROWS-1:0][2:0]  credit;
  logic [ROWS-1:0]       taken_q;
  logic [ROWS-1:0][2:0]  engine_seq_q;
  logic [ROWS-1:0]       credit_ok;
  logic [ROWS-1:0]       buffer_free;
  logic [ROWS-1:0]       row_open;
  logic [3:0]            slot_busy;

  assign slot = seq[1:0];

  always_ff @(posedge clk) begin
    engine_seq_q <= engine_seq;
  end

  // Both tiles of a row run in lockstep, so a credit returns when both have
  // popped the frame pair.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        taken_q[r] <= &smp_taken[r];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      credit_ok[r] = credit[r] != 3'd0;
      buffer_free[r] = (seq - engine_seq_q[r]) < 3'd2;
      row_open[r] = credit_ok[r] & (buffer_free[r] | !frame_zero);
    end
  end

  // Execute the head beat
  logic close_previous;
  logic row_ready;
  logic execute;
  logic start_group;
  logic send_beat;
  logic close_group;
  logic close_error;

  assign close_previous = head_valid & head.first & grouped;
  assign row_ready = |(row_hot & row_open);
  assign execute = head_valid & !close_previous
                 & (!head.first | !slot_busy[slot])
                 & (!head.send | row_ready);
  assign queue_pop = execute;
  assign start_group = execute & head.first;
  assign send_beat = execute & head.send;
  assign close_group = close_previous | (execute & head.close);
  assign close_error = close_previous | head.error;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq <= '0;
      grouped <= 1'b0;
      sent <= '0;
      row_hot <= ROWS'(1);
      frame_zero <= 1'b1;
    end else if (close_group) begin
      seq <= seq + 3'd1;
      grouped <= 1'b0;
      sent <= '0;
      row_hot <= ROWS'(1);
      frame_zero <= 1'b1;
    end else begin
      if (start_group) begin
        grouped <= 1'b1;
      end
      if (send_beat) begin
        sent <= sent + 10'd1;
        row_hot <= {row_hot[ROWS-2:0], row_hot[ROWS-1]};
        if (row_hot[ROWS-1]) begin
          frame_zero <= 1'b0;
        end
      end
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (rst) begin
        credit[r] <= 3'(INPUT_DEPTH);
      end else begin
        credit[r] <= credit[r] + {2'b0, taken_q[r]} - {2'b0, send_beat & row_hot[r]};
      end
    end
  end

  // Sample bus, first stage
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_strobe <= '0;
    end else begin
      smp_strobe <= send_beat ? row_hot : '0;
    end
  end

  always_ff @(posedge clk) begin
    smp_first <= frame_zero;
    smp_data <= head.data;
  end

  // Group descriptors
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        slot_busy[s] <= 1'b0;
        desc_ended[s] <= 1'b0;
      end else begin
        if (start_group && slot == 2'(s)) begin
          slot_busy[s] <= 1'b1;
        end
        if (close_group && slot == 2'(s)) begin
          desc_ended[s] <= 1'b1;
        end
        if (desc_release && desc_release_slot == 2'(s)) begin
          slot_busy[s] <= 1'b0;
          desc_ended[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (start_group && slot == 2'(s)) begin
        desc_lap[s] <= seq[2];
        desc_tag[s] <= head.tag;
        desc_acq_first[s] <= head.acq_first;
        desc_acq_last[s] <= head.acq_last;
      end
      if (close_group && slot == 2'(s)) begin
        desc_error[s] <= close_error;
        desc_beats[s] <= close_error ? {1'b0, sent} : 11'd1024;
      end
    end
  end

  // Events and status
  always_ff @(posedge clk) begin
    if (rst) begin
      group_started <= 1'b0;
      group_failed <= 1'b0;
    end else begin
      group_started <= start_group;
      group_failed <= close_group & close_error;
    end
  end

  assign in_group = port_in_group | grouped;
  assign quiet = !port_in_group & !head_valid & !grouped & !(|slot_busy);

endmodule
