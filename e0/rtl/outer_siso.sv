// Outer SISO of a lane: branch metrics from the inner extrinsic pairs, forward and
// backward add-compare-select over the eight states of the rate-1/2 code, max-log
// extrinsic pairs and the decisions. A skipped raw index passes as a bubble. We keep the
// loop wiring of the forward trellis in both passes, because the backward trellis is the
// forward one with the state bits reversed, so the backward metrics sit in bit-reversed
// slots.
module outer_siso (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tok_valid,
  input  logic        tok_backward,
  input  logic        tok_first,
  input  logic        tok_last,
  input  logic        tok_skip,
  input  logic [8:0]  tok_index,
  input  logic [8:0]  tok_perm,
  input  logic [15:0] prior_pair,
  input  logic [63:0] metric_read_data,
  output logic        metric_write,
  output logic [8:0]  metric_address,
  output logic [63:0] metric_write_data,
  output logic        ext_write,
  output logic [8:0]  ext_address,
  output logic [15:0] ext_write_data,
  output logic        dec_valid,
  output logic        dec_bit,
  output logic        pass_done
);

  // Slot x of the recursion register is byte x. It holds state x in the forward pass
  // and the state with the bits of x reversed in the backward pass. Slot x reads slots
  // 2*(x mod 4) and 2*(x mod 4) + 1 in both.

  function automatic logic [2:0] reversed(input logic [2:0] state);
    return {state[0], state[1], state[2]};
  endfunction

  function automatic logic signed [9:0] max_signed(input logic signed [9:0] first,
                                                   input logic signed [9:0] second);
    return (first >= second) ? first : second;
  endfunction

  function automatic logic signed [4:0] clip_fifteen(input logic signed [7:0] value);
    if (value > 8'sd15) begin
      return 5'sd15;
    end else if (value < -8'sd15) begin
      return -5'sd15;
    end
    return 5'(value);
  endfunction

  // Token pipeline
  logic [8:1] stage_valid;
  logic [8:1] stage_backward;
  logic [8:1] stage_last;
  logic [7:1] stage_skip;
  logic [2:1] stage_first;
  logic [8:0] stage_index [1:4];
  logic [8:0] stage_perm [1:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_backward <= '0;
      stage_last <= '0;
      stage_skip <= '0;
      stage_first <= '0;
      for (int stage = 1; stage <= 4; stage++) begin
        stage_index[stage] <= '0;
      end
      for (int stage = 1; stage <= 7; stage++) begin
        stage_perm[stage] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[7:1], tok_valid};
      stage_backward <= {stage_backward[7:1], tok_backward};
      stage_last <= {stage_last[7:1], tok_last};
      stage_skip <= {stage_skip[6:1], tok_skip};
      stage_first <= {stage_first[1], tok_first};
      stage_index[1] <= tok_index;
      stage_perm[1] <= tok_perm;
      for (int stage = 2; stage <= 4; stage++) begin
        stage_index[stage] <= stage_index[stage - 1];
      end
      for (int stage = 2; stage <= 7; stage++) begin
        stage_perm[stage] <= stage_perm[stage - 1];
      end
    end
  end

  // Clipping and forward metrics in backward slot order, stage 2
  logic [7:0] alpha_normal [8];

  always_comb begin
    for (int state = 0; state < 8; state++) begin
      alpha_normal[state] = metric_read_data[8 * state +: 8] - metric_read_data[7:0];
    end
  end

  logic signed [4:0] prior_delay_one [3:7];
  logic signed [4:0] prior_delay_two [3:7];
  logic [7:0]        alpha_delay [3:4][8];

  always_ff @(posedge clk) begin
    prior_delay_one[3] <= clip_fifteen(prior_pair[15:8]);
    prior_delay_two[3] <= clip_fifteen(prior_pair[7:0]);
    for (int stage = 4; stage <= 7; stage++) begin
      prior_delay_one[stage] <= prior_delay_one[stage - 1];
      prior_delay_two[stage] <= prior_delay_two[stage - 1];
    end
    for (int slot = 0; slot < 8; slot++) begin
      alpha_delay[3][slot] <= alpha_normal[reversed(3'(slot))];
    end
    alpha_delay[4] <= alpha_delay[3];
  end

  // Branch metrics, stage 3
  // Code bits of candidate b of slot x: forward from state 2*(x mod 4) + b with u = x[2],
  // backward from state reversed(x) with u = b.
  function automatic logic [1:0] code_bits(input logic [2:0] slot, input logic source,
                                           input logic backward);
    if (backward) begin
      return {source ^ slot[1] ^ slot[2], source ^ slot[0] ^ slot[1] ^ slot[2]};
    end
    return {slot[2] ^ slot[0] ^ source, slot[2] ^ slot[1] ^ slot[0] ^ source};
  endfunction

  logic signed [5:0] code_metric [4];
  logic signed [5:0] branch_metric [8][2];
  logic [7:0]        candidate_difference [8];

  always_comb begin
    code_metric[0] = '0;
    code_metric[1] = 6'(prior_delay_two[3]);
    code_metric[2] = 6'(prior_delay_one[3]);
    code_metric[3] = 6'(prior_delay_one[3]) + 6'(prior_delay_two[3]);
    for (int slot = 0; slot < 8; slot++) begin
      for (int source = 0; source < 2; source++) begin
        branch_metric[slot][source] = code_metric[code_bits(3'(slot), 1'(source), stage_backward[3])];
      end
      candidate_difference[slot] = 8'(branch_metric[slot][0]) - 8'(branch_metric[slot][1]);
    end
  end

  logic signed [5:0] metric_branch [8][2];
  logic [7:0]        branch_difference [8];

  always_ff @(posedge clk) begin
    metric_branch <= branch_metric;
    branch_difference <= candidate_difference;
  end

  // Start flag, one cycle before the first step
  logic start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= stage_valid[2] & stage_first[2];
    end
  end

  // Start vector
  // A forward pass starts with 32 on state 0, the encoder's start state, and zeros elsewhere.
  // A backward pass starts from equal metrics, since the code is not terminated. The first
  // token's direction is in stage 3 while start is high.
  localparam logic [7:0] START_OFFSET = 8'd32;
  logic [7:0] start_metric [8];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      start_metric[slot] = '0;
    end
    if (!stage_backward[3]) begin
      start_metric[0] = START_OFFSET;
    end
  end

  // Add-compare-select, stage 4
  logic [7:0] state_metric [8];
  logic [7:0] candidate [8][2];
  logic [7:0] compare_sum [8];
  logic [7:0] next_metric [8];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      for (int source = 0; source < 2; source++) begin
        candidate[slot][source] = state_metric[2 * (slot % 4) + source] + 8'(metric_branch[slot][source]);
      end
      compare_sum[slot] = state_metric[2 * (slot % 4)] - state_metric[2 * (slot % 4) + 1]
                        + branch_difference[slot];
      if (start) begin
        next_metric[slot] = start_metric[slot];
      end else if (stage_valid[4] && !stage_skip[4]) begin
        next_metric[slot] = candidate[slot][compare_sum[slot][7]];
      end else begin
        next_metric[slot] = state_metric[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    state_metric <= next_metric;
  end

  // Metric store write, forward pass
  logic forward_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_write <= 1'b0;
    end else begin
      forward_write <= stage_valid[3] & ~stage_skip[3] & ~stage_backward[3];
    end
  end

  assign metric_write = forward_write;
  assign metric_address = stage_index[4];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      metric_write_data[8 * slot +: 8] = state_metric[slot];
    end
  end

  // Extrinsic sums, stage 4
  logic [7:0]        beta_normal [8];
  logic signed [9:0] branch_sum [8][2];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      beta_normal[slot] = state_metric[slot] - state_metric[0];
    end
    for (int slot = 0; slot < 8; slot++) begin
      for (int source = 0; source < 2; source++) begin
        branch_sum[slot][source] = 10'($signed(alpha_delay[4][slot])) + 10'(metric_branch[slot][source])
                                 + 10'($signed(beta_normal[2 * (slot % 4) + source]));
      end
    end
  end

  logic signed [9:0] sum_register [8][2];

  always_ff @(posedge clk) begin
    sum_register <= branch_sum;
  end

  // Max trees, stages 5 and 6
  // Trees 0 to 5 hold M0(c1), M1(c1), M0(c2), M1(c2), M0(u) and M1(u). Each tree takes
  // one candidate of every slot, the one whose backward code bit has the tree's value.
  logic signed [9:0] tree_leaf [6][8];
  logic signed [9:0] tree_level_one [6][4];
  logic signed [9:0] tree_level_two [6][2];
  logic signed [9:0] tree_partial [6][2];
  logic signed [9:0] tree_result [6];
  logic signed [9:0] tree_maximum [6];

  always_comb begin
    for (int value = 0; value < 2; value++) begin
      for (int slot = 0; slot < 8; slot++) begin
        tree_leaf[value][slot] = sum_register[slot][value[0] ^ slot[1] ^ slot[2]];
        tree_leaf[2 + value][slot] = sum_register[slot][value[0] ^ slot[0] ^ slot[1] ^ slot[2]];
        tree_leaf[4 + value][slot] = sum_register[slot][value];
      end
    end
    for (int tree = 0; tree < 6; tree++) begin
      for (int pair = 0; pair < 4; pair++) begin
        tree_level_one[tree][pair] = max_signed(tree_leaf[tree][2 * pair], tree_leaf[tree][2 * pair + 1]);
      end
      for (int pair = 0; pair < 2; pair++) begin
        tree_level_two[tree][pair] = max_signed(tree_level_one[tree][2 * pair],
                                                tree_level_one[tree][2 * pair + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    tree_partial <= tree_level_two;
  end

  always_comb begin
    for (int tree = 0; tree < 6; tree++) begin
      tree_result[tree] = max_signed(tree_partial[tree][0], tree_partial[tree][1]);
    end
  end

  always_ff @(posedge clk) begin
    tree_maximum <= tree_result;
  end

  // Extrinsic pair and decision, stage 7
  logic signed [10:0] difference_one;
  logic signed [10:0] difference_two;
  logic signed [7:0]  extrinsic_one;
  logic signed [7:0]  extrinsic_two;

  assign difference_one = 11'(tree_maximum[1]) - 11'(tree_maximum[0]) - 11'(prior_delay_one[7]);
  assign difference_two = 11'(tree_maximum[3]) - 11'(tree_maximum[2]) - 11'(prior_delay_two[7]);

  always_comb begin
    if (difference_one > 11'sd127) begin
      extrinsic_one = 8'sd127;
    end else if (difference_one < -11'sd127) begin
      extrinsic_one = -8'sd127;
    end else begin
      extrinsic_one = 8'(difference_one);
    end
    if (difference_two > 11'sd127) begin
      extrinsic_two = 8'sd127;
    end else if (difference_two < -11'sd127) begin
      extrinsic_two = -8'sd127;
    end else begin
      extrinsic_two = 8'(difference_two);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_write <= 1'b0;
      ext_address <= '0;
      dec_valid <= 1'b0;
      dec_bit <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      ext_write <= stage_valid[7] & ~stage_skip[7] & stage_backward[7];
      ext_address <= stage_perm[7];
      dec_valid <= stage_valid[7] & ~stage_skip[7] & stage_backward[7];
      dec_bit <= tree_maximum[5] > tree_maximum[4];
      pass_done <= (stage_valid[4] & stage_last[4] & ~stage_backward[4])
                 | (stage_valid[8] & stage_last[8] & stage_backward[8]);
    end
  end

  always_ff @(posedge clk) begin
    ext_write_data <= {extrinsic_one, extrinsic_two};
  end

endmodule
