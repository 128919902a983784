// ============================================================================
// cad_tags.sv  Tag copies, compare, victim bits and invalidation walk
// ============================================================================

module cad_tags (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           issue_valid,
  input  logic [3:0]           issue_lookup,
  input  logic [3:0]           issue_follow,
  input  logic [3:0]           issue_replay,
  input  logic [3:0][35:0]     issue_addr,
  input  logic [3:0][4:0]      issue_tag,
  input  logic [3:0]           issue_way,
  input  logic [3:0]           issue_err,

  output logic                 tag_busy,
  input  logic                 inval_start,
  output logic                 inval_busy,

  input  logic                 tagw_valid,
  input  logic [7:0]           tagw_set,
  input  logic                 tagw_way,
  input  logic [25:0]          tagw_tag,
  input  logic                 tagw_install,

  input  logic [15:0]          fill_valid,
  input  logic [15:0][7:0]     fill_set,
  input  logic [15:0]          fill_way,

  input  logic [3:0]           reuse_valid,
  input  logic [3:0][33:0]     reuse_line,
  input  logic [3:0]           reuse_way,

  input  logic                 alloc_valid,
  input  logic [7:0]           alloc_set,
  input  logic                 alloc_way,

  output logic [3:0]           hit_valid,
  output logic [3:0]           hit_hit,
  output logic [3:0]           hit_lookup,
  output logic [3:0]           hit_follow,
  output logic [3:0]           hit_replay,
  output logic [3:0][35:0]     hit_addr,
  output logic [3:0][4:0]      hit_tag,
  output logic [3:0]           hit_way,
  output logic [3:0]           hit_err,

  output logic [1:0]           miss_valid,
  output logic [1:0][1:0]      miss_port,
  output logic [1:0][35:0]     miss_addr,
  output logic [1:0][4:0]      miss_tag,
  output logic [1:0][1:0]      miss_way_valid,
  output logic [1:0]           miss_victim,

  output logic [3:0]           hit_event
);

  // ==========================================================================
  // Invalidation walk
  // ==========================================================================
  logic       walk_active;
  logic [7:0] walk_set;
  logic       walk_write;

  assign walk_write = walk_active && !tagw_valid;
  assign inval_busy = walk_active;
  assign tag_busy   = tagw_valid || walk_active;

  // A request during a walk restarts it from set 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_set    <= '0;
    end else if (inval_start) begin
      walk_active <= 1'b1;
      walk_set    <= '0;
    end else if (walk_write) begin
      walk_set <= walk_set + 8'd1;
      if (walk_set == 8'd255) begin
        walk_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Tag macros: copy A for ports 0 and 1, copy B for ports 2 and 3
  // ==========================================================================
  logic [1:0]      lookup_any;
  logic [1:0][7:0] lookup_set;
  logic [27:0]     write_entry;
  logic [1:0][1:0] macro_ce;
  logic [1:0][1:0] macro_we;
  logic [1:0][7:0] macro_addr;
  logic [1:0][1:0][31:0] macro_rd;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      lookup_any[c] = issue_lookup[2 * c] || issue_lookup[2 * c + 1];
      lookup_set[c] = issue_lookup[2 * c] ? issue_addr[2 * c][9:2] : issue_addr[2 * c + 1][9:2];
    end
  end

  // Entry is {parity, valid, tag} with even parity over all 28 bits
  always_comb begin
    if (tagw_valid) begin
      write_entry = {^{tagw_install, tagw_tag}, tagw_install, tagw_tag};
    end else begin
      write_entry = '0;
    end
  end

  // A lookup and a write never meet, and a copy serves one lookup, so the
  // address is an AND-OR of three sources with the late lookup in the last
  // gate. With no access the address is free, because the enable is low.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      macro_addr[c] = ({8{tag_busy}} & (tagw_valid ? tagw_set : walk_set))
                    | ({8{issue_lookup[2 * c]}} & issue_addr[2 * c][9:2])
                    | ({8{issue_lookup[2 * c + 1]}} & issue_addr[2 * c + 1][9:2]);
      for (int w = 0; w < 2; w++) begin
        macro_we[c][w] = (tagw_valid && tagw_way == 1'(w)) || walk_write;
        macro_ce[c][w] = macro_we[c][w] || lookup_any[c];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar w = 0; w < 2; w++) begin : g_way
      cad_sram_256x32 u_tag (
        .clk     (clk),
        .ce_in   (macro_ce[c][w]),
        .we_in   (macro_we[c][w]),
        .addr_in (macro_addr[c]),
        .wd_in   ({4'b0000, write_entry}),
        .rd_out  (macro_rd[c][w])
      );
    end
  end

  // Sampled on the falling edge, once the reset of the rising edge has acted
  always @(negedge clk) begin
    assert (!(rst_n && tag_busy && (|issue_lookup))) else $error("lookup issued while the tag macros write");
    for (int c = 0; c < 2; c++) begin
      assert (!(rst_n && issue_lookup[2 * c] && issue_lookup[2 * c + 1]))
        else $error("two lookups on tag copy %0d", c);
    end
  end

  // ==========================================================================
  // Tag stage (edge 2)
  // ==========================================================================
  logic [3:0]       tag_valid;
  logic [3:0]       tag_lookup;
  logic [3:0]       tag_follow;
  logic [3:0]       tag_replay;
  logic [3:0][35:0] tag_addr;
  logic [3:0][4:0]  tag_rob;
  logic [3:0]       tag_way;
  logic [3:0]       tag_err;
  logic [1:0][7:0]  tag_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid  <= '0;
      tag_lookup <= '0;
    end else begin
      tag_valid  <= issue_valid;
      tag_lookup <= issue_lookup;
    end
  end

  always_ff @(posedge clk) begin
    tag_follow <= issue_follow;
    tag_replay <= issue_replay;
    tag_addr   <= issue_addr;
    tag_rob    <= issue_tag;
    tag_way    <= issue_way;
    tag_err    <= issue_err;
    tag_set    <= lookup_set;
  end

  // ==========================================================================
  // Compare
  // ==========================================================================
  // A way owned by a filling miss entry still shows its old tag, which the
  // fill overwrites only at its end, so ownership masks the match.
  logic [1:0][1:0] way_valid;
  logic [1:0][1:0] way_owned;
  logic [3:0][1:0] way_match;
  logic [3:0]      compare_hit;
  logic [3:0]      compare_way;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int w = 0; w < 2; w++) begin
        way_valid[c][w] = macro_rd[c][w][26] && !(^macro_rd[c][w][27:0]);
        way_owned[c][w] = 1'b0;
        for (int e = 0; e < 16; e++) begin
          if (fill_valid[e] && fill_set[e] == tag_set[c] && fill_way[e] == 1'(w)) begin
            way_owned[c][w] = 1'b1;
          end
        end
      end
    end
  end

  // Where the tag matches, the entry's parity is known except for the parity
  // bit itself, so the match checks that bit against the parity of the
  // request's own tag, which is ready long before the macro output.
  logic [3:0] tag_parity;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      tag_parity[p] = ^tag_addr[p][35:10];
      for (int w = 0; w < 2; w++) begin
        way_match[p][w] = macro_rd[p / 2][w][26]
                       && macro_rd[p / 2][w][27] != tag_parity[p]
                       && !way_owned[p / 2][w]
                       && macro_rd[p / 2][w][25:0] == tag_addr[p][35:10];
      end
      if (tag_lookup[p]) begin
        compare_hit[p] = |way_match[p];
        compare_way[p] = !way_match[p][0];
      end else if (tag_follow[p]) begin
        if (hit_valid[p] && hit_lookup[p] && hit_addr[p][35:2] == tag_addr[p][35:2]) begin
          compare_hit[p] = hit_hit[p];
          compare_way[p] = hit_way[p];
        end else begin
          compare_hit[p] = reuse_valid[p] && reuse_line[p] == tag_addr[p][35:2];
          compare_way[p] = reuse_way[p];
        end
      end else begin
        compare_hit[p] = 1'b1;
        compare_way[p] = tag_way[p];
      end
    end
  end

  // ==========================================================================
  // Hit stage (edge 3)
  // ==========================================================================
  logic [1:0][1:0] hit_way_valid;
  logic [1:0]      hit_copy_lookup;
  logic [1:0][1:0] hit_copy_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid  <= '0;
      hit_lookup <= '0;
    end else begin
      hit_valid  <= tag_valid;
      hit_lookup <= tag_lookup;
    end
  end

  always_ff @(posedge clk) begin
    hit_hit    <= compare_hit;
    hit_way    <= compare_way;
    hit_follow <= tag_follow;
    hit_replay <= tag_replay;
    hit_addr   <= tag_addr;
    hit_tag    <= tag_rob;
    hit_err    <= tag_err;
    for (int c = 0; c < 2; c++) begin
      hit_way_valid[c]   <= way_valid[c] & ~way_owned[c];
      hit_copy_lookup[c] <= tag_lookup[2 * c] || tag_lookup[2 * c + 1];
      hit_copy_port[c]   <= tag_lookup[2 * c] ? 2'(2 * c) : 2'(2 * c + 1);
    end
  end

  assign hit_event = hit_valid & hit_hit & ~hit_replay;

`ifndef SYNTHESIS
  // Sampled on the falling edge, once the reset of the rising edge has acted
  always @(negedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        for (int w = 0; w < 2; w++) begin
          assert (way_match[p][w] == (way_valid[p / 2][w] && !way_owned[p / 2][w]
                                      && macro_rd[p / 2][w][25:0] == tag_addr[p][35:10]))
            else $error("port %0d way %0d match differs from the checked entry", p, w);
        end
      end
      for (int c = 0; c < 2; c++) begin
        assert (!(|macro_ce[c]) || macro_addr[c] == (tag_busy ? (tagw_valid ? tagw_set : walk_set) : lookup_set[c]))
          else $error("tag copy %0d address differs from its selected source", c);
      end
    end
  end
`endif

  // ==========================================================================
  // Miss candidates, one per copy
  // ==========================================================================
  logic [255:0] victim_bit;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      miss_port[c]      = hit_copy_port[c];
      miss_valid[c]     = hit_valid[hit_copy_port[c]] && hit_copy_lookup[c] && !hit_hit[hit_copy_port[c]];
      miss_addr[c]      = hit_addr[hit_copy_port[c]];
      miss_tag[c]       = hit_tag[hit_copy_port[c]];
      miss_way_valid[c] = hit_way_valid[c];
      miss_victim[c]    = victim_bit[hit_addr[hit_copy_port[c]][9:2]];
    end
  end

  // Round-robin victim bit per set, pointing away from the last victim
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_bit <= '0;
    end else if (alloc_valid) begin
      victim_bit[alloc_set] <= !alloc_way;
    end
  end

endmodule
