// Azov-HGE shared constants

package hge_pkg;

  // levels and banks
  localparam int LEVELS = 8;
  localparam int BANKS = 8;
  localparam int GRID_BANKS = 8;

  // flow control
  localparam int INFIFO_DEPTH = 16;
  localparam int REALIGN_DEPTH = 24;

  // scan chains, set from the flip-flop counts
  localparam int SCAN_LEVEL = 20;
  localparam int SCAN_TOP = 44;
  localparam int SCAN_CHAINS = LEVELS * SCAN_LEVEL + SCAN_TOP;

  // register map, 32-bit word addresses
  localparam logic [23:0] ADDR_CTRL = 24'h000000;
  localparam logic [23:0] ADDR_STATUS = 24'h000001;
  localparam logic [23:0] ADDR_BIST_GRID = 24'h000002;
  localparam logic [23:0] ADDR_BIST_LO = 24'h000003;
  localparam logic [23:0] ADDR_BIST_HI = 24'h000004;
  localparam logic [23:0] ADDR_RES = 24'h000008;
  localparam logic [23:0] ADDR_GRID = 24'h010000;
  localparam logic [23:0] ADDR_TABLE = 24'h100000;

endpackage
