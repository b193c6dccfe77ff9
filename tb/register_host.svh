// Register port host of cpm_rx_tb

typedef enum int {ACCESS_DONE, ACCESS_ABANDONED} access_status_t;

bit port_owned = 0;
bit abandon_on_reset = 0;
int register_accesses = 0;

// The port is taken for a whole sequence, for example the staging writes and the commit of a
// configuration, so that no other sequence can slip a write in between.
task automatic take_port();
  while (port_owned) @(posedge reg_clk);
  port_owned = 1;
endtask

function automatic void give_port();
  port_owned = 0;
endfunction

// Model update once the host knows an access was performed
function automatic void apply_write(input logic [7:0] address, input logic [31:0] data);
  int slot;
  slot = address_slot(address);
  if (slot >= 0) begin
    staging_model[slot] = stored_value(slot, data);
    staging_uncertain[slot] = 0;
  end
endfunction

// Requests to the host process. Callers are serialised by take_port. The handshake and the
// checks live in that one process, so that the simulator builds them once.
typedef enum int {REQUEST_ACCESS, REQUEST_CHECK, REQUEST_CONFIGURATION} request_kind_t;
bit request_valid = 0;
bit request_done = 0;
request_kind_t request_kind = REQUEST_ACCESS;
bit request_write = 0;
logic [7:0] request_address = '0;
logic [31:0] request_data = '0;
logic [31:0] request_expected = '0;
logic [31:0] request_mask = '0;
string request_what = "";
logic [31:0] request_read = '0;
access_status_t request_status = ACCESS_DONE;

task automatic host_request(input request_kind_t kind, input bit write, input logic [7:0] address,
                            input logic [31:0] data, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
  while (request_valid) @(posedge reg_clk);
  request_kind = kind;
  request_write = write;
  request_address = address;
  request_data = data;
  request_expected = expected;
  request_mask = mask;
  request_what = what;
  request_done = 0;
  request_valid = 1;
  wait (request_done);
  request_valid = 0;
endtask

task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output access_status_t status);
  host_request(REQUEST_ACCESS, write, address, data, '0, '0, "");
  read_data = request_read;
  status = request_status;
endtask

