// ============================================================================
// cad_tb.sv  Self-checking top-level testbench of cad_top
// ============================================================================

`timescale 1ns/1ps

module cad_tb;
  import cad_tb_pkg::*;

`ifdef CAD_ROB_DEPTH
  localparam int ROB_DEPTH = `CAD_ROB_DEPTH;
`else
  localparam int ROB_DEPTH = 12;
`endif

  localparam int RISK_NONE   = 0;
  localparam int RISK_RECORD = 1;
  localparam int RISK_BEAT   = 2;
  localparam int NEVER       = 32'h7FFF_FFFF;
  localparam int GAP_OFFSETS = 2;

  // ===========================================================================
  // Design signals
  // ===========================================================================
  logic         core_clk;
  logic         core_rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  logic         rx_clk   [4][4];
  logic         rx_rst_n [4][4];
  logic [65:0]  rx_block [4][4];
  logic         rx_valid [4][4];

  logic [127:0] tgt_data  [4];
  logic [15:0]  tgt_be    [4];
  logic         tgt_valid [4];
  logic         tgt_ready [4];

  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // ===========================================================================
  // Design and reference store
  // ===========================================================================
  cad_top dut (
    .p0_l0_rx_clk          (rx_clk[0][0]),
    .p0_l0_rx_rst_n        (rx_rst_n[0][0]),
    .p0_l0_rx_block        (rx_block[0][0]),
    .p0_l0_rx_valid        (rx_valid[0][0]),
    .p0_l1_rx_clk          (rx_clk[0][1]),
    .p0_l1_rx_rst_n        (rx_rst_n[0][1]),
    .p0_l1_rx_block        (rx_block[0][1]),
    .p0_l1_rx_valid        (rx_valid[0][1]),
    .p0_l2_rx_clk          (rx_clk[0][2]),
    .p0_l2_rx_rst_n        (rx_rst_n[0][2]),
    .p0_l2_rx_block        (rx_block[0][2]),
    .p0_l2_rx_valid        (rx_valid[0][2]),
    .p0_l3_rx_clk          (rx_clk[0][3]),
    .p0_l3_rx_rst_n        (rx_rst_n[0][3]),
    .p0_l3_rx_block        (rx_block[0][3]),
    .p0_l3_rx_valid        (rx_valid[0][3]),
    .p1_l0_rx_clk          (rx_clk[1][0]),
    .p1_l0_rx_rst_n        (rx_rst_n[1][0]),
    .p1_l0_rx_block        (rx_block[1][0]),
    .p1_l0_rx_valid        (rx_valid[1][0]),
    .p1_l1_rx_clk          (rx_clk[1][1]),
    .p1_l1_rx_rst_n        (rx_rst_n[1][1]),
    .p1_l1_rx_block        (rx_block[1][1]),
    .p1_l1_rx_valid        (rx_valid[1][1]),
    .p1_l2_rx_clk          (rx_clk[1][2]),
    .p1_l2_rx_rst_n        (rx_rst_n[1][2]),
    .p1_l2_rx_block        (rx_block[1][2]),
    .p1_l2_rx_valid        (rx_valid[1][2]),
    .p1_l3_rx_clk          (rx_clk[1][3]),
    .p1_l3_rx_rst_n        (rx_rst_n[1][3]),
    .p1_l3_rx_block        (rx_block[1][3]),
    .p1_l3_rx_valid        (rx_valid[1][3]),
    .p2_l0_rx_clk          (rx_clk[2][0]),
    .p2_l0_rx_rst_n        (rx_rst_n[2][0]),
    .p2_l0_rx_block        (rx_block[2][0]),
    .p2_l0_rx_valid        (rx_valid[2][0]),
    .p2_l1_rx_clk          (rx_clk[2][1]),
    .p2_l1_rx_rst_n        (rx_rst_n[2][1]),
    .p2_l1_rx_block        (rx_block[2][1]),
    .p2_l1_rx_valid        (rx_valid[2][1]),
    .p2_l2_rx_clk          (rx_clk[2][2]),
    .p2_l2_rx_rst_n        (rx_rst_n[2][2]),
    .p2_l2_rx_block        (rx_block[2][2]),
    .p2_l2_rx_valid        (rx_valid[2][2]),
    .p2_l3_rx_clk          (rx_clk[2][3]),
    .p2_l3_rx_rst_n        (rx_rst_n[2][3]),
    .p2_l3_rx_block        (rx_block[2][3]),
    .p2_l3_rx_valid        (rx_valid[2][3]),
    .p3_l0_rx_clk          (rx_clk[3][0]),
    .p3_l0_rx_rst_n        (rx_rst_n[3][0]),
    .p3_l0_rx_block        (rx_block[3][0]),
    .p3_l0_rx_valid        (rx_valid[3][0]),
    .p3_l1_rx_clk          (rx_clk[3][1]),
    .p3_l1_rx_rst_n        (rx_rst_n[3][1]),
    .p3_l1_rx_block        (rx_block[3][1]),
    .p3_l1_rx_valid        (rx_valid[3][1]),
    .p3_l2_rx_clk          (rx_clk[3][2]),
    .p3_l2_rx_rst_n        (rx_rst_n[3][2]),
    .p3_l2_rx_block        (rx_block[3][2]),
    .p3_l2_rx_valid        (rx_valid[3][2]),
    .p3_l3_rx_clk          (rx_clk[3][3]),
    .p3_l3_rx_rst_n        (rx_rst_n[3][3]),
    .p3_l3_rx_block        (rx_block[3][3]),
    .p3_l3_rx_valid        (rx_valid[3][3]),
    .p0_tgt_data           (tgt_data[0]),
    .p0_tgt_be             (tgt_be[0]),
    .p0_tgt_valid          (tgt_valid[0]),
    .p0_tgt_ready          (tgt_ready[0]),
    .p1_tgt_data           (tgt_data[1]),
    .p1_tgt_be             (tgt_be[1]),
    .p1_tgt_valid          (tgt_valid[1]),
    .p1_tgt_ready          (tgt_ready[1]),
    .p2_tgt_data           (tgt_data[2]),
    .p2_tgt_be             (tgt_be[2]),
    .p2_tgt_valid          (tgt_valid[2]),
    .p2_tgt_ready          (tgt_ready[2]),
    .p3_tgt_data           (tgt_data[3]),
    .p3_tgt_be             (tgt_be[3]),
    .p3_tgt_valid          (tgt_valid[3]),
    .p3_tgt_ready          (tgt_ready[3]),
    .axi_arid              (axi_arid),
    .axi_araddr            (axi_araddr),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_rid               (axi_rid),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .apb_clk               (apb_clk),
    .apb_rst_n             (apb_rst_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .scan_clk              (scan_clk),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  cad_tb_axi u_axi (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // ===========================================================================
  // Run settings
  // ===========================================================================
  string  test_name;
  int     seed;
  real    core_period;
  real    rx_period     [4];
  real    rx_phase      [4][4];
  real    rx_delay      [4][4];
  int     skew          [4][4];
  bit     rx_stopped    [4][4];
  int     gap_first     [4];
  int     gap_last      [4];
  int     ready_percent [4];
  bit     ready_low     [4];
  bit     ready_high    [4];
  bit     pacing        [4];
  int     row_origin;
  logic [31:0] random_state;

  bit     clocks_started = 0;
  real    apb_slip       = 0.0;
  bit     apb_stopped    = 0;
  bit     started        = 0;
  bit     checking       = 0;
  longint cycle          = 0;

  function automatic int random_below(int limit);
    random_state = xorshift(random_state);
    return int'(random_state % 32'(limit));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_below(10000)) / 10000.0;
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  // A data failure is reported after the port status registers are read
  bit    failure_pending = 0;
  string failure_message;

  function automatic void fail_later(string reason);
    if (!failure_pending) begin
      failure_pending = 1;
      failure_message = reason;
    end
  endfunction

  // ===========================================================================
  // Vectors
  // ===========================================================================
  logic [119:0] stim         [4 * STIM_WORDS];
  logic [127:0] frame_words  [4 * FRAME_WORDS];
  logic [159:0] beat_words   [4 * BEAT_WORDS];
  logic [63:0]  digest_words [4 * DIGEST_WORDS];
  logic [63:0]  config_words [CONFIG_WORDS];
  longint       frame_base   [4][FRAME_WORDS + 1];
  int           frame_count  [4];

  function automatic logic [119:0] stim_word(int port, int index);
    return stim[port * STIM_WORDS + index];
  endfunction

  function automatic logic [127:0] frame_word(int port, int frame);
    return frame_words[port * FRAME_WORDS + frame];
  endfunction

  function automatic longint entries_end(int port, int index);
    return index < 0 ? 0 : longint'(stim_word(port, index)[115:96]);
  endfunction

  function automatic int frame_length(int port, int frame);
    return int'(frame_word(port, frame)[31:0]);
  endfunction

  function automatic logic [15:0] boundary_mask(int port, int frame, int beat);
    logic [127:0] word;
    word = frame_word(port, frame);
    if (word[127:120] == 8'(MODE_BEATS)) begin
      return beat_words[port * BEAT_WORDS + int'(word[63:32]) + beat][159:144];
    end
    if (word[127:120] == 8'(MODE_BEAT_CRC)) begin
      return digest_words[port * DIGEST_WORDS + int'(word[63:32]) + beat][63:48];
    end
    return '0;
  endfunction

  task automatic load_vectors();
    string prefix;
    for (int port = 0; port < 4; port++) begin
      prefix = $sformatf("tb/vectors/%s_p%0d", test_name, port);
      $readmemh({prefix, ".stim"}, stim, port * STIM_WORDS);
      $readmemh({prefix, ".frm"}, frame_words, port * FRAME_WORDS);
      $readmemh({prefix, ".beat"}, beat_words, port * BEAT_WORDS);
      $readmemh({prefix, ".bdig"}, digest_words, port * DIGEST_WORDS);
    end
    $readmemh($sformatf("tb/vectors/%s.cfg", test_name), config_words);
    if (config_words[0][63:16] != 48'h0000_0CAD_0000) begin
      fail($sformatf("no vectors for test %s", test_name));
    end
    for (int port = 0; port < 4; port++) begin
      frame_count[port] = int'(config_words[8 + 8 * port]);
      frame_base[port][0] = 0;
      for (int frame = 0; frame < frame_count[port]; frame++) begin
        frame_base[port][frame + 1] = frame_base[port][frame] + longint'(frame_length(port, frame));
      end
    end
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================
  initial begin
    wait (clocks_started);
    core_clk = 0;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // A stopped apb_clk stays low and rises again as soon as it is restarted
  initial begin
    wait (clocks_started);
    apb_clk = 0;
    #3.3;
    forever begin
      #5.0;
      if (!apb_clk && apb_stopped) begin
        wait (!apb_stopped);
      end
      apb_clk = ~apb_clk;
      if (!apb_clk && apb_slip > 0.0) begin
        #(apb_slip);
        apb_slip = 0.0;
      end
    end
  end

  initial begin
    wait (clocks_started);
    scan_clk = 0;
    #1.7;
    forever begin
      #5.0 scan_clk = ~scan_clk;
    end
  end

  assign scan_mode = 1'b0;
  assign scan_en   = 1'b0;
  assign scan_in   = '0;

  // ===========================================================================
  // Checker state
  // ===========================================================================
  int          chk_frame       [4];
  int          chk_beat        [4];
  int          chk_bytes       [4];
  logic [31:0] chk_crc         [4];
  byte         risk            [4][FRAME_WORDS];
  longint      last_beat_cycle [4];
  int          beats_received  [4];
  int          window_beats    [4];
  bit          window_open = 0;
  int          closed_clean    [4];
  int          aborted_clean   [4];
  int          risk_frames     [4];
  bit          held            [4];
  logic [127:0] held_data      [4];
  logic [15:0] held_be         [4];

  // ===========================================================================
  // Lane sequencer, one per port
  // ===========================================================================
  logic [65:0] row_ring [4][ROW_RING][4];
  int     rows_made         [4];
  int     lane_count        [4][4];
  int     stim_pointer      [4];
  int     event_done        [4];
  int     resume_row        [4];
  bit     at_barrier        [4];
  bit     stream_done       [4];
  int     sent_frame        [4];
  bit     pace_suspended    [4];
  longint suspend_cycle     [4];
  real    pace_clock        [4];
  real    pace_release      [4][PACE_BLOCKS];
  int     pace_count        [4];
  real    entry_time        [4];
  real    miss_time;
  int     marker_fault_lane [4];
  int     marker_place_lane [4];
  int     marker_bad_lane   [4];
  logic [65:0] marker_bad_block [4];
  bit     trigger_pending   [4];
  int     trigger_code      [4];
  int     trigger_lane      [4];
  bit     risk_sticky       [4];
  logic [31:0] required_flags [4];
  logic [31:0] allowed_flags  [4];

  // Frames that the bench builds itself, for cases that need idles at exact
  // places inside a frame. They are sent block by block, ahead of the vector
  // stream, and their beats are checked byte for byte.
  logic [65:0] direct_blocks   [4][$];
  logic [7:0]  direct_expected [4][$];
  logic [7:0]  direct_record   [4][$];
  bit          direct_sending  [4];
  bit          direct_checking [4];
  int          direct_done;

  function automatic logic [65:0] marker_block(int lane_number);
    return {2'b10, MARKER_TAIL, 8'(lane_number), 8'h4B};
  endfunction

  // First data row after the given number of marker rows at or after a row
  function automatic int resume_after(int row, int periods);
    return ((row + 1023) / 1024 + periods - 1) * 1024 + 2;
  endfunction

  function automatic void mark_risk(int port, int kind);
    for (int frame = chk_frame[port]; frame <= sent_frame[port] && frame < frame_count[port]; frame++) begin
      if (frame >= 0 && risk[port][frame] < 8'(kind)) begin
        risk[port][frame] = 8'(kind);
      end
    end
    pace_suspended[port] = 1;
    suspend_cycle[port]  = cycle;
  endfunction

  function automatic void lane_fault(int port, logic [31:0] flag);
    mark_risk(port, RISK_RECORD);
    required_flags[port] |= flag;
    allowed_flags[port]  |= FLAG_LANE_FAULTS;
  endfunction

  function automatic bit drained(int port);
    return cycle - last_beat_cycle[port] > 300 && cycle - suspend_cycle[port] > 300;
  endfunction

  // ===========================================================================
  // Sender pacing
  // ===========================================================================
  // The sender keeps a model of the port that takes one ROB entry every
  // entry_time and waits miss_time for each ROB load of a copy that may miss.
  // A block goes only when the block sent PACE_BLOCKS before it has left that
  // model, so the port never holds more input than its storage takes.
  function automatic bit pace_ok(int port);
    return !pacing[port] || pace_release[port][pace_count[port] % PACE_BLOCKS] <= $realtime;
  endfunction

  function automatic void pace_sent(int port, int index);
    longint entries;
    real    start;
    entries = entries_end(port, index) - entries_end(port, index - 1);
    start = $realtime + PACE_DELAY;
    if (pace_clock[port] > start) begin
      start = pace_clock[port];
    end
    pace_clock[port] = start + real'(entries) * entry_time[port];
    if (stim_word(port, index)[MAY_MISS_BIT]) begin
      pace_clock[port] += real'((entries + ROB_DEPTH - 1) / ROB_DEPTH) * miss_time;
    end
    pace_release[port][pace_count[port] % PACE_BLOCKS] = pace_clock[port];
    pace_count[port]++;
  endfunction

  // Every frame before a barrier has left the port, so the model restarts empty
  function automatic void pace_restart(int port);
    pace_clock[port] = $realtime;
    for (int slot = 0; slot < PACE_BLOCKS; slot++) begin
      pace_release[port][slot] = 0.0;
    end
  endfunction

  function automatic logic [65:0] next_slot(int port, int lane, int row);
    logic [119:0] word;
    logic [65:0]  block;
    int           code;

    if (marker_place_lane[port] == lane) begin
      marker_place_lane[port] = -1;
      return marker_block(lane);
    end
    // The pop has a statement of its own, because Verilator lost the block
    // when pop_front stood in a conditional operator.
    if (direct_sending[port]) begin
      if (direct_blocks[port].size() == 0) begin
        return BLOCK_IDLE;
      end
      block = direct_blocks[port].pop_front();
      return block;
    end
    if (!started || row < resume_row[port] || at_barrier[port] || stream_done[port]) begin
      return BLOCK_IDLE;
    end

    word  = stim_word(port, stim_pointer[port]);
    code  = int'(word[71:68]);
    block = word[65:0];

    // Stream events
    if (code == EVENT_END) begin
      stream_done[port] = 1;
      return BLOCK_IDLE;
    end
    if (code != 0 && event_done[port] != stim_pointer[port]) begin
      event_done[port] = stim_pointer[port];
      case (code)
        EVENT_BARRIER: begin
          at_barrier[port] = 1;
          return BLOCK_IDLE;
        end
        EVENT_MARKER_LANE: begin
          marker_fault_lane[port] = int'(word[67:66]);
        end
        EVENT_MARKER_PLACE: begin
          marker_place_lane[port] = int'(word[67:66]);
          lane_fault(port, FLAG_ALIGN_LOSS);
          resume_row[port] = resume_after(row + 1, 2);
        end
        EVENT_BAD_HEADER, EVENT_BAD_CONTROL: begin
        end
        default: begin
          trigger_code[port]    = code;
          trigger_lane[port]    = int'(word[67:66]);
          trigger_pending[port] = 1;
        end
      endcase
      if (row < resume_row[port]) begin
        return BLOCK_IDLE;
      end
    end

    // After a fault the next frame waits for the output to drain
    if (pace_suspended[port] && block == BLOCK_START) begin
      if (!drained(port)) begin
        return BLOCK_IDLE;
      end
      pace_suspended[port] = 0;
    end
    if (!pace_ok(port)) begin
      return BLOCK_IDLE;
    end

    // Block faults
    if (code == EVENT_BAD_HEADER) begin
      block = {2'b00, block[63:0]};
      lane_fault(port, FLAG_BLOCK_ERROR);
    end
    if (code == EVENT_BAD_CONTROL) begin
      block = {2'b10, block[63:8], 8'h33};
      lane_fault(port, FLAG_BLOCK_ERROR);
    end

    if (block == BLOCK_START) begin
      sent_frame[port]++;
      if (risk_sticky[port] && sent_frame[port] < FRAME_WORDS) begin
        risk[port][sent_frame[port]] = 8'(RISK_RECORD);
      end
    end
    pace_sent(port, stim_pointer[port]);
    stim_pointer[port]++;
    return block;
  endfunction

  function automatic void make_row(int port);
    int row;
    int slot;
    row  = rows_made[port];
    slot = row % ROW_RING;
    if (row % 1024 == 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        row_ring[port][slot][lane] = marker_block(lane);
      end
      if (marker_fault_lane[port] >= 0) begin
        row_ring[port][slot][marker_fault_lane[port]] = marker_block(marker_fault_lane[port] ^ 1);
        marker_fault_lane[port] = -1;
        lane_fault(port, FLAG_ALIGN_LOSS);
        resume_row[port] = resume_after(row + 1, 1);
      end
      if (marker_bad_lane[port] >= 0) begin
        row_ring[port][slot][marker_bad_lane[port]] = marker_bad_block[port];
        marker_bad_lane[port] = -1;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        row_ring[port][slot][lane] = next_slot(port, lane, row);
      end
    end
    rows_made[port]++;
  endfunction

  function automatic logic [65:0] lane_block(int port, int lane);
    int row;
    row = lane_count[port][lane] - skew[port][lane] + row_origin;
    if (row < rows_made[port] - ROW_RING + 8 || row < row_origin) begin
      return BLOCK_IDLE;
    end
    while (rows_made[port] <= row) begin
      make_row(port);
    end
    return row_ring[port][row % ROW_RING][lane];
  endfunction

  // Row of the block that the lane sends on its next edge
  function automatic int lane_row(int port, int lane);
    return lane_count[port][lane] - skew[port][lane] + row_origin;
  endfunction

  // Time from the common row origin to a block at the lane's pins. Every
  // lane shares the row numbering and the port period, so these compare.
  function automatic real lane_lead(int port, int lane);
    return real'(skew[port][lane]) * rx_period[port] + rx_phase[port][lane] + rx_delay[port][lane];
  endfunction

  function automatic int earliest_lane(int port);
    int earliest = 0;
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_lead(port, lane) < lane_lead(port, earliest)) begin
        earliest = lane;
      end
    end
    return earliest;
  endfunction

  // Blocks that must count as block errors where a marker belongs
  function automatic logic [65:0] bad_marker_block(int lane, int kind);
    logic [65:0] marker;
    marker = marker_block(lane);
    case (kind)
      0:       return {2'b00, marker[63:0]};
      1:       return {2'b11, marker[63:0]};
      default: return {2'b10, marker[63:8], 8'h55};
    endcase
  endfunction

  function automatic string bad_marker_name(int kind);
    case (kind)
      0:       return "sync header 00";
      1:       return "sync header 11";
      default: return "control type 55";
    endcase
  endfunction

  // Lane 0 sends nothing in the rows of a gap, which leaves the port without
  // a whole row while the other lanes run on
  function automatic bit lane_silent(int port, int lane);
    int row;
    row = lane_count[port][lane] - skew[port][lane] + row_origin;
    return lane == 0 && row >= gap_first[port] && row < gap_last[port];
  endfunction

  // ===========================================================================
  // Lane drivers
  // ===========================================================================
  for (genvar gp = 0; gp < 4; gp++) begin : g_port
    for (genvar gl = 0; gl < 4; gl++) begin : g_lane
      // Edges are placed from one running time, so that rounding each delay
      // to the 1 ps precision never lets the lanes of a port drift apart.
      initial begin
        logic [65:0] block;
        real         edge_time;
        bit          silent;
        rx_valid[gp][gl] = 0;
        rx_block[gp][gl] = BLOCK_IDLE;
        wait (clocks_started);
        rx_clk[gp][gl] = 0;
        edge_time = $realtime + rx_phase[gp][gl];
        forever begin
          if (edge_time > $realtime) begin
            #(edge_time - $realtime);
          end
          if (rx_stopped[gp][gl]) begin
            wait (!rx_stopped[gp][gl]);
            lane_count[gp][gl] = lane_count[gp][(gl + 1) % 4];
            edge_time = $realtime;
          end
          rx_clk[gp][gl] = 1;
          silent = lane_silent(gp, gl);
          block = lane_block(gp, gl);
          lane_count[gp][gl]++;
          #(rx_delay[gp][gl]);
          rx_block[gp][gl] = block;
          rx_valid[gp][gl] = !silent;
          #(edge_time + rx_period[gp] / 2.0 - $realtime);
          rx_clk[gp][gl] = 0;
          edge_time = edge_time + rx_period[gp];
        end
      end
    end
  end

  // ===========================================================================
  // Target receivers and checkers
  // ===========================================================================
  function automatic logic [127:0] byte_mask(logic [15:0] enables);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[8*i +: 8] = enables[i] ? 8'hFF : 8'h00;
    end
    return mask;
  endfunction

  function automatic int popcount(logic [15:0] enables);
    int count = 0;
    for (int i = 0; i < 16; i++) begin
      count += int'(enables[i]);
    end
    return count;
  endfunction

  // A prefix of this many bytes is an outcome that the frame's risk allows
  function automatic bit prefix_allowed(int port, int frame, int length);
    logic [15:0] mask;
    if (length == 0 || length == frame_length(port, frame) || risk[port][frame] == 8'(RISK_BEAT)) begin
      return 1;
    end
    mask = boundary_mask(port, frame, (length - 1) / 16);
    return mask[(length - 1) % 16];
  endfunction

  function automatic void finish_frame(int port, bit complete);
    logic [127:0] word;
    word = frame_word(port, chk_frame[port]);
    if (risk[port][chk_frame[port]] == 8'(RISK_NONE)) begin
      required_flags[port] |= {18'h0, word[101:96], 8'h0};
      closed_clean[port]   += int'(word[110]);
      aborted_clean[port]  += int'(word[111]);
    end else begin
      allowed_flags[port]  |= {18'h0, word[101:96], 8'h0};
      risk_frames[port]++;
    end
    chk_frame[port]++;
    chk_beat[port]  = 0;
    chk_bytes[port] = 0;
    chk_crc[port]   = 32'hFFFF_FFFF;
  endfunction

  function automatic string beat_text(logic [127:0] data, logic [15:0] enables);
    return $sformatf("%032h be %04h", data & byte_mask(enables), enables);
  endfunction

  function automatic void check_beat(int port, logic [127:0] data, logic [15:0] enables);
    logic [127:0] word;
    logic [159:0] beat;
    logic [63:0]  digest;
    logic [127:0] expected_data;
    logic [15:0]  expected_be;
    logic [31:0]  expected_digest;
    logic [31:0]  beat_digest;
    int           frame;
    int           index;
    int           length;
    int           beats;
    int           mode;
    int           count;
    bit           match;
    string        expected_text;

    for (int attempt = 0; attempt < FRAME_WORDS; attempt++) begin
      frame = chk_frame[port];
      if (frame >= frame_count[port]) begin
        fail($sformatf("port %0d: beat %s after the last frame", port, beat_text(data, enables)));
        return;
      end
      word   = frame_word(port, frame);
      length = int'(word[31:0]);
      mode   = int'(word[127:120]);
      beats  = (length + 15) / 16;
      index  = chk_beat[port];
      if (beats == 0) begin
        finish_frame(port, 1);
        continue;
      end

      expected_be = (index == beats - 1 && length % 16 != 0) ? 16'((1 << (length % 16)) - 1) : 16'hFFFF;
      expected_data = '0;
      expected_digest = '0;
      beat_digest = ~crc32_update(32'hFFFF_FFFF, data, enables);
      if (mode == MODE_BEATS) begin
        beat = beat_words[port * BEAT_WORDS + int'(word[63:32]) + index];
        expected_data = beat[127:0];
        expected_be   = beat[143:128];
        match = enables == expected_be && ((data ^ expected_data) & byte_mask(enables)) == '0;
        expected_text = beat_text(expected_data, expected_be);
      end else if (mode == MODE_BEAT_CRC) begin
        digest = digest_words[port * DIGEST_WORDS + int'(word[63:32]) + index];
        expected_digest = digest[31:0];
        expected_be     = digest[47:32];
        match = enables == expected_be && beat_digest == expected_digest;
        expected_text = $sformatf("digest %08h be %04h, got digest %08h", expected_digest, expected_be, beat_digest);
      end else begin
        match = enables == expected_be;
        expected_text = $sformatf("be %04h", expected_be);
      end

      if (match) begin
        if (mode == MODE_CRC) begin
          chk_crc[port] = crc32_update(chk_crc[port], data, enables);
        end
        chk_beat[port]++;
        chk_bytes[port] += popcount(enables);
        if (chk_beat[port] == beats) begin
          if (mode == MODE_CRC && ~chk_crc[port] != word[95:64]) begin
            fail($sformatf("port %0d frame %0d: CRC-32 %08h, expected %08h", port, frame, ~chk_crc[port], word[95:64]));
          end
          finish_frame(port, 1);
        end
        return;
      end

      if (risk[port][frame] != 8'(RISK_NONE)) begin
        // Last partial beat of an aborted frame
        count = popcount(enables);
        if (count > 0 && count < 16 && enables == 16'((1 << count) - 1) && prefix_allowed(port, frame, 16 * index + count)) begin
          if (mode != MODE_BEATS || ((data ^ expected_data) & byte_mask(enables)) == '0) begin
            finish_frame(port, 0);
            return;
          end
        end
        // Frame aborted before this beat
        if (prefix_allowed(port, frame, 16 * index)) begin
          finish_frame(port, 0);
          continue;
        end
      end

      fail_later($sformatf("port %0d frame %0d beat %0d (port beat %0d, risk %0d, frame %0d sending): expected %s, got %s",
                     port, frame, index, beats_received[port], risk[port][frame], sent_frame[port], expected_text,
                     beat_text(data, enables)));
      return;
    end
  endfunction

  // Every frame left over ends where it stands, if its risk allows that
  function automatic bit settle(int port);
    while (chk_frame[port] < frame_count[port]) begin
      if (frame_length(port, chk_frame[port]) == 0 && chk_beat[port] == 0) begin
        finish_frame(port, 1);
      end else if (risk[port][chk_frame[port]] != 8'(RISK_NONE) && prefix_allowed(port, chk_frame[port], chk_bytes[port])) begin
        finish_frame(port, 0);
      end else begin
        return 0;
      end
    end
    return 1;
  endfunction

  for (genvar gp = 0; gp < 4; gp++) begin : g_target
    always @(posedge core_clk) begin
      if (checking && core_rst_n) begin
        if (held[gp] && (tgt_valid[gp] !== 1'b1 || tgt_data[gp] !== held_data[gp] || tgt_be[gp] !== held_be[gp])) begin
          fail($sformatf("port %0d: beat changed or withdrawn before it transferred (was %s)", gp,
                         beat_text(held_data[gp], held_be[gp])));
        end
        held[gp] = 0;
        if (tgt_valid[gp] === 1'b1 && tgt_ready[gp]) begin
          if ((tgt_data[gp] & ~byte_mask(tgt_be[gp])) != '0) begin
            fail_later($sformatf("port %0d: bytes without an enable are not zero in beat %032h be %04h", gp,
                                 tgt_data[gp], tgt_be[gp]));
          end
          if (direct_checking[gp]) begin
            check_direct(gp, tgt_data[gp], tgt_be[gp]);
          end else begin
            check_beat(gp, tgt_data[gp], tgt_be[gp]);
          end
          beats_received[gp]++;
          last_beat_cycle[gp] = cycle;
          if (window_open && tgt_be[gp] == 16'hFFFF) begin
            window_beats[gp]++;
          end
        end else if (tgt_valid[gp] === 1'b1) begin
          held[gp]      = 1;
          held_data[gp] = tgt_data[gp];
          held_be[gp]   = tgt_be[gp];
        end
      end else begin
        held[gp] = 0;
      end
      #0.2;
      tgt_ready[gp] = checking && core_rst_n && !ready_low[gp] && (ready_high[gp] || random_below(100) < ready_percent[gp]);
    end
  end

  // ===========================================================================
  // Bench-built frames
  // ===========================================================================
  function automatic void direct_push(int port, logic [7:0] value);
    direct_record[port].push_back(value);
  endfunction

  function automatic void direct_run(int port, logic [7:0] value, int length);
    direct_push(port, 8'h10);
    direct_push(port, value);
    direct_push(port, 8'(length - 1));
    direct_push(port, 8'((length - 1) >> 8));
    repeat (length) direct_expected[port].push_back(value);
  endfunction

  function automatic void direct_add(int port, int count);
    logic [7:0] value;
    direct_push(port, 8'(count - 1));
    repeat (count) begin
      value = 8'(random_below(256));
      direct_push(port, value);
      direct_expected[port].push_back(value);
    end
  endfunction

  function automatic void direct_end(int port, int length);
    direct_push(port, 8'hF1);
    for (int i = 0; i < 4; i++) begin
      direct_push(port, 8'(length >> (8 * i)));
    end
  endfunction

  // The records built so far go out as data blocks, the last padded with zeros
  function automatic void direct_flush(int port);
    logic [63:0] payload;
    for (int index = 0; index < direct_record[port].size(); index += 8) begin
      payload = '0;
      for (int i = 0; i < 8 && index + i < direct_record[port].size(); i++) begin
        payload[8*i +: 8] = direct_record[port][index + i];
      end
      direct_blocks[port].push_back({2'b01, payload});
    end
    direct_record[port].delete();
  endfunction

  function automatic void direct_idles(int port, int rows);
    repeat (4 * rows) direct_blocks[port].push_back(BLOCK_IDLE);
  endfunction

  // Sending starts at lane 0 of a row, so every fourth block ends a row
  function automatic void direct_row_end(int port);
    while (direct_blocks[port].size() % 4 != 0) begin
      direct_blocks[port].push_back(BLOCK_IDLE);
    end
  endfunction

  function automatic void check_direct(int port, logic [127:0] data, logic [15:0] enables);
    logic [127:0] expected_data;
    logic [15:0]  expected_be;
    int           count;
    count = direct_expected[port].size() < 16 ? direct_expected[port].size() : 16;
    if (count == 0) begin
      fail_later($sformatf("port %0d: beat %s after the end of a bench-built frame", port, beat_text(data, enables)));
      return;
    end
    expected_data = '0;
    expected_be   = 16'((1 << count) - 1);
    for (int i = 0; i < count; i++) begin
      expected_data[8*i +: 8] = direct_expected[port].pop_front();
    end
    if (data !== expected_data || enables !== expected_be) begin
      fail_later($sformatf("port %0d: bench-built frame, %0d bytes to go: expected %032h be %04h, got %032h be %04h",
                           port, direct_expected[port].size(), expected_data, expected_be, data, enables));
    end
  endfunction

  // Long run, three short runs and 60 bytes of adds, then idle rows
  task automatic stall_first_part(input int port);
    direct_run(port, 8'(random_below(256)), 4096);
    repeat (3) direct_run(port, 8'(random_below(256)), 16);
    repeat (3) direct_add(port, 16);
    direct_add(port, 12);
    direct_flush(port);
    direct_row_end(port);
    direct_idles(port, 40);
  endtask

  // A stalled output stops the parser with a long run in its job register,
  // three short runs behind it and 32 bytes each in its window and skid
  // buffer. The ten words of data after that point, the end record among
  // them, must then fit into the deskew, so that the idle rows after them
  // are removed and no lane overflows, however long the stall lasts. Each
  // part starts a row, so the deskew forms full beats.
  // On ports 1 and 3 the frame start shares its row with the first words,
  // and the stall leaves one word alone in the deskew beat register, which
  // must take the next word into its upper half. The parser's window then
  // stops at 24 bytes, one word earlier, so the second part is one word
  // shorter to stay within the ten words.
  task automatic stall_with_idles(input int port);
    int length;
    int waited;
    bit lone_word;

    lone_word = port % 2 == 1;
    ready_low[port] = 1;
    direct_blocks[port].push_back(BLOCK_START);
    if (!lone_word) begin
      direct_row_end(port);
    end
    stall_first_part(port);

    if (lone_word) begin
      repeat (3) direct_add(port, 16);
      direct_add(port, 12);
    end else begin
      repeat (4) direct_add(port, 16);
      direct_add(port, 3);
    end
    direct_flush(port);
    direct_row_end(port);
    direct_idles(port, 160);
    length = direct_expected[port].size();
    direct_checking[port] = 1;
    direct_sending[port]  = 1;

    while (direct_blocks[port].size() != 0) begin
      @(posedge core_clk);
    end
    ready_low[port] = 0;
    direct_end(port, length);
    direct_flush(port);

    waited = 0;
    while (direct_expected[port].size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        report_ports();
        fail($sformatf("port %0d: bench-built frame stopped with %0d bytes to go", port, direct_expected[port].size()));
      end
    end
    repeat (100) @(posedge core_clk);
    direct_sending[port]  = 0;
    direct_checking[port] = 0;
    closed_clean[port]++;
  endtask

  // The deskew is filled as above, and data rows then follow with no idles,
  // so every lane overflows while the word queue is full. The ten words were
  // read from the lanes before the overflow, so the frame ends with them.
  task automatic stall_with_overflow(input int port);
    logic [31:0] status;
    int          waited = 0;

    ready_low[port] = 1;
    direct_blocks[port].push_back(BLOCK_START);
    direct_row_end(port);
    stall_first_part(port);
    repeat (4) direct_add(port, 16);
    direct_add(port, 11);
    direct_flush(port);
    direct_row_end(port);
    repeat (192) direct_blocks[port].push_back({2'b01, 32'(random_below(1 << 30)), 32'(random_below(1 << 30))});
    lane_fault(port, FLAG_OVERFLOW);
    direct_checking[port] = 1;
    direct_sending[port]  = 1;
    while (direct_blocks[port].size() != 0) begin
      @(posedge core_clk);
    end
    repeat (100) @(posedge core_clk);
    ready_low[port] = 0;
    do begin
      repeat (200) @(posedge core_clk);
      waited += 200;
      apb_read(port_register(port, REG_PORT_STATUS), status);
      if (waited > 8000) begin
        fail($sformatf("port %0d: %0d bytes to go or not aligned after an overflow behind a full deskew", port,
                       direct_expected[port].size()));
      end
    end while (direct_expected[port].size() != 0 || !status[0]);
    direct_sending[port]  = 0;
    direct_checking[port] = 0;
    aborted_clean[port]++;
  endtask

  // The parser is stopped as above, and six words of adds follow, two for the
  // deskew beat register and four for its word queue. Four is the most that
  // the queue may hold when an abort enters it. Lane 0 then falls silent for
  // a while, so lanes 1 to 3 fill and overflow block after block, and their
  // reports reach the deskew in a burst of consecutive cycles. The six words
  // were taken from the lanes before the fault, so the frame must end with
  // them, however the reports merge into aborts behind them.
  task automatic stall_with_lane_gap(input int port, input int offset);
    logic [31:0] status;
    logic [31:0] aborts_before;
    logic [31:0] aborts_after;
    int          waited = 0;

    // Keep the gap clear of a marker row
    while (rows_made[port] % 1024 < 16 || rows_made[port] % 1024 > 768) begin
      @(posedge core_clk);
    end
    apb_read(port_register(port, REG_ABORT_COUNT), aborts_before);

    ready_low[port] = 1;
    direct_blocks[port].push_back(BLOCK_START);
    direct_row_end(port);
    stall_first_part(port);
    repeat (2) direct_add(port, 16);
    direct_add(port, 13);
    direct_flush(port);
    direct_row_end(port);
    lane_fault(port, FLAG_OVERFLOW);
    direct_checking[port] = 1;
    direct_sending[port]  = 1;
    while (direct_blocks[port].size() != 0) begin
      @(posedge core_clk);
    end

    gap_first[port] = rows_made[port] + 8 + offset;
    gap_last[port]  = gap_first[port] + 48;
    while (rows_made[port] < gap_last[port]) begin
      @(posedge core_clk);
    end
    ready_low[port] = 0;

    // The frame is over once the port has relocked and its output is quiet
    do begin
      repeat (200) @(posedge core_clk);
      waited += 200;
      apb_read(port_register(port, REG_PORT_STATUS), status);
      if (waited > 8000) begin
        fail($sformatf("port %0d: not aligned 8000 cycles after a lane gap (PORT_STATUS %08h)", port, status));
      end
    end while (!status[0] || cycle - last_beat_cycle[port] < 500);
    if (direct_expected[port].size() != 0) begin
      fail($sformatf("port %0d: frame ended %0d bytes short after a lane gap behind six words in the deskew (PORT_STATUS %08h)",
                     port, direct_expected[port].size(), status));
    end
    apb_read(port_register(port, REG_ABORT_COUNT), aborts_after);
    if ((status & (FLAG_OVERFLOW | FLAG_IN_FRAME)) != FLAG_OVERFLOW || aborts_after != aborts_before + 1) begin
      fail($sformatf("port %0d: PORT_STATUS %08h and %0d aborts after a lane gap, expected OVERFLOW, no frame and one abort",
                     port, status, aborts_after - aborts_before));
    end

    gap_first[port] = NEVER;
    gap_last[port]  = NEVER;
    direct_sending[port]  = 0;
    direct_checking[port] = 0;
    aborted_clean[port]++;
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================
  bit  apb_lock       = 0;
  bit  apb_aborted    = 0;
  real apb_reset_fall = 0.0;

  // Wait states (Interface, section 1.4): 4 for every access, 5 when its setup
  // phase directly follows the previous access phase, at the rated clocks. An
  // access is not judged when a reset, a stopped apb_clk or a slipped apb_clk
  // edge falls in it, or when a core reset ended less than APB_SETTLE_NS
  // before its setup phase.
  localparam real APB_SETTLE_NS = 50.0;

  real apb_edge_time   = -1.0;
  real apb_done_time   = -2.0;
  real core_reset_rise = 0.0;
  bit  apb_disturbed   = 0;
  int  apb_follows_judged = 0;

  always @(posedge apb_clk) begin
    apb_edge_time = $realtime;
  end

  always @(negedge core_rst_n or negedge apb_rst_n) begin
    apb_disturbed = 1;
  end

  always @(posedge core_rst_n) begin
    core_reset_rise = $realtime;
  end

  always @(negedge apb_clk) begin
    if (apb_slip > 0.0 || apb_stopped) begin
      apb_disturbed = 1;
    end
  end

  always @(negedge apb_rst_n) begin
    apb_psel       = 0;
    apb_penable    = 0;
    apb_aborted    = 1;
    apb_reset_fall = $realtime;
  end

  // apb_pready must be low from the assertion of apb_rst_n to its release,
  // with or without apb_clk. Checking starts at the first apb_clk edge. From a
  // random start a flop behind a reset synchronizer that came up asserted
  // sees no clear edge in simulation, and keeps its random value until then.
  initial begin
    string clock_text;
    wait (clocks_started);
    @(posedge apb_clk);
    #0.25;
    forever begin
      if (apb_rst_n === 1'b0 && apb_pready !== 1'b0) begin
        clock_text = "";
        if (apb_stopped) begin
          clock_text = ", with apb_clk stopped";
        end
        fail($sformatf("apb: apb_pready %b %0.2f ns after apb_rst_n fell%s", apb_pready, $realtime - apb_reset_fall,
                       clock_text));
      end
      @(negedge apb_rst_n or posedge apb_pready);
      #0.05;
    end
  end

  // One access; returns early with aborted set when apb_rst_n cuts it off
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted,
                            input bit aligned = 0);
    int waited;
    bit follows;
    string kind;
    string place;
    wait (!apb_lock);
    apb_lock = 1;
    aborted = 0;
    slverr = 0;
    rdata = '0;
    if (!aligned) begin
      @(posedge apb_clk);
      #2.0;
    end
    apb_aborted = !apb_rst_n;
    if (!apb_aborted) begin
      // The setup phase follows the previous access phase when that access
      // ended on the last apb_clk edge
      follows = (apb_done_time == apb_edge_time);
      apb_disturbed = !core_rst_n || !apb_rst_n || apb_stopped || apb_slip > 0.0 ||
                      $realtime - core_reset_rise < APB_SETTLE_NS;
      apb_psel    = 1;
      apb_penable = 0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = wdata;
      @(posedge apb_clk);
      #2.0;
      if (!apb_aborted) begin
        apb_penable = 1;
      end
      waited = 0;
      while (!apb_aborted) begin
        @(posedge apb_clk);
        if (apb_aborted) begin
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata  = apb_prdata;
          slverr = apb_pslverr;
          apb_done_time = $realtime;
          break;
        end
        waited++;
        if (waited > 2000) begin
          fail($sformatf("apb: no pready for %s at %03h", write ? "write" : "read", address));
        end
      end
      if (!apb_aborted && !apb_disturbed) begin
        kind = "read";
        if (write) begin
          kind = "write";
        end
        place = "not directly after";
        if (follows) begin
          place = "directly after";
        end
        if (waited != (follows ? 5 : 4)) begin
          fail($sformatf("apb: %s at %03h took %0d wait states, expected %0d (setup phase %s the previous access)",
                         kind, address, waited, follows ? 5 : 4, place));
        end
        if (follows) begin
          apb_follows_judged++;
        end
      end
      #2.0;
      apb_psel    = 0;
      apb_penable = 0;
    end
    aborted = apb_aborted;
    apb_lock = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit error_expected = 0,
                          input bit aligned = 0);
    bit slverr;
    bit aborted;
    apb_access(0, address, '0, rdata, slverr, aborted, aligned);
    if (aborted) begin
      fail($sformatf("apb: read at %03h cut off by a reset", address));
    end
    if (slverr != error_expected) begin
      fail($sformatf("apb: read at %03h gave pslverr %0d, expected %0d", address, slverr, error_expected));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit error_expected = 0,
                           input bit aligned = 0);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_access(1, address, wdata, rdata, slverr, aborted, aligned);
    if (aborted) begin
      fail($sformatf("apb: write at %03h cut off by a reset", address));
    end
    if (slverr != error_expected) begin
      fail($sformatf("apb: write at %03h gave pslverr %0d, expected %0d", address, slverr, error_expected));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF,
                            input bit aligned = 0);
    logic [31:0] value;
    apb_read(address, value, 0, aligned);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("apb: register %03h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  function automatic void clear_port_records(int port);
    required_flags[port] = '0;
    allowed_flags[port]  = '0;
    closed_clean[port]   = 0;
    aborted_clean[port]  = 0;
    risk_frames[port]    = 0;
    beats_received[port] = 0;
  endfunction

  // The assertion is moved off the clock edge, so that the AXI and target
  // checks sample a settled reset.
  task automatic core_reset(input real length, input int periods = 1);
    #0.13;
    core_rst_n = 0;
    for (int port = 0; port < 4; port++) begin
      resume_row[port] = NEVER;
      mark_risk(port, RISK_BEAT);
      clear_port_records(port);
      allowed_flags[port] = FLAG_LANE_FAULTS;
    end
    #(length);
    core_rst_n = 1;
    for (int port = 0; port < 4; port++) begin
      resume_row[port] = resume_after(rows_made[port] + 16, periods);
    end
  endtask

  // Event controls take constant indices only
  task automatic wait_rx_edge(input int port, input int lane);
    case (port * 4 + lane)
      0 : @(posedge rx_clk[0][0]);
      1 : @(posedge rx_clk[0][1]);
      2 : @(posedge rx_clk[0][2]);
      3 : @(posedge rx_clk[0][3]);
      4 : @(posedge rx_clk[1][0]);
      5 : @(posedge rx_clk[1][1]);
      6 : @(posedge rx_clk[1][2]);
      7 : @(posedge rx_clk[1][3]);
      8 : @(posedge rx_clk[2][0]);
      9 : @(posedge rx_clk[2][1]);
      10: @(posedge rx_clk[2][2]);
      11: @(posedge rx_clk[2][3]);
      12: @(posedge rx_clk[3][0]);
      13: @(posedge rx_clk[3][1]);
      14: @(posedge rx_clk[3][2]);
      15: @(posedge rx_clk[3][3]);
      default: fail("no such lane");
    endcase
  endtask

  // Returns at the lane edge that launches the given row
  task automatic wait_lane_row(input int port, input int lane, input int row);
    while (lane_row(port, lane) <= row) begin
      wait_rx_edge(port, lane);
    end
  endtask

  // Every lane of the port has sent the row, and the port has had time to take it
  task automatic wait_row_sent(input int port, input int row);
    while (lane_row(port, 0) <= row || lane_row(port, 1) <= row || lane_row(port, 2) <= row ||
           lane_row(port, 3) <= row) begin
      @(posedge core_clk);
    end
    repeat (100) @(posedge core_clk);
  endtask

  task automatic lane_reset(input int port, input int lane, input real length, input bit stop_clock);
    rx_rst_n[port][lane] = 0;
    resume_row[port] = NEVER;
    lane_fault(port, core_rst_n ? FLAG_ALIGN_LOSS : 32'h0);
    if (stop_clock) begin
      repeat (2) wait_rx_edge(port, lane);
      rx_stopped[port][lane] = 1;
      #(length + 20.0);
      rx_rst_n[port][lane] = 1;
      #40.0;
      rx_stopped[port][lane] = 0;
    end else begin
      #(length);
      rx_rst_n[port][lane] = 1;
    end
    resume_row[port] = resume_after(rows_made[port] + 4, 1);
  endtask

  // A write in flight is cut off by apb_rst_n, and the first cycle after the
  // release starts a fresh access that must complete.
  task automatic apb_reset_in_access(input real delay, input real length);
    logic [31:0] value;
    logic [31:0] written;
    bit          slverr;
    bit          aborted;
    fork
      apb_access(1, REG_SCRATCH, 32'h5EED_0000 | 32'(random_below(65536)), value, slverr, aborted);
    join_none
    @(posedge apb_clk);
    #2.0;
    #(delay);
    apb_rst_n = 0;
    #(length);
    apb_rst_n = 1;
    wait (!apb_lock);
    if (apb_clk) begin
      @(negedge apb_clk);
    end
    @(posedge apb_clk);
    #2.0;
    written = 32'hC0DE_0000 | 32'(random_below(65536));
    apb_access(1, REG_SCRATCH, written, value, slverr, aborted, 1);
    if (aborted || slverr) begin
      fail($sformatf("apb: first write after apb_rst_n released failed (aborted %0d pslverr %0d)", aborted, slverr));
    end
    apb_expect(REG_SCRATCH, written);
  endtask

  // The stream runs on unpaced for a while behind a stalled output, so the
  // lane buffers must overflow, and then stops until the port relocks.
  task automatic ready_low_window(input int port, input int cycles);
    pacing[port]      = 0;
    risk_sticky[port] = 1;
    ready_low[port]   = 1;
    mark_risk(port, RISK_RECORD);
    repeat (150) @(posedge core_clk);
    resume_row[port]  = NEVER;
    repeat (cycles - 150) @(posedge core_clk);
    ready_low[port]   = 0;
    repeat (200) @(posedge core_clk);
    lane_fault(port, FLAG_OVERFLOW);
    risk_sticky[port] = 0;
    pacing[port]      = 1;
    resume_row[port]  = resume_after(rows_made[port] + 4, 2);
  endtask

  // A stall of the receiver while 16-byte adds arrive at the full lane rate.
  // The ROB fills first, then the parser, then the deskew word queue, and the
  // lanes must still have room, so the frame keeps its exact output. Below a
  // depth of 12 the queue starts to fill sooner, so the stall is shorter.
  // The receiver is held ready from the event until the output runs dry
  // after the stall. The sender is paced to the mean rate of a random
  // tgt_ready, which then never drains a backlog, and the stall leaves room
  // for none before or after it.
  task automatic ready_pause(input int port, input int cycles);
    ready_high[port] = 1;
    wait_output_dry(port);

    ready_low[port] = 1;
    repeat (cycles) @(posedge core_clk);
    ready_low[port] = 0;

    wait_output_dry(port);
    ready_high[port] = 0;
  endtask

  task automatic wait_output_dry(input int port);
    int waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("port %0d: output did not run dry around a receiver stall", port));
      end
    end while (tgt_valid[port] === 1'b1);
  endtask

  // ===========================================================================
  // Stream triggers
  // ===========================================================================
  task automatic run_trigger(input int port, input int code, input int lane);
    case (code)
      EVENT_LANE_RESET: lane_reset(port, lane, random_real(12.0, 40.0), 0);
      EVENT_CLOCK_STOP: lane_reset(port, lane, random_real(12.0, 40.0), 1);
      EVENT_CORE_RESET: core_reset(random_real(16.0, 60.0));
      EVENT_APB_RESET:  apb_reset_in_access(random_real(0.0, 40.0), random_real(40.0, 60.0));
      EVENT_READY_LOW:  ready_low_window(port, 400);
      EVENT_READY_PAUSE: ready_pause(port, (ROB_DEPTH < 12 ? ROB_DEPTH : 12) * 4 / 3 + 24 + 6 * lane);
      default:          fail($sformatf("port %0d: stream event %0d has no action", port, code));
    endcase
  endtask

  for (genvar gp = 0; gp < 4; gp++) begin : g_trigger
    initial begin
      wait (clocks_started);
      forever begin
        @(posedge core_clk);
        if (trigger_pending[gp]) begin
          trigger_pending[gp] = 0;
          run_trigger(gp, trigger_code[gp], trigger_lane[gp]);
        end
      end
    end
  end

  // ===========================================================================
  // Barriers
  // ===========================================================================
  task automatic wait_barrier();
    int waited = 0;
    while (!((at_barrier[0] || stream_done[0]) && (at_barrier[1] || stream_done[1]) &&
             (at_barrier[2] || stream_done[2]) && (at_barrier[3] || stream_done[3]))) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400000) begin
        fail("ports did not reach the barrier");
      end
    end
    for (int port = 0; port < 4; port++) begin
      waited = 0;
      while (chk_frame[port] <= sent_frame[port] && !settle_at_barrier(port)) begin
        @(posedge core_clk);
        waited++;
        if (waited > 20000 && cycle - last_beat_cycle[port] > 20000) begin
          fail($sformatf("port %0d: frames before the barrier did not complete (frame %0d beat %0d)",
                         port, chk_frame[port], chk_beat[port]));
        end
      end
    end
  endtask

  function automatic bit settle_at_barrier(int port);
    if (cycle - last_beat_cycle[port] < 2000) begin
      return 0;
    end
    while (chk_frame[port] <= sent_frame[port]) begin
      if (risk[port][chk_frame[port]] != 8'(RISK_NONE) && prefix_allowed(port, chk_frame[port], chk_bytes[port])) begin
        finish_frame(port, 0);
      end else if (frame_length(port, chk_frame[port]) == 0) begin
        finish_frame(port, 1);
      end else begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic release_barrier(input int periods);
    for (int port = 0; port < 4; port++) begin
      if (at_barrier[port]) begin
        at_barrier[port] = 0;
        pace_restart(port);
        pace_suspended[port] = 1;
        suspend_cycle[port]  = cycle - 1000;
        resume_row[port] = periods > 0 ? resume_after(rows_made[port] + 4, periods) : 0;
      end
    end
  endtask

  // ===========================================================================
  // End of run
  // ===========================================================================
  task automatic report_ports();
    logic [31:0] status;
    for (int port = 0; port < 4; port++) begin
      apb_read(port_register(port, REG_PORT_STATUS), status);
      $display("port %0d: PORT_STATUS %08h, block %0d of frame %0d sent, checker at frame %0d beat %0d, %0d beats",
               port, status, stim_pointer[port], sent_frame[port], chk_frame[port], chk_beat[port], beats_received[port]);
    end
  endtask

  task automatic finish_run();
    int          waited;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] sticky;

    waited = 0;
    while (!(stream_done[0] && stream_done[1] && stream_done[2] && stream_done[3])) begin
      @(posedge core_clk);
      waited++;
      for (int port = 0; port < 4; port++) begin
        if (at_barrier[port]) begin
          fail($sformatf("port %0d: stream waits at a barrier that the run does not release", port));
        end
      end
      if (waited > 2000000) begin
        fail($sformatf("streams did not finish (block %0d %0d %0d %0d)", stim_pointer[0], stim_pointer[1],
                       stim_pointer[2], stim_pointer[3]));
      end
    end
    for (int port = 0; port < 4; port++) begin
      waited = 0;
      while (chk_frame[port] < frame_count[port]) begin
        @(posedge core_clk);
        waited++;
        if (waited > 5000 && cycle - last_beat_cycle[port] > 5000) begin
          if (!settle(port)) begin
            report_ports();
            fail($sformatf("port %0d: output stopped at frame %0d beat %0d of %0d frames", port, chk_frame[port],
                           chk_beat[port], frame_count[port]));
          end
        end
      end
    end
    repeat (200) @(posedge core_clk);

    // Port registers
    for (int port = 0; port < 4; port++) begin
      apb_read(port_register(port, REG_PORT_STATUS), status);
      sticky = status & FLAG_STICKY;
      if ((status & (FLAG_ALIGNED | FLAG_IN_FRAME)) != FLAG_ALIGNED) begin
        fail($sformatf("port %0d: PORT_STATUS %08h at the end, expected ALIGNED and not IN_FRAME", port, status));
      end
      if ((required_flags[port] & ~sticky) != 0 || (sticky & ~(required_flags[port] | allowed_flags[port])) != 0) begin
        fail($sformatf("port %0d: PORT_STATUS flags %08h, required %08h, allowed %08h", port, sticky,
                       required_flags[port], allowed_flags[port]));
      end
      if (test_name == "errors") begin
        check_write_one_to_clear(port);
      end
      apb_read(port_register(port, REG_BEAT_COUNT), value);
      if (value != 32'(beats_received[port])) begin
        fail($sformatf("port %0d: BEAT_COUNT %0d, %0d beats received", port, value, beats_received[port]));
      end
      apb_read(port_register(port, REG_FRAME_COUNT), value);
      if (value < 32'(closed_clean[port]) || value > 32'(closed_clean[port] + risk_frames[port])) begin
        fail($sformatf("port %0d: FRAME_COUNT %0d, expected %0d to %0d", port, value, closed_clean[port],
                       closed_clean[port] + risk_frames[port]));
      end
      apb_read(port_register(port, REG_ABORT_COUNT), value);
      if (value < 32'(aborted_clean[port]) || value > 32'(aborted_clean[port] + risk_frames[port])) begin
        fail($sformatf("port %0d: ABORT_COUNT %0d, expected %0d to %0d", port, value, aborted_clean[port],
                       aborted_clean[port] + risk_frames[port]));
      end
    end

    // Global registers
    apb_expect(REG_STATUS, 32'h0, 32'h0000_1F01);
    apb_expect(REG_CONTROL, 32'h0, 32'h0000_0001);
    apb_read(REG_AXI_ERROR_COUNT, value);
    if (value != 32'(u_axi.error_bursts)) begin
      fail($sformatf("AXI_ERROR_COUNT %0d, %0d bursts answered with an error", value, u_axi.error_bursts));
    end
    apb_expect(REG_ID, 32'h0CAD_0001);

    $display("run %s: %0d %0d %0d %0d beats, %0d core cycles", test_name, beats_received[0], beats_received[1],
             beats_received[2], beats_received[3], cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ===========================================================================
  // Register tests
  // ===========================================================================
  task automatic check_reset_values();
    apb_expect(REG_ID, 32'h0CAD_0001);
    apb_expect(REG_CONFIG, 32'h0010_0400 | 32'(ROB_DEPTH));
    apb_expect(REG_CONTROL, 32'h0);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_HIT_COUNT, 32'h0);
    apb_expect(REG_MISS_COUNT, 32'h0);
    apb_expect(REG_AXI_ERROR_COUNT, 32'h0);
    apb_expect(REG_SCRATCH, 32'h0);
    for (int port = 0; port < 4; port++) begin
      apb_expect(port_register(port, REG_PORT_CONTROL), 32'h1);
      apb_expect(port_register(port, REG_PORT_STATUS), 32'h0, FLAG_STICKY | FLAG_IN_FRAME);
      apb_expect(port_register(port, REG_FRAME_COUNT), 32'h0);
      apb_expect(port_register(port, REG_ABORT_COUNT), 32'h0);
      apb_expect(port_register(port, REG_BEAT_COUNT), 32'h0);
    end
  endtask

  task automatic check_register_access();
    logic [11:0] unmapped [12];
    logic [31:0] value;
    unmapped = '{12'h020, 12'h024, 12'h0FC, 12'h114, 12'h1FC, 12'h218, 12'h2F0, 12'h314, 12'h41C, 12'h500, 12'h9A0, 12'hFFC};

    // Scratch patterns and ignored address bits
    apb_write(REG_SCRATCH, 32'hFFFF_FFFF);
    apb_expect(REG_SCRATCH, 32'hFFFF_FFFF);
    apb_write(REG_SCRATCH, 32'hA5C3_5A3C);
    apb_expect(REG_SCRATCH, 32'hA5C3_5A3C);
    apb_expect(REG_SCRATCH | 12'h3, 32'hA5C3_5A3C);
    apb_write(REG_SCRATCH | 12'h2, 32'h0123_4567);
    apb_expect(REG_SCRATCH, 32'h0123_4567);
    apb_expect(REG_ID | 12'h1, 32'h0CAD_0001);

    // Back-to-back accesses, each setup phase directly after the previous
    // access phase: global and port registers, reads and writes, and an
    // unmapped address. The wait-state check expects 5 for each.
    apb_write(REG_SCRATCH, 32'h3C5A_C3A5);
    apb_expect(REG_SCRATCH, 32'h3C5A_C3A5, 32'hFFFF_FFFF, 1);
    apb_write(REG_SCRATCH, 32'h0123_4567, 0, 1);
    apb_expect(REG_SCRATCH, 32'h0123_4567, 32'hFFFF_FFFF, 1);
    apb_expect(port_register(1, REG_FRAME_COUNT), 32'h0, 32'hFFFF_FFFF, 1);
    apb_write(port_register(2, REG_PORT_CONTROL), 32'h0, 0, 1);
    apb_expect(port_register(2, REG_PORT_CONTROL), 32'h0, 32'h1, 1);
    apb_write(port_register(2, REG_PORT_CONTROL), 32'h1, 0, 1);
    apb_read(12'h9A0, value, 1, 1);
    apb_expect(REG_ID, 32'h0CAD_0001, 32'hFFFF_FFFF, 1);
    if (apb_follows_judged != 9) begin
      fail($sformatf("apb: %0d back-to-back accesses judged, expected 9", apb_follows_judged));
    end

    // Read-only registers ignore writes
    apb_write(REG_ID, 32'hFFFF_FFFF);
    apb_write(REG_CONFIG, 32'hFFFF_FFFF);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_HIT_COUNT, 32'h1234_5678);
    apb_write(REG_MISS_COUNT, 32'h1234_5678);
    apb_write(REG_AXI_ERROR_COUNT, 32'h1234_5678);
    apb_expect(REG_ID, 32'h0CAD_0001);
    apb_expect(REG_CONFIG, 32'h0010_0400 | 32'(ROB_DEPTH));
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_HIT_COUNT, 32'h0);
    apb_expect(REG_MISS_COUNT, 32'h0);
    apb_expect(REG_AXI_ERROR_COUNT, 32'h0);
    for (int port = 0; port < 4; port++) begin
      apb_write(port_register(port, REG_FRAME_COUNT), 32'h0000_00FF);
      apb_write(port_register(port, REG_ABORT_COUNT), 32'h0000_00FF);
      apb_write(port_register(port, REG_BEAT_COUNT), 32'h0000_00FF);
      apb_write(port_register(port, REG_PORT_STATUS), 32'hFFFF_FFFF);
      apb_expect(port_register(port, REG_FRAME_COUNT), 32'h0);
      apb_expect(port_register(port, REG_ABORT_COUNT), 32'h0);
      apb_expect(port_register(port, REG_BEAT_COUNT), 32'h0);
      apb_expect(port_register(port, REG_PORT_STATUS), 32'h0, FLAG_STICKY | FLAG_IN_FRAME);
      apb_write(port_register(port, REG_PORT_CONTROL), 32'h0);
      apb_expect(port_register(port, REG_PORT_CONTROL), 32'h0);
      apb_write(port_register(port, REG_PORT_CONTROL), 32'hFFFF_FFFF);
      apb_expect(port_register(port, REG_PORT_CONTROL), 32'h1, 32'h1);
    end

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1);
      if (value != 32'h0) begin
        fail($sformatf("apb: unmapped %03h reads %08h", unmapped[i], value));
      end
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    apb_expect(REG_SCRATCH, 32'h0123_4567);
    for (int port = 0; port < 4; port++) begin
      apb_expect(port_register(port, REG_PORT_CONTROL), 32'h1, 32'h1);
    end
    apb_write(REG_SCRATCH, 32'h0);
  endtask

  // Sticky flags clear by writing ones, each on its own
  task automatic check_write_one_to_clear(input int port);
    logic [31:0] status;
    logic [31:0] lowest;
    apb_read(port_register(port, REG_PORT_STATUS), status);
    if ((status & FLAG_STICKY) == 0) begin
      fail($sformatf("port %0d: no sticky flag to clear", port));
    end
    lowest = (status & FLAG_STICKY) & ~((status & FLAG_STICKY) - 1);
    apb_write(port_register(port, REG_PORT_STATUS), lowest | FLAG_ALIGNED | FLAG_IN_FRAME);
    apb_expect(port_register(port, REG_PORT_STATUS), status & ~lowest, FLAG_STICKY | FLAG_ALIGNED);
    apb_write(port_register(port, REG_PORT_STATUS), FLAG_STICKY);
    apb_expect(port_register(port, REG_PORT_STATUS), FLAG_ALIGNED, FLAG_STICKY | FLAG_ALIGNED);
    required_flags[port] = '0;
    allowed_flags[port]  = '0;
  endtask

  task automatic invalidate_cache();
    logic [31:0] value;
    int          polls = 0;
    u_axi.generation++;
    apb_write(REG_CONTROL, 32'h1);
    do begin
      apb_read(REG_CONTROL, value);
      polls++;
      if (polls > 200) begin
        fail("CONTROL.INVALIDATE did not clear");
      end
    end while (value[0]);
    apb_expect(REG_STATUS, 32'h0, 32'h1);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic run_workload();
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    int          least;
    int          window;
    window = int'(config_words[4]);
    wait_barrier();
    release_barrier(0);
    repeat (600) @(posedge core_clk);
    apb_read(REG_MISS_COUNT, misses_before);
    apb_read(REG_HIT_COUNT, hits_before);
    window_open = 1;
    repeat (window) @(posedge core_clk);
    window_open = 0;
    apb_read(REG_MISS_COUNT, misses_after);
    apb_read(REG_HIT_COUNT, hits_after);
    least = window_beats[0];
    for (int port = 1; port < 4; port++) begin
      least = window_beats[port] < least ? window_beats[port] : least;
    end
    $display("window beats %0d %0d %0d %0d, hits %0d, misses %0d", window_beats[0], window_beats[1],
             window_beats[2], window_beats[3], hits_after - hits_before, misses_after - misses_before);
    $display("FIGURE hit_beats_per_kcycle %0d", least * 1000 / window);
    $display("FIGURE cycles %0d", window);
    if (misses_after != misses_before) begin
      fail($sformatf("%0d misses inside the all-hit window", misses_after - misses_before));
    end
    if (hits_after == hits_before) begin
      fail("HIT_COUNT did not move in the window");
    end
  endtask

  task automatic run_skew();
    int early_skews [4][4];
    logic [31:0] status;
    early_skews = '{'{4, 3, 2, 1}, '{0, 0, 0, 4}, '{2, 2, 2, 2}, '{1, 4, 0, 3}};

    // Other skews within the limit
    wait_barrier();
    skew = early_skews;
    for (int port = 0; port < 4; port++) begin
      allowed_flags[port] |= FLAG_LANE_FAULTS;
    end
    release_barrier(2);

    // Skew beyond the limit: lane P of port P leads by eight blocks
    wait_barrier();
    for (int port = 0; port < 4; port++) begin
      for (int lane = 0; lane < 4; lane++) begin
        skew[port][lane] = lane == port ? 0 : 8;
      end
    end
    repeat (1500) @(posedge core_clk);
    for (int port = 0; port < 4; port++) begin
      apb_write(port_register(port, REG_PORT_STATUS), FLAG_STICKY);
    end
    repeat (3000) @(posedge core_clk);
    for (int port = 0; port < 4; port++) begin
      apb_read(port_register(port, REG_PORT_STATUS), status);
      if ((status & (FLAG_ALIGNED | FLAG_OVERFLOW)) != FLAG_OVERFLOW) begin
        fail($sformatf("port %0d: PORT_STATUS %08h with 8 blocks of skew, expected OVERFLOW and not ALIGNED", port, status));
      end
      required_flags[port] = FLAG_OVERFLOW;
    end
    for (int port = 0; port < 4; port++) begin
      for (int lane = 0; lane < 4; lane++) begin
        skew[port][lane] = (lane + port) % 5;
      end
    end
    release_barrier(2);

    // No skew
    wait_barrier();
    for (int port = 0; port < 4; port++) begin
      for (int lane = 0; lane < 4; lane++) begin
        skew[port][lane] = 0;
      end
    end
    release_barrier(2);
  endtask

  // The stream stops at a barrier after each fault. Every port must then
  // show the flags of its own fault, which are cleared before the next one.
  task automatic run_lanefault();
    logic [31:0] status;
    logic [31:0] sticky;
    forever begin
      wait_barrier();
      if (!(at_barrier[0] || at_barrier[1] || at_barrier[2] || at_barrier[3])) begin
        break;
      end
      for (int port = 0; port < 4; port++) begin
        apb_read(port_register(port, REG_PORT_STATUS), status);
        sticky = status & FLAG_STICKY;
        if ((required_flags[port] & ~sticky) != 0 || (sticky & ~(required_flags[port] | allowed_flags[port])) != 0) begin
          fail($sformatf("port %0d: PORT_STATUS flags %08h after a fault, required %08h, allowed %08h", port, sticky,
                         required_flags[port], allowed_flags[port]));
        end
        apb_write(port_register(port, REG_PORT_STATUS), FLAG_STICKY);
        required_flags[port] = '0;
        allowed_flags[port]  = '0;
      end
      release_barrier(0);
    end
  endtask

  task automatic wait_vector_frames();
    int waited = 0;
    while (!(stream_done[0] && stream_done[1] && stream_done[2] && stream_done[3] &&
             chk_frame[0] == frame_count[0] && chk_frame[1] == frame_count[1] &&
             chk_frame[2] == frame_count[2] && chk_frame[3] == frame_count[3])) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400000) begin
        report_ports();
        fail($sformatf("%s: vector frames did not complete", test_name));
      end
    end
    repeat (200) @(posedge core_clk);
  endtask

  // The bench-built frames follow the vector stream on every port at once
  task automatic run_distances();
    wait_vector_frames();
    direct_done = 0;
    for (int port = 0; port < 4; port++) begin
      fork
        automatic int p = port;
        begin
          stall_with_idles(p);
          stall_with_overflow(p);
          direct_done++;
        end
      join_none
    end
    wait (direct_done == 4);
  endtask

  // Lane gaps at successive rows follow the vector stream on every port
  task automatic run_overflow();
    wait_vector_frames();
    direct_done = 0;
    for (int port = 0; port < 4; port++) begin
      fork
        automatic int p = port;
        begin
          for (int offset = 0; offset < GAP_OFFSETS; offset++) begin
            stall_with_lane_gap(p, offset);
          end
          direct_done++;
        end
      join_none
    end
    wait (direct_done == 4);
  endtask

  task automatic run_invalidate();
    for (int round = 0; round < 2; round++) begin
      wait_barrier();
      invalidate_cache();
      release_barrier(0);
    end
  endtask

  // Reset sweeps at the minimum lengths of the specification
  task automatic run_rst_min();
    logic [31:0] value;
    bit          slverr;
    bit          aborted;
    realtime     start;
    realtime     span;
    logic [31:0] status;

    // APB reset swept over an access in flight
    wait_barrier();
    start = $realtime;
    apb_read(REG_ID, value);
    span = $realtime - start + 10.0;
    for (real delay = 0.0; delay < span; delay += 2.0) begin
      apb_reset_in_access(delay, 40.0);
    end

    // Core reset swept over an APB access and over a lane block crossing
    for (real delay = 0.0; delay < span; delay += 3.0) begin
      fork
        apb_access(0, REG_SCRATCH, '0, value, slverr, aborted);
      join_none
      @(posedge apb_clk);
      #2.0;
      #(delay);
      core_reset(16.0);
      wait (!apb_lock);
      apb_expect(REG_ID, 32'h0CAD_0001);
    end

    // The same over a port register, which also crosses into the partition.
    // ENABLE reads 1 before and after the reset, so either answer is exact.
    for (real delay = 0.0; delay < span; delay += 3.0) begin
      fork
        apb_access(0, port_register(int'(delay) % 4, REG_PORT_CONTROL), '0, value, slverr, aborted);
      join_none
      @(posedge apb_clk);
      #2.0;
      #(delay);
      core_reset(16.0);
      wait (!apb_lock);
      #1.0;
      if (aborted || slverr || value != 32'h1) begin
        fail($sformatf("apb: PORT_CONTROL read across a core reset gave %08h (aborted %0d pslverr %0d)",
                       value, aborted, slverr));
      end
    end

    for (int step = 0; step < 12; step++) begin
      @(posedge rx_clk[0][0]);
      #(0.5 * step);
      core_reset(16.0);
      #300.0;
    end
    for (int port = 0; port < 4; port++) begin
      apb_expect(port_register(port, REG_PORT_STATUS), 32'h0, FLAG_STICKY);
    end
    release_barrier(1);

    // Lane reset swept over a block crossing, four ports at once
    wait_barrier();
    for (int round = 0; round < 4; round++) begin
      for (int port = 0; port < 4; port++) begin
        fork
          automatic int p = port;
          automatic int r = round;
          begin
            wait_rx_edge(p, p);
            #(0.4 * real'(4 * p + r));
            lane_reset(p, p, 12.0, 0);
          end
        join_none
      end
      #100.0;
      wait (rows_made[0] > resume_row[0] + 16 && rows_made[1] > resume_row[1] + 16 &&
            rows_made[2] > resume_row[2] + 16 && rows_made[3] > resume_row[3] + 16);
      for (int port = 0; port < 4; port++) begin
        apb_read(port_register(port, REG_PORT_STATUS), status);
        if (!status[0]) begin
          fail($sformatf("port %0d: not aligned after lane reset round %0d", port, round));
        end
      end
    end
    release_barrier(0);

    // Every reset at once, each at its minimum
    wait_barrier();
    fork
      core_reset(16.0);
      begin
        apb_rst_n = 0;
        #40.0;
        apb_rst_n = 1;
      end
    join_none
    for (int port = 0; port < 4; port++) begin
      for (int lane = 0; lane < 4; lane++) begin
        fork
          automatic int p = port;
          automatic int l = lane;
          lane_reset(p, l, 12.0, 0);
        join_none
      end
    end
    #50.0;
    @(posedge apb_clk);
    #2.0;
    apb_expect(REG_ID, 32'h0CAD_0001);
    release_barrier(1);
  endtask

  // ===========================================================================
  // Port status and APB reset cases
  // ===========================================================================
  task automatic expect_status(input int port, input logic [31:0] expected, input string situation);
    logic [31:0] status;
    apb_read(port_register(port, REG_PORT_STATUS), status);
    if (status != expected) begin
      fail($sformatf("port %0d: PORT_STATUS %08h %s, expected %08h", port, status, situation, expected));
    end
  endtask

  task automatic clear_status(input int port);
    apb_write(port_register(port, REG_PORT_STATUS), FLAG_STICKY);
    required_flags[port] = '0;
    allowed_flags[port]  = '0;
  endtask

  // Registers that a stray access at power-up could have written
  task automatic expect_writable_reset_values();
    apb_expect(REG_SCRATCH, 32'h0);
    for (int port = 0; port < 4; port++) begin
      apb_expect(port_register(port, REG_PORT_CONTROL), 32'h1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB reset in the cycle where apb_pready is high
  // ---------------------------------------------------------------------------
  // apb_rst_n falls offset ns after the edge where apb_pready rises for a
  // write of SCRATCH, and the pready monitor judges the reset. With
  // stop_clock set, apb_clk stays low from the assertion until 20 ns after
  // the release.
  task automatic apb_reset_at_pready(input real offset, input bit stop_clock);
    logic [31:0] value;
    logic [31:0] written;
    bit          slverr;
    bit          aborted;
    int          waited;

    wait (!apb_lock);
    apb_lock = 1;
    @(posedge apb_clk);
    #2.0;
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = 1;
    apb_paddr   = REG_SCRATCH;
    apb_pwdata  = 32'h5EED_0000 | 32'(random_below(65536));
    @(posedge apb_clk);
    #2.0;
    apb_penable = 1;

    waited = 0;
    do begin
      @(posedge apb_clk);
      #0.25;
      waited++;
      if (waited > 100) begin
        fail("apb: no pready for a write of SCRATCH");
      end
    end while (apb_pready !== 1'b1);

    #(offset - 0.25);
    apb_rst_n   = 0;
    apb_stopped = stop_clock;
    #40.0;
    apb_rst_n = 1;
    if (stop_clock) begin
      #20.0;
      apb_stopped = 0;
    end
    apb_lock = 0;

    // First access after the release
    if (apb_clk) begin
      @(negedge apb_clk);
    end
    @(posedge apb_clk);
    #2.0;
    written = 32'hC0DE_0000 | 32'(random_below(65536));
    apb_access(1, REG_SCRATCH, written, value, slverr, aborted, 1);
    if (aborted || slverr) begin
      fail($sformatf("apb: first write after apb_rst_n released failed (aborted %0d pslverr %0d)", aborted, slverr));
    end
    apb_expect(REG_SCRATCH, written);
  endtask

  // ---------------------------------------------------------------------------
  // Marker faults and relocks
  // ---------------------------------------------------------------------------
  // In one marker row, lane P of port P carries a bad block in place of its
  // marker on ports 0 to 2, one kind on each, and lane 3 of port 3 is held in
  // reset across its marker. The other lanes of port 3 keep their markers and
  // overflow while lane 3 waits a period, and that overflow must not be
  // reported. A core reset released near a marker splits the lanes of every
  // port in the same way. Last, lane 1 of port 3 leaves its reset just
  // before its marker, and the port must lock on that marker row. The APB
  // reset cases run during the relock waits, which costs no time.
  task automatic port_status_cases();
    int  marker;
    int  lane;
    real marker_time;
    real release_time;

    marker = 0;
    for (int port = 0; port < 4; port++) begin
      if ((rows_made[port] + 16 + 1023) / 1024 * 1024 > marker) begin
        marker = (rows_made[port] + 16 + 1023) / 1024 * 1024;
      end
    end

    // Bad blocks and a lane reset in one marker row
    for (int port = 0; port < 3; port++) begin
      marker_bad_block[port] = bad_marker_block(port, port);
      marker_bad_lane[port]  = port;
    end
    wait_lane_row(3, 3, marker - 1);
    #0.3;
    lane_reset(3, 3, 12.0, 0);
    resume_row[3] = NEVER;

    for (int port = 0; port < 3; port++) begin
      wait_row_sent(port, marker + 16);
      expect_status(port, FLAG_BLOCK_ERROR | FLAG_ALIGN_LOSS,
                    $sformatf("after lane %0d sent %s in place of its marker", port, bad_marker_name(port)));
      clear_status(port);
    end

    for (int offset = 1; offset <= 9; offset++) begin
      apb_reset_at_pready(real'(offset), 0);
    end

    for (int port = 0; port < 4; port++) begin
      wait_row_sent(port, marker + 1024 + 16);
    end
    for (int port = 0; port < 3; port++) begin
      expect_status(port, FLAG_ALIGNED, "after the relock that follows a bad block in place of a marker");
    end
    expect_status(3, FLAG_ALIGN_LOSS | FLAG_ALIGNED, "after lane 3 was reset across its marker and the port relocked");
    clear_status(3);

    // Core reset released 1.5 ns after the marker of port 0's earliest lane
    marker += 2048;
    lane = earliest_lane(0);
    if (lane_row(0, lane) > marker - 10) begin
      fail("the APB reset cases ran past the marker of the core reset case");
    end
    wait_lane_row(0, lane, marker - 10);
    marker_time  = $realtime + 10.0 * rx_period[0] + rx_delay[0][lane];
    release_time = marker_time + 1.5;
    #(release_time - 16.13 - $realtime);
    core_reset(16.0);
    for (int port = 0; port < 4; port++) begin
      resume_row[port] = NEVER;
    end

    apb_reset_at_pready(3.0, 1);
    apb_reset_at_pready(7.0, 1);

    for (int port = 0; port < 4; port++) begin
      wait_row_sent(port, marker + 1024 + 16);
      expect_status(port, FLAG_ALIGNED,
                    $sformatf("one marker period after a core reset released %0.2f ns after the marker of lane %0d of port 0",
                              release_time - marker_time, lane));
      required_flags[port] = '0;
      allowed_flags[port]  = '0;
    end

    // Lane reset released just before the marker
    // The release falls half a lane period before the second edge ahead of
    // the marker, so the marker is the first block that lane 1 takes while
    // the earlier lanes of the port already hold theirs.
    marker += 2048;
    if (lane_row(3, 1) > marker - 8) begin
      fail("the core reset case ran past the marker of the lane reset case");
    end
    wait_lane_row(3, 1, marker - 7);
    #(rx_period[3] / 2.0);
    lane_reset(3, 1, 5.0 * rx_period[3], 0);
    resume_row[3] = NEVER;

    // Status as the last marker of the row is taken at its pins
    for (lane = 0; lane < 4; lane++) begin
      wait_lane_row(3, lane, marker);
    end
    #(rx_period[3]);
    expect_status(3, FLAG_ALIGN_LOSS | FLAG_ALIGNED,
                  $sformatf("as the marker row completes, lane 1 released %0.2f ns before the edge that takes its marker",
                            2.5 * rx_period[3]));
    clear_status(3);
  endtask

  // ===========================================================================
  // Settings of each run
  // ===========================================================================
  task automatic configure();
    for (int port = 0; port < 4; port++) begin
      rx_period[port] = 2.5597;
      ready_percent[port] = 100;
      ready_low[port] = 0;
      ready_high[port] = 0;
      pacing[port] = 1;
      gap_first[port] = NEVER;
      gap_last[port] = NEVER;
      for (int lane = 0; lane < 4; lane++) begin
        rx_phase[port][lane]   = random_real(0.0, 2.5);
        rx_delay[port][lane]   = random_real(0.1, 1.0);
        skew[port][lane]       = 0;
        rx_stopped[port][lane] = 0;
        rx_rst_n[port][lane]   = 1;
        lane_count[port][lane] = 0;
      end
    end
    row_origin = 1024 - 300;
    u_axi.error_low       = config_words[2][39:0];
    u_axi.error_high      = config_words[3][39:0];
    u_axi.random_state    = random_state ^ 32'h9E37_79B9;
    u_axi.arready_percent = 100;
    u_axi.rvalid_percent  = 100;
    u_axi.latency_min     = 20;
    u_axi.latency_max     = 60;

    case (test_name)
      "random": begin
        rx_period = '{2.5597, 2.5600, 2.5603, 2.55985};
        ready_percent = '{100, 70, 35, 90};
        for (int port = 0; port < 4; port++) begin
          for (int lane = 0; lane < 4; lane++) begin
            skew[port][lane] = random_below(5);
          end
        end
        u_axi.arready_percent = 50;
        u_axi.rvalid_percent  = 70;
        u_axi.latency_min     = 10;
        u_axi.latency_max     = 200;
      end
      // In regs the skew spreads the lanes over a marker for its core reset case
      "skew", "regs": begin
        skew = '{'{0, 1, 2, 3}, '{4, 0, 2, 1}, '{0, 4, 4, 0}, '{3, 3, 0, 4}};
      end
      "overflow": begin
        // Lanes 1 to 3 a third of a period apart, so that while they all
        // overflow, one of their reports reaches the core in every cycle
        for (int port = 0; port < 4; port++) begin
          for (int lane = 1; lane < 4; lane++) begin
            rx_phase[port][lane] = rx_phase[port][0] / 3.0 + real'(lane - 1) * rx_period[port] / 3.0;
          end
        end
      end
      "fills": begin
        u_axi.arready_percent = 70;
        u_axi.rvalid_percent  = 80;
        u_axi.latency_min     = 30;
        u_axi.latency_max     = 120;
      end
      "errors", "distances", "invalidate": begin
        ready_percent = '{100, 80, 100, 60};
      end
      default: begin
      end
    endcase

    // The ROB takes one entry a cycle from a depth of 10, and the target
    // output takes a beat only when tgt_ready is high. A miss waits for the
    // path into and out of the miss table, the slowest AXI answer and the
    // data beats of every other burst that can be queued ahead of it.
    for (int port = 0; port < 4; port++) begin
      entry_time[port] = core_period * (ROB_DEPTH < 10 ? 10.0 / real'(ROB_DEPTH) : 1.0) * 100.0 / real'(ready_percent[port]);
    end
    miss_time = core_period * (40.0 + real'(u_axi.latency_max) + 6400.0 / real'(u_axi.rvalid_percent) +
                               1600.0 / real'(u_axi.arready_percent));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    real core_length;
    real apb_length;
    real lane_length;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h0101_0101);
    $display("run %s seed %0d core period %0.3f ns, ROB depth %0d", test_name, seed, core_period, ROB_DEPTH);

    // Bench state
    core_rst_n  = 1;
    apb_rst_n   = 1;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    for (int port = 0; port < 4; port++) begin
      tgt_ready[port]         = 0;
      stim_pointer[port]      = 0;
      direct_sending[port]    = 0;
      direct_checking[port]   = 0;
      event_done[port]        = -1;
      resume_row[port]        = NEVER;
      at_barrier[port]        = 0;
      stream_done[port]       = 0;
      sent_frame[port]        = -1;
      pace_suspended[port]    = 0;
      suspend_cycle[port]     = 0;
      pace_clock[port]        = 0.0;
      pace_count[port]        = 0;
      for (int slot = 0; slot < PACE_BLOCKS; slot++) begin
        pace_release[port][slot] = 0.0;
      end
      marker_fault_lane[port] = -1;
      marker_place_lane[port] = -1;
      marker_bad_lane[port]   = -1;
      trigger_pending[port]   = 0;
      risk_sticky[port]       = 0;
      chk_frame[port]         = 0;
      chk_beat[port]          = 0;
      chk_bytes[port]         = 0;
      chk_crc[port]           = 32'hFFFF_FFFF;
      last_beat_cycle[port]   = 0;
      window_beats[port]      = 0;
      held[port]              = 0;
      clear_port_records(port);
      for (int frame = 0; frame < FRAME_WORDS; frame++) begin
        risk[port][frame] = 8'(RISK_NONE);
      end
    end

    load_vectors();
    configure();
    for (int port = 0; port < 4; port++) begin
      rows_made[port] = row_origin;
    end

    // Power-up reset: minimum lengths in rst_min, longer elsewhere
    if (test_name == "rst_min") begin
      core_length = 16.0;
      apb_length  = 40.0;
      lane_length = 12.0;
    end else begin
      core_length = 100.0;
      apb_length  = 100.0;
      lane_length = 50.0;
    end

    // Every reset falls from high and only then do the clocks start. From a
    // random start a reset that began low would give its asynchronous clears
    // no edge, and a clock that fell at time 0 would fire the RTL's assertions.
    #0.1;
    core_rst_n = 0;
    apb_rst_n  = 0;
    for (int port = 0; port < 4; port++) begin
      for (int lane = 0; lane < 4; lane++) begin
        rx_rst_n[port][lane] = 0;
      end
    end
    #0.1;
    clocks_started = 1;
    fork
      begin
        #(lane_length);
        for (int port = 0; port < 4; port++) begin
          for (int lane = 0; lane < 4; lane++) begin
            rx_rst_n[port][lane] = 1;
          end
        end
      end
      begin
        #(apb_length);
        apb_rst_n = 1;
      end
    join_none
    #0.5;
    u_axi.checking = 1;
    #(core_length - 0.5);
    core_rst_n = 1;
    @(posedge core_clk);
    checking = 1;
    started  = 1;
    for (int port = 0; port < 4; port++) begin
      resume_row[port] = resume_after(rows_made[port] + 8, 1);
    end
    #(apb_length > core_length ? apb_length - core_length + 1.0 : 1.0);

    if (test_name == "regs") begin
      for (int port = 0; port < 4; port++) begin
        resume_row[port] = NEVER;
      end
      #400.0;
      check_reset_values();
      // Every read samples the core on one edge parity, because the APB clock
      // is exactly ten core periods. A slip of one core period gives the other.
      apb_slip = core_period;
      check_reset_values();
      check_register_access();
      port_status_cases();
      for (int port = 0; port < 4; port++) begin
        resume_row[port] = rows_made[port];
      end
    end

    // The random start may have left an access launched
    if (test_name == "rst_min") begin
      expect_writable_reset_values();
    end

    case (test_name)
      "workload":   run_workload();
      "fills": begin
        wait_barrier();
        release_barrier(0);
      end
      "lanefault":  run_lanefault();
      "distances":  run_distances();
      "overflow":   run_overflow();
      "skew":       run_skew();
      "invalidate": run_invalidate();
      "rst_min":    run_rst_min();
      default: begin
      end
    endcase

    finish_run();
  end

  // ===========================================================================
  // Progress report, with +progress
  // ===========================================================================
  initial begin
    if ($test$plusargs("progress")) begin
      forever begin
        #10000.0;
        $display("%0.0f ns, cycle %0d, row %0d: blocks %0d %0d %0d %0d, frames %0d %0d %0d %0d, beats %0d %0d %0d %0d",
                 $realtime, cycle, rows_made[0], stim_pointer[0], stim_pointer[1], stim_pointer[2], stim_pointer[3],
                 chk_frame[0], chk_frame[1], chk_frame[2], chk_frame[3],
                 beats_received[0], beats_received[1], beats_received[2], beats_received[3]);
      end
    end
  end

  // ===========================================================================
  // Failure report
  // ===========================================================================
  initial begin
    logic [31:0] status;
    wait (failure_pending);
    $display("check failed: %s", failure_message);
    for (int port = 0; port < 4; port++) begin
      apb_lock = 0;
      apb_read(port_register(port, REG_PORT_STATUS), status);
      $display("port %0d: PORT_STATUS %08h, block %0d sent, frame %0d sending, checker at frame %0d beat %0d",
               port, status, stim_pointer[port], sent_frame[port], chk_frame[port], chk_beat[port]);
    end
    fail(failure_message);
  end

  // ===========================================================================
  // Stall watchdog
  // ===========================================================================
  function automatic bit port_streaming(int port);
    return started && !at_barrier[port] && !stream_done[port] && rows_made[port] > resume_row[port] &&
           chk_frame[port] < frame_count[port] && chk_frame[port] <= sent_frame[port];
  endfunction

  initial begin
    wait (started);
    forever begin
      repeat (1000) @(posedge core_clk);
      for (int port = 0; port < 4; port++) begin
        if (port_streaming(port) && cycle - last_beat_cycle[port] > 30000) begin
          report_ports();
          fail($sformatf("port %0d: no target beat for 30000 cycles while its stream runs", port));
        end
      end
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  initial begin
    #3_000_000.0;
    fail($sformatf("watchdog: run %s still going after 3 ms (frames %0d %0d %0d %0d)", test_name,
                   chk_frame[0], chk_frame[1], chk_frame[2], chk_frame[3]));
  end

endmodule
