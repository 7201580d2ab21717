// Flit layouts and defaults shared by every unit
package noc_pkg;

  localparam int PORTS = 16;
  localparam int REQ_WIDTH = 72;
  localparam int RSP_WIDTH = 140;
  localparam int SECTOR_WIDTH = 35;
  localparam int TAG_WIDTH = 6;
  localparam int SLOT_WIDTH = 5;
  localparam int WRITE_BEATS = 4;

  // Request header fields
  localparam int REQ_WRITE = 71;
  localparam int REQ_SECTOR_LSB = 36;
  localparam int REQ_CHANNEL_LSB = 32;
  localparam int REQ_PORT_LSB = 28;
  localparam int REQ_TAG_LSB = 22;
  localparam int REQ_SLOT_LSB = 17;

  // Response fields
  localparam int RSP_BEAT = 128;
  localparam int RSP_TAG_LSB = 129;
  localparam int RSP_PORT_LSB = 135;
  localparam int RSP_ERROR = 139;

  // Hash masks after a network reset
  localparam logic [SECTOR_WIDTH-1:0] MASK0_DEFAULT = 35'h111111111;
  localparam logic [SECTOR_WIDTH-1:0] MASK1_DEFAULT = 35'h222222222;
  localparam logic [SECTOR_WIDTH-1:0] MASK2_DEFAULT = 35'h444444444;
  localparam logic [SECTOR_WIDTH-1:0] MASK3_DEFAULT = 35'h088888888;

  // Register map, word addresses
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_MASK_BASE = 10'h010;
  localparam logic [9:0] ADDR_COUNT_BASE = 10'h100;

  // Credits start 16 cycles after rst_n rises at the pin; logic leaves reset 4 edges after it
  localparam int RESET_DEPTH = 4;
  localparam int LINK_START_CYCLE = 16;

  // Flit buffer depth of a build (2 to 4)
  // Both levels take it from here, so the partition macro and the top always
  // agree. A build at another depth defines FLIT_BUFFER_DEPTH for every file.
`ifdef FLIT_BUFFER_DEPTH
  localparam int FLIT_BUFFER_DEPTH_BUILD = `FLIT_BUFFER_DEPTH;
`else
  localparam int FLIT_BUFFER_DEPTH_BUILD = 3;
`endif

endpackage
