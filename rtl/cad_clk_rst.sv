// ============================================================================
// cad_clk_rst.sv  Root clock muxes, reset synchronizers and pipeline
// ============================================================================

module cad_clk_rst
  import cad_pkg::*;
(
  input  logic             core_clk,
  input  logic             apb_clk,
  input  logic             scan_clk,
  input  logic             scan_mode,
  input  logic             core_rst_n,
  input  logic             apb_rst_n,
  output logic             core_clk_root,
  output logic             apb_clk_root,
  output logic             top_rst_n,
  output logic [PORTS-1:0] port_rst_n,
  output logic             axi_rst_async_n,
  output logic             apb_side_rst_n,
  output logic             apb_core_rst_n
);

  localparam int PIPE_STAGES = 2;

  // ---------------------------------------------------------------------------
  // Clock roots
  // ---------------------------------------------------------------------------
  cad_clk_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_root)
  );

  cad_clk_mux u_apb_clk_mux (
    .func_clk  (apb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clk_root)
  );

  // ---------------------------------------------------------------------------
  // Core reset synchronizer
  // ---------------------------------------------------------------------------
  logic core_sync_n;

  cad_rst_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Core reset pipeline
  // ---------------------------------------------------------------------------
  // Every destination has its own chain of equal depth, so that each chain can
  // be placed near its unit and the whole core domain leaves reset together.
  // Chain PORTS is the top's own. The keep stops synthesis from merging the
  // identical chains.
  logic [PORTS:0] pipe_out_n;

  // The chains clear from the pin as the synchronizer does, so that no unit
  // leaves a random power-up state with its reset seemingly released.
  logic pipe_clear_n;

  assign pipe_clear_n = core_rst_n | scan_mode;

  for (genvar dest = 0; dest <= PORTS; dest++) begin : g_pipe
    logic [PIPE_STAGES-1:0] stage_q;

    (* keep *)
    always_ff @(posedge core_clk_root or negedge pipe_clear_n) begin
      if (!pipe_clear_n) begin
        stage_q <= '0;
      end else begin
        stage_q <= {stage_q[PIPE_STAGES-2:0], core_sync_n};
      end
    end

    assign pipe_out_n[dest] = stage_q[PIPE_STAGES-1] | scan_mode;
  end

  assign port_rst_n = pipe_out_n[PORTS-1:0];
  assign top_rst_n  = pipe_out_n[PORTS];

  // ---------------------------------------------------------------------------
  // AXI reset
  // ---------------------------------------------------------------------------
  // These flops clear straight from the pin, so that AXI valid and ready fall
  // without a clock edge. They follow the synchronizer with the pipeline depth,
  // so the release meets the miss table leaving reset in the same cycle.
  logic                   axi_clear_n;
  logic [PIPE_STAGES-1:0] axi_pipe_q;

  assign axi_clear_n = core_rst_n | scan_mode;

  always_ff @(posedge core_clk_root or negedge axi_clear_n) begin
    if (!axi_clear_n) begin
      axi_pipe_q <= '0;
    end else begin
      axi_pipe_q <= {axi_pipe_q[PIPE_STAGES-2:0], core_sync_n};
    end
  end

  assign axi_rst_async_n = axi_pipe_q[PIPE_STAGES-1] | scan_mode;

  // ---------------------------------------------------------------------------
  // APB resets
  // ---------------------------------------------------------------------------
  cad_rst_sync u_apb_rst_sync (
    .clk       (apb_clk_root),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_side_rst_n)
  );

  // The core side of the register handshake takes the APB reset alone. A core
  // reset must not clear it, because the APB side would then read the dropped
  // acknowledge as the end of its access.
  cad_rst_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_apb_core_rst_sync (
    .clk       (core_clk_root),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_core_rst_n)
  );

endmodule
