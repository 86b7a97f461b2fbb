// Reorder slice state word and operation codes
package ula_slice_pkg;

  // State word of one bearer, as kept in the state memory and in the cache.
  // The window is relative to next: bit i stands for SN next + i. Bit 0 is
  // always clear, because a full slot at next is handed to the release
  // engine in the same update. Offsets count from next. Due is set once a
  // compare has seen the deadline pass and holds until the timer stops or
  // restarts, because the compare reads a deadline 2^15 or more ticks old
  // as one in the future.
  typedef struct packed {
    logic [1:0]  spare;      // 63:62
    logic        due;        // 61
    logic        active;     // 60
    logic [15:0] deadline;   // 59:44
    logic [4:0]  reorder;    // 43:39
    logic [4:0]  highest;    // 38:34
    logic [17:0] next;       // 33:16
    logic [15:0] window;     // 15:0
  } state_t;

  typedef enum logic [1:0] {
    OP_PACKET   = 2'd0,
    OP_SETUP    = 2'd1,
    OP_TEARDOWN = 2'd2,
    OP_EXPIRY   = 2'd3
  } op_kind_t;

  // item from S4 to the output register: marker, local bearer, SN, bits 63:0
  localparam int ITEM_W = 1 + 7 + 18 + 64;

endpackage
