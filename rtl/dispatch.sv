// Dispatch unit that takes rename's groups and steers their micro-ops to the four issue queues.
module dispatch
  import dorris_iq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                     // raw port, qualifies the transfer
  input  logic rst_p,                     // first reset stage
  input  logic rst_d,                     // second reset stage
  input  logic scan_en,
  input  logic [SLOTS-1:0] disp_valid,
  input  logic [SLOTS*SLOT_BITS-1:0] disp_uop,
  output logic disp_ready,
  input  logic [WAKEUPS-1:0] wake_valid,  // registered wakeups, compared this cycle
  input  logic [WAKEUPS-1:0][TAG_BITS-1:0] wake_tag,
  input  logic kill_valid,                // registered kill, applied this cycle
  input  logic [TAG_BITS-1:0] kill_tag,
  input  logic [QUEUES-1:0][1:0] freed_count,   // entries of each queue freed at the end of the previous cycle
  output logic [QUEUES-1:0] transport_valid,    // D2 transport registers
  output uop_t [QUEUES-1:0] transport_uop
);

  localparam int CLASSES = 2;
  localparam int READY_BACKLOG = CLASS_BUFFER_DEPTH - SLOTS;   // a whole group still fits behind it

  slot_t [SLOTS-1:0] port_slot;
  logic accept;
  logic [SLOTS-1:0] slot_taken;
  logic [SLOTS-1:0] slot_clk;
  logic [CLASSES-1:0][SLOTS-1:0] port_member;
  logic [SLOTS-1:0] port_config;
  logic [CLASSES-1:0][SLOTS-1:0] group_member;
  logic [SLOTS-1:0] group_config;
  source_t [SLOTS-1:0][SOURCES-1:0] group_sources;
  payload_t [SLOTS-1:0] group_payload;
  uop_t [SLOTS-1:0] group_uop;
  logic [CLASSES-1:0][3:0] candidates;
  logic [CLASSES-1:0][1:0] oldest_to;
  logic [CLASSES-1:0][1:0] second_to;
  logic [CLASSES-1:0][1:0] steered_count;
  logic [QUEUES-1:0] load;
  uop_t [QUEUES-1:0] load_uop;
  logic [1:0] policy;
  logic [QUEUES-1:0][LIMIT_BITS-1:0] limit;
  payload_t config_payload;
  logic [1:0] policy_next;
  logic [QUEUES-1:0][LIMIT_BITS-1:0] limit_next;
  logic [CLASSES-1:0] room;
  logic [1:0] throttle;
  logic [1:0] throttle_next;
  logic group_taken;
  logic [1:0] throttle_wait;             // cycles of disp_ready still held low
  logic [1:0] wait_count_down;
  logic [1:0] throttle_wait_next;
  logic wait_over;

  // GROUP INPUT REGISTER
  assign port_slot = disp_uop;
  assign accept = rst_n && disp_ready;
  assign slot_taken = accept ? disp_valid : '0;

  for (genvar j = 0; j < SLOTS; j++) begin : slot
    payload_t payload;
    source_t [SOURCES-1:0] stored_sources;

    clock_gate data_gate (
      .clk(clk),
      .enable(slot_taken[j]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[j])
    );

    always_ff @(posedge slot_clk[j]) begin
      payload <= port_slot[j].payload;
      stored_sources <= port_slot[j].sources;
    end

    // The group is read only in the cycle after it is taken, so its ready bits need no hold.
    for (genvar k = 0; k < SOURCES; k++) begin : source
      logic ready;

      dispatch_source_snoop snoop (
        .tag(stored_sources[k].tag),
        .stored_ready(stored_sources[k].ready),
        .wake_valid(wake_valid),
        .wake_tag(wake_tag),
        .kill_valid(kill_valid),
        .kill_tag(kill_tag),
        .ready(ready)
      );

      assign group_sources[j][k] = {stored_sources[k].valid, stored_sources[k].tag, ready};
    end

    assign group_payload[j] = payload;
    assign group_uop[j] = {group_sources[j], payload};
  end

  // CLASS DECODE
  // Slots are decoded at the port and registered with the group, which keeps the decode out of the steering cycle.
  for (genvar c = 0; c < CLASSES; c++) begin : class_decode
    logic [SLOTS-1:0] member;

    always_comb begin
      for (int j = 0; j < SLOTS; j++) begin
        member[j] = slot_taken[j] && !port_slot[j].is_config && (opcode_is_fp(port_slot[j].payload.opcode) == 1'(c));
      end
    end

    assign port_member[c] = member;
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      port_config[j] = slot_taken[j] && port_slot[j].is_config;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_d) begin
      group_member <= '0;
      group_config <= '0;
    end else begin
      group_member <= port_member;
      group_config <= port_config;
    end
  end

  // CLASS BUFFERS AND STEERING
  for (genvar c = 0; c < CLASSES; c++) begin : class_steering
    class_buffer buffer (
      .clk(clk),
      .rst_d(rst_d),
      .scan_en(scan_en),
      .group_member(group_member[c]),
      .group_uop(group_uop),
      .wake_valid(wake_valid),
      .wake_tag(wake_tag),
      .kill_valid(kill_valid),
      .kill_tag(kill_tag),
      .steered_count(steered_count[c]),
      .oldest_to(oldest_to[c]),
      .candidates(candidates[c]),
      .load_uop(load_uop[2*c +: 2])
    );

    dispatch_steer steer (
      .clk(clk),
      .rst_d(rst_d),
      .policy(policy),
      .limit(limit[2*c +: 2]),
      .freed_count(freed_count[2*c +: 2]),
      .candidates(candidates[c]),
      .oldest_to(oldest_to[c]),
      .second_to(second_to[c]),
      .steered_count(steered_count[c])
    );
  end

  // TRANSPORT REGISTERS
  for (genvar q = 0; q < QUEUES; q++) begin : queue
    assign load[q] = oldest_to[q/2][q%2] || second_to[q/2][q%2];

    dispatch_transport transport (
      .clk(clk),
      .rst_d(rst_d),
      .scan_en(scan_en),
      .load(load[q]),
      .load_uop(load_uop[q]),
      .valid(transport_valid[q]),
      .uop(transport_uop[q])
    );
  end

  // CONFIGURATION PACKETS
  function automatic logic [LIMIT_BITS-1:0] clamp_limit(input logic [LIMIT_BITS-1:0] requested);
    if (requested == '0) begin
      return LIMIT_BITS'(1);
    end
    if (requested > LIMIT_BITS'(ENTRIES)) begin
      return LIMIT_BITS'(ENTRIES);
    end
    return requested;
  endfunction

  // The highest packet of the group wins, so its fields are picked before the limits are clamped.
  always_comb begin
    config_payload = group_payload[0];
    for (int j = 1; j < SLOTS; j++) begin
      if (group_config[j]) begin
        config_payload = group_payload[j];
      end
    end
  end

  always_comb begin
    policy_next = policy;
    limit_next = limit;
    throttle_next = throttle;
    if (group_config != '0) begin
      policy_next = config_policy(config_payload);
      throttle_next = config_throttle(config_payload);
      for (int q = 0; q < QUEUES; q++) begin
        limit_next[q] = clamp_limit(config_limit(config_payload, q));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_d) begin
      policy <= POLICY_LEAST_LOADED;
      limit <= {QUEUES{LIMIT_BITS'(ENTRIES)}};
    end else begin
      policy <= policy_next;
      limit <= limit_next;
    end
  end

  // DISPATCH THROTTLE
  // A group taken under a throttle of k holds disp_ready low for the next k cycles. The wait is
  // loaded from the throttle in force when the group is taken, so a packet changes no running wait.
  // A group is taken only while the wait is 0, so the load and the count-down never meet, and the
  // wait is over when it is below 2 and no group is taken under a throttle above 0.
  // A cycle with scan_en high clears the throttle and the wait. In shift their scan flops take the
  // chain instead, as every other register does.
  assign group_taken = slot_taken != '0;
  assign wait_count_down = (throttle_wait != 2'd0) ? throttle_wait - 2'd1 : 2'd0;
  assign throttle_wait_next = wait_count_down | (group_taken ? throttle : 2'd0);
  assign wait_over = !throttle_wait[1] && !(group_taken && throttle != 2'd0);

  always_ff @(posedge clk) begin
    if (rst_d || scan_en) begin
      throttle <= 2'd0;
      throttle_wait <= 2'd0;
    end else begin
      throttle <= throttle_next;
      throttle_wait <= throttle_wait_next;
    end
  end

  // READY TOWARD RENAME
  // The buffer's next occupancy is this cycle's candidates less those steered, so only the small
  // compare against the steered count waits for steering. Room is worked out both for the group on
  // the port and for no group, and the transfer picks one last, because rst_n arrives late.
  for (genvar c = 0; c < CLASSES; c++) begin : class_room
    logic [SLOTS-1:0] offered;
    logic [2:0] port_count;
    logic [4:0] demand;
    logic [4:0] limit_now;
    logic room_taken;
    logic room_idle;

    always_comb begin
      for (int j = 0; j < SLOTS; j++) begin
        offered[j] = disp_valid[j] && !port_slot[j].is_config && (opcode_is_fp(port_slot[j].payload.opcode) == 1'(c));
      end
    end

    always_comb begin
      port_count = 3'd0;
      for (int j = 0; j < SLOTS; j++) begin
        port_count = port_count + {2'b00, offered[j]};
      end
    end

    assign demand = {1'b0, candidates[c]} + {2'b00, port_count};

    always_comb begin
      case (steered_count[c])
        2'd1: limit_now = 5'(READY_BACKLOG + 1);
        2'd2: limit_now = 5'(READY_BACKLOG + 2);
        default: limit_now = 5'(READY_BACKLOG);
      endcase
    end

    assign room_taken = demand <= limit_now;
    assign room_idle = {1'b0, candidates[c]} <= limit_now;
    assign room[c] = accept ? room_taken : room_idle;
  end

  always_ff @(posedge clk) begin
    if (rst_p || rst_d) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= &room && wait_over;
    end
  end

endmodule
