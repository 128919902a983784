// ============================================================================
// scan_tb.sv  Scan shift through every chain of one netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int    CHAINS      = 36;
  localparam int    OWN_FIRST   = 32;
  localparam string INNER_NAME  = "partition";
  localparam string OWN_NAME    = "top";
`else
  localparam int    CHAINS      = 8;
  localparam int    OWN_FIRST   = 4;
  localparam string INNER_NAME  = "lane";
  localparam string OWN_NAME    = "core";
`endif

  localparam real SCAN_HALF   = 5.0;
  localparam real LANE_HALF   = 13.3;
  localparam real CORE_HALF   = 17.1;
  localparam real APB_HALF    = 23.7;
  localparam int  FLAT_TAIL   = 64;
  localparam int  SEGMENT_PAD = 32;

  typedef enum int {ZEROS, ONES, ALTERNATING, RANDOM} pattern_t;

  // ===========================================================================
  // Clocks and test pins
  // ===========================================================================
  logic              scan_clk  = 1'b0;
  logic              core_clk  = 1'b0;
  logic              apb_clk   = 1'b0;
  logic              lane_clk  = 1'b0;
  logic              reset_n   = 1'b1;
  logic              scan_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  // The functional clocks keep running, so that a mux left on its functional
  // clock shows as a chain that shifts at the wrong rate. They run slower
  // than scan_clk and share one lane clock, because every clock edge costs
  // the simulator about as much as a shift cycle.
  always #(SCAN_HALF) scan_clk = ~scan_clk;
  always #(LANE_HALF) lane_clk = ~lane_clk;
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF)  apb_clk  = ~apb_clk;

  // ===========================================================================
  // Design
  // ===========================================================================
