module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg IQ;

  always @(*) if (!CLK) IQ = GATE | SCE;

  assign GCLK = CLK & IQ;
endmodule
