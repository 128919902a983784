// ============================================================================
// cad_rst_sync.sv  Reset synchronizer, asynchronous or synchronous assertion
// ============================================================================

module cad_rst_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  generate
    if (ASYNC_ASSERT) begin : g_async

      // Held inactive in shift, so that a shifted zero clears nothing
      logic clear_n;

      assign clear_n = rst_in_n | scan_mode;

      always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
          stage1_q <= 1'b0;
          stage2_q <= 1'b0;
        end else begin
          stage1_q <= 1'b1;
          stage2_q <= stage1_q;
        end
      end

    end else begin : g_sync

      // Assertion also passes two flops, so that it meets running logic on an edge
      always_ff @(posedge clk) begin
        stage1_q <= rst_in_n;
        stage2_q <= stage1_q;
      end

    end
  endgenerate

  assign rst_out_n = stage2_q | scan_mode;

endmodule
