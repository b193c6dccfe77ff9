// Clock gate activity of E0, around the E0 testbench

`include "e0_gate_bounds.svh"

// Gate probe, bound to every clock_gate
// Each pulse of the gated clock is one clk cycle in which the gate was open. The top reads
// the counts at the falling edge of clk, clear of the rising edge that makes the pulses.
module e0_gate_probe (
  input logic gated_clk
);

  int index;

  initial index = cpm_rx_e0_gates_tb.add_gate($sformatf("%m"));

  always @(posedge gated_clk) begin
    if (cpm_rx_e0_gates_tb.counting) cpm_rx_e0_gates_tb.pulses[index]++;
  end

endmodule

bind clock_gate e0_gate_probe u_gate_probe (
  .gated_clk (gated_clk)
);

// Lane probe, bound to every lane
// The lane's ports to the dispatcher and the output unit, and the filter's loaded report, as
// they stand before each clk edge. They are taken at these interfaces and never from an enable,
// so a fault in an enable cannot move its own bound.
module e0_lane_probe (
  input logic         clk,
  input logic         smp_valid,
  input logic         smp_first,
  input logic [154:0] smp_cfg,
  input logic [5:0]   smp_seq,
  input logic         end_valid,
  input logic         loaded,
  input logic [9:0]   loaded_count,
  input logic         release_buffer,
  input logic         out_ready
);

  int lane;

  initial lane = cpm_rx_e0_gates_tb.add_lane($sformatf("%m"));

  always @(posedge clk) begin
    cpm_rx_e0_gates_tb.seen[lane].first = smp_valid === 1'b1 && smp_first === 1'b1;
    cpm_rx_e0_gates_tb.seen[lane].sample = smp_valid === 1'b1;
    cpm_rx_e0_gates_tb.seen[lane].ends = end_valid === 1'b1;
    cpm_rx_e0_gates_tb.seen[lane].loaded = loaded === 1'b1;
    cpm_rx_e0_gates_tb.seen[lane].release_buffer = release_buffer === 1'b1;
    cpm_rx_e0_gates_tb.seen[lane].holding = out_ready === 1'b1;
    cpm_rx_e0_gates_tb.seen[lane].seq = int'(smp_seq);
    cpm_rx_e0_gates_tb.seen[lane].iterations = int'(smp_cfg[153:150]);
    cpm_rx_e0_gates_tb.seen[lane].count = int'(loaded_count);
  end

endmodule

bind lane e0_lane_probe u_lane_probe (
  .clk            (clk),
  .smp_valid      (smp_valid),
  .smp_first      (smp_first),
  .smp_cfg        (smp_cfg),
  .smp_seq        (smp_seq),
  .end_valid      (end_valid),
  .loaded         (loaded),
  .loaded_count   (loaded_count),
  .release_buffer (release_buffer),
  .out_ready      (out_ready)
);

// Register file probe
// The core reset, the single-cycle register access from reg_port and the four counter pulses
// from the dispatcher and the output unit, as they stand before each clk edge.
module e0_register_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        acc_valid,
  input logic        acc_we,
  input logic [7:0]  acc_addr,
  input logic [31:0] acc_wdata,
  input logic        burst_started,
  input logic        burst_error,
  input logic        sample_dropped,
  input logic        burst_delivered
);

  always @(posedge clk) begin
    cpm_rx_e0_gates_tb.core_reset = rst_n !== 1'b1;
    cpm_rx_e0_gates_tb.access = acc_valid === 1'b1;
    cpm_rx_e0_gates_tb.access_write = acc_valid === 1'b1 && acc_we === 1'b1;
    cpm_rx_e0_gates_tb.access_address = acc_addr;
    cpm_rx_e0_gates_tb.access_commit = acc_wdata[0] === 1'b1;
    cpm_rx_e0_gates_tb.count_pulse = {burst_delivered === 1'b1, sample_dropped === 1'b1, burst_error === 1'b1,
                                      burst_started === 1'b1};
  end

  always @(negedge rst_n) cpm_rx_e0_gates_tb.reset_time = $realtime;

endmodule

bind cfg_regs e0_register_probe u_register_probe (
  .clk             (clk),
  .rst_n           (rst_n),
  .acc_valid       (acc_valid),
  .acc_we          (acc_we),
  .acc_addr        (acc_addr),
  .acc_wdata       (acc_wdata),
  .burst_started   (burst_started),
  .burst_error     (burst_error),
  .sample_dropped  (sample_dropped),
  .burst_delivered (burst_delivered)
);

module cpm_rx_e0_gates_tb;

  import e0_gate_bounds::*;

  localparam int LANES = 3;
  localparam int GATES = 6 * LANES + 3;
  localparam logic [7:0] ADDR_COMMIT = 8'h08;

  cpm_rx_tb bench ();

  int failures = 0;
  bit counting = 0;
  bit show_bursts = 0;
  longint cycles = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 10) $display("GATES FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int lane_in_path(input string path);
    for (int k = 0; k + 9 < path.len(); k++)
      if (path.substr(k, k + 8) == "gen_lane[") return path[k + 9] - "0";
    return -1;
  endfunction

  // Gates, by path. Index GATES is a spare that absorbs a missing or unknown gate.
  int gates = 0;
  string gate_names [GATES + 1];
  int pulses [GATES + 1];
  int counted [GATES + 1];
  int delta [GATES + 1];
  int lane_gate [LANES][NUM_KINDS] = '{default: GATES};
  int top_gate [NUM_KINDS] = '{default: GATES};

  function automatic int add_gate(input string path);
    string top, name, instance_name;
    gate_kind_t kind;
    int lane, dot;
    top = "cpm_rx_e0_gates_tb.bench.dut.";
    name = path;
    if (name.len() > top.len() && name.substr(0, top.len() - 1) == top) name = name.substr(top.len(), name.len() - 1);
    dot = name.len() - 1;
    while (dot > 0 && name[dot] != ".") dot--;
    name = name.substr(0, dot - 1);
    dot = name.len() - 1;
    while (dot > 0 && name[dot] != ".") dot--;
    instance_name = name.substr(dot + 1, name.len() - 1);
    lane = lane_in_path(name);
    if (!kind_of_instance(instance_name, kind)) begin
      fail($sformatf("%s is not a gate of E0's list", name));
      return GATES;
    end
    if ((lane >= 0) != kind_in_lane(kind) || lane >= LANES || gates >= GATES) begin
      fail($sformatf("%s is not where E0 places its %s gate", name, kind_name(kind)));
      return GATES;
    end
    gate_names[gates] = name;
    if (lane >= 0) lane_gate[lane][kind] = gates;
    else top_gate[kind] = gates;
    gates++;
    return gates - 1;
  endfunction

  function automatic bit gate_open(input int lane, input gate_kind_t kind);
    return delta[lane_gate[lane][kind]] != 0;
  endfunction

  function automatic string lane_gate_name(input int lane, input gate_kind_t kind);
    return gate_names[lane_gate[lane][kind]];
  endfunction

  // Lane events
  typedef struct {
    bit first;
    bit sample;
    bit ends;
    bit loaded;
    bit release_buffer;
    bit holding;
    int seq;
    int iterations;
    int count;
  } lane_event_t;

  int lanes = 0;
  lane_event_t seen [LANES];

  function automatic int add_lane(input string path);
    int lane;
    lane = lane_in_path(path);
    if (lane < 0 || lane >= LANES) begin
      fail($sformatf("lane probe at %s", path));
      return 0;
    end
    lanes++;
    return lane;
  endfunction

  // Register file events
  bit core_reset = 1;
  realtime reset_time = -1.0;
  bit access = 0;
  bit access_write = 0;
  logic [7:0] access_address;
  bit access_commit = 0;
  logic [3:0] count_pulse = '0;

  // Bursts of a lane, from the first sample until the release
  // N comes from the filter's loaded report and I from the configuration that came with the first
  // sample. The filter window stays open past the loaded report until the next burst's first sample.
  typedef struct {
    int seq;
    int iterations;
    int symbols;
    int samples;
    int inputs;
    int inputs_open;
    longint first;
    longint last_input;
    bit ended;
    bit loaded;
    longint loaded_at;
    bit behind;
    int backlog;
    bit filter_open;
    int filter_input;
    int filter_tail;
    int filter_after;
    int record_events;
    int record_open;
    bit released;
  } burst_t;

  burst_t bursts [LANES][$];

  // Decoding window of a lane, from one release to the next
  typedef struct {
    int inner;
    int outer;
    int decision;
    int held;
  } window_t;

  typedef struct {
    int seq;
    int symbols;
    int iterations;
  } descriptor_t;

  window_t open_window [LANES];
  descriptor_t decoded [LANES][$];
  int reserved [LANES];

  // Totals a lane and gate kind
  longint opened [LANES][NUM_KINDS];
  longint lower [LANES][NUM_KINDS];
  longint upper [LANES][NUM_KINDS];
  longint windowed [LANES][NUM_KINDS];
  longint idle [LANES][NUM_KINDS];
  longint in_reset [GATES + 1];
  int complete [LANES];
  int cut [LANES][NUM_KINDS];

  // Lane and record gates, judged a cycle late
  bit lane_expected_before [LANES];
  bit lane_open_before [LANES];
  bit lane_judged [LANES];
  longint lane_expected [LANES];
  longint lane_wrong [LANES];
  bit record_open_before [LANES];
  bit record_event_before [LANES];
  bit record_judged [LANES];

  // Dispatcher, register file and output port
  longint journeys [$];
  int journey_open [$];
  bit sob_taken = 0;
  longint snapshot_excess = 0;
  longint snapshot_lower = 0;
  longint snapshot_upper = 0;
  int journeys_done = 0;
  int journeys_cut = 0;
  bit commit_next = 0;
  int writes = 0;
  int commits = 0;
  longint settings_wrong = 0;
  longint counter_wrong = 0;
  longint reset_cycles = 0;
  longint race_cycles = 0;
  int resets = 0;
  bit resetting = 0;
  realtime edge_time = 0.0;
  bit last_taken = 0;
  bit started_before = 0;
  bit delivered_due = 0;
  int words = 0;
  int descriptors_lost = 0;
  int counts [4];
  int counts_run [4];
  string counter_names [4] = '{"BURSTS_IN", "ERRORS", "DROPPED", "BURSTS_OUT"};

  function automatic int last_burst(input int lane);
    return bursts[lane].size() - 1;
  endfunction

  function automatic int filter_front(input int lane);
    for (int b = 0; b < bursts[lane].size(); b++) if (!bursts[lane][b].loaded) return b;
    return -1;
  endfunction

  function automatic int decode_front(input int lane);
    for (int b = 0; b < bursts[lane].size(); b++) if (!bursts[lane][b].released) return b;
    return -1;
  endfunction

  function automatic string burst_name(input int lane, input int b);
    return $sformatf("burst seq %0d (N = %0d, I = %0d)", bursts[lane][b].seq, bursts[lane][b].symbols,
                     bursts[lane][b].iterations);
  endfunction

  function automatic void drop_finished(input int lane);
    while (bursts[lane].size() > 0 && bursts[lane][0].released && !bursts[lane][0].filter_open)
      void'(bursts[lane].pop_front());
  endfunction

  // Port events, sampled before the clock edges
  always @(posedge bench.clk) begin
    edge_time = $realtime;
    sob_taken = bench.smp_valid === 1'b1 && bench.smp_ready === 1'b1 && bench.smp_sob === 1'b1;
    last_taken = 0;
    if (counting && bench.dec_valid === 1'b1 && bench.dec_ready === 1'b1) begin
      if (words == 0) take_descriptor(bench.dec_desc);
      words++;
      if (bench.dec_last === 1'b1) begin
        words = 0;
        last_taken = 1;
      end
    end
  end

  // Each delivered burst against the lane's own record of it
  function automatic void take_descriptor(input logic [23:0] descriptor);
    descriptor_t burst;
    int lane;
    lane = int'(descriptor[15:14]);
    if (lane >= LANES || decoded[lane].size() == 0) begin
      fail($sformatf("descriptor %h names lane %0d, which has no decoded burst", descriptor, lane));
      return;
    end
    burst = decoded[lane].pop_front();
    if (burst.seq != int'(descriptor[23:18]) || burst.symbols != int'(descriptor[9:0])
        || burst.iterations != int'(descriptor[13:10]))
      fail($sformatf("descriptor %h, where lane %0d decoded seq %0d with N = %0d and I = %0d", descriptor, lane,
                     burst.seq, burst.symbols, burst.iterations));
  endfunction

  // Accounting of each clk cycle, at the falling edge
  always @(negedge bench.clk) begin
    if (counting) begin
      bit race;
      cycles++;
      for (int g = 0; g <= GATES; g++) begin
        delta[g] = pulses[g] - counted[g];
        counted[g] = pulses[g];
      end
      for (int lane = 0; lane < LANES; lane++)
        for (int kind = 0; kind <= DECISION; kind++) opened[lane][kind] += delta[lane_gate[lane][kind]];

      // A core reset asserted at the very time of a clk edge leaves it open which side of the
      // reset that edge fell on, so no gate is judged in that cycle.
      race = reset_time == edge_time;
      if (core_reset || race) begin
        if (!resetting) cut_at_reset();
        resetting = 1;
        reset_cycles++;
        if (race) race_cycles++;
        else account_reset();
      end else begin
        resetting = 0;
        account_snapshot();
        for (int lane = 0; lane < LANES; lane++) begin
          account_lane(lane);
          account_filter(lane);
          account_record(lane);
          account_decoding(lane);
          drop_finished(lane);
        end
        account_settings();
        account_counter();
      end
    end
  end

  // Core reset
  // Every gate but the settings and counter gates is shut while the core reset is held. Those
  // two run in every reset cycle, so that the simulator applies their flops' reset values.
  function automatic void account_reset();
    for (int g = 0; g < gates; g++) begin
      bit expected;
      expected = g == top_gate[SETTINGS] || g == top_gate[COUNTER];
      if ((delta[g] != 0) != expected) begin
        if (in_reset[g] == 0)
          fail($sformatf("%s %s while the core is in reset", gate_names[g], expected ? "shut" : "open"));
        in_reset[g]++;
      end
    end
  endfunction

  // First reset cycle
  function automatic void cut_at_reset();
    resets++;
    for (int lane = 0; lane < LANES; lane++) begin
      int front;
      front = decode_front(lane);
      if (front >= 0) check_decoding(lane, front, 1);
      else check_idle_window(lane);
      for (int b = 0; b < bursts[lane].size(); b++) begin
        if (bursts[lane][b].filter_open) close_filter(lane, b, 1);
        if (!bursts[lane][b].released) check_record(lane, b, 1);
      end
      bursts[lane].delete();
      descriptors_lost += decoded[lane].size();
      decoded[lane].delete();
      open_window[lane] = '{default: 0};
      reserved[lane] = 0;
      lane_judged[lane] = 0;
      record_judged[lane] = 0;
    end
    journeys_cut += journeys.size();
    journeys.delete();
    journey_open.delete();
    commit_next = 0;
    started_before = 0;
    delivered_due = 0;
    words = 0;
    counts = '{default: 0};
  endfunction

  // Lane gate
  // The dispatcher wakes a lane a cycle before its first sample, so each cycle is judged a cycle late.
  function automatic void account_lane(input int lane);
    bit open;
    open = gate_open(lane, LANE);
    if (lane_judged[lane]) begin
      bit expected;
      expected = lane_expected_before[lane] || seen[lane].first;
      lane_expected[lane] += expected;
      if (expected != lane_open_before[lane]) begin
        if (lane_wrong[lane] == 0)
          fail($sformatf("%s %s in a cycle %s", lane_gate_name(lane, LANE), expected ? "shut" : "open",
                         expected ? "with a burst in the lane" : "with no burst in the lane and no decisions held"));
        lane_wrong[lane]++;
      end
    end
    lane_expected_before[lane] = reserved[lane] > 0 || seen[lane].first || seen[lane].holding;
    lane_open_before[lane] = open;
    lane_judged[lane] = 1;
  endfunction

  // Filter gate, a window a burst
  function automatic void account_filter(input int lane);
    bit open, windowed_cycle;
    int receiving, front;
    open = gate_open(lane, FILTER);

    if (seen[lane].first) begin
      burst_t burst;
      int previous;
      previous = last_burst(lane);
      if (previous >= 0 && bursts[lane][previous].filter_open && bursts[lane][previous].loaded)
        close_filter(lane, previous, 0);
      if (previous >= 0 && !bursts[lane][previous].ended)
        fail($sformatf("lane %0d: a first sample before the end of seq %0d", lane, bursts[lane][previous].seq));
      burst = '{default: 0};
      burst.seq = seen[lane].seq;
      burst.iterations = seen[lane].iterations;
      burst.first = cycles;
      burst.behind = previous >= 0 && !bursts[lane][previous].loaded;
      burst.filter_open = 1;
      bursts[lane].push_back(burst);
    end

    receiving = last_burst(lane);
    if (receiving >= 0 && !bursts[lane][receiving].ended && (seen[lane].sample || seen[lane].ends)) begin
      bursts[lane][receiving].samples += seen[lane].sample;
      bursts[lane][receiving].inputs++;
      bursts[lane][receiving].inputs_open += open;
      bursts[lane][receiving].last_input = cycles;
      bursts[lane][receiving].ended = seen[lane].ends;
    end else if (seen[lane].sample || seen[lane].ends) begin
      fail($sformatf("lane %0d: a sample or an end with no burst open", lane));
    end

    if (seen[lane].loaded) begin
      front = filter_front(lane);
      if (front < 0 || !bursts[lane][front].ended) begin
        fail($sformatf("lane %0d: a loaded report with no burst ended in the filter", lane));
      end else begin
        bursts[lane][front].loaded = 1;
        bursts[lane][front].loaded_at = cycles;
        bursts[lane][front].symbols = seen[lane].count;
        if (seen[lane].count != (bursts[lane][front].samples + 1) / 2)
          fail($sformatf("lane %0d: seq %0d loaded with N = %0d after %0d samples", lane, bursts[lane][front].seq,
                         seen[lane].count, bursts[lane][front].samples));
        if (front + 1 < bursts[lane].size() && bursts[lane][front + 1].behind)
          bursts[lane][front + 1].backlog = filter_backlog(cycles, bursts[lane][front + 1].first);
      end
    end

    windowed_cycle = 0;
    for (int b = 0; b < bursts[lane].size(); b++) begin
      if (bursts[lane][b].filter_open) begin
        windowed_cycle = 1;
        if (!bursts[lane][b].ended || cycles == bursts[lane][b].last_input) bursts[lane][b].filter_input += open;
        else if (!bursts[lane][b].loaded || cycles <= bursts[lane][b].loaded_at) bursts[lane][b].filter_tail += open;
        else bursts[lane][b].filter_after += open;
      end
    end
    if (open && !windowed_cycle) begin
      if (idle[lane][FILTER] == 0) fail($sformatf("%s open while the lane has no burst", lane_gate_name(lane, FILTER)));
      idle[lane][FILTER]++;
    end

    // A burst already followed by the next one closes its window with its loaded report.
    for (int b = 0; b < bursts[lane].size(); b++)
      if (bursts[lane][b].filter_open && bursts[lane][b].loaded && bursts[lane][b].loaded_at == cycles
          && b < last_burst(lane))
        close_filter(lane, b, 0);
  endfunction

  // A burst's filter window: every input cycle and every cycle from its end to its loaded report
  // open, and none after the report. Gaps in the input may or may not find the filter still busy
  // with earlier samples, so the input part is a range, exact for gapless input. A gap also lets
  // a backlog behind the previous burst's flush drain, which shortens the tail.
  function automatic void close_filter(input int lane, input int b, input bit reset_cut);
    burst_t burst;
    int span, gaps, tail, tail_low, tail_high, low, high, total;
    burst = bursts[lane][b];
    bursts[lane][b].filter_open = 0;
    span = burst.ended ? int'(burst.last_input - burst.first) + 1 : int'(cycles - burst.first);
    gaps = span - burst.inputs;
    tail = !burst.ended ? 0 : burst.loaded ? int'(burst.loaded_at - burst.last_input) : int'(cycles - 1 - burst.last_input);
    total = burst.filter_input + burst.filter_tail + burst.filter_after;
    if (reset_cut) begin
      cut[lane][FILTER]++;
      if (burst.inputs_open != burst.inputs || burst.filter_input > span || burst.filter_tail != tail
          || burst.filter_after != 0)
        fail($sformatf("%s: seq %0d cut by a core reset, open %0d of %0d input cycles with %0d of %0d inputs, %0d of %0d tail cycles, %0d after its loaded report",
                       lane_gate_name(lane, FILTER), burst.seq, burst.filter_input, span, burst.inputs_open,
                       burst.inputs, burst.filter_tail, tail, burst.filter_after));
      return;
    end
    tail_low = filter_drain(burst.samples) + ((burst.backlog > gaps) ? burst.backlog - gaps : 0);
    tail_high = filter_drain(burst.samples) + burst.backlog;
    low = burst.inputs + tail_low;
    high = span + tail_high;
    lower[lane][FILTER] += low;
    upper[lane][FILTER] += high;
    windowed[lane][FILTER] += total;
    if (burst.inputs_open != burst.inputs || burst.filter_input > span || burst.filter_tail != tail
        || tail < tail_low || tail > tail_high || burst.filter_after != 0)
      fail($sformatf("%s: open %0d cycles in %s, bounds %0d to %0d: %0d of %0d input cycles with %0d of %0d inputs, %0d of %0d tail cycles (tail %0d to %0d), %0d after its loaded report",
                     lane_gate_name(lane, FILTER), total, burst_name(lane, b), low, high, burst.filter_input, span,
                     burst.inputs_open, burst.inputs, burst.filter_tail, tail, tail_low, tail_high, burst.filter_after));
    if (show_bursts)
      $display("GATES filter lane %0d seq %0d: %0d samples, %0d inputs over %0d cycles, tail %0d, backlog %0d, open %0d",
               lane, burst.seq, burst.samples, burst.inputs, span, tail, burst.backlog, total);
  endfunction

  // Record gate
  // Burst complete shows at the lane a cycle later as the release, so each cycle is judged a cycle late.
  function automatic void account_record(input int lane);
    bit open;
    open = gate_open(lane, RECORD);

    if (record_judged[lane] && record_open_before[lane] && !record_event_before[lane] && !seen[lane].release_buffer) begin
      if (idle[lane][RECORD] == 0)
        fail($sformatf("%s open in a cycle without a burst event", lane_gate_name(lane, RECORD)));
      idle[lane][RECORD]++;
    end

    if (seen[lane].first || seen[lane].ends) record_event(lane, last_burst(lane), open);
    if (seen[lane].loaded) begin
      int loaded_burst;
      loaded_burst = -1;
      for (int b = 0; b < bursts[lane].size(); b++) if (bursts[lane][b].loaded && bursts[lane][b].loaded_at == cycles) loaded_burst = b;
      record_event(lane, loaded_burst, open);
    end
    if (seen[lane].release_buffer) record_event(lane, decode_front(lane), record_open_before[lane]);

    record_open_before[lane] = open;
    record_event_before[lane] = seen[lane].first || seen[lane].ends || seen[lane].loaded;
    record_judged[lane] = 1;
  endfunction

  function automatic void record_event(input int lane, input int b, input bit open);
    if (b < 0) return;
    bursts[lane][b].record_events++;
    bursts[lane][b].record_open += open;
  endfunction

  // A one-sample burst has its first sample and its end in one cycle.
  function automatic void check_record(input int lane, input int b, input bit reset_cut);
    burst_t burst;
    int events;
    burst = bursts[lane][b];
    events = RECORD_EVENTS - (burst.ended && burst.last_input == burst.first);
    if (reset_cut) begin
      cut[lane][RECORD]++;
      events = burst.record_events;
    end else begin
      lower[lane][RECORD] += events;
      upper[lane][RECORD] += events;
      windowed[lane][RECORD] += burst.record_open;
    end
    if (burst.record_events != events || burst.record_open != events)
      fail($sformatf("%s: open in %0d of the %0d event cycles of %s%s, expected %0d", lane_gate_name(lane, RECORD),
                     burst.record_open, burst.record_events, burst_name(lane, b),
                     reset_cut ? ", cut by a core reset" : "", events));
  endfunction

  // SISO and decision gates, a window a burst, and shut while the lane holds no burst
  function automatic void account_decoding(input int lane);
    open_window[lane].inner += delta[lane_gate[lane][INNER]];
    open_window[lane].outer += delta[lane_gate[lane][OUTER]];
    open_window[lane].decision += delta[lane_gate[lane][DECISION]];
    if (seen[lane].release_buffer) begin
      int front;
      front = decode_front(lane);
      if (front < 0 || !bursts[lane][front].loaded) begin
        fail($sformatf("lane %0d released a buffer with no loaded burst", lane));
      end else begin
        descriptor_t burst;
        check_decoding(lane, front, 0);
        check_record(lane, front, 0);
        bursts[lane][front].released = 1;
        burst.seq = bursts[lane][front].seq;
        burst.symbols = bursts[lane][front].symbols;
        burst.iterations = bursts[lane][front].iterations;
        decoded[lane].push_back(burst);
        complete[lane]++;
      end
      open_window[lane] = '{default: 0};
      reserved[lane]--;
    end
    open_window[lane].held += seen[lane].holding;
    if (reserved[lane] == 0) begin
      for (int kind = INNER; kind <= DECISION; kind++) begin
        if (gate_open(lane, gate_kind_t'(kind))) begin
          if (idle[lane][kind] == 0)
            fail($sformatf("%s open while the lane holds no burst", lane_gate_name(lane, gate_kind_t'(kind))));
          idle[lane][kind]++;
        end
      end
    end
    reserved[lane] += seen[lane].first;
  endfunction

  // A burst cut by a core reset may stop at any step of its schedule, so its counts may be
  // anything up to the full burst's, and nothing at all before its loaded report.
  function automatic void check_decoding(input int lane, input int b, input bit reset_cut);
    burst_t burst;
    int count [NUM_KINDS];
    burst = bursts[lane][b];
    count[INNER] = open_window[lane].inner;
    count[OUTER] = open_window[lane].outer;
    count[DECISION] = open_window[lane].decision;
    for (int kind = INNER; kind <= DECISION; kind++) begin
      int low, high;
      high = burst.loaded ? decode_cycles(gate_kind_t'(kind), burst.symbols, burst.iterations) : 0;
      low = reset_cut ? 0 : high;
      if (reset_cut) begin
        cut[lane][kind]++;
      end else begin
        lower[lane][kind] += low;
        upper[lane][kind] += high;
        windowed[lane][kind] += count[kind];
      end
      if (count[kind] < low || count[kind] > high)
        fail($sformatf("%s: open %0d cycles in %s%s, bounds %0d to %0d", lane_gate_name(lane, gate_kind_t'(kind)),
                       count[kind], burst_name(lane, b), reset_cut ? ", cut by a core reset" : "", low, high));
    end
    if (show_bursts)
      $display("GATES burst seq %0d lane %0d N %0d I %0d%s: inner %0d, outer %0d with %0d held, decision %0d",
               burst.seq, lane, burst.symbols, burst.iterations, reset_cut ? " cut" : "", count[INNER], count[OUTER],
               open_window[lane].held, count[DECISION]);
  endfunction

  function automatic void check_idle_window(input int lane);
    if (open_window[lane].inner + open_window[lane].outer + open_window[lane].decision != 0)
      fail($sformatf("lane %0d: SISO and decision gates open %0d, %0d and %0d cycles after its last burst", lane,
                     open_window[lane].inner, open_window[lane].outer, open_window[lane].decision));
  endfunction

  // Snapshot gate, a journey a burst
  // A first sample's journey runs from its port transfer to its arrival in a lane. The gate opens
  // while it sits in the port register, in the stage register and in the cycle it leaves the
  // skid buffer for a lane, and stays shut while it waits at the head of the skid buffer. A
  // journey that goes straight through is exact. One that passes the skid buffer is a range,
  // because its cycles in the second skid entry and its wait at the head cannot be told apart
  // at the ports.
  function automatic void account_snapshot();
    bit open, arrived;
    open = delta[top_gate[SNAPSHOT]] != 0;
    arrived = 0;
    for (int lane = 0; lane < LANES; lane++) arrived |= seen[lane].first;
    if (arrived) begin
      if (journeys.size() == 0) begin
        fail("a first sample reached a lane without a port transfer");
      end else begin
        longint taken;
        int length, low, high, count;
        taken = journeys.pop_front();
        count = journey_open.pop_front();
        length = int'(cycles - taken);
        low = (length == SNAPSHOT_DIRECT + 1) ? SNAPSHOT_DIRECT : SNAPSHOT_DIRECT + 1;
        high = (length == SNAPSHOT_DIRECT + 1) ? SNAPSHOT_DIRECT : length - 1;
        snapshot_lower += low;
        snapshot_upper += high;
        journeys_done++;
        if (count < low || count > high)
          fail($sformatf("%s: open %0d cycles for a first sample that took %0d cycles to its lane, bounds %0d to %0d",
                         gate_names[top_gate[SNAPSHOT]], count, length, low, high));
      end
    end
    foreach (journey_open[j]) journey_open[j] += open;
    if (open && journeys.size() == 0) begin
      if (snapshot_excess == 0)
        fail($sformatf("%s open with no first sample on its way to a lane", gate_names[top_gate[SNAPSHOT]]));
      snapshot_excess++;
    end
    if (sob_taken) begin
      journeys.push_back(cycles);
      journey_open.push_back(0);
    end
  endfunction

  // Settings gate
  function automatic void account_settings();
    bit open, expected;
    open = delta[top_gate[SETTINGS]] != 0;
    expected = access_write || commit_next;
    writes += access_write;
    commits += commit_next;
    if (open != expected) begin
      if (settings_wrong == 0)
        fail($sformatf("%s %s", gate_names[top_gate[SETTINGS]],
                       access_write ? $sformatf("shut in the cycle of a write to 0x%02h", access_address)
                       : commit_next ? "shut in the cycle after a commit"
                       : access ? $sformatf("open in the cycle of a read of 0x%02h", access_address)
                       : "open in a cycle with no register write or commit"));
      settings_wrong++;
    end
    commit_next = access_write && access_address == ADDR_COMMIT && access_commit;
  endfunction

  // Counter gate
  // Each start pulse is matched with a first sample in a lane a cycle later, and each delivery pulse
  // with a last word taken at the output a cycle earlier.
  function automatic void account_counter();
    bit open, expected, arrived;
    open = delta[top_gate[COUNTER]] != 0;
    expected = count_pulse != '0;
    if (open != expected) begin
      if (counter_wrong == 0)
        fail($sformatf("%s %s", gate_names[top_gate[COUNTER]],
                       expected ? "shut in a cycle in which a counter changes" : "open in a cycle in which no counter changes"));
      counter_wrong++;
    end
    for (int index = 0; index < 4; index++) begin
      counts[index] += count_pulse[index];
      counts_run[index] += count_pulse[index];
    end

    arrived = 0;
    for (int lane = 0; lane < LANES; lane++) arrived |= seen[lane].first;
    if (started_before != arrived) fail($sformatf("BURSTS_IN %s", arrived ? "missed a burst" : "counted no burst"));
    if (delivered_due != count_pulse[3]) fail($sformatf("BURSTS_OUT %s", delivered_due ? "missed a burst" : "counted no burst"));
    started_before = count_pulse[0];
    delivered_due = last_taken;
  endfunction

  // Counting starts in the power-up reset, a falling clk edge after the core reset is asserted,
  // when every gate's latch holds a known enable.
  initial begin
    show_bursts = $test$plusargs("gate_bursts");
    wait (bench.rst_n === 1'b0);
    @(negedge bench.clk);
    #1;
    counting = 1;
  end

  function automatic string share(input longint part);
    return $sformatf("%6.2f%%", (cycles == 0) ? 0.0 : 100.0 * real'(part) / real'(cycles));
  endfunction

  function automatic string gate_column(input string scope, input gate_kind_t kind, input longint open);
    string name;
    name = kind_name(kind);
    while (name.len() < 9) name = {name, " "};
    return $sformatf("GATES %s %s %7d cycles open, %s", scope, name, open, share(open));
  endfunction

  function automatic string cut_note(input int lane, input gate_kind_t kind);
    return cut[lane][kind] ? $sformatf(", %0d cut by a core reset", cut[lane][kind]) : "";
  endfunction

  function automatic string reset_note(input int g);
    return in_reset[g] ? $sformatf(", wrong in %0d reset cycles", in_reset[g]) : "";
  endfunction

  // Summary
  final begin
    int bench_counts [4];

    if (gates != GATES) fail($sformatf("%0d clock gates probed, expected %0d", gates, GATES));
    if (lanes != LANES) fail($sformatf("%0d lanes probed, expected %0d", lanes, LANES));

    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < bursts[lane].size(); b++) begin
        if (bursts[lane][b].filter_open && bursts[lane][b].loaded) close_filter(lane, b, 0);
        if (!bursts[lane][b].released)
          fail($sformatf("lane %0d: seq %0d not released at the end of the run", lane, bursts[lane][b].seq));
      end
      if (decoded[lane].size() != 0)
        fail($sformatf("lane %0d: %0d decoded bursts never delivered", lane, decoded[lane].size()));
      check_idle_window(lane);
    end
    if (journeys.size() != 0) fail($sformatf("%0d first samples still on their way at the end of the run", journeys.size()));

    // The bench counts since the last core reset, as the counters should hold them.
    bench_counts = '{bench.count_bursts_in, bench.count_errors, bench.count_dropped, bench.count_bursts_out};
    for (int index = 0; index < 4; index++)
      if (counts[index] != bench_counts[index])
        fail($sformatf("%s pulsed %0d times since the last core reset, the bench counts %0d", counter_names[index],
                       counts[index], bench_counts[index]));

    for (int lane = 0; lane < LANES; lane++) begin
      string scope;
      scope = $sformatf("lane %0d", lane);
      $display("%s, %0d bursts, exact, %0d cycles with a burst or held decisions%s%s",
               gate_column(scope, LANE, opened[lane][LANE]), complete[lane], lane_expected[lane],
               lane_wrong[lane] ? $sformatf(", %0d wrong", lane_wrong[lane]) : "", reset_note(lane_gate[lane][LANE]));
      for (int kind = FILTER; kind <= DECISION; kind++)
        $display("%s, %0d bursts, %0d in their windows, bounds %0d to %0d%s%s%s",
                 gate_column(scope, gate_kind_t'(kind), opened[lane][kind]), complete[lane], windowed[lane][kind],
                 lower[lane][kind], upper[lane][kind], cut_note(lane, gate_kind_t'(kind)),
                 idle[lane][kind] ? $sformatf(", %0d open with nothing to do", idle[lane][kind]) : "",
                 reset_note(lane_gate[lane][kind]));
    end
    $display("%s, %0d bursts, bounds %0d to %0d%s%s", gate_column("top   ", SNAPSHOT, pulses[top_gate[SNAPSHOT]]),
             journeys_done, snapshot_lower, snapshot_upper,
             journeys_cut ? $sformatf(", %0d cut by a core reset", journeys_cut) : "", reset_note(top_gate[SNAPSHOT]));
    $display("%s, exact, %0d writes, %0d commits, %0d reset cycles%s", gate_column("top   ", SETTINGS,
             pulses[top_gate[SETTINGS]]), writes, commits, reset_cycles - race_cycles, reset_note(top_gate[SETTINGS]));
    $display("%s, exact, %0d bursts in, %0d out, %0d errors, %0d dropped, %0d reset cycles%s",
             gate_column("top   ", COUNTER, pulses[top_gate[COUNTER]]), counts_run[0], counts_run[3], counts_run[1],
             counts_run[2], reset_cycles - race_cycles, reset_note(top_gate[COUNTER]));
    $display("GATES %0d clk cycles, %0d of them in a core reset%s, %0d core resets after power-up%s", cycles,
             reset_cycles, race_cycles ? $sformatf(" (%0d asserted at a clk edge)", race_cycles) : "", resets - 1,
             descriptors_lost ? $sformatf(", %0d decoded bursts lost to them", descriptors_lost) : "");
    if (failures == 0) $display("GATES PASS");
    else $display("GATES FAIL: %0d failures", failures);
  end

endmodule
