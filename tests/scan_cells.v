// ------------------------------------------------------------------------------
// scan_cells.v    Clock gate models missing from the Liberty cells
// ------------------------------------------------------------------------------

// The latch follows its enable while the clock is low.
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module sky130_fd_sc_hd__dlclkp_1 (input CLK, input GATE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE) if (!CLK) enable_latch = GATE;
  assign GCLK = CLK & enable_latch;
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input CLK, input GATE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE) if (!CLK) enable_latch = GATE;
  assign GCLK = CLK & enable_latch;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input CLK, input GATE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE) if (!CLK) enable_latch = GATE;
  assign GCLK = CLK & enable_latch;
endmodule
