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
  logic [3:0] hit_event;
  logic       miss_event;
  logic       axi_error_event;
  logic [4:0] miss_entries_used;

  // CACHE-UNITS-BEGIN
  logic [3:0]         issue_valid;
  logic [3:0]         issue_lookup;
  logic [3:0]         issue_follow;
  logic [3:0]         issue_replay;
  logic [3:0][35:0]   issue_addr;
  logic [3:0][4:0]    issue_tag;
  logic [3:0]         issue_way;
  logic [3:0]         issue_err;
  logic               tag_busy;

  logic [3:0]         hit_valid;
  logic [3:0]         hit_hit;
  logic [3:0]         hit_lookup;
  logic [3:0]         hit_follow;
  logic [3:0]         reuse_valid;
  logic [3:0][33:0]   reuse_line;
  logic [3:0]         reuse_way;
  logic [3:0]         hit_replay;
  logic [3:0][35:0]   hit_addr;
  logic [3:0][4:0]    hit_tag;
  logic [3:0]         hit_way;
  logic [3:0]         hit_err;
  logic [3:0]         hit_port_event;

  logic [1:0]         miss_valid;
  logic [1:0][1:0]    miss_port;
  logic [1:0][35:0]   miss_addr;
  logic [1:0][4:0]    miss_tag;
  logic [1:0][1:0]    miss_way_valid;
  logic [1:0]         miss_victim;
  logic [3:0]         miss_accept;
  logic [1:0]         reject_valid;
  logic [1:0][1:0]    reject_port;
  logic               alloc_valid;
  logic [7:0]         alloc_set;
  logic               alloc_way;

  logic [15:0]        fill_valid;
  logic [15:0][7:0]   fill_set;
  logic [15:0]        fill_way;
  logic               tagw_valid;
  logic [7:0]         tagw_set;
  logic               tagw_way;
  logic [25:0]        tagw_tag;
  logic               tagw_install;

  logic               fill_head_valid;
  logic [2:0]         fill_head_bank;
  logic [7:0]         fill_head_row;
  logic [127:0]       fill_head_data;
  logic               fill_write;
  logic               fill_block_valid;
  logic [2:0]         fill_block_bank;

  logic               replay_valid;
  logic [1:0]         replay_port;
  logic [35:0]        replay_addr;
  logic [4:0]         replay_tag;
  logic               replay_way;
  logic               replay_err;
  logic               replay_accept;

  logic [7:0]         bank_valid;
  logic [7:0][1:0]    bank_port;
  logic [7:0][4:0]    bank_tag;
  logic [7:0]         bank_err;
  logic [7:0][127:0]  bank_read;

  // The event counter takes one hit per cycle
  assign hit_event = hit_port_event;

  cad_req_xbar u_req_xbar (
    .clk              (core_clk_root),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .req_valid        (port_req_valid),
    .req_addr         (port_req_addr),
    .req_tag          (port_req_tag),
    .req_credit       (port_req_credit),
    .tag_busy         (tag_busy),
    .inval_start      (inval_start),
    .inval_busy       (inval_busy),
    .issue_valid      (issue_valid),
    .issue_lookup     (issue_lookup),
    .issue_follow     (issue_follow),
    .issue_replay     (issue_replay),
    .issue_addr       (issue_addr),
    .issue_tag        (issue_tag),
    .issue_way        (issue_way),
    .issue_err        (issue_err),
    .hit_valid        (hit_valid),
    .hit_hit          (hit_hit),
    .hit_lookup       (hit_lookup),
    .hit_follow       (hit_follow),
    .hit_tag          (hit_tag),
    .hit_replay       (hit_replay),
    .hit_addr         (hit_addr),
    .hit_way          (hit_way),
    .miss_accept      (miss_accept),
    .reject_valid     (reject_valid),
    .reject_port      (reject_port),
    .alloc_valid      (alloc_valid),
    .alloc_set        (alloc_set),
    .alloc_way        (alloc_way),
    .tagw_valid       (tagw_valid),
    .tagw_set         (tagw_set),
    .fill_block_valid (fill_block_valid),
    .fill_block_bank  (fill_block_bank),
    .replay_valid     (replay_valid),
    .replay_port      (replay_port),
    .replay_addr      (replay_addr),
    .replay_tag       (replay_tag),
    .replay_way       (replay_way),
    .replay_err       (replay_err),
    .replay_accept    (replay_accept),
    .reuse_valid      (reuse_valid),
    .reuse_line       (reuse_line),
    .reuse_way        (reuse_way),
    .ret_valid        (port_ret_valid),
    .ret_tag          (port_ret_tag)
  );

  cad_tags u_tags (
    .clk            (core_clk_root),
    .rst_n          (top_rst_n),
    .issue_valid    (issue_valid),
    .issue_lookup   (issue_lookup),
    .issue_follow   (issue_follow),
    .issue_replay   (issue_replay),
    .issue_addr     (issue_addr),
    .issue_tag      (issue_tag),
    .issue_way      (issue_way),
    .issue_err      (issue_err),
    .tag_busy       (tag_busy),
    .inval_start    (inval_start),
    .inval_busy     (inval_busy),
    .tagw_valid     (tagw_valid),
    .tagw_set       (tagw_set),
    .tagw_way       (tagw_way),
    .tagw_tag       (tagw_tag),
    .tagw_install   (tagw_install),
    .fill_valid     (fill_valid),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .reuse_valid    (reuse_valid),
    .reuse_line     (reuse_line),
    .reuse_way      (reuse_way),
    .alloc_valid    (alloc_valid),
    .alloc_set      (alloc_set),
    .alloc_way      (alloc_way),
    .hit_valid      (hit_valid),
    .hit_hit        (hit_hit),
    .hit_lookup     (hit_lookup),
    .hit_follow     (hit_follow),
    .hit_replay     (hit_replay),
    .hit_addr       (hit_addr),
    .hit_tag        (hit_tag),
    .hit_way        (hit_way),
    .hit_err        (hit_err),
    .miss_valid     (miss_valid),
    .miss_port      (miss_port),
    .miss_addr      (miss_addr),
    .miss_tag       (miss_tag),
    .miss_way_valid (miss_way_valid),
    .miss_victim    (miss_victim),
    .hit_event      (hit_port_event)
  );

  cad_banks u_banks (
    .clk        (core_clk_root),
    .rst_n      (top_rst_n),
    .hit_valid  (hit_valid),
    .hit_hit    (hit_hit),
    .hit_addr   (hit_addr),
    .hit_tag    (hit_tag),
    .hit_way    (hit_way),
    .hit_err    (hit_err),
    .fill_valid (fill_head_valid),
    .fill_bank  (fill_head_bank),
    .fill_row   (fill_head_row),
    .fill_data  (fill_head_data),
    .fill_write (fill_write),
    .bank_valid (bank_valid),
    .bank_port  (bank_port),
    .bank_tag   (bank_tag),
    .bank_err   (bank_err),
    .bank_read  (bank_read)
  );

  cad_ret_xbar u_ret_xbar (
    .clk        (core_clk_root),
    .rst_n      (top_rst_n),
    .bank_valid (bank_valid),
    .bank_port  (bank_port),
    .bank_tag   (bank_tag),
    .bank_err   (bank_err),
    .bank_read  (bank_read),
    .ret_valid  (port_ret_valid),
    .ret_tag    (port_ret_tag),
    .ret_data   (port_ret_data),
    .ret_err    (port_ret_err)
  );

  cad_miss u_miss (
    .clk               (core_clk_root),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .axi_rst_async_n   (axi_rst_async_n),
    .miss_valid        (miss_valid),
    .miss_port         (miss_port),
    .miss_addr         (miss_addr),
    .miss_tag          (miss_tag),
    .miss_way_valid    (miss_way_valid),
    .miss_victim       (miss_victim),
    .miss_accept       (miss_accept),
    .reject_valid      (reject_valid),
    .reject_port       (reject_port),
    .alloc_valid       (alloc_valid),
    .alloc_set         (alloc_set),
    .alloc_way         (alloc_way),
    .fill_valid        (fill_valid),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .tagw_valid        (tagw_valid),
    .tagw_set          (tagw_set),
    .tagw_way          (tagw_way),
    .tagw_tag          (tagw_tag),
    .tagw_install      (tagw_install),
    .fill_head_valid   (fill_head_valid),
    .fill_head_bank    (fill_head_bank),
    .fill_head_row     (fill_head_row),
    .fill_head_data    (fill_head_data),
    .fill_write        (fill_write),
    .fill_block_valid  (fill_block_valid),
    .fill_block_bank   (fill_block_bank),
    .replay_valid      (replay_valid),
    .replay_port       (replay_port),
    .replay_addr       (replay_addr),
    .replay_tag        (replay_tag),
    .replay_way        (replay_way),
    .replay_err        (replay_err),
    .replay_accept     (replay_accept),
    .inval_start       (inval_start),
    .miss_event        (miss_event),
    .axi_error_event   (axi_error_event),
    .miss_entries_used (miss_entries_used),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready)
  );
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
