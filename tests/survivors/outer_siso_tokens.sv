// The outer SISO as the lane drives it, for module-level proofs

// outer_siso_tokens takes tok_skip only with tok_valid, and outer_siso_ports passes every input
// as it comes. A proof compares the two, so both hold the SISO as u_outer and its registers
// carry the same names on either side.

module outer_siso_tokens (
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

  outer_siso u_outer (
    .clk               (clk),
    .rst_n             (rst_n),
    .tok_valid         (tok_valid),
    .tok_backward      (tok_backward),
    .tok_first         (tok_first),
    .tok_last          (tok_last),
    .tok_skip          (tok_skip & tok_valid),
    .tok_index         (tok_index),
    .tok_perm          (tok_perm),
    .prior_pair        (prior_pair),
    .metric_read_data  (metric_read_data),
    .metric_write      (metric_write),
    .metric_address    (metric_address),
    .metric_write_data (metric_write_data),
    .ext_write         (ext_write),
    .ext_address       (ext_address),
    .ext_write_data    (ext_write_data),
    .dec_valid         (dec_valid),
    .dec_bit           (dec_bit),
    .pass_done         (pass_done)
  );

endmodule

module outer_siso_ports (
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

  outer_siso u_outer (
    .clk               (clk),
    .rst_n             (rst_n),
    .tok_valid         (tok_valid),
    .tok_backward      (tok_backward),
    .tok_first         (tok_first),
    .tok_last          (tok_last),
    .tok_skip          (tok_skip),
    .tok_index         (tok_index),
    .tok_perm          (tok_perm),
    .prior_pair        (prior_pair),
    .metric_read_data  (metric_read_data),
    .metric_write      (metric_write),
    .metric_address    (metric_address),
    .metric_write_data (metric_write_data),
    .ext_write         (ext_write),
    .ext_address       (ext_address),
    .ext_write_data    (ext_write_data),
    .dec_valid         (dec_valid),
    .dec_bit           (dec_bit),
    .pass_done         (pass_done)
  );

endmodule
