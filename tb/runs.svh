// Runs of cpm_rx_tb, one per +test value

string case_root = "tests/cases";
int record_limit = 0;
int repeat_override = 0;
longint watchdog_limit = 4_000_000;
longint progress_limit = 100_000;

// Limits
function automatic longint decode_estimate(input int r);
  int iterations;
  iterations = config_iterations(case_config(record_config(r)));
  if (record_has_alternative(r) && config_iterations(case_config(record_alternative(r))) > iterations)
    iterations = config_iterations(case_config(record_alternative(r)));
  return longint'(iterations) * (2 * record_symbols(r) + 1100) + 300;
endfunction

// The watchdog allows every record decoded one after another, and the progress check twice
// the longest burst plus the longest output stall.
function automatic void set_limits(input int list [$], input longint extra);
  longint total, longest;
  total = extra;
  longest = 20_000;
  foreach (list[j]) begin
    total += decode_estimate(list[j]) + 2 * record_lines(list[j]);
    if (decode_estimate(list[j]) > longest) longest = decode_estimate(list[j]);
  end
  progress_limit = 2 * longest + stall_low_max + 5000;
  watchdog_limit = cycle_count + total + progress_limit;
endfunction

initial forever begin
  repeat (256) @(posedge clk);
  if (cycle_count > watchdog_limit) fatal($sformatf("watchdog: the run is still going after %0d cycles", cycle_count));
  if (cycle_count - last_progress_cycle > progress_limit && ready_mode != READY_HELD_LOW) begin
    bit waiting;
    waiting = smp_valid === 1'b1;
    foreach (pending[k]) if (burst_ended[pending[k]]) waiting = 1;
    if (waiting) fatal($sformatf("watchdog: no sample and no word has moved for %0d cycles", progress_limit));
  end
end

function automatic void limit_records(inout int list [$]);
  if (record_limit > 0) while (list.size() > record_limit) void'(list.pop_back());
endfunction

