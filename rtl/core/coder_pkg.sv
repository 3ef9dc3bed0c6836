// Visit kinds and page format figures shared by port admission and the coder lanes.
package coder_pkg;

  typedef enum logic [1:0] {
    VISIT_FRAME = 2'd0,
    VISIT_GAP   = 2'd1,
    VISIT_FLUSH = 2'd2,
    VISIT_MASK  = 2'd3
  } visit_kind_t;

  // Admission registers bank_room_ok for a bank's next visit at least 31
  // cycles after its previous one was admitted. The lanes must write back
  // within that.
  localparam int REVISIT_CYCLES = 32;

  // PAGE FORMAT
  localparam int BODY_BITS       = 8000;
  localparam int RESERVE_BITS    = 18;
  localparam int MAX_GROUP_BITS  = 84;
  localparam int HALF_FULL_BITS  = 4000;
  localparam int HEADER_WORDS    = 6;

endpackage
