// ==========================================================================
// ibr_pkg.sv
// Shared parameters of the Breccia-IBR block
// ==========================================================================

package ibr_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int NUM_REQ           = 64;
  localparam int NUM_SLOTS         = 512;
  localparam int RET_CREDITS       = 6;
  localparam int NUM_WALKS         = 8;
  localparam int NUM_PARKED        = 32;
  localparam int MAX_LINES         = 64;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int ID_WIDTH          = 6;
  localparam int SLOT_WIDTH        = 9;
  localparam int SLOT_COUNT_WIDTH  = 10;
  localparam int LINES_WIDTH       = 7;
  localparam int WALK_WIDTH        = 3;
  localparam int PARKED_WIDTH      = 5;
  localparam int RID_WIDTH         = 16;
  localparam int HEADER_WORD_WIDTH = 56;

  // --------------------------------------------------------------------------
  // Request header kinds, DW0[31:24]
  // --------------------------------------------------------------------------
  localparam logic [7:0] KIND_READ_3DW = 8'h00;
  localparam logic [7:0] KIND_READ_4DW = 8'h20;
  localparam logic [7:0] KIND_CONFIG   = 8'h7F;

endpackage
