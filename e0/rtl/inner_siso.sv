// Inner SISO of a lane: branch metrics from the observations and the a-priori pairs,
// forward and backward add-compare-select over the eight CPM states, and max-log
// extrinsic pairs. We keep the loop wiring fixed for both directions and both step
// parities by storing the state metrics in slots that rotate with the step label (and
// are mirrored in the backward pass). The branch metrics, the metric store write and the
// extrinsic sums undo that labelling outside the loop.
module inner_siso #(
  parameter int START_STATE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_parity,
  input  logic        tok_valid,
  input  logic        tok_backward,
  input  logic        tok_first,
  input  logic        tok_last,
  input  logic        tok_zero_prior,
  input  logic [8:0]  tok_index,
  input  logic [63:0] obs_word,
  input  logic [15:0] prior_pair,
  input  logic [63:0] metric_read_data,
  output logic        metric_write,
  output logic [8:0]  metric_address,
  output logic [63:0] metric_write_data,
  output logic        ext_write,
  output logic [8:0]  ext_address,
  output logic [15:0] ext_write_data,
  output logic        pass_done
);

  // Slot (s, v) of the recursion register is byte 2*s+v. In the forward pass it holds
  // state (s + label, v). In the backward pass it holds (label - s, 1) for v = 1 and
  // (label - s - 2, 0) for v = 0. The label of step n before its update is
  // (n + SP) / 2 forward and (n + 1 + SP) / 2 backward, modulo 4.

  function automatic logic [1:0] label_low(input logic [2:0] index, input logic parity);
    return index[2:1] + 2'(index[0] & parity);
  endfunction

  function automatic logic [1:0] label_high(input logic [2:0] index, input logic parity);
    return index[2:1] + 2'(index[0] | parity);
  endfunction

  // Phase arithmetic is modulo 4, so only the two low bits of the sum count
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] phase_of(input int value);
    return value[1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [7:0] max_modulo(input logic [7:0] first, input logic [7:0] second);
    return ($signed(first - second) >= 8'sd0) ? first : second;
  endfunction

  function automatic logic signed [9:0] max_signed(input logic signed [9:0] first,
                                                   input logic signed [9:0] second);
    return (first >= second) ? first : second;
  endfunction

  // Token pipeline
  logic [10:1] stage_valid;
  logic [10:1] stage_backward;
  logic [10:1] stage_last;
  logic [4:1]  stage_first;
  logic [2:1]  stage_zero_prior;
  logic [8:0]  stage_index [1:9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_backward <= '0;
      stage_last <= '0;
      stage_first <= '0;
      stage_zero_prior <= '0;
      for (int stage = 1; stage <= 9; stage++) begin
        stage_index[stage] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[9:1], tok_valid};
      stage_backward <= {stage_backward[9:1], tok_backward};
      stage_last <= {stage_last[9:1], tok_last};
      stage_first <= {stage_first[3:1], tok_first};
      stage_zero_prior <= {stage_zero_prior[1], tok_zero_prior};
      stage_index[1] <= tok_index;
      for (int stage = 2; stage <= 9; stage++) begin
        stage_index[stage] <= stage_index[stage - 1];
      end
    end
  end

  // Input selects, decoded a cycle ahead
  // Projection slot k takes phase index label + k forward and label - k backward. Selects
  // 0 to 3 pick the odd-phase sums, 4 to 7 the even-phase samples.
  logic [1:0] token_low;
  logic [1:0] token_high;
  logic [7:0] token_select [4];
  logic [3:0] token_alpha_select;

  assign token_low = label_low(stage_index[1][2:0], start_parity);
  assign token_high = label_high(stage_index[1][2:0], start_parity);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      token_select[slot] = '0;
      if (stage_backward[1]) begin
        token_select[slot][{start_parity ^ stage_index[1][0], phase_of(int'(token_high) - slot)}] = 1'b1;
      end else begin
        token_select[slot][{start_parity ^ stage_index[1][0], phase_of(int'(token_high) + slot)}] = 1'b1;
      end
    end
    token_alpha_select = '0;
    token_alpha_select[token_low] = 1'b1;
  end

  logic       upper_half;
  logic       odd_phase;
  logic [7:0] input_select [4];
  logic [3:0] alpha_select;

  always_ff @(posedge clk) begin
    upper_half <= stage_index[1][0];
    odd_phase <= ~(start_parity ^ stage_index[1][0]);
    input_select <= token_select;
    alpha_select <= token_alpha_select;
  end

  // Projection inputs, stage 2
  logic [31:0]       symbol;
  logic signed [7:0] sample_i [2];
  logic signed [7:0] sample_q [2];
  logic signed [9:0] input_choice [2][8];
  logic signed [9:0] rotated_input [2][4];

  assign symbol = upper_half ? obs_word[63:32] : obs_word[31:0];

  always_comb begin
    for (int pulse = 0; pulse < 2; pulse++) begin
      sample_i[pulse] = symbol[16 * pulse +: 8];
      sample_q[pulse] = symbol[16 * pulse + 8 +: 8];
      input_choice[pulse][0] = 10'(sample_i[pulse]) + 10'(sample_q[pulse]);
      input_choice[pulse][1] = 10'(sample_q[pulse]) - 10'(sample_i[pulse]);
      input_choice[pulse][2] = -10'(sample_i[pulse]) - 10'(sample_q[pulse]);
      input_choice[pulse][3] = 10'(sample_i[pulse]) - 10'(sample_q[pulse]);
      input_choice[pulse][4] = 10'(sample_i[pulse]);
      input_choice[pulse][5] = 10'(sample_q[pulse]);
      input_choice[pulse][6] = -10'(sample_i[pulse]);
      input_choice[pulse][7] = -10'(sample_q[pulse]);
      for (int slot = 0; slot < 4; slot++) begin
        rotated_input[pulse][slot] = '0;
        for (int choice = 0; choice < 8; choice++) begin
          rotated_input[pulse][slot] |= input_choice[pulse][choice] & {10{input_select[slot][choice]}};
        end
      end
    end
  end

  // A-priori clipping
  logic signed [7:0] prior_one;
  logic signed [7:0] prior_zero;
  logic signed [3:0] clipped_one;
  logic signed [3:0] clipped_zero;

  assign prior_one = prior_pair[15:8];
  assign prior_zero = prior_pair[7:0];

  always_comb begin
    if (stage_zero_prior[2]) begin
      clipped_one = '0;
    end else if (prior_one > 8'sd7) begin
      clipped_one = 4'sd7;
    end else if (prior_one < -8'sd7) begin
      clipped_one = -4'sd7;
    end else begin
      clipped_one = 4'(prior_one);
    end
    if (stage_zero_prior[2]) begin
      clipped_zero = '0;
    end else if (prior_zero > 8'sd7) begin
      clipped_zero = 4'sd7;
    end else if (prior_zero < -8'sd7) begin
      clipped_zero = -4'sd7;
    end else begin
      clipped_zero = 4'(prior_zero);
    end
  end

  // Forward metrics in backward slot order
  logic [7:0] alpha_normal [8];
  logic [7:0] alpha_slot [8];

  always_comb begin
    for (int state = 0; state < 8; state++) begin
      alpha_normal[state] = metric_read_data[8 * state +: 8] - metric_read_data[7:0];
    end
    for (int phase = 0; phase < 4; phase++) begin
      alpha_slot[2 * phase + 1] = '0;
      alpha_slot[2 * phase] = '0;
      for (int label = 0; label < 4; label++) begin
        alpha_slot[2 * phase + 1] |= alpha_normal[2 * phase_of(label - phase) + 1] & {8{alpha_select[label]}};
        alpha_slot[2 * phase] |= alpha_normal[2 * phase_of(label - phase - 2)] & {8{alpha_select[label]}};
      end
    end
  end

  logic              input_odd_phase;
  logic signed [9:0] input_projection [2][4];
  logic signed [3:0] prior_delay_one [3:9];
  logic signed [3:0] prior_delay_zero [3:9];
  logic [7:0]        alpha_delay [3:6][8];

  always_ff @(posedge clk) begin
    input_odd_phase <= odd_phase;
    input_projection <= rotated_input;
    prior_delay_one[3] <= clipped_one;
    prior_delay_zero[3] <= clipped_zero;
    for (int stage = 4; stage <= 9; stage++) begin
      prior_delay_one[stage] <= prior_delay_one[stage - 1];
      prior_delay_zero[stage] <= prior_delay_zero[stage - 1];
    end
    alpha_delay[3] <= alpha_slot;
    for (int stage = 4; stage <= 6; stage++) begin
      alpha_delay[stage] <= alpha_delay[stage - 1];
    end
  end

  // Projections, stage 3
  logic signed [17:0] product [2][4];
  logic signed [8:0]  projection [2][4];

  always_comb begin
    for (int pulse = 0; pulse < 2; pulse++) begin
      for (int slot = 0; slot < 4; slot++) begin
        product[pulse][slot] = 18'(input_projection[pulse][slot]) * 18'sd181;
        if (input_odd_phase) begin
          projection[pulse][slot] = product[pulse][slot][16:8];
        end else begin
          projection[pulse][slot] = 9'(input_projection[pulse][slot]);
        end
      end
    end
  end

  logic signed [8:0] observation_projection [2][4];

  always_ff @(posedge clk) begin
    observation_projection <= projection;
  end

  // Observation terms, stage 4
  // Term [k][b] belongs to a branch into projection slot k whose symbol has sign bit b
  // forward, or sign bit 1 - b backward, where the slots run the other way.
  logic signed [9:0] observation_sum [4][2];
  logic signed [4:0] observation [4][2];

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      for (int sign = 0; sign < 2; sign++) begin
        observation_sum[phase][sign] = 10'(observation_projection[0][phase])
          + 10'(observation_projection[1][phase_of(phase + 1 - 2 * sign)]);
        if (observation_sum[phase][sign] > 10'sd14) begin
          observation[phase][sign] = 5'sd14;
        end else if (observation_sum[phase][sign] < -10'sd14) begin
          observation[phase][sign] = -5'sd14;
        end else begin
          observation[phase][sign] = 5'(observation_sum[phase][sign]);
        end
      end
    end
  end

  logic signed [4:0] branch_observation [4][2];
  logic signed [4:0] prior_sum;

  always_ff @(posedge clk) begin
    branch_observation <= observation;
    prior_sum <= 5'(prior_delay_one[4]) + 5'(prior_delay_zero[4]);
  end

  // Branch metrics, stage 5
  // Candidate (j, v) of slot (s, w) reads slot (source, v), where source is s, s - 1,
  // s + 2 and s + 1 for (w, j) = (1, 0), (1, 1), (0, 0) and (0, 1). The sign bit b1 of
  // the branch is w forward and v backward, so the two forward candidates of a slot see
  // the same observation term.
  function automatic logic [1:0] source_phase(input logic [1:0] phase, input logic high,
                                              input logic step);
    case ({high, step})
      2'b10: return phase;
      2'b11: return phase - 2'd1;
      2'b00: return phase + 2'd2;
      default: return phase + 2'd1;
    endcase
  endfunction

  logic signed [5:0] prior_term [2][2];
  logic signed [5:0] branch_metric [4][2][2][2];
  logic [7:0]        level_one_difference [4][2][2];
  logic [7:0]        level_two_difference [4][2][2][2];

  always_comb begin
    prior_term[0][0] = '0;
    prior_term[0][1] = 6'(prior_delay_zero[5]);
    prior_term[1][0] = 6'(prior_delay_one[5]);
    prior_term[1][1] = 6'(prior_sum);
    for (int phase = 0; phase < 4; phase++) begin
      for (int high = 0; high < 2; high++) begin
        for (int step = 0; step < 2; step++) begin
          for (int source = 0; source < 2; source++) begin
            if (stage_backward[5]) begin
              branch_metric[phase][high][step][source] =
                6'(branch_observation[phase_of(int'(source_phase(phase_of(phase), 1'(high), 1'(step))) + 2 - 2 * source)][1 - source])
                + prior_term[source][source ^ step];
            end else begin
              branch_metric[phase][high][step][source] = 6'(branch_observation[phase][high])
                + prior_term[high][high ^ step];
            end
          end
        end
      end
    end
  end

  // The compare of two candidates only needs the difference of their branch metrics
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      for (int high = 0; high < 2; high++) begin
        for (int step = 0; step < 2; step++) begin
          level_one_difference[phase][high][step] = 8'(branch_metric[phase][high][step][0])
            - 8'(branch_metric[phase][high][step][1]);
        end
        for (int first = 0; first < 2; first++) begin
          for (int second = 0; second < 2; second++) begin
            level_two_difference[phase][high][first][second] = 8'(branch_metric[phase][high][0][first])
              - 8'(branch_metric[phase][high][1][second]);
          end
        end
      end
    end
  end

  logic signed [5:0] metric_branch [4][2][2][2];
  logic [7:0]        branch_difference_one [4][2][2];
  logic [7:0]        branch_difference_two [4][2][2][2];
  logic [3:0]        write_rotation;
  logic [3:0]        reference_select;

  always_ff @(posedge clk) begin
    metric_branch <= branch_metric;
    branch_difference_one <= level_one_difference;
    branch_difference_two <= level_two_difference;
    write_rotation <= 4'b0001 << label_low(stage_index[5][2:0], start_parity);
    reference_select <= 4'b0001 << label_high(stage_index[5][2:0], start_parity);
  end

  // Start flags, one cycle before the first step
  logic start;
  (* keep *) logic forward_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      forward_start <= 1'b0;
    end else begin
      start <= stage_valid[4] & stage_first[4];
      forward_start <= stage_valid[4] & stage_first[4] & ~stage_backward[4];
    end
  end

  // Add-compare-select, stage 6
  logic [7:0] state_metric [8];
  logic [7:0] candidate [4][2][2][2];
  logic [7:0] level_one_sum [4][2][2];
  logic [7:0] level_two_sum [4][2][2][2];
  logic       level_one_winner [4][2][2];
  logic       level_two_winner [4][2];
  logic [7:0] survivor [4][2][2];
  logic [7:0] selected [8];
  logic [7:0] next_metric [8];
  logic [7:0] offset_bit;
  logic       offset_tie;
  logic [7:0] offset_start;

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      for (int high = 0; high < 2; high++) begin
        for (int step = 0; step < 2; step++) begin
          for (int source = 0; source < 2; source++) begin
            candidate[phase][high][step][source] =
              state_metric[2 * source_phase(phase_of(phase), 1'(high), 1'(step)) + source]
              + 8'(metric_branch[phase][high][step][source]);
          end
          level_one_sum[phase][high][step] =
            state_metric[2 * source_phase(phase_of(phase), 1'(high), 1'(step))]
            - state_metric[2 * source_phase(phase_of(phase), 1'(high), 1'(step)) + 1]
            + branch_difference_one[phase][high][step];
          level_one_winner[phase][high][step] = level_one_sum[phase][high][step][7];
          survivor[phase][high][step] = candidate[phase][high][step][level_one_winner[phase][high][step]];
        end
        for (int first = 0; first < 2; first++) begin
          for (int second = 0; second < 2; second++) begin
            level_two_sum[phase][high][first][second] =
              state_metric[2 * source_phase(phase_of(phase), 1'(high), 1'b0) + first]
              - state_metric[2 * source_phase(phase_of(phase), 1'(high), 1'b1) + second]
              + branch_difference_two[phase][high][first][second];
          end
        end
        level_two_winner[phase][high] = level_two_sum[phase][high]
          [level_one_winner[phase][high][0]][level_one_winner[phase][high][1]][7];
        if (stage_valid[6]) begin
          selected[2 * phase + high] = survivor[phase][high][level_two_winner[phase][high]];
        end else begin
          selected[2 * phase + high] = state_metric[2 * phase + high];
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      next_metric[slot] = selected[slot] & {8{~start}};
      next_metric[slot][5] = offset_bit[slot];
    end
  end

  // Start offset of 32
  // At step 0 slot s holds state s for either start parity, so the start state's own
  // offset cell takes forward_start and the others keep the tie.
  sg13g2_tielo u_offset_tie (
    .L_LO (offset_tie)
  );

  always_comb begin
    offset_start = {8{offset_tie}};
    offset_start[START_STATE] = forward_start;
  end

  sg13g2_a21o_1 u_offset_bit_s0 (
    .A1 (selected[0][5]),
    .A2 (~start),
    .B1 (offset_start[0]),
    .X  (offset_bit[0])
  );

  sg13g2_a21o_1 u_offset_bit_s1 (
    .A1 (selected[1][5]),
    .A2 (~start),
    .B1 (offset_start[1]),
    .X  (offset_bit[1])
  );

  sg13g2_a21o_1 u_offset_bit_s2 (
    .A1 (selected[2][5]),
    .A2 (~start),
    .B1 (offset_start[2]),
    .X  (offset_bit[2])
  );

  sg13g2_a21o_1 u_offset_bit_s3 (
    .A1 (selected[3][5]),
    .A2 (~start),
    .B1 (offset_start[3]),
    .X  (offset_bit[3])
  );

  sg13g2_a21o_1 u_offset_bit_s4 (
    .A1 (selected[4][5]),
    .A2 (~start),
    .B1 (offset_start[4]),
    .X  (offset_bit[4])
  );

  sg13g2_a21o_1 u_offset_bit_s5 (
    .A1 (selected[5][5]),
    .A2 (~start),
    .B1 (offset_start[5]),
    .X  (offset_bit[5])
  );

  sg13g2_a21o_1 u_offset_bit_s6 (
    .A1 (selected[6][5]),
    .A2 (~start),
    .B1 (offset_start[6]),
    .X  (offset_bit[6])
  );

  sg13g2_a21o_1 u_offset_bit_s7 (
    .A1 (selected[7][5]),
    .A2 (~start),
    .B1 (offset_start[7]),
    .X  (offset_bit[7])
  );

  always_ff @(posedge clk) begin
    state_metric <= next_metric;
  end

  // Metric store write, forward pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_write <= 1'b0;
      metric_address <= '0;
    end else begin
      metric_write <= stage_valid[6] & ~stage_backward[6];
      metric_address <= stage_index[6];
    end
  end

  always_ff @(posedge clk) begin
    for (int phase = 0; phase < 4; phase++) begin
      for (int high = 0; high < 2; high++) begin
        metric_write_data[8 * (2 * phase + high) +: 8] <= '0;
        for (int label = 0; label < 4; label++) begin
          if (write_rotation[label]) begin
            metric_write_data[8 * (2 * phase + high) +: 8] <= state_metric[2 * phase_of(phase - label) + high];
          end
        end
      end
    end
  end

  // Extrinsic sums, stage 6
  logic [7:0]        beta_reference;
  logic [7:0]        beta_normal [8];
  logic signed [9:0] branch_sum [4][2][2][2];

  always_comb begin
    beta_reference = '0;
    for (int label = 0; label < 4; label++) begin
      beta_reference |= state_metric[2 * phase_of(label + 2)] & {8{reference_select[label]}};
    end
    for (int slot = 0; slot < 8; slot++) begin
      beta_normal[slot] = state_metric[slot] - beta_reference;
    end
    for (int phase = 0; phase < 4; phase++) begin
      for (int high = 0; high < 2; high++) begin
        for (int step = 0; step < 2; step++) begin
          for (int source = 0; source < 2; source++) begin
            branch_sum[phase][high][step][source] =
              10'($signed(alpha_delay[6][2 * phase + high]))
              + 10'(metric_branch[phase][high][step][source])
              + 10'($signed(beta_normal[2 * source_phase(phase_of(phase), 1'(high), 1'(step)) + source]));
          end
        end
      end
    end
  end

  logic signed [9:0] sum_register [4][2][2][2];

  always_ff @(posedge clk) begin
    sum_register <= branch_sum;
  end

  // Max trees, stages 7 and 8
  // In backward slots the branch bits are b1 = v and b0 = v xor j.
  logic signed [9:0] tree_leaf [4][16];
  logic signed [9:0] tree_level_one [4][8];
  logic signed [9:0] tree_level_two [4][4];
  logic signed [9:0] tree_partial [4][4];
  logic signed [9:0] tree_level_three [4][2];
  logic signed [9:0] tree_result [4];
  logic signed [9:0] tree_maximum [4];

  always_comb begin
    for (int tree = 0; tree < 4; tree++) begin
      for (int leaf = 0; leaf < 16; leaf++) begin
        tree_leaf[tree][leaf] = '0;
      end
    end
    for (int phase = 0; phase < 4; phase++) begin
      for (int high = 0; high < 2; high++) begin
        for (int step = 0; step < 2; step++) begin
          for (int source = 0; source < 2; source++) begin
            tree_leaf[source][4 * phase + 2 * high + step] = sum_register[phase][high][step][source];
            tree_leaf[2 + (source ^ step)][4 * phase + 2 * high + source] =
              sum_register[phase][high][step][source];
          end
        end
      end
    end
    for (int tree = 0; tree < 4; tree++) begin
      for (int pair = 0; pair < 8; pair++) begin
        tree_level_one[tree][pair] = max_signed(tree_leaf[tree][2 * pair], tree_leaf[tree][2 * pair + 1]);
      end
      for (int pair = 0; pair < 4; pair++) begin
        tree_level_two[tree][pair] = max_signed(tree_level_one[tree][2 * pair],
                                                tree_level_one[tree][2 * pair + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    tree_partial <= tree_level_two;
  end

  always_comb begin
    for (int tree = 0; tree < 4; tree++) begin
      for (int pair = 0; pair < 2; pair++) begin
        tree_level_three[tree][pair] = max_signed(tree_partial[tree][2 * pair],
                                                  tree_partial[tree][2 * pair + 1]);
      end
      tree_result[tree] = max_signed(tree_level_three[tree][0], tree_level_three[tree][1]);
    end
  end

  always_ff @(posedge clk) begin
    tree_maximum <= tree_result;
  end

  // Extrinsic pair, stage 9
  // Trees 0 to 3 hold M0(b1), M1(b1), M0(b0) and M1(b0).
  logic signed [10:0] difference_one;
  logic signed [10:0] difference_zero;
  logic signed [7:0]  extrinsic_one;
  logic signed [7:0]  extrinsic_zero;

  assign difference_one = 11'(tree_maximum[1]) - 11'(tree_maximum[0]) - 11'(prior_delay_one[9]);
  assign difference_zero = 11'(tree_maximum[3]) - 11'(tree_maximum[2]) - 11'(prior_delay_zero[9]);

  always_comb begin
    if (difference_one > 11'sd127) begin
      extrinsic_one = 8'sd127;
    end else if (difference_one < -11'sd127) begin
      extrinsic_one = -8'sd127;
    end else begin
      extrinsic_one = 8'(difference_one);
    end
    if (difference_zero > 11'sd127) begin
      extrinsic_zero = 8'sd127;
    end else if (difference_zero < -11'sd127) begin
      extrinsic_zero = -8'sd127;
    end else begin
      extrinsic_zero = 8'(difference_zero);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_write <= 1'b0;
      ext_address <= '0;
      pass_done <= 1'b0;
    end else begin
      ext_write <= stage_valid[9] & stage_backward[9];
      ext_address <= stage_index[9];
      pass_done <= (stage_valid[7] & stage_last[7] & ~stage_backward[7])
                 | (stage_valid[10] & stage_last[10] & stage_backward[10]);
    end
  end

  always_ff @(posedge clk) begin
    ext_write_data <= {extrinsic_one, extrinsic_zero};
  end

endmodule