`ifdef SCAN_TOP
  cad_top dut (
    .p0_l0_rx_clk   (lane_clk),
    .p0_l1_rx_clk   (lane_clk),
    .p0_l2_rx_clk   (lane_clk),
    .p0_l3_rx_clk   (lane_clk),
    .p1_l0_rx_clk   (lane_clk),
    .p1_l1_rx_clk   (lane_clk),
    .p1_l2_rx_clk   (lane_clk),
    .p1_l3_rx_clk   (lane_clk),
    .p2_l0_rx_clk   (lane_clk),
    .p2_l1_rx_clk   (lane_clk),
    .p2_l2_rx_clk   (lane_clk),
    .p2_l3_rx_clk   (lane_clk),
    .p3_l0_rx_clk   (lane_clk),
    .p3_l1_rx_clk   (lane_clk),
    .p3_l2_rx_clk   (lane_clk),
    .p3_l3_rx_clk   (lane_clk),
    .p0_l0_rx_rst_n (reset_n),
    .p0_l1_rx_rst_n (reset_n),
    .p0_l2_rx_rst_n (reset_n),
    .p0_l3_rx_rst_n (reset_n),
    .p1_l0_rx_rst_n (reset_n),
    .p1_l1_rx_rst_n (reset_n),
    .p1_l2_rx_rst_n (reset_n),
    .p1_l3_rx_rst_n (reset_n),
    .p2_l0_rx_rst_n (reset_n),
    .p2_l1_rx_rst_n (reset_n),
    .p2_l2_rx_rst_n (reset_n),
    .p2_l3_rx_rst_n (reset_n),
    .p3_l0_rx_rst_n (reset_n),
    .p3_l1_rx_rst_n (reset_n),
    .p3_l2_rx_rst_n (reset_n),
    .p3_l3_rx_rst_n (reset_n),
    .p0_l0_rx_valid (1'b0),
    .p0_l1_rx_valid (1'b0),
    .p0_l2_rx_valid (1'b0),
    .p0_l3_rx_valid (1'b0),
    .p1_l0_rx_valid (1'b0),
    .p1_l1_rx_valid (1'b0),
    .p1_l2_rx_valid (1'b0),
    .p1_l3_rx_valid (1'b0),
    .p2_l0_rx_valid (1'b0),
    .p2_l1_rx_valid (1'b0),
    .p2_l2_rx_valid (1'b0),
    .p2_l3_rx_valid (1'b0),
    .p3_l0_rx_valid (1'b0),
    .p3_l1_rx_valid (1'b0),
    .p3_l2_rx_valid (1'b0),
    .p3_l3_rx_valid (1'b0),
    .p0_l0_rx_block ('0),
    .p0_l1_rx_block ('0),
    .p0_l2_rx_block ('0),
    .p0_l3_rx_block ('0),
    .p1_l0_rx_block ('0),
    .p1_l1_rx_block ('0),
    .p1_l2_rx_block ('0),
    .p1_l3_rx_block ('0),
    .p2_l0_rx_block ('0),
    .p2_l1_rx_block ('0),
    .p2_l2_rx_block ('0),
    .p2_l3_rx_block ('0),
    .p3_l0_rx_block ('0),
    .p3_l1_rx_block ('0),
    .p3_l2_rx_block ('0),
    .p3_l3_rx_block ('0),
    .p0_tgt_data    (),
    .p0_tgt_be      (),
    .p0_tgt_valid   (),
    .p0_tgt_ready   (1'b0),
    .p1_tgt_data    (),
    .p1_tgt_be      (),
    .p1_tgt_valid   (),
    .p1_tgt_ready   (1'b0),
    .p2_tgt_data    (),
    .p2_tgt_be      (),
    .p2_tgt_valid   (),
    .p2_tgt_ready   (1'b0),
    .p3_tgt_data    (),
    .p3_tgt_be      (),
    .p3_tgt_valid   (),
    .p3_tgt_ready   (1'b0),
    .axi_arid       (),
    .axi_araddr     (),
    .axi_arlen      (),
    .axi_arsize     (),
    .axi_arburst    (),
    .axi_arvalid    (),
    .axi_arready    (1'b0),
    .axi_rid        ('0),
    .axi_rdata      ('0),
    .axi_rresp      ('0),
    .axi_rlast      (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rready     (),
    .apb_clk        (apb_clk),
    .apb_rst_n      (reset_n),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .core_clk       (core_clk),
    .core_rst_n     (reset_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  // The top muxes core_clk to scan_clk at its root, so the partition's
  // core_clk pin carries the scan clock in shift.
  cad_port dut (
    .l0_rx_clk   (lane_clk),
    .l1_rx_clk   (lane_clk),
    .l2_rx_clk   (lane_clk),
    .l3_rx_clk   (lane_clk),
    .l0_rx_rst_n (reset_n),
    .l1_rx_rst_n (reset_n),
    .l2_rx_rst_n (reset_n),
    .l3_rx_rst_n (reset_n),
    .l0_rx_block ('0),
    .l1_rx_block ('0),
    .l2_rx_block ('0),
    .l3_rx_block ('0),
    .l0_rx_valid (1'b0),
    .l1_rx_valid (1'b0),
    .l2_rx_valid (1'b0),
    .l3_rx_valid (1'b0),
    .core_clk    (scan_clk),
    .core_rst_n  (reset_n),
    .req_valid   (),
    .req_addr    (),
    .req_tag     (),
    .req_credit  (1'b0),
    .ret_valid   (1'b0),
    .ret_tag     ('0),
    .ret_data    ('0),
    .ret_err     (1'b0),
    .tgt_data    (),
    .tgt_be      (),
    .tgt_valid   (),
    .tgt_credit  (1'b0),
    .reg_valid   (1'b0),
    .reg_write   (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_rdata   (),
    .reg_ready   (),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // ===========================================================================
  // Stimulus record
  // ===========================================================================
  // driven[n] is applied at falling edge n and sampled[n] is read just before
  // it, so a chain of length L returns driven[n - L] at sample n, inverted
  // once for each of its flops.
  logic [CHAINS-1:0] driven  [$];
  logic [CHAINS-1:0] sampled [$];
  string             segment_name  [$];
  int                segment_start [$];

  function automatic logic pattern_bit(pattern_t kind, int cycle);
    case (kind)
      ZEROS:       return 1'b0;
      ONES:        return 1'b1;
      ALTERNATING: return cycle[0];
      default:     return 1'($urandom);
    endcase
  endfunction

  function automatic string pattern_name(pattern_t kind);
    case (kind)
      ZEROS:       return "zeros";
      ONES:        return "ones";
      ALTERNATING: return "alternating";
      default:     return "random";
    endcase
  endfunction

  task automatic shift(logic [CHAINS-1:0] bits);
    @(negedge scan_clk);
    sampled.push_back(scan_out);
    scan_in = bits;
    driven.push_back(bits);
  endtask

  task automatic run_segment(string name, pattern_t inner, pattern_t own, int cycles);
    logic [CHAINS-1:0] bits;
    segment_name.push_back(name);
    segment_start.push_back(driven.size());
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = pattern_bit(chain < OWN_FIRST ? inner : own, cycle);
      end
      shift(bits);
    end
  endtask

  function automatic string segment_at(int cycle);
    string name = "before";
    foreach (segment_start[index]) begin
      if (cycle >= segment_start[index]) begin
        name = segment_name[index];
      end
    end
    return name;
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================
  int       bound;
  int       length   [CHAINS];
  logic     baseline [CHAINS];
  int       longest;
  pattern_t aggressor [3] = '{ZEROS, ONES, ALTERNATING};

  initial begin
    if (!$value$plusargs("bound=%d", bound)) begin
      bound = 8192;
    end

    // ---- fill with zeros ----
    run_segment("fill", ZEROS, ZEROS, bound);
    foreach (baseline[chain]) begin
      baseline[chain] = sampled[sampled.size() - 1][chain];
      length[chain]   = 0;
      for (int back = 1; back <= FLAT_TAIL; back++) begin
        if (sampled[sampled.size() - back][chain] !== baseline[chain]) begin
          length[chain] = -1;
        end
      end
    end

    // ---- single one, then zeros, to find each length ----
    segment_name.push_back("length");
    segment_start.push_back(driven.size());
    shift('1);
    for (int cycle = 1; cycle <= bound; cycle++) begin
      shift('0);
      foreach (length[chain]) begin
        if (length[chain] == 0 && sampled[sampled.size() - 1][chain] !== baseline[chain]) begin
          length[chain] = cycle;
        end
      end
    end

    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // ---- every chain the same pattern ----
    run_segment("ones",        ONES,        ONES,        longest + SEGMENT_PAD);
    run_segment("alternating", ALTERNATING, ALTERNATING, longest + SEGMENT_PAD);
    run_segment("random",      RANDOM,      RANDOM,      longest + SEGMENT_PAD);

    // ---- one group shifts zeros, ones and toggles past the other's pattern ----
    foreach (aggressor[index]) begin
      run_segment($sformatf("%s %s, %s random", INNER_NAME, pattern_name(aggressor[index]), OWN_NAME),
                  aggressor[index], RANDOM, longest + SEGMENT_PAD);
    end
    foreach (aggressor[index]) begin
      run_segment($sformatf("%s %s, %s random", OWN_NAME, pattern_name(aggressor[index]), INNER_NAME),
                  RANDOM, aggressor[index], longest + SEGMENT_PAD);
    end

    // ---- reset pins asserted while shifting ----
    reset_n = 1'b0;
    run_segment("random, resets asserted", RANDOM, RANDOM, longest + SEGMENT_PAD);
    reset_n = 1'b1;

    // ---- flush ----
    run_segment("flush", ZEROS, ZEROS, longest + SEGMENT_PAD);

    check_chains();
    $finish;
  end

  // ===========================================================================
  // Check
  // ===========================================================================
  task automatic check_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    compared = 0;
      int    errors   = 0;
      int    unknown  = 0;
      int    first    = -1;
      logic  inverted;
      string reason   = "";

      if (length[chain] < 0) begin
        reason = "output not steady after the zero fill";
      end else if (length[chain] == 0) begin
        reason = $sformatf("no pulse within %0d cycles", bound);
      end else begin
        // Every stage is an inverting scan flop, so zeros come out as the
        // length's parity.
        inverted = 1'(length[chain]);
        if (baseline[chain] !== inverted) begin
          reason = "inversion does not match the length's parity";
        end
        for (int cycle = length[chain]; cycle < sampled.size(); cycle++) begin
          logic expected = driven[cycle - length[chain]][chain] ^ inverted;
          logic actual   = sampled[cycle][chain];
          compared++;
          if ($isunknown(actual)) begin
            unknown++;
          end
          if (actual !== expected) begin
            errors++;
            if (first < 0) begin
              first = cycle;
            end
          end
        end
        if (errors != 0 && reason == "") begin
          reason = $sformatf("first wrong bit at cycle %0d (%s)", first, segment_at(first));
        end
      end

      if (reason == "") begin
        $display("CHAIN %2d length %5d inverted %0d compared %6d errors 0 unknown 0 PASS",
                 chain, length[chain], inverted, compared);
      end else begin
        failed++;
        $display("CHAIN %2d length %5d inverted %0d compared %6d errors %0d unknown %0d FAIL %s",
                 chain, length[chain], baseline[chain], compared, errors, unknown, reason);
      end
    end

    $display("SCAN CYCLES %0d", sampled.size());
    foreach (segment_name[index]) begin
      $display("SEGMENT %6d %s", segment_start[index], segment_name[index]);
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains", failed);
    end
  endtask

endmodule
