// A2 start vector at the outer SISOs' metric store ports, around the A2 testbench

// Outer forward start vector
// Every outer forward pass writes its start vector at address 0, as raw index 0 is always a
// real step. A2 must write 32 on state 0 and zeros elsewhere. Offsets of 48 or 64 decode to
// the same words as 32 on every burst of the bench, so only this check tells them apart.
module outer_start_check (
  input logic        clk,
  input logic        metric_write,
  input logic [8:0]  metric_address,
  input logic [63:0] metric_write_data
);

  int index;
  string siso_name;

  initial begin
    siso_name = $sformatf("%m");
    siso_name = siso_name.substr(0, siso_name.len() - 15);
    index = cpm_rx_a2_start_tb.add_siso(siso_name);
  end

  always @(posedge clk) begin
    if (cpm_rx_a2_start_tb.bench.rst_n === 1'b1 && metric_write === 1'b1 && metric_address === 9'd0) begin
      cpm_rx_a2_start_tb.starts[index]++;
      if (metric_write_data !== cpm_rx_a2_start_tb.expected)
        cpm_rx_a2_start_tb.fail($sformatf("%s writes start vector %h, expected %h", siso_name, metric_write_data,
                                          cpm_rx_a2_start_tb.expected));
    end
  end

endmodule

bind outer_siso outer_start_check u_start_check (
  .clk               (clk),
  .metric_write      (metric_write),
  .metric_address    (metric_address),
  .metric_write_data (metric_write_data)
);

module cpm_rx_a2_start_tb;

  localparam int LANES = 3;

  logic [63:0] expected = 64'h20;
  int failures = 0;
  int sisos = 0;
  string siso_names [LANES];
  int starts [LANES];

  cpm_rx_tb bench ();

  initial begin
    if (!$value$plusargs("start_vector=%h", expected)) expected = 64'h20;
  end

  function automatic void fail(input string message);
    failures++;
    if (failures <= 10) $display("START FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int add_siso(input string name);
    siso_names[sisos] = name;
    starts[sisos] = 0;
    sisos++;
    return sisos - 1;
  endfunction

  // Every lane's checker must be bound and must have seen forward passes.
  final begin
    if (sisos != LANES) fail($sformatf("%0d outer SISOs checked, expected %0d", sisos, LANES));
    for (int k = 0; k < sisos; k++) begin
      $display("START %s: %0d forward passes started with %h", siso_names[k], starts[k], expected);
      if (starts[k] == 0) fail($sformatf("%s started no forward pass", siso_names[k]));
    end
    if (failures == 0) $display("START PASS");
    else $display("START FAIL: %0d failures", failures);
  end

endmodule