// Counters and status at a quiet point, against the bench's own counts since the last core reset
task automatic check_counters(input string what);
  logic [31:0] status_mask;
  repeat (40) @(posedge clk);
  take_port();
  check_register(ADDR_BURSTS_IN, count_bursts_in, '1, {what, ", BURSTS_IN"});
  check_register(ADDR_BURSTS_OUT, count_bursts_out, '1, {what, ", BURSTS_OUT"});
  check_register(ADDR_ERRORS, count_errors, '1, {what, ", ERRORS"});
  check_register(ADDR_DROPPED, count_dropped, '1, {what, ", DROPPED"});
  status_mask = (pending.size() == 0) ? 32'h0001_0007 : 32'h0001_0000;
  check_register(ADDR_STATUS, (open_burst >= 0) ? 32'h0001_0000 : 32'h0, status_mask, {what, ", STATUS"});
  give_port();
endtask

// Well-formed records may be driven again, so that a short case still wraps the sequence
// number or meets more commits. Malformed records are not repeated, because their framing
// depends on the lines around them.
task automatic run_case(input string name, input int repeats);
  int list [$], once [$];
  load_case({case_root, "/", name});
  all_records(once);
  limit_records(once);
  if (repeat_override > 0) repeats = repeat_override;
  repeat (repeats) foreach (once[j]) list.push_back(once[j]);
  set_limits(list, 0);
  run_records(list);
  drain(progress_limit);
  check_counters("end of run");
endtask

// Runs on one case each
task automatic test_workload();
  ready_mode = READY_ALWAYS;
  run_case("workload", 1);
  if (lane_intervals == 0) fail("no lane decoded two bursts, so lane_cycles is not measured");
  else $display("FIGURE lane_cycles %0d", lane_cycles);
endtask

task automatic test_random();
  ready_mode = READY_RANDOM;
  gap_percent = 20;
  gap_max = 6;
  record_gap_max = 40;
  run_case("random", 3);
endtask

task automatic test_stalls();
  ready_mode = READY_STALLS;
  run_case("stalls", 7);
endtask

task automatic test_commits();
  ready_mode = READY_ALWAYS;
  late_commits = 1;
  run_case("commits", 4);
  take_port();
  check_configuration("end of run");
  give_port();
endtask

task automatic test_malformed();
  ready_mode = READY_RANDOM;
  gap_percent = 10;
  gap_max = 4;
  run_case("malformed", 1);
endtask

task automatic test_iterations();
  ready_mode = READY_RANDOM;
  run_case("iterations", 1);
endtask

task automatic test_fullscale();
  ready_mode = READY_ALWAYS;
  run_case("fullscale", 1);
endtask

// Record lists for reset runs. After a core reset the first burst uses a record whose
// configuration is the reset one, where the case has such a record, so that its first
// sample can go in the first cycle without a commit.
int reset_records [$];
int next_record = 0;

function automatic void find_reset_records();
  reset_records.delete();
  for (int r = 0; r < record_count; r++)
    if (record_starts_burst(r) && same_config(case_config(record_config(r)), reset_config())) reset_records.push_back(r);
endfunction

function automatic void take_records(input int count, input bit after_reset, output int list [$]);
  list.delete();
  if (after_reset && reset_records.size() > 0) list.push_back(reset_records[random_range(0, reset_records.size() - 1)]);
  while (list.size() < count) begin
    if (record_limit > 0 && next_record >= record_limit) next_record = 0;
    list.push_back(next_record % record_count);
    next_record++;
  end
endfunction

// The count shortest records that start a burst on one configuration, longest first, so
// that the bursts end close together and no commit comes between them
function automatic void shortest_records(input int count, output int list [$]);
  int config_index;
  config_index = -1;
  list.delete();
  while (list.size() < count) begin
    int shortest;
    shortest = -1;
    for (int r = 0; r < record_count; r++) begin
      bit taken;
      taken = 0;
      foreach (list[k]) if (list[k] == r) taken = 1;
      if (record_starts_burst(r) && !taken && (config_index < 0 || record_config(r) == config_index)
          && (shortest < 0 || record_symbols(r) < record_symbols(shortest))) shortest = r;
    end
    if (shortest < 0) fatal("the case has too few bursts on one configuration");
    config_index = record_config(shortest);
    list.push_front(shortest);
  end
endfunction

bit segment_running = 0;

// With no record on the reset configuration, the first burst after a reset is the shortest
// record of the case driven as unknown traffic: its descriptor is checked, its words are not.
task automatic start_segment(input int list [$], input bit first_access);
  segment_running = 1;
  fork
    begin
      if (first_access && reset_records.size() == 0) begin
        int shortest;
        shortest = -1;
        for (int r = 0; r < record_count; r++)
          if (record_starts_burst(r) && (shortest < 0 || record_lines(r) < record_lines(shortest))) shortest = r;
        for (int line = record_first(shortest); line < record_first(shortest) + record_lines(shortest); line++) begin
          bit taken;
          offer_sample(case_samples[line], -1, line, -1, taken);
        end
      end
      run_records(list);
      segment_running = 0;
    end
  join_none
endtask

task automatic wait_segment();
  while (segment_running) @(posedge clk);
endtask

bit held_write_done = 0;

// After a core reset: sample, register and output ports used in the first cycle, then the
// registers and the lanes checked against their reset state.
task automatic after_core_reset(input int count, input bit write_pending);
  int list [$];
  logic [31:0] value;
  ready_mode = READY_ALWAYS;
  take_records(count, 1'b1, list);
  start_segment(list, 1'b1);
  fork
    check_ready_after_release(1'b1);
    if (!write_pending) begin
      register_read(ADDR_ID, value);
      if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h in the first access after a reset", value));
    end
  join
endtask

task automatic test_reset_core();
  int list [$];
  bit mid_burst;
  logic [31:0] value;
  longint start;
  load_case({case_root, "/resets"});
  find_reset_records();
  gap_percent = 5;
  gap_max = 3;
  all_records(list);
  set_limits(list, 200_000);
  watchdog_limit += 4 * progress_limit;

  // Samples in flight, with a register write in flight
  ready_mode = READY_ALWAYS;
  take_records(6, 1'b0, list);
  start_segment(list, 1'b0);
  // The manager may hold the port for a commit, and the burst may end meanwhile.
  for (int attempt = 0; attempt < 20; attempt++) begin
    mid_burst = 0;
    start = cycle_count;
    while (!mid_burst && cycle_count - start < progress_limit) begin
      @(posedge clk);
      mid_burst = burst_count >= 2 && open_burst >= 0 && open_count >= 4;
    end
    take_port();
    if (open_burst >= 0 && open_count >= 4) break;
    give_port();
  end
  if (!port_owned) take_port();
  if (open_burst < 0) fail("no burst is loading for the reset");
  value = random32();
  held_write_done = 0;
  fork
    begin
      register_write(ADDR_TAPS0_LO, value);
      held_write_done = 1;
    end
  join_none
  @(posedge reg_req);
  repeat (random_range(1, 4)) @(posedge reg_clk);
  reset_offset();
  core_reset_pulse(random_range(80, 200));
  wait_segment();
  after_core_reset(4, 1'b1);
  start = cycle_count;
  while (!held_write_done) begin
    @(posedge clk);
    if (cycle_count - start > 1000) fatal("the register write held through the core reset is not acknowledged");
  end
  check_configuration("after a core reset with a write in flight");
  check_register(ADDR_ID, ID_VALUE, '1, "after a core reset");
  give_port();
  wait_segment();
  drain(progress_limit);
  check_counters("after a core reset with samples in flight");

  // Decoding
  take_records(3, 1'b0, list);
  run_records(list);
  repeat (100) @(posedge clk);
  if (pending.size() == 0) fail("no burst is left decoding for the reset");
  take_port();
  reset_offset();
  core_reset_pulse(random_range(80, 200));
  after_core_reset(4, 1'b0);
  check_configuration("after a core reset while decoding");
  give_port();
  wait_segment();
  drain(progress_limit);
  check_counters("after a core reset while decoding");

  // Outer passes
  // Three short bursts, one a lane, then a reset at minimum length where every lane is in
  // its first outer forward pass, and again in its first outer backward pass. By the decode
  // schedule a pass of M steps takes M + P cycles (P at most 16) after a start of under 100
  // cycles, so outer pass p of a burst of N symbols runs at least from 2N + 132 + 528p to
  // 2N + 512 + 512p cycles after the burst has ended.
  for (int pass = 0; pass < 2; pass++) begin
    longint earliest, latest;
    shortest_records(LANES, list);
    run_records(list);
    earliest = 0;
    latest = cycle_count + 1_000_000;
    for (int b = burst_count - LANES; b < burst_count; b++) begin
      longint from, to;
      while (!burst_ended[b]) @(posedge clk);
      if (burst_lane[b] != b - (burst_count - LANES)) fail("the bursts for the outer-pass reset do not take one lane each");
      from = burst_end_cycle[b] + 2 * burst_symbols[b] + 132 + 528 * pass;
      to = burst_end_cycle[b] + 2 * burst_symbols[b] + 512 + 512 * pass;
      if (from > earliest) earliest = from;
      if (to < latest) latest = to;
    end
    if (earliest > latest) fail("the lanes' outer passes do not overlap for the reset");
    while (cycle_count < (earliest + latest) / 2) @(posedge clk);
    take_port();
    reset_offset();
    core_reset_pulse(MIN_RESET_NS);
    after_core_reset(4, 1'b0);
    check_configuration("after a core reset in the outer passes");
    give_port();
    wait_segment();
    drain(progress_limit);
    check_counters("after a core reset in the outer passes");
  end

  // Words waiting at the output
  ready_mode = READY_HELD_LOW;
  take_records(3, 1'b0, list);
  run_records(list);
  start = cycle_count;
  while (dec_valid !== 1'b1) begin
    @(posedge clk);
    if (cycle_count - start > progress_limit) fatal("no word reaches the output while dec_ready is low");
  end
  @(posedge clk);
  ready_mode = READY_ALWAYS;
  @(posedge clk);
  ready_mode = READY_HELD_LOW;
  repeat (random_range(5, 50)) @(posedge clk);
  if (dec_valid !== 1'b1) fail("no word is waiting at the output for the reset");
  take_port();
  reset_offset();
  core_reset_pulse(random_range(80, 200));
  after_core_reset(4, 1'b0);
  check_configuration("after a core reset with words waiting");
  give_port();
  wait_segment();
  drain(progress_limit);
  check_counters("after a core reset with words waiting");

  // Write held across a core reset, with the bus changed after reg_ack
  take_port();
  held_write_across_reset(1'b1, "write held across a core reset, bus changed after reg_ack");
  give_port();
  check_counters("after a write held across a core reset");
endtask

// Register port reset swept over a whole access, with sample traffic running
task automatic test_reset_reg();
  int list [$], once [$];
  int points;
  load_case({case_root, "/resets"});
  all_records(once);
  limit_records(once);
  // Enough bursts to keep samples and words moving through the whole sweep
  repeat (5) foreach (once[j]) list.push_back(once[j]);
  set_limits(list, 400_000);
  ready_mode = READY_RANDOM;
  gap_percent = 10;
  gap_max = 4;
  start_segment(list, 1'b0);

  points = 0;
  for (realtime offset = -60.0; offset <= 340.0; offset += 4.4) begin
    bit write;
    int slot;
    logic [7:0] address;
    logic [31:0] data, expected, read_data;
    access_status_t status;
    bit expected_known;
    take_port();
    write = points % 4 != 3;
    slot = (points / 4) % 6;
    address = slot_address(slot);
    data = random32();
    if (stored_value(slot, data) === staging_model[slot]) data = ~data;
    expected_known = 1;
    if (!write) begin
      case ((points / 4) % 3)
        0: address = ADDR_ID;
        1: address = slot_address(slot);
        default: address = slot_address(slot) + 8'h10;
      endcase
    end
    if (address == ADDR_ID) expected = ID_VALUE;
    else if (address == slot_address(slot)) begin
      expected = staging_model[slot];
      expected_known = !staging_uncertain[slot];
    end else begin
      config_t active;
      expected_known = active_known(active);
      expected = active[slot];
    end
    abandon_on_reset = (points / 2) % 2;
    fork
      begin
        if (offset < 0.0) #(-offset);
        register_access(write, address, data, read_data, status);
      end
      begin
        if (offset >= 0.0) begin
          @(posedge reg_req);
          #(offset);
        end
        register_reset_pulse(random_range(80, 120));
      end
    join
    abandon_on_reset = 0;
    if (!write && status == ACCESS_DONE && expected_known && (read_data & slot_mask(slot)) !== (expected & slot_mask(slot))
        && address != ADDR_ID)
      fail($sformatf("register 0x%02h reads 0x%08h across a register port reset, expected 0x%08h", address, read_data, expected));
    if (!write && status == ACCESS_DONE && address == ADDR_ID && read_data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h across a register port reset", read_data));
    repeat (2) @(posedge reg_clk);
    check_configuration($sformatf("register port reset %0.1f ns into a %s of 0x%02h%s", offset, write ? "write" : "read",
                                  address, (status == ACCESS_ABANDONED) ? ", request dropped" : ", request held"));
    give_port();
    repeat (2) @(posedge reg_clk);
    points++;
  end
  $display("register port reset swept over %0d points of an access", points);

  // Write held across a register port reset, with the bus changed after reg_ack
  take_port();
  held_write_across_reset(1'b0, "write held across a register port reset, bus changed after reg_ack");
  give_port();
  wait_segment();
  drain(progress_limit);
  check_counters("end of run");
endtask

// Random traffic on every port, so that a reset meets the design in an arbitrary state
bit random_traffic_on = 0;

bit random_samples_running = 0;

task automatic random_samples();
  int epoch;
  epoch = core_epoch;
  random_samples_running = 1;
  while (random_traffic_on && core_epoch == epoch) begin
    int lines;
    lines = random_range(1, 64);
    for (int k = 0; k < lines && random_traffic_on && core_epoch == epoch; k++) begin
      logic [31:0] word;
      bit taken;
      word = random32() & 32'h000F_FFFF;
      if (k == 0 && !random_chance(8)) word[20] = 1'b1;
      if (k == lines - 1 && !random_chance(8)) word[21] = 1'b1;
      if (random_chance(15)) idle_cycles(random_range(1, 5));
      offer_sample(word, -1, -1, -1, taken);
    end
  end
  random_samples_running = 0;
endtask

task automatic random_registers();
  while (random_traffic_on) begin
    logic [7:0] address;
    logic [31:0] data, read_data, expected;
    access_status_t status;
    bit write, known;
    int slot, epoch;
    config_t active;
    take_port();
    epoch = core_epoch;
    case (random_range(0, 3))
      0: address = 8'(random_range(0, 8'h1F));
      1: address = 8'(random32());
      default: address = slot_address(random_range(0, 5));
    endcase
    write = random_chance(60);
    data = random32();
    if (address == ADDR_CONTROL) data[3:0] = 4'(random_range(1, 2));
    slot = address_slot(address);
    known = 1;
    expected = 0;
    if (address == ADDR_ID) expected = ID_VALUE;
    else if (slot >= 0) begin
      expected = staging_model[slot];
      known = !staging_uncertain[slot];
    end else if (address_slot(address - 8'h10) >= 0 && address >= 8'h10) begin
      slot = address_slot(address - 8'h10);
      known = active_known(active);
      expected = active[slot];
    end else if ((address >= ADDR_STATUS && address <= ADDR_DROPPED)) known = 0;
    register_access(write, address, data, read_data, status);
    if (!write && status == ACCESS_DONE && known && core_epoch == epoch) begin
      logic [31:0] mask;
      mask = (slot >= 0) ? slot_mask(slot) : '1;
      if ((read_data & mask) !== (expected & mask))
        fail($sformatf("register 0x%02h reads 0x%08h in random traffic, expected 0x%08h", address, read_data, expected));
    end
    give_port();
    repeat (random_range(0, 6)) @(posedge reg_clk);
  end
endtask

task automatic random_traffic(input longint cycles, input bit registers_too);
  random_traffic_on = 1;
  ready_mode = READY_RANDOM;
  fork
    random_samples();
    if (registers_too) random_registers();
    begin
      repeat (cycles) @(posedge clk);
    end
  join_any
endtask

// After a reset from random traffic: the random samples stop, three records run and every
// register and counter is checked.
task automatic full_function(input string what, input bit core_reset);
  int list [$];
  logic [31:0] value;
  random_traffic_on = 0;
  if (core_reset) fork check_ready_after_release(1'b1); join_none
  while (random_samples_running) @(posedge clk);
  ready_mode = READY_ALWAYS;
  take_records(3, core_reset, list);
  start_segment(list, core_reset);
  take_port();
  register_read(ADDR_ID, value);
  if (value !== ID_VALUE) fail($sformatf("%s: ID reads 0x%08h", what, value));
  check_configuration(what);
  give_port();
  wait_segment();
  drain(progress_limit);
  check_counters(what);
endtask

bit noise_on = 0;
realtime noise_request_until = 0.0;

task automatic test_reset_both();
  int list [$];
  load_case({case_root, "/resets"});
  find_reset_records();
  all_records(list);
  set_limits(list, 400_000);
  watchdog_limit += 8 * progress_limit;

  // Power-up: both resets at the minimum length while every input toggles at random.
  // reg_req falls a reg_clk period before the release, so that no random access is left held.
  ready_mode = READY_RANDOM;
  noise_on = 1;
  noise_request_until = $realtime + MIN_RESET_NS - 25.0;
  fork
    while (noise_on) begin
      logic [31:0] noise;
      @(negedge clk);
      if (!noise_on) break;
      noise = random32();
      smp_valid = noise[0];
      smp_sob = noise[1];
      smp_eob = noise[2];
      smp_i = noise[12:3];
      smp_q = noise[22:13];
      reg_req = noise[24] && $realtime < noise_request_until;
      reg_we = noise[25];
      reg_addr = noise[31:24];
      reg_wdata = random32();
    end
  join_none
  both_reset_pulse(MIN_RESET_NS);
  noise_on = 0;
  idle_samples();
  reg_req = 1'b0;
  fork
    begin
      repeat (4) @(posedge clk);
      outputs_defined = 1;
    end
  join_none
  full_function("both resets at power-up", 1'b1);

  random_traffic(1500, 1'b1);
  random_traffic_on = 0;
  reset_offset();
  core_reset_pulse(MIN_RESET_NS);
  full_function("core reset alone from random traffic", 1'b1);

  // Register port reset in the middle of an access
  random_traffic(1500, 1'b1);
  abandon_on_reset = random_chance(50);
  while (reg_req !== 1'b1) @(posedge reg_clk);
  #(random_range(0, 200));
  random_traffic_on = 0;
  reset_offset();
  register_reset_pulse(MIN_RESET_NS);
  full_function("register port reset alone from random traffic", 1'b0);
  abandon_on_reset = 0;

  random_traffic(1500, 1'b1);
  random_traffic_on = 0;
  reset_offset();
  both_reset_pulse(MIN_RESET_NS);
  full_function("both resets from random traffic", 1'b1);
endtask

// Register map
task automatic test_regs();
  int list [$];
  config_t active, written;
  logic [7:0] unmapped [$];
  realtime commit_start;

  // Reset values
  take_port();
  check_register(ADDR_ID, ID_VALUE, '1, "ID");
  check_configuration("reset values");
  check_register(ADDR_COMMIT, 32'h0, '1, "COMMIT reads as zero");
  for (logic [7:0] address = ADDR_STATUS; address <= ADDR_DROPPED; address++)
    check_register(address, 32'h0, '1, "reset value");
  unmapped = '{8'h03, 8'h0E, 8'h0F, 8'h10, 8'h13, 8'h18, 8'h1F, 8'h20, 8'h21, 8'h44, 8'h80, 8'hFF};
  foreach (unmapped[k]) check_register(unmapped[k], 32'h0, '1, "unmapped address");

  // Forced bits and staging
  register_write(ADDR_CONTROL, 32'hFFFF_FFF0);
  register_write(ADDR_PERMUTATION, 32'hFFFF_FFFE);
  check_register(ADDR_CONTROL, 32'h0000_0F11, slot_mask(4), "iteration count 0 stores 1");
  check_register(ADDR_PERMUTATION, 32'h01FE_01FF, slot_mask(5), "f1 odd and f2 even");
  register_write(ADDR_PERMUTATION, 32'h0000_0000);
  check_register(ADDR_PERMUTATION, 32'h0000_0001, slot_mask(5), "f1 odd");
  for (int slot = 0; slot < 6; slot++) register_write(slot_address(slot), random32());
  check_configuration("staging written, active unchanged");

  // COMMIT with bit 0 low does nothing, with bit 0 high copies every staging register
  register_write(ADDR_COMMIT, 32'hFFFF_FFFE);
  check_configuration("COMMIT written with bit 0 low");
  check_register(ADDR_COMMIT, 32'h0, '1, "COMMIT reads as zero");
  for (int slot = 0; slot < 6; slot++) written[slot] = staging_model[slot];
  commit_config(written, commit_start);
  if (!active_known(active) || !same_config(active, written)) fail("the commit is not in the bench's model");
  check_configuration("after a commit");
  for (int slot = 0; slot < 6; slot++) register_write(slot_address(slot), random32());
  check_configuration("staging written after a commit");

  // Read-only and unmapped addresses ignore writes
  for (logic [7:0] address = 8'h09; address <= 8'h0D; address++) register_write(address, random32());
  for (logic [7:0] address = 8'h11; address <= 8'h17; address++) register_write(address, random32());
  register_write(ADDR_ID, random32());
  foreach (unmapped[k]) register_write(unmapped[k], random32());
  check_register(ADDR_ID, ID_VALUE, '1, "ID after a write");
  check_configuration("after writes to read-only and unmapped addresses");
  foreach (unmapped[k]) check_register(unmapped[k], 32'h0, '1, "unmapped address after a write");
  for (logic [7:0] address = ADDR_STATUS; address <= ADDR_DROPPED; address++)
    check_register(address, 32'h0, '1, "counter after a write");
  give_port();

  // Counters and status, record by record
  load_case({case_root, "/malformed"});
  all_records(list);
  limit_records(list);
  set_limits(list, 100_000);
  ready_mode = READY_RANDOM;
  foreach (list[j]) begin
    int one [$];
    one = '{list[j]};
    run_records(one);
    drain(progress_limit);
    check_counters($sformatf("after record %0d", list[j]));
  end

  // A burst held open at the input
  begin
    int open_list [$];
    int r;
    bit taken;
    r = -1;
    for (int k = 0; k < record_count && r < 0; k++)
      if (record_starts_burst(k) && record_lines(k) >= 8 && record_symbols(k) > 0) r = k;
    if (r >= 0) begin
      config_t need;
      realtime unused;
      need = case_config(record_config(r));
      take_port();
      if (!active_known(active) || !same_config(active, need)) commit_config(need, unused);
      give_port();
      repeat (20) @(posedge clk);
      position_go[0] = 1;
      for (int line = record_first(r); line < record_first(r) + 4; line++) offer_sample(case_samples[line], r, line, 0, taken);
      repeat (20) @(posedge clk);
      take_port();
      if (burst_lane[pending[$]] >= 0)
        check_register(ADDR_STATUS, 32'h0001_0000 | (1 << burst_lane[pending[$]]), 32'h0001_0007, "a burst open at the input");
      else check_register(ADDR_STATUS, 32'h0001_0000, 32'h0001_0000, "a burst open at the input");
      give_port();
      for (int line = record_first(r) + 4; line < record_first(r) + record_lines(r); line++)
        offer_sample(case_samples[line], r, line, 0, taken);
      drain(progress_limit);
      check_counters("after the open burst");
    end else fail("the malformed case has no record for the open-burst check");
  end
endtask

// Phase sweep
// reg_clk runs at 20.1 ns in this run, so its phase against clk covers a whole clk period
// every 40 cycles. Each access below is started in a chosen phase bin, and the resets are
// swept over the first ten reg_clk cycles of an access, counted from its request edge. A
// reset is counted in the bin of that edge.
localparam int PHASE_HITS_MIN = 3;
localparam int ACCESS_CYCLES = 10;
int reset_bins [3][PHASE_BINS];
int reset_cycles [3][ACCESS_CYCLES];
int commit_bins [3][PHASE_BINS];
int commit_cycles [3][ACCESS_CYCLES + 1];
int copy_hits [3];

// The host raises reg_req on the next falling edge, so an access posted at the edge found
// here starts at the following rising edge, which lies in the given bin.
task automatic wait_for_phase(input int bin);
  for (int count = 0; count < 100; count++) begin
    @(posedge reg_clk);
    if (phase_bin($realtime + reg_period_ns) == bin) return;
  end
  fatal($sformatf("phase bin %0d is not reached in 100 reg_clk cycles", bin));
endtask

task automatic check_staging(input int slot, input string what);
  logic [31:0] value, mask;
  register_read(slot_address(slot), value);
  mask = slot_mask(slot);
  if ((value & mask) !== (staging_model[slot] & mask)
      && !(staging_uncertain[slot] && (value & mask) === (staging_other[slot] & mask)))
    fail($sformatf("%s: staging register 0x%02h reads 0x%08h, written 0x%08h%s", what, slot_address(slot), value,
                   staging_model[slot], staging_uncertain[slot] ? $sformatf(" or 0x%08h", staging_other[slot]) : ""));
  else if (staging_uncertain[slot]) begin
    staging_model[slot] = value & mask;
    staging_uncertain[slot] = 0;
  end
endtask

// After a commit that a reset may have cut short, the active set must be one that a
// commit in the history can have left, as a whole. Where more than one could, the bench
// takes the one read.
task automatic check_active_set(input string what);
  config_t value;
  int list [$];
  int match;
  string candidates;
  for (int slot = 0; slot < 6; slot++) begin
    register_read(slot_address(slot) + 8'h10, value[slot]);
    value[slot] &= slot_mask(slot);
  end
  possible_events($realtime, list);
  match = -1;
  candidates = "";
  foreach (list[k]) begin
    config_t candidate;
    candidate = event_config(list[k]);
    for (int slot = 0; slot < 6; slot++) candidate[slot] &= slot_mask(slot);
    if (match < 0 && same_config(value, candidate)) match = list[k];
    candidates = {candidates, $sformatf(" %08h/%08h", candidate[0], candidate[4])};
  end
  if (match < 0)
    fail($sformatf("%s: the active set reads TAPS0_LO/CONTROL %08h/%08h, which no commit left (possible:%s)", what,
                   value[0], value[4], candidates));
  else if (list.size() > 1) void'(add_event(event_config(match), $realtime, $realtime));
endtask

function automatic void judge_bins(input string what, input int hits [PHASE_BINS]);
  string counts;
  int covered;
  counts = "";
  covered = 0;
  for (int b = 0; b < PHASE_BINS; b++) begin
    counts = {counts, $sformatf(" %0d", hits[b])};
    if (hits[b] > 0) covered++;
    if (hits[b] < PHASE_HITS_MIN)
      fail($sformatf("%s: phase bin %0d (%0.1f to %0.1f ns after clk) has %0d, expected at least %0d", what, b,
                     b * period_ns / PHASE_BINS, (b + 1) * period_ns / PHASE_BINS, hits[b], PHASE_HITS_MIN));
  end
  $display("%s by phase bin:%s, %0d of %0d bins hit", what, counts, covered, PHASE_BINS);
endfunction

task automatic test_phases();
  string kind_name [3], kind_plural [3];
  int list [$];
  kind_name = '{"register port reset", "core reset", "reset of both domains"};
  kind_plural = '{"register port resets", "core resets", "resets of both domains"};
  $display("reg_clk period %0.3f ns, phase bins of %0.3f ns", reg_period_ns, period_ns / PHASE_BINS);

  // Writes with read-back
  for (int n = 0; n < 4 * PHASE_BINS; n++) begin
    int slot;
    logic [31:0] data;
    slot = n % 6;
    data = random32();
    if (stored_value(slot, data) === staging_model[slot]) data = ~data;
    wait_for_phase(n % PHASE_BINS);
    register_write(slot_address(slot), data);
    check_register(slot_address(slot), stored_value(slot, data), slot_mask(slot), "read-back in the phase sweep");
  end

  // Resets at minimum length
  // Asserting them 0.5 to 19.5 ns after a reg_clk edge, in 0.1 ns steps, keeps both their
  // edges at least 25 ps away from every clock edge.
  for (int n = 0; n < 3 * 4 * PHASE_BINS; n++) begin
    int point, kind, bin, cycle, slot;
    bit write, known;
    logic [31:0] data, expected, read_data;
    access_status_t status;
    string what;
    point = n / 3;
    kind = n % 3;
    cycle = point % ACCESS_CYCLES;
    slot = random_range(0, 5);
    write = kind != 0 || point % 4 != 3;
    data = random32();
    if (stored_value(slot, data) === staging_model[slot]) data = ~data;
    expected = staging_model[slot];
    known = !staging_uncertain[slot];
    abandon_on_reset = (point / 4) % 2;
    wait_for_phase(point % PHASE_BINS);
    fork
      register_access(write, slot_address(slot), data, read_data, status);
      begin
        @(request_edge);
        bin = request_edge_bin;
        repeat (cycle) @(posedge reg_clk);
        #(0.1 * random_range(5, 195));
        case (kind)
          0: register_reset_pulse(MIN_RESET_NS);
          1: core_reset_pulse(MIN_RESET_NS);
          default: both_reset_pulse(MIN_RESET_NS);
        endcase
        if (kind != 0) fork check_ready_after_release(1'b1); join_none
      end
    join
    abandon_on_reset = 0;
    reset_bins[kind][bin]++;
    reset_cycles[kind][cycle]++;
    what = $sformatf("%s in cycle %0d of a %s in phase bin %0d%s", kind_name[kind], cycle, write ? "write" : "read",
                     bin, (status == ACCESS_ABANDONED) ? ", request dropped" : ", request held");
    if (!write && status == ACCESS_DONE && known
        && (read_data & slot_mask(slot)) !== (expected & slot_mask(slot)))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, slot_address(slot), read_data, expected));
    check_staging(slot, what);
  end

  // Commits at minimum reset length
  // Every point stages a new value in each of the six registers and commits them, with a
  // reset placed as above or, at every eleventh point, in the clk cycle between the core's
  // access and the copy. A reset counts as a copy hit when it falls in that cycle.
  begin
    config_t first;
    realtime unused;
    for (int kind = 0; kind < 3; kind++) begin
      copy_hits[kind] = 0;
      for (int b = 0; b < PHASE_BINS; b++) commit_bins[kind][b] = 0;
      for (int cycle = 0; cycle <= ACCESS_CYCLES; cycle++) commit_cycles[kind][cycle] = 0;
    end
    for (int slot = 0; slot < 6; slot++) first[slot] = stored_value(slot, random32());
    commit_config(first, unused);
  end
  for (int n = 0; n < 3 * 4 * PHASE_BINS; n++) begin
    int point, kind, bin, cycle;
    logic [31:0] read_data;
    access_status_t status;
    string what, place, request;
    config_t active;
    point = n / 3;
    kind = n % 3;
    cycle = point % (ACCESS_CYCLES + 1);
    void'(active_known(active));
    for (int slot = 0; slot < 6; slot++) begin
      logic [31:0] data;
      data = random32();
      if (stored_value(slot, data) === staging_model[slot] || stored_value(slot, data) === active[slot]) data = ~data;
      register_write(slot_address(slot), data);
    end
    abandon_on_reset = (point / 4) % 2;
    wait_for_phase(point % PHASE_BINS);
    fork
      register_access(1'b1, ADDR_COMMIT, 32'h1 | (random32() & 32'hFFFF_FFFE), read_data, status);
      begin
        realtime core_edge;
        @(request_edge);
        bin = request_edge_bin;
        if (cycle == ACCESS_CYCLES) begin
          repeat (3) @(posedge clk);
          #(0.1 * random_range(5, 75));
        end else begin
          repeat (cycle) @(posedge reg_clk);
          #(0.1 * random_range(5, 195));
        end
        core_edge = rise_after(1'b0, request_edge_time, 3);
        if (core_edge >= 0.0 && $realtime - core_edge < period_ns) copy_hits[kind]++;
        case (kind)
          0: register_reset_pulse(MIN_RESET_NS);
          1: core_reset_pulse(MIN_RESET_NS);
          default: both_reset_pulse(MIN_RESET_NS);
        endcase
        if (kind != 0) fork check_ready_after_release(1'b1); join_none
      end
    join
    abandon_on_reset = 0;
    commit_bins[kind][bin]++;
    commit_cycles[kind][cycle]++;
    place = (cycle == ACCESS_CYCLES) ? "the copy cycle" : $sformatf("cycle %0d", cycle);
    request = (status == ACCESS_ABANDONED) ? "dropped" : "held";
    what = $sformatf("%s in %s of a commit in phase bin %0d, request %s", kind_name[kind], place, bin, request);
    check_active_set(what);
    for (int slot = 0; slot < 6; slot++) check_staging(slot, what);
  end

  // Decoding after the sweep
  load_case({case_root, "/resets"});
  all_records(list);
  while (list.size() > 3) void'(list.pop_back());
  set_limits(list, 0);
  ready_mode = READY_RANDOM;
  run_records(list);
  drain(progress_limit);
  check_counters("after the phase sweep");
  take_port();
  check_configuration("after the phase sweep");
  give_port();

  judge_bins("request edges", request_bins);
  judge_bins("return edges", return_bins);
  for (int kind = 0; kind < 3; kind++) begin
    string counts;
    judge_bins(kind_plural[kind], reset_bins[kind]);
    counts = "";
    for (int cycle = 0; cycle < ACCESS_CYCLES; cycle++) counts = {counts, $sformatf(" %0d", reset_cycles[kind][cycle])};
    $display("%s by reg_clk cycle of the access:%s", kind_plural[kind], counts);
  end
  for (int kind = 0; kind < 3; kind++) begin
    string counts;
    judge_bins({kind_plural[kind], " in a commit"}, commit_bins[kind]);
    counts = "";
    for (int cycle = 0; cycle < ACCESS_CYCLES; cycle++) counts = {counts, $sformatf(" %0d", commit_cycles[kind][cycle])};
    $display("%s in a commit by reg_clk cycle:%s, %0d placed in the copy cycle, %0d copy hits", kind_plural[kind],
             counts, commit_cycles[kind][ACCESS_CYCLES], copy_hits[kind]);
    if (copy_hits[kind] < PHASE_HITS_MIN)
      fail($sformatf("%s: %0d fall between a commit's access and its copy, expected at least %0d", kind_plural[kind],
                     copy_hits[kind], PHASE_HITS_MIN));
  end
endtask
