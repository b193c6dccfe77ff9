// Open cycles of B0's clock gates by the decode schedule

package b0_gate_bounds;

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

  // Cycles a pass costs beyond its steps: pipeline depth to pass_done, plus the cycle in
  // which the next pass starts
  localparam int INNER_FORWARD_TURN = 9;
  localparam int INNER_BACKWARD_TURN = 12;
  localparam int OUTER_FORWARD_TURN = 6;
  localparam int OUTER_BACKWARD_TURN = 10;
  localparam int RAW_STEPS = 512;

  // Filter: six zero samples flush the last window, and the window, four stages and the
  // write take eight cycles more. An odd sample count needs a seventh flush cycle.
  localparam int FILTER_FLUSH = 6;
  localparam int FILTER_TAIL = 8;
  localparam int FILTER_SPAN_EXTRA = FILTER_FLUSH + 1 + FILTER_TAIL;

  // The filter may still hold the previous burst's flush when a burst arrives, which delays
  // it by a full flush, so it is closed at the latest this long after the lane's last input.
  localparam int FILTER_DRAIN = 2 * (FILTER_FLUSH + 1) + FILTER_TAIL;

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

  // Least open cycles of one burst of N symbols and I iterations
  function automatic int bound_low(input gate_kind_t kind, input int symbols, input int iterations);
    case (kind)
      FILTER: return 2 * symbols + FILTER_FLUSH;
      RECORD: return 1;
      INNER: return iterations * (2 * symbols + INNER_FORWARD_TURN + INNER_BACKWARD_TURN);
      OUTER: return iterations * (2 * RAW_STEPS + OUTER_FORWARD_TURN + OUTER_BACKWARD_TURN);
      DECISION: return iterations * symbols + alignment_shifts(symbols, iterations);
      default: return 0;
    endcase
  endfunction

  // Most open cycles. An outer backward pass that waits while the lane still holds the previous
  // burst's decisions keeps the outer gate shut, so the wait adds nothing.
  // held stays an argument, so that the summary can show the wait.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int bound_high(input gate_kind_t kind, input int symbols, input int iterations, input int held);
  /* verilator lint_on UNUSEDSIGNAL */
    case (kind)
      RECORD: return 4;
      default: return bound_low(kind, symbols, iterations);
    endcase
  endfunction

endpackage
