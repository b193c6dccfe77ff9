// cpm_rx top: resets, register port, register file, dispatcher, lanes and output unit

module cpm_rx #(
  parameter int LANES = 3,
  // Inner state that the start offset favours, 0 to 7, fixed by the respin's wiring
  parameter int START_STATE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic        smp_sob,
  input  logic        smp_eob,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_last,
  output logic [23:0] dec_desc,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The scan chains are stitched into these ports after placement.
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int LaneBits = (LANES > 1) ? $clog2(LANES) : 1;

  // Resets
  // The assertions in the units disable on the synchronized core reset.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic shell_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The shell also resets with the core, so that an access in flight is never left half done.
  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n & rst_n),
    .test_mode (test_mode),
    .rst_n_out (shell_rst_n)
  );

  // Register port and register file
  logic        acc_valid;
  logic        acc_we;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .shell_rst_n (shell_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .acc_valid   (acc_valid),
    .acc_we      (acc_we),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (acc_rdata)
  );

  logic [154:0]     cfg;
  logic [LANES-1:0] lane_wake;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_holding;
  logic             burst_open;
  logic             burst_started;
  logic             burst_error;
  logic             sample_dropped;
  logic             burst_delivered;

  cfg_regs #(.LANES(LANES)) u_cfg (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .acc_valid       (acc_valid),
    .acc_we          (acc_we),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .cfg             (cfg),
    .lane_wake       (lane_wake),
    .lane_busy       (lane_busy | lane_holding),
    .burst_open      (burst_open),
    .burst_started   (burst_started),
    .burst_error     (burst_error),
    .sample_dropped  (sample_dropped),
    .burst_delivered (burst_delivered)
  );

  // Dispatcher
  logic [LANES-1:0]    lane_sample_valid;
  logic                lane_first;
  logic [9:0]          lane_i;
  logic [9:0]          lane_q;
  logic [154:0]        lane_cfg;
  logic [5:0]          lane_seq;
  logic [LANES-1:0]    lane_end;
  logic                lane_end_error;
  logic [LANES-1:0]    lane_release;
  logic                order_valid;
  logic [LaneBits-1:0] order_lane;
  logic                order_pop;

  dispatcher #(.LANES(LANES), .LANE_BITS(LaneBits)) u_dispatcher (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .smp_valid         (smp_valid),
    .smp_ready         (smp_ready),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .smp_sob           (smp_sob),
    .smp_eob           (smp_eob),
    .cfg               (cfg),
    .lane_wake         (lane_wake),
    .lane_sample_valid (lane_sample_valid),
    .lane_first        (lane_first),
    .lane_i            (lane_i),
    .lane_q            (lane_q),
    .lane_cfg          (lane_cfg),
    .lane_seq          (lane_seq),
    .lane_end          (lane_end),
    .lane_end_error    (lane_end_error),
    .lane_release      (lane_release),
    .order_valid       (order_valid),
    .order_lane        (order_lane),
    .order_pop         (order_pop),
    .burst_open        (burst_open),
    .burst_started     (burst_started),
    .burst_error       (burst_error),
    .sample_dropped    (sample_dropped)
  );

  // Lanes
  logic [LANES-1:0]       lane_out_ready;
  logic [LANES-1:0][23:0] lane_out_desc;
  logic [LANES-1:0][31:0] lane_out_word;
  logic [LANES-1:0]       lane_out_done;
  logic [3:0]             out_index;

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : gen_lane
    lane #(.LANE_ID(lane_index), .START_STATE(START_STATE)) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .wake           (lane_wake[lane_index]),
      .smp_valid      (lane_sample_valid[lane_index]),
      .smp_first      (lane_first),
      .smp_i          (lane_i),
      .smp_q          (lane_q),
      .smp_cfg        (lane_cfg),
      .smp_seq        (lane_seq),
      .end_valid      (lane_end[lane_index]),
      .end_error      (lane_end_error),
      .release_buffer (lane_release[lane_index]),
      .out_ready      (lane_out_ready[lane_index]),
      .out_desc       (lane_out_desc[lane_index]),
      .out_index      (out_index),
      .out_word       (lane_out_word[lane_index]),
      .out_done       (lane_out_done[lane_index]),
      .busy           (lane_busy[lane_index])
    );
  end

  // Output
  out_unit #(.LANES(LANES), .LANE_BITS(LaneBits)) u_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .order_valid     (order_valid),
    .order_lane      (order_lane),
    .order_pop       (order_pop),
    .lane_out_ready  (lane_out_ready),
    .lane_out_desc   (lane_out_desc),
    .lane_out_word   (lane_out_word),
    .out_index       (out_index),
    .lane_out_done   (lane_out_done),
    .lane_holding    (lane_holding),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_last        (dec_last),
    .dec_desc        (dec_desc),
    .burst_delivered (burst_delivered)
  );

  assign scan_out = '0;

endmodule
