// ============================================================================
// cad_port_regs.sv  Port control, status flags and counters
// ============================================================================

module cad_port_regs
  import cad_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ready,
  input  port_events_t events,
  input  logic         aligned,
  input  logic         in_frame,
  input  logic         beat_event,
  output logic         port_enable
);

  localparam logic [5:0] WORD_CONTROL = 6'd0;
  localparam logic [5:0] WORD_STATUS  = 6'd1;
  localparam logic [5:0] WORD_FRAMES  = 6'd2;
  localparam logic [5:0] WORD_ABORTS  = 6'd3;
  localparam logic [5:0] WORD_BEATS   = 6'd4;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  logic        valid_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      valid_q <= reg_valid;
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Event inputs
  // ---------------------------------------------------------------------------
  logic [5:0] flag_event_q;
  logic       frame_end_q;
  logic       frame_abort_q;
  logic       beat_q;
  logic       aligned_q;
  logic       in_frame_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_event_q  <= '0;
      frame_end_q   <= 1'b0;
      frame_abort_q <= 1'b0;
      beat_q        <= 1'b0;
      aligned_q     <= 1'b0;
      in_frame_q    <= 1'b0;
    end else begin
      flag_event_q  <= {events.axi_error,
                        events.length_error,
                        events.format_error,
                        events.overflow,
                        events.align_loss,
                        events.block_error};
      frame_end_q   <= events.frame_end;
      frame_abort_q <= events.frame_abort;
      beat_q        <= beat_event;
      aligned_q     <= aligned;
      in_frame_q    <= in_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Control and sticky flags
  // ---------------------------------------------------------------------------
  logic       write_en;
  logic [5:0] flag_clear;
  logic       enable_q;
  logic [5:0] flags_q;

  assign write_en   = valid_q && write_q;
  assign flag_clear = (write_en && (addr_q == WORD_STATUS)) ? wdata_q[13:8] : 6'd0;

  // An event in the cycle of its clearing write wins, so that no event is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      flags_q  <= '0;
    end else begin
      if (write_en && (addr_q == WORD_CONTROL)) begin
        enable_q <= wdata_q[0];
      end
      flags_q <= (flags_q & ~flag_clear) | flag_event_q;
    end
  end

  assign port_enable = enable_q;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [31:0] frame_count_q;
  logic [31:0] abort_count_q;
  logic [31:0] beat_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count_q <= '0;
      abort_count_q <= '0;
      beat_count_q  <= '0;
    end else begin
      frame_count_q <= frame_count_q + 32'(frame_end_q);
      abort_count_q <= abort_count_q + 32'(frame_abort_q);
      beat_count_q  <= beat_count_q + 32'(beat_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and ready
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;
  logic [31:0] rdata_q;
  logic        ready_q;

  always_comb begin
    case (addr_q)
      WORD_CONTROL: read_value = {31'd0, enable_q};
      WORD_STATUS:  read_value = {18'd0, flags_q, 6'd0, in_frame_q, aligned_q};
      WORD_FRAMES:  read_value = frame_count_q;
      WORD_ABORTS:  read_value = abort_count_q;
      WORD_BEATS:   read_value = beat_count_q;
      default:      read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= valid_q;
      if (valid_q && !write_q) begin
        rdata_q <= read_value;
      end
    end
  end

  assign reg_rdata = rdata_q;
  assign reg_ready = ready_q;

endmodule
