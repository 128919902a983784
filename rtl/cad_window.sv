// ============================================================================
// cad_window.sv  Target window, funnel shifter and output register
// ============================================================================

module cad_window
  import cad_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         retire_valid,
  input  rob_entry_t   retire_entry,
  output logic         retire_ready,

  output logic         tgt_valid,
  output logic [127:0] tgt_data,
  output logic [15:0]  tgt_be,
  input  logic         tgt_credit,

  output logic         beat_event
);

  typedef enum logic [1:0] {
    SOURCE_DATA   = 2'd0,
    SOURCE_WINDOW = 2'd1,
    SOURCE_OUTPUT = 2'd2,
    SOURCE_WRITE  = 2'd3
  } source_t;

  // ---------------------------------------------------------------------------
  // Pattern byte positions
  // ---------------------------------------------------------------------------
  // Byte i of the first entry of a copy at distance d is byte i mod d of the
  // base, the d target bytes before the copy. Every entry of a copy but the
  // last carries 16 bytes, and the pattern repeats every period (the largest
  // multiple of d within a beat). Byte i of a later entry is therefore byte
  // i + 16 - period of the entry before it, taken one period lower where
  // that passes the end of the beat.
  function automatic int pattern_position(bit next, int byte_index, int distance);
    int period;
    if (!next) begin
      return byte_index % distance;
    end
    period = (16 / distance) * distance;
    if (byte_index < period) begin
      return byte_index + 16 - period;
    end
    return byte_index + 16 - 2 * period;
  endfunction

  function automatic bit pattern_used(bit next, int byte_index, int position);
    bit used;
    used = 1'b0;
    for (int d = 1; d < 16; d++) begin
      used |= pattern_position(next, byte_index, d) == position;
    end
    return used;
  endfunction

  // Byte i draws on only a few positions over all distances, so its
  // multiplexer is indexed by a compact code rather than by position.
  function automatic int pattern_code(bit next, int byte_index, int distance);
    int code;
    code = 0;
    for (int position = 0; position < 16; position++) begin
      if (pattern_used(next, byte_index, position)) begin
        if (position == pattern_position(next, byte_index, distance)) begin
          return code;
        end
        code++;
      end
    end
    return code;
  endfunction

  function automatic int pattern_candidate(bit next, int byte_index, int code);
    int count;
    count = 0;
    for (int position = 0; position < 16; position++) begin
      if (pattern_used(next, byte_index, position)) begin
        if (count == code) begin
          return position;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [63:0] pattern_codes(bit next, int byte_index);
    logic [63:0] codes;
    codes = '0;
    for (int d = 1; d < 16; d++) begin
      codes[d*4 +: 4] = 4'(pattern_code(next, byte_index, d));
    end
    return codes;
  endfunction

  function automatic int pattern_candidates(bit next, int byte_index);
    int count;
    count = 0;
    for (int position = 0; position < 16; position++) begin
      if (pattern_used(next, byte_index, position)) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Retire stage register
  // ---------------------------------------------------------------------------
  logic         s0_valid;
  entry_kind_t  s0_kind;
  logic [127:0] s0_data;
  logic [5:0]   s0_beat;
  logic [3:0]   s0_offset;
  logic [4:0]   s0_count;
  logic [3:0]   s0_distance;
  logic [3:0]   s0_phase;
  logic         s0_first;
  logic         s0_advance;

  assign retire_ready = !s0_valid || s0_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else if (retire_ready) begin
      s0_valid <= retire_valid;
    end
  end

  // The wide stage registers hold while the port waits for misses or
  // credits, so each group runs on its own gated clock.
  logic retire_clk;

  cad_clk_gate u_retire_gate (
    .clk       (clk),
    .enable    (retire_ready && retire_valid),
    .scan_en   (scan_en),
    .gated_clk (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    s0_kind     <= retire_entry.kind;
    s0_data     <= retire_entry.data;
    s0_beat     <= retire_entry.beat[5:0];
    s0_offset   <= retire_entry.offset;
    s0_count    <= retire_entry.count;
    s0_distance <= retire_entry.distance;
    s0_phase    <= retire_entry.phase;
    s0_first    <= retire_entry.first;
  end

  // ---------------------------------------------------------------------------
  // Output assembly position
  // ---------------------------------------------------------------------------
  logic [3:0] fill;
  logic [5:0] beat_index;
  logic       s0_is_end;
  logic       s0_is_window;
  logic       s0_is_pattern;
  logic [4:0] fill_sum;
  logic       s0_emit;
  logic [3:0] s0_source_offset;
  logic [3:0] s0_rotate;
  logic [15:0] s0_keep;

  assign s0_is_end        = s0_kind == ENTRY_END;
  assign s0_is_window     = s0_kind == ENTRY_TGT;
  assign s0_is_pattern    = s0_kind == ENTRY_PAT;
  assign fill_sum         = {1'b0, fill} + s0_count;
  assign s0_emit          = s0_is_end ? fill != 4'd0 : fill_sum[4];
  assign s0_source_offset = (s0_kind == ENTRY_REF || s0_is_window) ? s0_offset : 4'd0;
  assign s0_rotate        = fill - s0_source_offset;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      s0_keep[p] = 4'(p) < fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill       <= '0;
      beat_index <= '0;
    end else if (s0_advance) begin
      if (s0_is_end) begin
        fill       <= '0;
        beat_index <= '0;
      end else begin
        fill       <= fill_sum[3:0];
        beat_index <= beat_index + 6'(s0_emit);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge stage state
  // ---------------------------------------------------------------------------
  logic         s1_valid;
  logic         s1_emit;
  logic         s1_flush;
  logic [15:0]  s1_keep;
  logic [3:0]   s1_rotate;
  source_t      s1_source;
  logic [5:0]   s1_index;
  logic [127:0] s1_data;
  logic         s1_stall;
  logic         s1_fire;

  logic [127:0] assembly;
  logic [5:0]   out_index;
  logic [127:0] written_data;
  logic [2:0]   credits;
  logic         credit_return;
  logic         credit_ok;

  // ---------------------------------------------------------------------------
  // Advance control
  // ---------------------------------------------------------------------------
  // The first entry of a short-distance copy waits for an empty merge stage,
  // so that the assembly and output registers hold every byte before it.
  logic pattern_wait;
  logic s1_free;

  assign pattern_wait = s0_is_pattern && s0_first && s1_valid;
  assign s1_free      = !s1_valid || !s1_stall;
  assign s0_advance   = s0_valid && s1_free && !pattern_wait;

  // ---------------------------------------------------------------------------
  // Dependency match
  // ---------------------------------------------------------------------------
  // A beat that the merge stage completes in this cycle is in the output
  // register at the next one. A beat in the output register now is written
  // on the same edge as this read, so its read data is not used.
  logic    hit_merge;
  logic    hit_output;
  source_t s0_source;
  logic    read_enable;

  assign hit_merge   = s1_valid && s1_emit && !s1_flush && s1_index == s0_beat;
  assign hit_output  = tgt_valid && out_index == s0_beat;
  assign read_enable = s0_advance && s0_is_window;

  always_comb begin
    s0_source = SOURCE_DATA;
    if (s0_is_window) begin
      if (hit_merge) begin
        s0_source = SOURCE_OUTPUT;
      end else if (hit_output) begin
        s0_source = SOURCE_WRITE;
      end else begin
        s0_source = SOURCE_WINDOW;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern source
  // ---------------------------------------------------------------------------
  // The last 16 target bytes sit at their byte positions in the assembly
  // and the output register, so one rotation brings the base to byte 0.
  logic [127:0] recent;
  logic [3:0]   base_start;
  logic [255:0] recent_doubled;
  logic [127:0] base_bytes;
  logic [127:0] pattern_first;
  logic [127:0] pattern_next;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      recent[p*8 +: 8] = s0_keep[p] ? assembly[p*8 +: 8] : tgt_data[p*8 +: 8];
    end
  end

  assign base_start     = fill - s0_distance;
  assign recent_doubled = {recent, recent} >> {base_start, 3'b000};
  assign base_bytes     = recent_doubled[127:0];

  for (genvar i = 0; i < 16; i++) begin : g_pattern
    localparam int FIRST_COUNT = pattern_candidates(0, i);
    localparam int NEXT_COUNT  = pattern_candidates(1, i);

    logic [7:0] first_candidate [FIRST_COUNT];
    logic [7:0] next_candidate  [NEXT_COUNT];
    logic [3:0] first_code;
    logic [3:0] next_code;

    // Candidate positions are parameters, because Verilator evaluates a
    // constant function in a select at run time, loops and modulo included.
    for (genvar c = 0; c < FIRST_COUNT; c++) begin : g_first
      localparam int POSITION = pattern_candidate(0, i, c);

      assign first_candidate[c] = base_bytes[POSITION*8 +: 8];
    end

    for (genvar c = 0; c < NEXT_COUNT; c++) begin : g_next
      localparam int POSITION = pattern_candidate(1, i, c);

      assign next_candidate[c] = s1_data[POSITION*8 +: 8];
    end

    localparam logic [63:0] FIRST_CODES = pattern_codes(0, i);
    localparam logic [63:0] NEXT_CODES  = pattern_codes(1, i);

    assign first_code = FIRST_CODES[s0_distance*4 +: 4];
    assign next_code  = NEXT_CODES[s0_distance*4 +: 4];

    assign pattern_first[i*8 +: 8] = first_candidate[first_code];
    assign pattern_next[i*8 +: 8]  = next_candidate[next_code];
  end

  logic [127:0] s0_stage_data;

  always_comb begin
    s0_stage_data = s0_data;
    if (s0_is_end) begin
      s0_stage_data = '0;
    end else if (s0_is_pattern) begin
      s0_stage_data = s0_first ? pattern_first : pattern_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Window register files
  // ---------------------------------------------------------------------------
  logic [127:0] window_data;

  cad_rf_64x64 u_rf_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (s0_beat),
    .read_data     (window_data[63:0]),
    .write_enable  (tgt_valid),
    .write_address (out_index),
    .write_data    (tgt_data[63:0])
  );

  cad_rf_64x64 u_rf_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (s0_beat),
    .read_data     (window_data[127:64]),
    .write_enable  (tgt_valid),
    .write_address (out_index),
    .write_data    (tgt_data[127:64])
  );

  // ---------------------------------------------------------------------------
  // Funnel and merge
  // ---------------------------------------------------------------------------
  logic [127:0] near_source;
  logic [127:0] source;
  logic [255:0] doubled;
  logic [127:0] rotated;
  logic [127:0] merged;
  logic [127:0] carried;

  always_comb begin
    case (s1_source)
      SOURCE_OUTPUT: near_source = tgt_data;
      SOURCE_WRITE:  near_source = written_data;
      default:       near_source = s1_data;
    endcase
  end

  assign source  = s1_source == SOURCE_WINDOW ? window_data : near_source;
  assign doubled = {source, source} << {s1_rotate, 3'b000};
  assign rotated = doubled[255:128];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      merged[p*8 +: 8]  = s1_keep[p] ? assembly[p*8 +: 8] : rotated[p*8 +: 8];
      carried[p*8 +: 8] = s1_keep[p] && !s1_emit ? assembly[p*8 +: 8] : rotated[p*8 +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Merge stage
  // ---------------------------------------------------------------------------
  // A stalled entry keeps its source bytes in its own data register, because
  // the write stage and the read data move on while it waits for a credit.
  assign credit_ok = credits != 3'd0 || credit_return;
  assign s1_stall  = s1_valid && s1_emit && !credit_ok;
  assign s1_fire   = s1_valid && !s1_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_free) begin
      s1_valid <= s0_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_advance) begin
      s1_emit   <= s0_emit;
      s1_flush  <= s0_is_end;
      s1_keep   <= s0_keep;
      s1_rotate <= s0_rotate;
      s1_index  <= beat_index;
    end
  end

  logic stage_clk;
  logic assembly_clk;

  cad_clk_gate u_stage_gate (
    .clk       (clk),
    .enable    (s0_advance || s1_stall),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (s0_advance) begin
      s1_source <= s0_source;
      s1_data   <= s0_stage_data;
    end else begin
      s1_source <= SOURCE_DATA;
      s1_data   <= source;
    end
  end

  cad_clk_gate u_assembly_gate (
    .clk       (clk),
    .enable    (s1_fire),
    .scan_en   (scan_en),
    .gated_clk (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly <= carried;
  end

  // ---------------------------------------------------------------------------
  // Output register and write stage
  // ---------------------------------------------------------------------------
  logic out_load;

  assign out_load = s1_fire && s1_emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tgt_valid <= 1'b0;
      tgt_be    <= '0;
    end else begin
      tgt_valid <= out_load;
      if (out_load) begin
        tgt_be <= s1_flush ? s1_keep : '1;
      end
    end
  end

  logic output_clk;
  logic write_clk;

  cad_clk_gate u_output_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    tgt_data  <= merged;
    out_index <= s1_index;
  end

  cad_clk_gate u_write_gate (
    .clk       (clk),
    .enable    (tgt_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    written_data <= tgt_data;
  end

  assign beat_event = tgt_valid;

  // ---------------------------------------------------------------------------
  // Target credits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= 3'(TGT_CREDITS);
    end else begin
      credit_return <= tgt_credit;
      credits       <= credits + 3'(credit_return) - 3'(out_load);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  logic       last_pattern;
  logic [4:0] last_count;
  logic [3:0] last_phase;
  logic [3:0] last_distance;

  always_ff @(posedge clk) begin
    if (s0_advance) begin
      last_pattern  <= s0_is_pattern;
      last_count    <= s0_count;
      last_phase    <= s0_phase;
      last_distance <= s0_distance;
    end
  end

  assert property (@(negedge clk) disable iff (!rst_n)
    !$past(read_enable && tgt_valid && s0_beat == out_index)
    || s1_source != SOURCE_WINDOW);

  assert property (@(negedge clk) disable iff (!rst_n)
    !out_load || credits != 3'd0 || credit_return);

  assert property (@(negedge clk) disable iff (!rst_n)
    credits + 3'(credit_return) <= 3'(TGT_CREDITS));

  assert property (@(negedge clk) disable iff (!rst_n)
    !(s0_valid && s0_is_pattern) || s0_distance != 4'd0 && s0_phase < s0_distance);

  assert property (@(negedge clk) disable iff (!rst_n)
    !(s0_valid && s0_is_pattern && !s0_first)
    || last_pattern && last_count == 5'd16 && last_distance == s0_distance
       && s0_phase == 4'((5'(last_phase) + 5'd16) % 5'(s0_distance)));

  assert property (@(negedge clk) disable iff (!rst_n)
    !s0_valid || s0_is_end
    || s0_count != 5'd0 && 5'(s0_source_offset) + s0_count <= 5'd16);

endmodule
