// LLR store, 512 words of 16 bits, written on port A and read on port B

module sram_dp_512x16 (
  input  logic        clk,
  input  logic        capture_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [15:0] read_data
);

  logic [15:0] macro_read_data;
  // Port A only writes, so its output is left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] port_a_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_unused),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_read_data),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // The macro holds its output between reads, so the capture flops need no enable. Their clock is the
  // reader's gated clock, which runs in every cycle after a read.
  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
