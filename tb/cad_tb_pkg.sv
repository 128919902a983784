// ============================================================================
// cad_tb_pkg.sv  Testbench constants, store function and digests
// ============================================================================

`timescale 1ns/1ps

package cad_tb_pkg;

  // ---------------------------------------------------------------------------
  // Array sizes, shared with the vector generator
  // ---------------------------------------------------------------------------
  localparam int STIM_WORDS   = 16384;
  localparam int BEAT_WORDS   = 4096;
  localparam int DIGEST_WORDS = 8192;
  localparam int FRAME_WORDS  = 1024;
  localparam int CONFIG_WORDS = 40;
  localparam int ROW_RING     = 256;

  // ---------------------------------------------------------------------------
  // Sender pacing
  // ---------------------------------------------------------------------------
  localparam int  MAY_MISS_BIT = 116;
  localparam int  PACE_BLOCKS  = 12;
  localparam real PACE_DELAY   = 10.0;

  // ---------------------------------------------------------------------------
  // Blocks
  // ---------------------------------------------------------------------------
  localparam logic [65:0] BLOCK_IDLE  = {2'b10, 56'h0, 8'h1E};
  localparam logic [65:0] BLOCK_START = {2'b10, 56'h0, 8'h78};
  localparam logic [47:0] MARKER_TAIL = 48'hF0_96_3C_A5_C3_5A;

  // ---------------------------------------------------------------------------
  // Stream events
  // ---------------------------------------------------------------------------
  localparam int EVENT_END          = 1;
  localparam int EVENT_BAD_HEADER   = 2;
  localparam int EVENT_BAD_CONTROL  = 3;
  localparam int EVENT_MARKER_LANE  = 4;
  localparam int EVENT_MARKER_PLACE = 5;
  localparam int EVENT_LANE_RESET   = 6;
  localparam int EVENT_CLOCK_STOP   = 7;
  localparam int EVENT_BARRIER      = 8;
  localparam int EVENT_CORE_RESET   = 9;
  localparam int EVENT_APB_RESET    = 10;
  localparam int EVENT_READY_LOW    = 11;
  localparam int EVENT_READY_PAUSE  = 12;

  localparam int MODE_BEATS    = 0;
  localparam int MODE_CRC      = 1;
  localparam int MODE_BEAT_CRC = 2;

  // ---------------------------------------------------------------------------
  // Port status flags
  // ---------------------------------------------------------------------------
  localparam logic [31:0] FLAG_ALIGNED      = 32'h0001;
  localparam logic [31:0] FLAG_IN_FRAME     = 32'h0002;
  localparam logic [31:0] FLAG_BLOCK_ERROR  = 32'h0100;
  localparam logic [31:0] FLAG_ALIGN_LOSS   = 32'h0200;
  localparam logic [31:0] FLAG_OVERFLOW     = 32'h0400;
  localparam logic [31:0] FLAG_FORMAT_ERROR = 32'h0800;
  localparam logic [31:0] FLAG_LENGTH_ERROR = 32'h1000;
  localparam logic [31:0] FLAG_AXI_ERROR    = 32'h2000;
  localparam logic [31:0] FLAG_STICKY       = 32'h3F00;
  localparam logic [31:0] FLAG_LANE_FAULTS  = 32'h0700;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONFIG          = 12'h004;
  localparam logic [11:0] REG_CONTROL         = 12'h008;
  localparam logic [11:0] REG_STATUS          = 12'h00C;
  localparam logic [11:0] REG_HIT_COUNT       = 12'h010;
  localparam logic [11:0] REG_MISS_COUNT      = 12'h014;
  localparam logic [11:0] REG_AXI_ERROR_COUNT = 12'h018;
  localparam logic [11:0] REG_SCRATCH         = 12'h01C;
  localparam logic [11:0] REG_PORT_CONTROL    = 12'h000;
  localparam logic [11:0] REG_PORT_STATUS     = 12'h004;
  localparam logic [11:0] REG_FRAME_COUNT     = 12'h008;
  localparam logic [11:0] REG_ABORT_COUNT     = 12'h00C;
  localparam logic [11:0] REG_BEAT_COUNT      = 12'h010;

  function automatic logic [11:0] port_register(int port, logic [11:0] offset);
    return 12'(12'h100 * (port + 1)) + offset;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference store
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] reference_byte(logic [39:0] address, int generation);
    logic [7:0] value;
    value = address[7:0] * 8'd37;
    value = value ^ address[15:8] ^ address[23:16] ^ address[31:24] ^ address[39:32] ^ 8'h5A;
    return value ^ 8'(generation * 8'hA7);
  endfunction

  function automatic logic [127:0] reference_beat(logic [39:0] address, int generation);
    logic [127:0] beat;
    for (int i = 0; i < 16; i++) begin
      beat[8*i +: 8] = reference_byte(address + 40'(i), generation);
    end
    return beat;
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-32 as zlib computes it
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [127:0] data, logic [15:0] enables);
    for (int i = 0; i < 16; i++) begin
      if (enables[i]) begin
        crc = crc ^ {24'h0, data[8*i +: 8]};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        end
      end
    end
    return crc;
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

endpackage
