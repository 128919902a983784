// ============================================================================
// cad_fourstate_tb.sv  No unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module cad_fourstate_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================
  real core_length;
  real apb_length;
  real lane_length;
  int  settle_edges;
  int  check_edges;

  // ===========================================================================
  // Design signals
  // ===========================================================================
  reg          core_clk;
  reg          core_rst_n;
  reg          apb_clk;
  reg          apb_rst_n;
  reg          scan_clk;
  reg  [15:0]  rx_clk;
  reg  [15:0]  rx_rst_n;

  wire [3:0]   tgt_valid;
  wire         axi_arvalid;
  wire         axi_rready;
  wire         apb_pready;
  wire         apb_pslverr;

  // Idle control block (sync header 10, type 0x1E)
  wire [65:0]  idle_block = {2'b10, 56'h0, 8'h1E};

  cad_top dut (
    .p0_l0_rx_clk   (rx_clk[0]),  .p0_l0_rx_rst_n (rx_rst_n[0]),  .p0_l0_rx_block (idle_block), .p0_l0_rx_valid (1'b1),
    .p0_l1_rx_clk   (rx_clk[1]),  .p0_l1_rx_rst_n (rx_rst_n[1]),  .p0_l1_rx_block (idle_block), .p0_l1_rx_valid (1'b1),
    .p0_l2_rx_clk   (rx_clk[2]),  .p0_l2_rx_rst_n (rx_rst_n[2]),  .p0_l2_rx_block (idle_block), .p0_l2_rx_valid (1'b1),
    .p0_l3_rx_clk   (rx_clk[3]),  .p0_l3_rx_rst_n (rx_rst_n[3]),  .p0_l3_rx_block (idle_block), .p0_l3_rx_valid (1'b1),
    .p1_l0_rx_clk   (rx_clk[4]),  .p1_l0_rx_rst_n (rx_rst_n[4]),  .p1_l0_rx_block (idle_block), .p1_l0_rx_valid (1'b1),
    .p1_l1_rx_clk   (rx_clk[5]),  .p1_l1_rx_rst_n (rx_rst_n[5]),  .p1_l1_rx_block (idle_block), .p1_l1_rx_valid (1'b1),
    .p1_l2_rx_clk   (rx_clk[6]),  .p1_l2_rx_rst_n (rx_rst_n[6]),  .p1_l2_rx_block (idle_block), .p1_l2_rx_valid (1'b1),
    .p1_l3_rx_clk   (rx_clk[7]),  .p1_l3_rx_rst_n (rx_rst_n[7]),  .p1_l3_rx_block (idle_block), .p1_l3_rx_valid (1'b1),
    .p2_l0_rx_clk   (rx_clk[8]),  .p2_l0_rx_rst_n (rx_rst_n[8]),  .p2_l0_rx_block (idle_block), .p2_l0_rx_valid (1'b1),
    .p2_l1_rx_clk   (rx_clk[9]),  .p2_l1_rx_rst_n (rx_rst_n[9]),  .p2_l1_rx_block (idle_block), .p2_l1_rx_valid (1'b1),
    .p2_l2_rx_clk   (rx_clk[10]), .p2_l2_rx_rst_n (rx_rst_n[10]), .p2_l2_rx_block (idle_block), .p2_l2_rx_valid (1'b1),
    .p2_l3_rx_clk   (rx_clk[11]), .p2_l3_rx_rst_n (rx_rst_n[11]), .p2_l3_rx_block (idle_block), .p2_l3_rx_valid (1'b1),
    .p3_l0_rx_clk   (rx_clk[12]), .p3_l0_rx_rst_n (rx_rst_n[12]), .p3_l0_rx_block (idle_block), .p3_l0_rx_valid (1'b1),
    .p3_l1_rx_clk   (rx_clk[13]), .p3_l1_rx_rst_n (rx_rst_n[13]), .p3_l1_rx_block (idle_block), .p3_l1_rx_valid (1'b1),
    .p3_l2_rx_clk   (rx_clk[14]), .p3_l2_rx_rst_n (rx_rst_n[14]), .p3_l2_rx_block (idle_block), .p3_l2_rx_valid (1'b1),
    .p3_l3_rx_clk   (rx_clk[15]), .p3_l3_rx_rst_n (rx_rst_n[15]), .p3_l3_rx_block (idle_block), .p3_l3_rx_valid (1'b1),
    .p0_tgt_data    (),
    .p0_tgt_be      (),
    .p0_tgt_valid   (tgt_valid[0]),
    .p0_tgt_ready   (1'b1),
    .p1_tgt_data    (),
    .p1_tgt_be      (),
    .p1_tgt_valid   (tgt_valid[1]),
    .p1_tgt_ready   (1'b1),
    .p2_tgt_data    (),
    .p2_tgt_be      (),
    .p2_tgt_valid   (tgt_valid[2]),
    .p2_tgt_ready   (1'b1),
    .p3_tgt_data    (),
    .p3_tgt_be      (),
    .p3_tgt_valid   (tgt_valid[3]),
    .p3_tgt_ready   (1'b1),
    .axi_arid       (),
    .axi_araddr     (),
    .axi_arlen      (),
    .axi_arsize     (),
    .axi_arburst    (),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_rid        (4'h0),
    .axi_rdata      (128'h0),
    .axi_rresp      (2'b00),
    .axi_rlast      (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'h0),
    .apb_pwdata     (32'h0),
    .apb_prdata     (),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (36'h0),
    .scan_out       ()
  );

  // ===========================================================================
  // Control signals under check
  // ===========================================================================
  // Top ports first, then the partition boundary in both directions
  localparam int TOP_SIGNALS  = 8;
  localparam int PORT_SIGNALS = 7;
  localparam int SIGNALS      = TOP_SIGNALS + 4 * PORT_SIGNALS;

  wire [SIGNALS-1:0] control = {
    dut.u_port3.req_valid, dut.u_port3.req_credit, dut.u_port3.ret_valid, dut.u_port3.tgt_valid,
    dut.u_port3.tgt_credit, dut.u_port3.reg_valid, dut.u_port3.reg_ready,
    dut.u_port2.req_valid, dut.u_port2.req_credit, dut.u_port2.ret_valid, dut.u_port2.tgt_valid,
    dut.u_port2.tgt_credit, dut.u_port2.reg_valid, dut.u_port2.reg_ready,
    dut.u_port1.req_valid, dut.u_port1.req_credit, dut.u_port1.ret_valid, dut.u_port1.tgt_valid,
    dut.u_port1.tgt_credit, dut.u_port1.reg_valid, dut.u_port1.reg_ready,
    dut.u_port0.req_valid, dut.u_port0.req_credit, dut.u_port0.ret_valid, dut.u_port0.tgt_valid,
    dut.u_port0.tgt_credit, dut.u_port0.reg_valid, dut.u_port0.reg_ready,
    apb_pslverr, apb_pready, axi_rready, axi_arvalid, tgt_valid
  };

  function automatic string signal_name(input int index);
    string port_names [PORT_SIGNALS];
    string top_names  [TOP_SIGNALS];
    port_names = '{"reg_ready", "reg_valid", "tgt_credit", "tgt_valid", "ret_valid", "req_credit", "req_valid"};
    top_names  = '{"p0_tgt_valid", "p1_tgt_valid", "p2_tgt_valid", "p3_tgt_valid",
                   "axi_arvalid", "axi_rready", "apb_pready", "apb_pslverr"};
    if (index < TOP_SIGNALS) begin
      return top_names[index];
    end
    return $sformatf("u_port%0d.%s", (index - TOP_SIGNALS) / PORT_SIGNALS,
                     port_names[(index - TOP_SIGNALS) % PORT_SIGNALS]);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = !core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.3;
    forever #5.0 apb_clk = !apb_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = !scan_clk;
  end

  // Lane clocks at 390.625 MHz + 100 ppm, each with its own phase
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane_clock
    initial begin
      rx_clk[lane] = 1'b0;
      #(0.15 * lane);
      forever #1.27985 rx_clk[lane] = !rx_clk[lane];
    end
  end

  // ===========================================================================
  // Resets and check
  // ===========================================================================
  int failures = 0;
  int edges    = 0;
  bit checking = 0;

  // Core edges counted from the release of core_rst_n
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      edges <= edges + 1;
    end
  end

  // Sampled on the falling edge, half a cycle clear of every register update
  always @(negedge core_clk) begin
    if (checking) begin
      for (int i = 0; i < SIGNALS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (failures < 20) begin
            $display("FOURSTATE FAIL %s is %b at %0.1f ns, core edge %0d after release", signal_name(i),
                     control[i], $realtime, edges);
          end
          failures++;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("core_ns=%f", core_length)) core_length = 16.0;
    if (!$value$plusargs("apb_ns=%f", apb_length)) apb_length = 40.0;
    if (!$value$plusargs("lane_ns=%f", lane_length)) lane_length = 12.0;
    if (!$value$plusargs("settle=%d", settle_edges)) settle_edges = 6;
    if (!$value$plusargs("edges=%d", check_edges)) check_edges = 600;
    $display("fourstate: core reset %0.1f ns, APB reset %0.1f ns, lane resets %0.1f ns, %0d signals",
             core_length, apb_length, lane_length, SIGNALS);

    // Every register starts unknown. The resets fall from X at time 0 and
    // each is released after its own length.
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    rx_rst_n   = 16'h0;
    fork
      #(core_length) core_rst_n = 1'b1;
      #(apb_length)  apb_rst_n  = 1'b1;
      #(lane_length) rx_rst_n   = 16'hFFFF;
    join_none

    // The top and the partitions leave reset on the 5th edge after release,
    // and the APB side two apb_clk edges after its own. The window runs past
    // the tag walk of 256 cycles.
    wait (edges == settle_edges);
    wait (apb_rst_n === 1'b1);
    repeat (3) @(posedge apb_clk);
    checking = 1'b1;
    repeat (check_edges) @(posedge core_clk);
    checking = 1'b0;

    if (failures == 0) begin
      $display("FOURSTATE PASS %0d control signals known for %0d core cycles", SIGNALS, check_edges);
    end else begin
      $display("FOURSTATE FAIL %0d unknown samples", failures);
    end
    $finish;
  end

  initial begin
    #20000.0;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
