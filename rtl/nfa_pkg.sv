// Engine constants

package nfa_pkg;

  // Slice size
  // The build sets NFA_POSITIONS to size the engine: 1,024 to 1,792 positions
  // a slice in steps of 256, and 1,792 where no build sets it.
`ifndef NFA_POSITIONS
`define NFA_POSITIONS 1792
`endif
  localparam int POSITIONS = `NFA_POSITIONS;
  localparam int GROUPS = POSITIONS / 256;
  localparam int SLICES = 4;

  // Flow and offset widths
  localparam int FLOW_BITS = 6;
  localparam int FLOWS = 64;
  localparam int OFFSET_BITS = 45;
  localparam int POSITION_BITS = 11;

  // Credits between the spine and each slice
  // Event credits cover the loop of five registers (drain, event port, merge entry, credit port and credit
  // capture), so that a slice alone can send an event every cycle.
  localparam int PAIR_CREDITS = 12;
  localparam int EVENT_CREDITS = 5;

  // Configuration bus word address within one slice's tables
  localparam int CFG_ADDR_BITS = 9;

  // Slice internals
  localparam int CLASS_BITS = 6;
  localparam int CLASSES = 64;
  localparam int GROUP_SIZE = 256;
  localparam int HALF_SIZE = 128;
  localparam int WORD_BITS = 32;
  localparam int TABLE_WORDS = POSITIONS / WORD_BITS;
  localparam int GROUP_WORDS = GROUP_SIZE / WORD_BITS;
  localparam int STAGE_WORDS = GROUP_SIZE / WORD_BITS;
  localparam int GROUP_BITS = POSITION_BITS - 8;
  localparam int CHUNKS = 4;
  localparam int QUEUE_INDEX_BITS = 4;
  localparam int ANNOUNCE_DEPTH = 16;
  localparam int ANNOUNCE_INDEX_BITS = 4;
  localparam int RESET_TAIL = 8;

  // Restore sources at a flow switch
  localparam logic [1:0] RESTORE_STORE = 2'd0;
  localparam logic [1:0] RESTORE_FORWARD = 2'd1;
  localparam logic [1:0] RESTORE_ZERO = 2'd2;

endpackage
