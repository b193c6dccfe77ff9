// Random numbers, failures, case files and the register model of cpm_rx_tb

// Random numbers
// The bench keeps its own generator so that a seed gives the same stimulus in every simulator.
int unsigned random_state = 32'h2545_f491;

function automatic int unsigned random32();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

function automatic int random_range(input int low, input int high);
  if (high <= low) return low;
  return low + int'(random32() % (high - low + 1));
endfunction

function automatic bit random_chance(input int percent);
  return int'(random32() % 100) < percent;
endfunction

// Failures
int failures = 0;
string test_name = "";

function automatic void fail(input string message);
  failures++;
  $display("BENCH FAIL: %s at %0.1f ns (cycle %0d): %s", test_name, $realtime, cycle_count, message);
  if (failures >= 10) begin
    $display("BENCH FAIL: %s stopped after %0d failures", test_name, failures);
    $finish;
  end
endfunction

function automatic void fatal(input string message);
  $display("BENCH FAIL: %s at %0.1f ns (cycle %0d): %s", test_name, $realtime, cycle_count, message);
  $finish;
endfunction

// Core resets seen so far; every driver gives up when it changes.
int core_epoch = 0;
realtime core_release_time = 0.0;

// Positions in the list of records being driven (a record may be driven more than once)
localparam int MAX_POSITIONS = 16384;
bit position_started [MAX_POSITIONS];
bit position_go [MAX_POSITIONS];
int go_on_commit_request = -1;

// Case files
localparam int MAX_SAMPLES = 1 << 18;
localparam int MAX_RECORDS = 4096;
localparam int MAX_CONFIGS = 256;
localparam logic [31:0] NO_ALTERNATIVE = 32'hFFFF_FFFF;

logic [31:0] case_info [0:3];
logic [31:0] case_configs [0:8*MAX_CONFIGS-1];
logic [31:0] case_samples [0:MAX_SAMPLES-1];
logic [31:0] case_bursts [0:8*MAX_RECORDS-1];
logic [31:0] case_expect [0:32*MAX_RECORDS-1];
int record_count = 0;
int config_count = 0;
int sample_count = 0;

function automatic int record_first(input int r);      return int'(case_bursts[8*r]);     endfunction
function automatic int record_lines(input int r);      return int'(case_bursts[8*r+1]);   endfunction
function automatic int record_config(input int r);     return int'(case_bursts[8*r+2]);   endfunction
function automatic int record_symbols(input int r);    return int'(case_bursts[8*r+3]);   endfunction
function automatic bit record_error(input int r);      return case_bursts[8*r+4][0];      endfunction
function automatic bit record_has_alternative(input int r); return case_bursts[8*r+5] != NO_ALTERNATIVE; endfunction
function automatic int record_alternative(input int r); return int'(case_bursts[8*r+5]);  endfunction
function automatic int record_words(input int r);      return int'(case_bursts[8*r+6]);   endfunction
function automatic logic [31:0] record_expected(input int r, input bit alternative, input int w);
  return case_expect[32*r + (alternative ? 16 : 0) + w];
endfunction
function automatic bit record_starts_burst(input int r);
  return record_lines(r) > 0 && case_samples[record_first(r)][20];
endfunction

task automatic require_file(input string path);
  int handle;
  handle = $fopen(path, "r");
  if (handle == 0) fatal($sformatf("cannot open %s", path));
  $fclose(handle);
endtask

task automatic load_case(input string directory);
  string path;
  path = {directory, "/info.hex"};
  require_file(path);
  $readmemh(path, case_info);
  record_count = int'(case_info[0]);
  config_count = int'(case_info[1]);
  sample_count = int'(case_info[2]);
  if (record_count > MAX_RECORDS || config_count > MAX_CONFIGS || sample_count > MAX_SAMPLES || config_count < 1)
    fatal($sformatf("%s: %0d records, %0d configs, %0d sample lines do not fit the bench",
                    directory, record_count, config_count, sample_count));
  path = {directory, "/configs.hex"};
  require_file(path);
  $readmemh(path, case_configs, 0, 8*config_count-1);
  path = {directory, "/samples.hex"};
  require_file(path);
  $readmemh(path, case_samples, 0, sample_count-1);
  path = {directory, "/bursts.hex"};
  require_file(path);
  $readmemh(path, case_bursts, 0, 8*record_count-1);
  path = {directory, "/expect.hex"};
  require_file(path);
  $readmemh(path, case_expect, 0, 32*record_count-1);

  // Consistency of the records
  for (int r = 0; r < record_count; r++) begin
    int n;
    n = record_symbols(r);
    if (record_first(r) + record_lines(r) > sample_count || record_config(r) >= config_count
        || (record_has_alternative(r) && record_alternative(r) >= config_count)
        || n > 512 || record_words(r) != (n + 31) / 32 || (n > 0) != record_starts_burst(r))
      fatal($sformatf("%s: record %0d is inconsistent", directory, r));
  end
  $display("case %s: %0d records, %0d configs, %0d sample lines", directory, record_count, config_count, sample_count);
endtask

