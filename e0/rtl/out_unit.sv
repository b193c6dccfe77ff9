// Output unit. It takes bursts in the order of the dispatcher's order FIFO, waits for the head
// burst's lane to hold its decisions, and reads the words one a cycle through the lane's word
// select. Words pass through an output register and one skid entry, so the word fetch never
// sees dec_ready and every port output comes straight from a flop.

module out_unit #(
  parameter int LANES = 3,
  parameter int LANE_BITS = 2
) (
  input  logic                   clk,
  // The assertions disable on this reset as well.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                   order_valid,
  input  logic [LANE_BITS-1:0]   order_lane,
  output logic                   order_pop,

  input  logic [LANES-1:0]       lane_out_ready,
  input  logic [LANES-1:0][23:0] lane_out_desc,
  input  logic [LANES-1:0][31:0] lane_out_word,
  output logic [3:0]             out_index,
  output logic [LANES-1:0]       lane_out_done,
  output logic [LANES-1:0]       lane_holding,

  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [31:0]            dec_data,
  output logic                   dec_last,
  output logic [23:0]            dec_desc,

  output logic                   burst_delivered
);

  // Word fetch
  logic                 sending;
  logic                 retiring;
  logic [LANE_BITS-1:0] current_lane;
  logic [3:0]           word_index;
  logic [3:0]           last_index;
  logic [8:0]           head_count;
  logic                 head_ready;
  logic                 fetch_start;
  logic                 fetch_take;
  logic                 fetch_last;
  logic [31:0]          fetch_word;
  logic [23:0]          fetch_desc;

  // Skid entry
  logic                 skid_valid;
  logic [31:0]          skid_data;
  logic                 skid_last;
  logic [23:0]          skid_desc;
  logic                 output_free;

  // Lane selects, written out so that a lane number beyond LANES selects nothing
  always_comb begin
    head_count = '0;
    head_ready = 1'b0;
    fetch_word = '0;
    fetch_desc = '0;
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      if (order_lane == LANE_BITS'(lane_index)) begin
        head_count = lane_out_desc[lane_index][8:0];
        head_ready = lane_out_ready[lane_index];
      end
      if (current_lane == LANE_BITS'(lane_index)) begin
        fetch_word = lane_out_word[lane_index];
        fetch_desc = lane_out_desc[lane_index];
      end
    end
  end

  assign fetch_start = ~sending & ~retiring & order_valid & head_ready;
  assign fetch_take = sending & ~skid_valid;
  assign fetch_last = word_index == last_index;
  assign out_index = word_index;
  assign order_pop = retiring;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      retiring <= 1'b0;
      current_lane <= '0;
      word_index <= '0;
      last_index <= '0;
      lane_out_done <= '0;
    end else begin
      retiring <= fetch_take & fetch_last;
      lane_out_done <= '0;
      if (fetch_start) begin
        sending <= 1'b1;
        current_lane <= order_lane;
        word_index <= '0;
        last_index <= head_count[8:5] - 4'(head_count[4:0] == 5'd0);
      end else if (fetch_take) begin
        if (fetch_last) begin
          sending <= 1'b0;
          lane_out_done[current_lane] <= 1'b1;
        end else begin
          word_index <= word_index + 4'd1;
        end
      end
    end
  end

  // Output register and skid entry
  assign output_free = ~dec_valid | dec_ready;

  // Port registers are reset so that the port never shows an unknown value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data <= '0;
      dec_last <= 1'b0;
      dec_desc <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (output_free) begin
          dec_valid <= 1'b1;
          dec_data <= skid_data;
          dec_last <= skid_last;
          dec_desc <= skid_desc;
          skid_valid <= 1'b0;
        end
      end else if (fetch_take) begin
        if (output_free) begin
          dec_valid <= 1'b1;
          dec_data <= fetch_word;
          dec_last <= fetch_last;
          dec_desc <= fetch_desc;
        end else begin
          skid_valid <= 1'b1;
        end
      end else if (output_free) begin
        dec_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_take && !output_free) begin
      skid_data <= fetch_word;
      skid_last <= fetch_last;
      skid_desc <= fetch_desc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_delivered <= 1'b0;
    end else begin
      burst_delivered <= dec_valid & dec_ready & dec_last;
    end
  end

  // Lanes with words still inside the unit, for the status register
  always_comb begin
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      lane_holding[lane_index] = (dec_valid & (dec_desc[15:14] == 2'(lane_index)))
                               | (skid_valid & (skid_desc[15:14] == 2'(lane_index)));
    end
  end

  // The lane drops out_ready on the edge that takes out_done, before the next fetch can start.
  ready_cleared : assert property (@(posedge clk) disable iff (!rst_n)
    retiring |=> !lane_out_ready[current_lane]);

endmodule
