// ============================================================================
// cad_port.sv  Port partition: lanes, deskew, parser, ROB, window
// ============================================================================

module cad_port
  import cad_pkg::*;
(
  // ---------------------------------------------------------------------------
  // Lanes, north edge
  // ---------------------------------------------------------------------------
  input  logic         l0_rx_clk,
  input  logic         l0_rx_rst_n,
  input  logic [65:0]  l0_rx_block,
  input  logic         l0_rx_valid,
  input  logic         l1_rx_clk,
  input  logic         l1_rx_rst_n,
  input  logic [65:0]  l1_rx_block,
  input  logic         l1_rx_valid,
  input  logic         l2_rx_clk,
  input  logic         l2_rx_rst_n,
  input  logic [65:0]  l2_rx_block,
  input  logic         l2_rx_valid,
  input  logic         l3_rx_clk,
  input  logic         l3_rx_rst_n,
  input  logic [65:0]  l3_rx_block,
  input  logic         l3_rx_valid,

  // ---------------------------------------------------------------------------
  // Core clock and reset
  // ---------------------------------------------------------------------------
  input  logic         core_clk,
  input  logic         core_rst_n,

  // ---------------------------------------------------------------------------
  // Cache request and return
  // ---------------------------------------------------------------------------
  output logic         req_valid,
  output logic [35:0]  req_addr,
  output logic [4:0]   req_tag,
  input  logic         req_credit,
  input  logic         ret_valid,
  input  logic [4:0]   ret_tag,
  input  logic [127:0] ret_data,
  input  logic         ret_err,

  // ---------------------------------------------------------------------------
  // Target output
  // ---------------------------------------------------------------------------
  output logic [127:0] tgt_data,
  output logic [15:0]  tgt_be,
  output logic         tgt_valid,
  input  logic         tgt_credit,

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ready,

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Lane receive
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]        lane_clk;
  logic [LANES-1:0]        block_valid;
  logic [LANES-1:0][65:0]  block_data;
  logic [LANES-1:0]        block_ready;
  logic [LANES-1:0]        lane_reset;
  logic [LANES-1:0]        lane_overflow;

  cad_clk_mux u_l0_clk_mux (
    .func_clk  (l0_rx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk[0])
  );

  cad_lane_rx u_lane0 (
    .rx_clk      (lane_clk[0]),
    .rx_rst_n    (l0_rx_rst_n),
    .rx_block    (l0_rx_block),
    .rx_valid    (l0_rx_valid),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .block_valid (block_valid[0]),
    .block_data  (block_data[0]),
    .block_ready (block_ready[0]),
    .lane_reset  (lane_reset[0]),
    .overflow    (lane_overflow[0])
  );

  cad_clk_mux u_l1_clk_mux (
    .func_clk  (l1_rx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk[1])
  );

  cad_lane_rx u_lane1 (
    .rx_clk      (lane_clk[1]),
    .rx_rst_n    (l1_rx_rst_n),
    .rx_block    (l1_rx_block),
    .rx_valid    (l1_rx_valid),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .block_valid (block_valid[1]),
    .block_data  (block_data[1]),
    .block_ready (block_ready[1]),
    .lane_reset  (lane_reset[1]),
    .overflow    (lane_overflow[1])
  );

  cad_clk_mux u_l2_clk_mux (
    .func_clk  (l2_rx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk[2])
  );

  cad_lane_rx u_lane2 (
    .rx_clk      (lane_clk[2]),
    .rx_rst_n    (l2_rx_rst_n),
    .rx_block    (l2_rx_block),
    .rx_valid    (l2_rx_valid),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .block_valid (block_valid[2]),
    .block_data  (block_data[2]),
    .block_ready (block_ready[2]),
    .lane_reset  (lane_reset[2]),
    .overflow    (lane_overflow[2])
  );

  cad_clk_mux u_l3_clk_mux (
    .func_clk  (l3_rx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk[3])
  );

  cad_lane_rx u_lane3 (
    .rx_clk      (lane_clk[3]),
    .rx_rst_n    (l3_rx_rst_n),
    .rx_block    (l3_rx_block),
    .rx_valid    (l3_rx_valid),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .block_valid (block_valid[3]),
    .block_data  (block_data[3]),
    .block_ready (block_ready[3]),
    .lane_reset  (lane_reset[3]),
    .overflow    (lane_overflow[3])
  );

  // ---------------------------------------------------------------------------
  // Deskew and gearbox
  // ---------------------------------------------------------------------------
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_half;
  logic         beat_start;
  logic         beat_abort;
  logic         beat_ready;
  logic         aligned;
  logic         block_error;
  logic         align_loss;
  logic         overflow_event;

  cad_deskew u_deskew (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .block_valid    (block_valid),
    .block_data     (block_data),
    .block_ready    (block_ready),
    .lane_reset     (lane_reset),
    .lane_overflow  (lane_overflow),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_half      (beat_half),
    .beat_start     (beat_start),
    .beat_abort     (beat_abort),
    .beat_ready     (beat_ready),
    .aligned        (aligned),
    .block_error    (block_error),
    .align_loss     (align_loss),
    .overflow_event (overflow_event)
  );

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------
  logic       port_enable;
  logic       alloc_valid;
  rob_entry_t alloc_entry;
  logic       alloc_ready;
  logic       in_frame;
  logic       format_error;
  logic       length_error;
  logic       frame_end;
  logic       frame_abort;

  cad_parser u_parser (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_half    (beat_half),
    .beat_start   (beat_start),
    .beat_abort   (beat_abort),
    .beat_ready   (beat_ready),
    .port_enable  (port_enable),
    .alloc_valid  (alloc_valid),
    .alloc_entry  (alloc_entry),
    .alloc_ready  (alloc_ready),
    .in_frame     (in_frame),
    .format_error (format_error),
    .length_error (length_error),
    .frame_end    (frame_end),
    .frame_abort  (frame_abort)
  );

  // ---------------------------------------------------------------------------
  // Reorder buffer
  // ---------------------------------------------------------------------------
  logic       retire_valid;
  rob_entry_t retire_entry;
  logic       retire_ready;
  logic       axi_error;

  cad_rob u_rob (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .alloc_valid  (alloc_valid),
    .alloc_entry  (alloc_entry),
    .alloc_ready  (alloc_ready),
    .req_valid    (req_valid),
    .req_addr     (req_addr),
    .req_tag      (req_tag),
    .req_credit   (req_credit),
    .ret_valid    (ret_valid),
    .ret_tag      (ret_tag),
    .ret_data     (ret_data),
    .ret_err      (ret_err),
    .retire_valid (retire_valid),
    .retire_entry (retire_entry),
    .retire_ready (retire_ready),
    .axi_error    (axi_error)
  );

  // ---------------------------------------------------------------------------
  // Target window and output
  // ---------------------------------------------------------------------------
  logic beat_event;

  cad_window u_window (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .retire_valid (retire_valid),
    .retire_entry (retire_entry),
    .retire_ready (retire_ready),
    .tgt_valid    (tgt_valid),
    .tgt_data     (tgt_data),
    .tgt_be       (tgt_be),
    .tgt_credit   (tgt_credit),
    .beat_event   (beat_event)
  );

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  port_events_t events;

  assign events.block_error  = block_error;
  assign events.align_loss   = align_loss;
  assign events.overflow     = overflow_event;
  assign events.format_error = format_error;
  assign events.length_error = length_error;
  assign events.axi_error    = axi_error;
  assign events.frame_end    = frame_end;
  assign events.frame_abort  = frame_abort;

  cad_port_regs u_regs (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ready   (reg_ready),
    .events      (events),
    .aligned     (aligned),
    .in_frame    (in_frame),
    .beat_event  (beat_event),
    .port_enable (port_enable)
  );

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------
  // Chains are stitched after synthesis; the outputs stand here so that the
  // RTL and the hardened view have the same ports.
  assign scan_out = '0;

endmodule
