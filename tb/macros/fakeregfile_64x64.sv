// ============================================================================
// fakeregfile_64x64.sv  Simulation model of the 64x64 1R1W register file
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // ---------------------------------------------------------------------------
  // Write port, mask bit 1 writes the bit
  // ---------------------------------------------------------------------------
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // ---------------------------------------------------------------------------
  // Read port, data held until the next read
  // ---------------------------------------------------------------------------
  // A write to the read address on the same edge leaves the read data
  // undefined. The check uses the write controls present at the read edge,
  // which is exact when both clocks come from one source.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
