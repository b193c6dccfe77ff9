// SRAM accesses of E0's lanes against the passes and real tokens of lane control, around the E0 testbench

`timescale 1ns/1ps

package e0_writes_types;

  typedef enum int {
    OBS0_READ,
    OBS1_READ,
    LLR_OI_READ,
    METRIC_WRITE,
    METRIC_READ,
    LLR_IO_WRITE,
    LLR_IO_READ,
    LLR_OI_WRITE,
    NUM_PORTS
  } port_t;

  typedef enum logic [1:0] {
    INNER_FORWARD = 2'd0,
    INNER_BACKWARD = 2'd1,
    OUTER_FORWARD = 2'd2,
    OUTER_BACKWARD = 2'd3
  } pass_kind_t;

  function automatic string pass_name(input pass_kind_t kind);
    case (kind)
      INNER_FORWARD: return "inner forward";
      INNER_BACKWARD: return "inner backward";
      OUTER_FORWARD: return "outer forward";
      default: return "outer backward";
    endcase
  endfunction

  function automatic string port_access(input port_t port);
    case (port)
      METRIC_WRITE, LLR_IO_WRITE, LLR_OI_WRITE: return "write";
      default: return "read";
    endcase
  endfunction

  function automatic int pass_steps(input pass_kind_t kind, input int symbols);
    return kind[1] ? 512 : symbols;
  endfunction

  // The table of the lane access check, one real step at a time
  function automatic int expected_accesses(input pass_kind_t kind, input port_t port, input int buffer,
                                           input int symbols, input bit first_iteration);
    case (port)
      OBS0_READ: return (!kind[1] && buffer == 0) ? symbols : 0;
      OBS1_READ: return (!kind[1] && buffer == 1) ? symbols : 0;
      LLR_OI_READ: return (!kind[1] && !first_iteration) ? symbols : 0;
      METRIC_WRITE: return !kind[0] ? symbols : 0;
      METRIC_READ: return kind[0] ? symbols : 0;
      LLR_IO_WRITE: return kind == INNER_BACKWARD ? symbols : 0;
      LLR_IO_READ: return kind[1] ? symbols : 0;
      LLR_OI_WRITE: return kind == OUTER_BACKWARD ? symbols : 0;
      default: return 0;
    endcase
  endfunction

endpackage

// Lane access check, bound to every lane
//
// Every access at a macro's pins must come from a real token that lane control issued after
// the last core reset, in the cycle that the token's pipeline gives it. In lane clock edges
// after the edge that samples the token, these are:
//
//   inner token   obs read, llr_oi read (from iteration 2) and backward metric read at 0,
//                 forward metric write at 7, backward llr_io write at 10
//   outer token   if not skipped, llr_io read and backward metric read at 0, forward metric
//                 write at 4, backward llr_oi write at 8
//
// The write latencies are those of the SISO pipelines, whose metric write flops take stage 6
// (inner) and stage 3 (outer) and whose extrinsic write flops take stages 9 and 7. A token that
// was in flight at a core reset is lost with it, so it may write nothing afterwards.
//
// We also count each pass against the decode schedule. A burst of N symbols has N steps in
// each inner pass, all real, and 512 raw steps in each outer pass. Exactly N of those are
// real, because f(i) permutes 0 to 511 and the pruning skips the 512 - N raw indices with
// f(i) >= N. Each real step makes one access of every kind that its pass makes. With Z = 0 in
// iteration 1, where the a-priori pairs are forced to zero, and Z = N after it, a pass makes
// these accesses:
//
//   pass            obs read  llr_oi read  metric write  metric read  llr_io write  llr_io read  llr_oi write
//   inner forward   N         Z            N             0            0             0            0
//   inner backward  N         Z            0             N            N             0            0
//   outer forward   0         0            N             0            0             N            0
//   outer backward  0         0            0             N            0             N            N
//
// For N = 512 and I = 8 a burst therefore makes 2NI = 8,192 obs reads, 8,192 metric writes and
// as many reads, 4,096 llr_io writes, 8,192 llr_io reads, 4,096 llr_oi writes and 2N(I - 1) =
// 7,168 llr_oi reads. The workload run, with two such bursts a lane, counts twice that. The
// filter writes ceil(N / 2) words into the buffer that it loads, the last with the loaded report.
module e0_lane_access_check (
  input logic        clk,
  input logic        rst_n,
  input logic        inner_valid,
  input logic        outer_valid,
  input logic        tok_backward,
  input logic        tok_first,
  input logic        tok_skip,
  input logic        tok_zero_prior,
  input logic        decode_buffer,
  input logic        loaded,
  input logic        loaded_buffer,
  input logic [9:0]  loaded_count,
  input logic        release_buffer,
  input logic [23:0] out_desc,
  input logic [1:0]  obs_men,
  input logic [1:0]  obs_wen,
  input logic [1:0]  obs_ren,
  input logic        metric_men,
  input logic        metric_wen,
  input logic        metric_ren,
  input logic        llr_io_a_men,
  input logic        llr_io_a_wen,
  input logic        llr_io_b_men,
  input logic        llr_io_b_ren,
  input logic        llr_oi_a_men,
  input logic        llr_oi_a_wen,
  input logic        llr_oi_b_men,
  input logic        llr_oi_b_ren
);

  import e0_writes_types::*;

  localparam int HORIZON = 16;

  int lane;
  string lane_name;
  string port_macro [NUM_PORTS];

  initial begin
    lane_name = $sformatf("%m");
    lane_name = lane_name.substr(0, lane_name.len() - 16);
    lane = cpm_rx_e0_writes_tb.add_lane(lane_name);
    port_macro[OBS0_READ] = "g_obs[0].u_obs";
    port_macro[OBS1_READ] = "g_obs[1].u_obs";
    port_macro[LLR_OI_READ] = "u_llr_oi";
    port_macro[METRIC_WRITE] = "u_metric";
    port_macro[METRIC_READ] = "u_metric";
    port_macro[LLR_IO_WRITE] = "u_llr_io";
    port_macro[LLR_IO_READ] = "u_llr_io";
    port_macro[LLR_OI_WRITE] = "u_llr_oi";
  end

  // State since the last core reset
  logic [HORIZON-1:0] due [NUM_PORTS];
  int edges = -1;
  int burst_symbols [2] = '{-1, -1};
  int obs_writes [2] = '{0, 0};

  // Open pass
  bit pass_open = 0;
  pass_kind_t pass_kind;
  int pass_number = 0;
  int pass_buffer;
  int pass_tokens;
  int pass_real;
  int pass_accesses [NUM_PORTS];

  // The first failure after each core reset is always printed, so that a fault that shows only
  // after a later reset is not hidden behind the failures of an earlier one.
  int reset_failures = 0;

  function automatic void fail(input string message);
    reset_failures++;
    cpm_rx_e0_writes_tb.fail($sformatf("%s: %s", cpm_rx_e0_writes_tb.lane_names[lane], message), reset_failures == 1);
  endfunction

  function automatic string when();
    return $sformatf("clk cycle %0d (lane clock edge %0d after the core reset)", cpm_rx_e0_writes_tb.bench.cycle_count,
                     edges);
  endfunction

  function automatic void forget();
    foreach (due[p]) due[p] = '0;
    burst_symbols = '{-1, -1};
    obs_writes = '{0, 0};
    pass_open = 0;
    pass_number = 0;
  endfunction

  function automatic void close_pass();
    int symbols, expected;
    if (!pass_open) return;
    pass_open = 0;
    cpm_rx_e0_writes_tb.passes[lane]++;
    symbols = burst_symbols[pass_buffer];
    if (symbols < 0) begin
      fail($sformatf("a %s pass decodes buffer %0d, which has no loaded report", pass_name(pass_kind), pass_buffer));
      return;
    end
    if (pass_tokens != pass_steps(pass_kind, symbols) || pass_real != symbols)
      fail($sformatf("the %s pass of iteration %0d has %0d tokens, %0d of them real, for a burst of %0d symbols",
                     pass_name(pass_kind), iteration(), pass_tokens, pass_real, symbols));
    for (int p = 0; p < NUM_PORTS; p++) begin
      expected = expected_accesses(pass_kind, port_t'(p), pass_buffer, symbols, iteration() == 1);
      cpm_rx_e0_writes_tb.accesses[lane][p] += pass_accesses[p];
      if (pass_accesses[p] != expected)
        fail($sformatf("%s makes %0d %ss in the %s pass of iteration %0d of a burst of %0d symbols, expected %0d",
                       port_macro[p], pass_accesses[p], port_access(port_t'(p)), pass_name(pass_kind), iteration(),
                       symbols, expected));
    end
  endfunction

  function automatic int iteration();
    return (pass_number + 3) / 4;
  endfunction

  function automatic void open_pass(input pass_kind_t kind);
    close_pass();
    pass_number++;
    if (kind != pass_kind_t'((pass_number - 1) % 4))
      fail($sformatf("pass %0d of the burst is %s, expected %s", pass_number, pass_name(kind),
                     pass_name(pass_kind_t'((pass_number - 1) % 4))));
    if (!kind[1] && tok_zero_prior !== 1'(iteration() == 1))
      fail($sformatf("the %s pass of iteration %0d starts with tok_zero_prior %b", pass_name(kind), iteration(),
                     tok_zero_prior));
    pass_open = 1;
    pass_kind = kind;
    pass_buffer = int'(decode_buffer);
    pass_tokens = 0;
    pass_real = 0;
    foreach (pass_accesses[p]) pass_accesses[p] = 0;
  endfunction

  function automatic void expect_access(input port_t port, input int latency);
    if (due[port][latency]) fail($sformatf("two accesses of %s fall due in one cycle", port_macro[port]));
    due[port][latency] = 1'b1;
  endfunction

  // One pin pair: an access is the macro enable with exactly one of its write and read enables.
  function automatic void check_port(input port_t port, input logic men, input logic access_enable);
    bit access;
    if ($isunknown({men, access_enable})) begin
      fail($sformatf("%s has an unknown %s enable at %s", port_macro[port], port_access(port), when()));
      access = 1;
    end else begin
      access = men && access_enable;
      if (access && !due[port][0])
        fail($sformatf("%s makes a %s at %s that no real token asks for", port_macro[port], port_access(port), when()));
    end
    if (!access && due[port][0])
      fail($sformatf("%s makes no %s at %s, where a real token asks for one", port_macro[port], port_access(port),
                     when()));
    if (access && pass_open) pass_accesses[port]++;
  endfunction

  always @(negedge rst_n) begin
    forget();
    edges = 0;
    reset_failures = 0;
    cpm_rx_e0_writes_tb.resets[lane]++;
  end

  always @(posedge clk) begin
    if (edges >= 0) begin
      edges++;

      // Tokens and passes
      if (rst_n !== 1'b1) begin
        forget();
      end else begin
        if (release_buffer === 1'b1) begin
          close_pass();
          if (pass_number != 4 * int'(out_desc[13:10]) || int'(out_desc[9:0]) != burst_symbols[pass_buffer])
            fail($sformatf("the burst released at %s reports %0d symbols and %0d iterations, after %0d passes on %0d symbols",
                           when(), out_desc[9:0], out_desc[13:10], pass_number, burst_symbols[pass_buffer]));
          pass_number = 0;
        end
        if ($isunknown({inner_valid, outer_valid}) || (inner_valid === 1'b1 && outer_valid === 1'b1)) begin
          fail($sformatf("lane control drives inner_valid %b and outer_valid %b at %s", inner_valid, outer_valid, when()));
        end else if (inner_valid === 1'b1 || outer_valid === 1'b1) begin
          if (tok_first === 1'b1) open_pass(pass_kind_t'({outer_valid === 1'b1, tok_backward === 1'b1}));
          if (!pass_open) begin
            fail($sformatf("a token at %s belongs to no pass", when()));
          end else begin
            pass_tokens++;
            if (inner_valid === 1'b1) begin
              pass_real++;
              expect_access(decode_buffer === 1'b1 ? OBS1_READ : OBS0_READ, 0);
              if (iteration() > 1) expect_access(LLR_OI_READ, 0);
              if (tok_backward === 1'b1) begin
                expect_access(METRIC_READ, 0);
                expect_access(LLR_IO_WRITE, 10);
              end else begin
                expect_access(METRIC_WRITE, 7);
              end
            end else if (tok_skip !== 1'b1) begin
              pass_real++;
              expect_access(LLR_IO_READ, 0);
              if (tok_backward === 1'b1) begin
                expect_access(METRIC_READ, 0);
                expect_access(LLR_OI_WRITE, 8);
              end else begin
                expect_access(METRIC_WRITE, 4);
              end
            end
          end
        end
      end

      // Pins
      check_port(OBS0_READ, obs_men[0], obs_ren[0]);
      check_port(OBS1_READ, obs_men[1], obs_ren[1]);
      check_port(METRIC_WRITE, metric_men, metric_wen);
      check_port(METRIC_READ, metric_men, metric_ren);
      check_port(LLR_IO_WRITE, llr_io_a_men, llr_io_a_wen);
      check_port(LLR_IO_READ, llr_io_b_men, llr_io_b_ren);
      check_port(LLR_OI_WRITE, llr_oi_a_men, llr_oi_a_wen);
      check_port(LLR_OI_READ, llr_oi_b_men, llr_oi_b_ren);
      if (metric_men === 1'b1 && metric_wen === 1'b1 && metric_ren === 1'b1)
        fail($sformatf("u_metric has both its write and read enables at %s", when()));
      foreach (due[p]) due[p] = due[p] >> 1;

      // Filter writes
      for (int b = 0; b < 2; b++) begin
        if ($isunknown({obs_men[b], obs_wen[b]})) begin
          fail($sformatf("g_obs[%0d].u_obs has an unknown write enable at %s", b, when()));
        end else if (obs_men[b] && obs_wen[b]) begin
          obs_writes[b]++;
          cpm_rx_e0_writes_tb.obs_writes[lane]++;
          if (pass_open && pass_buffer == b)
            fail($sformatf("g_obs[%0d].u_obs is written at %s while a pass decodes it", b, when()));
        end
      end
      if (rst_n === 1'b1 && loaded === 1'b1) begin
        if (obs_writes[loaded_buffer] != (int'(loaded_count) + 1) / 2)
          fail($sformatf("g_obs[%0d].u_obs took %0d writes for a burst of %0d symbols", loaded_buffer,
                         obs_writes[loaded_buffer], loaded_count));
        burst_symbols[loaded_buffer] = int'(loaded_count);
        obs_writes[loaded_buffer] = 0;
      end
    end
  end

endmodule

bind lane e0_lane_access_check u_access_check (
  .clk            (lane_clk),
  .rst_n          (rst_n),
  .inner_valid    (inner_valid),
  .outer_valid    (outer_valid),
  .tok_backward   (tok_backward),
  .tok_first      (tok_first),
  .tok_skip       (tok_skip),
  .tok_zero_prior (tok_zero_prior),
  .decode_buffer  (decode_buffer),
  .loaded         (loaded),
  .loaded_buffer  (loaded_buffer),
  .loaded_count   (loaded_count),
  .release_buffer (release_buffer),
  .out_desc       (out_desc),
  .obs_men        ({g_obs[1].u_obs.u_macro.A_MEN, g_obs[0].u_obs.u_macro.A_MEN}),
  .obs_wen        ({g_obs[1].u_obs.u_macro.A_WEN, g_obs[0].u_obs.u_macro.A_WEN}),
  .obs_ren        ({g_obs[1].u_obs.u_macro.A_REN, g_obs[0].u_obs.u_macro.A_REN}),
  .metric_men     (u_metric.u_macro.A_MEN),
  .metric_wen     (u_metric.u_macro.A_WEN),
  .metric_ren     (u_metric.u_macro.A_REN),
  .llr_io_a_men   (u_llr_io.u_macro.A_MEN),
  .llr_io_a_wen   (u_llr_io.u_macro.A_WEN),
  .llr_io_b_men   (u_llr_io.u_macro.B_MEN),
  .llr_io_b_ren   (u_llr_io.u_macro.B_REN),
  .llr_oi_a_men   (u_llr_oi.u_macro.A_MEN),
  .llr_oi_a_wen   (u_llr_oi.u_macro.A_WEN),
  .llr_oi_b_men   (u_llr_oi.u_macro.B_MEN),
  .llr_oi_b_ren   (u_llr_oi.u_macro.B_REN)
);

// Inner SISO tokens, bound to every inner SISO
// The proof of the inner SISO's pass_done takes the lane's rule that tok_last comes only with
// tok_valid while the inner clock runs. We check that rule at every edge of that clock.
module e0_inner_token_check (
  input logic clk,
  input logic rst_n,
  input logic tok_valid,
  input logic tok_last
);

  string siso_name;

  initial begin
    siso_name = $sformatf("%m");
    siso_name = siso_name.substr(0, siso_name.len() - 15);
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && cpm_rx_e0_writes_tb.bench.scan_en === 1'b0) begin
      cpm_rx_e0_writes_tb.token_edges++;
      if ($isunknown({tok_valid, tok_last}) || (tok_last && !tok_valid))
        cpm_rx_e0_writes_tb.fail($sformatf("%s takes tok_last %b with tok_valid %b at clk cycle %0d",
                                           cpm_rx_e0_writes_tb.design_path(siso_name), tok_last, tok_valid,
                                           cpm_rx_e0_writes_tb.bench.cycle_count));
    end
  end

endmodule

bind inner_siso e0_inner_token_check u_token_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .tok_valid (tok_valid),
  .tok_last  (tok_last)
);

module cpm_rx_e0_writes_tb;

  import e0_writes_types::*;

  localparam int LANES = 3;

  cpm_rx_tb bench ();

  int failures = 0;
  int lanes = 0;
  string lane_names [LANES + 1];
  int resets [LANES + 1];
  int passes [LANES + 1];
  longint obs_writes [LANES + 1];
  longint accesses [LANES + 1][NUM_PORTS];
  longint token_edges = 0;

  // A stale pipeline fails in many cycles, so only the first ten failures are printed, and the
  // first of each lane after each core reset.
  function automatic void fail(input string message, input bit first_after_reset = 0);
    failures++;
    if (failures <= 10 || first_after_reset) $display("WRITES FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic string design_path(input string path);
    string top;
    top = "cpm_rx_e0_writes_tb.bench.dut.";
    if (path.len() > top.len() && path.substr(0, top.len() - 1) == top) return path.substr(top.len(), path.len() - 1);
    return path;
  endfunction

  function automatic int add_lane(input string path);
    if (lanes >= LANES) begin
      fail($sformatf("%s is one lane more than %0d", path, LANES));
      return LANES;
    end
    lane_names[lanes] = design_path(path);
    resets[lanes] = 0;
    passes[lanes] = 0;
    obs_writes[lanes] = 0;
    foreach (accesses[lanes][p]) accesses[lanes][p] = 0;
    lanes++;
    return lanes - 1;
  endfunction

  // Every lane must be checked, and some pass must have been counted, or the check has not run.
  final begin
    int total;
    total = 0;
    if (lanes != LANES) fail($sformatf("%0d lanes checked, expected %0d", lanes, LANES));
    for (int k = 0; k < lanes; k++) begin
      $display("WRITES %s: %0d core resets, %0d passes, %0d obs writes, obs reads %0d and %0d, metric %0d writes and %0d reads, llr_io %0d and %0d, llr_oi %0d and %0d",
               lane_names[k], resets[k], passes[k], obs_writes[k], accesses[k][OBS0_READ], accesses[k][OBS1_READ],
               accesses[k][METRIC_WRITE], accesses[k][METRIC_READ], accesses[k][LLR_IO_WRITE], accesses[k][LLR_IO_READ],
               accesses[k][LLR_OI_WRITE], accesses[k][LLR_OI_READ]);
      total += passes[k];
    end
    $display("WRITES inner SISO tokens: %0d clock edges out of reset", token_edges);
    if (total == 0 || token_edges == 0) fail("no pass was counted, or no inner SISO clock edge");
    if (failures == 0) $display("WRITES PASS");
    else $display("WRITES FAIL: %0d failures", failures);
  end

endmodule
