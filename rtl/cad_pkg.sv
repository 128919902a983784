// ============================================================================
// cad_pkg.sv  Shared sizes, record codes and entry types
// ============================================================================

`ifndef CAD_ROB_DEPTH
`define CAD_ROB_DEPTH 12
`endif

package cad_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int ROB_DEPTH      = `CAD_ROB_DEPTH;
  localparam int ROB_INDEX_BITS = 5;
  localparam int PORTS          = 4;
  localparam int LANES          = 4;
  localparam int BANKS          = 8;
  localparam int REQ_CREDITS    = 8;
  localparam int TGT_CREDITS    = 6;
  localparam int MARKER_SPACING = 1024;
  localparam int WINDOW_BEATS   = 64;

  // ---------------------------------------------------------------------------
  // 64b/66b block codes
  // ---------------------------------------------------------------------------
  localparam logic [1:0]  SYNC_DATA     = 2'b01;
  localparam logic [1:0]  SYNC_CONTROL  = 2'b10;
  localparam logic [7:0]  BLOCK_IDLE    = 8'h1E;
  localparam logic [7:0]  BLOCK_START   = 8'h78;
  localparam logic [7:0]  BLOCK_MARKER  = 8'h4B;
  localparam logic [47:0] MARKER_FILL   = 48'hF0963CA5C35A;

  // ---------------------------------------------------------------------------
  // Record opcodes
  // ---------------------------------------------------------------------------
  localparam logic [3:0]  OP_ADD        = 4'h0;
  localparam logic [7:0]  OP_RUN        = 8'h10;
  localparam logic [7:0]  OP_COPY       = 8'h20;
  localparam logic [7:0]  OP_TCOPY      = 8'h30;
  localparam logic [7:0]  OP_END        = 8'hF1;

  // ---------------------------------------------------------------------------
  // Reorder buffer entries
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    ENTRY_LIT = 3'd0,
    ENTRY_REF = 3'd1,
    ENTRY_TGT = 3'd2,
    ENTRY_PAT = 3'd3,
    ENTRY_END = 3'd4
  } entry_kind_t;

  typedef struct packed {
    entry_kind_t  kind;
    logic [127:0] data;
    logic [35:0]  beat;
    logic [3:0]   offset;
    logic [4:0]   count;
    logic [3:0]   distance;
    logic [3:0]   phase;
    logic         first;
  } rob_entry_t;

  // ---------------------------------------------------------------------------
  // Port status events
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic block_error;
    logic align_loss;
    logic overflow;
    logic format_error;
    logic length_error;
    logic axi_error;
    logic frame_end;
    logic frame_abort;
  } port_events_t;

endpackage
