// Decoded bits of one burst as a 512-bit shift register, read as 32-bit words.
//
// Each shift moves every bit one position down and enters shift_in at position 511, so
// after the final pass burst bit k sits at position 511-k. Word w is positions 511-32w
// down to 480-32w with burst bit 32w in bit 0, and bits at and beyond N read as zero.

module decision_reg (
  input  logic        clk,
  input  logic        shift,
  input  logic        shift_in,
  input  logic [9:0]  symbol_count,
  input  logic [3:0]  word_index,
  output logic [31:0] word,
  output logic        bit_leaving,
  output logic        bit_entering
);

  logic [511:0] decisions;
  logic [31:0]  slice;
  logic signed [10:0] bits_left;

  // Every position is written by the final pass or its alignment before it is read, so
  // the register goes without reset.
  always_ff @(posedge clk) begin
    if (shift) begin
      decisions <= {shift_in, decisions[511:1]};
    end
  end

  assign bit_leaving = decisions[0];
  assign bit_entering = shift_in;

  // Word select
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      slice[b] = decisions[511 - 32 * word_index - b];
    end
  end

  // Mask beyond N
  assign bits_left = $signed({1'b0, symbol_count}) - $signed({2'b00, word_index, 5'b00000});

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      word[b] = slice[b] & (bits_left > $signed(11'(b)));
    end
  end

endmodule
