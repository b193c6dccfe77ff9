// Behavioural models of the kit cells that the RTL instantiates, for simulation only

/* verilator lint_off DECLFILENAME */
// One file holds every kit cell model, so its name matches none of them.

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_a21o_1 (
  output logic X,
  input  logic A1,
  input  logic A2,
  input  logic B1
);

  assign X = (A1 & A2) | B1;

endmodule

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule

module sg13g2_tiehi (
  output logic L_HI
);

  assign L_HI = 1'b1;

endmodule

/* verilator lint_on DECLFILENAME */
