// ============================================================================
// cad_banks.sv  Eight cache data banks with fill writes
// ============================================================================

module cad_banks (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            hit_valid,
  input  logic [3:0]            hit_hit,
  input  logic [3:0][35:0]      hit_addr,
  input  logic [3:0][4:0]       hit_tag,
  input  logic [3:0]            hit_way,
  input  logic [3:0]            hit_err,

  input  logic                  fill_valid,
  input  logic [2:0]            fill_bank,
  input  logic [7:0]            fill_row,
  input  logic [127:0]          fill_data,
  output logic                  fill_write,

  output logic [7:0]            bank_valid,
  output logic [7:0][1:0]       bank_port,
  output logic [7:0][4:0]       bank_tag,
  output logic [7:0]            bank_err,
  output logic [7:0][127:0]     bank_read
);

  // ==========================================================================
  // Read and fill write scheduling
  // ==========================================================================
  // Reservations upstream leave at most one read per bank. A fill beat takes
  // any bank that no read uses in this cycle.
  logic [7:0][3:0] read_select;
  logic [7:0]      read_any;
  logic [7:0][7:0] read_row;
  logic [7:0][1:0] read_port;
  logic [7:0]      macro_ce;
  logic [7:0]      macro_we;
  logic [7:0][7:0] macro_addr;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_row[b]  = '0;
      read_port[b] = '0;
      for (int p = 0; p < 4; p++) begin
        read_select[b][p] = hit_valid[p] && hit_hit[p] && hit_addr[p][2:0] == 3'(b);
        if (read_select[b][p]) begin
          read_row[b]  = {hit_way[p], hit_addr[p][9:3]};
          read_port[b] = 2'(p);
        end
      end
      read_any[b] = |read_select[b];
    end
  end

  assign fill_write = fill_valid && !read_any[fill_bank];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      macro_we[b]   = fill_write && fill_bank == 3'(b);
      macro_ce[b]   = read_any[b] || macro_we[b];
      macro_addr[b] = read_any[b] ? read_row[b] : fill_row;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    cad_sram_256x128 u_bank (
      .clk     (clk),
      .ce_in   (macro_ce[b]),
      .we_in   (macro_we[b]),
      .addr_in (macro_addr[b]),
      .wd_in   (fill_data),
      .rd_out  (bank_read[b])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_one_read
    assert property (@(negedge clk) disable iff (!rst_n) (read_select[b] & (read_select[b] - 4'd1)) == 4'd0)
      else $error("two reads of bank %0d in one cycle", b);
  end

  // ==========================================================================
  // Access register (edge 4) and output register (edge 5)
  // ==========================================================================
  // The read data leaves unregistered. Its output register is in the return
  // crossbar, where synthesis can fold the flops' inverted outputs into the
  // multiplexer.
  logic [7:0]      access_valid;
  logic [7:0][1:0] access_port;
  logic [7:0][4:0] access_tag;
  logic [7:0]      access_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= '0;
      bank_valid   <= '0;
    end else begin
      access_valid <= read_any;
      bank_valid   <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      access_port[b] <= read_port[b];
      access_tag[b]  <= hit_tag[read_port[b]];
      access_err[b]  <= hit_err[read_port[b]];
    end
    bank_port <= access_port;
    bank_tag  <= access_tag;
    bank_err  <= access_err;
  end

endmodule
