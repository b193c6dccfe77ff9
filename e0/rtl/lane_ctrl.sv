// Lane control: observation buffer ownership, the pass sequence of each burst, the step
// tokens with their memory addresses, and the decision register and output handshake.
//
// Each buffer moves from free to loading at its first sample, to loaded when the filter
// has written its last word, to decoding, and back to free after its final pass. A
// burst runs I iterations of inner forward, inner backward, outer forward and outer
// backward passes, one token a cycle, and the next pass starts only after pass_done.
// Outer backward passes shift the decision register, so they wait until the output
// unit has taken the previous burst.

module lane_ctrl (
  input  logic               clk,
  input  logic               record_clk,
  // The assertions are disabled in reset, so rst_n is also read outside the reset of a flop.
  /* verilator lint_off SYNCASYNCNET */
  input  logic               rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Dispatcher
  input  logic               smp_valid,
  input  logic               smp_first,
  input  logic [154:0]       smp_cfg,
  input  logic [5:0]         smp_seq,
  input  logic               end_valid,
  input  logic               end_error,
  output logic               release_buffer,

  // Filter
  output logic [1:0][127:0]  filter_taps,
  output logic [1:0][3:0]    filter_shift,
  input  logic               loaded,
  input  logic               loaded_buffer,
  input  logic [9:0]         loaded_count,

  // Step tokens
  output logic               start_parity,
  output logic               inner_valid,
  output logic               outer_valid,
  output logic               tok_backward,
  output logic               tok_first,
  output logic               tok_last,
  output logic               tok_zero_prior,
  output logic               tok_skip,
  output logic [8:0]         tok_index,
  output logic [8:0]         tok_perm,
  input  logic               inner_pass_done,
  input  logic               outer_pass_done,

  // Memory reads
  output logic               decode_buffer,
  output logic               obs_select,
  output logic               obs_read,
  output logic [7:0]         obs_address,
  output logic               metric_read,
  output logic [8:0]         metric_address,
  output logic               llr_oi_read,
  output logic [8:0]         llr_oi_address,
  output logic               llr_io_read,
  output logic [8:0]         llr_io_address,

  // Decisions
  input  logic               decision_valid,
  output logic               alignment_shift,
  output logic               final_pass_shift,
  output logic               final_pass_first_shift,
  output logic [3:0]         iteration_count,

  // Output unit
  output logic               burst_complete,
  output logic               out_ready,
  output logic [5:0]         desc_seq,
  output logic               desc_error,
  output logic [3:0]         desc_iterations,
  output logic [9:0]         desc_count,
  input  logic               out_done,
  output logic               busy,

  // Clock gate enables
  output logic               record_load,
  output logic               inner_clock_enable,
  output logic               outer_clock_enable
);

  typedef enum logic [1:0] {
    Free     = 2'd0,
    Loading  = 2'd1,
    Loaded   = 2'd2,
    Decoding = 2'd3
  } buffer_state_t;

  typedef enum logic [1:0] {
    InnerForward  = 2'd0,
    InnerBackward = 2'd1,
    OuterForward  = 2'd2,
    OuterBackward = 2'd3
  } pass_t;

  // Per-buffer burst records
  buffer_state_t buffer_state [2];
  buffer_state_t buffer_state_next [2];
  logic [154:0]  buffer_cfg [2];
  logic [5:0]    buffer_seq [2];
  logic [1:0]    buffer_error;
  logic [9:0]    buffer_count [2];
  logic          receive_buffer;
  logic          open_buffer;
  logic          first_sample;
  logic          error_buffer;

  assign first_sample = smp_valid & smp_first;
  assign error_buffer = first_sample ? receive_buffer : open_buffer;

  // Burst records load on record_clk, which runs only in the cycles of record_load.
  always_ff @(posedge record_clk) begin
    if (first_sample) begin
      buffer_cfg[receive_buffer] <= smp_cfg;
      buffer_seq[receive_buffer] <= smp_seq;
    end
    if (end_valid) begin
      buffer_error[error_buffer] <= end_error;
    end
    if (loaded) begin
      buffer_count[loaded_buffer] <= loaded_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_buffer <= 1'b0;
      open_buffer <= 1'b0;
    end else if (first_sample) begin
      receive_buffer <= ~receive_buffer;
      open_buffer <= receive_buffer;
    end
  end

  free_buffer_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(first_sample && buffer_state[receive_buffer] != Free));

  for (genvar b = 0; b < 2; b++) begin : g_filter_cfg
    assign filter_taps[b] = buffer_cfg[b][127:0];
    assign filter_shift[b] = buffer_cfg[b][131:128];
  end

  // Decoded burst
  logic [8:0] f1;
  logic [8:0] f2;
  logic [9:0] symbol_count;
  logic [8:0] last_symbol;

  assign f1 = buffer_cfg[decode_buffer][140:132];
  assign f2 = buffer_cfg[decode_buffer][149:141];
  assign iteration_count = buffer_cfg[decode_buffer][153:150];
  assign start_parity = buffer_cfg[decode_buffer][154];
  assign symbol_count = buffer_count[decode_buffer];
  assign last_symbol = 9'(symbol_count - 10'd1);

  // Pass sequence
  logic       decoding;
  pass_t      pass;
  logic [3:0] iteration;
  logic       pending;
  logic       waiting;
  logic       holding;
  logic       final_iteration;
  logic       pass_start;
  logic       pass_done;
  logic       token_active;
  logic       decode_start;
  logic       aligning;
  logic [8:0] alignment_left;

  // The decision register is free once out_ready has fallen. Waiting for the flop rather
  // than out_done keeps the output unit's pulse out of the token and permutation paths.
  assign holding = out_ready;
  assign final_iteration = iteration == iteration_count;
  assign pass_start = pending & ((pass != OuterBackward) | (~holding & ~aligning));
  assign pass_done = waiting & (pass[1] ? outer_pass_done : inner_pass_done);
  assign token_active = inner_valid | outer_valid;
  assign decode_start = ~decoding & (buffer_state[decode_buffer] == Loaded);
  assign burst_complete = pass_done & (pass == OuterBackward) & final_iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding <= 1'b0;
      decode_buffer <= 1'b0;
      obs_select <= 1'b0;
      pass <= InnerForward;
      iteration <= 4'd1;
      pending <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (decode_start) begin
        decoding <= 1'b1;
        pass <= InnerForward;
        iteration <= 4'd1;
        pending <= 1'b1;
      end
      if (pass_start) begin
        pending <= 1'b0;
      end
      if (token_active && tok_last) begin
        waiting <= 1'b1;
      end
      if (pass_done) begin
        waiting <= 1'b0;
        pass <= pass_t'(pass + 2'd1);
        if (burst_complete) begin
          decoding <= 1'b0;
          decode_buffer <= ~decode_buffer;
          obs_select <= ~obs_select;
        end else begin
          pending <= 1'b1;
          if (pass == OuterBackward) begin
            iteration <= iteration + 4'd1;
          end
        end
      end
    end
  end

  // Step tokens
  logic       pass_inner;
  logic       pass_backward;
  logic [8:0] pass_last_index;
  logic [8:0] step_next;
  logic       last_next;

  assign pass_inner = ~pass[1];
  assign pass_backward = pass[0];
  assign pass_last_index = pass_inner ? last_symbol : 9'd511;

  always_comb begin
    if (pass_start) begin
      step_next = pass_backward ? pass_last_index : 9'd0;
    end else if (tok_backward) begin
      step_next = tok_index - 9'd1;
    end else begin
      step_next = tok_index + 9'd1;
    end
    if (pass_start) begin
      last_next = pass_last_index == 9'd0;
    end else if (tok_backward) begin
      last_next = step_next == 9'd0;
    end else begin
      last_next = step_next == pass_last_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_valid <= 1'b0;
      outer_valid <= 1'b0;
      tok_backward <= 1'b0;
      tok_first <= 1'b0;
      tok_last <= 1'b0;
      tok_zero_prior <= 1'b0;
      tok_index <= 9'd0;
    end else if (pass_start) begin
      inner_valid <= pass_inner;
      outer_valid <= ~pass_inner;
      tok_backward <= pass_backward;
      tok_first <= 1'b1;
      tok_last <= last_next;
      tok_zero_prior <= iteration == 4'd1;
      tok_index <= step_next;
    end else if (token_active) begin
      if (tok_last) begin
        inner_valid <= 1'b0;
        outer_valid <= 1'b0;
      end
      tok_first <= 1'b0;
      tok_last <= last_next;
      tok_index <= step_next;
    end
  end

  perm_addr u_perm_addr (
    .clk          (clk),
    .rst_n        (rst_n),
    .f1           (f1),
    .f2           (f2),
    .symbol_count (symbol_count),
    .load         (pass_start & ~pass_inner),
    .backward     (pass_backward),
    .advance      (outer_valid & ~tok_last),
    .perm         (tok_perm),
    .skip         (tok_skip)
  );

  // Memory reads
  assign obs_read = inner_valid;
  assign obs_address = tok_index[8:1];
  assign llr_oi_read = inner_valid & ~tok_zero_prior;
  assign llr_oi_address = tok_index;
  assign llr_io_read = outer_valid & ~tok_skip;
  assign llr_io_address = tok_perm;
  assign metric_read = tok_backward & (inner_valid | (outer_valid & ~tok_skip));
  assign metric_address = tok_index;

  // Alignment of the decision register before the final outer backward pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligning <= 1'b0;
      alignment_left <= 9'd0;
    end else if (pass_start && pass == InnerForward && final_iteration
                 && iteration != 4'd1 && symbol_count != 10'd512) begin
      aligning <= 1'b1;
      alignment_left <= 9'(10'd511 - symbol_count);
    end else if (aligning) begin
      aligning <= alignment_left != 9'd0;
      alignment_left <= alignment_left - 9'd1;
    end
  end

  assign alignment_shift = aligning;

  held_decision_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(out_ready && (aligning || decision_valid)));

  // Final pass nets for the decision-changed flag
  logic final_pass;
  logic final_shift_seen;

  assign final_pass = decoding & (pass == OuterBackward) & final_iteration;
  assign final_pass_shift = final_pass & decision_valid;
  assign final_pass_first_shift = final_pass_shift & ~final_shift_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_shift_seen <= 1'b0;
    end else if (burst_complete) begin
      final_shift_seen <= 1'b0;
    end else if (final_pass_shift) begin
      final_shift_seen <= 1'b1;
    end
  end

  // Buffer states
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_state_next[b] = buffer_state[b];
    end
    if (first_sample) begin
      buffer_state_next[receive_buffer] = Loading;
    end
    if (loaded) begin
      buffer_state_next[loaded_buffer] = Loaded;
    end
    if (decode_start) begin
      buffer_state_next[decode_buffer] = Decoding;
    end
    if (burst_complete) begin
      buffer_state_next[decode_buffer] = Free;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state[0] <= Free;
      buffer_state[1] <= Free;
    end else begin
      buffer_state[0] <= buffer_state_next[0];
      buffer_state[1] <= buffer_state_next[1];
    end
  end

  // Clock gate enables
  // Each SISO's clock runs from the cycle after decode_start or the previous pass_done until its own
  // last pass_done, which leaves its pipeline empty. An outer backward pass that waits for the output
  // unit or the alignment keeps the outer clock stopped until the cycle in which it starts.
  logic pass_waiting;

  assign pass_waiting = pending & ~pass_start;
  assign record_load = first_sample | end_valid | loaded | burst_complete;
  assign inner_clock_enable = decoding & ~pass[1];
  assign outer_clock_enable = decoding & pass[1] & ~pass_waiting;

  // Output handshake and descriptor
  logic out_ready_next;

  assign out_ready_next = burst_complete | (out_ready & ~out_done);

  always_ff @(posedge record_clk) begin
    if (burst_complete) begin
      desc_seq <= buffer_seq[decode_buffer];
      desc_error <= buffer_error[decode_buffer];
      desc_iterations <= iteration_count;
      desc_count <= symbol_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
      release_buffer <= 1'b0;
      busy <= 1'b0;
    end else begin
      out_ready <= out_ready_next;
      release_buffer <= burst_complete;
      busy <= (buffer_state_next[0] != Free) | (buffer_state_next[1] != Free)
              | out_ready_next | burst_complete;
    end
  end

endmodule
