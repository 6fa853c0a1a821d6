// ----------------------------------------------------------------------------
// clock_gate_model.sv   Kit clock gate for the proofs
// ----------------------------------------------------------------------------

// The latch is open while CLK is low. With SAMPLED_GATE the enable is taken
// at the falling edge instead, which breaks the structural loop through a
// gated register that feeds its own enable. It equals the latch when every
// input changes only with the rising clock, as the proof that defines it
// assumes.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg state = 1'b0;

`ifdef SAMPLED_GATE
  always @(negedge CLK) state <= GATE | SCE;
`else
  always @* if (!CLK) state = GATE | SCE;
`endif

  assign GCLK = CLK & state;

endmodule
