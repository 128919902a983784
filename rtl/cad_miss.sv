// ============================================================================
// cad_miss.sv  Miss table, fill FIFO and AXI4 read master
// ============================================================================

module cad_miss (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  axi_rst_async_n,

  input  logic [1:0]            miss_valid,
  input  logic [1:0][1:0]       miss_port,
  input  logic [1:0][35:0]      miss_addr,
  input  logic [1:0][4:0]       miss_tag,
  input  logic [1:0][1:0]       miss_way_valid,
  input  logic [1:0]            miss_victim,

  output logic [3:0]            miss_accept,
  output logic [1:0]            reject_valid,
  output logic [1:0][1:0]       reject_port,
  output logic                  alloc_valid,
  output logic [7:0]            alloc_set,
  output logic                  alloc_way,

  output logic [15:0]           fill_valid,
  output logic [15:0][7:0]      fill_set,
  output logic [15:0]           fill_way,

  output logic                  tagw_valid,
  output logic [7:0]            tagw_set,
  output logic                  tagw_way,
  output logic [25:0]           tagw_tag,
  output logic                  tagw_install,

  output logic                  fill_head_valid,
  output logic [2:0]            fill_head_bank,
  output logic [7:0]            fill_head_row,
  output logic [127:0]          fill_head_data,
  input  logic                  fill_write,
  output logic                  fill_block_valid,
  output logic [2:0]            fill_block_bank,

  output logic                  replay_valid,
  output logic [1:0]            replay_port,
  output logic [35:0]           replay_addr,
  output logic [4:0]            replay_tag,
  output logic                  replay_way,
  output logic                  replay_err,
  input  logic                  replay_accept,

  input  logic                  inval_start,
  output logic                  miss_event,
  output logic                  axi_error_event,
  output logic [4:0]            miss_entries_used,

  output logic [3:0]            axi_arid,
  output logic [39:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  input  logic [3:0]            axi_rid,
  input  logic [127:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  input  logic                  axi_rvalid,
  output logic                  axi_rready
);

  // ==========================================================================
  // Miss table
  // ==========================================================================
  logic [15:0]           entry_valid;
  logic [15:0]           entry_replay;
  logic [33:0]           entry_line [16];
  logic                  entry_way [16];
  logic [15:0]           entry_ar_pending;
  logic [15:0][2:0]      entry_received;
  logic [15:0][2:0]      entry_written;
  logic [15:0]           entry_err;
  logic [15:0]           entry_noinstall;
  logic [15:0]           entry_tag_pending;
  logic [15:0][2:0]      entry_count;
  logic [15:0][1:0]      entry_head;
  logic [8:0]            entry_waiter [16][4];

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      fill_valid[e] = entry_valid[e] && !entry_replay[e];
      fill_set[e]   = entry_line[e][7:0];
      fill_way[e]   = entry_way[e];
    end
  end

  // ==========================================================================
  // Miss decision, one per cycle, in two stages
  // ==========================================================================
  // The first stage picks one candidate and compares its line with every
  // entry. The second decides against the table as it stands then, so an
  // entry allocated by the decision just before is matched by a bypass.
  logic        miss_turn;
  logic        chosen;
  logic [35:0] chosen_addr;
  logic [33:0] chosen_line;
  logic [15:0] chosen_match;

  always_comb begin
    if (miss_valid[0] && miss_valid[1]) begin
      chosen = miss_turn;
    end else begin
      chosen = miss_valid[1];
    end
    chosen_addr = miss_addr[chosen];
    chosen_line = chosen_addr[35:2];
    for (int e = 0; e < 16; e++) begin
      chosen_match[e] = entry_valid[e] && entry_line[e] == chosen_line;
    end
  end

  logic [1:0]       decide_valid;
  logic             decide_chosen;
  logic [1:0][1:0]  decide_port;
  logic [35:0]      decide_line_addr;
  logic [4:0]       decide_tag;
  logic [15:0]      decide_match;
  logic [1:0]       decide_way_valid;
  logic             decide_victim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_turn    <= 1'b0;
      decide_valid <= '0;
    end else begin
      if (&miss_valid) begin
        miss_turn <= !miss_turn;
      end
      decide_valid <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_chosen    <= chosen;
    decide_port      <= miss_port;
    decide_line_addr <= chosen_addr;
    decide_tag       <= miss_tag[chosen];
    decide_match     <= chosen_match;
    decide_way_valid <= miss_way_valid[chosen];
    decide_victim    <= miss_victim[chosen];
  end

  logic        chosen_valid;
  logic [33:0] decide_line;
  logic [7:0]  decide_set;
  logic [33:0] alloc_line;
  logic [15:0] alloc_select;
  logic [15:0] line_match;
  logic [15:0] set_way0;
  logic [15:0] set_way1;
  logic        owned0;
  logic        owned1;
  logic        free_any;
  logic [15:0] free_select;
  logic        match_open;
  logic        victim_any;
  logic        victim_way;
  logic        join_ok;
  logic        alloc_ok;
  logic        accept;
  logic [8:0]  new_waiter;

  always_comb begin
    chosen_valid     = decide_valid[decide_chosen];
    decide_line      = decide_line_addr[35:2];
    decide_set       = decide_line_addr[9:2];
    new_waiter       = {decide_port[decide_chosen], decide_tag, decide_line_addr[1:0]};
  end

  // A line is held by one entry at most, so line_match is one-hot or zero
  always_comb begin
    free_any   = 1'b0;
    match_open = 1'b0;
    for (int e = 0; e < 16; e++) begin
      line_match[e] = entry_valid[e] && decide_match[e];
      if (alloc_valid && alloc_select[e] && alloc_line == decide_line) begin
        line_match[e] = 1'b1;
      end
      set_way0[e] = entry_valid[e] && entry_line[e][7:0] == decide_set && !entry_way[e];
      set_way1[e] = entry_valid[e] && entry_line[e][7:0] == decide_set && entry_way[e];
      if (line_match[e] && !entry_replay[e] && !entry_noinstall[e] && entry_count[e] != 3'd4) begin
        match_open = 1'b1;
      end
      free_select[e] = !entry_valid[e] && !free_any;
      free_any       = free_any || !entry_valid[e];
    end
    owned0 = |set_way0;
    owned1 = |set_way1;
  end

  // An invalid way goes first, then the round-robin bit. A way that a miss
  // entry owns, filling or replaying, is never a victim.
  always_comb begin
    victim_any = !(owned0 && owned1);
    if (owned0) begin
      victim_way = 1'b1;
    end else if (owned1) begin
      victim_way = 1'b0;
    end else if (!decide_way_valid[0]) begin
      victim_way = 1'b0;
    end else if (!decide_way_valid[1]) begin
      victim_way = 1'b1;
    end else begin
      victim_way = decide_victim;
    end
  end

  // An entry marked at an invalidation takes no new waiters, because its
  // data may predate the invalidation. The request retries until it frees.
  always_comb begin
    join_ok  = chosen_valid && match_open;
    alloc_ok = chosen_valid && !(|line_match) && free_any && victim_any;
    accept   = join_ok || alloc_ok;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_accept  <= '0;
      reject_valid <= '0;
      alloc_valid  <= 1'b0;
      miss_event   <= 1'b0;
    end else begin
      miss_accept <= '0;
      if (accept) begin
        miss_accept[decide_port[decide_chosen]] <= 1'b1;
      end
      for (int c = 0; c < 2; c++) begin
        reject_valid[c] <= decide_valid[c] && !(1'(c) == decide_chosen && accept);
      end
      alloc_valid <= alloc_ok;
      miss_event  <= accept;
    end
  end

  always_ff @(posedge clk) begin
    reject_port <= decide_port;
    alloc_set   <= decide_set;
    alloc_way   <= victim_way;
    alloc_line   <= decide_line;
    alloc_select <= free_select;
  end

  // ==========================================================================
  // AR channel
  // ==========================================================================
  logic        ar_valid;
  logic        ar_load;
  logic        ar_any;
  logic [15:0] ar_select;
  logic [3:0]  ar_index;
  logic [33:0] ar_line;

  always_comb begin
    ar_any   = 1'b0;
    ar_index = '0;
    ar_line  = '0;
    for (int e = 0; e < 16; e++) begin
      ar_select[e] = entry_ar_pending[e] && !ar_any;
      ar_any       = ar_any || entry_ar_pending[e];
      ar_index     = ar_index | ({4{ar_select[e]}} & 4'(e));
      ar_line      = ar_line | ({34{ar_select[e]}} & entry_line[e]);
    end
    ar_load = ar_any && (!ar_valid || axi_arready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      axi_arid   <= ar_index;
      axi_araddr <= {ar_line, 6'b000000};
    end
  end

  // The asynchronous reset clears valid and ready at once, ahead of the
  // pipelined synchronous reset, because the slave is already in reset.
  assign axi_arvalid = ar_valid && axi_rst_async_n;
  assign axi_arlen   = 8'd3;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;

  // ==========================================================================
  // R channel input register and fill FIFO
  // ==========================================================================
  logic         rready_reg;
  logic         rin_valid;
  logic [3:0]   rin_id;
  logic [127:0] rin_data;
  logic         rin_err;
  logic         rin_last;

  assign axi_rready = rready_reg && axi_rst_async_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rin_valid <= 1'b0;
    end else begin
      rin_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    rin_id   <= axi_rid;
    rin_data <= axi_rdata;
    rin_err  <= axi_rresp[1];
    rin_last <= axi_rlast;
  end

  // FIFO place: {err, entry, beat, bank, row, data}
  logic [145:0]      fifo [8];
  logic [7:0]        fifo_read;
  logic [7:0]        fifo_write;
  logic [3:0]        fifo_count;
  logic [3:0]        fifo_count_next;
  logic [1:0]        fifo_wait;
  logic [1:0]        rin_beat;
  logic [7:0]        rin_set;
  logic              rin_way;
  logic [145:0]      head;
  logic              head_err;
  logic [3:0]        head_entry;

  always_comb begin
    rin_beat = '0;
    rin_set  = '0;
    rin_way  = 1'b0;
    for (int e = 0; e < 16; e++) begin
      if (rin_id == 4'(e)) begin
        rin_beat = rin_beat | entry_received[e][1:0];
        rin_set  = rin_set | entry_line[e][7:0];
        rin_way  = rin_way | entry_way[e];
      end
    end
  end

  assign fifo_count_next = fifo_count + {3'b000, rin_valid} - {3'b000, fill_write};

  // Gated FIFO places avoid a hold multiplexer on 146 flip-flops each
  logic [145:0] fifo_in;

  assign fifo_in = {rin_err, rin_id, rin_beat,
                    rin_set[0], rin_beat,
                    rin_way, rin_set[7:1],
                    rin_data};

  for (genvar i = 0; i < 8; i++) begin : g_fifo
    logic         place_clk;
    logic [145:0] place;

    cad_clk_gate u_gate (
      .clk       (clk),
      .enable    (rin_valid && fifo_write[i]),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place <= fifo_in;
    end

    assign fifo[i] = place;
  end

  // axi_rready is registered, so one more beat can land in the input
  // register after it falls. The margin of four places covers that beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read  <= 8'd1;
      fifo_write <= 8'd1;
      fifo_count <= '0;
      fifo_wait  <= '0;
      rready_reg <= 1'b0;
    end else begin
      if (rin_valid) begin
        fifo_write <= {fifo_write[6:0], fifo_write[7]};
      end
      if (fill_write) begin
        fifo_read <= {fifo_read[6:0], fifo_read[7]};
      end
      fifo_count <= fifo_count_next;
      rready_reg <= (fifo_count_next + {3'b000, rready_reg}) <= 4'd4;
      if (fill_write || !fill_head_valid) begin
        fifo_wait <= '0;
      end else if (fifo_wait != 2'd2) begin
        fifo_wait <= fifo_wait + 2'd1;
      end
    end
  end

  // The head place is copied into a register of its own, loaded one cycle
  // ahead from the places' next contents, so that the bank write data starts
  // from flip-flops. Both next heads are formed first, and the late
  // fill_write only picks one.
  logic [7:0]   read_after;
  logic [145:0] head_stay;
  logic [145:0] head_step;
  logic [145:0] head_next;

  assign read_after = {fifo_read[6:0], fifo_read[7]};

  always_comb begin
    head_step = '0;
    for (int i = 0; i < 8; i++) begin
      head_step = head_step | ({146{read_after[i]}} & fifo[i]);
    end
    if (rin_valid && |(fifo_write & read_after)) begin
      head_step = fifo_in;
    end
  end

  // The register needs no reset. The FIFO is empty after reset, so its first
  // beat is written into the head place and loads the register from fifo_in.
  always_comb begin
    if (rin_valid && |(fifo_write & fifo_read)) begin
      head_stay = fifo_in;
    end else begin
      head_stay = head;
    end
    head_next = ({146{fill_write}} & head_step) | ({146{!fill_write}} & head_stay);
  end

  always_ff @(posedge clk) begin
    head <= head_next;
  end

  assign fill_head_valid  = fifo_count != 4'd0;
  assign head_err         = head[145];
  assign head_entry       = head[144:141];
  assign fill_head_bank   = head[138:136];
  assign fill_head_row    = head[135:128];
  assign fill_head_data   = head[127:0];
  assign fill_block_valid = fill_head_valid && fifo_wait == 2'd2;
  assign fill_block_bank  = fill_head_bank;

  // Sampled on the falling edge, once the reset of the rising edge has acted
  always @(negedge clk) begin
    assert (!(rst_n && rin_valid && !(entry_valid[rin_id] && !entry_replay[rin_id]
                                      && !entry_ar_pending[rin_id] && entry_received[rin_id] != 3'd4)))
      else $error("R beat for ID %0d that expects none", rin_id);
    assert (!(rst_n && rin_valid && rin_last != (entry_received[rin_id] == 3'd3)))
      else $error("RLAST out of place for ID %0d", rin_id);
    assert (!(rst_n && rin_valid && fifo_count == 4'd8)) else $error("fill FIFO overflow");
  end

`ifndef SYNTHESIS
  // Direct select of the head place
  logic [145:0] head_direct;

  always_comb begin
    head_direct = '0;
    for (int i = 0; i < 8; i++) begin
      head_direct = head_direct | ({146{fifo_read[i]}} & fifo[i]);
    end
  end

  // Sampled on the falling edge like the checks above. Unwritten places hold
  // X, so only a valid head is compared.
  always @(negedge clk) begin
    if (rst_n && fill_head_valid) begin
      assert (head === head_direct) else $error("fill FIFO head register differs from place %b", fifo_read);
    end
  end
`endif

  // ==========================================================================
  // Tag write at the end of a fill
  // ==========================================================================
  logic [15:0] tagw_entry;
  logic        tagw_err;
  logic        tagw_any;
  logic [15:0] tagw_select;
  logic [33:0] tagw_line;
  logic        tagw_line_way;
  logic        tagw_line_err;
  logic        tagw_noinstall;

  always_comb begin
    tagw_any       = 1'b0;
    tagw_line      = '0;
    tagw_line_way  = 1'b0;
    tagw_line_err  = 1'b0;
    tagw_noinstall = 1'b0;
    for (int e = 0; e < 16; e++) begin
      tagw_select[e] = entry_tag_pending[e] && !tagw_any;
      tagw_any       = tagw_any || entry_tag_pending[e];
      tagw_line      = tagw_line | ({34{tagw_select[e]}} & entry_line[e]);
      tagw_line_way  = tagw_line_way | (tagw_select[e] && entry_way[e]);
      tagw_line_err  = tagw_line_err | (tagw_select[e] && entry_err[e]);
      tagw_noinstall = tagw_noinstall | (tagw_select[e] && entry_noinstall[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tagw_valid      <= 1'b0;
      axi_error_event <= 1'b0;
    end else begin
      tagw_valid      <= !tagw_valid && tagw_any;
      axi_error_event <= tagw_valid && tagw_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!tagw_valid) begin
      tagw_entry   <= tagw_select;
      tagw_set     <= tagw_line[7:0];
      tagw_way     <= tagw_line_way;
      tagw_tag     <= tagw_line[33:8];
      tagw_err     <= tagw_line_err;
      tagw_install <= !tagw_line_err && !tagw_noinstall;
    end
  end

  // ==========================================================================
  // Replay register
  // ==========================================================================
  logic [15:0] replay_entry;
  logic        replay_any;
  logic [15:0] replay_select;
  logic [33:0] replay_line;
  logic        replay_line_way;
  logic        replay_line_err;
  logic [8:0]  replay_waiter;

  always_comb begin
    replay_any      = 1'b0;
    replay_line     = '0;
    replay_line_way = 1'b0;
    replay_line_err = 1'b0;
    replay_waiter   = '0;
    for (int e = 0; e < 16; e++) begin
      replay_select[e] = entry_valid[e] && entry_replay[e] && !replay_any;
      replay_any       = replay_any || (entry_valid[e] && entry_replay[e]);
      replay_line      = replay_line | ({34{replay_select[e]}} & entry_line[e]);
      replay_line_way  = replay_line_way | (replay_select[e] && entry_way[e]);
      replay_line_err  = replay_line_err | (replay_select[e] && entry_err[e]);
      for (int i = 0; i < 4; i++) begin
        if (replay_select[e] && entry_head[e] == 2'(i)) begin
          replay_waiter = replay_waiter | entry_waiter[e][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (replay_valid) begin
      replay_valid <= !replay_accept;
    end else begin
      replay_valid <= replay_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!replay_valid) begin
      replay_entry <= replay_select;
      replay_port  <= replay_waiter[8:7];
      replay_tag   <= replay_waiter[6:2];
      replay_addr  <= {replay_line, replay_waiter[1:0]};
      replay_way   <= replay_line_way;
      replay_err   <= replay_line_err;
    end
  end

  // ==========================================================================
  // Entry updates
  // ==========================================================================
  // A way stays owned until its last replay has issued, so it cannot be
  // chosen as a victim while its replays still read it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid       <= '0;
      entry_ar_pending  <= '0;
      entry_tag_pending <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (alloc_ok && free_select[e]) begin
          entry_valid[e]      <= 1'b1;
          entry_ar_pending[e] <= 1'b1;
        end
        if (ar_load && ar_select[e]) begin
          entry_ar_pending[e] <= 1'b0;
        end
        if (fill_write && head_entry == 4'(e) && entry_written[e] == 3'd3) begin
          entry_tag_pending[e] <= 1'b1;
        end
        if (tagw_valid && tagw_entry[e]) begin
          entry_tag_pending[e] <= 1'b0;
        end
        if (replay_valid && replay_accept && replay_entry[e] && entry_count[e] == 3'd1) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (alloc_ok && free_select[e]) begin
        entry_replay[e]    <= 1'b0;
        entry_received[e]  <= '0;
        entry_written[e]   <= '0;
        entry_err[e]       <= 1'b0;
        entry_noinstall[e] <= 1'b0;
        entry_count[e]     <= 3'd1;
        entry_head[e]      <= '0;
      end else begin
        if (join_ok && line_match[e]) begin
          entry_count[e] <= entry_count[e] + 3'd1;
        end
        if (replay_valid && replay_accept && replay_entry[e]) begin
          entry_head[e]  <= entry_head[e] + 2'd1;
          entry_count[e] <= entry_count[e] - 3'd1;
        end
        if (rin_valid && rin_id == 4'(e)) begin
          entry_received[e] <= entry_received[e] + 3'd1;
        end
        if (fill_write && head_entry == 4'(e)) begin
          entry_written[e] <= entry_written[e] + 3'd1;
          if (head_err) begin
            entry_err[e] <= 1'b1;
          end
        end
        if (tagw_valid && tagw_entry[e]) begin
          entry_replay[e] <= 1'b1;
        end
        if (inval_start && entry_valid[e]) begin
          entry_noinstall[e] <= 1'b1;
        end
      end
    end
  end

  // The line and the waiters are written through clock gates of their own,
  // one per entry and one per wait list place.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        take_alloc;
    logic        line_clk;
    logic [33:0] line;
    logic        way;

    assign take_alloc = alloc_ok && free_select[e];

    cad_clk_gate u_line_gate (
      .clk       (clk),
      .enable    (take_alloc),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= decide_line;
      way  <= victim_way;
    end

    assign entry_line[e] = line;
    assign entry_way[e]  = way;

    for (genvar i = 0; i < 4; i++) begin : g_waiter
      logic       take_join;
      logic       waiter_clk;
      logic [8:0] waiter;

      assign take_join = join_ok && line_match[e]
                      && entry_head[e] + entry_count[e][1:0] == 2'(i);

      cad_clk_gate u_waiter_gate (
        .clk       (clk),
        .enable    ((take_alloc && i == 0) || take_join),
        .scan_en   (scan_en),
        .gated_clk (waiter_clk)
      );

      always_ff @(posedge waiter_clk) begin
        waiter <= new_waiter;
      end

      assign entry_waiter[e][i] = waiter;
    end
  end

  // Sampled on the falling edge, once the reset of the rising edge has acted
  always @(negedge clk) begin
    assert (!(rst_n && join_ok && replay_valid && replay_accept && |(replay_entry & line_match)))
      else $error("join and replay on one entry");
    assert (!(rst_n && (line_match & (line_match - 16'd1)) != '0))
      else $error("one line held by two miss entries");
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_entries_used <= '0;
    end else begin
      miss_entries_used <= 5'($countones(entry_valid));
    end
  end

endmodule
