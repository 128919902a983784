// ============================================================================
// cad_req_xbar.sv  Request queues, line reuse and pipeline issue
// ============================================================================

module cad_req_xbar (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           req_valid,
  input  logic [3:0][35:0]     req_addr,
  input  logic [3:0][4:0]      req_tag,
  output logic [3:0]           req_credit,

  input  logic                 tag_busy,
  input  logic                 inval_start,
  input  logic                 inval_busy,

  output logic [3:0]           issue_valid,
  output logic [3:0]           issue_lookup,
  output logic [3:0]           issue_follow,
  output logic [3:0]           issue_replay,
  output logic [3:0][35:0]     issue_addr,
  output logic [3:0][4:0]      issue_tag,
  output logic [3:0]           issue_way,
  output logic [3:0]           issue_err,

  input  logic [3:0]           hit_valid,
  input  logic [3:0]           hit_hit,
  input  logic [3:0]           hit_lookup,
  input  logic [3:0]           hit_follow,
  input  logic [3:0][4:0]      hit_tag,
  input  logic [3:0]           hit_replay,
  input  logic [3:0][35:0]     hit_addr,
  input  logic [3:0]           hit_way,

  input  logic [3:0]           miss_accept,
  input  logic [1:0]           reject_valid,
  input  logic [1:0][1:0]      reject_port,

  input  logic                 alloc_valid,
  input  logic [7:0]           alloc_set,
  input  logic                 alloc_way,
  input  logic                 tagw_valid,
  input  logic [7:0]           tagw_set,

  input  logic                 fill_block_valid,
  input  logic [2:0]           fill_block_bank,

  input  logic                 replay_valid,
  input  logic [1:0]           replay_port,
  input  logic [35:0]          replay_addr,
  input  logic [4:0]           replay_tag,
  input  logic                 replay_way,
  input  logic                 replay_err,
  output logic                 replay_accept,

  output logic [3:0]           reuse_valid,
  output logic [3:0][33:0]     reuse_line,
  output logic [3:0]           reuse_way,

  input  logic [3:0]           ret_valid,
  input  logic [3:0][4:0]      ret_tag
);

  // ==========================================================================
  // Top request register (edge 1)
  // ==========================================================================
  logic [3:0]       top_valid;
  logic [3:0][35:0] top_addr;
  logic [3:0][4:0]  top_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_valid <= '0;
    end else begin
      top_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    top_addr <= req_addr;
    top_tag  <= req_tag;
  end

  // ==========================================================================
  // Request queues
  // ==========================================================================
  logic [40:0]           queue [4][8];
  logic [3:0][7:0]       queue_read;
  logic [3:0][7:0]       queue_write;
  logic [3:0][7:0]       queue_after;
  logic [3:0][3:0]       queue_count;

  logic [3:0]            cand_valid;
  logic [3:0]            cand_queued;
  logic [3:0][35:0]      cand_addr;
  logic [3:0][4:0]       cand_tag;
  logic [3:0]            grant;

  logic [3:0]            reject_here;
  logic [3:0][40:0]      reject_entry;
  logic [3:0]            follow_reject;

  // A follower whose leading lookup did not hit goes back to its queue. It
  // is delayed to the timing of a miss decision, so a port never has two
  // rejected requests in one cycle.
  logic [3:0]       follow_wait;
  logic [3:0][40:0] hit_entry_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_wait   <= '0;
      follow_reject <= '0;
    end else begin
      follow_wait   <= hit_valid & hit_follow & ~hit_hit;
      follow_reject <= follow_wait;
    end
  end

  // Either kind of reject is the request that its port's hit stage held two
  // cycles before, so one delay line per port carries both, and the miss
  // table returns only the port.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      hit_entry_wait[p] <= {hit_addr[p], hit_tag[p]};
    end
    reject_entry <= hit_entry_wait;
  end

  always_comb begin
    logic [40:0] head;

    for (int p = 0; p < 4; p++) begin
      cand_queued[p] = queue_count[p] != 4'd0;
      cand_valid[p]  = cand_queued[p] || top_valid[p];
      head           = {41{!cand_queued[p]}} & {top_addr[p], top_tag[p]};
      for (int i = 0; i < 8; i++) begin
        head = head | ({41{cand_queued[p] && queue_read[p][i]}} & queue[p][i]);
      end
      cand_addr[p] = head[40:5];
      cand_tag[p]  = head[4:0];
    end
  end

  // Rejected misses re-enter the queue of their own port
  always_comb begin
    reject_here = follow_reject;
    for (int c = 0; c < 2; c++) begin
      if (reject_valid[c]) begin
        reject_here[reject_port[c]] = 1'b1;
      end
    end
  end

  logic [3:0] push_top;
  logic [3:0] pop_head;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pop_head[p] = grant[p] && cand_queued[p];
      push_top[p] = top_valid[p] && !(grant[p] && !cand_queued[p]);
    end
  end

  // Read and write places are one-hot rings
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      queue_after[p] = {queue_write[p][6:0], queue_write[p][7]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= {4{8'd1}};
      queue_write <= {4{8'd1}};
      queue_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (pop_head[p]) begin
          queue_read[p] <= {queue_read[p][6:0], queue_read[p][7]};
        end
        if (reject_here[p] && push_top[p]) begin
          queue_write[p] <= {queue_write[p][5:0], queue_write[p][7:6]};
        end else if (reject_here[p] || push_top[p]) begin
          queue_write[p] <= queue_after[p];
        end
        queue_count[p] <= queue_count[p] + {3'b000, reject_here[p]} + {3'b000, push_top[p]}
                          - {3'b000, pop_head[p]};
      end
    end
  end

  // Each queue place has its own clock gate, which saves the hold
  // multiplexer of 41 flip-flops per place.
  for (genvar p = 0; p < 4; p++) begin : g_queue
    for (genvar i = 0; i < 8; i++) begin : g_place
      logic        take_reject;
      logic        take_top;
      logic        place_clk;
      logic [40:0] place;

      assign take_reject = reject_here[p] && queue_write[p][i];
      assign take_top    = push_top[p] && (reject_here[p] ? queue_after[p][i] : queue_write[p][i]);

      cad_clk_gate u_gate (
        .clk       (clk),
        .enable    (take_reject || take_top),
        .scan_en   (scan_en),
        .gated_clk (place_clk)
      );

      always_ff @(posedge place_clk) begin
        place <= ({41{take_reject}} & reject_entry[p]) | ({41{!take_reject}} & {top_addr[p], top_tag[p]});
      end

      assign queue[p][i] = place;
    end
  end

  // Credits never allow more unaccepted requests than queue places
  // Sampled on the falling edge, once the reset of the rising edge has acted
  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      assert (!(rst_n && queue_count[p] == 4'd8 && (reject_here[p] || push_top[p]) && !pop_head[p]))
        else $error("request queue %0d overflow", p);
    end
  end

  // ==========================================================================
  // Line reuse
  // ==========================================================================
  logic [3:0]       reuse_hit;
  logic [3:0]       follow_hit;
  logic [3:0][1:0]  lead_age;
  logic [3:0][33:0] lead_line;

  logic [3:0]       reuse_next_valid;
  logic [3:0][33:0] reuse_next_line;
  logic [3:0]       reuse_next_way;

  // The two beats after a lookup are issued before its result is known, so
  // they follow the lookup and take its hit and way in the tag stage.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      reuse_hit[p]  = reuse_valid[p] && reuse_line[p] == cand_addr[p][35:2];
      follow_hit[p] = !reuse_hit[p] && lead_age[p] != 2'd0 && lead_line[p] == cand_addr[p][35:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_age <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (issue_lookup[p]) begin
          lead_age[p] <= 2'd2;
        end else if (lead_age[p] != 2'd0) begin
          lead_age[p] <= lead_age[p] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (issue_lookup[p]) begin
        lead_line[p] <= cand_addr[p][35:2];
      end
    end
  end

  // A hit that leaves the tag stage in the same cycle as an end event does
  // not start reuse, so the end conditions are applied after the start.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      reuse_next_valid[p] = reuse_valid[p];
      reuse_next_line[p]  = reuse_line[p];
      reuse_next_way[p]   = reuse_way[p];

      if (hit_valid[p] && hit_lookup[p] && hit_hit[p]) begin
        reuse_next_valid[p] = 1'b1;
        reuse_next_line[p]  = hit_addr[p][35:2];
        reuse_next_way[p]   = hit_way[p];
      end

      if (inval_start || inval_busy) begin
        reuse_next_valid[p] = 1'b0;
      end
      if (alloc_valid && alloc_set == reuse_next_line[p][7:0] && alloc_way == reuse_next_way[p]) begin
        reuse_next_valid[p] = 1'b0;
      end
      if (tagw_valid && tagw_set == reuse_next_line[p][7:0]) begin
        reuse_next_valid[p] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reuse_valid <= '0;
    end else begin
      reuse_valid <= reuse_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    reuse_line <= reuse_next_line;
    reuse_way  <= reuse_next_way;
  end

  // ==========================================================================
  // Arbitration: replay, bank slot and tag copy
  // ==========================================================================
  logic       replay_go;
  logic [3:0] issue_fresh;
  logic [1:0] priority_first;
  logic [3:0] want;

  assign replay_go     = replay_valid && !(fill_block_valid && fill_block_bank == replay_addr[2:0]);
  assign replay_accept = replay_go;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      want[p] = cand_valid[p]
             && !inval_busy
             && !(replay_go && replay_port == 2'(p))
             && !(replay_go && replay_addr[2:0] == cand_addr[p][2:0])
             && !(fill_block_valid && fill_block_bank == cand_addr[p][2:0])
             && (reuse_hit[p] || follow_hit[p] || !tag_busy);
    end
  end

  // Rotating priority in XOR order, which is fair between every two ports.
  // A bank and a tag copy serve one request per cycle.
  logic [3:0] needs_tag;

  assign needs_tag = ~reuse_hit & ~follow_hit;

  always_comb begin
    logic [7:0] bank_taken;
    logic [1:0] copy_taken;
    logic [1:0] p;

    grant      = '0;
    bank_taken = '0;
    copy_taken = '0;
    for (int k = 0; k < 4; k++) begin
      p = priority_first ^ 2'(k);
      if (want[p] && !bank_taken[cand_addr[p][2:0]] && !(needs_tag[p] && copy_taken[p[1]])) begin
        grant[p]                     = 1'b1;
        bank_taken[cand_addr[p][2:0]] = 1'b1;
        if (needs_tag[p]) begin
          copy_taken[p[1]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_first <= '0;
    end else begin
      priority_first <= priority_first + 2'd1;
    end
  end

  // ==========================================================================
  // Issue into the tag stage
  // ==========================================================================
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (replay_go && replay_port == 2'(p)) begin
        issue_valid[p]  = 1'b1;
        issue_lookup[p] = 1'b0;
        issue_follow[p] = 1'b0;
        issue_replay[p] = 1'b1;
        issue_fresh[p]  = 1'b0;
        issue_addr[p]   = replay_addr;
        issue_tag[p]    = replay_tag;
        issue_way[p]    = replay_way;
        issue_err[p]    = replay_err;
      end else begin
        issue_valid[p]  = grant[p];
        issue_lookup[p] = grant[p] && needs_tag[p];
        issue_follow[p] = grant[p] && follow_hit[p];
        issue_replay[p] = 1'b0;
        issue_fresh[p]  = grant[p] && !cand_queued[p];
        issue_addr[p]   = cand_addr[p];
        issue_tag[p]    = cand_tag[p];
        issue_way[p]    = reuse_way[p];
        issue_err[p]    = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================
  // A credit returns when its request is accepted, as a hit or into a wait
  // list. A miss is decided two cycles after a hit would be, so a hit and a
  // miss of one port can be accepted in one cycle. The second credit waits
  // in a counter, because req_credit carries one credit per cycle.
  logic [3:0]      hit_accept;
  logic [3:0][3:0] credit_owed;
  logic [3:0][3:0] credit_total;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_total[p] = credit_owed[p] + {3'b000, hit_accept[p]} + {3'b000, miss_accept[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_accept  <= '0;
      req_credit  <= '0;
      credit_owed <= '0;
    end else begin
      hit_accept <= hit_valid & hit_hit & ~hit_replay;
      for (int p = 0; p < 4; p++) begin
        req_credit[p]  <= credit_total[p] != 4'd0;
        credit_owed[p] <= credit_total[p] - {3'b000, credit_total[p] != 4'd0};
      end
    end
  end

  // ==========================================================================
  // Round trip of an uncontended hit
  // ==========================================================================
  // Uncontended: issued from the top request register in its first cycle,
  // which needs an empty port queue, no replay for the port, a free bank slot
  // and tag copy, and then a hit. Edge 1 here to edge 6 at the return
  // register is five cycles, seven from the partition pin.
  // A reset inside the window empties the pipeline, so such windows are not
  // checked. The history registers serve only this check.
  logic [4:0]           reset_history;
  logic [3:0][4:0]      fresh_history;
  logic [3:0][2:0]      hit_history;
  logic [3:0][4:0][4:0] tag_history;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[3:0], rst_n};
    for (int p = 0; p < 4; p++) begin
      fresh_history[p] <= {fresh_history[p][3:0], issue_fresh[p]};
      hit_history[p]   <= {hit_history[p][1:0], hit_valid[p] && hit_hit[p]};
      tag_history[p]   <= {tag_history[p][3:0], top_tag[p]};
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_round_trip
    assert property (@(negedge clk) disable iff (!rst_n)
      !(fresh_history[p][4] && hit_history[p][2] && &reset_history)
        || (ret_valid[p] && ret_tag[p] == tag_history[p][4]))
      else $error("port %0d uncontended hit missed its round trip", p);
  end

endmodule
