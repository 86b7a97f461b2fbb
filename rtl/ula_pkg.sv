// Descriptor layout and shared sizes
package ula_pkg;

  localparam int DESC_W = 96;
  localparam int HDR_W = 352;

  // descriptor fields
  localparam int HANDLE_LSB = 0;
  localparam int HANDLE_W = 40;
  localparam int LENGTH_LSB = 40;
  localparam int LENGTH_W = 16;
  localparam int SDAP_LSB = 56;
  localparam int SDAP_W = 8;
  localparam int SN_LSB = 64;
  localparam int SN_W = 18;
  localparam int BEARER_LSB = 82;
  localparam int BEARER_W = 9;
  localparam int LOCAL_BEARER_W = 7;

  // Bit 91 is reserved at the ports. Inside the block it marks a teardown
  // marker on the links from the slices to the egress stage.
  localparam int MARK_BIT = 91;

  // register port
  localparam int CFG_ADDR_W = 16;
  localparam int CFG_LOCAL_ADDR_W = 13;
  localparam int CFG_DATA_W = 32;

  // scan chains per level
  localparam int TOP_CHAINS = 4;
  localparam int SLICE_CHAINS = 4;
  localparam int ENCAP_CHAINS = 4;
  localparam int SCAN_CHAINS = TOP_CHAINS + 4 * SLICE_CHAINS + ENCAP_CHAINS;

endpackage
