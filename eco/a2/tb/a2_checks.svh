// Respin A2 checks of cpm_rx_tb: the outer start offset, also after a core reset in an outer forward pass

localparam int SHORT_BURST_MAX = 64;
localparam int FULL_BURST = 512;

// a2_start bursts whose words were all checked, by several iterations, full length and start parity
int a2_checked [2][2][2];
int a2_checked_after_reset = 0;

// Bursts from first on that have left the port. Call it only once they have all left
// and with no core reset since the first of them started.
function automatic int count_checked(input int first);
  int counted;
  counted = 0;
  for (int b = first; b < burst_count; b++) begin
    int r, symbols;
    config_t value;
    r = burst_record[b];
    if (r < 0) continue;
    symbols = record_symbols(r);
    if (symbols > SHORT_BURST_MAX && symbols != FULL_BURST) continue;
    value = case_config(record_config(r));
    a2_checked[config_iterations(value) > 1][symbols == FULL_BURST][value[4][4]]++;
    counted++;
  end
  return counted;
endfunction

// The shortest burst of several iterations, so that its lane has iterations left at the reset
function automatic int reset_burst_record();
  int chosen;
  chosen = -1;
  for (int r = 0; r < record_count; r++)
    if (record_starts_burst(r) && config_iterations(case_config(record_config(r))) > 1
        && (chosen < 0 || record_symbols(r) < record_symbols(chosen))) chosen = r;
  return chosen;
endfunction

task automatic test_a2();
  int list [$], single [$];
  int first, b, r;
  longint earliest, latest;
  logic [31:0] value;

  // A1's run first, since sign-off takes at most twelve runs of the bench
  test_a1();
  ready_mode = READY_ALWAYS;

  // Outer start offset
  first = burst_count;
  run_case("a2_start", 1);
  void'(count_checked(first));

  // Core reset in the first outer forward pass of one burst
  // The lanes are idle, so the burst goes to lane 0 and its decoding starts as it ends. By
  // the decode schedule that pass runs at least from 2N + 132 to 2N + 512 cycles after the
  // end (see test_reset_core), and the reset falls in the middle.
  r = reset_burst_record();
  if (r < 0) fatal("a2_start has no burst of several iterations for the reset");
  all_records(list);
  limit_records(list);
  set_limits(list, 100_000);
  single = '{r};
  run_records(single);
  b = burst_count - 1;
  if (!burst_ended[b]) fail("the burst for the reset in the outer forward pass has not ended");
  earliest = burst_end_cycle[b] + 2 * burst_symbols[b] + 132;
  latest = burst_end_cycle[b] + 2 * burst_symbols[b] + 512;
  while (cycle_count < (earliest + latest) / 2) @(posedge clk);
  if (pending.size() != 1 || pending[0] != b) fail("the burst for the reset has left before its outer forward pass");
  take_port();
  reset_offset();
  core_reset_pulse(MIN_RESET_NS);
  fork
    check_ready_after_release(1'b1);
    begin
      register_read(ADDR_ID, value);
      if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h after a core reset in an outer forward pass", value));
    end
  join
  check_configuration("after a core reset in an outer forward pass");
  give_port();

  // The whole case again after the reset
  set_limits(list, 0);
  first = burst_count;
  run_records(list);
  drain(progress_limit);
  check_counters("after a core reset in an outer forward pass");
  a2_checked_after_reset = count_checked(first);

  $display("a2_start bursts checked, short and full at start parity 0, then at 1: one iteration %0d %0d, %0d %0d; several %0d %0d, %0d %0d",
           a2_checked[0][0][0], a2_checked[0][1][0], a2_checked[0][0][1], a2_checked[0][1][1],
           a2_checked[1][0][0], a2_checked[1][1][0], a2_checked[1][0][1], a2_checked[1][1][1]);
  $display("%0d of them after a core reset in lane %0d's outer forward pass", a2_checked_after_reset, burst_lane[b]);
  for (int several = 0; several < 2; several++)
    for (int full = 0; full < 2; full++)
      for (int parity = 0; parity < 2; parity++)
        if (a2_checked[several][full][parity] == 0) begin
          string length, iterations;
          length = "short";
          if (full) length = "full";
          iterations = "one iteration";
          if (several) iterations = "several iterations";
          fail($sformatf("no %s burst at %s with start parity %0d was checked", length, iterations, parity));
        end
  if (a2_checked_after_reset == 0) fail("no a2_start burst was checked after the reset");
endtask
