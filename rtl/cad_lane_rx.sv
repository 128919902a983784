// ============================================================================
// cad_lane_rx.sv  Lane capture and elastic buffer into core_clk
// ============================================================================

module cad_lane_rx (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [65:0] rx_block,
  input  logic        rx_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  output logic        block_valid,
  output logic [65:0] block_data,
  input  logic        block_ready,
  output logic        lane_reset,
  output logic        overflow
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Pointers between the domains
  // ---------------------------------------------------------------------------
  logic [3:0] write_gray_q;
  logic [3:0] read_gray_q;
  logic [3:0] write_gray_core;
  logic [3:0] read_gray_rx;

  // ---------------------------------------------------------------------------
  // Lane reset, rx side
  // ---------------------------------------------------------------------------
  logic rx_reset_in_n;
  logic rx_reset_n;
  logic rx_clear_n;

  assign rx_reset_in_n = rx_rst_n & core_rst_n;

  cad_rst_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (rx_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx_reset_n)
  );

  assign rx_clear_n = rx_reset_n | scan_mode;

  // ---------------------------------------------------------------------------
  // Capture at the pins
  // ---------------------------------------------------------------------------
  logic [65:0] capture_q;
  logic        capture_valid_q;

  always_ff @(posedge rx_clk) begin
    capture_q <= rx_block;
  end

  // Cleared without a clock edge, because the lane clock can stop in reset
  always_ff @(posedge rx_clk or negedge rx_clear_n) begin
    if (!rx_clear_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= rx_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  logic [3:0]             write_bin_q;
  logic [3:0]             write_bin_next;
  logic                   buffer_full;
  logic                   write_enable;
  logic                   overflow_toggle_q;
  logic [DEPTH-1:0][65:0] buffer_q;

  cad_sync2 #(
    .WIDTH       (4),
    .ASYNC_CLEAR (1'b1)
  ) u_read_gray_sync (
    .clk       (rx_clk),
    .clear_n   (rx_reset_n),
    .scan_mode (scan_mode),
    .d         (read_gray_q),
    .q         (read_gray_rx)
  );

  assign buffer_full    = write_gray_q == {~read_gray_rx[3:2], read_gray_rx[1:0]};
  assign write_enable   = capture_valid_q & ~buffer_full;
  assign write_bin_next = write_bin_q + 4'd1;

  always_ff @(posedge rx_clk or negedge rx_clear_n) begin
    if (!rx_clear_n) begin
      write_bin_q       <= '0;
      write_gray_q      <= '0;
      overflow_toggle_q <= 1'b0;
    end else begin
      if (write_enable) begin
        write_bin_q  <= write_bin_next;
        write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
      end
      if (capture_valid_q && buffer_full) begin
        overflow_toggle_q <= ~overflow_toggle_q;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_enable) begin
      buffer_q[write_bin_q[2:0]] <= capture_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane reset, core side
  // ---------------------------------------------------------------------------
  logic lane_reset_n;
  logic core_lane_rst_n;

  cad_rst_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_lane_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rx_reset_n),
    .scan_mode (scan_mode),
    .rst_out_n (lane_reset_n)
  );

  assign lane_reset      = ~lane_reset_n;
  assign core_lane_rst_n = core_rst_n & lane_reset_n;

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  logic [3:0] read_bin_q;
  logic [3:0] read_bin_next;
  logic       buffer_empty;
  logic       pipe_full;
  logic       read_enable;
  logic       read_valid_q;
  logic       hold_valid_q;
  logic       output_valid_q;

  cad_sync2 #(
    .WIDTH       (4),
    .ASYNC_CLEAR (1'b0)
  ) u_write_gray_sync (
    .clk       (core_clk),
    .clear_n   (core_lane_rst_n),
    .scan_mode (scan_mode),
    .d         (write_gray_q),
    .q         (write_gray_core)
  );

  // A read waits for a stage that is free at the start of the cycle. This
  // keeps block_ready out of the read enable and the pointer logic.
  assign buffer_empty  = write_gray_core == read_gray_q;
  assign read_enable   = ~buffer_empty & ~pipe_full & lane_reset_n;
  assign read_bin_next = read_bin_q + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!core_lane_rst_n) begin
      read_bin_q  <= '0;
      read_gray_q <= '0;
    end else if (read_enable) begin
      read_bin_q  <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux and hold stages
  // ---------------------------------------------------------------------------
  // A block spends two core cycles in read_data_q and hold_data_q before it
  // is presented. A read made against a write pointer disturbed by the
  // asynchronous clear is then always discarded by the synchronized reset.
  logic [65:0] read_data_q;
  logic [65:0] hold_data_q;
  logic [65:0] output_data_q;
  logic        output_free;
  logic        hold_free;

  assign pipe_full   = read_valid_q & hold_valid_q & output_valid_q;
  assign output_free = ~output_valid_q | block_ready;
  assign hold_free   = ~hold_valid_q | output_free;

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      read_data_q <= buffer_q[read_bin_q[2:0]];
    end
    if (hold_free && read_valid_q) begin
      hold_data_q <= read_data_q;
    end
    if (output_free && hold_valid_q) begin
      output_data_q <= hold_data_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_lane_rst_n) begin
      read_valid_q   <= 1'b0;
      hold_valid_q   <= 1'b0;
      output_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_enable | (read_valid_q & ~hold_free);
      if (hold_free) begin
        hold_valid_q <= read_valid_q;
      end
      if (output_free) begin
        output_valid_q <= hold_valid_q;
      end
    end
  end

  assign block_valid = output_valid_q & lane_reset_n;
  assign block_data  = output_data_q;

  // ---------------------------------------------------------------------------
  // Overflow report
  // ---------------------------------------------------------------------------
  logic overflow_sync;
  logic overflow_last_q;
  logic overflow_edge_q;
  logic overflow_q;

  cad_sync2 #(
    .WIDTH       (1),
    .ASYNC_CLEAR (1'b0)
  ) u_overflow_sync (
    .clk       (core_clk),
    .clear_n   (core_lane_rst_n),
    .scan_mode (scan_mode),
    .d         (overflow_toggle_q),
    .q         (overflow_sync)
  );

  // The edge passes one more flop before it is reported. A toggle flipped by
  // the asynchronous clear then always meets the synchronized reset first.
  always_ff @(posedge core_clk) begin
    if (!core_lane_rst_n) begin
      overflow_last_q <= 1'b0;
      overflow_edge_q <= 1'b0;
      overflow_q      <= 1'b0;
    end else begin
      overflow_last_q <= overflow_sync;
      overflow_edge_q <= overflow_sync ^ overflow_last_q;
      overflow_q      <= overflow_edge_q;
    end
  end

  assign overflow = overflow_q;

endmodule