task automatic register_write(input logic [7:0] address, input logic [31:0] data);
  host_request(REQUEST_ACCESS, 1'b1, address, data, '0, '0, "");
endtask

task automatic register_read(input logic [7:0] address, output logic [31:0] data);
  host_request(REQUEST_ACCESS, 1'b0, address, '0, '0, '0, "");
  data = request_read;
endtask

// A read compared with a value; mask selects the bits with a meaning.
task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
  host_request(REQUEST_CHECK, 1'b0, address, '0, expected, mask, what);
endtask

// Staging and active registers against the model. A staging register left uncertain by an
// abandoned write may hold either value, and nothing else.
task automatic check_configuration(input string what);
  host_request(REQUEST_CONFIGURATION, 1'b0, '0, '0, '0, '0, what);
endtask

// One four-phase access, driven on the falling reg_clk edge. The host holds the request through a reset unless abandon_on_reset
// is set, in which case it lowers reg_req at the first reg_clk edge inside a register port reset.
task automatic handshake(input bit write, input logic [7:0] address, input logic [31:0] data);
  realtime start;
  int waited, epoch, commit_event;
  bit is_commit;
  @(negedge reg_clk);
  reg_we = write;
  reg_addr = address;
  reg_wdata = data;
  reg_req = 1'b1;
  start = $realtime;
  epoch = core_epoch;
  is_commit = write && address == ADDR_COMMIT && data[0];
  if (is_commit) begin
    commit_event = add_event(staging_config(), start, OPEN_END);
    if (go_on_commit_request >= 0) position_go[go_on_commit_request] = 1;
    go_on_commit_request = -1;
  end
  request_status = ACCESS_DONE;
  request_read = '0;
  register_accesses++;

  // Acknowledge
  waited = 0;
  forever begin
    @(posedge reg_clk);
    if (reg_rst_n !== 1'b1 && abandon_on_reset) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
      request_status = ACCESS_ABANDONED;
      break;
    end
    if (reg_ack === 1'b1) break;
    if (rst_n === 1'b1 && reg_rst_n === 1'b1) waited++;
    if (waited > 100)
      fatal($sformatf("no reg_ack within 100 reg_clk cycles of a %s at 0x%02h", write ? "write" : "read", address));
  end

  if (request_status == ACCESS_ABANDONED) begin
    // Performed once or not at all: a staging write leaves either value. A commit may land
    // until the shell is idle again, and its window stays open after that, because the
    // active set may still be the old one. A read of the active set settles it.
    int slot;
    slot = address_slot(address);
    if (write && slot >= 0) begin
      staging_other[slot] = stored_value(slot, data);
      staging_uncertain[slot] = staging_other[slot] !== staging_model[slot];
    end
    if (is_commit) begin
      while (reg_rst_n !== 1'b1) @(posedge reg_clk);
      repeat (8) @(posedge reg_clk);
    end
    return;
  end

  request_read = reg_rdata;
  if (!write && $isunknown(reg_rdata)) fail($sformatf("reg_rdata is unknown in a read of 0x%02h", address));
  if (write) begin
    if (core_epoch != epoch) begin
      // The core reset cleared the staging registers and the held request was served again.
      if (is_commit) commit_event = add_event(staging_config(), core_release_time, $realtime);
    end else if (is_commit) event_end[commit_event] = $realtime;
    apply_write(address, data);
  end

  // Return to idle; the held fields may change once reg_ack is high. Every other access holds
  // reg_req a cycle longer, so that the return starts at both phases of reg_clk against clk.
  @(negedge reg_clk);
  if (register_accesses % 2 == 0) @(negedge reg_clk);
  reg_req = 1'b0;
  reg_we = random32() % 2;
  reg_addr = 8'(random32());
  reg_wdata = random32();
  waited = 0;
  forever begin
    @(posedge reg_clk);
    if (reg_ack !== 1'b1) break;
    waited++;
    if (waited > 100) fatal($sformatf("reg_ack stays high after an access at 0x%02h", address));
  end
endtask

function automatic void compare_register(input logic [7:0] address, input logic [31:0] value,
                                         input logic [31:0] expected, input logic [31:0] mask, input string what);
  if ((value & mask) !== (expected & mask))
    fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected & mask));
  else if ((value & ~mask) != 0 && address != ADDR_STATUS)
    $display("note: register 0x%02h reads 0x%08h, with bits set outside its fields", address, value);
endfunction

initial forever begin
  wait (request_valid && !request_done);
  case (request_kind)
    REQUEST_ACCESS: handshake(request_write, request_address, request_data);
    REQUEST_CHECK: begin
      handshake(1'b0, request_address, '0);
      if (request_status == ACCESS_DONE) compare_register(request_address, request_read, request_expected, request_mask, request_what);
    end
    default: begin
      config_t active;
      bit known;
      known = active_known(active);
      for (int k = 0; k < 12; k++) begin
        int slot;
        logic [31:0] mask;
        slot = k % 6;
        mask = slot_mask(slot);
        if (k >= 6 && !known) break;
        handshake(1'b0, slot_address(slot) + ((k >= 6) ? 8'h10 : 8'h00), '0);
        if (k >= 6) compare_register(slot_address(slot) + 8'h10, request_read, active[slot], mask, {request_what, ", active copy"});
        else if ((request_read & mask) !== (staging_model[slot] & mask)
                 && !(staging_uncertain[slot] && (request_read & mask) === (staging_other[slot] & mask)))
          fail($sformatf("%s: staging register 0x%02h reads 0x%08h, written 0x%08h%s", request_what, slot_address(slot),
                         request_read, staging_model[slot],
                         staging_uncertain[slot] ? $sformatf(" or 0x%08h", staging_other[slot]) : ""));
        else if (staging_uncertain[slot]) begin
          staging_model[slot] = request_read & mask;
          staging_uncertain[slot] = 0;
        end
      end
    end
  endcase
  request_done = 1;
end

// Stage a configuration and commit it. A core reset on the way ends the sequence.
task automatic commit_config(input config_t value, output realtime commit_start);
  logic [31:0] unused;
  access_status_t status;
  int epoch;
  epoch = core_epoch;
  commit_start = 0.0;
  for (int slot = 0; slot < 6; slot++) begin
    register_write(slot_address(slot), value[slot]);
    if (epoch != core_epoch) return;
  end
  commit_start = $realtime;
  register_access(1'b1, ADDR_COMMIT, 32'h1 | (random32() & 32'hFFFF_FFFE), unused, status);
endtask

// A write held across a reset after reg_ack has risen, with the host already driving another
// address and value while it still holds reg_req, as the handshake allows. The shell must serve
// the held write again from its own fields, never from the bus as it stands. The caller owns
// the port, and no other access is in flight.
task automatic held_write_across_reset(input bit core, input string what);
  logic [31:0] control_written, taps_on_bus;
  int edges;
  control_written = 32'h0000_0305;
  taps_on_bus = 32'h1234_5678;
  if (staging_model[address_slot(ADDR_TAPS0_LO)] === taps_on_bus) register_write(ADDR_TAPS0_LO, ~taps_on_bus);
  if (staging_uncertain[address_slot(ADDR_TAPS0_LO)]) check_staging(address_slot(ADDR_TAPS0_LO), what);

  // Write of CONTROL up to reg_ack
  @(negedge reg_clk);
  reg_we = 1'b1;
  reg_addr = ADDR_CONTROL;
  reg_wdata = control_written;
  reg_req = 1'b1;
  register_accesses++;
  edges = 0;
  do begin
    @(posedge reg_clk);
    edges++;
    if (edges > 100) fatal($sformatf("%s: no reg_ack for the write of CONTROL", what));
  end while (reg_ack !== 1'b1);
  apply_write(ADDR_CONTROL, control_written);

  // Bus changed with reg_req still high, then the reset three reg_clk cycles after reg_ack rose
  @(negedge reg_clk);
  reg_addr = ADDR_TAPS0_LO;
  reg_wdata = taps_on_bus;
  repeat (3) @(posedge reg_clk);
  reset_offset();
  if (core) core_reset_pulse(MIN_RESET_NS);
  else register_reset_pulse(MIN_RESET_NS);

  // The held write served again, at the sixth or seventh reg_clk edge after the release
  edges = 0;
  do begin
    @(posedge reg_clk);
    edges++;
    if (edges > 100) fatal($sformatf("%s: no reg_ack for the held write after the reset", what));
  end while (reg_ack !== 1'b1);
  if (edges < 6 || edges > 7)
    fail($sformatf("%s: reg_ack rises %0d reg_clk edges after the release, expected 6 or 7", what, edges));
  apply_write(ADDR_CONTROL, control_written);
  @(negedge reg_clk);
  reg_req = 1'b0;
  edges = 0;
  do begin
    @(posedge reg_clk);
    edges++;
    if (edges > 100) fatal($sformatf("%s: reg_ack stays high after the held write", what));
  end while (reg_ack === 1'b1);

  check_register(ADDR_CONTROL, stored_value(address_slot(ADDR_CONTROL), control_written),
                 slot_mask(address_slot(ADDR_CONTROL)), what);
  check_register(ADDR_TAPS0_LO, staging_model[address_slot(ADDR_TAPS0_LO)], '1, what);
  check_configuration(what);
endtask
