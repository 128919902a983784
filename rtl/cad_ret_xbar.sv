// ============================================================================
// cad_ret_xbar.sv  Return multiplexer from banks to ports
// ============================================================================

module cad_ret_xbar (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0]            bank_valid,
  input  logic [7:0][1:0]       bank_port,
  input  logic [7:0][4:0]       bank_tag,
  input  logic [7:0]            bank_err,
  input  logic [7:0][127:0]     bank_read,

  output logic [3:0]            ret_valid,
  output logic [3:0][4:0]       ret_tag,
  output logic [3:0][127:0]     ret_data,
  output logic [3:0]            ret_err
);

  // ==========================================================================
  // Bank output register (edge 5)
  // ==========================================================================
  // Read data captured every cycle, qualified by bank_valid
  logic [7:0][127:0] bank_data;

  always_ff @(posedge clk) begin
    bank_data <= bank_read;
  end

  // ==========================================================================
  // Bank select per port
  // ==========================================================================
  // Arbitration gives each port one return slot per cycle, so the select is
  // one-hot and an AND-OR tree replaces a priority mux.
  logic [3:0][7:0]   select;
  logic [3:0][4:0]   mux_tag;
  logic [3:0][127:0] mux_data;
  logic [3:0]        mux_err;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      mux_tag[p]  = '0;
      mux_data[p] = '0;
      mux_err[p]  = 1'b0;
      for (int b = 0; b < 8; b++) begin
        select[p][b] = bank_valid[b] && bank_port[b] == 2'(p);
        mux_tag[p]   = mux_tag[p]  | ({5{select[p][b]}} & bank_tag[b]);
        mux_data[p]  = mux_data[p] | ({128{select[p][b]}} & bank_data[b]);
        mux_err[p]   = mux_err[p]  | (select[p][b] & bank_err[b]);
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_one_return
    assert property (@(negedge clk) disable iff (!rst_n) (select[p] & (select[p] - 8'd1)) == 8'd0)
      else $error("two returns for port %0d in one cycle", p);
  end

  // ==========================================================================
  // Return register below each partition (edge 6)
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        ret_valid[p] <= |select[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    ret_tag  <= mux_tag;
    ret_data <= mux_data;
    ret_err  <= mux_err;
  end

endmodule
