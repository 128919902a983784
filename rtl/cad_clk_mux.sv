// ============================================================================
// cad_clk_mux.sv  Static clock select between function and scan
// ============================================================================

module cad_clk_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // The select is static within a mode, so a plain mux cell serves
  assign clk_out = scan_mode ? scan_clk : func_clk;

endmodule
