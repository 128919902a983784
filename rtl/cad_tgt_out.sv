// ============================================================================
// cad_tgt_out.sv  East-edge target buffers with credit return
// ============================================================================

module cad_tgt_out
  import cad_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PORTS-1:0][127:0] port_tgt_data,
  input  logic [PORTS-1:0][15:0]  port_tgt_be,
  input  logic [PORTS-1:0]        port_tgt_valid,
  output logic [PORTS-1:0]        port_tgt_credit,
  output logic [PORTS-1:0][127:0] tgt_data,
  output logic [PORTS-1:0][15:0]  tgt_be,
  output logic [PORTS-1:0]        tgt_valid,
  input  logic [PORTS-1:0]        tgt_ready
);

  // The output register is one of the credited entries, the queue the rest
  localparam int QUEUE_DEPTH = TGT_CREDITS - 1;
  localparam int BEAT_BITS   = 144;

  typedef logic [BEAT_BITS-1:0] beat_t;
  typedef logic [2:0]           index_t;

  for (genvar port = 0; port < PORTS; port++) begin : g_port

    // -------------------------------------------------------------------------
    // Register below the partition
    // -------------------------------------------------------------------------
    logic  in_valid_q;
    beat_t in_beat_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid_q <= 1'b0;
      end else begin
        in_valid_q <= port_tgt_valid[port];
      end
    end

    always_ff @(posedge clk) begin
      in_beat_q <= {port_tgt_be[port], port_tgt_data[port]};
    end

    // -------------------------------------------------------------------------
    // Queue
    // -------------------------------------------------------------------------
    beat_t  queue_q [QUEUE_DEPTH];
    index_t write_index_q;
    index_t read_index_q;
    index_t count_q;
    logic   out_valid_q;
    beat_t  out_beat_q;
    logic   advance;
    logic   queue_empty;
    logic   pop;
    logic   push;

    // The queue slot is written whenever a beat arrives, because the credits
    // keep it free. Only the pointer depends on tgt_ready, which arrives late.
    always_ff @(posedge clk) begin
      if (in_valid_q) begin
        queue_q[write_index_q] <= in_beat_q;
      end
    end

    assign advance     = !out_valid_q || tgt_ready[port];
    assign queue_empty = (count_q == '0);
    assign pop         = advance && !queue_empty;
    assign push        = in_valid_q && !(advance && queue_empty);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index_q <= '0;
        read_index_q  <= '0;
        count_q       <= '0;
      end else begin
        if (push) begin
          write_index_q <= (write_index_q == index_t'(QUEUE_DEPTH - 1)) ? '0 : write_index_q + 3'd1;
        end
        if (pop) begin
          read_index_q <= (read_index_q == index_t'(QUEUE_DEPTH - 1)) ? '0 : read_index_q + 3'd1;
        end
        count_q <= count_q + index_t'(push) - index_t'(pop);
      end
    end

    // -------------------------------------------------------------------------
    // Output register and credit
    // -------------------------------------------------------------------------
    beat_t next_beat;
    logic  credit_q;

    assign next_beat = queue_empty ? in_beat_q : queue_q[read_index_q];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_q <= 1'b0;
        credit_q    <= 1'b0;
      end else begin
        if (advance) begin
          out_valid_q <= !queue_empty || in_valid_q;
        end
        credit_q <= out_valid_q && tgt_ready[port];
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        out_beat_q <= next_beat;
      end
    end

    assign tgt_data[port]        = out_beat_q[127:0];
    assign tgt_be[port]          = out_beat_q[143:128];
    assign tgt_valid[port]       = out_valid_q;
    assign port_tgt_credit[port] = credit_q;

    // A beat beyond the credits would overwrite a queued one
    always @(negedge clk) begin
      if (rst_n && push && !pop) begin
        assert (count_q < index_t'(QUEUE_DEPTH));
      end
    end

  end

endmodule
