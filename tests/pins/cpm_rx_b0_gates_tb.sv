// Clock gate activity of B0, around the B0 testbench

`include "b0_gate_bounds.svh"

// Gate probe, bound to every clock_gate
// Each pulse of the gated clock is one clk cycle in which the gate was open. The top reads
// the counts at the falling edge of clk, clear of the rising edge that makes the pulses.
module b0_gate_probe (
  input logic gated_clk
);

  int index;

  initial index = cpm_rx_b0_gates_tb.add_gate($sformatf("%m"));

  always @(posedge gated_clk) begin
    if (cpm_rx_b0_gates_tb.counting) cpm_rx_b0_gates_tb.pulses[index]++;
  end

endmodule

bind clock_gate b0_gate_probe u_gate_probe (
  .gated_clk (gated_clk)
);

// Lane probe, bound to every lane
// The lane's ports to the dispatcher and the output unit, and the filter's loaded report, as
// they stand before each clk edge. None of them feeds a unit gate's enable directly.
module b0_lane_probe (
  input logic clk,
  input logic smp_valid,
  input logic smp_first,
  input logic end_valid,
  input logic loaded,
  input logic release_buffer,
  input logic out_ready
);

  int lane;

  initial lane = cpm_rx_b0_gates_tb.add_lane($sformatf("%m"));

  always @(posedge clk) begin
    cpm_rx_b0_gates_tb.lane_first[lane] = smp_valid === 1'b1 && smp_first === 1'b1;
    cpm_rx_b0_gates_tb.lane_input[lane] = smp_valid === 1'b1 || end_valid === 1'b1;
    cpm_rx_b0_gates_tb.lane_end[lane] = end_valid === 1'b1;
    cpm_rx_b0_gates_tb.lane_loaded[lane] = loaded === 1'b1;
    cpm_rx_b0_gates_tb.lane_release[lane] = release_buffer === 1'b1;
    cpm_rx_b0_gates_tb.lane_holding[lane] = out_ready === 1'b1;
  end

endmodule

bind lane b0_lane_probe u_lane_probe (
  .clk            (clk),
  .smp_valid      (smp_valid),
  .smp_first      (smp_first),
  .end_valid      (end_valid),
  .loaded         (loaded),
  .release_buffer (release_buffer),
  .out_ready      (out_ready)
);

module cpm_rx_b0_gates_tb;

  import b0_gate_bounds::*;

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
    top = "cpm_rx_b0_gates_tb.bench.dut.";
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
      fail($sformatf("%s is not a gate of B0's list", name));
      return GATES;
    end
    if ((lane >= 0) != kind_in_lane(kind) || lane >= LANES || gates >= GATES) begin
      fail($sformatf("%s is not where B0 places its %s gate", name, kind_name(kind)));
      return GATES;
    end
    gate_names[gates] = name;
    if (lane >= 0) lane_gate[lane][kind] = gates;
    else top_gate[kind] = gates;
    gates++;
    return gates - 1;
  endfunction

  // Lanes
  int lanes = 0;
  bit lane_first [LANES];
  bit lane_input [LANES];
  bit lane_end [LANES];
  bit lane_loaded [LANES];
  bit lane_release [LANES];
  bit lane_holding [LANES];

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

  // Decoding windows
  // A burst's window closes when the lane releases its buffer, a cycle after the burst's last
  // outer step. Its N and I come later, from the descriptor of its first word at dec_desc.
  typedef struct {
    int inner;
    int outer;
    int decision;
    int held;
  } window_t;

  typedef struct {
    int symbols;
    int iterations;
    int number;
  } descriptor_t;

  window_t open_window [LANES] = '{default: '{default: 0}};
  window_t windows [LANES][$];
  descriptor_t descriptors [LANES][$];
  int bursts [LANES];
  int reserved [LANES];

  // Totals a lane and gate kind
  longint opened [LANES][NUM_KINDS];
  longint lower [LANES][NUM_KINDS];
  longint upper [LANES][NUM_KINDS];
  longint idle [LANES][NUM_KINDS];

  // Filter and record state
  longint spans [LANES];
  longint first_cycle [LANES];
  longint last_input [LANES];
  longint last_end [LANES];
  int ends [LANES];
  int loads [LANES];
  bit filter_done [LANES];
  bit record_open_before [LANES];
  bit record_event_before [LANES];
  longint record_excess [LANES];
  longint record_missing [LANES];

  // Dispatcher, register file and output port
  int in_flight = 0;
  bit sob_taken = 0;
  longint in_flight_cycles = 0;
  longint snapshot_excess = 0;
  int writes = 0;
  int commits = 0;
  bit ack_before = 0;
  int bursts_in = 0;
  int bursts_out = 0;
  int words = 0;
  bit late_reset = 0;

  function automatic void take_descriptor(input logic [23:0] descriptor);
    descriptor_t entry;
    int lane;
    lane = int'(descriptor[15:14]);
    entry.symbols = int'(descriptor[9:0]);
    entry.iterations = int'(descriptor[13:10]);
    entry.number = int'(descriptor[23:18]);
    if (lane >= LANES) begin
      fail($sformatf("descriptor %h names lane %0d", descriptor, lane));
      return;
    end
    descriptors[lane].push_back(entry);
    match_windows(lane);
  endfunction

  // Each decoded burst against the schedule of its N and I
  function automatic void match_windows(input int lane);
    while (windows[lane].size() > 0 && descriptors[lane].size() > 0) begin
      window_t window;
      descriptor_t burst;
      int count [NUM_KINDS];
      window = windows[lane].pop_front();
      burst = descriptors[lane].pop_front();
      bursts[lane]++;
      count[INNER] = window.inner;
      count[OUTER] = window.outer;
      count[DECISION] = window.decision;
      for (int kind = INNER; kind <= DECISION; kind++) begin
        int low, high;
        low = bound_low(gate_kind_t'(kind), burst.symbols, burst.iterations);
        high = bound_high(gate_kind_t'(kind), burst.symbols, burst.iterations, window.held);
        lower[lane][kind] += low;
        upper[lane][kind] += high;
        if (count[kind] < low || count[kind] > high)
          fail($sformatf("%s: open %0d cycles in burst seq %0d (N = %0d, I = %0d), bounds %0d to %0d",
                         gate_names[lane_gate[lane][kind]], count[kind], burst.number, burst.symbols,
                         burst.iterations, low, high));
      end
      lower[lane][FILTER] += bound_low(FILTER, burst.symbols, burst.iterations);
      lower[lane][RECORD] += bound_low(RECORD, burst.symbols, burst.iterations);
      upper[lane][RECORD] += bound_high(RECORD, burst.symbols, burst.iterations, 0);
      if (show_bursts)
        $display("GATES burst seq %0d lane %0d N %0d I %0d: inner %0d, outer %0d with %0d held, decision %0d",
                 burst.number, lane, burst.symbols, burst.iterations, window.inner, window.outer, window.held,
                 window.decision);
    end
  endfunction

  // Port events, sampled before the clock edges
  always @(posedge bench.clk) begin
    if (counting) begin
      sob_taken = bench.smp_valid === 1'b1 && bench.smp_ready === 1'b1 && bench.smp_sob === 1'b1;
      bursts_in += sob_taken;
      if (bench.dec_valid === 1'b1 && bench.dec_ready === 1'b1) begin
        if (words == 0) take_descriptor(bench.dec_desc);
        words++;
        if (bench.dec_last === 1'b1) begin
          words = 0;
          bursts_out++;
        end
      end
    end
  end

  // A write is counted at its acknowledge, by which time the core has performed it.
  always @(posedge bench.reg_clk) begin
    if (counting && bench.reg_ack === 1'b1 && !ack_before && bench.reg_we === 1'b1) begin
      writes++;
      if (bench.reg_addr == ADDR_COMMIT && bench.reg_wdata[0] === 1'b1) commits++;
    end
    ack_before = bench.reg_ack === 1'b1;
  end

  // Accounting of each clk cycle, at the falling edge
  always @(negedge bench.clk) begin
    if (counting) begin
      bit first_arrives;
      cycles++;
      for (int g = 0; g <= GATES; g++) begin
        delta[g] = pulses[g] - counted[g];
        counted[g] = pulses[g];
      end

      // Snapshot gate, open only while a first sample is between the port and its lane
      first_arrives = 0;
      for (int lane = 0; lane < LANES; lane++) first_arrives |= lane_first[lane];
      in_flight -= first_arrives;
      if (in_flight > 0) in_flight_cycles++;
      if (delta[top_gate[SNAPSHOT]] != 0 && in_flight <= 0) snapshot_excess++;
      in_flight += sob_taken;
      sob_taken = 0;

      for (int lane = 0; lane < LANES; lane++) begin
        for (int kind = 0; kind <= DECISION; kind++) opened[lane][kind] += delta[lane_gate[lane][kind]];
        account_filter(lane);
        account_record(lane);
        account_decoding(lane);
        match_windows(lane);
      end
    end
  end

  // Filter gate
  // Closed from the cycle after a burst's loaded report while no later sample has come, and
  // in any case once the lane has had no input for FILTER_DRAIN cycles.
  function automatic void account_filter(input int lane);
    bit open;
    open = delta[lane_gate[lane][FILTER]] != 0;
    if (lane_first[lane]) first_cycle[lane] = cycles;
    if (lane_end[lane]) begin
      spans[lane] += cycles - first_cycle[lane] + 1;
      last_end[lane] = cycles;
      ends[lane]++;
    end
    if (lane_input[lane]) begin
      last_input[lane] = cycles;
      filter_done[lane] = 0;
    end
    if (open && (filter_done[lane] || cycles - last_input[lane] > FILTER_DRAIN)) begin
      if (idle[lane][FILTER] == 0)
        fail($sformatf("%s open %0d cycles after the lane's last input%s", gate_names[lane_gate[lane][FILTER]],
                       cycles - last_input[lane], filter_done[lane] ? ", with its last word written" : ""));
      idle[lane][FILTER]++;
    end
    if (lane_loaded[lane]) begin
      loads[lane]++;
      filter_done[lane] = loads[lane] == ends[lane] && last_input[lane] == last_end[lane] && last_end[lane] < cycles;
    end
  endfunction

  // Record gate
  // Open exactly for a first sample, an end, a loaded report or a burst's last outer step,
  // which the lane shows a cycle later as the release.
  function automatic void account_record(input int lane);
    bit expected;
    expected = record_event_before[lane] || lane_release[lane];
    if (record_open_before[lane] && !expected) record_excess[lane]++;
    if (!record_open_before[lane] && expected) record_missing[lane]++;
    record_open_before[lane] = delta[lane_gate[lane][RECORD]] != 0;
    record_event_before[lane] = lane_first[lane] || lane_end[lane] || lane_loaded[lane];
  endfunction

  // SISO and decision gates, a window a burst, and closed while the lane holds no burst
  function automatic void account_decoding(input int lane);
    open_window[lane].inner += delta[lane_gate[lane][INNER]];
    open_window[lane].outer += delta[lane_gate[lane][OUTER]];
    open_window[lane].decision += delta[lane_gate[lane][DECISION]];
    if (lane_release[lane]) begin
      windows[lane].push_back(open_window[lane]);
      open_window[lane] = '{default: 0};
      reserved[lane]--;
    end
    open_window[lane].held += lane_holding[lane];
    if (reserved[lane] == 0) begin
      for (int kind = INNER; kind <= DECISION; kind++) begin
        if (delta[lane_gate[lane][kind]] != 0) begin
          if (idle[lane][kind] == 0)
            fail($sformatf("%s open while the lane holds no burst", gate_names[lane_gate[lane][kind]]));
          idle[lane][kind]++;
        end
      end
    end
    reserved[lane] += lane_first[lane];
  endfunction

  // Counting starts at the third clk edge after the power-up reset, once the synchronized
  // core reset has released. A later core reset cuts bursts short, which the windows do not
  // follow, so such runs are refused.
  initial begin
    show_bursts = $test$plusargs("gate_bursts");
    wait (bench.rst_n === 1'b0);
    wait (bench.rst_n === 1'b1);
    repeat (2) @(posedge bench.clk);
    #1;
    counting = 1;
    @(negedge bench.rst_n);
    late_reset = 1;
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

  // Summary
  final begin
    int counter_events, counter_least;

    if (gates != GATES) fail($sformatf("%0d clock gates probed, expected %0d", gates, GATES));
    if (lanes != LANES) fail($sformatf("%0d lanes probed, expected %0d", lanes, LANES));
    if (late_reset) fail("a core reset after power-up, which this check does not follow");

    for (int lane = 0; lane < LANES; lane++) begin
      if (windows[lane].size() != 0 || descriptors[lane].size() != 0)
        fail($sformatf("lane %0d: %0d released bursts and %0d descriptors left unmatched", lane,
                       windows[lane].size(), descriptors[lane].size()));
      if (open_window[lane].inner + open_window[lane].outer + open_window[lane].decision != 0)
        fail($sformatf("lane %0d: SISO and decision gates open %0d, %0d and %0d cycles after its last burst", lane,
                       open_window[lane].inner, open_window[lane].outer, open_window[lane].decision));
      if (bursts[lane] > 0) begin
        lower[lane][FILTER] += FILTER_TAIL;
        upper[lane][FILTER] = spans[lane] + bursts[lane] * FILTER_SPAN_EXTRA;
      end
      for (int kind = FILTER; kind <= RECORD; kind++)
        if (opened[lane][kind] < lower[lane][kind] || opened[lane][kind] > upper[lane][kind])
          fail($sformatf("%s: open %0d cycles over %0d bursts, bounds %0d to %0d", gate_names[lane_gate[lane][kind]],
                         opened[lane][kind], bursts[lane], lower[lane][kind], upper[lane][kind]));
      if (record_excess[lane] != 0 || record_missing[lane] != 0)
        fail($sformatf("%s: open in %0d cycles without a burst event, closed in %0d with one",
                       gate_names[lane_gate[lane][RECORD]], record_excess[lane], record_missing[lane]));
    end

    if (snapshot_excess != 0)
      fail($sformatf("%s: open in %0d cycles with no first sample in the dispatcher", gate_names[top_gate[SNAPSHOT]],
                     snapshot_excess));
    if (pulses[top_gate[SNAPSHOT]] < bursts_in || pulses[top_gate[SNAPSHOT]] > in_flight_cycles)
      fail($sformatf("%s: open %0d cycles for %0d bursts, bounds %0d to %0d", gate_names[top_gate[SNAPSHOT]],
                     pulses[top_gate[SNAPSHOT]], bursts_in, bursts_in, in_flight_cycles));
    if (pulses[top_gate[SETTINGS]] != writes + commits)
      fail($sformatf("%s: open %0d cycles for %0d writes and %0d commits", gate_names[top_gate[SETTINGS]],
                     pulses[top_gate[SETTINGS]], writes, commits));
    counter_events = bursts_in + bursts_out + bench.count_errors + bench.count_dropped;
    counter_least = bursts_in;
    if (bursts_out > counter_least) counter_least = bursts_out;
    if (bench.count_errors > counter_least) counter_least = bench.count_errors;
    if (bench.count_dropped > counter_least) counter_least = bench.count_dropped;
    if (pulses[top_gate[COUNTER]] < counter_least || pulses[top_gate[COUNTER]] > counter_events)
      fail($sformatf("%s: open %0d cycles for %0d counter events, bounds %0d to %0d", gate_names[top_gate[COUNTER]],
                     pulses[top_gate[COUNTER]], counter_events, counter_least, counter_events));

    for (int lane = 0; lane < LANES; lane++) begin
      string scope;
      scope = $sformatf("lane %0d", lane);
      $display("%s, %0d bursts, no bound", gate_column(scope, LANE, opened[lane][LANE]), bursts[lane]);
      for (int kind = FILTER; kind <= DECISION; kind++)
        $display("%s, %0d bursts, bounds %0d to %0d%s%s", gate_column(scope, gate_kind_t'(kind), opened[lane][kind]),
                 bursts[lane], lower[lane][kind], upper[lane][kind],
                 (kind == OUTER) ? $sformatf(", %0d beyond the schedule", opened[lane][kind] - lower[lane][kind]) : "",
                 idle[lane][kind] ? $sformatf(", %0d while idle", idle[lane][kind]) : "");
    end
    $display("%s, %0d bursts, bounds %0d to %0d, %0d beyond two a burst",
             gate_column("top   ", SNAPSHOT, pulses[top_gate[SNAPSHOT]]), bursts_in, bursts_in, in_flight_cycles,
             pulses[top_gate[SNAPSHOT]] - 2 * bursts_in);
    $display("%s, %0d writes and %0d commits", gate_column("top   ", SETTINGS, pulses[top_gate[SETTINGS]]),
             writes, commits);
    $display("%s, %0d bursts in, %0d out, %0d errors, %0d dropped, bounds %0d to %0d",
             gate_column("top   ", COUNTER, pulses[top_gate[COUNTER]]), bursts_in, bursts_out, bench.count_errors,
             bench.count_dropped, counter_least, counter_events);
    $display("GATES %0d clk cycles", cycles);
    if (failures == 0) $display("GATES PASS");
    else $display("GATES FAIL: %0d failures", failures);
  end

endmodule
