// ============================================================================
// cad_regs.sv  APB register file and port register forwarding
// ============================================================================

module cad_regs
  import cad_pkg::*;
(
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   apb_core_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic [PORTS-1:0]       port_reg_valid,
  output logic [PORTS-1:0]       port_reg_write,
  output logic [PORTS-1:0][5:0]  port_reg_addr,
  output logic [PORTS-1:0][31:0] port_reg_wdata,
  input  logic [PORTS-1:0][31:0] port_reg_rdata,
  input  logic [PORTS-1:0]       port_reg_ready,
  output logic                   inval_start,
  input  logic                   inval_busy,
  input  logic [3:0]             hit_event,
  input  logic                   miss_event,
  input  logic                   axi_error_event,
  input  logic [4:0]             miss_entries_used
);

  localparam logic [31:0] BLOCK_ID     = 32'h0CAD_0001;
  localparam int          MISS_ENTRIES = 16;
  localparam int          GLOBAL_WORDS = 8;
  localparam int          PORT_WORDS   = 5;

  localparam logic [5:0] WORD_ID        = 6'd0;
  localparam logic [5:0] WORD_CONFIG    = 6'd1;
  localparam logic [5:0] WORD_CONTROL   = 6'd2;
  localparam logic [5:0] WORD_STATUS    = 6'd3;
  localparam logic [5:0] WORD_HIT       = 6'd4;
  localparam logic [5:0] WORD_MISS      = 6'd5;
  localparam logic [5:0] WORD_AXI_ERROR = 6'd6;
  localparam logic [5:0] WORD_SCRATCH   = 6'd7;

  // ===========================================================================
  // APB side
  // ===========================================================================
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DRAIN
  } apb_state_t;

  apb_state_t  apb_state;
  logic        req_q;
  logic [9:0]  hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack_q;
  logic        ack_sync;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        launch;

  cad_sync2 #(
    .ASYNC_CLEAR (1'b1)
  ) u_ack_sync (
    .clk       (apb_clk),
    .clear_n   (apb_rst_n),
    .scan_mode (1'b0),
    .d         (ack_q),
    .q         (ack_sync)
  );

  assign launch = (apb_state == APB_IDLE) && apb_psel && apb_penable && !ack_sync;

  // Access launch and completion. The APB reset clears them without a clock
  // edge, so that apb_pready is low from its assertion on and no access is
  // launched to the core side before apb_clk runs.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_state   <= APB_IDLE;
      req_q       <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (launch) begin
            req_q     <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (ack_sync) begin
            req_q       <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= answer_error;
            apb_prdata  <= answer_rdata;
            apb_state   <= APB_DRAIN;
          end
        end
        default: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          if (!ack_sync) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // Loaded only at launch, so that a core side still running after an APB
  // reset reads the old access and never a changing one.
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      hold_addr  <= apb_paddr[11:2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // ===========================================================================
  // Core side of the handshake
  // ===========================================================================
  // The handshake state clears with the APB reset only. A core reset sends an
  // unanswered access back to idle, so that it is taken again after the reset,
  // and leaves an answered one to finish its return to zero.
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_PORT,
    CORE_DONE
  } core_state_t;

  core_state_t      core_state;
  logic             req_sync;
  logic [9:0]       access_addr;
  logic             access_write;
  logic [31:0]      access_wdata;
  logic             port_pending;
  logic [PORTS-1:0] ready_q;
  logic [PORTS-1:0][31:0] port_rdata_q;

  cad_sync2 u_req_sync (
    .clk       (core_clk),
    .clear_n   (apb_core_rst_n),
    .scan_mode (1'b0),
    .d         (req_q),
    .q         (req_sync)
  );

  // Access capture
  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_IDLE) && req_sync) begin
      access_addr  <= hold_addr;
      access_write <= hold_write;
      access_wdata <= hold_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic [3:0] access_page;
  logic [5:0] access_word;
  logic [1:0] access_port;
  logic       global_hit;
  logic       port_hit;
  logic       global_write;

  assign access_page  = access_addr[9:6];
  assign access_word  = access_addr[5:0];
  assign access_port  = 2'(access_page - 4'd1);
  assign global_hit   = (access_page == 4'd0) && (access_word < 6'(GLOBAL_WORDS));
  assign port_hit     = (access_page >= 4'd1) && (access_page <= 4'(PORTS)) && (access_word < 6'(PORT_WORDS));
  assign global_write = (core_state == CORE_DECODE) && core_rst_n && access_write && global_hit;

  // ---------------------------------------------------------------------------
  // Handshake state
  // ---------------------------------------------------------------------------
  logic [31:0] global_rdata;

  always_ff @(posedge core_clk) begin
    if (!apb_core_rst_n) begin
      core_state   <= CORE_IDLE;
      ack_q        <= 1'b0;
      answer_rdata <= '0;
      answer_error <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (req_sync && core_rst_n && !port_pending) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (!core_rst_n) begin
            core_state <= CORE_IDLE;
          end else if (port_hit) begin
            core_state <= CORE_PORT;
          end else begin
            answer_rdata <= global_hit ? global_rdata : '0;
            answer_error <= !global_hit;
            ack_q        <= 1'b1;
            core_state   <= CORE_DONE;
          end
        end
        CORE_PORT: begin
          if (!core_rst_n) begin
            core_state <= CORE_IDLE;
          end else if (ready_q[access_port]) begin
            answer_rdata <= port_rdata_q[access_port];
            answer_error <= 1'b0;
            ack_q        <= 1'b1;
            core_state   <= CORE_DONE;
          end
        end
        default: begin
          if (!req_sync) begin
            ack_q      <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Port register forwarding
  // ===========================================================================
  logic             issue;
  logic [PORTS-1:0] valid_q;
  logic             write_q;
  logic [5:0]       addr_q;
  logic [31:0]      wdata_q;

  assign issue = (core_state == CORE_DECODE) && core_rst_n && port_hit;

  // Requests to the partitions
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q <= '0;
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        valid_q[port] <= issue && (access_port == 2'(port));
      end
      if (issue) begin
        write_q <= access_write;
        addr_q  <= access_word;
        wdata_q <= access_wdata;
      end
    end
  end

  assign port_reg_valid = valid_q;
  assign port_reg_write = {PORTS{write_q}};
  assign port_reg_addr  = {PORTS{addr_q}};
  assign port_reg_wdata = {PORTS{wdata_q}};

  // Answers, registered below each partition
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_q      <= '0;
      port_rdata_q <= '0;
    end else begin
      ready_q      <= port_reg_ready;
      port_rdata_q <= port_reg_rdata;
    end
  end

  // An access abandoned by an APB reset still gets its answer, which is
  // dropped here before the next access may go out.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_pending <= 1'b0;
    end else if (issue) begin
      port_pending <= 1'b1;
    end else if (|ready_q) begin
      port_pending <= 1'b0;
    end
  end

  // ===========================================================================
  // Global registers
  // ===========================================================================
  logic        inval_busy_q;
  logic [3:0]  hit_q;
  logic        miss_q;
  logic        axi_error_q;
  logic [4:0]  entries_used_q;
  logic        inval_start_q;
  logic [31:0] scratch_q;
  logic [31:0] hit_count_q;
  logic [31:0] miss_count_q;
  logic [31:0] axi_error_count_q;

  // Cache inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inval_busy_q   <= 1'b0;
      hit_q          <= '0;
      miss_q         <= 1'b0;
      axi_error_q    <= 1'b0;
      entries_used_q <= '0;
    end else begin
      inval_busy_q   <= inval_busy;
      hit_q          <= hit_event;
      miss_q         <= miss_event;
      axi_error_q    <= axi_error_event;
      entries_used_q <= miss_entries_used;
    end
  end

  // Writable registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inval_start_q <= 1'b0;
      scratch_q     <= '0;
    end else begin
      inval_start_q <= global_write && (access_word == WORD_CONTROL) && access_wdata[0];
      if (global_write && (access_word == WORD_SCRATCH)) begin
        scratch_q <= access_wdata;
      end
    end
  end

  assign inval_start = inval_start_q;

  // Event counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hit_count_q       <= '0;
      miss_count_q      <= '0;
      axi_error_count_q <= '0;
    end else begin
      hit_count_q       <= hit_count_q + 32'(hit_q[0]) + 32'(hit_q[1]) + 32'(hit_q[2]) + 32'(hit_q[3]);
      miss_count_q      <= miss_count_q + 32'(miss_q);
      axi_error_count_q <= axi_error_count_q + 32'(axi_error_q);
    end
  end

  // Read mux
  always_comb begin
    case (access_word[2:0])
      WORD_ID[2:0]:        global_rdata = BLOCK_ID;
      WORD_CONFIG[2:0]:    global_rdata = {11'd0, 5'(MISS_ENTRIES), 4'd0, 4'(PORTS), 3'd0, 5'(ROB_DEPTH)};
      WORD_CONTROL[2:0]:   global_rdata = {31'd0, inval_busy_q | inval_start_q};
      WORD_STATUS[2:0]:    global_rdata = {19'd0, entries_used_q, 7'd0, inval_busy_q};
      WORD_HIT[2:0]:       global_rdata = hit_count_q;
      WORD_MISS[2:0]:      global_rdata = miss_count_q;
      WORD_AXI_ERROR[2:0]: global_rdata = axi_error_count_q;
      default:             global_rdata = scratch_q;
    endcase
  end

endmodule
