// Sample port of cpm_rx_tb: driver, framing model and burst bookkeeping

localparam int LANES = 3;
localparam int MAX_BURSTS = 16384;

// Bursts started in this run, by start order
int burst_count = 0;
int burst_record [MAX_BURSTS];
int burst_seq [MAX_BURSTS];
bit burst_ended [MAX_BURSTS];
longint burst_end_cycle [MAX_BURSTS];
int burst_symbols [MAX_BURSTS];
bit burst_error [MAX_BURSTS];
int burst_allowed [MAX_BURSTS];
int burst_iteration_set [MAX_BURSTS];
int burst_min_iterations [MAX_BURSTS];
int burst_lane [MAX_BURSTS];
int pending [$];

// Counts since the last core reset, as the register file should hold them
int count_bursts_in = 0;
int count_bursts_out = 0;
int count_errors = 0;
int count_dropped = 0;
int lane_predictions = 0;

// Framing state
int open_burst = -1;
int open_count = 0;

// Driver state
int driver_waiting = -1;
longint stall_cycles = 0;
longint sample_transfers = 0;
longint last_progress_cycle = 0;
int gap_percent = 0;
int gap_max = 0;
int record_gap_max = 0;
bit late_commits = 0;
bit commit_racing = 0;

function automatic void end_open_burst(input bit forced_error);
  int b;
  b = open_burst;
  burst_symbols[b] = (open_count + 1) / 2;
  burst_error[b] = forced_error || open_count[0];
  burst_ended[b] = 1;
  burst_end_cycle[b] = cycle_count;
  if (burst_error[b]) count_errors++;
  open_burst = -1;
  if (burst_record[b] >= 0) begin
    int r;
    r = burst_record[b];
    if (burst_symbols[b] != record_symbols(r) || burst_error[b] != record_error(r))
      fail($sformatf("record %0d: the framing rules give N = %0d, error %0d, the case gives N = %0d, error %0d",
                     r, burst_symbols[b], burst_error[b], record_symbols(r), record_error(r)));
  end
endfunction

// Lane choice, where every burst still held in a lane is known to keep its buffer. A burst
// keeps it at least while loading and for the 1,024 outer steps of each of its iterations.
// A ninth burst in the block waits, like one with no free buffer.
function automatic int predict_lane(input int b);
  int occupied [LANES];
  if (pending.size() >= 8) return -1;
  for (int lane = 0; lane < LANES; lane++) occupied[lane] = 0;
  foreach (pending[k]) begin
    int p;
    p = pending[k];
    if (p == b) continue;
    if (burst_lane[p] < 0) return -1;
    if (burst_ended[p] && cycle_count >= burst_end_cycle[p] + 1024 * burst_min_iterations[p]) return -1;
    occupied[burst_lane[p]]++;
  end
  for (int lane = 0; lane < LANES; lane++) if (occupied[lane] == 0) return lane;
  for (int lane = 0; lane < LANES; lane++) if (occupied[lane] == 1) return lane;
  return -1;
endfunction

function automatic void start_burst(input int record, input int line, input int position);
  int b;
  int events [$];
  config_t primary, alternative;
  if (burst_count >= MAX_BURSTS) fatal("too many bursts for the bench");
  b = burst_count++;
  burst_record[b] = record;
  burst_seq[b] = count_bursts_in % 64;
  count_bursts_in++;
  burst_ended[b] = 0;
  burst_allowed[b] = 0;
  burst_iteration_set[b] = 0;
  burst_min_iterations[b] = 15;
  burst_lane[b] = -1;

  // Configurations it may have taken
  if (record >= 0) begin
    if (line != record_first(record)) fail($sformatf("record %0d: a first sample inside the record", record));
    if (position >= 0) position_started[position] = 1;
    primary = case_config(record_config(record));
    if (record_has_alternative(record)) alternative = case_config(record_alternative(record));
  end
  possible_events($realtime, events);
  foreach (events[k]) begin
    config_t value;
    int iterations;
    value = event_config(events[k]);
    iterations = config_iterations(value);
    burst_iteration_set[b] |= 1 << iterations;
    if (iterations < burst_min_iterations[b]) burst_min_iterations[b] = iterations;
    if (record >= 0) begin
      int match;
      match = 0;
      if (same_config(value, primary)) match |= 1;
      if (record_has_alternative(record) && same_config(value, alternative)) match |= 2;
      if (match == 0)
        fail($sformatf("record %0d starts under a configuration that the case gives no words for", record));
      burst_allowed[b] |= match;
    end
  end

  burst_lane[b] = predict_lane(b);
  if (burst_lane[b] >= 0) lane_predictions++;
  pending.push_back(b);
  open_burst = b;
  open_count = 0;
endfunction

