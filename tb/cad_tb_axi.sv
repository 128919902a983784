// ============================================================================
// cad_tb_axi.sv  AXI4 read slave holding the reference store
// ============================================================================

`timescale 1ns/1ps

module cad_tb_axi
  import cad_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [3:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  // ---------------------------------------------------------------------------
  // Settings, written by the test
  // ---------------------------------------------------------------------------
  int          generation      = 0;
  logic [39:0] error_low       = '0;
  logic [39:0] error_high      = '0;
  int          arready_percent = 100;
  int          rvalid_percent  = 100;
  int          latency_min     = 10;
  int          latency_max     = 40;
  logic [31:0] random_state    = 32'h1234_5678;
  bit          checking        = 0;

  // ---------------------------------------------------------------------------
  // Counts since the last core reset
  // ---------------------------------------------------------------------------
  int bursts       = 0;
  int error_bursts = 0;
  int beats        = 0;

  // ---------------------------------------------------------------------------
  // Bursts in flight, one per ID
  // ---------------------------------------------------------------------------
  bit          busy      [16];
  logic [39:0] address   [16];
  int          next_beat [16];
  longint      ready_at  [16];
  longint      cycle     = 0;

  bit          presenting = 0;
  int          present_id = 0;

  function automatic int random_below(int limit);
    random_state = xorshift(random_state);
    return int'(random_state % 32'(limit));
  endfunction

  function automatic bit line_error(logic [39:0] line);
    return line >= error_low && line < error_high;
  endfunction

  task automatic fail(string reason);
    $display("BENCH FAIL axi: %s", reason);
    $fatal(1, "axi: %s", reason);
  endtask

  // ---------------------------------------------------------------------------
  // Reset rule: no valid while core_rst_n is asserted
  // ---------------------------------------------------------------------------
  always @(negedge core_rst_n) begin
    #0.3;
    if (checking && !core_rst_n && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0)) begin
      fail($sformatf("axi_arvalid %b axi_rready %b just after core_rst_n fell", axi_arvalid, axi_rready));
    end
  end

  initial begin
    for (int id = 0; id < 16; id++) begin
      busy[id] = 0;
    end
    axi_arready = 0;
    axi_rvalid  = 0;
    axi_rid     = '0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 0;
  end

  always @(posedge core_clk) begin
    bit          accepted;
    int          ready_count;
    int          choice;
    logic [39:0] beat_address;

    cycle = cycle + 1;

    if (!core_rst_n) begin
      if (checking && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0)) begin
        fail($sformatf("axi_arvalid %b axi_rready %b while core_rst_n is asserted", axi_arvalid, axi_rready));
      end
      for (int id = 0; id < 16; id++) begin
        busy[id] = 0;
      end
      presenting = 0;
      bursts = 0;
      error_bursts = 0;
      beats = 0;
      #0.2;
      axi_arready = 0;
      axi_rvalid  = 0;
      axi_rlast   = 0;
    end else begin

      // Address channel
      if (checking && axi_arvalid && axi_arready) begin
        if (axi_arlen != 8'd3 || axi_arsize != 3'd4 || axi_arburst != 2'd1) begin
          fail($sformatf("burst id %0d len %0d size %0d type %0d", axi_arid, axi_arlen, axi_arsize, axi_arburst));
        end
        if (axi_araddr[5:0] != 6'd0) begin
          fail($sformatf("unaligned burst address %h", axi_araddr));
        end
        if (busy[axi_arid]) begin
          fail($sformatf("id %0d issued again while its burst is in flight", axi_arid));
        end
        busy[axi_arid]      = 1;
        address[axi_arid]   = axi_araddr;
        next_beat[axi_arid] = 0;
        ready_at[axi_arid]  = cycle + longint'(latency_min + random_below(latency_max - latency_min + 1));
        bursts++;
        if (line_error(axi_araddr)) begin
          error_bursts++;
        end
      end

      // Read data channel
      accepted = presenting && axi_rvalid && axi_rready;
      if (accepted) begin
        beats++;
        next_beat[present_id]++;
        if (next_beat[present_id] == 4) begin
          busy[present_id] = 0;
        end
        presenting = 0;
      end
      if (!presenting && random_below(100) < rvalid_percent) begin
        ready_count = 0;
        for (int id = 0; id < 16; id++) begin
          if (busy[id] && ready_at[id] <= cycle) begin
            ready_count++;
          end
        end
        if (ready_count > 0) begin
          choice = random_below(ready_count);
          for (int id = 0; id < 16; id++) begin
            if (busy[id] && ready_at[id] <= cycle) begin
              if (choice == 0) begin
                present_id = id;
              end
              choice--;
            end
          end
          presenting = 1;
        end
      end

      #0.2;
      axi_arready = random_below(100) < arready_percent;
      if (presenting) begin
        beat_address = address[present_id] + 40'(16 * next_beat[present_id]);
        axi_rvalid = 1;
        axi_rid    = 4'(present_id);
        axi_rdata  = reference_beat(beat_address, generation);
        axi_rlast  = next_beat[present_id] == 3;
        // One beat of an error line answers SLVERR, which must spoil the whole line
        axi_rresp  = (line_error(address[present_id]) && next_beat[present_id] == int'(address[present_id][7:6])) ? 2'b10 : 2'b00;
      end else begin
        axi_rvalid = 0;
        axi_rlast  = 0;
        axi_rid    = '0;
        axi_rdata  = '0;
        axi_rresp  = '0;
      end
    end
  end

endmodule
