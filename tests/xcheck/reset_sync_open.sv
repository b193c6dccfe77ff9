// Faulty reset synchronizer for the failing case of the reset check: its output never asserts, so the block leaves
// reset in an unknown state.

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  assign rst_n_out = 1'b1;

endmodule
