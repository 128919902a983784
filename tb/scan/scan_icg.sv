// ============================================================================
// scan_icg.sv  Clock gate model for netlist simulation
// ============================================================================

// The cell models come from the kit's Liberty, which gives no function for a
// clock gate, so the gate is modelled here: a latch open while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
