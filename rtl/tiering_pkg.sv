// ----------------------------------------------------------------------------
// tiering_pkg.sv  Sizes shared by the tiering engine units
// ----------------------------------------------------------------------------
package tiering_pkg;

  // Remap table
  localparam int SETS            = 2048;
  localparam int SET_BITS        = 11;
  localparam int WAYS            = 4;
  localparam int TAG_BITS        = 8;
  localparam int PAGE_BITS       = 19;
  localparam int LINE_BITS       = 15;
  localparam int LINE_ADDR_BITS  = 34;
  localparam int FRAME_BITS      = 13;
  localparam int ENTRY_BITS      = 39;
  localparam int ENTRY_DATA_BITS = 32;

  // Counting and sorting
  localparam int BANKS            = 16;
  localparam int BANK_WORDS       = 256;
  localparam int COUNT_BITS       = 10;
  localparam int COUNTER_TAG_BITS = 5;
  localparam int BANK_QUEUE_DEPTH = 8;
  localparam int EPOCH_MIN        = 4096;
  localparam int SORTER_DEPTH     = 16;

  // Output and copy
  localparam int OUTPUT_QUEUE_DEPTH = 8;
  localparam int STAGING_PAIRS      = 32;
  localparam int COPY_CREDITS       = 4;
  localparam int COPY_TAG_BITS      = 6;
  localparam int COPY_ADDR_BITS     = 35;

  // Header opcodes
  localparam logic [3:0] OPCODE_READ          = 4'd0;
  localparam logic [3:0] OPCODE_FULL_WRITE    = 4'd1;
  localparam logic [3:0] OPCODE_PARTIAL_WRITE = 4'd2;

endpackage
