// Permutation address f(i) = f1*i + f2*i*i mod 512 by recurrence, one raw index a cycle.
//
// The pair (f, g) holds f(i) and the difference to the next index in the direction of
// the pass, so each step is two 9-bit additions. A load starts the pass at i = 0 going
// up or at i = 511 going down, and every advance moves one raw index. The skip flag
// (f(i) >= N) is registered with f, so both are ready in the cycle of the token.

module perm_addr (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:0] f1,
  input  logic [8:0] f2,
  input  logic [9:0] symbol_count,
  input  logic       load,
  input  logic       backward,
  input  logic       advance,
  output logic [8:0] perm,
  output logic       skip
);

  logic [8:0] difference;
  logic [8:0] double_f2;
  logic [8:0] start_perm;
  logic [8:0] start_difference;
  logic [8:0] step_perm;
  logic [8:0] step_difference;
  logic       start_skip;
  logic       step_skip;

  assign double_f2 = {f2[7:0], 1'b0};

  // Both candidates are compared with N before the load select, which comes late.
  assign start_perm = backward ? f2 - f1 : 9'd0;
  assign start_difference = backward ? f1 - f2 - double_f2 : f1 + f2;
  assign step_perm = backward ? perm - difference : perm + difference;
  assign step_difference = backward ? difference - double_f2 : difference + double_f2;
  assign start_skip = {1'b0, start_perm} >= symbol_count;
  assign step_skip = {1'b0, step_perm} >= symbol_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perm <= 9'd0;
      difference <= 9'd0;
      skip <= 1'b0;
    end else if (load) begin
      perm <= start_perm;
      difference <= start_difference;
      skip <= start_skip;
    end else if (advance) begin
      perm <= step_perm;
      difference <= step_difference;
      skip <= step_skip;
    end
  end

endmodule
