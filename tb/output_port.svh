// Output port of cpm_rx_tb: dec_ready patterns, word checks and port rules

typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALLS, READY_HELD_LOW} ready_mode_t;
ready_mode_t ready_mode = READY_ALWAYS;
int stall_low_min = 2000;
int stall_low_max = 12000;

bit bench_armed = 0;
bit outputs_defined = 0;
int word_index = 0;
logic [23:0] first_descriptor = '0;
int burst_match = 0;
bit burst_reported = 0;
longint words_out = 0;
int race_bursts = 0;
int race_new = 0;
int race_old = 0;
longint lane_last_cycle [LANES];
longint lane_cycles = 0;
int lane_intervals = 0;

// Hold rule state
bit hold_pending = 0;
logic [31:0] hold_data = '0;
logic hold_last = 0;
logic [23:0] hold_descriptor = '0;

function automatic void clear_output_state();
  word_index = 0;
  hold_pending = 0;
  for (int lane = 0; lane < LANES; lane++) lane_last_cycle[lane] = -1;
endfunction

function automatic string burst_name(input int b);
  if (burst_record[b] >= 0) return $sformatf("burst seq %0d (record %0d)", burst_seq[b], burst_record[b]);
  return $sformatf("burst seq %0d (random traffic)", burst_seq[b]);
endfunction

