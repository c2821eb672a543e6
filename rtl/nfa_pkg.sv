// Engine constants

package nfa_pkg;

  // Slice size
  localparam int POSITIONS = 1792;
  localparam int GROUPS = POSITIONS / 256;
  localparam int SLICES = 4;

  // Flow and offset widths
  localparam int FLOW_BITS = 6;
  localparam int FLOWS = 64;
  localparam int OFFSET_BITS = 45;
  localparam int POSITION_BITS = 11;

  // Credits between the spine and each slice
  localparam int PAIR_CREDITS = 12;
  localparam int EVENT_CREDITS = 4;

  // Configuration bus word address within one slice's tables
  localparam int CFG_ADDR_BITS = 9;

endpackage
