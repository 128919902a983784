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
  logic [3:0]            queue_filled;
  logic [3:0]            queue_several;

  logic [3:0]            cand_valid;
  logic [3:0][40:0]      cand_entry;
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

  // The candidate is the queue head, or the top request while the queue is
  // empty. It is held in its own register, loaded one cycle ahead, so that
  // the issue logic starts from flip-flops.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cand_valid[p] = queue_filled[p] || top_valid[p];
      cand_addr[p]  = cand_entry[p][40:5];
      cand_tag[p]   = cand_entry[p][4:0];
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
      pop_head[p] = grant[p] && queue_filled[p];
      push_top[p] = top_valid[p] && !(grant[p] && !queue_filled[p]);
    end
  end

  // Read and write places are one-hot rings
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      queue_after[p] = {queue_write[p][6:0], queue_write[p][7]};
    end
  end

  // Occupancy before the grant. A grant always removes one entry, because a
  // granted empty queue issues its top request, which then is not pushed.
  logic [3:0][3:0] count_base;
  logic [3:0][3:0] count_less;
  logic [3:0]      filled_next;
  logic [3:0]      several_next;
  logic [3:0][7:0] write_granted;
  logic [3:0][7:0] write_idle;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      count_base[p]   = queue_count[p] + {3'b000, reject_here[p]} + {3'b000, top_valid[p]};
      count_less[p]   = count_base[p] - 4'd1;
      filled_next[p]  = grant[p] ? count_base[p] >= 4'd2 : count_base[p] >= 4'd1;
      several_next[p] = grant[p] ? count_base[p] >= 4'd3 : count_base[p] >= 4'd2;
    end
  end

  // Write place for a granted and for an idle port
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (reject_here[p] && top_valid[p]) begin
        write_idle[p] = {queue_write[p][5:0], queue_write[p][7:6]};
      end else if (reject_here[p] || top_valid[p]) begin
        write_idle[p] = queue_after[p];
      end else begin
        write_idle[p] = queue_write[p];
      end
      if (reject_here[p] && top_valid[p] && queue_filled[p]) begin
        write_granted[p] = {queue_write[p][5:0], queue_write[p][7:6]};
      end else if (reject_here[p] || (top_valid[p] && queue_filled[p])) begin
        write_granted[p] = queue_after[p];
      end else begin
        write_granted[p] = queue_write[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read    <= {4{8'd1}};
      queue_write   <= {4{8'd1}};
      queue_count   <= '0;
      queue_filled  <= '0;
      queue_several <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (pop_head[p]) begin
          queue_read[p] <= {queue_read[p][6:0], queue_read[p][7]};
        end
        queue_write[p] <= grant[p] ? write_granted[p] : write_idle[p];
        queue_count[p] <= grant[p] ? count_less[p] : count_base[p];
      end
      queue_filled  <= filled_next;
      queue_several <= several_next;
    end
  end

  // ==========================================================================
  // Next candidate
  // ==========================================================================
  // After a pop the next head is the second entry, or, from a queue of one,
  // the entry written in this cycle. A reject is written ahead of the top
  // request.
  logic [3:0][40:0] second_entry;
  logic [3:0][40:0] refill_entry;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      second_entry[p] = '0;
      for (int i = 0; i < 8; i++) begin
        second_entry[p] = second_entry[p] | ({41{queue_read[p][(i + 7) % 8]}} & queue[p][i]);
      end
      if (queue_several[p]) begin
        refill_entry[p] = second_entry[p];
      end else if (reject_here[p]) begin
        refill_entry[p] = reject_entry[p];
      end else begin
        refill_entry[p] = {top_addr[p], top_tag[p]};
      end
    end
  end

  // The next candidate is formed for a granted and for an idle port, and
  // the late grant only picks one. A granted queue never holds its head.
  logic [3:0]       load_granted;
  logic [3:0]       load_idle;
  logic [3:0][40:0] cand_granted;
  logic [3:0][40:0] cand_idle;
  logic [3:0][40:0] cand_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      load_granted[p] = !rst_n || count_base[p] < 4'd2;
      load_idle[p]    = !rst_n || count_base[p] == 4'd0;
      if (load_granted[p]) begin
        cand_granted[p] = {req_addr[p], req_tag[p]};
      end else begin
        cand_granted[p] = refill_entry[p];
      end
      if (load_idle[p]) begin
        cand_idle[p] = {req_addr[p], req_tag[p]};
      end else if (queue_filled[p]) begin
        cand_idle[p] = cand_entry[p];
      end else begin
        cand_idle[p] = refill_entry[p];
      end
      cand_next[p] = ({41{grant[p]}} & cand_granted[p]) | ({41{!grant[p]}} & cand_idle[p]);
    end
  end

  always_ff @(posedge clk) begin
    cand_entry <= cand_next;
  end

  // Each queue place has its own clock gate, which saves the hold
  // multiplexer of 41 flip-flops per place.
  for (genvar p = 0; p < 4; p++) begin : g_queue
    for (genvar i = 0; i < 8; i++) begin : g_place
      logic        take_reject;
      logic        take_top;
      logic        place_clk;
      logic [40:0] place;

      // The top request is written even when it issues at once, which keeps
      // the grant off the gate enable. The place then lies beyond the tail.
      assign take_reject = reject_here[p] && queue_write[p][i];
      assign take_top    = top_valid[p] && (reject_here[p] ? queue_after[p][i] : queue_write[p][i]);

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
  logic [3:0]       reuse_match;
  logic [3:0]       lead_match;

  logic [3:0]       reuse_next_valid;
  logic [3:0][33:0] reuse_next_line;
  logic [3:0]       reuse_next_way;

  // The two beats after a lookup are issued before its result is known, so
  // they follow the lookup and take its hit and way in the tag stage.
  logic [3:0]       needs_tag;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      reuse_hit[p]  = reuse_valid[p] && reuse_match[p];
      follow_hit[p] = !reuse_hit[p] && lead_age[p] != 2'd0 && lead_match[p];
      needs_tag[p]  = !reuse_hit[p] && !follow_hit[p];
    end
  end

  // Every line that the next candidate or the next lead line can be is
  // compared early, and the grant only picks a result. A held candidate
  // keeps its lead line, so the registered result stands for it.
  logic [3:0] reuse_equal_req;
  logic [3:0] reuse_equal_hold;
  logic [3:0] reuse_equal_refill;
  logic [3:0] lead_equal_req;
  logic [3:0] lead_equal_hold;
  logic [3:0] lead_equal_refill;
  logic [3:0] cand_equal_req;
  logic [3:0] cand_equal_refill;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      reuse_equal_req[p]    = reuse_next_line[p] == req_addr[p][35:2];
      reuse_equal_hold[p]   = reuse_next_line[p] == cand_addr[p][35:2];
      reuse_equal_refill[p] = reuse_next_line[p] == refill_entry[p][40:7];
      lead_equal_req[p]     = lead_line[p] == req_addr[p][35:2];
      lead_equal_hold[p]    = lead_match[p];
      lead_equal_refill[p]  = lead_line[p] == refill_entry[p][40:7];
      cand_equal_req[p]     = cand_addr[p][35:2] == req_addr[p][35:2];
      cand_equal_refill[p]  = cand_addr[p][35:2] == refill_entry[p][40:7];
    end
  end

  // A granted port looks up exactly when it needs the tag, and then its own
  // line becomes the lead line.
  logic [3:0] reuse_granted;
  logic [3:0] reuse_idle;
  logic [3:0] lead_granted;
  logic [3:0] lead_idle;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      reuse_granted[p] = load_granted[p] ? reuse_equal_req[p] : reuse_equal_refill[p];
      if (load_granted[p]) begin
        lead_granted[p] = needs_tag[p] ? cand_equal_req[p] : lead_equal_req[p];
      end else begin
        lead_granted[p] = needs_tag[p] ? cand_equal_refill[p] : lead_equal_refill[p];
      end
      if (load_idle[p]) begin
        reuse_idle[p] = reuse_equal_req[p];
        lead_idle[p]  = lead_equal_req[p];
      end else if (queue_filled[p]) begin
        reuse_idle[p] = reuse_equal_hold[p];
        lead_idle[p]  = lead_equal_hold[p];
      end else begin
        reuse_idle[p] = reuse_equal_refill[p];
        lead_idle[p]  = lead_equal_refill[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      reuse_match[p] <= (grant[p] && reuse_granted[p]) || (!grant[p] && reuse_idle[p]);
      lead_match[p]  <= (grant[p] && lead_granted[p]) || (!grant[p] && lead_idle[p]);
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

  assign replay_go     = replay_valid && !(fill_block_valid && fill_block_bank == replay_addr[2:0]);
  assign replay_accept = replay_go;

  // Rotating priority in XOR order, which is fair between every two ports.
  // A bank and a tag copy serve one request per cycle. In the order first,
  // first ^ 1, first ^ 2, first ^ 3 the first two ports share a tag copy,
  // and so do the last two.
  function automatic logic [3:0] ordered_grant(
    input logic [3:0]      request,
    input logic [3:0]      tag_need,
    input logic [3:0][3:0] bank_equal,
    input logic [1:0]      first
  );
    logic [3:0][3:0] order;
    int a;
    int b;
    int c;
    int d;

    ordered_grant = '0;
    for (int f = 0; f < 4; f++) begin
      a = f;
      b = f ^ 1;
      c = f ^ 2;
      d = f ^ 3;
      order[f]    = '0;
      order[f][a] = request[a];
      order[f][b] = request[b]
                 && !(request[a] && (bank_equal[a][b] || (tag_need[a] && tag_need[b])));
      order[f][c] = request[c]
                 && !(order[f][a] && bank_equal[a][c])
                 && !(order[f][b] && bank_equal[b][c]);
      order[f][d] = request[d]
                 && !(order[f][a] && bank_equal[a][d])
                 && !(order[f][b] && bank_equal[b][d])
                 && !(order[f][c] && (bank_equal[c][d] || (tag_need[c] && tag_need[d])));
      ordered_grant = ordered_grant | ({4{first == 2'(f)}} & order[f]);
    end
  endfunction

  logic [3:0][3:0] same_bank;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        same_bank[p][q] = cand_addr[p][2:0] == cand_addr[q][2:0];
      end
    end
  end

  // Grant table of each port over the other three requests
  logic [3:0][7:0] grant_table;

  always_comb begin
    logic [3:0] pattern;
    logic [3:0] pattern_grant;
    int         bit_index;

    for (int p = 0; p < 4; p++) begin
      for (int o = 0; o < 8; o++) begin
        bit_index = 0;
        for (int q = 0; q < 4; q++) begin
          if (q == p) begin
            pattern[q] = 1'b1;
          end else begin
            pattern[q] = o[bit_index];
            bit_index  = bit_index + 1;
          end
        end
        pattern_grant     = ordered_grant(pattern, needs_tag, same_bank, priority_first);
        grant_table[p][o] = pattern_grant[p];
      end
    end
  end

  // Only the requests arrive late, with the tag write and the waiting fill
  // beat. They are formed for a free and for a busy tag copy, so the tag
  // write only picks the grant at the end.
  logic [3:0] want_free;
  logic [3:0] want_busy;
  logic [3:0] grant_free;
  logic [3:0] grant_busy;
  logic [3:0] lookup_grant;

  function automatic logic [2:0] other_ports(input logic [3:0] request, input int p);
    int bit_index;

    other_ports = '0;
    bit_index   = 0;
    for (int q = 0; q < 4; q++) begin
      if (q != p) begin
        other_ports[bit_index] = request[q];
        bit_index              = bit_index + 1;
      end
    end
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      want_free[p] = cand_valid[p]
                  && !inval_busy
                  && !(replay_go && replay_port == 2'(p))
                  && !(replay_go && replay_addr[2:0] == cand_addr[p][2:0])
                  && !(fill_block_valid && fill_block_bank == cand_addr[p][2:0]);
      want_busy[p] = want_free[p] && !needs_tag[p];
    end
    for (int p = 0; p < 4; p++) begin
      grant_free[p]   = want_free[p] && grant_table[p][other_ports(want_free, p)];
      grant_busy[p]   = want_busy[p] && grant_table[p][other_ports(want_busy, p)];
      grant[p]        = tag_busy ? grant_busy[p] : grant_free[p];
      lookup_grant[p] = !tag_busy && grant_free[p] && needs_tag[p];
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
        issue_lookup[p] = lookup_grant[p];
        issue_follow[p] = grant[p] && follow_hit[p];
        issue_replay[p] = 1'b0;
        issue_fresh[p]  = grant[p] && !queue_filled[p];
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

`ifndef SYNTHESIS
  // ==========================================================================
  // Early forms against their direct forms
  // ==========================================================================
  logic [3:0]       want_direct;
  logic [3:0]       grant_direct;
  logic [3:0][40:0] head_direct;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      want_direct[p] = cand_valid[p]
                    && !inval_busy
                    && !(replay_go && replay_port == 2'(p))
                    && !(replay_go && replay_addr[2:0] == cand_addr[p][2:0])
                    && !(fill_block_valid && fill_block_bank == cand_addr[p][2:0])
                    && (reuse_hit[p] || follow_hit[p] || !tag_busy);
    end
  end

  always_comb begin
    logic [7:0] bank_taken;
    logic [1:0] copy_taken;
    logic [1:0] p;

    grant_direct = '0;
    bank_taken   = '0;
    copy_taken   = '0;
    for (int k = 0; k < 4; k++) begin
      p = priority_first ^ 2'(k);
      if (want_direct[p] && !bank_taken[cand_addr[p][2:0]] && !(needs_tag[p] && copy_taken[p[1]])) begin
        grant_direct[p]               = 1'b1;
        bank_taken[cand_addr[p][2:0]] = 1'b1;
        if (needs_tag[p]) begin
          copy_taken[p[1]] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_direct[p] = '0;
      for (int i = 0; i < 8; i++) begin
        head_direct[p] = head_direct[p] | ({41{queue_read[p][i]}} & queue[p][i]);
      end
    end
  end

  // Sampled on the falling edge, once the reset of the rising edge has acted
  always @(negedge clk) begin
    if (rst_n) begin
      assert (grant == grant_direct) else $error("grant %b differs from the serial grant %b", grant, grant_direct);
      assert (lookup_grant == (grant & needs_tag)) else $error("lookup grant %b differs from the grant", lookup_grant);
      for (int p = 0; p < 4; p++) begin
        assert (queue_filled[p] == (queue_count[p] != 4'd0)) else $error("queue %0d filled flag wrong", p);
        assert (queue_several[p] == (queue_count[p] >= 4'd2)) else $error("queue %0d several flag wrong", p);
        assert (cand_entry[p] == (queue_filled[p] ? head_direct[p] : {top_addr[p], top_tag[p]}))
          else $error("port %0d candidate register differs from the queue head", p);
        assert (reuse_match[p] == (reuse_line[p] == cand_addr[p][35:2]))
          else $error("port %0d reuse compare wrong", p);
        assert (lead_match[p] == (lead_line[p] == cand_addr[p][35:2]))
          else $error("port %0d lead compare wrong", p);
      end
    end
  end
`endif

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
