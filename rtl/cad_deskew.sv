// ============================================================================
// cad_deskew.sv  Marker lock, lane deskew and 128-bit gearbox
// ============================================================================

module cad_deskew
  import cad_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       block_valid,
  input  logic [LANES-1:0][65:0] block_data,
  output logic [LANES-1:0]       block_ready,
  input  logic [LANES-1:0]       lane_reset,
  input  logic [LANES-1:0]       lane_overflow,

  output logic                   beat_valid,
  output logic [127:0]           beat_data,
  output logic                   beat_half,
  output logic                   beat_start,
  output logic                   beat_abort,
  input  logic                   beat_ready,

  output logic                   aligned,
  output logic                   block_error,
  output logic                   align_loss,
  output logic                   overflow_event
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);
  localparam int ROW_BITS    = $clog2(MARKER_SPACING);
  localparam int RANK_BITS   = $clog2(LANES + 1);

  typedef enum logic [1:0] {
    TOKEN_NONE  = 2'd0,
    TOKEN_WORD  = 2'd1,
    TOKEN_START = 2'd2,
    TOKEN_ABORT = 2'd3
  } token_t;

  // ---------------------------------------------------------------------------
  // Head of each lane
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] head_marker_type;
  logic [LANES-1:0] head_marker;
  logic [LANES-1:0] head_error;
  logic [LANES-1:0] head_entry;
  token_t           head_token [LANES];
  logic [LANES-1:0][63:0] row_data_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    logic [65:0] block;
    logic [1:0]  sync;
    logic [7:0]  kind;
    logic        control;

    assign block   = block_data[lane];
    assign sync    = block[65:64];
    assign kind    = block[7:0];
    assign control = sync == SYNC_CONTROL;

    assign head_marker_type[lane] = control & (kind == BLOCK_MARKER);
    assign head_marker[lane]      = head_marker_type[lane]
                                  & (block[15:8] == 8'(lane))
                                  & (block[63:16] == MARKER_FILL);
    assign head_error[lane]       = (sync != SYNC_DATA)
                                  & ~(control & (kind == BLOCK_IDLE))
                                  & ~(control & (kind == BLOCK_START))
                                  & ~head_marker_type[lane];
    assign head_entry[lane]       = (sync == SYNC_DATA) | head_error[lane];

    always_comb begin
      if (sync == SYNC_DATA) begin
        head_token[lane] = TOKEN_WORD;
      end else if (control && kind == BLOCK_START) begin
        head_token[lane] = TOKEN_START;
      end else if (head_error[lane]) begin
        head_token[lane] = TOKEN_ABORT;
      end else begin
        head_token[lane] = TOKEN_NONE;
      end
    end

    always_ff @(posedge clk) begin
      row_data_q[lane] <= block[63:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Lock and row pop
  // ---------------------------------------------------------------------------
  logic                aligned_q;
  logic [ROW_BITS-1:0] row_count_q;
  logic [LANES-1:0]    class_valid_q;
  logic [LANES-1:0]    class_marker_q;
  logic                abort_pending_q;
  logic                row_fits;
  logic                abort_fits;
  logic [LANES-1:0]    discard;
  logic                lock;
  logic                row_pop;
  logic                row_zero;
  logic                violation;
  logic                overflow_any;
  logic                fault;
  logic                row_good;
  logic                marker_loss;
  logic                loss;
  logic                abort_load;

  // While unaligned, a head without the marker type is dropped at once. A
  // marker is classified in one cycle and popped or held in the next, which
  // keeps the lane number and fill compare off the block_ready path.
  assign discard  = (block_valid & ~head_marker_type) | (class_valid_q & ~class_marker_q);
  assign lock     = ~aligned_q & (&(class_valid_q & class_marker_q & block_valid));
  assign row_pop  = aligned_q & (&block_valid) & row_fits & ~abort_pending_q;

  assign block_ready = aligned_q ? {LANES{row_pop}} : (discard | {LANES{lock}});

  assign row_zero     = row_count_q == '0;
  assign violation    = row_zero ? ~&head_marker : |head_marker_type;
  assign overflow_any = |lane_overflow;
  assign fault        = (|lane_reset) | overflow_any;
  assign row_good     = row_pop & ~violation & ~fault;
  assign marker_loss  = aligned_q & ((|lane_reset) | (row_pop & violation));
  assign loss         = marker_loss | (aligned_q & overflow_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q       <= 1'b0;
      row_count_q     <= '0;
      class_valid_q   <= '0;
      class_marker_q  <= '0;
      abort_pending_q <= 1'b0;
    end else begin
      if (loss) begin
        aligned_q <= 1'b0;
      end else if (lock && !fault) begin
        aligned_q <= 1'b1;
      end

      if (lock) begin
        row_count_q <= ROW_BITS'(1);
      end else if (row_pop) begin
        row_count_q <= row_count_q + 1'b1;
      end

      // An overflow also discards a marker already held. The lane behind it
      // has lost a block, and a lock on that marker would misalign the rows.
      for (int lane = 0; lane < LANES; lane++) begin
        if (aligned_q || lock || !block_valid[lane] || block_ready[lane]) begin
          class_valid_q[lane] <= 1'b0;
        end else if (overflow_any) begin
          class_valid_q[lane]  <= 1'b1;
          class_marker_q[lane] <= 1'b0;
        end else if (!class_valid_q[lane]) begin
          class_valid_q[lane]  <= 1'b1;
          class_marker_q[lane] <= head_marker[lane];
        end
      end

      abort_pending_q <= loss | overflow_any | (abort_pending_q & ~abort_load);
    end
  end

  // ---------------------------------------------------------------------------
  // Row stage
  // ---------------------------------------------------------------------------
  logic                  row_valid_q;
  token_t                row_token_q [LANES];
  logic                  block_error_q;
  logic                  align_loss_q;
  logic                  overflow_event_q;
  logic                  row_has_token;

  assign abort_load = abort_pending_q & abort_fits;

  always_comb begin
    row_has_token = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      row_has_token = row_has_token | (head_token[lane] != TOKEN_NONE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q      <= 1'b0;
      block_error_q    <= 1'b0;
      align_loss_q     <= 1'b0;
      overflow_event_q <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        row_token_q[lane] <= TOKEN_NONE;
      end
    end else begin
      row_valid_q <= abort_load | (row_good & row_has_token);
      for (int lane = 0; lane < LANES; lane++) begin
        if (abort_load) begin
          row_token_q[lane] <= (lane == 0) ? TOKEN_ABORT : TOKEN_NONE;
        end else if (row_good) begin
          row_token_q[lane] <= head_token[lane];
        end else begin
          row_token_q[lane] <= TOKEN_NONE;
        end
      end
      block_error_q    <= row_pop & ~fault & (|head_error);
      align_loss_q     <= marker_loss;
      overflow_event_q <= overflow_any & aligned_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Compaction into the word queue
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]                 entry;
  logic [LANES-1:0]                 word_start;
  logic [LANES-1:0][RANK_BITS-1:0]  rank;
  logic [RANK_BITS-1:0]             entry_count;
  logic                             pending_start_q;
  logic                             start_carry;

  always_comb begin
    logic                 carry;
    logic [RANK_BITS-1:0] position;

    carry    = pending_start_q;
    position = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      entry[lane]      = row_valid_q
                       & (row_token_q[lane] == TOKEN_WORD || row_token_q[lane] == TOKEN_ABORT);
      word_start[lane] = carry;
      rank[lane]       = position;
      if (row_token_q[lane] == TOKEN_START) begin
        carry = 1'b1;
      end else if (entry[lane]) begin
        carry = 1'b0;
      end
      position = position + RANK_BITS'(entry[lane]);
    end
    entry_count = position;
    start_carry = carry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_start_q <= 1'b0;
    end else if (row_valid_q) begin
      pending_start_q <= start_carry;
    end
  end

  // ---------------------------------------------------------------------------
  // Word queue
  // ---------------------------------------------------------------------------
  logic [QUEUE_DEPTH-1:0][63:0] queue_data_q;
  logic [QUEUE_DEPTH-1:0]       queue_abort_q;
  logic [QUEUE_DEPTH-1:0]       queue_start_q;
  logic [QUEUE_BITS-1:0]        write_ptr_q;
  logic [QUEUE_BITS-1:0]        read_ptr_q;
  logic [QUEUE_BITS:0]          count_q;
  logic [QUEUE_BITS:0]          queue_room;
  logic [RANK_BITS-1:0]         head_need;
  logic [1:0]                   pop_count;

  // Room is counted after the row in flight and without this cycle's pop, so
  // no word is dropped whatever beat_ready does. Rows of idles, markers and
  // frame starts need no room and are always taken.
  assign queue_room = (QUEUE_BITS + 1)'(QUEUE_DEPTH) - count_q - (QUEUE_BITS + 1)'(entry_count);

  always_comb begin
    head_need = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      head_need = head_need + RANK_BITS'(head_entry[lane]);
    end
  end

  assign row_fits = (QUEUE_BITS + 1)'(head_need) <= queue_room;

  // An abort waits for room for a whole row. Overflow pulses that arrive while
  // the queue is full then merge into one abort beat.
  assign abort_fits = row_valid_q ? (count_q == '0) : (count_q <= (QUEUE_BITS + 1)'(QUEUE_DEPTH - LANES));

  // Sampled on the falling edge, once the reset of the rising edge has acted
  always @(negedge clk) begin
    assert (!(rst_n && int'(count_q) + int'(entry_count) > QUEUE_DEPTH))
      else $error("deskew word queue overrun");
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      logic [LANES-1:0] hit;
      logic [63:0]      data;
      logic             abort;
      logic             start;

      data  = '0;
      abort = 1'b0;
      start = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        hit[lane] = entry[lane]
                  & (QUEUE_BITS'(write_ptr_q + QUEUE_BITS'(rank[lane])) == QUEUE_BITS'(slot));
        if (row_token_q[lane] == TOKEN_WORD) begin
          data  = data  | ({64{hit[lane]}} & row_data_q[lane]);
          start = start | (hit[lane] & word_start[lane]);
        end else begin
          abort = abort | hit[lane];
        end
      end

      if (|hit) begin
        queue_data_q[slot] <= data;
      end
      if (!rst_n) begin
        queue_abort_q[slot] <= 1'b0;
        queue_start_q[slot] <= 1'b0;
      end else if (|hit) begin
        queue_abort_q[slot] <= abort;
        queue_start_q[slot] <= start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + QUEUE_BITS'(entry_count);
      read_ptr_q  <= read_ptr_q + QUEUE_BITS'(pop_count);
      count_q     <= count_q + (QUEUE_BITS + 1)'(entry_count) - (QUEUE_BITS + 1)'(pop_count);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------
  logic [QUEUE_BITS-1:0] next_ptr;
  logic                  have_first;
  logic                  have_second;
  logic                  first_abort;
  logic                  first_start;
  logic                  second_abort;
  logic                  second_start;
  logic [63:0]           first_data;
  logic [63:0]           second_data;
  logic                  full_beat;
  logic                  beat_load;
  logic                  upper_fill;
  logic                  beat_valid_q;
  logic [127:0]          beat_data_q;
  logic                  beat_half_q;
  logic                  beat_start_q;
  logic                  beat_abort_q;

  assign next_ptr     = read_ptr_q + 1'b1;
  assign have_first   = count_q != '0;
  assign have_second  = count_q >= (QUEUE_BITS + 1)'(2);
  assign first_abort  = queue_abort_q[read_ptr_q];
  assign first_start  = queue_start_q[read_ptr_q];
  assign first_data   = queue_data_q[read_ptr_q];
  assign second_abort = queue_abort_q[next_ptr];
  assign second_start = queue_start_q[next_ptr];
  assign second_data  = queue_data_q[next_ptr];

  // Two words form a full beat unless the second one opens a frame
  assign full_beat = have_second & ~first_abort & ~second_abort & ~second_start;
  assign beat_load = ~beat_valid_q | beat_ready;

  // A stalled 8-byte beat takes the next word into its upper half unless that
  // word opens a frame. Without this the deskew holds 72 bytes, not 80, while
  // the parser waits.
  assign upper_fill = ~beat_load & beat_half_q & have_first & ~first_abort & ~first_start;

  assign pop_count = (beat_load & have_first) ? (full_beat ? 2'd2 : 2'd1) : {1'b0, upper_fill};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_half_q  <= 1'b0;
      beat_start_q <= 1'b0;
      beat_abort_q <= 1'b0;
    end else if (beat_load) begin
      beat_valid_q <= have_first;
      beat_half_q  <= ~first_abort & ~full_beat;
      beat_start_q <= ~first_abort & first_start;
      beat_abort_q <= first_abort;
    end else if (upper_fill) begin
      beat_half_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_data_q <= {full_beat ? second_data : 64'd0, first_data};
    end else if (upper_fill) begin
      beat_data_q[127:64] <= first_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign beat_valid     = beat_valid_q;
  assign beat_data      = beat_data_q;
  assign beat_half      = beat_half_q;
  assign beat_start     = beat_start_q;
  assign beat_abort     = beat_abort_q;
  assign aligned        = aligned_q;
  assign block_error    = block_error_q;
  assign align_loss     = align_loss_q;
  assign overflow_event = overflow_event_q;

endmodule
