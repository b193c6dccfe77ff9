// Resets of cpm_rx_tb

localparam realtime MIN_RESET_NS = 80.0;

// Everything that had not fully left is lost to a core reset, and the register file starts
// again from its reset values.
function automatic void forget_core_state();
  core_epoch++;
  pending.delete();
  open_burst = -1;
  open_count = 0;
  count_bursts_in = 0;
  count_bursts_out = 0;
  count_errors = 0;
  count_dropped = 0;
  clear_output_state();
  for (int e = 0; e < event_count; e++) if (event_end[e] == OPEN_END) event_end[e] = $realtime;
  void'(add_event(reset_config(), $realtime, $realtime));
  reset_staging_model();
endfunction

// Resets are asserted between clock edges, at an offset drawn in 0.1 ns steps.
task automatic reset_offset();
  #(0.1 * random_range(5, 35));
endtask

task automatic core_reset_pulse(input realtime length);
  rst_n = 1'b0;
  bench_armed = 1;
  forget_core_state();
  #(length);
  rst_n = 1'b1;
  core_release_time = $realtime;
endtask

task automatic register_reset_pulse(input realtime length);
  reg_rst_n = 1'b0;
  bench_armed = 1;
  #(length);
  reg_rst_n = 1'b1;
endtask

task automatic both_reset_pulse(input realtime length);
  rst_n = 1'b0;
  reg_rst_n = 1'b0;
  bench_armed = 1;
  forget_core_state();
  #(length);
  rst_n = 1'b1;
  reg_rst_n = 1'b1;
  core_release_time = $realtime;
endtask

// smp_ready must stay low until the release has passed the synchronizer, and be high from
// the third clk edge after rst_n rises when every lane is free. The check accepts it at the
// third edge or the one after, because "from an edge" reads either way.
task automatic check_ready_after_release(input bit lanes_free);
  int edge_count;
  edge_count = 0;
  forever begin
    @(posedge clk);
    edge_count++;
    if (rst_n !== 1'b1) return;
    if (edge_count <= 2 && smp_ready !== 1'b0) fail($sformatf("smp_ready is high at clk edge %0d after the core reset", edge_count));
    if (smp_ready === 1'b1) break;
    if (edge_count >= 4) begin
      if (lanes_free) fail("smp_ready is still low at the fourth clk edge after the core reset");
      break;
    end
  end
endtask

// First power-up reset, both domains. rst_n starts high so that the assertion is an edge in
// every simulator.
task automatic power_up_reset(input realtime length);
  #2.0;
  both_reset_pulse(length);
  repeat (4) @(posedge clk);
  outputs_defined = 1;
endtask
