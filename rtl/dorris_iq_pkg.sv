// Sizes, field layouts and opcode decode shared by every Dorris-IQ unit.
package dorris_iq_pkg;

  // SIZES
  localparam int ENTRIES = 16;              // entries per issue queue, 16 to 32
  localparam int QUEUES = 4;
  localparam int PORTS = 8;
  localparam int SLOTS = 4;
  localparam int SOURCES = 3;
  localparam int TAG_BITS = 8;
  localparam int WAKEUPS = 6;
  localparam int LANES = 16;
  localparam int LANE_BITS = 4;
  localparam int CLASS_BUFFER_DEPTH = 8;
  localparam int NOTICE_BITS = 6;
  localparam int RESET_HOLD_CYCLES = 64;
  localparam int RAM_ADDRESS_BITS = 5;
  localparam int PAYLOAD_BITS = 46;
  localparam int SLOT_BITS = 77;
  localparam int LANE_FIELD_BITS = 5;
  localparam int LIMIT_BITS = 6;

  // QUEUE NUMBERS
  localparam int Q_FP0 = 2;                 // first FP queue, queues 0 and 1 are integer

  // STEERING POLICIES
  localparam logic [1:0] POLICY_LEAST_LOADED = 2'd0;
  localparam logic [1:0] POLICY_ALTERNATING = 2'd1;
  localparam logic [1:0] POLICY_FIRST_ONLY = 2'd2;
  localparam logic [1:0] POLICY_SECOND_ONLY = 2'd3;

  // DISPATCH SLOT
  typedef struct packed {
    logic valid;
    logic [TAG_BITS-1:0] tag;
    logic ready;
  } source_t;

  typedef struct packed {
    logic [23:0] opcode;
    logic [TAG_BITS-1:0] dest_tag;
    logic dest_valid;
    logic [9:0] rob;
    logic [2:0] rounding;
  } payload_t;

  typedef struct packed {
    logic is_config;
    source_t [SOURCES-1:0] sources;
    payload_t payload;
  } slot_t;

  // micro-op as it travels from dispatch to a queue
  typedef struct packed {
    source_t [SOURCES-1:0] sources;
    payload_t payload;
  } uop_t;

  // OPCODE FIELDS
  // Each decode function takes the whole field and reads a few bits of it.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic opcode_is_fp(input logic [23:0] opcode);
    return opcode[23];
  endfunction

  function automatic logic opcode_unpipelined(input logic [23:0] opcode);
    return opcode[22];
  endfunction

  // pipelined latency minus 3, so 0 to 3 stand for 3 to 6 cycles
  function automatic logic [1:0] opcode_latency_code(input logic [23:0] opcode);
    return opcode[21:20];
  endfunction

  // CONFIGURATION PACKET FIELDS
  function automatic logic [1:0] config_policy(input payload_t payload);
    return payload[1:0];
  endfunction

  function automatic logic [LIMIT_BITS-1:0] config_limit(input payload_t payload, input int queue);
    return payload[2 + LIMIT_BITS*queue +: LIMIT_BITS];
  endfunction

  // cycles of disp_ready held low after each group taken
  function automatic logic [1:0] config_throttle(input payload_t payload);
    return payload[27:26];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
