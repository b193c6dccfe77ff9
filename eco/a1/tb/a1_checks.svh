// Respin A1 checks of cpm_rx_tb: the decision-changed flag and the run of the A1 cases

// The last word of a burst of several iterations in the flag case is held at the port this
// long, while other bursts are outstanding. That lets its lane finish the final pass of a next
// burst of two iterations and any length.
localparam int LAST_WORD_HOLD = 4000;
localparam longint LONG_WAIT = 3000;

function automatic bit record_flag(input int r, input bit alternative);
  return case_bursts[8*r+7][alternative];
endfunction

// Checked flags by several iterations (first index) and value (second index)
int flags_checked [2][2];
int lane_flag [LANES] = '{default: -1};
longint lane_last_wait [LANES];
int waited_changes = 0;
longint port_wait = 0;

// Descriptor bit 17 against the model, under each configuration the burst may have taken
function automatic void check_changed_flag(input int b, input logic [23:0] descriptor);
  int r, lane;
  bit allowed, several;
  r = burst_record[b];
  lane = int'(descriptor[15:14]);
  several = descriptor[13:10] > 4'd1;
  if ($isunknown(descriptor[17])) begin
    fail($sformatf("%s: descriptor bit 17 is unknown", burst_name(b)));
    return;
  end
  if (r >= 0) begin
    allowed = 0;
    for (int alternative = 0; alternative < 2; alternative++)
      if (burst_allowed[b][alternative] && record_flag(r, 1'(alternative)) == descriptor[17]) allowed = 1;
    if (!allowed)
      fail($sformatf("%s: descriptor bit 17 (decisions changed) is %0d at %0d iterations, the model gives %0d",
                     burst_name(b), descriptor[17], descriptor[13:10], !descriptor[17]));
    flags_checked[several][descriptor[17]]++;
  end
  if (lane < LANES) begin
    if (lane_flag[lane] >= 0 && lane_flag[lane] != int'(descriptor[17]) && lane_last_wait[lane] >= LONG_WAIT)
      waited_changes++;
    lane_flag[lane] = int'(descriptor[17]);
  end
endfunction

// How long the last word of each lane's latest burst waited at the port
initial forever begin
  @(posedge clk);
  if (rst_n !== 1'b1 || dec_valid !== 1'b1) port_wait = 0;
  else if (dec_ready !== 1'b1) port_wait++;
  else begin
    if (dec_last === 1'b1 && int'(dec_desc[15:14]) < LANES) lane_last_wait[dec_desc[15:14]] = port_wait;
    port_wait = 0;
  end
end

// Holds of the last words, judged just after the edge that brings a word to the port
bit hold_last_words = 0;

initial forever begin
  @(posedge clk);
  #1.0;
  if (hold_last_words && ready_mode == READY_ALWAYS && dec_valid === 1'b1 && dec_last === 1'b1
      && dec_desc[13:10] > 4'd1 && pending.size() > 1) begin
    ready_mode = READY_HELD_LOW;
    repeat (LAST_WORD_HOLD) @(posedge clk);
    ready_mode = READY_ALWAYS;
    @(posedge clk);
  end
end

// Start offset at both parities, then the flag with every last word held at the port
task automatic test_a1();
  ready_mode = READY_ALWAYS;
  run_case("a1_start", 1);
  hold_last_words = 1;
  run_case("a1_flags", 1);
  hold_last_words = 0;
  $display("flags checked: %0d and %0d low and high at one iteration, %0d and %0d at several; %0d flag changes in a lane after a long wait",
           flags_checked[0][0], flags_checked[0][1], flags_checked[1][0], flags_checked[1][1], waited_changes);
  if (flags_checked[0][0] == 0) fail("no burst of one iteration was checked");
  if (flags_checked[1][0] == 0 || flags_checked[1][1] == 0) fail("bursts of several iterations did not give both flag values");
  if (waited_changes == 0) fail("no lane changed its flag after its previous burst's last word had waited at the port");
endtask
