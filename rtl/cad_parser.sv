// ============================================================================
// cad_parser.sv  Record parser and ROB entry splitter
// ============================================================================

module cad_parser
  import cad_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ---------------------------------------------------------------------------
  // Beats from the deskew
  // ---------------------------------------------------------------------------
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_half,
  input  logic         beat_start,
  input  logic         beat_abort,
  output logic         beat_ready,

  input  logic         port_enable,

  // ---------------------------------------------------------------------------
  // Entries to the ROB
  // ---------------------------------------------------------------------------
  output logic         alloc_valid,
  output rob_entry_t   alloc_entry,
  input  logic         alloc_ready,

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  output logic         in_frame,
  output logic         format_error,
  output logic         length_error,
  output logic         frame_end,
  output logic         frame_abort
);

  // ===========================================================================
  // Types
  // ===========================================================================
  typedef struct packed {
    logic         start;
    logic         abort_frame;
    logic         half;
    logic [127:0] data;
  } beat_t;

  typedef enum logic [2:0] {
    RECORD_ADD   = 3'd0,
    RECORD_RUN   = 3'd1,
    RECORD_COPY  = 3'd2,
    RECORD_TCOPY = 3'd3,
    RECORD_END   = 3'd4,
    RECORD_ABORT = 3'd5
  } record_kind_t;

  // A walking job keeps its source byte address in data[39:0]. Last and count
  // describe the next entry of the job.
  typedef struct packed {
    entry_kind_t  kind;
    logic         walk;
    logic [127:0] data;
    logic [16:0]  remain;
    logic         last;
    logic [4:0]   count;
    logic [3:0]   distance;
    logic [3:0]   step;
  } job_t;

  // ===========================================================================
  // Input skid buffer
  // ===========================================================================
  beat_t       skid_q [2];
  logic [1:0]  skid_count_q;
  logic        skid_read_q;
  logic        skid_write_q;
  logic        beat_ready_q;

  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;
  beat_t       head;
  logic        head_valid;

  assign beat_ready = beat_ready_q;
  assign skid_push  = beat_valid & beat_ready_q;
  assign head       = skid_q[skid_read_q];
  assign head_valid = skid_count_q != 2'd0;

  logic [1:0]  skid_count_pushed;

  assign skid_count_pushed = skid_count_q + {1'b0, skid_push};
  assign skid_count_next   = skid_count_pushed - {1'b0, skid_pop};

  // Pointers and registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
      skid_read_q  <= 1'b0;
      skid_write_q <= 1'b0;
      beat_ready_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      beat_ready_q <= skid_pop | (skid_count_pushed != 2'd2);
      if (skid_push) begin
        skid_write_q <= !skid_write_q;
      end
      if (skid_pop) begin
        skid_read_q <= !skid_read_q;
      end
    end
  end

  // Skid storage
  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_q[skid_write_q] <= '{start: beat_start, abort_frame: beat_abort, half: beat_half, data: beat_data};
    end
  end

  // ===========================================================================
  // Window and record decode
  // ===========================================================================
  logic [255:0] window_q;
  logic [5:0]   fill_q;
  logic         frame_q;

  logic         s2_free;
  logic         kill;

  // Opcode at the head
  logic [7:0]   opcode;
  logic         is_add;
  logic         is_run;
  logic         is_copy;
  logic         is_tcopy;
  logic         is_end;
  logic         is_known;
  logic [3:0]   shift_amount;
  logic [4:0]   record_bytes;

  assign opcode   = window_q[7:0];
  assign is_add   = opcode[7:4] == OP_ADD;
  assign is_run   = opcode == OP_RUN;
  assign is_copy  = opcode == OP_COPY;
  assign is_tcopy = opcode == OP_TCOPY;
  assign is_end   = opcode == OP_END;
  assign is_known = is_add | is_run | is_copy | is_tcopy | is_end;

  // Record size, less two
  always_comb begin
    if (is_add) begin
      shift_amount = opcode[3:0];
    end else if (is_run) begin
      shift_amount = 4'd2;
    end else if (is_copy) begin
      shift_amount = 4'd6;
    end else begin
      shift_amount = 4'd3;
    end
  end

  assign record_bytes = {1'b0, shift_amount} + 5'd2;

  // Head events
  logic         complete;
  logic         unknown;
  logic         head_data;
  logic         head_marker;
  logic         decode_fire;
  logic         error_fire;
  logic         boundary_fire;
  logic         end_fire;
  logic         closing;
  logic         load_new;
  logic         append;
  logic         clear;

  // Completeness compares the fill with each record size straight from the
  // opcode flops, so that the select of the window shifter settles early.
  always_comb begin
    if (is_add) begin
      complete = fill_q >= {2'b00, opcode[3:0]} + 6'd2;
    end else if (is_run) begin
      complete = fill_q >= 6'd4;
    end else if (is_copy) begin
      complete = fill_q >= 6'd8;
    end else begin
      complete = is_known & (fill_q >= 6'd5);
    end
  end

  assign unknown     = (fill_q != 6'd0) & !is_known;
  assign head_data   = head_valid & !head.start & !head.abort_frame;
  assign head_marker = head_valid & (head.start | head.abort_frame);

  // A frame start or abort waits until every complete record ahead of it is decoded
  assign decode_fire   = frame_q & complete & s2_free;
  assign error_fire    = frame_q & unknown & s2_free;
  assign boundary_fire = frame_q & !complete & !unknown & head_marker & s2_free;
  assign end_fire      = decode_fire & is_end;
  assign closing       = end_fire | error_fire | boundary_fire;
  assign load_new      = head_valid & head.start & port_enable & (!frame_q | closing);
  assign clear         = closing | kill;

  // Room for the head beat
  // When the held bytes leave no room, the beat still fits if the record that
  // leaves in this cycle is at least the overflow (excess). The compare is made
  // per record class to keep the adder out of the skid pop.
  logic [5:0]   beat_bytes;
  logic         room_held;
  logic [5:0]   excess;
  logic         room_after;

  assign beat_bytes = head.half ? 6'd8 : 6'd16;
  assign room_held  = head.half ? (fill_q <= 6'd24) : (fill_q <= 6'd16);
  assign excess     = head.half ? fill_q - 6'd24 : fill_q - 6'd16;

  always_comb begin
    if (is_add) begin
      room_after = {2'b00, opcode[3:0]} + 6'd2 >= excess;
    end else if (is_run) begin
      room_after = excess <= 6'd4;
    end else if (is_copy) begin
      room_after = excess <= 6'd8;
    end else begin
      room_after = excess <= 6'd5;
    end
  end

  assign append = frame_q & head_data & (room_held | (decode_fire & room_after));

  // Fill count
  logic [5:0]   fill_rest;
  logic [5:0]   fill_grown;
  logic [5:0]   fill_swapped;
  logic [5:0]   fill_next;

  assign fill_rest    = fill_q - {1'b0, record_bytes};
  assign fill_grown   = fill_q + beat_bytes;
  assign fill_swapped = fill_grown - {1'b0, record_bytes};

  always_comb begin
    if (load_new) begin
      fill_next = beat_bytes;
    end else if (clear) begin
      fill_next = 6'd0;
    end else if (decode_fire) begin
      fill_next = append ? fill_swapped : fill_rest;
    end else begin
      fill_next = append ? fill_grown : fill_q;
    end
  end

  // Bytes outside a frame, and starts while the port is disabled, are dropped
  assign skid_pop = append
                  | load_new
                  | (!frame_q & head_valid & !(head.start & port_enable))
                  | (boundary_fire & head.abort_frame);

  // Beat placed behind the held bytes
  logic [383:0] beat_placed;
  logic [383:0] keep_mask;
  logic [383:0] merged;

  assign beat_placed = {256'd0, head.data} << {fill_q, 3'b000};

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      keep_mask[8*i +: 8] = (i < int'(fill_q)) ? 8'hFF : 8'h00;
    end
  end

  assign merged = ({128'd0, window_q} & keep_mask) | beat_placed;

  // Shift out the decoded record
  // Every record is at least two bytes, so the shifter starts at byte 2. Its
  // amount comes from the opcode flops and settles well before the merged
  // bytes, which keeps the decode off the critical path.
  logic [255:0] record_shifted;
  logic [255:0] window_shifted;
  logic [255:0] window_next;

  assign record_shifted = 256'(merged[383:16] >> {shift_amount, 3'b000});
  assign window_shifted = decode_fire ? record_shifted : merged[255:0];

  assign window_next = {window_shifted[255:128], load_new ? head.data : window_shifted[127:0]};

  // Window registers
  always_ff @(posedge clk) begin
    window_q <= window_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q  <= 6'd0;
      frame_q <= 1'b0;
    end else begin
      fill_q  <= fill_next;
      frame_q <= load_new | (frame_q & !clear);
    end
  end

  assign in_frame = frame_q;

  // ===========================================================================
  // Record checks and job build
  // ===========================================================================
  logic         s2_valid_q;
  record_kind_t s2_kind_q;
  logic         s2_format_q;
  logic [3:0]   s2_size_q;
  logic [127:0] s2_bytes_q;
  logic [31:0]  target_q;

  logic         s2_load;
  logic         s2_move;
  logic         fifo_room;
  record_kind_t s2_kind_next;

  assign s2_move = s2_valid_q & fifo_room;
  assign s2_free = !s2_valid_q | s2_move;
  assign s2_load = (decode_fire | error_fire | boundary_fire) & !kill;

  // Record class
  always_comb begin
    if (error_fire | boundary_fire) begin
      s2_kind_next = RECORD_ABORT;
    end else if (is_add) begin
      s2_kind_next = RECORD_ADD;
    end else if (is_run) begin
      s2_kind_next = RECORD_RUN;
    end else if (is_copy) begin
      s2_kind_next = RECORD_COPY;
    end else if (is_tcopy) begin
      s2_kind_next = RECORD_TCOPY;
    end else begin
      s2_kind_next = RECORD_END;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else if (s2_free) begin
      s2_valid_q <= s2_load;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_free) begin
      s2_kind_q   <= s2_kind_next;
      s2_format_q <= error_fire | (boundary_fire & head.start);
      s2_size_q   <= opcode[3:0];
      s2_bytes_q  <= window_q[135:8];
    end
  end

  // Fields, little-endian after the opcode
  logic [15:0]  run_length;
  logic [39:0]  copy_address;
  logic [15:0]  copy_length;
  logic [15:0]  tcopy_distance;
  logic [15:0]  tcopy_length;
  logic [31:0]  end_length;
  logic [15:0]  length_field;

  assign run_length     = s2_bytes_q[23:8];
  assign copy_address   = s2_bytes_q[39:0];
  assign copy_length    = s2_bytes_q[55:40];
  assign tcopy_distance = s2_bytes_q[15:0];
  assign tcopy_length   = s2_bytes_q[31:16];
  assign end_length     = s2_bytes_q[31:0];

  always_comb begin
    case (s2_kind_q)
      RECORD_ADD:   length_field = {12'd0, s2_size_q};
      RECORD_RUN:   length_field = run_length;
      RECORD_COPY:  length_field = copy_length;
      default:      length_field = tcopy_length;
    endcase
  end

  // Target copy checks and source start
  logic         distance_bad;
  logic         distance_short;
  logic [9:0]   source_start;
  logic [3:0]   pattern_step;
  logic         frame_done;

  assign distance_bad   = (tcopy_distance[15:10] != 6'd0)
                        | ((target_q[31:10] == 22'd0) & (target_q[9:0] <= tcopy_distance[9:0]));
  assign distance_short = tcopy_distance[9:0] < 10'd15;
  assign source_start   = target_q[9:0] + ~tcopy_distance[9:0];
  assign kill           = s2_move & (s2_kind_q == RECORD_TCOPY) & distance_bad;
  assign frame_done     = kill | (s2_kind_q == RECORD_END) | (s2_kind_q == RECORD_ABORT);

  // Phase step, 16 mod d
  always_comb begin
    case (tcopy_distance[3:0])
      4'd2:    pattern_step = 4'd1;
      4'd4:    pattern_step = 4'd1;
      4'd5:    pattern_step = 4'd4;
      4'd6:    pattern_step = 4'd2;
      4'd8:    pattern_step = 4'd7;
      4'd9:    pattern_step = 4'd6;
      4'd10:   pattern_step = 4'd5;
      4'd11:   pattern_step = 4'd4;
      4'd12:   pattern_step = 4'd3;
      4'd13:   pattern_step = 4'd2;
      4'd14:   pattern_step = 4'd1;
      default: pattern_step = 4'd0;
    endcase
  end

  job_t         s2_job;
  logic [3:0]   first_offset;
  logic [4:0]   first_limit;

  // Job build
  always_comb begin
    s2_job          = '0;
    s2_job.remain   = {1'b0, length_field} + 17'd1;
    s2_job.data     = s2_bytes_q;
    s2_job.distance = tcopy_distance[3:0] + 4'd1;
    s2_job.step     = pattern_step;
    case (s2_kind_q)
      RECORD_ADD: begin
        s2_job.kind = ENTRY_LIT;
      end
      RECORD_RUN: begin
        s2_job.kind = ENTRY_LIT;
        s2_job.data = {16{s2_bytes_q[7:0]}};
      end
      RECORD_COPY: begin
        s2_job.kind = ENTRY_REF;
        s2_job.walk = 1'b1;
        s2_job.data = {88'd0, copy_address};
      end
      RECORD_TCOPY: begin
        if (distance_short) begin
          s2_job.kind = ENTRY_PAT;
        end else begin
          s2_job.kind = ENTRY_TGT;
          s2_job.walk = 1'b1;
          s2_job.data = {118'd0, source_start};
        end
      end
      default: begin
        s2_job.kind = ENTRY_END;
      end
    endcase

    // First entry of the job
    first_offset  = s2_job.walk ? s2_job.data[3:0] : 4'd0;
    first_limit   = 5'd16 - {1'b0, first_offset};
    s2_job.last   = (length_field[15:5] == 11'd0) & (length_field[4:0] < first_limit);
    s2_job.count  = s2_job.last ? length_field[4:0] + 5'd1 : first_limit;

    if (kill | (s2_job.kind == ENTRY_END)) begin
      s2_job.kind   = ENTRY_END;
      s2_job.walk   = 1'b0;
      s2_job.remain = 17'd0;
      s2_job.last   = 1'b1;
      s2_job.count  = 5'd0;
    end
  end

  // Running target length
  logic [32:0]  target_sum;

  assign target_sum = {target_q, 1'b1} + {16'd0, length_field, 1'b1};

  // Frame length and events
  logic format_error_q;
  logic length_error_q;
  logic frame_end_q;
  logic frame_abort_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_q       <= 32'd0;
      format_error_q <= 1'b0;
      length_error_q <= 1'b0;
      frame_end_q    <= 1'b0;
      frame_abort_q  <= 1'b0;
    end else begin
      format_error_q <= s2_move & (kill | ((s2_kind_q == RECORD_ABORT) & s2_format_q));
      length_error_q <= s2_move & (s2_kind_q == RECORD_END) & (end_length != target_q);
      frame_end_q    <= s2_move & (s2_kind_q == RECORD_END);
      frame_abort_q  <= s2_move & (kill | (s2_kind_q == RECORD_ABORT));
      if (s2_move) begin
        if (frame_done) begin
          target_q <= 32'd0;
        end else begin
          target_q <= target_sum[32:1];
        end
      end
    end
  end

  assign format_error = format_error_q;
  assign length_error = length_error_q;
  assign frame_end    = frame_end_q;
  assign frame_abort  = frame_abort_q;

  // ===========================================================================
  // Job queue
  // ===========================================================================
  job_t        fifo_q [2];
  logic [1:0]  fifo_count_q;
  logic        fifo_read_q;
  logic        fifo_write_q;
  logic        fifo_pop;
  job_t        fifo_head;

  // Room comes from the registered count to keep alloc_ready out of the
  // decode path. Two places still carry one record per cycle.
  assign fifo_room = fifo_count_q != 2'd2;
  assign fifo_head = fifo_q[fifo_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count_q <= 2'd0;
      fifo_read_q  <= 1'b0;
      fifo_write_q <= 1'b0;
    end else begin
      fifo_count_q <= fifo_count_q + {1'b0, s2_move} - {1'b0, fifo_pop};
      if (s2_move) begin
        fifo_write_q <= !fifo_write_q;
      end
      if (fifo_pop) begin
        fifo_read_q <= !fifo_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_move) begin
      fifo_q[fifo_write_q] <= s2_job;
    end
  end

  // ===========================================================================
  // Entry split
  // ===========================================================================
  job_t        job_q;
  logic        job_valid_q;
  logic [3:0]  job_phase_q;
  logic        job_first_q;

  rob_entry_t  entry;
  logic        job_take;
  logic        job_reload;

  // Entry fields
  always_comb begin
    entry       = '0;
    entry.kind  = job_q.kind;
    entry.data  = job_q.data;
    entry.count = job_q.count;
    if (job_q.walk) begin
      entry.beat   = job_q.data[39:4];
      entry.offset = job_q.data[3:0];
    end
    if (job_q.kind == ENTRY_PAT) begin
      entry.distance = job_q.distance;
      entry.phase    = job_phase_q;
      entry.first    = job_first_q;
    end
  end

  // Next entry of the same job
  // After the first entry a walk is beat aligned, so every later entry but the
  // last carries 16 bytes.
  logic [16:0] advance_remain;
  logic        advance_last;
  logic [35:0] advance_beat;
  logic [4:0]  phase_sum;
  logic [4:0]  phase_wrap;
  logic [3:0]  advance_phase;

  assign advance_remain = job_q.remain - {12'd0, job_q.count};
  assign advance_last   = advance_remain <= 17'd16;
  assign phase_sum      = {1'b0, job_phase_q} + {1'b0, job_q.step};
  assign phase_wrap     = phase_sum - {1'b0, job_q.distance};
  assign advance_phase  = phase_wrap[4] ? phase_sum[3:0] : phase_wrap[3:0];

  // Window beats wrap at 64 so the upper beat bits of a target entry stay zero
  always_comb begin
    advance_beat = job_q.data[39:4] + 36'd1;
    if (job_q.kind == ENTRY_TGT) begin
      advance_beat[35:6] = 30'd0;
    end
  end

  // Handshake
  assign job_take   = job_valid_q & alloc_ready;
  assign job_reload = !job_valid_q | (job_take & job_q.last);
  assign fifo_pop   = job_reload & (fifo_count_q != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid_q <= 1'b0;
    end else if (job_reload) begin
      job_valid_q <= fifo_count_q != 2'd0;
    end
  end

  // Job register
  // Kind and count clear in reset because they leave on alloc_entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_q.kind  <= ENTRY_END;
      job_q.count <= 5'd0;
    end else if (job_reload) begin
      job_q       <= fifo_head;
      job_phase_q <= 4'd0;
      job_first_q <= 1'b1;
    end else if (job_take) begin
      job_q.remain <= advance_remain;
      job_q.last   <= advance_last;
      job_q.count  <= advance_last ? advance_remain[4:0] : 5'd16;
      if (job_q.walk) begin
        job_q.data[39:0] <= {advance_beat, 4'd0};
      end
      job_phase_q <= advance_phase;
      job_first_q <= 1'b0;
    end
  end

  // Entries leave straight from the job register, masked but not
  // recombined, so the ROB sees them at flop timing.
  assign alloc_valid = job_valid_q;
  assign alloc_entry = entry;

  // ===========================================================================
  // Assertions
  // ===========================================================================
  always @(negedge clk) begin
    if (rst_n) begin
      assert (!kill | frame_q | load_new);
      assert (!(skid_push & (skid_count_q == 2'd2) & !skid_pop));
      assert (fill_q <= 6'd32);
    end
  end

endmodule
