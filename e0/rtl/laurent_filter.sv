// Laurent filter: correlates the samples of a burst with the two pulses and packs the
// observations into the observation buffer being loaded.
//
// Samples enter a short queue, because the flush of one burst can overlap the first
// samples of the next. An eight-sample shift register forms the window of each symbol,
// which is held for two cycles while one multiplier bank computes pulse 0 and then
// pulse 1. After the last sample we shift in zeros until symbol N-1 has its window, and
// the last word written carries the loaded report with N.

module laurent_filter (
  input  logic                clk,
  // The assertions are disabled in reset, so rst_n is also read outside the reset of a flop.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                sample_valid,
  input  logic [9:0]          sample_i,
  input  logic [9:0]          sample_q,
  input  logic                end_valid,
  input  logic [1:0][127:0]   taps,
  input  logic [1:0][3:0]     obs_shift,
  output logic                write_enable,
  output logic                write_buffer,
  output logic [7:0]          write_address,
  output logic [63:0]         write_data,
  output logic                loaded,
  output logic                loaded_buffer,
  output logic [9:0]          loaded_count,
  output logic                active
);

  localparam int QueueDepth = 8;

  // Input queue
  logic [9:0]  queue_i [QueueDepth];
  logic [9:0]  queue_q [QueueDepth];
  logic [QueueDepth-1:0] queue_has_sample;
  logic [QueueDepth-1:0] queue_last;
  logic [2:0]  queue_write_pointer;
  logic [2:0]  queue_read_pointer;
  logic [3:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        flushing;

  assign queue_push = sample_valid | end_valid;
  assign queue_pop = (queue_count != 4'd0) & ~flushing;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_i[queue_write_pointer] <= sample_i;
      queue_q[queue_write_pointer] <= sample_q;
      queue_has_sample[queue_write_pointer] <= sample_valid;
      queue_last[queue_write_pointer] <= end_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 3'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  overflow_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(queue_push && !queue_pop && queue_count == 4'(QueueDepth)));

  // Burst framing
  logic        burst_buffer;
  logic [10:0] sample_count;
  logic [10:0] shifted_count;
  logic [8:0]  symbol;
  logic [9:0]  symbol_total;
  logic        pop_sample;
  logic        pop_last;
  logic        shift;
  logic        capture;
  logic        capture_last;
  logic [10:0] shifted_next;
  logic [10:0] sample_count_next;

  assign pop_sample = queue_pop & queue_has_sample[queue_read_pointer];
  assign pop_last = queue_pop & queue_last[queue_read_pointer];
  assign shift = pop_sample | flushing;
  assign shifted_next = shifted_count + 11'd1;
  assign sample_count_next = sample_count + 11'd1;

  // A window is complete after every even number of samples from eight on.
  assign capture = shift & ~shifted_next[0] & (shifted_next[10:3] != 8'd0);
  assign capture_last = capture & flushing & ({1'b0, symbol} + 10'd1 == symbol_total);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      burst_buffer <= 1'b0;
      sample_count <= 11'd0;
      shifted_count <= 11'd0;
      symbol <= 9'd0;
      symbol_total <= 10'd0;
    end else if (capture_last) begin
      flushing <= 1'b0;
      burst_buffer <= ~burst_buffer;
      sample_count <= 11'd0;
      shifted_count <= 11'd0;
      symbol <= 9'd0;
    end else begin
      if (pop_sample) begin
        sample_count <= sample_count_next;
      end
      if (pop_last) begin
        flushing <= 1'b1;
        if (pop_sample) begin
          symbol_total <= sample_count_next[10:1] + {9'd0, sample_count_next[0]};
        end else begin
          symbol_total <= sample_count[10:1] + {9'd0, sample_count[0]};
        end
      end
      if (shift) begin
        shifted_count <= shifted_next;
      end
      if (capture) begin
        symbol <= symbol + 9'd1;
      end
    end
  end

  // Sample window
  logic [9:0] delay_i [8];
  logic [9:0] delay_q [8];
  logic [9:0] shift_in_i;
  logic [9:0] shift_in_q;

  assign shift_in_i = pop_sample ? queue_i[queue_read_pointer] : 10'd0;
  assign shift_in_q = pop_sample ? queue_q[queue_read_pointer] : 10'd0;

  always_ff @(posedge clk) begin
    if (shift) begin
      delay_i[0] <= shift_in_i;
      delay_q[0] <= shift_in_q;
      for (int k = 1; k < 8; k++) begin
        delay_i[k] <= delay_i[k-1];
        delay_q[k] <= delay_q[k-1];
      end
    end
  end

  // The window is held for both pulses, with tap j on sample 2n+j.
  logic [9:0] window_i [8];
  logic [9:0] window_q [8];
  logic       window_valid;
  logic       window_pulse;
  logic [8:0] window_symbol;
  logic       window_last;
  logic       window_buffer;

  always_ff @(posedge clk) begin
    if (capture) begin
      window_i[7] <= shift_in_i;
      window_q[7] <= shift_in_q;
      for (int j = 0; j < 7; j++) begin
        window_i[j] <= delay_i[6-j];
        window_q[j] <= delay_q[6-j];
      end
      window_symbol <= symbol;
      window_last <= capture_last;
      window_buffer <= burst_buffer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_pulse <= 1'b0;
    end else if (capture) begin
      window_valid <= 1'b1;
      window_pulse <= 1'b0;
    end else if (window_valid) begin
      window_valid <= ~window_pulse;
      window_pulse <= 1'b1;
    end
  end

  // Stage tags
  localparam int Stages = 4;
  logic [Stages-1:0] stage_valid;
  logic [Stages-1:0] stage_pulse;
  logic [Stages-1:0] stage_last;
  logic [Stages-1:0] stage_buffer;
  logic [8:0]        stage_symbol [Stages];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[Stages-2:0], window_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      stage_pulse[0] <= window_pulse;
      stage_last[0] <= window_last;
      stage_buffer[0] <= window_buffer;
      stage_symbol[0] <= window_symbol;
    end
    for (int k = 1; k < Stages; k++) begin
      if (stage_valid[k-1]) begin
        stage_pulse[k] <= stage_pulse[k-1];
        stage_last[k] <= stage_last[k-1];
        stage_buffer[k] <= stage_buffer[k-1];
        stage_symbol[k] <= stage_symbol[k-1];
      end
    end
  end

  // Products
  logic [63:0]        tap_row;
  logic signed [17:0] product_i [8];
  logic signed [17:0] product_q [8];

  // The taps of each pulse are registered in the cycle before their products, to keep
  // the buffer and pulse select out of the multipliers.
  always_ff @(posedge clk) begin
    if (capture) begin
      tap_row <= taps[burst_buffer][63:0];
    end else if (window_valid && !window_pulse) begin
      tap_row <= taps[window_buffer][127:64];
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      for (int j = 0; j < 8; j++) begin
        product_i[j] <= $signed(window_i[j]) * $signed(tap_row[8*j +: 8]);
        product_q[j] <= $signed(window_q[j]) * $signed(tap_row[8*j +: 8]);
      end
    end
  end

  // Sums
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [20:0] accumulator_i;
  logic signed [20:0] accumulator_q;

  always_comb begin
    sum_i = 21'sd0;
    sum_q = 21'sd0;
    for (int j = 0; j < 8; j++) begin
      sum_i = sum_i + 21'(product_i[j]);
      sum_q = sum_q + 21'(product_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  // Rounding
  logic [3:0]         sum_shift;
  logic [3:0]         round_shift;
  logic signed [21:0] rounding;
  logic signed [21:0] rounded_i;
  logic signed [21:0] rounded_q;

  assign sum_shift = obs_shift[stage_buffer[1]];
  assign rounding = (sum_shift == 4'd0) ? 22'sd0 : 22'sd1 <<< (sum_shift - 4'd1);

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      rounded_i <= 22'(accumulator_i) + rounding;
      rounded_q <= 22'(accumulator_q) + rounding;
      round_shift <= sum_shift;
    end
  end

  // Shift and saturation
  logic signed [21:0] shifted_i;
  logic signed [21:0] shifted_q;
  logic [7:0]         round_i;
  logic [7:0]         round_q;

  assign shifted_i = rounded_i >>> round_shift;
  assign shifted_q = rounded_q >>> round_shift;

  function automatic logic [7:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd127) begin
      return 8'sd127;
    end else if (value < -22'sd127) begin
      return -8'sd127;
    end else begin
      return value[7:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      round_i <= saturate(shifted_i);
      round_q <= saturate(shifted_q);
    end
  end

  logic       round_valid;
  logic       round_pulse;
  logic       round_last;
  logic       round_buffer;
  logic [8:0] round_symbol;

  assign round_valid = stage_valid[3];
  assign round_pulse = stage_pulse[3];
  assign round_last = stage_last[3];
  assign round_buffer = stage_buffer[3];
  assign round_symbol = stage_symbol[3];

  // Packing, two symbols a word
  logic [15:0] pulse0_held;
  logic [31:0] even_symbol;
  logic [31:0] symbol_observation;
  logic        symbol_done;

  assign symbol_observation = {round_q, round_i, pulse0_held};
  assign symbol_done = round_valid & round_pulse;

  always_ff @(posedge clk) begin
    if (round_valid && !round_pulse) begin
      pulse0_held <= {round_q, round_i};
    end
    if (symbol_done && !round_symbol[0]) begin
      even_symbol <= symbol_observation;
    end
    if (symbol_done) begin
      write_buffer <= round_buffer;
      write_address <= round_symbol[8:1];
      if (round_symbol[0]) begin
        write_data <= {symbol_observation, even_symbol};
      end else begin
        write_data <= {32'd0, symbol_observation};
      end
      loaded_buffer <= round_buffer;
      loaded_count <= {1'b0, round_symbol} + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      loaded <= 1'b0;
    end else begin
      write_enable <= symbol_done & (round_symbol[0] | round_last);
      loaded <= symbol_done & round_last;
    end
  end

  // Work in flight
  // With no sample or end arriving and none of these set, no register of the filter changes, so its clock
  // can stop.
  assign active = (queue_count != 4'd0) | flushing | window_valid | (|stage_valid) | write_enable | loaded;

endmodule
