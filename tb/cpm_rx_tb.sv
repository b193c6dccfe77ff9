// Self-checking top-level testbench of cpm_rx
`timescale 1ns/1ps

module cpm_rx_tb;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  longint cycle_count = 0;
  real period_ns = 8.0;
  real reg_period_ns = 20.0;

  // Ports
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [9:0] smp_i = '0;
  logic [9:0] smp_q = '0;
  logic smp_sob = 1'b0;
  logic smp_eob = 1'b0;
  logic dec_valid;
  logic dec_ready;
  logic [31:0] dec_data;
  logic dec_last;
  logic [23:0] dec_desc;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cpm_rx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_sob   (smp_sob),
    .smp_eob   (smp_eob),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_last  (dec_last),
    .dec_desc  (dec_desc),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  `include "bench_support.svh"
  `include "sample_port.svh"
  `include "register_host.svh"
  `include "output_port.svh"
  `include "resets.svh"
  `include "runs.svh"

  // clk counts its rising edges before it rises, so every process woken by the edge sees the new count.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    forever begin
      #(period_ns / 2.0);
      cycle_count++;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // reg_clk starts at an odd phase, so that its edges never meet those of clk. The phases run
  // slows it to 20.1 ns, so that its phase against clk moves by 0.2 ns every two cycles. It
  // also starts 25 ps later there, because from 3.3 ns its edges would lie on the 50 ps grid
  // of clk's edges and meet some of them.
  initial begin
    string test;
    realtime start_ns;
    start_ns = 3.3;
    if ($value$plusargs("test=%s", test) && test == "phases") begin
      reg_period_ns = 20.1;
      start_ns = 3.325;
    end
    #(start_ns);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("records=%d", record_limit)) record_limit = 0;
    if (!$value$plusargs("repeat=%d", repeat_override)) repeat_override = 0;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    test_name = test;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    for (int lane = 0; lane < LANES; lane++) lane_last_cycle[lane] = -1;
    reset_staging_model();
    idle_samples();
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    if (test == "reset_both") #2.0;
    else power_up_reset(100.0 + 0.1 * random_range(0, 400));
    case (test)
      "workload": test_workload();
      "random": test_random();
      "stalls": test_stalls();
      "commits": test_commits();
      "malformed": test_malformed();
      "iterations": test_iterations();
      "fullscale": test_fullscale();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "regs": test_regs();
      "phases": test_phases();
      default: fatal($sformatf("unknown test %s", test));
    endcase

    $display("%0d bursts, %0d words, %0d sample transfers, %0d register accesses, %0d lane choices predicted",
             burst_count, words_out, sample_transfers, register_accesses, lane_predictions);
    if (race_bursts > 0)
      $display("%0d bursts started inside a commit window: %0d match the new set, %0d the old", race_bursts, race_new, race_old);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s, %0d failures", test, failures);
    $finish;
  end

endmodule
