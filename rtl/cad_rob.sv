// ============================================================================
// cad_rob.sv  Reorder buffer of pending source beats
// ============================================================================

module cad_rob
  import cad_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         alloc_valid,
  input  rob_entry_t   alloc_entry,
  output logic         alloc_ready,

  output logic         req_valid,
  output logic [35:0]  req_addr,
  output logic [4:0]   req_tag,
  input  logic         req_credit,

  input  logic         ret_valid,
  input  logic [4:0]   ret_tag,
  input  logic [127:0] ret_data,
  input  logic         ret_err,

  output logic         retire_valid,
  output rob_entry_t   retire_entry,
  input  logic         retire_ready,

  output logic         axi_error
);

  localparam int INDEX_BITS = ROB_INDEX_BITS;
  localparam int COUNT_BITS = ROB_INDEX_BITS + 1;

  typedef logic [INDEX_BITS-1:0] index_t;

  function automatic index_t next_index(index_t index);
    if (index == index_t'(ROB_DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------
  logic [ROB_DEPTH-1:0]        entry_valid;
  logic [ROB_DEPTH-1:0]        entry_done;
  logic [ROB_DEPTH-1:0][2:0]   entry_kind;
  logic [ROB_DEPTH-1:0][127:0] entry_data;
  logic [ROB_DEPTH-1:0][5:0]   entry_beat;
  logic [ROB_DEPTH-1:0][3:0]   entry_offset;
  logic [ROB_DEPTH-1:0][4:0]   entry_count;
  logic [ROB_DEPTH-1:0][3:0]   entry_distance;
  logic [ROB_DEPTH-1:0][3:0]   entry_phase;
  logic [ROB_DEPTH-1:0]        entry_first;

  index_t                head;
  index_t                tail;
  logic [COUNT_BITS-1:0] occupancy;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  logic         credit_return;
  logic         return_valid;
  logic [4:0]   return_tag;
  logic [127:0] return_data;
  logic         return_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      return_valid  <= 1'b0;
    end else begin
      credit_return <= req_credit;
      return_valid  <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag   <= ret_tag;
    return_data  <= ret_data;
    return_error <= ret_err;
  end

  // ---------------------------------------------------------------------------
  // Allocation and request credits
  // ---------------------------------------------------------------------------
  logic [3:0] request_credits;
  logic       rob_full;
  logic       credit_available;
  logic       alloc_is_ref;
  logic       alloc_fire;
  logic       request_fire;

  assign rob_full         = occupancy == COUNT_BITS'(ROB_DEPTH);
  assign credit_available = request_credits != 4'd0 || credit_return;
  assign alloc_is_ref     = alloc_entry.kind == ENTRY_REF;
  assign alloc_ready      = !rob_full && (!alloc_is_ref || credit_available);
  assign alloc_fire       = alloc_valid && alloc_ready;
  assign request_fire     = alloc_fire && alloc_is_ref;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credits <= 4'(REQ_CREDITS);
    end else begin
      request_credits <= request_credits + 4'(credit_return) - 4'(request_fire);
    end
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (request_fire) begin
      req_addr <= alloc_entry.beat;
      req_tag  <= 5'(tail);
    end
  end

  // ---------------------------------------------------------------------------
  // Retirement
  // ---------------------------------------------------------------------------
  logic retire_fire;

  assign retire_valid = entry_valid[head] && entry_done[head];
  assign retire_fire  = retire_valid && retire_ready;

  // Head read as a balanced multiplexer tree on the head index bits
  localparam int LEVELS     = $clog2(ROB_DEPTH);
  localparam int WORD_BITS  = 3 + 128 + 6 + 4 + 5 + 4 + 4 + 1;

  typedef logic [WORD_BITS-1:0] word_t;

  word_t [LEVELS:0][2**LEVELS-1:0] head_tree;

  for (genvar j = 0; j < 2**LEVELS; j++) begin : g_leaf
    if (j < ROB_DEPTH) begin : g_used
      assign head_tree[0][j] = {entry_kind[j], entry_data[j], entry_beat[j], entry_offset[j],
                                entry_count[j], entry_distance[j], entry_phase[j],
                                entry_first[j]};
    end else begin : g_unused
      assign head_tree[0][j] = '0;
    end
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar j = 0; j < 2**(LEVELS-l-1); j++) begin : g_node
      assign head_tree[l+1][j] = head[l] ? head_tree[l][2*j+1] : head_tree[l][2*j];
    end
    for (genvar j = 2**(LEVELS-l-1); j < 2**LEVELS; j++) begin : g_pad
      assign head_tree[l+1][j] = '0;
    end
  end

  always_comb begin
    retire_entry = '0;
    {retire_entry.kind, retire_entry.data, retire_entry.beat[5:0], retire_entry.offset,
     retire_entry.count, retire_entry.distance, retire_entry.phase,
     retire_entry.first} = head_tree[LEVELS][0];
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      occupancy <= '0;
    end else begin
      if (alloc_fire) begin
        tail <= next_index(tail);
      end
      if (retire_fire) begin
        head <= next_index(head);
      end
      occupancy <= occupancy + COUNT_BITS'(alloc_fire) - COUNT_BITS'(retire_fire);
    end
  end

  // ---------------------------------------------------------------------------
  // Entry writes
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_entry
    logic alloc_here;
    logic return_here;
    logic retire_here;

    assign alloc_here  = alloc_fire && tail == index_t'(i);
    assign return_here = return_valid && return_tag == 5'(i);
    assign retire_here = retire_fire && head == index_t'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_done[i]  <= 1'b0;
      end else if (alloc_here) begin
        entry_valid[i] <= 1'b1;
        entry_done[i]  <= alloc_entry.kind != ENTRY_REF;
      end else begin
        if (retire_here) begin
          entry_valid[i] <= 1'b0;
        end
        if (return_here) begin
          entry_done[i] <= 1'b1;
        end
      end
    end

    // Entries are written once at allocation and once on return but held for
    // about ten cycles, so their storage runs on gated clocks.
    logic control_clk;
    logic data_clk;

    cad_clk_gate u_control_gate (
      .clk       (clk),
      .enable    (alloc_here),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    cad_clk_gate u_data_gate (
      .clk       (clk),
      .enable    (alloc_here || return_here),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge control_clk) begin
      entry_kind[i]     <= alloc_entry.kind;
      entry_beat[i]     <= alloc_entry.beat[5:0];
      entry_offset[i]   <= alloc_entry.offset;
      entry_count[i]    <= alloc_entry.count;
      entry_distance[i] <= alloc_entry.distance;
      entry_phase[i]    <= alloc_entry.phase;
      entry_first[i]    <= alloc_entry.first;
    end

    // An error return leaves zero bytes, so the frame continues with zeros.
    always_ff @(posedge data_clk) begin
      if (alloc_here) begin
        entry_data[i] <= alloc_entry.data;
      end else begin
        entry_data[i] <= return_error ? '0 : return_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error event
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= return_valid && return_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  logic [15:0]          alloc_sequence;
  logic [15:0]          retire_sequence;
  logic [ROB_DEPTH-1:0][15:0] entry_sequence;
  logic [ROB_DEPTH-1:0] entry_is_ref;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_sequence  <= '0;
      retire_sequence <= '0;
    end else begin
      if (alloc_fire) begin
        alloc_sequence <= alloc_sequence + 1'b1;
      end
      if (retire_fire) begin
        retire_sequence <= retire_sequence + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_check
    assign entry_is_ref[i] = entry_kind[i] == 3'(ENTRY_REF);

    always_ff @(posedge clk) begin
      if (alloc_fire && tail == index_t'(i)) begin
        entry_sequence[i] <= alloc_sequence;
      end
    end
  end

  assert property (@(negedge clk) disable iff (!rst_n)
    !alloc_fire || !entry_valid[tail]);

  assert property (@(negedge clk) disable iff (!rst_n)
    !retire_fire || entry_sequence[head] == retire_sequence);

  assert property (@(negedge clk) disable iff (!rst_n)
    !return_valid || return_tag < 5'(ROB_DEPTH));

  assert property (@(negedge clk) disable iff (!rst_n)
    !return_valid || entry_valid[return_tag] && !entry_done[return_tag]
                     && entry_is_ref[return_tag]);

  assert property (@(negedge clk) disable iff (!rst_n)
    request_credits <= 4'(REQ_CREDITS) && occupancy <= COUNT_BITS'(ROB_DEPTH));

endmodule
