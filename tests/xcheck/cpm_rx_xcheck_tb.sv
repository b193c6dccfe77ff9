// Four-state reset check of cpm_rx: no control output is X or Z once both resets have been applied and released

`timescale 1ns / 1ps

module cpm_rx_xcheck_tb;

  localparam realtime RESET_NS = 80.0;
  localparam int CYCLES = 6000;
  // A revision with another ID gives it as +id=HEX.
  logic [31:0] id_value = 32'h4350_4D03;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [9:0] smp_i = '0;
  logic [9:0] smp_q = '0;
  logic smp_sob = 1'b0;
  logic smp_eob = 1'b0;
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic [31:0] dec_data;
  logic dec_last;
  logic [23:0] dec_desc;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  cpm_rx dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_i(smp_i), .smp_q(smp_q), .smp_sob(smp_sob), .smp_eob(smp_eob),
    .dec_valid(dec_valid), .dec_ready(dec_ready), .dec_data(dec_data), .dec_last(dec_last), .dec_desc(dec_desc),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  // reg_clk starts at an odd phase, so that its edges never meet those of clk.
  always #4.0 clk = ~clk;
  initial begin
    #3.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // Checks
  bit released = 0;
  int x_count = 0;
  int words = 0;
  int last_words = 0;
  int problems = 0;

  function automatic void fail(input string message);
    problems++;
    $error("%s", message);
  endfunction

  function automatic void report_x(input string name, input string value);
    x_count++;
    if (x_count <= 10) fail($sformatf("%s is %s at %0.1f ns", name, value, $realtime));
  endfunction

  always @(negedge clk) if (released) begin
    if ($isunknown(smp_ready)) report_x("smp_ready", $sformatf("%b", smp_ready));
    if ($isunknown(dec_valid)) report_x("dec_valid", $sformatf("%b", dec_valid));
    if ($isunknown(dec_last)) report_x("dec_last", $sformatf("%b", dec_last));
    if ($isunknown(scan_out)) report_x("scan_out", $sformatf("%b", scan_out));
    if (dec_valid === 1'b1 && dec_ready) begin
      words++;
      if (dec_last === 1'b1) last_words++;
    end
  end

  always @(negedge reg_clk) if (released && $isunknown(reg_ack)) report_x("reg_ack", $sformatf("%b", reg_ack));

  // Register port, one four-phase access
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      if (++waited > 100) $fatal(1, "no acknowledge for address %h", address);
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      if (++waited > 200) $fatal(1, "acknowledge stuck high for address %h", address);
    end
  endtask

  // Short burst of 2 * symbols samples, pseudo-random
  task automatic burst(input int symbols);
    logic [31:0] state = 32'h1234_5678;
    for (int sample = 0; sample < 2 * symbols; sample++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      @(negedge clk);
      smp_valid = 1'b1;
      smp_i = state[9:0];
      smp_q = state[25:16];
      smp_sob = sample == 0;
      smp_eob = sample == 2 * symbols - 1;
      do @(posedge clk); while (smp_ready !== 1'b1);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_sob = 1'b0;
    smp_eob = 1'b0;
  endtask

  initial begin
    logic [31:0] read_data;

    // Resets, asserted from the start for their minimum length
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1;

    // Traffic: registers, a commit and one burst, then idle
    void'($value$plusargs("id=%h", id_value));
    access(1'b0, 8'h00, '0, read_data);
    if (read_data !== id_value) fail($sformatf("ID reads %h, not %h", read_data, id_value));
    access(1'b1, 8'h01, 32'h0000_0004, read_data);
    access(1'b0, 8'h01, '0, read_data);
    if (read_data[3:0] !== 4'h4) fail($sformatf("CONTROL reads %h after a write of 4 iterations", read_data));
    access(1'b1, 8'h08, 32'h1, read_data);
    fork
      burst(24);
      begin
        access(1'b0, 8'h09, '0, read_data);
        access(1'b0, 8'h0A, '0, read_data);
      end
    join
    repeat (CYCLES) @(posedge clk);
    access(1'b0, 8'h0B, '0, read_data);
    if (read_data !== 32'd1) fail($sformatf("BURSTS_OUT reads %h, not 1", read_data));
    if (last_words != 1) fail($sformatf("%0d last words seen, not 1", last_words));

    $display("%0d decoded words, %0d X or Z samples on the control outputs", words, x_count);
    if (problems == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL");
    $finish;
  end

endmodule
