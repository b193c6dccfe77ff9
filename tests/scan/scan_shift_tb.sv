// Shift-mode flush of every scan chain of a cpm_rx netlist

`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 16
);

  localparam time PERIOD = 40ns;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks run in phase in shift mode, and the resets are held off.
  cpm_rx dut (
    .clk(clock), .rst_n(1'b1), .reg_clk(clock), .reg_rst_n(1'b1),
    .smp_valid(1'b0), .smp_ready(), .smp_i(10'd0), .smp_q(10'd0), .smp_sob(1'b0), .smp_eob(1'b0),
    .dec_valid(), .dec_ready(1'b0), .dec_data(), .dec_last(), .dec_desc(),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0), .reg_ack(), .reg_rdata(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // Pattern of a chain: 0011 repeated, then a lone one whose place tells the chain, then a hashed tail
  function automatic bit pattern(int chain, int index);
    logic [31:0] hash;
    if (index < 64) return (index + chain) % 4 >= 2;
    if (index < 128) return index == 64 + 2 * chain + 8;
    hash = index * 32'h9E37_79B1 ^ chain * 32'h85EB_CA6B;
    hash ^= hash >> 15;
    hash *= 32'h2C1B_3C6D;
    hash ^= hash >> 12;
    return hash[7];
  endfunction

  int length [CHAINS];
  bit inverted [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int bits = 256;
  int cycles = 0;
  int failed = 0;
  int index;

  initial begin
    void'($value$plusargs("bits=%d", bits));
    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) $fatal(1, "no length for chain %0d", chain);
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]));
      if (length[chain] + bits > cycles) cycles = length[chain] + bits;
    end

    // Bit t goes in before rising edge t, so after that edge the last flop of a chain of length L holds bit t - L + 1.
    foreach (scan_in[chain]) scan_in[chain] = pattern(chain, 0);
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = edge_count - length[chain] + 1;
        if (index >= 0 && index < bits) begin
          compared[chain]++;
          // An odd number of inverters on the chain turns the pattern over.
          if (scan_out[chain] !== (pattern(chain, index) ^ inverted[chain])) begin
            if (mismatches[chain] < 3)
              $display("mismatch on chain %0d, bit %0d: scan_out %b, expected %b", chain, index, scan_out[chain],
                       pattern(chain, index) ^ inverted[chain]);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, edge_count + 1);
      end
    end

    foreach (length[chain]) begin
      $display("chain %0d: %0d bits compared, %0d mismatches", chain, compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0) failed++;
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
