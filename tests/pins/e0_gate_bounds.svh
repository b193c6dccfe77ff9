// Open cycles of E0's clock gates by the decode schedule, equal to C0's while E0 keeps C0's turnaround

package e0_gate_bounds;

  typedef enum int {
    LANE,
    FILTER,
    RECORD,
    INNER,
    OUTER,
    DECISION,
    SNAPSHOT,
    SETTINGS,
    COUNTER
  } gate_kind_t;

  localparam int NUM_KINDS = 9;

  // Pass turnarounds
  // A pass of M steps keeps its SISO gate open for M + TURN cycles. Its last token runs down the
  // pipeline to the stage of the pass's last write, which raises pass_done, and the handover follows.
  localparam int PASS_HANDOVER = 2;        // pass_done flop in the SISO, then the pending flop in lane_ctrl
  localparam int INNER_FORWARD_DONE = 7;   // inner_siso: metric write registered from stage 6, pass_done from stage 7
  localparam int INNER_BACKWARD_DONE = 10; // inner_siso: extrinsic write registered from stage 9, pass_done from stage 10
  localparam int OUTER_FORWARD_DONE = 4;   // outer_siso: metric write registered from stage 3, pass_done from stage 4
  localparam int OUTER_BACKWARD_DONE = 8;  // outer_siso: extrinsic write and decision from stage 7, pass_done from stage 8

  localparam int INNER_FORWARD_TURN = INNER_FORWARD_DONE + PASS_HANDOVER;
  localparam int INNER_BACKWARD_TURN = INNER_BACKWARD_DONE + PASS_HANDOVER;
  localparam int OUTER_FORWARD_TURN = OUTER_FORWARD_DONE + PASS_HANDOVER;
  localparam int OUTER_BACKWARD_TURN = OUTER_BACKWARD_DONE + PASS_HANDOVER;
  localparam int RAW_STEPS = 512;

  // Filter
  localparam int FILTER_QUEUE = 1;  // an input is pushed into the queue a cycle before it is popped
  localparam int FILTER_FLUSH = 6;  // zeros after an even count: symbol N - 1's window spans samples 2N - 2 to 2N + 5
  localparam int FILTER_TAIL = 7;   // both pulses' products, stages 1 to 3 behind pulse 1, the write and the loaded report

  // A burst that arrives during the previous burst's flush waits in the queue until that flush
  // has ended, which is FILTER_TAIL cycles before the previous loaded report.
  function automatic int filter_backlog(input longint previous_loaded, input longint first);
    longint wait_cycles;
    wait_cycles = previous_loaded - FILTER_TAIL - first;
    return (wait_cycles > 0) ? int'(wait_cycles) : 0;
  endfunction

  // Cycles from a burst's end to its loaded report, without a backlog
  function automatic int filter_drain(input int samples);
    return FILTER_QUEUE + FILTER_FLUSH + samples % 2 + FILTER_TAIL;
  endfunction

  // Record events of a burst: first sample, end, loaded report and burst complete
  localparam int RECORD_EVENTS = 4;

  // Snapshot: a first sample that goes straight from the port register to the stage register
  // opens the gate in those two cycles and reaches its lane a cycle later.
  localparam int SNAPSHOT_DIRECT = 2;

  function automatic bit kind_of_instance(input string name, output gate_kind_t kind);
    case (name)
      "u_clock_gate": kind = LANE;
      "u_filter_gate": kind = FILTER;
      "u_record_gate": kind = RECORD;
      "u_inner_gate": kind = INNER;
      "u_outer_gate": kind = OUTER;
      "u_decision_gate": kind = DECISION;
      "u_snapshot_gate": kind = SNAPSHOT;
      "u_settings_gate": kind = SETTINGS;
      "u_counter_gate": kind = COUNTER;
      default: return 0;
    endcase
    return 1;
  endfunction

  function automatic bit kind_in_lane(input gate_kind_t kind);
    return kind <= DECISION;
  endfunction

  function automatic string kind_name(input gate_kind_t kind);
    case (kind)
      LANE: return "lane";
      FILTER: return "filter";
      RECORD: return "record";
      INNER: return "inner";
      OUTER: return "outer";
      DECISION: return "decision";
      SNAPSHOT: return "snapshot";
      SETTINGS: return "settings";
      default: return "counter";
    endcase
  endfunction

  function automatic int alignment_shifts(input int symbols, input int iterations);
    return (iterations > 1) ? RAW_STEPS - symbols : 0;
  endfunction

  // Open cycles of the decoding gates for one burst of N symbols and I iterations. An outer
  // backward pass that waits for the output unit or the alignment keeps its gate shut, so the
  // counts do not depend on output stalls.
  function automatic int decode_cycles(input gate_kind_t kind, input int symbols, input int iterations);
    case (kind)
      INNER: return iterations * (2 * symbols + INNER_FORWARD_TURN + INNER_BACKWARD_TURN);
      OUTER: return iterations * (2 * RAW_STEPS + OUTER_FORWARD_TURN + OUTER_BACKWARD_TURN);
      DECISION: return iterations * symbols + alignment_shifts(symbols, iterations);
      default: return 0;
    endcase
  endfunction

endpackage
