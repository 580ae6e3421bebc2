package lane_pkg;

  typedef enum logic [1:0] {
    READ_ACQUIRE = 2'd0,
    READ_SEARCH  = 2'd1,
    READ_TRACK   = 2'd2
  } read_state_t;

  // how the base and the sample window move at one read index
  typedef enum logic [2:0] {
    MODE_HOLD      = 3'd0,
    MODE_STEP      = 3'd1,
    MODE_ADVANCE   = 3'd2,
    MODE_PARK_LOW  = 3'd3,
    MODE_PARK_HIGH = 3'd4,
    MODE_JUMP      = 3'd5
  } window_mode_t;

  // flags that travel with every read index
  typedef struct packed {
    logic present;
    logic last;
    logic first;
    logic accumulate;
    logic epoch;
    logic valid;
  } index_flags_t;

  function automatic index_flags_t kill_flags(input index_flags_t flags);
    index_flags_t killed;
    killed = flags;
    killed.valid = 1'b0;
    killed.accumulate = 1'b0;
    killed.first = 1'b0;
    killed.last = 1'b0;
    return killed;
  endfunction

  // carry-save adder
  function automatic logic [31:0] carry_save_sum(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] carry_save_carry(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // The horner step drops the sign extension of its eight booth rows, which
  // leaves the constant 0xAAAC0000 to add, and has no row left for the top
  // digit's negate bit at 2**14. Both are added to the coefficient here, one
  // stage ahead, so the step keeps nine rows and four carry-save levels.
  function automatic logic [17:0] horner_addend(input logic [17:0] coefficient, input logic [2:0] top_digit);
    logic top_negative;
    top_negative = top_digit[2] & ~(top_digit[1] & top_digit[0]);
    return coefficient + 18'h2AAB0 + {17'd0, top_negative};
  endfunction

endpackage
