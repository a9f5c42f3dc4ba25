// Sizes shared by the partition and the top
package tracker_pkg;

  // Gardner detector symbols per polarization per clock, 2 to 4
  parameter int TED_SYMBOLS = 4;

  parameter int SUBCARRIERS = 8;
  parameter int LEAF_BITS = 7;
  parameter int LEAVES = 128;

  // Context commands
  parameter logic [1:0] CTX_NONE = 2'd0;
  parameter logic [1:0] CTX_START = 2'd1;
  parameter logic [1:0] CTX_END = 2'd2;
  parameter logic [1:0] CTX_FLUSH = 2'd3;

endpackage
