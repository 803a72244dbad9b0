// Simulation models of the kit cells that the RTL instantiates

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_dlygate4sd3_1 (
  input  logic A,
  output logic X
);
  assign X = A;
endmodule

module sg13g2_buf_4 (
  input  logic A,
  output logic X
);
  assign X = A;
endmodule

module sg13g2_dllrq_1 (
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B,
  output logic Q
);
  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end
endmodule

module sg13g2_dlygate4sd2_1 (
  input  logic A,
  output logic X
);
  assign X = A;
endmodule
