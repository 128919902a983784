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

  // The register below the partition and the output register each hold one
  // of the credited beats, so the queue needs only the other four.
  localparam int QUEUE_DEPTH = TGT_CREDITS - 2;
  localparam int BEAT_BITS   = 144;

  typedef logic [BEAT_BITS-1:0]   beat_t;
  typedef logic [QUEUE_DEPTH-1:0] place_t;
  typedef logic [2:0]             count_t;

  for (genvar port = 0; port < PORTS; port++) begin : g_port

    // -------------------------------------------------------------------------
    // Register below the partition
    // -------------------------------------------------------------------------
    // The beat stays here while the queue is full. Only a full buffer holds
    // it, and then the port has no credit left to send another.
    logic  in_valid_q;
    beat_t in_beat_q;
    logic  queue_full;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid_q <= 1'b0;
      end else begin
        in_valid_q <= port_tgt_valid[port] || (in_valid_q && queue_full);
      end
    end

    always_ff @(posedge clk) begin
      if (port_tgt_valid[port]) begin
        in_beat_q <= {port_tgt_be[port], port_tgt_data[port]};
      end
    end

    // -------------------------------------------------------------------------
    // Queue
    // -------------------------------------------------------------------------
    beat_t  queue_q [QUEUE_DEPTH];
    place_t write_place_q;
    place_t read_place_q;
    count_t count_q;
    logic   out_valid_q;
    beat_t  out_beat_q;
    logic   advance;
    logic   queue_empty;
    logic   pop;
    logic   push;

    assign queue_empty = count_q == '0;
    assign queue_full  = count_q == count_t'(QUEUE_DEPTH);
    assign advance     = !out_valid_q || tgt_ready[port];
    assign pop         = advance && !queue_empty;
    assign push        = in_valid_q && !queue_full && !(advance && queue_empty);

    // The place is written whenever the register holds a beat and the queue
    // has room. Only the pointer depends on tgt_ready, which arrives late.
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_place
      always_ff @(posedge clk) begin
        if (in_valid_q && !queue_full && write_place_q[i]) begin
          queue_q[i] <= in_beat_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_place_q <= place_t'(1);
        read_place_q  <= place_t'(1);
        count_q       <= '0;
      end else begin
        if (push) begin
          write_place_q <= {write_place_q[QUEUE_DEPTH-2:0], write_place_q[QUEUE_DEPTH-1]};
        end
        if (pop) begin
          read_place_q <= {read_place_q[QUEUE_DEPTH-2:0], read_place_q[QUEUE_DEPTH-1]};
        end
        count_q <= count_q + count_t'(push) - count_t'(pop);
      end
    end

    // -------------------------------------------------------------------------
    // Output register and credit
    // -------------------------------------------------------------------------
    beat_t next_beat;
    logic  credit_q;

    always_comb begin
      next_beat = {BEAT_BITS{queue_empty}} & in_beat_q;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        next_beat = next_beat | ({BEAT_BITS{read_place_q[i] && !queue_empty}} & queue_q[i]);
      end
    end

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

    // A beat beyond the credits would overwrite the held one
    always @(negedge clk) begin
      if (rst_n && in_valid_q && queue_full) begin
        assert (!port_tgt_valid[port]) else $error("target beat beyond the credits on port %0d", port);
      end
    end

  end

endmodule
