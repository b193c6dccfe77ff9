// Register and SRAM activity of a bench run, counted inside the units, as shares of the run's clk cycles

`timescale 1ns/1ps

// One counted condition
// The count is taken at the unit's own clock, so a load only counts where that clock runs.
module activity_row #(
  parameter int    ORDER = 0,
  parameter string UNIT = "",
  parameter string WHAT = ""
) (
  input logic clk,
  input logic hit
);

  int index;

  initial index = activity_cpm_rx_tb.add_row(ORDER, UNIT, WHAT, $sformatf("%m"));

  always @(posedge clk) begin
    if (hit === 1'b1) activity_cpm_rx_tb.cycles[index]++;
  end

endmodule

// Filter
// Every register of the filter holds while no sample or end arrives and no work is in flight.
module activity_filter (
  input logic clk,
  input logic arriving,
  input logic in_flight
);

  activity_row #(10, "filter", "clock runs") u_clock (.clk(clk), .hit(1'b1));
  activity_row #(11, "filter", "registers load") u_load (.clk(clk), .hit(arriving | in_flight));

endmodule

bind laurent_filter activity_filter u_activity (
  .clk       (clk),
  .arriving  (sample_valid | end_valid),
  .in_flight ((queue_count != 4'd0) | flushing | window_valid | (|stage_valid) | write_enable | loaded)
);

// Lane control
// The pass state also gives the open cycles of B0's SISO gates, counted here on A2.
module activity_lane_ctrl (
  input logic clk,
  input logic first_sample,
  input logic end_valid,
  input logic loaded,
  input logic burst_complete,
  input logic inner_passes,
  input logic outer_passes
);

  activity_row #(20, "lane control", "clock runs") u_clock (.clk(clk), .hit(1'b1));
  activity_row #(21, "burst records", "first sample") u_first (.clk(clk), .hit(first_sample));
  activity_row #(22, "burst records", "end") u_end (.clk(clk), .hit(end_valid));
  activity_row #(23, "burst records", "loaded") u_loaded (.clk(clk), .hit(loaded));
  activity_row #(24, "burst records", "burst complete") u_complete (.clk(clk), .hit(burst_complete));
  activity_row #(25, "burst records", "any record loads") u_load (
    .clk (clk),
    .hit (first_sample | end_valid | loaded | burst_complete)
  );
  activity_row #(32, "inner SISO", "decoding, inner pass") u_inner (.clk(clk), .hit(inner_passes));
  activity_row #(42, "outer SISO", "decoding, outer pass") u_outer (.clk(clk), .hit(outer_passes));

endmodule

bind lane_ctrl activity_lane_ctrl u_activity (
  .clk            (clk),
  .first_sample   (first_sample),
  .end_valid      (end_valid),
  .loaded         (loaded),
  .burst_complete (burst_complete),
  .inner_passes   (decoding & ~pass[1]),
  .outer_passes   (decoding & pass[1])
);

// SISOs
// Their pipeline registers have no enable, so they load new values only while a token is in flight.
module activity_siso #(
  parameter int    ORDER = 0,
  parameter string UNIT = ""
) (
  input logic clk,
  input logic in_flight
);

  activity_row #(ORDER, UNIT, "clock runs") u_clock (.clk(clk), .hit(1'b1));
  activity_row #(ORDER + 1, UNIT, "tokens in flight") u_load (.clk(clk), .hit(in_flight));

endmodule

bind inner_siso activity_siso #(30, "inner SISO") u_activity (.clk(clk), .in_flight(tok_valid | (|stage_valid)));
bind outer_siso activity_siso #(40, "outer SISO") u_activity (.clk(clk), .in_flight(tok_valid | (|stage_valid)));

// Decision register
module activity_decision (
  input logic clk,
  input logic shift
);

  activity_row #(50, "decision register", "clock runs") u_clock (.clk(clk), .hit(1'b1));
  activity_row #(51, "decision register", "shifts") u_load (.clk(clk), .hit(shift));

endmodule

bind decision_reg activity_decision u_activity (.clk(clk), .shift(shift));

// Reads used
// A read issued with a token reaches its SISO two cycles later. It is used if that SISO's
// second stage then holds a real step of the pass that asked for it.
module activity_reads #(
  parameter int    ORDER = 0,
  parameter string MEMORY = ""
) (
  input logic clk,
  input logic read,
  input logic consumer
);

  logic [1:0] pending = '0;

  activity_row #(ORDER, MEMORY, "reads issued") u_reads (.clk(clk), .hit(read));
  activity_row #(ORDER + 1, MEMORY, "reads used") u_used (.clk(clk), .hit(pending[1] & consumer));

  always @(posedge clk) pending <= {pending[0], read === 1'b1};

endmodule

module activity_lane (
  input logic clk,
  input logic obs_read,
  input logic metric_read,
  input logic llr_oi_read,
  input logic llr_io_read,
  input logic inner_valid,
  input logic inner_backward,
  input logic inner_zero_prior,
  input logic outer_valid,
  input logic outer_backward,
  input logic outer_skip
);

  activity_reads #(60, "observation buffers") u_obs (.clk(clk), .read(obs_read), .consumer(inner_valid));
  activity_reads #(62, "metric store") u_metric (
    .clk      (clk),
    .read     (metric_read),
    .consumer ((inner_valid & inner_backward) | (outer_valid & outer_backward & ~outer_skip))
  );
  activity_reads #(64, "LLR store, outer to inner") u_llr_oi (
    .clk      (clk),
    .read     (llr_oi_read),
    .consumer (inner_valid & ~inner_zero_prior)
  );
  activity_reads #(66, "LLR store, inner to outer") u_llr_io (
    .clk      (clk),
    .read     (llr_io_read),
    .consumer (outer_valid & ~outer_skip)
  );

endmodule

bind lane activity_lane u_activity (
  .clk              (lane_clk),
  .obs_read         (obs_read),
  .metric_read      (metric_read),
  .llr_oi_read      (llr_oi_read),
  .llr_io_read      (llr_io_read),
  .inner_valid      (u_inner.stage_valid[2]),
  .inner_backward   (u_inner.stage_backward[2]),
  .inner_zero_prior (u_inner.stage_zero_prior[2]),
  .outer_valid      (u_outer.stage_valid[2]),
  .outer_backward   (u_outer.stage_backward[2]),
  .outer_skip       (u_outer.stage_skip[2])
);

// SRAM macros
// A read that repeats the port's previous read address, with no write between, fetches a word
// that the wrapper's capture flops held a cycle before.
module activity_port #(
  parameter int    ORDER = 0,
  parameter string UNIT = ""
) (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic       read,
  input logic [8:0] address
);

  logic [9:0] last_read = '1;
  logic repeated;

  assign repeated = enable & read & ~write & ({1'b0, address} == last_read);

  activity_row #(ORDER, UNIT, "enabled") u_enabled (.clk(clk), .hit(enable));
  activity_row #(ORDER + 1, UNIT, "writes") u_writes (.clk(clk), .hit(enable & write));
  activity_row #(ORDER + 2, UNIT, "reads") u_reads (.clk(clk), .hit(enable & read & ~write));
  activity_row #(ORDER + 3, UNIT, "reads of the previous address") u_repeats (.clk(clk), .hit(repeated));

  always @(posedge clk) begin
    if (enable === 1'b1 && write === 1'b1) last_read <= '1;
    else if (enable === 1'b1 && read === 1'b1) last_read <= {1'b0, address};
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist activity_port #(70, "SRAM, port A") u_activity_a (
  .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address({1'b0, A_ADDR})
);
bind RM_IHPSG13_1P_512x64_c2_bm_bist activity_port #(70, "SRAM, port A") u_activity_a (
  .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR)
);
bind RM_IHPSG13_2P_512x16_c2_bm_bist activity_port #(70, "SRAM, port A") u_activity_a (
  .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR)
);
bind RM_IHPSG13_2P_512x16_c2_bm_bist activity_port #(80, "SRAM, port B") u_activity_b (
  .clk(B_CLK), .enable(B_MEN), .write(B_WEN), .read(B_REN), .address(B_ADDR)
);

// Dispatcher
// The configuration snapshots are the skid buffer's two entries, the stage register and the
// lane register, each with the enable of its own load.
module activity_dispatcher (
  input logic clk,
  input logic skid_first_load,
  input logic skid_second_load,
  input logic stage_load,
  input logic lane_load,
  input logic first_waiting
);

  activity_row #(10, "dispatcher snapshots", "skid entry 0 loads") u_skid_first (.clk(clk), .hit(skid_first_load));
  activity_row #(11, "dispatcher snapshots", "skid entry 1 loads") u_skid_second (.clk(clk), .hit(skid_second_load));
  activity_row #(12, "dispatcher snapshots", "stage snapshot loads") u_stage (.clk(clk), .hit(stage_load));
  activity_row #(13, "dispatcher snapshots", "lane snapshot loads") u_lane (.clk(clk), .hit(lane_load));
  activity_row #(14, "dispatcher snapshots", "any snapshot loads") u_load (
    .clk (clk),
    .hit (skid_first_load | skid_second_load | stage_load | lane_load)
  );
  activity_row #(15, "dispatcher snapshots", "first sample waiting (B0 gate)") u_gate (.clk(clk), .hit(first_waiting));

endmodule

bind dispatcher activity_dispatcher u_activity (
  .clk              (clk),
  .skid_first_load  ((push_port & port_sob & (count_after_pop == 2'd0)) | (pop_skid & skid_sob[1])),
  .skid_second_load (push_port & port_sob & (count_after_pop == 2'd1)),
  .stage_load       (head_start),
  .lane_load        (stage_valid & stage_first),
  .first_waiting    ((port_valid & port_sob) | ((skid_count != 2'd0) & skid_sob[0]) | (skid_count[1] & skid_sob[1])
                     | (stage_valid & stage_first))
);

// Register file
module activity_registers (
  input logic clk,
  input logic in_reset,
  input logic staging_load,
  input logic active_load,
  input logic write,
  input logic count
);

  activity_row #(20, "register file", "staging set loads") u_staging (.clk(clk), .hit(staging_load));
  activity_row #(21, "register file", "active set loads") u_active (.clk(clk), .hit(active_load));
  activity_row #(22, "register file", "write, commit or reset (B0 gate)") u_settings (
    .clk (clk),
    .hit (write | active_load | in_reset)
  );
  activity_row #(30, "counters", "counters count") u_count (.clk(clk), .hit(count));
  activity_row #(31, "counters", "count or reset (B0 gate)") u_counter_gate (.clk(clk), .hit(count | in_reset));

endmodule

bind cfg_regs activity_registers u_activity (
  .clk          (clk),
  .in_reset     (~rst_n),
  .staging_load (write & (acc_addr inside {AddrControl, AddrPermutation, [AddrTaps : AddrTaps + 8'd3]})),
  .active_load  (commit_pending),
  .write        (write),
  .count        (|counter_pulse)
);

// Output unit
module activity_output (
  input logic clk,
  input logic in_flight
);

  activity_row #(40, "output unit", "words in flight") u_load (.clk(clk), .hit(in_flight));

endmodule

bind out_unit activity_output u_activity (
  .clk       (clk),
  .in_flight (sending | retiring | dec_valid | skid_valid | (|lane_out_done) | burst_delivered)
);

// Clock gates
// Open cycles of every gate, counted at clk in functional mode.
module activity_gate (
  input logic CLK,
  input logic GATE,
  input logic SCE
);

  activity_row #(90, "clock gate", "open") u_open (.clk(CLK), .hit(GATE & ~SCE));

endmodule

bind sg13g2_slgcp_1 activity_gate u_activity (.CLK(CLK), .GATE(GATE), .SCE(SCE));

module activity_cpm_rx_tb;

  localparam int MAX_ROWS = 512;

  longint total = 0;
  int rows = 0;
  int order [MAX_ROWS];
  string unit [MAX_ROWS];
  string what [MAX_ROWS];
  string scope [MAX_ROWS];
  longint cycles [MAX_ROWS];

  cpm_rx_tb bench ();

  always @(posedge bench.clk) total++;

  // The scope is the row's instance path less the testbench and the counter's own levels.
  function automatic int add_row(input int row_order, input string row_unit, input string row_what, input string path);
    int cut;
    string place;
    place = path;
    cut = -1;
    for (int k = 0; k + 4 < place.len(); k++) begin
      if (place.substr(k, k + 4) == ".dut.") cut = k + 5;
    end
    if (cut >= 0) place = place.substr(cut, place.len() - 1);
    for (int k = place.len() - 11; k >= 0; k--) begin
      if (place.substr(k, k + 10) == ".u_activity") begin
        place = place.substr(0, k - 1);
        break;
      end
    end
    order[rows] = row_order;
    unit[rows] = row_unit;
    what[rows] = row_what;
    scope[rows] = place;
    cycles[rows] = 0;
    rows++;
    return rows - 1;
  endfunction

  function automatic string lane_of(input string path);
    for (int k = 0; k + 9 < path.len(); k++) begin
      if (path.substr(k, k + 8) == "gen_lane[") return path.substr(k + 9, k + 9);
    end
    return "top";
  endfunction

  // One table line a row, by lane, then by unit, then by instance
  final begin
    int listing [$];
    string keys [MAX_ROWS];
    string rule;
    for (int row = 0; row < rows; row++) begin
      int place;
      keys[row] = $sformatf("%s %03d %s %03d", lane_of(scope[row]), order[row], scope[row], row);
      place = listing.size();
      while (place > 0 && keys[listing[place - 1]] > keys[row]) place--;
      listing.insert(place, row);
    end
    rule = {{4{"="}}, "  ", {26{"="}}, "  ", {44{"="}}, "  ", {32{"="}}, "  ", {8{"="}}, "  ", {6{"="}}};
    $display("ACTIVITY %0d clk cycles", total);
    $display("ACTIVITY ");
    $display("ACTIVITY %s", rule);
    $display("ACTIVITY %-4s  %-26s  %-44s  %-32s  %8s  %6s", "lane", "unit", "instance", "condition", "cycles", "share");
    $display("ACTIVITY %s", rule);
    foreach (listing[position]) begin
      int row;
      row = listing[position];
      $display("ACTIVITY %-4s  %-26s  %-44s  %-32s  %8d  %5.1f%%", lane_of(scope[row]), unit[row], scope[row], what[row],
               cycles[row], 100.0 * cycles[row] / (total > 0 ? total : 1));
    end
    $display("ACTIVITY %s", rule);
  end

endmodule
