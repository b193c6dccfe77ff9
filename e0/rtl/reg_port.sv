// Register port. The shell in reg_clk holds the host's address, direction and write data and
// raises a request level, the core side in clk performs one access per request level and answers
// with an acknowledge level, and both levels cross through two-flop synchronizers. The held
// fields and the core's read data have no functional reset and load only at fixed points of the
// handshake, and the held fields load only for a request that the host has raised anew, so a
// reset of either side can drop an access or repeat it but never alter one.

module reg_port (
  input  logic        reg_clk,
  input  logic        shell_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  // The assertions disable on this reset as well.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        acc_valid,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // Shell
  logic        request_level;
  logic        acknowledge_seen;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        request_taken;
  logic        shell_idle;

  // Core side
  logic        request_seen;
  logic        acknowledge_level;
  logic [31:0] held_rdata;

  // Handshake idle
  // The reset term keeps the held fields frozen while the shell is in reset, because the core
  // may still be finishing an access that it saw just before the reset.
  assign shell_idle = shell_rst_n & ~request_level & ~acknowledge_seen & ~reg_ack;

  // Request taken
  // The flag has no reset, like the held fields: a request that the host still holds across a
  // reset of either side is served again from the fields it loaded, not from the bus as it
  // stands, which the host may change once reg_ack has risen.
  always_ff @(posedge reg_clk) begin
    request_taken <= reg_req & (request_taken | shell_idle);
  end

  // Held request fields
  always_ff @(posedge reg_clk) begin
    if (shell_idle && reg_req && !request_taken) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Shell handshake
  always_ff @(posedge reg_clk or negedge shell_rst_n) begin
    if (!shell_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (shell_idle && reg_req) begin
        request_level <= 1'b1;
      end else if (reg_ack && !reg_req) begin
        request_level <= 1'b0;
      end

      if (request_level && acknowledge_seen && !reg_ack) begin
        reg_ack <= 1'b1;
        reg_rdata <= held_rdata;
      end else if (!request_level && !acknowledge_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (shell_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  // Core access
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign acc_valid = request_seen & ~acknowledge_level;
  assign acc_we = held_we;
  assign acc_addr = held_addr;
  assign acc_wdata = held_wdata;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_level <= 1'b0;
    end else begin
      acknowledge_level <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      held_rdata <= acc_rdata;
    end
  end

  // One access per request level
  access_once : assert property (@(posedge clk) disable iff (!core_rst_n) acc_valid |=> !acc_valid);
  acknowledge_held : assert property (@(posedge clk) disable iff (!core_rst_n)
    acknowledge_level && request_seen |=> acknowledge_level);

endmodule
