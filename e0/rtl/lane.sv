// One decoding lane: filter, two SISOs, their memories and the decision register. The lane
// gate clocks the control and the macros while the lane holds a burst, and each unit below
// has a gate of its own that runs only while that unit works.

module lane #(
  parameter int LANE_ID = 0,
  parameter int START_STATE = 0
) (
  input  logic         clk,
  // The assertions are disabled in reset, so rst_n is also read outside the reset of a flop.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_en,
  input  logic         wake,
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic [9:0]   smp_i,
  input  logic [9:0]   smp_q,
  input  logic [154:0] smp_cfg,
  input  logic [5:0]   smp_seq,
  input  logic         end_valid,
  input  logic         end_error,
  output logic         release_buffer,
  output logic         out_ready,
  output logic [23:0]  out_desc,
  input  logic [3:0]   out_index,
  output logic [31:0]  out_word,
  input  logic         out_done,
  output logic         busy
);

  logic lane_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (wake | busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Unit clocks
  // Every unit gate hangs on the root clock beside the lane gate, so that all gated flops sit one gate
  // deep in the tree. Each unit enable implies the lane enable.
  logic filter_active;
  logic filter_clk;
  logic record_load;
  logic record_clk;
  logic inner_clock_enable;
  logic inner_clk;
  logic outer_clock_enable;
  logic outer_clk;
  logic decision_shift;
  logic decision_clk;

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (smp_valid | end_valid | filter_active),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  clock_gate u_inner_gate (
    .clk         (clk),
    .enable      (inner_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (inner_clk)
  );

  clock_gate u_outer_gate (
    .clk         (clk),
    .enable      (outer_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (outer_clk)
  );

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_shift),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  // Filter
  logic [1:0][127:0] filter_taps;
  logic [1:0][3:0]   filter_shift;
  logic              filter_write;
  logic              filter_buffer;
  logic [7:0]        filter_address;
  logic [63:0]       filter_data;
  logic              loaded;
  logic              loaded_buffer;
  logic [9:0]        loaded_count;

  laurent_filter u_laurent_filter (
    .clk           (filter_clk),
    .rst_n         (rst_n),
    .sample_valid  (smp_valid),
    .sample_i      (smp_i),
    .sample_q      (smp_q),
    .end_valid     (end_valid),
    .taps          (filter_taps),
    .obs_shift     (filter_shift),
    .write_enable  (filter_write),
    .write_buffer  (filter_buffer),
    .write_address (filter_address),
    .write_data    (filter_data),
    .loaded        (loaded),
    .loaded_buffer (loaded_buffer),
    .loaded_count  (loaded_count),
    .active        (filter_active)
  );

  // Control
  logic       start_parity;
  logic       inner_valid;
  logic       outer_valid;
  logic       tok_backward;
  logic       tok_first;
  logic       tok_last;
  logic       tok_zero_prior;
  logic       tok_skip;
  logic [8:0] tok_index;
  logic [8:0] tok_perm;
  logic       inner_pass_done;
  logic       outer_pass_done;
  logic       decode_buffer;
  logic       obs_select;
  logic       obs_read;
  logic [7:0] obs_address;
  logic       metric_read;
  logic [8:0] metric_read_address;
  logic       llr_oi_read;
  logic [8:0] llr_oi_read_address;
  logic       llr_io_read;
  logic [8:0] llr_io_read_address;
  logic       decision_valid;
  logic       decision_bit;
  logic       alignment_shift;
  logic       final_pass_shift;
  logic       final_pass_first_shift;
  // Bit 0 of the count has no load, since only I > 1 is needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] iteration_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       burst_complete;
  logic [5:0] desc_seq;
  logic       desc_error;
  logic [3:0] desc_iterations;
  logic [9:0] desc_count;

  lane_ctrl u_lane_ctrl (
    .clk                    (lane_clk),
    .record_clk             (record_clk),
    .rst_n                  (rst_n),
    .smp_valid              (smp_valid),
    .smp_first              (smp_first),
    .smp_cfg                (smp_cfg),
    .smp_seq                (smp_seq),
    .end_valid              (end_valid),
    .end_error              (end_error),
    .release_buffer         (release_buffer),
    .filter_taps            (filter_taps),
    .filter_shift           (filter_shift),
    .loaded                 (loaded),
    .loaded_buffer          (loaded_buffer),
    .loaded_count           (loaded_count),
    .start_parity           (start_parity),
    .inner_valid            (inner_valid),
    .outer_valid            (outer_valid),
    .tok_backward           (tok_backward),
    .tok_first              (tok_first),
    .tok_last               (tok_last),
    .tok_zero_prior         (tok_zero_prior),
    .tok_skip               (tok_skip),
    .tok_index              (tok_index),
    .tok_perm               (tok_perm),
    .inner_pass_done        (inner_pass_done),
    .outer_pass_done        (outer_pass_done),
    .decode_buffer          (decode_buffer),
    .obs_select             (obs_select),
    .obs_read               (obs_read),
    .obs_address            (obs_address),
    .metric_read            (metric_read),
    .metric_address         (metric_read_address),
    .llr_oi_read            (llr_oi_read),
    .llr_oi_address         (llr_oi_read_address),
    .llr_io_read            (llr_io_read),
    .llr_io_address         (llr_io_read_address),
    .decision_valid         (decision_valid),
    .alignment_shift        (alignment_shift),
    .final_pass_shift       (final_pass_shift),
    .final_pass_first_shift (final_pass_first_shift),
    .iteration_count        (iteration_count),
    .burst_complete         (burst_complete),
    .out_ready              (out_ready),
    .desc_seq               (desc_seq),
    .desc_error             (desc_error),
    .desc_iterations        (desc_iterations),
    .desc_count             (desc_count),
    .out_done               (out_done),
    .busy                   (busy),
    .record_load            (record_load),
    .inner_clock_enable     (inner_clock_enable),
    .outer_clock_enable     (outer_clock_enable)
  );

  // Observation buffers, written by the filter and read by the inner SISO
  logic [1:0][63:0] obs_read_data;
  logic [63:0]      obs_word;

  for (genvar b = 0; b < 2; b++) begin : g_obs
    logic buffer_write;
    logic buffer_read;

    assign buffer_write = filter_write & (filter_buffer == 1'(b));
    assign buffer_read = obs_read & (decode_buffer == 1'(b));

    sram_sp_256x64 u_obs (
      .clk        (lane_clk),
      .capture_clk (inner_clk),
      .enable     (buffer_write | buffer_read),
      .write      (buffer_write),
      .address    (buffer_write ? filter_address : obs_address),
      .write_data (filter_data),
      .read_data  (obs_read_data[b])
    );

    buffer_conflict_check : assert property (@(posedge lane_clk) disable iff (!rst_n)
      !(buffer_write && buffer_read));
  end

  // The read data select is a copy of decode_buffer of its own, placed at the inner SISO, because the lane control
  // register sits too far away to steer 64 bits into the input projection within a 7.2 ns cycle.
  assign obs_word = obs_read_data[obs_select];

  obs_select_check : assert property (@(posedge lane_clk) disable iff (!rst_n)
    obs_select == decode_buffer);

  // Metric store, written by the SISO in its forward pass and read back in reverse
  logic        inner_metric_write;
  logic [8:0]  inner_metric_address;
  logic [63:0] inner_metric_data;
  logic        outer_metric_write;
  logic [8:0]  outer_metric_address;
  logic [63:0] outer_metric_data;
  logic [63:0] metric_read_data;
  logic        metric_write;
  logic [8:0]  metric_address;
  logic [63:0] metric_write_data;

  assign metric_write = inner_metric_write | outer_metric_write;

  always_comb begin
    if (inner_metric_write) begin
      metric_address = inner_metric_address;
      metric_write_data = inner_metric_data;
    end else if (outer_metric_write) begin
      metric_address = outer_metric_address;
      metric_write_data = outer_metric_data;
    end else begin
      metric_address = metric_read_address;
      metric_write_data = outer_metric_data;
    end
  end

  sram_sp_512x64 u_metric (
    .clk        (lane_clk),
    .capture_clk (lane_clk),
    .enable     (metric_write | metric_read),
    .write      (metric_write),
    .address    (metric_address),
    .write_data (metric_write_data),
    .read_data  (metric_read_data)
  );

  metric_conflict_check : assert property (@(posedge lane_clk) disable iff (!rst_n)
    !(metric_read && metric_write) && !(inner_metric_write && outer_metric_write));

  // LLR stores, one a direction
  logic        inner_ext_write;
  logic [8:0]  inner_ext_address;
  logic [15:0] inner_ext_data;
  logic        outer_ext_write;
  logic [8:0]  outer_ext_address;
  logic [15:0] outer_ext_data;
  logic [15:0] llr_io_read_data;
  logic [15:0] llr_oi_read_data;

  sram_dp_512x16 u_llr_io (
    .clk           (lane_clk),
    .capture_clk   (outer_clk),
    .write_enable  (inner_ext_write),
    .write_address (inner_ext_address),
    .write_data    (inner_ext_data),
    .read_enable   (llr_io_read),
    .read_address  (llr_io_read_address),
    .read_data     (llr_io_read_data)
  );

  sram_dp_512x16 u_llr_oi (
    .clk           (lane_clk),
    .capture_clk   (inner_clk),
    .write_enable  (outer_ext_write),
    .write_address (outer_ext_address),
    .write_data    (outer_ext_data),
    .read_enable   (llr_oi_read),
    .read_address  (llr_oi_read_address),
    .read_data     (llr_oi_read_data)
  );

  // SISOs
  inner_siso #(.START_STATE(START_STATE)) u_inner (
    .clk               (inner_clk),
    .rst_n             (rst_n),
    .start_parity      (start_parity),
    .tok_valid         (inner_valid),
    .tok_backward      (tok_backward),
    .tok_first         (tok_first),
    .tok_last          (tok_last),
    .tok_zero_prior    (tok_zero_prior),
    .tok_index         (tok_index),
    .obs_word          (obs_word),
    .prior_pair        (llr_oi_read_data),
    .metric_read_data  (metric_read_data),
    .metric_write      (inner_metric_write),
    .metric_address    (inner_metric_address),
    .metric_write_data (inner_metric_data),
    .ext_write         (inner_ext_write),
    .ext_address       (inner_ext_address),
    .ext_write_data    (inner_ext_data),
    .pass_done         (inner_pass_done)
  );

  outer_siso u_outer (
    .clk               (outer_clk),
    .rst_n             (rst_n),
    .tok_valid         (outer_valid),
    .tok_backward      (tok_backward),
    .tok_first         (tok_first),
    .tok_last          (tok_last),
    .tok_skip          (tok_skip),
    .tok_index         (tok_index),
    .tok_perm          (tok_perm),
    .prior_pair        (llr_io_read_data),
    .metric_read_data  (metric_read_data),
    .metric_write      (outer_metric_write),
    .metric_address    (outer_metric_address),
    .metric_write_data (outer_metric_data),
    .ext_write         (outer_ext_write),
    .ext_address       (outer_ext_address),
    .ext_write_data    (outer_ext_data),
    .dec_valid         (decision_valid),
    .dec_bit           (decision_bit),
    .pass_done         (outer_pass_done)
  );

  // Decision register
  logic decision_in;
  logic bit_leaving;
  logic bit_entering;

  assign decision_shift = decision_valid | alignment_shift;
  assign decision_in = decision_valid & decision_bit;

  decision_reg u_decision_reg (
    .clk          (decision_clk),
    .shift        (decision_shift),
    .shift_in     (decision_in),
    .symbol_count (desc_count),
    .word_index   (out_index),
    .word         (out_word),
    .bit_leaving  (bit_leaving),
    .bit_entering (bit_entering)
  );

  // Decision-changed flag
  // The flag is a spare scan flop of the lane, whose reset pin stays on its tie-high, so it
  // has no reset. The first shift of every final pass clears it before the descriptor
  // takes it. The tie cell stays in place with its load moved onto the flag.
  logic more_iterations;
  logic decision_changed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic changed_tie;
  /* verilator lint_on UNUSEDSIGNAL */
  logic changed_flag;

  sg13g2_tielo u_changed_tie (
    .L_LO (changed_tie)
  );

  assign more_iterations = |iteration_count[3:1];

  always_ff @(posedge lane_clk) begin
    decision_changed <= (decision_changed & ~final_pass_first_shift)
                      | ((bit_leaving ^ bit_entering) & final_pass_shift & more_iterations);
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      changed_flag <= 1'b0;
    end else if (burst_complete) begin
      changed_flag <= decision_changed;
    end
  end

  assign out_desc = {desc_seq, changed_flag, desc_error, 2'(LANE_ID), desc_iterations, desc_count};

endmodule
