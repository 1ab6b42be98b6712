// Clock gate cell model for the mutant proofs
// Yosys can't read the kit's model of this cell, which is built on a UDP latch, so the proofs take this one with
// the same function: a latch that follows GATE or SCE while CLK is low, and GCLK as CLK and the latch.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
