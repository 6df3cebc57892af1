// ------------------------------------------------------------------
// me_pkg.sv
// Sizes and field layouts shared by both levels
// ------------------------------------------------------------------

package me_pkg;

  // Engine size
  localparam int LANES          = 8;
  localparam int READS_PER_CAND = 256 / LANES;
  localparam int FRAME_CYCLES   = READS_PER_CAND + 8;
  localparam int GAP_CYCLES     = 8;

  // Crossbar
  localparam int ENGINES        = 4;
  localparam int PAIRS          = 4;
  localparam int BANKS          = 8;
  localparam int BANK_ADDR_W    = 9;
  localparam int PHASE_W        = 4;
  localparam int TAG_W          = 7;

  // Window ring and reference queue
  localparam int STRIP_SLOTS    = 24;
  localparam int SLOT_W         = 5;
  localparam int REF_SLOTS      = 8;
  localparam int REF_SLOT_W     = 3;
  localparam int REF_ADDR_W     = 8;

  // Candidate port of the engine
  localparam int CAND_KIND_W    = 2;
  localparam int CAND_W         = 48;
  localparam int CAND_QUEUE     = 4;

  localparam logic [1:0] KIND_CAND   = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;

  // Engine result word
  localparam int ENG_RES_W      = 67;

  // Top scan chains
  localparam int ENGINE_CHAINS  = 2;
  localparam int TOP_CHAINS     = 9;

  // Score format
  localparam int SCORE_FRAC     = 14;
  localparam int SCORE_ONE      = 16384;

endpackage