// One sample taken at this clk edge
function automatic void note_transfer(input logic [31:0] word, input int record, input int line, input int position);
  sample_transfers++;
  last_progress_cycle = cycle_count;
  if (word[20]) begin
    if (open_burst >= 0) end_open_burst(1'b1);
    start_burst(record, line, position);
  end
  if (open_burst < 0) count_dropped++;
  else begin
    open_count++;
    if (word[21]) end_open_burst(1'b0);
    else if (open_count == 1024) end_open_burst(1'b1);
  end
endfunction

// Idle inputs carry noise, so that nothing is taken from them. Inputs change on the falling
// clk edge, away from the edge at which the design samples them.
function automatic void idle_samples();
  logic [31:0] noise;
  noise = random32();
  smp_valid = 1'b0;
  smp_i = noise[9:0];
  smp_q = noise[19:10];
  smp_sob = noise[20];
  smp_eob = noise[21];
endfunction

// Offer one sample until it is taken or a core reset intervenes. The offer is served by one
// process; hand-over costs no cycle, so that samples still go back to back.
bit offer_valid = 0;
bit offer_done = 0;
logic [31:0] offer_word = '0;
int offer_record = -1;
int offer_line = -1;
int offer_position = -1;
bit offer_taken = 0;

task automatic offer_sample(input logic [31:0] word, input int record, input int line, input int position,
                            output bit taken);
  offer_word = word;
  offer_record = record;
  offer_line = line;
  offer_position = position;
  offer_done = 0;
  offer_valid = 1;
  wait (offer_done);
  offer_valid = 0;
  taken = offer_taken;
endtask

initial forever begin
  int epoch;
  wait (offer_valid && !offer_done);
  if (clk === 1'b1) @(negedge clk);
  epoch = core_epoch;
  offer_taken = 0;
  smp_valid = 1'b1;
  smp_i = offer_word[9:0];
  smp_q = offer_word[19:10];
  smp_sob = offer_word[20];
  smp_eob = offer_word[21];
  forever begin
    @(posedge clk);
    if (core_epoch != epoch) break;
    if (smp_ready === 1'b1) begin
      note_transfer(offer_word, offer_record, offer_line, offer_position);
      offer_taken = 1;
      break;
    end
    stall_cycles++;
  end
  @(negedge clk);
  idle_samples();
  offer_done = 1;
end

task automatic idle_cycles(input int count);
  repeat (count) @(posedge clk);
endtask

task automatic drive_record(input int r, input int position, input int epoch);
  for (int line = record_first(r); line < record_first(r) + record_lines(r); line++) begin
    bit taken;
    if (core_epoch != epoch) return;
    if (line == record_first(r) && record_starts_burst(r)) begin
      driver_waiting = position;
      while (!position_go[position]) begin
        @(posedge clk);
        if (core_epoch != epoch) return;
      end
      // A commit may be in flight here: the first sample lands before, inside or after its window.
      if (record_has_alternative(r) && commit_racing) idle_cycles(random_range(0, 40));
      driver_waiting = -1;
    end
    if (gap_max > 0 && random_chance(gap_percent)) idle_cycles(random_range(1, gap_max));
    offer_sample(case_samples[line], r, line, position, taken);
  end
endtask

task automatic drive_records(input int list [$]);
  int epoch;
  epoch = core_epoch;
  foreach (list[j]) begin
    if (core_epoch != epoch) break;
    drive_record(list[j], j, epoch);
    if (record_gap_max > 0) idle_cycles(random_range(0, record_gap_max));
  end
  driver_waiting = -1;
endtask

// Commits the configuration of each record before its first sample. A commit never starts
// before the previous burst's first sample has been taken, so that burst keeps its own.
task automatic manage_configs(input int list [$]);
  int epoch, previous;
  epoch = core_epoch;
  previous = -1;
  foreach (list[j]) begin
    int r;
    config_t need, active;
    realtime unused;
    longint stalls;
    bit known, race, wait_for_driver;
    r = list[j];
    if (!record_starts_burst(r)) begin
      position_go[j] = 1;
      continue;
    end
    if (previous >= 0)
      while (!position_started[previous]) begin
        @(posedge clk);
        if (core_epoch != epoch) return;
      end
    previous = j;
    need = case_config(record_config(r));
    known = active_known(active);
    if (known && same_config(active, need)) begin
      position_go[j] = 1;
      continue;
    end
    // The first sample may race the commit only where the case has words for the old set.
    race = record_has_alternative(r) && known && same_config(active, case_config(record_alternative(r)));
    if (late_commits) begin
      // Commit while the input stalls, with every lane taken and a burst in the skid buffer,
      // or, for half the racing records, only once the driver holds the first sample back.
      stalls = stall_cycles;
      wait_for_driver = race && random_chance(50);
      while ((wait_for_driver || stall_cycles < stalls + 4) && driver_waiting != j) begin
        @(posedge clk);
        if (core_epoch != epoch) return;
      end
    end
    take_port();
    if (core_epoch != epoch) begin
      give_port();
      return;
    end
    commit_racing = race;
    if (race) go_on_commit_request = j;
    commit_config(need, unused);
    go_on_commit_request = -1;
    give_port();
    if (core_epoch != epoch) return;
    position_go[j] = 1;
  end
endtask

task automatic run_records(input int list [$]);
  if (list.size() > MAX_POSITIONS) fatal("too many records in one list");
  foreach (list[j]) begin
    position_go[j] = 0;
    position_started[j] = 0;
  end
  fork
    manage_configs(list);
    drive_records(list);
  join
endtask

function automatic void all_records(output int list [$]);
  list.delete();
  for (int r = 0; r < record_count; r++) list.push_back(r);
endfunction
