// Context states and shared constants of the receiver control units.
package receiver_pkg;

  typedef enum logic [2:0] {
    CONTEXT_FREE        = 3'd0,
    CONTEXT_PREAMBLE    = 3'd1,
    CONTEXT_SYNC        = 3'd2,
    CONTEXT_SFD0        = 3'd3,
    CONTEXT_SFD1        = 3'd4,
    CONTEXT_HEADER      = 3'd5,
    CONTEXT_PAYLOAD     = 3'd6,
    CONTEXT_WAIT_HEADER = 3'd7
  } context_state_t;

  // Pending hand-off of a context
  localparam logic [1:0] PENDING_NONE = 2'd0;
  localparam logic [1:0] PENDING_BLOCK = 2'd1;
  localparam logic [1:0] PENDING_TIMEOUT = 2'd2;
  localparam logic [1:0] PENDING_ABORTED = 2'd3;

  localparam int PREAMBLE_LIMIT = 10;
  localparam int RING_LIMIT = 1984;      // 2048-sample ring less the read margin
  localparam int READY_MARGIN = 4;

endpackage