// Register map
localparam logic [7:0] ADDR_ID = 8'h00;
localparam logic [7:0] ADDR_CONTROL = 8'h01;
localparam logic [7:0] ADDR_PERMUTATION = 8'h02;
localparam logic [7:0] ADDR_TAPS0_LO = 8'h04;
localparam logic [7:0] ADDR_COMMIT = 8'h08;
localparam logic [7:0] ADDR_STATUS = 8'h09;
localparam logic [7:0] ADDR_BURSTS_IN = 8'h0A;
localparam logic [7:0] ADDR_BURSTS_OUT = 8'h0B;
localparam logic [7:0] ADDR_ERRORS = 8'h0C;
localparam logic [7:0] ADDR_DROPPED = 8'h0D;
localparam logic [31:0] ID_VALUE = 32'h4350_4D03;

// Configuration slots follow configs.hex: TAPS0_LO, TAPS0_HI, TAPS1_LO, TAPS1_HI, CONTROL, PERMUTATION.
typedef logic [31:0] config_t [6];

function automatic logic [7:0] slot_address(input int slot);
  return (slot < 4) ? ADDR_TAPS0_LO + 8'(slot) : (slot == 4) ? ADDR_CONTROL : ADDR_PERMUTATION;
endfunction

function automatic int address_slot(input logic [7:0] address);
  if (address >= 8'h04 && address <= 8'h07) return int'(address - 8'h04);
  if (address == ADDR_CONTROL) return 4;
  if (address == ADDR_PERMUTATION) return 5;
  return -1;
endfunction

// Value that a register holds after a write of value: forced bits applied, unused bits read as zero.
function automatic logic [31:0] stored_value(input int slot, input logic [31:0] value);
  if (slot == 4) return {20'b0, value[11:8], 3'b0, value[4], (value[3:0] == 4'd0) ? 4'd1 : value[3:0]};
  if (slot == 5) return {7'b0, value[24:17], 1'b0, 7'b0, value[8:1], 1'b1};
  return value;
endfunction

// Bits with a meaning. The interface description does not say what the others read, so
// readback checks compare these bits alone and report any other bit that reads as one.
function automatic logic [31:0] slot_mask(input int slot);
  if (slot == 4) return 32'h0000_0F1F;
  if (slot == 5) return 32'h01FF_01FF;
  return 32'hFFFF_FFFF;
endfunction

function automatic config_t reset_config();
  config_t value;
  value = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0000_0808, 32'h0040_001F};
  return value;
endfunction

function automatic config_t case_config(input int index);
  config_t value;
  for (int slot = 0; slot < 6; slot++) value[slot] = stored_value(slot, case_configs[8*index + slot]);
  return value;
endfunction

function automatic bit same_config(input config_t a, input config_t b);
  for (int slot = 0; slot < 6; slot++) if (a[slot] !== b[slot]) return 0;
  return 1;
endfunction

function automatic int config_iterations(input config_t value);
  return int'(value[4][3:0]);
endfunction

// Active configuration history
// Each commit is kept with the window in which it may take effect in the core: from the
// rising reg_req to the rising reg_ack seen by the host. A core reset is a commit of the reset
// values with an empty window. A burst may take any commit whose window holds its first sample.
localparam int MAX_EVENTS = 8192;
localparam realtime OPEN_END = 1.0e15;
logic [31:0] event_value [MAX_EVENTS][6];
realtime event_start [MAX_EVENTS];
realtime event_end [MAX_EVENTS];
int event_count = 0;

function automatic int add_event(input config_t value, input realtime start, input realtime finish);
  if (event_count >= MAX_EVENTS) fatal("commit history is full");
  for (int slot = 0; slot < 6; slot++) event_value[event_count][slot] = value[slot];
  event_start[event_count] = start;
  event_end[event_count] = finish;
  event_count++;
  return event_count - 1;
endfunction

function automatic config_t event_config(input int index);
  config_t value;
  for (int slot = 0; slot < 6; slot++) value[slot] = event_value[index][slot];
  return value;
endfunction

// Commits that a first sample transferred at time t may have taken, newest first.
function automatic void possible_events(input realtime t, output int list [$]);
  list.delete();
  for (int e = event_count - 1; e >= 0; e--) begin
    if (event_start[e] > t) continue;
    list.push_back(e);
    if (event_end[e] < t) break;
  end
endfunction

// The active configuration now, if the bench knows it for certain.
function automatic bit active_known(output config_t value);
  int list [$];
  possible_events($realtime, list);
  if (list.size() != 1) return 0;
  value = event_config(list[0]);
  return 1;
endfunction

// Staging model
logic [31:0] staging_model [6];
logic [31:0] staging_other [6];
bit staging_uncertain [6];

function automatic void reset_staging_model();
  config_t value;
  value = reset_config();
  for (int slot = 0; slot < 6; slot++) begin
    staging_model[slot] = value[slot];
    staging_other[slot] = value[slot];
    staging_uncertain[slot] = 0;
  end
endfunction

function automatic config_t staging_config();
  config_t value;
  for (int slot = 0; slot < 6; slot++) value[slot] = staging_model[slot];
  return value;
endfunction
