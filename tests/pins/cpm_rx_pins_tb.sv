// The testbench with checkers bound to the lane clock gates and the SRAM macros. Sign-off's
// testbench may not reach inside the design, so these run as a top of their own.

`timescale 1ns/1ps

// Lane clock gate
// In functional mode the gated clock must pulse in exactly the cycles whose enable was high
// when the clock rose, so an idle lane's clock stays low.
module lane_clock_check (
  input logic GCLK,
  input logic GATE,
  input logic CLK
);

  int index;
  string gate_name;
  logic enable_latched;

  initial begin
    gate_name = $sformatf("%m");
    gate_name = gate_name.substr(0, gate_name.len() - 9);
    index = cpm_rx_pins_tb.add_gate(gate_name);
  end

  always @(GATE or CLK) begin
    if (!CLK) enable_latched = GATE;
  end

  always @(posedge CLK) begin
    logic enabled;
    enabled = enable_latched;
    #0.5;
    if (cpm_rx_pins_tb.bench.scan_en === 1'b0 && cpm_rx_pins_tb.bench.test_mode === 1'b0 && !$isunknown(enabled)) begin
      if (!enabled) begin
        cpm_rx_pins_tb.gate_stopped[index]++;
        if (GCLK !== 1'b0) cpm_rx_pins_tb.fail($sformatf("%s: the gated clock pulses while the lane is idle", gate_name));
      end else begin
        cpm_rx_pins_tb.gate_running[index]++;
        if (GCLK !== 1'b1) cpm_rx_pins_tb.fail($sformatf("%s: the gated clock does not pulse while the lane works", gate_name));
      end
    end
  end

endmodule

// SRAM clock pin
// Every rise of a macro's clock pin must come with a rise of clk.
module macro_clock_check (
  input logic pin_clk
);

  int index;
  string pin_name;

  initial begin
    pin_name = $sformatf("%m");
    index = cpm_rx_pins_tb.add_clock_pin();
  end

  always @(posedge pin_clk) begin
    #0.1;
    if (cpm_rx_pins_tb.bench.clk !== 1'b1 || $realtime - 0.1 - cpm_rx_pins_tb.bench.clk_rise_time > 0.001)
      cpm_rx_pins_tb.fail($sformatf("%s rises at %0.1f ns, where clk last rose at %0.1f ns", pin_name, $realtime - 0.1,
                                    cpm_rx_pins_tb.bench.clk_rise_time));
    cpm_rx_pins_tb.pin_rises[index]++;
  end

endmodule

// Metric store after a core reset
// A forward pass writes the metric store only once a whole burst has been loaded, at least
// two samples and the five steps of the pipeline after the lane wakes. So no write may come
// in the first eight cycles of the store's clock after a core reset.
module metric_write_check (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN
);

  localparam int QUIET_CYCLES = 8;

  int index;
  string store_name;
  int edges = -1;

  initial begin
    store_name = $sformatf("%m");
    store_name = store_name.substr(0, store_name.len() - 9);
    index = cpm_rx_pins_tb.add_store(store_name);
  end

  always @(negedge cpm_rx_pins_tb.bench.rst_n) begin
    edges = 0;
    cpm_rx_pins_tb.store_resets[index]++;
  end

  always @(posedge A_CLK) begin
    if (edges >= 0) begin
      edges++;
      if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
        if (cpm_rx_pins_tb.store_first_write[index] < 0 || edges < cpm_rx_pins_tb.store_first_write[index])
          cpm_rx_pins_tb.store_first_write[index] = edges;
        if (edges <= QUIET_CYCLES)
          cpm_rx_pins_tb.fail($sformatf("%s is written at edge %0d of its clock after a core reset", store_name, edges));
        edges = -1;
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 lane_clock_check u_check (.GCLK(GCLK), .GATE(GATE), .CLK(CLK));
bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_clock_check u_clock_check (.pin_clk(A_CLK));
bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_clock_check u_clock_check (.pin_clk(A_CLK));
bind RM_IHPSG13_2P_512x16_c2_bm_bist macro_clock_check u_port_a_check (.pin_clk(A_CLK));
bind RM_IHPSG13_2P_512x16_c2_bm_bist macro_clock_check u_port_b_check (.pin_clk(B_CLK));
bind RM_IHPSG13_1P_512x64_c2_bm_bist metric_write_check u_check (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN));

module cpm_rx_pins_tb;

  localparam int LANES = 3;
  localparam int MAX_CHECKS = 32;

  int failures = 0;
  int gates = 0;
  string gate_names [MAX_CHECKS];
  longint gate_stopped [MAX_CHECKS];
  longint gate_running [MAX_CHECKS];
  int clock_pins = 0;
  longint pin_rises [MAX_CHECKS];
  int stores = 0;
  string store_names [MAX_CHECKS];
  int store_resets [MAX_CHECKS];
  int store_first_write [MAX_CHECKS];

  cpm_rx_tb bench ();

  // A broken gate fails in every idle cycle, so only the first ten failures are printed.
  function automatic void fail(input string message);
    failures++;
    if (failures <= 10) $display("PINS FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int add_gate(input string name);
    gate_names[gates] = name;
    gate_stopped[gates] = 0;
    gate_running[gates] = 0;
    gates++;
    return gates - 1;
  endfunction

  function automatic int add_clock_pin();
    pin_rises[clock_pins] = 0;
    clock_pins++;
    return clock_pins - 1;
  endfunction

  function automatic int add_store(input string name);
    store_names[stores] = name;
    store_resets[stores] = 0;
    store_first_write[stores] = -1;
    stores++;
    return stores - 1;
  endfunction

  // Every checker must be bound, and some lane must have worked and some clock pin risen,
  // or the check has not run. A run may leave a lane unused.
  // A revision with unit gates gives their count as +gates=N.
  final begin
    longint running, rises;
    int expected_gates;
    running = 0;
    rises = 0;
    if (!$value$plusargs("gates=%d", expected_gates)) expected_gates = LANES;
    if (gates != expected_gates || clock_pins != 7 * LANES || stores != LANES)
      fail($sformatf("%0d clock gates, %0d macro clock pins and %0d metric stores checked, expected %0d, %0d and %0d",
                     gates, clock_pins, stores, expected_gates, 7 * LANES, LANES));
    for (int k = 0; k < gates; k++) begin
      $display("PINS %s: %0d cycles stopped while idle, %0d running", gate_names[k], gate_stopped[k], gate_running[k]);
      running += gate_running[k];
    end
    for (int k = 0; k < clock_pins; k++) rises += pin_rises[k];
    if (running == 0 || rises == 0) fail("no lane clock ran, or no macro clock pin rose");
    for (int k = 0; k < stores; k++)
      $display("PINS %s: %0d core resets, first write after a reset at clock edge %0d", store_names[k], store_resets[k],
               store_first_write[k]);
    if (failures == 0) $display("PINS PASS");
    else $display("PINS FAIL: %0d failures", failures);
  end

endmodule
