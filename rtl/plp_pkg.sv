// Shared constants and field positions of Boxer-PLP.
package plp_pkg;

  // SIZES
  localparam int FIFO_DEPTH    = 12;   // host and replay FIFO entries in each lane
  localparam int LANES         = 4;
  localparam int DIES          = 64;
  localparam int SLOTS         = 12;   // 8 fragment slots, then 4 parity slots
  localparam int FRAG_SLOTS    = 8;
  localparam int FRAG_BEATS    = 64;
  localparam int PARITY_BEATS  = 256;
  localparam int MAN_BEATS     = 3;
  localparam int CRC_TURNAROUND = 5;   // last payload pick to trailer pick, in cycles
  localparam int BUDGET_WIDTH  = 28;   // signed, covers 16-bit costs times 1,565 beats

  // HOST OPERATIONS (hw_tuser[1:0])
  localparam logic [1:0] OP_XOR     = 2'd0;
  localparam logic [1:0] OP_LOAD    = 2'd1;
  localparam logic [1:0] OP_PARK    = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  // IMAGE KINDS (header bits 5:4, entry bits 69:68)
  localparam logic [1:0] KIND_FRAGMENT = 2'd0;
  localparam logic [1:0] KIND_PARITY   = 2'd1;
  localparam logic [1:0] KIND_MANIFEST = 2'd2;

  // BEAT KINDS (pg_tuser)
  localparam logic [1:0] BEAT_PAYLOAD = 2'd0;
  localparam logic [1:0] BEAT_HEADER  = 2'd1;
  localparam logic [1:0] BEAT_TRAILER = 2'd2;

  // ENTRY STATUS
  localparam logic [1:0] STATUS_EMPTY   = 2'd0;
  localparam logic [1:0] STATUS_WRITTEN = 2'd1;
  localparam logic [1:0] STATUS_DROPPED = 2'd2;

  localparam logic [15:0] MAGIC       = 16'h504C;
  localparam logic [3:0]  MANIFEST_SLOT = 4'd12;

endpackage