function automatic void check_descriptor(input int b, input logic [23:0] descriptor);
  int symbols, iterations, lane;
  symbols = int'(descriptor[9:0]);
  iterations = int'(descriptor[13:10]);
  lane = int'(descriptor[15:14]);
  if (!burst_ended[b]) fail($sformatf("%s: a word leaves before the burst has ended at the input", burst_name(b)));
  if (descriptor[23:18] != 6'(burst_seq[b]))
    fail($sformatf("%s: descriptor sequence number %0d", burst_name(b), descriptor[23:18]));
  if (burst_ended[b] && symbols != burst_symbols[b])
    fail($sformatf("%s: descriptor N = %0d, expected %0d", burst_name(b), symbols, burst_symbols[b]));
  if (burst_ended[b] && descriptor[16] != burst_error[b])
    fail($sformatf("%s: descriptor error flag %0d, expected %0d", burst_name(b), descriptor[16], burst_error[b]));
  if (descriptor[17] !== 1'b0) fail($sformatf("%s: reserved descriptor bit 17 is set", burst_name(b)));
  if (lane >= LANES) fail($sformatf("%s: descriptor lane %0d", burst_name(b), lane));
  else if (burst_lane[b] >= 0 && lane != burst_lane[b])
    fail($sformatf("%s: decoded by lane %0d, the lane choice gives lane %0d", burst_name(b), lane, burst_lane[b]));
  if (!burst_iteration_set[b][iterations])
    fail($sformatf("%s: descriptor iteration count %0d, the configuration gives %s", burst_name(b), iterations,
                   iteration_list(burst_iteration_set[b])));
  burst_lane[b] = lane;
endfunction

function automatic string iteration_list(input int set);
  string text;
  text = "";
  for (int i = 0; i < 16; i++) if (set[i]) text = {text, (text == "") ? "" : " or ", $sformatf("%0d", i)};
  return text;
endfunction

// One word taken at this clk edge
function automatic void take_word();
  int b, symbols, words, r;
  logic [31:0] data;
  words_out++;
  last_progress_cycle = cycle_count;
  if (pending.size() == 0) begin
    fail($sformatf("word 0x%08h leaves with no burst outstanding (descriptor 0x%06h)", dec_data, dec_desc));
    return;
  end
  b = pending[0];
  data = dec_data;
  if (word_index == 0) begin
    check_descriptor(b, dec_desc);
    first_descriptor = dec_desc;
    burst_match = burst_allowed[b];
    burst_reported = 0;
  end else if (dec_desc !== first_descriptor)
    fail($sformatf("%s: descriptor changes from 0x%06h to 0x%06h at word %0d", burst_name(b), first_descriptor,
                   dec_desc, word_index));
  symbols = burst_ended[b] ? burst_symbols[b] : 512;
  words = (symbols + 31) / 32;

  // Decoded bits against the model, under each configuration the burst may have taken
  r = burst_record[b];
  if (r >= 0 && word_index < 16) begin
    int matched;
    matched = burst_match;
    if (burst_match[0] && data !== record_expected(r, 1'b0, word_index)) burst_match[0] = 0;
    if (burst_match[1] && data !== record_expected(r, 1'b1, word_index)) burst_match[1] = 0;
    if (burst_match == 0 && matched != 0 && !burst_reported) begin
      burst_reported = 1;
      fail($sformatf("%s: word %0d is 0x%08h, expected 0x%08h%s", burst_name(b), word_index, data,
                     record_expected(r, matched[0] ? 1'b0 : 1'b1, word_index),
                     (matched == 3) ? $sformatf(" or 0x%08h", record_expected(r, 1'b1, word_index)) : ""));
    end
  end
  if (word_index == words - 1 && symbols % 32 != 0 && (data >> (symbols % 32)) != 0)
    fail($sformatf("%s: bits at and beyond N = %0d are set in the last word 0x%08h", burst_name(b), symbols, data));

  // Burst end
  if (dec_last !== (word_index == words - 1))
    fail($sformatf("%s: dec_last is %0d on word %0d of %0d", burst_name(b), dec_last, word_index, words));
  if (dec_last === 1'b1 || word_index >= 15) begin
    int lane;
    if (burst_allowed[b] == 3) begin
      race_bursts++;
      if (burst_match[0]) race_new++;
      if (burst_match[1]) race_old++;
    end
    lane = int'(first_descriptor[15:14]);
    void'(pending.pop_front());
    count_bursts_out++;
    word_index = 0;
    if (lane < LANES) begin
      if (lane_last_cycle[lane] >= 0) begin
        if (cycle_count - lane_last_cycle[lane] > lane_cycles) lane_cycles = cycle_count - lane_last_cycle[lane];
        lane_intervals++;
      end
      lane_last_cycle[lane] = cycle_count;
    end
  end else word_index++;
endfunction

// dec_ready, driven on the falling clk edge
initial begin
  dec_ready = 1'b0;
  forever begin
    @(negedge clk);
    case (ready_mode)
      READY_ALWAYS: dec_ready = 1'b1;
      READY_HELD_LOW: dec_ready = 1'b0;
      READY_RANDOM: begin
        if (random_chance(8)) begin
          dec_ready = 1'b0;
          repeat (random_range(1, 40)) @(negedge clk);
        end
        dec_ready = random_chance(75);
      end
      READY_STALLS: begin
        dec_ready = 1'b0;
        repeat (random_range(stall_low_min, stall_low_max)) begin
          @(negedge clk);
          if (ready_mode != READY_STALLS) break;
        end
        dec_ready = 1'b1;
        repeat (random_range(1, 60)) @(negedge clk);
      end
      default: dec_ready = 1'b1;
    endcase
  end
end

// Port rules and word checks at each clk edge
initial forever begin
  @(posedge clk);
  if (bench_armed) begin
    if (rst_n !== 1'b1) begin
      if (smp_ready === 1'b1 || (outputs_defined && smp_ready !== 1'b0)) fail("smp_ready is not low during the core reset");
      if (dec_valid === 1'b1 || (outputs_defined && dec_valid !== 1'b0)) fail("dec_valid is not low during the core reset");
      hold_pending = 0;
    end
    if ((rst_n !== 1'b1 || reg_rst_n !== 1'b1) && (reg_ack === 1'b1 || (outputs_defined && reg_ack !== 1'b0)))
      fail("reg_ack is not low during a reset");
    if (outputs_defined) begin
      if ($isunknown({smp_ready, dec_valid, reg_ack})) fail("a control output is unknown");
      if (dec_valid === 1'b1 && $isunknown({dec_data, dec_last, dec_desc})) fail("dec_data, dec_last or dec_desc is unknown while dec_valid is high");
      if (scan_out !== '0) fail($sformatf("scan_out is 0x%04h in functional mode", scan_out));
    end
    if (rst_n === 1'b1) begin
      if (hold_pending && (dec_valid !== 1'b1 || dec_data !== hold_data || dec_last !== hold_last
                           || dec_desc !== hold_descriptor))
        fail("the output changed while dec_ready was low");
      if (dec_valid === 1'b1 && dec_ready === 1'b1) take_word();
      hold_pending = dec_valid === 1'b1 && dec_ready !== 1'b1;
      hold_data = dec_data;
      hold_last = dec_last;
      hold_descriptor = dec_desc;
    end
  end
end

initial forever begin
  @(posedge reg_clk);
  if (bench_armed && (rst_n !== 1'b1 || reg_rst_n !== 1'b1) && (reg_ack === 1'b1 || (outputs_defined && reg_ack !== 1'b0)))
    fail("reg_ack is not low during a reset");
end

// Phase of reg_clk against clk
// A reg_clk edge is placed in one of 16 bins by its time after the last rising clk edge.
localparam int PHASE_BINS = 16;
realtime clk_rise_time = 0.0;
int request_bins [PHASE_BINS];
int return_bins [PHASE_BINS];

// Recent rising edges of both clocks
localparam int EDGE_HISTORY = 32;
realtime clk_rises [EDGE_HISTORY];
realtime reg_clk_rises [EDGE_HISTORY];
int clk_rise_count = 0;
int reg_clk_rise_count = 0;

initial forever begin
  @(posedge clk);
  clk_rise_time = $realtime;
  clk_rises[clk_rise_count % EDGE_HISTORY] = $realtime;
  clk_rise_count++;
end

initial forever begin
  @(posedge reg_clk);
  reg_clk_rises[reg_clk_rise_count % EDGE_HISTORY] = $realtime;
  reg_clk_rise_count++;
end

// Time of the n-th rising edge of clk (or of reg_clk) after time t, or -1 if it has not
// come yet or has left the history.
function automatic realtime rise_after(input bit reg_side, input realtime t, input int n);
  int count, first;
  count = reg_side ? reg_clk_rise_count : clk_rise_count;
  first = (count > EDGE_HISTORY) ? count - EDGE_HISTORY : 0;
  for (int k = first; k < count; k++) begin
    realtime rise;
    rise = reg_side ? reg_clk_rises[k % EDGE_HISTORY] : clk_rises[k % EDGE_HISTORY];
    if (rise > t) begin
      n--;
      if (n == 0) return rise;
    end
  end
  return -1.0;
endfunction

// reg_ack in clk cycles
// The core acts at its third clk edge after the shell's edge, and reg_ack follows at the
// third reg_clk edge after that clk edge. This pins the edge down where the count of reg_clk
// edges alone allows two.
function automatic void check_ack_edge(input string what, input realtime shell_edge, input bit changed);
  realtime core_edge, expected, now;
  string level;
  level = "high";
  if (what == "rises") level = "low";
  now = $realtime - 1.0;
  core_edge = rise_after(1'b0, shell_edge, 3);
  if (core_edge < 0.0) return;
  expected = rise_after(1'b1, core_edge, 3);
  if (changed && (expected < 0.0 || now < expected - 0.001 || now > expected + 0.001))
    fail($sformatf("reg_ack %s at %0.1f ns, expected at the third reg_clk edge (%0.1f ns) after the third clk edge (%0.1f ns) after the shell's edge at %0.1f ns",
                   what, now, expected, core_edge, shell_edge));
  else if (!changed && expected >= 0.0 && now > expected - 0.001 && now < expected + 0.001)
    fail($sformatf("reg_ack is still %s at the third reg_clk edge (%0.1f ns) after the third clk edge (%0.1f ns) after the shell's edge at %0.1f ns",
                   level, expected, core_edge, shell_edge));
endfunction

function automatic int phase_bin(input realtime edge_time);
  realtime phase;
  phase = edge_time - clk_rise_time;
  phase -= period_ns * $floor(phase / period_ns);
  return int'($floor(phase * PHASE_BINS / period_ns));
endfunction

// reg_ack return
// reg_ack must fall at the third or fourth reg_clk edge after the one that first samples
// reg_req low. We judge each edge 1 ns after it, when the design has settled and before the
// host drives on the falling edge. A reset during the return ends the count.
int return_edges = -1;
realtime return_edge_time = 0.0;

initial forever begin
  @(posedge reg_clk);
  #1.0;
  if (!bench_armed || rst_n !== 1'b1 || reg_rst_n !== 1'b1) return_edges = -1;
  else if (return_edges < 0) begin
    if (reg_ack === 1'b1 && reg_req === 1'b0) begin
      return_edges = 0;
      return_edge_time = $realtime - 1.0;
      return_bins[phase_bin(return_edge_time)]++;
    end
  end else begin
    return_edges++;
    check_ack_edge("falls", return_edge_time, reg_ack !== 1'b1);
    if (reg_ack !== 1'b1) begin
      if (return_edges < 3)
        fail($sformatf("reg_ack falls at reg_clk edge %0d after reg_req is sampled low, expected edge 3 or 4",
                       return_edges));
      return_edges = -1;
    end else if (return_edges >= 4) begin
      fail("reg_ack is still high at reg_clk edge 4 after reg_req is sampled low, expected it to fall at edge 3 or 4");
      return_edges = -1;
    end
  end
end

// reg_ack rise
// An access starts at the reg_clk edge that first samples reg_req high while the shell is
// idle. The core performs it at its third clk edge after that, more than 16 ns and at most
// 24 ns later, and reg_ack must rise at the third or fourth reg_clk edge after the start.
// The shell is idle from the third edge at which both resets are high, and again from the
// edge after reg_ack falls. As for the return, each edge is judged 1 ns after it.
event request_edge;
int request_edge_bin = 0;
realtime request_edge_time = 0.0;
int release_edges = 0;
bit shell_idle = 0;
bit acknowledged = 0;
int request_edges = -1;

initial forever begin
  @(posedge reg_clk);
  if (!bench_armed || rst_n !== 1'b1 || reg_rst_n !== 1'b1) begin
    release_edges = 0;
    shell_idle = bench_armed;
    request_edges = -1;
  end else begin
    if (release_edges < 3) release_edges++;
    if (request_edges >= 0) request_edges++;
    else if (release_edges == 3 && shell_idle && reg_req === 1'b1) begin
      shell_idle = 0;
      request_edges = 0;
      request_edge_time = $realtime;
      request_edge_bin = phase_bin($realtime);
      request_bins[request_edge_bin]++;
      -> request_edge;
    end
  end

  #1.0;
  if (rst_n !== 1'b1 || reg_rst_n !== 1'b1) begin
    request_edges = -1;
    acknowledged = 0;
  end else if (bench_armed) begin
    if (request_edges > 0) check_ack_edge("rises", request_edge_time, reg_ack === 1'b1);
    if (request_edges >= 0 && reg_ack === 1'b1) begin
      if (request_edges < 3)
        fail($sformatf("reg_ack rises at reg_clk edge %0d after the request edge, expected edge 3 or 4", request_edges));
      request_edges = -1;
    end else if (request_edges >= 4) begin
      fail("reg_ack is still low at reg_clk edge 4 after the request edge, expected it to rise at edge 3 or 4");
      request_edges = -1;
    end
    if (reg_ack === 1'b1) acknowledged = 1;
    else if (acknowledged) begin
      acknowledged = 0;
      shell_idle = 1;
    end
  end
end

// Wait until every burst that has ended at the input has left.
task automatic drain(input longint limit);
  longint start;
  start = cycle_count;
  forever begin
    bit waiting;
    waiting = 0;
    foreach (pending[k]) if (burst_ended[pending[k]]) waiting = 1;
    if (!waiting) break;
    if (cycle_count - start > limit) begin
      fail($sformatf("%0d bursts still outstanding after %0d cycles", pending.size(), limit));
      break;
    end
    @(posedge clk);
  end
endtask
