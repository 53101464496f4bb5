// ============================================================================
// pcl_pkg.sv : shared sizes, formats and pipeline constants
// ============================================================================
package pcl_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int PARTS       = 4;
  localparam int KEY_W       = 312;
  localparam int TAG_W       = 16;
  localparam int RULE_W      = 13;
  localparam int NODE_W      = 64;
  localparam int BANK_W      = 128;
  localparam int RULE_WORD_W = 384;
  localparam int ACTION_W    = 39;
  localparam int LEVELS      = 8;
  localparam int NODE_AW     = 7;
  localparam int BUCKET_AW   = 8;
  localparam int ACTION_AW   = 11;
  localparam int CHILD_W     = 14;
  localparam int SLICES      = 10;

  // ---------------------------------------------------------------------------
  // Pipeline
  // ---------------------------------------------------------------------------
  localparam int LP          = 24;   // partition west-edge register to chain register
  localparam int R           = 36;   // round-one dispatch to round-two dispatch
  localparam int WRITE_GAP   = 40;   // least slots between two write slots (R + 4)
  localparam int ACK_LATENCY = 40;   // write dispatch to acknowledge

  // ---------------------------------------------------------------------------
  // Slot kinds and write targets
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_R1    = 2'd0;
  localparam logic [1:0] KIND_R2    = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  localparam logic [2:0] TGT_NODE    = 3'd0;
  localparam logic [2:0] TGT_RULE    = 3'd1;
  localparam logic [2:0] TGT_ROOT    = 3'd2;
  localparam logic [2:0] TGT_ACTION  = 3'd3;
  localparam logic [2:0] TGT_DEFAULT = 3'd4;

  // ---------------------------------------------------------------------------
  // Child kinds
  // ---------------------------------------------------------------------------
  localparam logic [1:0] CHILD_EMPTY = 2'b00;
  localparam logic [1:0] CHILD_NODE  = 2'b01;
  localparam logic [1:0] CHILD_LEAF  = 2'b10;

endpackage
