// Clock-gate cells for netlist simulation, which read_liberty leaves out
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  /*verilator tracing_off*/
  reg enable_latch;
  /*verilator tracing_on*/

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch <= GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;

  /*verilator tracing_off*/
  reg enable_latch;
  /*verilator tracing_on*/

  always @(CLK or GATE)
    if (!CLK)
      enable_latch <= GATE;

  assign GCLK = CLK & enable_latch;
endmodule
