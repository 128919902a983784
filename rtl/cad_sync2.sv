// ============================================================================
// cad_sync2.sv  Two-flop synchronizer
// ============================================================================

module cad_sync2 #(
  parameter int   WIDTH       = 1,
  parameter bit   ASYNC_CLEAR = 1'b0,
  parameter logic CLEAR_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic             scan_mode,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  generate
    if (ASYNC_CLEAR) begin : g_async

      // Clear without a clock edge, since the clock can stop in reset; never in shift
      logic clear_active_n;

      assign clear_active_n = clear_n | scan_mode;

      always_ff @(posedge clk or negedge clear_active_n) begin
        if (!clear_active_n) begin
          stage1_q <= {WIDTH{CLEAR_VALUE}};
          stage2_q <= {WIDTH{CLEAR_VALUE}};
        end else begin
          stage1_q <= d;
          stage2_q <= stage1_q;
        end
      end

    end else begin : g_sync

      always_ff @(posedge clk) begin
        if (!clear_n) begin
          stage1_q <= {WIDTH{CLEAR_VALUE}};
          stage2_q <= {WIDTH{CLEAR_VALUE}};
        end else begin
          stage1_q <= d;
          stage2_q <= stage1_q;
        end
      end

    end
  endgenerate

  assign q = stage2_q;

endmodule
