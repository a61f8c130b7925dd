// Slice-wide widths and codes
package slc_pkg;

  // Header and line
  localparam int HDR_W = 56;
  localparam int ID_W = 10;
  localparam int LINE_W = 42;
  localparam int OP_W = 4;
  localparam int BEAT_W = 256;
  localparam int STATUS_W = 16;

  // Bank geometry
  localparam int BANKS = 4;
  localparam int WAYS = 8;
  localparam int SET_W = 6;
  localparam int TAG_W = 30;
  localparam int AGE_W = 3;
  localparam int BANK_LINE_W = TAG_W + SET_W;

  // Hub to bank
  localparam int ENTRY_W = 5;
  localparam int CMD_SLOTS = 4;
  // A fill line is held from its command until the hub has counted its credit,
  // eleven cycles, so four lines let one bank take a fill every three cycles.
  localparam int FILL_SLOTS = 4;
  localparam int FILL_W = $clog2(FILL_SLOTS);
  localparam int EVICT_SLOTS = 2;

  // Operation codes
  localparam logic [OP_W-1:0] OP_LOOKUP = 4'd1;
  localparam logic [OP_W-1:0] OP_VICTIM_CLEAN = 4'd2;
  localparam logic [OP_W-1:0] OP_VICTIM_DIRTY = 4'd3;
  localparam logic [OP_W-1:0] OP_MEM_READ = 4'd4;
  localparam logic [OP_W-1:0] OP_MEM_WRITE = 4'd5;
  localparam logic [OP_W-1:0] OP_MEM_WRITE_POISON = 4'd6;

  // Bank return kinds
  localparam logic [1:0] RET_HIT = 2'd0;
  localparam logic [1:0] RET_MISS = 2'd1;
  localparam logic [1:0] RET_EVICT = 2'd2;
  localparam logic [1:0] RET_FILL_DONE = 2'd3;

endpackage
