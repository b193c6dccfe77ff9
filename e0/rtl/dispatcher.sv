// Dispatcher. Samples land in flops at the west edge and pass a two-entry skid buffer to the
// head, where the framing rules split them into bursts, each first sample reserves a lane buffer,
// and the burst gets its sequence number and the configuration that was active at its port
// transfer. A stage register between the head and the lane registers lets the lane's wake rise
// a cycle ahead of its first sample, and lets a burst that lost its end marker end on the sample
// still in that stage. smp_ready is computed from internal counts alone.

module dispatcher #(
  parameter int LANES = 3,
  parameter int LANE_BITS = 2
) (
  input  logic                 clk,
  // The assertions disable on this reset as well.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 scan_en,

  input  logic                 smp_valid,
  output logic                 smp_ready,
  input  logic [9:0]           smp_i,
  input  logic [9:0]           smp_q,
  input  logic                 smp_sob,
  input  logic                 smp_eob,

  input  logic [154:0]         cfg,

  output logic [LANES-1:0]     lane_wake,
  output logic [LANES-1:0]     lane_sample_valid,
  output logic                 lane_first,
  output logic [9:0]           lane_i,
  output logic [9:0]           lane_q,
  output logic [154:0]         lane_cfg,
  output logic [5:0]           lane_seq,
  output logic [LANES-1:0]     lane_end,
  output logic                 lane_end_error,
  input  logic [LANES-1:0]     lane_release,

  output logic                 order_valid,
  output logic [LANE_BITS-1:0] order_lane,
  input  logic                 order_pop,

  output logic                 burst_open,
  output logic                 burst_started,
  output logic                 burst_error,
  output logic                 sample_dropped
);

  localparam int OrderDepth = 8;

  // Port registers
  logic       port_valid;
  logic [9:0] port_i;
  logic [9:0] port_q;
  logic       port_sob;
  logic       port_eob;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid & smp_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_i <= smp_i;
    port_q <= smp_q;
    port_sob <= smp_sob;
    port_eob <= smp_eob;
  end

  // Skid buffer, entry 0 is the oldest
  logic [1:0]          skid_count;
  logic [1:0][9:0]     skid_i;
  logic [1:0][9:0]     skid_q;
  logic [1:0]          skid_sob;
  logic [1:0]          skid_eob;
  logic [1:0][154:0]   skid_cfg;

  // Head of the queue
  logic         from_skid;
  logic         head_valid;
  logic [9:0]   head_i;
  logic [9:0]   head_q;
  logic         head_sob;
  logic         head_eob;
  logic [154:0] head_cfg;

  assign from_skid = skid_count != 2'd0;
  assign head_valid = from_skid | port_valid;
  assign head_i = from_skid ? skid_i[0] : port_i;
  assign head_q = from_skid ? skid_q[0] : port_q;
  assign head_sob = from_skid ? skid_sob[0] : port_sob;
  assign head_eob = from_skid ? skid_eob[0] : port_eob;
  assign head_cfg = from_skid ? skid_cfg[0] : cfg;

  // Lane choice: a lane with both buffers free, else one with a single free buffer
  logic [LANES-1:0][1:0] reserved;
  logic [LANE_BITS-1:0]  chosen_lane;
  logic                  lane_found;
  logic [3:0]            order_count;
  logic                  can_start;

  always_comb begin
    chosen_lane = '0;
    lane_found = 1'b0;
    for (int lane_index = LANES - 1; lane_index >= 0; lane_index--) begin
      if (reserved[lane_index] == 2'd1) begin
        chosen_lane = LANE_BITS'(lane_index);
        lane_found = 1'b1;
      end
    end
    for (int lane_index = LANES - 1; lane_index >= 0; lane_index--) begin
      if (reserved[lane_index] == 2'd0) begin
        chosen_lane = LANE_BITS'(lane_index);
        lane_found = 1'b1;
      end
    end
  end

  assign can_start = lane_found & (order_count != 4'(OrderDepth));

  // Framing
  logic                 open_lane_valid;
  logic [LANE_BITS-1:0] open_lane;
  logic [9:0]           sample_count;
  logic [5:0]           sequence_number;
  logic                 head_start;
  logic                 head_continue;
  logic                 head_drop;
  logic                 head_take;
  logic                 head_ends;
  logic                 head_error;
  logic                 head_end_error;
  logic                 close_open;

  assign burst_open = open_lane_valid;
  assign head_start = head_valid & head_sob & can_start;
  assign head_continue = head_valid & ~head_sob & open_lane_valid;
  assign head_drop = head_valid & ~head_sob & ~open_lane_valid;
  assign head_take = head_start | head_continue | head_drop;
  assign close_open = head_start & open_lane_valid;

  // A burst ends at its eob or at its 1,024th sample. The error flag marks an odd count or a
  // burst cut at the limit.
  always_comb begin
    if (head_start) begin
      head_ends = head_eob;
      head_error = head_eob;
    end else begin
      head_ends = head_eob | (sample_count == 10'd1023);
      head_error = ~head_eob | ~sample_count[0];
    end
  end

  assign head_end_error = (head_start | head_continue) & head_ends & head_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_lane_valid <= 1'b0;
      open_lane <= '0;
      sample_count <= '0;
      sequence_number <= '0;
    end else begin
      if (head_start) begin
        open_lane_valid <= ~head_eob;
        open_lane <= chosen_lane;
        sample_count <= 10'd1;
        sequence_number <= sequence_number + 6'd1;
      end else if (head_continue) begin
        open_lane_valid <= ~head_ends;
        sample_count <= sample_count + 10'd1;
      end
    end
  end

  // Skid update
  logic       push_port;
  logic       pop_skid;
  logic [1:0] count_after_pop;

  assign pop_skid = from_skid & head_take;
  assign push_port = port_valid & (from_skid | ~head_take);
  assign count_after_pop = skid_count - 2'(pop_skid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= count_after_pop + 2'(push_port);
    end
  end

  always_ff @(posedge clk) begin
    if (push_port && count_after_pop == 2'd0) begin
      skid_i[0] <= port_i;
      skid_q[0] <= port_q;
      skid_sob[0] <= port_sob;
      skid_eob[0] <= port_eob;
    end else if (pop_skid) begin
      skid_i[0] <= skid_i[1];
      skid_q[0] <= skid_q[1];
      skid_sob[0] <= skid_sob[1];
      skid_eob[0] <= skid_eob[1];
    end
    if (push_port && count_after_pop == 2'd1) begin
      skid_i[1] <= port_i;
      skid_q[1] <= port_q;
      skid_sob[1] <= port_sob;
      skid_eob[1] <= port_eob;
    end
  end

  // Stage register
  logic                 stage_valid;
  logic [LANE_BITS-1:0] stage_lane;
  logic                 stage_first;
  logic                 stage_last;
  logic                 stage_error;
  logic [9:0]           stage_i;
  logic [9:0]           stage_q;
  logic [5:0]           stage_seq;
  logic [154:0]         stage_cfg;

  // Configuration snapshots
  // The snapshot registers load only where a first sample moves, so their clock runs only while one is in the
  // port register or the stage register, or leaves the skid buffer. A first sample that waits in the skid
  // buffer for a free lane keeps the clock stopped.
  logic snapshot_enable;
  logic snapshot_clk;

  assign snapshot_enable = (port_valid & port_sob) | ((skid_count != 2'd0) & skid_sob[0] & can_start)
                         | (skid_count[1] & skid_sob[1]) | (stage_valid & stage_first);

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // A first sample that waits in the skid buffer keeps the set that was active at its transfer.
  always_ff @(posedge snapshot_clk) begin
    if (push_port && port_sob && count_after_pop == 2'd0) begin
      skid_cfg[0] <= cfg;
    end else if (pop_skid && skid_sob[1]) begin
      skid_cfg[0] <= skid_cfg[1];
    end
    if (push_port && port_sob && count_after_pop == 2'd1) begin
      skid_cfg[1] <= cfg;
    end
  end

  // Stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_lane <= '0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_error <= 1'b0;
    end else begin
      stage_valid <= head_start | head_continue;
      stage_lane <= head_start ? chosen_lane : open_lane;
      stage_first <= head_start;
      stage_last <= head_ends;
      stage_error <= head_ends & head_error;
    end
  end

  always_ff @(posedge clk) begin
    stage_i <= head_i;
    stage_q <= head_q;
  end

  always_ff @(posedge snapshot_clk) begin
    if (head_start) begin
      stage_seq <= sequence_number;
      stage_cfg <= head_cfg;
    end
  end

  // Lane registers
  // A burst whose eob never came ends on its last sample if that is still in the stage register,
  // else with an end of its own. Either way the end reaches the lane a cycle before the next
  // first sample, which still waits in the stage register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sample_valid <= '0;
      lane_first <= 1'b0;
      lane_end <= '0;
      lane_end_error <= 1'b0;
    end else begin
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        lane_sample_valid[lane_index] <= stage_valid & (stage_lane == LANE_BITS'(lane_index));
        lane_end[lane_index] <= (stage_valid & stage_last & (stage_lane == LANE_BITS'(lane_index)))
                              | (close_open & (open_lane == LANE_BITS'(lane_index)));
      end
      lane_first <= stage_first;
      lane_end_error <= stage_error | close_open;
    end
  end

  always_ff @(posedge clk) begin
    lane_i <= stage_i;
    lane_q <= stage_q;
  end

  always_ff @(posedge snapshot_clk) begin
    if (stage_valid && stage_first) begin
      lane_seq <= stage_seq;
      lane_cfg <= stage_cfg;
    end
  end

  // Buffer reservations and wake
  logic [LANES-1:0][1:0] reserved_next;

  always_comb begin
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      reserved_next[lane_index] = reserved[lane_index]
                                + 2'(head_start && chosen_lane == LANE_BITS'(lane_index))
                                - 2'(lane_release[lane_index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      lane_wake <= '0;
    end else begin
      reserved <= reserved_next;
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        lane_wake[lane_index] <= reserved_next[lane_index] != 2'd0;
      end
    end
  end

  // Order FIFO
  logic [OrderDepth-1:0][LANE_BITS-1:0] order_lanes;
  logic [2:0]                            order_write;
  logic [2:0]                            order_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      order_write <= order_write + 3'(head_start);
      order_read <= order_read + 3'(order_pop);
      order_count <= order_count + 4'(head_start) - 4'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_start) begin
      order_lanes[order_write] <= chosen_lane;
    end
  end

  assign order_valid = order_count != 4'd0;
  assign order_lane = order_lanes[order_read];

  // Counter pulses
  // A burst cut by a new sob and a one-sample burst can both end with an error in one cycle. The
  // second pulse then waits a cycle, and no backlog builds up, because a burst ends at most once
  // and at most one starts a cycle.
  logic error_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_started <= 1'b0;
      burst_error <= 1'b0;
      error_pending <= 1'b0;
      sample_dropped <= 1'b0;
    end else begin
      burst_started <= head_start;
      burst_error <= close_open | head_end_error | error_pending;
      error_pending <= (close_open & head_end_error) | (error_pending & (close_open | head_end_error));
      sample_dropped <= head_drop;
    end
  end

  // Ready
  // Every sample in flight is counted as a possible first sample that finds no buffer. Ready stays
  // high while the skid buffer could still hold all of them after the free buffers are used.
  logic [3:0] free_buffers;
  logic [1:0] available;
  logic [2:0] pending;

  always_comb begin
    free_buffers = '0;
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      free_buffers = free_buffers + 4'(2'd2 - reserved[lane_index]);
    end
    if (free_buffers >= 4'd3 && (4'(OrderDepth) - order_count) >= 4'd3) begin
      available = 2'd3;
    end else if (free_buffers < 4'(OrderDepth) - order_count) begin
      available = free_buffers[1:0];
    end else begin
      available = 2'(4'(OrderDepth) - order_count);
    end
  end

  assign pending = 3'(skid_count) + 3'(port_valid) + 3'(smp_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= (pending <= 3'(available) + 3'd1);
    end
  end

  // Checks
  skid_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(skid_count == 2'd2 && port_valid && !head_take));
  end_never_alone_with_sample : assert property (@(posedge clk) disable iff (!rst_n)
    (lane_end & ~lane_sample_valid) != '0 |-> lane_sample_valid == '0);
  error_backlog : assert property (@(posedge clk) disable iff (!rst_n)
    !(error_pending && close_open && head_end_error));
  stage_is_open_burst : assert property (@(posedge clk) disable iff (!rst_n)
    close_open && stage_valid |-> stage_lane == open_lane);

endmodule
