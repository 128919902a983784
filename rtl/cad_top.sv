// ============================================================================
// cad_top.sv  Four ports, hot-segment cache, miss table, registers
// ============================================================================

module cad_top
  import cad_pkg::*;
(
  // ---------------------------------------------------------------------------
  // Lanes, north edge
  // ---------------------------------------------------------------------------
  input  logic         p0_l0_rx_clk,
  input  logic         p0_l0_rx_rst_n,
  input  logic [65:0]  p0_l0_rx_block,
  input  logic         p0_l0_rx_valid,
  input  logic         p0_l1_rx_clk,
  input  logic         p0_l1_rx_rst_n,
  input  logic [65:0]  p0_l1_rx_block,
  input  logic         p0_l1_rx_valid,
  input  logic         p0_l2_rx_clk,
  input  logic         p0_l2_rx_rst_n,
  input  logic [65:0]  p0_l2_rx_block,
  input  logic         p0_l2_rx_valid,
  input  logic         p0_l3_rx_clk,
  input  logic         p0_l3_rx_rst_n,
  input  logic [65:0]  p0_l3_rx_block,
  input  logic         p0_l3_rx_valid,
  input  logic         p1_l0_rx_clk,
  input  logic         p1_l0_rx_rst_n,
  input  logic [65:0]  p1_l0_rx_block,
  input  logic         p1_l0_rx_valid,
  input  logic         p1_l1_rx_clk,
  input  logic         p1_l1_rx_rst_n,
  input  logic [65:0]  p1_l1_rx_block,
  input  logic         p1_l1_rx_valid,
  input  logic         p1_l2_rx_clk,
  input  logic         p1_l2_rx_rst_n,
  input  logic [65:0]  p1_l2_rx_block,
  input  logic         p1_l2_rx_valid,
  input  logic         p1_l3_rx_clk,
  input  logic         p1_l3_rx_rst_n,
  input  logic [65:0]  p1_l3_rx_block,
  input  logic         p1_l3_rx_valid,
  input  logic         p2_l0_rx_clk,
  input  logic         p2_l0_rx_rst_n,
  input  logic [65:0]  p2_l0_rx_block,
  input  logic         p2_l0_rx_valid,
  input  logic         p2_l1_rx_clk,
  input  logic         p2_l1_rx_rst_n,
  input  logic [65:0]  p2_l1_rx_block,
  input  logic         p2_l1_rx_valid,
  input  logic         p2_l2_rx_clk,
  input  logic         p2_l2_rx_rst_n,
  input  logic [65:0]  p2_l2_rx_block,
  input  logic         p2_l2_rx_valid,
  input  logic         p2_l3_rx_clk,
  input  logic         p2_l3_rx_rst_n,
  input  logic [65:0]  p2_l3_rx_block,
  input  logic         p2_l3_rx_valid,
  input  logic         p3_l0_rx_clk,
  input  logic         p3_l0_rx_rst_n,
  input  logic [65:0]  p3_l0_rx_block,
  input  logic         p3_l0_rx_valid,
  input  logic         p3_l1_rx_clk,
  input  logic         p3_l1_rx_rst_n,
  input  logic [65:0]  p3_l1_rx_block,
  input  logic         p3_l1_rx_valid,
  input  logic         p3_l2_rx_clk,
  input  logic         p3_l2_rx_rst_n,
  input  logic [65:0]  p3_l2_rx_block,
  input  logic         p3_l2_rx_valid,
  input  logic         p3_l3_rx_clk,
  input  logic         p3_l3_rx_rst_n,
  input  logic [65:0]  p3_l3_rx_block,
  input  logic         p3_l3_rx_valid,

  // ---------------------------------------------------------------------------
  // Target output, east edge
  // ---------------------------------------------------------------------------
  output logic [127:0] p0_tgt_data,
  output logic [15:0]  p0_tgt_be,
  output logic         p0_tgt_valid,
  input  logic         p0_tgt_ready,
  output logic [127:0] p1_tgt_data,
  output logic [15:0]  p1_tgt_be,
  output logic         p1_tgt_valid,
  input  logic         p1_tgt_ready,
  output logic [127:0] p2_tgt_data,
  output logic [15:0]  p2_tgt_be,
  output logic         p2_tgt_valid,
  input  logic         p2_tgt_ready,
  output logic [127:0] p3_tgt_data,
  output logic [15:0]  p3_tgt_be,
  output logic         p3_tgt_valid,
  input  logic         p3_tgt_ready,

  // ---------------------------------------------------------------------------
  // AXI4 read master, south edge
  // ---------------------------------------------------------------------------
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // ---------------------------------------------------------------------------
  // APB, west edge
  // ---------------------------------------------------------------------------
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // ---------------------------------------------------------------------------
  // Core clock and test, southwest corner
  // ---------------------------------------------------------------------------
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic             core_clk_root;
  logic             apb_clk_root;
  logic             top_rst_n;
  logic [PORTS-1:0] port_rst_n;
  logic             axi_rst_async_n;
  logic             apb_side_rst_n;
  logic             apb_core_rst_n;

  cad_clk_rst u_clk_rst (
    .core_clk        (core_clk),
    .apb_clk         (apb_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .core_clk_root   (core_clk_root),
    .apb_clk_root    (apb_clk_root),
    .top_rst_n       (top_rst_n),
    .port_rst_n      (port_rst_n),
    .axi_rst_async_n (axi_rst_async_n),
    .apb_side_rst_n  (apb_side_rst_n),
    .apb_core_rst_n  (apb_core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0]         port_req_valid;
  logic [PORTS-1:0][35:0]   port_req_addr;
  logic [PORTS-1:0][4:0]    port_req_tag;
  logic [PORTS-1:0]         port_req_credit;
  logic [PORTS-1:0]         port_ret_valid;
  logic [PORTS-1:0][4:0]    port_ret_tag;
  logic [PORTS-1:0][127:0]  port_ret_data;
  logic [PORTS-1:0]         port_ret_err;
  logic [PORTS-1:0][127:0]  port_tgt_data;
  logic [PORTS-1:0][15:0]   port_tgt_be;
  logic [PORTS-1:0]         port_tgt_valid;
  logic [PORTS-1:0]         port_tgt_credit;
  logic [PORTS-1:0]         port_reg_valid;
  logic [PORTS-1:0]         port_reg_write;
  logic [PORTS-1:0][5:0]    port_reg_addr;
  logic [PORTS-1:0][31:0]   port_reg_wdata;
  logic [PORTS-1:0][31:0]   port_reg_rdata;
  logic [PORTS-1:0]         port_reg_ready;

  cad_port u_port0 (
    .l0_rx_clk   (p0_l0_rx_clk),
    .l0_rx_rst_n (p0_l0_rx_rst_n),
    .l0_rx_block (p0_l0_rx_block),
    .l0_rx_valid (p0_l0_rx_valid),
    .l1_rx_clk   (p0_l1_rx_clk),
    .l1_rx_rst_n (p0_l1_rx_rst_n),
    .l1_rx_block (p0_l1_rx_block),
    .l1_rx_valid (p0_l1_rx_valid),
    .l2_rx_clk   (p0_l2_rx_clk),
    .l2_rx_rst_n (p0_l2_rx_rst_n),
    .l2_rx_block (p0_l2_rx_block),
    .l2_rx_valid (p0_l2_rx_valid),
    .l3_rx_clk   (p0_l3_rx_clk),
    .l3_rx_rst_n (p0_l3_rx_rst_n),
    .l3_rx_block (p0_l3_rx_block),
    .l3_rx_valid (p0_l3_rx_valid),
    .core_clk    (core_clk_root),
    .core_rst_n  (port_rst_n[0]),
    .req_valid   (port_req_valid[0]),
    .req_addr    (port_req_addr[0]),
    .req_tag     (port_req_tag[0]),
    .req_credit  (port_req_credit[0]),
    .ret_valid   (port_ret_valid[0]),
    .ret_tag     (port_ret_tag[0]),
    .ret_data    (port_ret_data[0]),
    .ret_err     (port_ret_err[0]),
    .tgt_data    (port_tgt_data[0]),
    .tgt_be      (port_tgt_be[0]),
    .tgt_valid   (port_tgt_valid[0]),
    .tgt_credit  (port_tgt_credit[0]),
    .reg_valid   (port_reg_valid[0]),
    .reg_write   (port_reg_write[0]),
    .reg_addr    (port_reg_addr[0]),
    .reg_wdata   (port_reg_wdata[0]),
    .reg_rdata   (port_reg_rdata[0]),
    .reg_ready   (port_reg_ready[0]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  cad_port u_port1 (
    .l0_rx_clk   (p1_l0_rx_clk),
    .l0_rx_rst_n (p1_l0_rx_rst_n),
    .l0_rx_block (p1_l0_rx_block),
    .l0_rx_valid (p1_l0_rx_valid),
    .l1_rx_clk   (p1_l1_rx_clk),
    .l1_rx_rst_n (p1_l1_rx_rst_n),
    .l1_rx_block (p1_l1_rx_block),
    .l1_rx_valid (p1_l1_rx_valid),
    .l2_rx_clk   (p1_l2_rx_clk),
    .l2_rx_rst_n (p1_l2_rx_rst_n),
    .l2_rx_block (p1_l2_rx_block),
    .l2_rx_valid (p1_l2_rx_valid),
    .l3_rx_clk   (p1_l3_rx_clk),
    .l3_rx_rst_n (p1_l3_rx_rst_n),
    .l3_rx_block (p1_l3_rx_block),
    .l3_rx_valid (p1_l3_rx_valid),
    .core_clk    (core_clk_root),
    .core_rst_n  (port_rst_n[1]),
    .req_valid   (port_req_valid[1]),
    .req_addr    (port_req_addr[1]),
    .req_tag     (port_req_tag[1]),
    .req_credit  (port_req_credit[1]),
    .ret_valid   (port_ret_valid[1]),
    .ret_tag     (port_ret_tag[1]),
    .ret_data    (port_ret_data[1]),
    .ret_err     (port_ret_err[1]),
    .tgt_data    (port_tgt_data[1]),
    .tgt_be      (port_tgt_be[1]),
    .tgt_valid   (port_tgt_valid[1]),
    .tgt_credit  (port_tgt_credit[1]),
    .reg_valid   (port_reg_valid[1]),
    .reg_write   (port_reg_write[1]),
    .reg_addr    (port_reg_addr[1]),
    .reg_wdata   (port_reg_wdata[1]),
    .reg_rdata   (port_reg_rdata[1]),
    .reg_ready   (port_reg_ready[1]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  cad_port u_port2 (
    .l0_rx_clk   (p2_l0_rx_clk),
    .l0_rx_rst_n (p2_l0_rx_rst_n),
    .l0_rx_block (p2_l0_rx_block),
    .l0_rx_valid (p2_l0_rx_valid),
    .l1_rx_clk   (p2_l1_rx_clk),
    .l1_rx_rst_n (p2_l1_rx_rst_n),
    .l1_rx_block (p2_l1_rx_block),
    .l1_rx_valid (p2_l1_rx_valid),
    .l2_rx_clk   (p2_l2_rx_clk),
    .l2_rx_rst_n (p2_l2_rx_rst_n),
    .l2_rx_block (p2_l2_rx_block),
    .l2_rx_valid (p2_l2_rx_valid),
    .l3_rx_clk   (p2_l3_rx_clk),
    .l3_rx_rst_n (p2_l3_rx_rst_n),
    .l3_rx_block (p2_l3_rx_block),
    .l3_rx_valid (p2_l3_rx_valid),
    .core_clk    (core_clk_root),
    .core_rst_n  (port_rst_n[2]),
    .req_valid   (port_req_valid[2]),
    .req_addr    (port_req_addr[2]),
    .req_tag     (port_req_tag[2]),
    .req_credit  (port_req_credit[2]),
    .ret_valid   (port_ret_valid[2]),
    .ret_tag     (port_ret_tag[2]),
    .ret_data    (port_ret_data[2]),
    .ret_err     (port_ret_err[2]),
    .tgt_data    (port_tgt_data[2]),
    .tgt_be      (port_tgt_be[2]),
    .tgt_valid   (port_tgt_valid[2]),
    .tgt_credit  (port_tgt_credit[2]),
    .reg_valid   (port_reg_valid[2]),
    .reg_write   (port_reg_write[2]),
    .reg_addr    (port_reg_addr[2]),
    .reg_wdata   (port_reg_wdata[2]),
    .reg_rdata   (port_reg_rdata[2]),
    .reg_ready   (port_reg_ready[2]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  cad_port u_port3 (
    .l0_rx_clk   (p3_l0_rx_clk),
    .l0_rx_rst_n (p3_l0_rx_rst_n),
    .l0_rx_block (p3_l0_rx_block),
    .l0_rx_valid (p3_l0_rx_valid),
    .l1_rx_clk   (p3_l1_rx_clk),
    .l1_rx_rst_n (p3_l1_rx_rst_n),
    .l1_rx_block (p3_l1_rx_block),
    .l1_rx_valid (p3_l1_rx_valid),
    .l2_rx_clk   (p3_l2_rx_clk),
    .l2_rx_rst_n (p3_l2_rx_rst_n),
    .l2_rx_block (p3_l2_rx_block),
    .l2_rx_valid (p3_l2_rx_valid),
    .l3_rx_clk   (p3_l3_rx_clk),
    .l3_rx_rst_n (p3_l3_rx_rst_n),
    .l3_rx_block (p3_l3_rx_block),
    .l3_rx_valid (p3_l3_rx_valid),
    .core_clk    (core_clk_root),
    .core_rst_n  (port_rst_n[3]),
    .req_valid   (port_req_valid[3]),
    .req_addr    (port_req_addr[3]),
    .req_tag     (port_req_tag[3]),
    .req_credit  (port_req_credit[3]),
    .ret_valid   (port_ret_valid[3]),
    .ret_tag     (port_ret_tag[3]),
    .ret_data    (port_ret_data[3]),
    .ret_err     (port_ret_err[3]),
    .tgt_data    (port_tgt_data[3]),
    .tgt_be      (port_tgt_be[3]),
    .tgt_valid   (port_tgt_valid[3]),
    .tgt_credit  (port_tgt_credit[3]),
    .reg_valid   (port_reg_valid[3]),
    .reg_write   (port_reg_write[3]),
    .reg_addr    (port_reg_addr[3]),
    .reg_wdata   (port_reg_wdata[3]),
    .reg_rdata   (port_reg_rdata[3]),
    .reg_ready   (port_reg_ready[3]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  // ---------------------------------------------------------------------------
  // Cache
  // ---------------------------------------------------------------------------
  logic       inval_start;
  logic       inval_busy;
  logic       hit_event;
  logic       miss_event;
  logic       axi_error_event;
  logic [4:0] miss_entries_used;

  // CACHE-UNITS-BEGIN
  // CACHE-UNITS-END

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  cad_regs u_regs (
    .apb_clk           (apb_clk_root),
    .apb_rst_n         (apb_side_rst_n),
    .core_clk          (core_clk_root),
    .core_rst_n        (top_rst_n),
    .apb_core_rst_n    (apb_core_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .port_reg_valid    (port_reg_valid),
    .port_reg_write    (port_reg_write),
    .port_reg_addr     (port_reg_addr),
    .port_reg_wdata    (port_reg_wdata),
    .port_reg_rdata    (port_reg_rdata),
    .port_reg_ready    (port_reg_ready),
    .inval_start       (inval_start),
    .inval_busy        (inval_busy),
    .hit_event         (hit_event),
    .miss_event        (miss_event),
    .axi_error_event   (axi_error_event),
    .miss_entries_used (miss_entries_used)
  );

  // ---------------------------------------------------------------------------
  // Target output
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0][127:0] tgt_data;
  logic [PORTS-1:0][15:0]  tgt_be;
  logic [PORTS-1:0]        tgt_valid;
  logic [PORTS-1:0]        tgt_ready;

  cad_tgt_out u_tgt_out (
    .clk             (core_clk_root),
    .rst_n           (top_rst_n),
    .port_tgt_data   (port_tgt_data),
    .port_tgt_be     (port_tgt_be),
    .port_tgt_valid  (port_tgt_valid),
    .port_tgt_credit (port_tgt_credit),
    .tgt_data        (tgt_data),
    .tgt_be          (tgt_be),
    .tgt_valid       (tgt_valid),
    .tgt_ready       (tgt_ready)
  );

  assign p0_tgt_data  = tgt_data[0];
  assign p0_tgt_be    = tgt_be[0];
  assign p0_tgt_valid = tgt_valid[0];
  assign tgt_ready[0]  = p0_tgt_ready;
  assign p1_tgt_data  = tgt_data[1];
  assign p1_tgt_be    = tgt_be[1];
  assign p1_tgt_valid = tgt_valid[1];
  assign tgt_ready[1]  = p1_tgt_ready;
  assign p2_tgt_data  = tgt_data[2];
  assign p2_tgt_be    = tgt_be[2];
  assign p2_tgt_valid = tgt_valid[2];
  assign tgt_ready[2]  = p2_tgt_ready;
  assign p3_tgt_data  = tgt_data[3];
  assign p3_tgt_be    = tgt_be[3];
  assign p3_tgt_valid = tgt_valid[3];
  assign tgt_ready[3]  = p3_tgt_ready;

  // ---------------------------------------------------------------------------
  // Scan chains of the top
  // ---------------------------------------------------------------------------
  // Stitched after synthesis; chains 32 to 34 are core, 35 is APB.
  assign scan_out[35:32] = '0;

endmodule
