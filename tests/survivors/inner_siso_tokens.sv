// The inner SISO as the lane drives it, for module-level proofs

// While the inner clock runs, lane control raises tok_last only with inner_valid, on the last
// step of an inner pass. Outer tokens carry tok_last as well, but the inner gate is shut in the
// outer passes. Without this rule a proof would feed the SISO tokens that no lane makes.
module inner_siso_tokens #(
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

  inner_siso #(.START_STATE(START_STATE)) u_inner (
    .clk               (clk),
    .rst_n             (rst_n),
    .start_parity      (start_parity),
    .tok_valid         (tok_valid),
    .tok_backward      (tok_backward),
    .tok_first         (tok_first),
    .tok_last          (tok_last & tok_valid),
    .tok_zero_prior    (tok_zero_prior),
    .tok_index         (tok_index),
    .obs_word          (obs_word),
    .prior_pair        (prior_pair),
    .metric_read_data  (metric_read_data),
    .metric_write      (metric_write),
    .metric_address    (metric_address),
    .metric_write_data (metric_write_data),
    .ext_write         (ext_write),
    .ext_address       (ext_address),
    .ext_write_data    (ext_write_data),
    .pass_done         (pass_done)
  );

endmodule
