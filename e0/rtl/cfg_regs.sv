// Register file. Host writes go to staging registers, and a COMMIT write copies all of them
// to the active set that drives the cfg bus. The copy lands one cycle after the COMMIT access,
// so a first sample that was transferred at the port in the access cycle is still given the
// old set when the dispatcher takes its snapshot a cycle later.

module cfg_regs #(
  parameter int LANES = 3
) (
  input  logic              clk,
  // The assertions disable on this reset as well.
  /* verilator lint_off SYNCASYNCNET */
  input  logic              rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              scan_en,

  input  logic              acc_valid,
  input  logic              acc_we,
  input  logic [7:0]        acc_addr,
  input  logic [31:0]       acc_wdata,
  output logic [31:0]       acc_rdata,

  output logic [154:0]      cfg,

  input  logic [LANES-1:0]  lane_wake,
  input  logic [LANES-1:0]  lane_busy,
  input  logic              burst_open,
  input  logic              burst_started,
  input  logic              burst_error,
  input  logic              sample_dropped,
  input  logic              burst_delivered
);

  localparam logic [7:0] AddrId          = 8'h00;
  localparam logic [7:0] AddrControl     = 8'h01;
  localparam logic [7:0] AddrPermutation = 8'h02;
  localparam logic [7:0] AddrTaps        = 8'h04;
  localparam logic [7:0] AddrCommit      = 8'h08;
  localparam logic [7:0] AddrStatus      = 8'h09;
  localparam logic [7:0] AddrBurstsIn    = 8'h0A;
  localparam logic [7:0] AddrBurstsOut   = 8'h0B;
  localparam logic [7:0] AddrErrors      = 8'h0C;
  localparam logic [7:0] AddrDropped     = 8'h0D;
  localparam logic [7:0] AddrControlAct  = 8'h11;
  localparam logic [7:0] AddrPermAct     = 8'h12;
  localparam logic [7:0] AddrTapsAct     = 8'h14;

  // Identity: 'CPM', the revision field and the lane count. Each revision bit is a tie cell of its own,
  // so that a metal-only respin can change the revision by moving the bit's load to the other tie.
  logic [3:0]  revision;
  logic [31:0] identity;

  sg13g2_tielo u_revision_tie_0 (
    .L_LO (revision[0])
  );

  sg13g2_tielo u_revision_tie_1 (
    .L_LO (revision[1])
  );

  sg13g2_tiehi u_revision_tie_2 (
    .L_HI (revision[2])
  );

  sg13g2_tielo u_revision_tie_3 (
    .L_LO (revision[3])
  );

  assign identity = {24'h43_504D, revision, 4'(LANES)};

  // Staging and active sets. Bit 0 of f1 is always 1 and bit 0 of f2 always 0, so neither is stored.
  logic [3:0]   staged_iterations;
  logic         staged_parity;
  logic [3:0]   staged_shift;
  logic [8:1]   staged_f1;
  logic [8:1]   staged_f2;
  logic [127:0] staged_taps;

  logic [3:0]   active_iterations;
  logic         active_parity;
  logic [3:0]   active_shift;
  logic [8:1]   active_f1;
  logic [8:1]   active_f2;
  logic [127:0] active_taps;

  logic         commit_pending;

  localparam int BurstsIn = 0;
  localparam int BurstsOut = 1;
  localparam int Errors = 2;
  localparam int Dropped = 3;

  logic [3:0][31:0] counter;
  logic [3:0][31:0] counter_next;
  logic [3:0]       counter_pulse;
  logic [3:0][2:0]  low_bytes_full;
  logic [3:0][2:0]  low_bytes_full_next;

  logic         write;

  assign write = acc_valid & acc_we;

  // Register clocks
  // The staging and active sets run only on a write and the cycle after it, the counters only on a count.
  // Both also run while the core reset is held, which the flops' asynchronous reset does not need, but which
  // gives a simulator the clock edges at which it applies the reset values.
  logic settings_clk;
  logic counter_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (write | commit_pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      ((|counter_pulse) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // Host writes
  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_iterations <= 4'd8;
      staged_parity <= 1'b0;
      staged_shift <= 4'd8;
      staged_f1 <= 8'd15;
      staged_f2 <= 8'd32;
      staged_taps <= '0;
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= write & (acc_addr == AddrCommit) & acc_wdata[0];
      if (write) begin
        case (acc_addr)
          AddrControl: begin
            staged_iterations <= (acc_wdata[3:0] == 4'd0) ? 4'd1 : acc_wdata[3:0];
            staged_parity <= acc_wdata[4];
            staged_shift <= acc_wdata[11:8];
          end
          AddrPermutation: begin
            staged_f1 <= acc_wdata[8:1];
            staged_f2 <= acc_wdata[24:17];
          end
          AddrTaps + 8'd0: staged_taps[31:0] <= acc_wdata;
          AddrTaps + 8'd1: staged_taps[63:32] <= acc_wdata;
          AddrTaps + 8'd2: staged_taps[95:64] <= acc_wdata;
          AddrTaps + 8'd3: staged_taps[127:96] <= acc_wdata;
          default: ;
        endcase
      end
    end
  end

  // Commit
  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_iterations <= 4'd8;
      active_parity <= 1'b0;
      active_shift <= 4'd8;
      active_f1 <= 8'd15;
      active_f2 <= 8'd32;
      active_taps <= '0;
    end else if (commit_pending) begin
      active_iterations <= staged_iterations;
      active_parity <= staged_parity;
      active_shift <= staged_shift;
      active_f1 <= staged_f1;
      active_f2 <= staged_f2;
      active_taps <= staged_taps;
    end
  end

  assign cfg = {active_parity, active_iterations, active_f2, 1'b0, active_f1, 1'b1, active_shift, active_taps};

  // Counters
  // Each byte takes its carry from registered flags that say the bytes below it are all ones, so
  // the longest path is one 8-bit increment and not a 32-bit carry chain.
  assign counter_pulse[BurstsIn] = burst_started;
  assign counter_pulse[BurstsOut] = burst_delivered;
  assign counter_pulse[Errors] = burst_error;
  assign counter_pulse[Dropped] = sample_dropped;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      counter_next[index][7:0] = counter[index][7:0] + 8'(counter_pulse[index]);
      for (int part = 1; part < 4; part++) begin
        counter_next[index][8*part +: 8] = counter[index][8*part +: 8]
                                         + 8'(counter_pulse[index] & low_bytes_full[index][part-1]);
      end
      low_bytes_full_next[index][0] = counter_next[index][7:0] == 8'hFF;
      for (int part = 1; part < 3; part++) begin
        low_bytes_full_next[index][part] = low_bytes_full_next[index][part-1]
                                         & (counter_next[index][8*part +: 8] == 8'hFF);
      end
    end
  end

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
      low_bytes_full <= '0;
    end else begin
      counter <= counter_next;
      low_bytes_full <= low_bytes_full_next;
    end
  end

  // Read data
  always_comb begin
    acc_rdata = '0;
    case (acc_addr)
      AddrId: acc_rdata = identity;
      AddrControl: begin
        acc_rdata[3:0] = staged_iterations;
        acc_rdata[4] = staged_parity;
        acc_rdata[11:8] = staged_shift;
      end
      AddrPermutation: begin
        acc_rdata[8:0] = {staged_f1, 1'b1};
        acc_rdata[24:16] = {staged_f2, 1'b0};
      end
      AddrTaps + 8'd0: acc_rdata = staged_taps[31:0];
      AddrTaps + 8'd1: acc_rdata = staged_taps[63:32];
      AddrTaps + 8'd2: acc_rdata = staged_taps[95:64];
      AddrTaps + 8'd3: acc_rdata = staged_taps[127:96];
      AddrStatus: begin
        acc_rdata[LANES-1:0] = lane_wake | lane_busy;
        acc_rdata[16] = burst_open;
      end
      AddrBurstsIn: acc_rdata = counter[BurstsIn];
      AddrBurstsOut: acc_rdata = counter[BurstsOut];
      AddrErrors: acc_rdata = counter[Errors];
      AddrDropped: acc_rdata = counter[Dropped];
      AddrControlAct: begin
        acc_rdata[3:0] = active_iterations;
        acc_rdata[4] = active_parity;
        acc_rdata[11:8] = active_shift;
      end
      AddrPermAct: begin
        acc_rdata[8:0] = {active_f1, 1'b1};
        acc_rdata[24:16] = {active_f2, 1'b0};
      end
      AddrTapsAct + 8'd0: acc_rdata = active_taps[31:0];
      AddrTapsAct + 8'd1: acc_rdata = active_taps[63:32];
      AddrTapsAct + 8'd2: acc_rdata = active_taps[95:64];
      AddrTapsAct + 8'd3: acc_rdata = active_taps[127:96];
      default: ;
    endcase
  end

  // The delayed commit copies the staging set of the cycle after the COMMIT access, which the
  // handshake keeps free of further accesses.
  commit_alone : assert property (@(posedge clk) disable iff (!rst_n) commit_pending |-> !write);

endmodule
