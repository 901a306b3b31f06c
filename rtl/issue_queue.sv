// Issue queue: entries with wakeup, oldest-ready select for two ports, calendar and payload RAMs.
module issue_queue
  import dorris_iq_pkg::*;
#(
  parameter int QUEUE = 0
) (
  input  logic clk,
  input  logic rst_p,                            // first reset stage, blocks select
  input  logic rst_d,                            // second reset stage, empties the queue
  input  logic scan_en,
  input  logic [WAKEUPS-1:0] wake_valid,         // registered wakeups, compared this cycle
  input  logic [WAKEUPS-1:0][TAG_BITS-1:0] wake_tag,
  input  logic kill_valid,                       // registered kill, applied this cycle
  input  logic [TAG_BITS-1:0] kill_tag,
  input  logic transport_valid,
  input  uop_t transport_uop,
  output logic [1:0] freed_count,                // entries freed at the end of the previous cycle
  input  logic notice_valid,                     // registered notice of the unpipelined unit
  input  logic [NOTICE_BITS-1:0] notice_cycles,
  input  logic [1:0][1:0] budget,                // read lanes of each port this cycle
  output logic [1:0][SOURCES-1:0] lane_demand,   // source positions for the next cycle's hand-out
  output logic [1:0][SOURCES-1:0] lane_bound,    // the same without the arriving micro-op
  output logic [1:0] grant_valid,
  output logic [1:0][SOURCES-1:0] grant_source_valid,
  output logic [1:0][SOURCES-1:0][TAG_BITS-1:0] grant_tag,
  output logic [1:0][PAYLOAD_BITS-1:0] issue_payload
);

  localparam int N = ENTRIES;
  localparam int SIDES = 2;                      // issue ports of the queue
  localparam int LATENCY_CODES = 4;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int PASS_LIMIT = 4;
  localparam int PASS_BITS = $clog2(PASS_LIMIT + 1);

  // entry states
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WAITING = 2'd1;
  localparam logic [1:0] HELD_FIRST = 2'd2;      // cycle S+1
  localparam logic [1:0] HELD_SECOND = 2'd3;     // cycle S+2

  // allocation register
  logic alloc_valid;
  logic alloc_clk;
  logic [SOURCES-1:0] alloc_source_valid;
  logic [SOURCES-1:0][TAG_BITS-1:0] alloc_source_tag;
  logic [SOURCES-1:0] alloc_ready_now;
  payload_t alloc_payload;
  logic alloc_unpipelined;
  logic [1:0] alloc_latency_code;
  logic [N-1:0] alloc_select;
  logic [RAM_ADDRESS_BITS-1:0] alloc_index;
  logic [COUNT_BITS-1:0] waiting_first;
  logic [COUNT_BITS-1:0] waiting_second;
  logic alloc_second;

  // entries
  logic [N-1:0] free;
  logic [N-1:0] waiting;
  logic [N-1:0] held;
  logic [N-1:0] held_second;
  logic [N-1:0][SOURCES-1:0] source_valid;
  logic [N-1:0][SOURCES*TAG_BITS-1:0] source_tag;
  logic [N-1:0] bound_second;                    // bound to port 1
  logic [N-1:0] unpipelined;
  logic [N-1:0][LATENCY_CODES-1:0] latency_onehot;
  logic [N-1:0] operands_ready;
  logic [N-1:0] killed;                          // a valid source matches the kill
  // Bits on and above the diagonal are constants that nothing reads.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [N-1:0][N-1:0] older_stored;             // [i][j], j < i: entry j is older than entry i
  /* verilator lint_on UNUSEDSIGNAL */

  // select
  logic [SIDES-1:0][SOURCES-1:0] budget_covers;
  logic [SIDES-1:0][LATENCY_CODES-1:0] slot_free;
  logic unit_free;
  logic [SIDES-1:0][N-1:0] eligible;
  logic [SIDES-1:0][N-1:0] candidate;            // ahead of age, given ready operands
  logic [SIDES-1:0][N-1:0] grant;
  logic [SIDES-1:0][N-1:0] ready_masked;         // waiting on the port, operands ready, masked
  logic [SIDES-1:0][PASS_BITS-1:0] passes;
  logic [SIDES-1:0] guard;
  logic [SIDES-1:0][LATENCY_CODES-1:0] pipelined_grant;
  logic unit_grant;
  logic unit_release;
  logic freeing_first;
  logic freeing_second;

  // ALLOCATION REGISTER
  always_ff @(posedge clk) begin
    if (rst_d) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= transport_valid;
    end
  end

  clock_gate alloc_gate (
    .clk(clk),
    .enable(transport_valid),
    .test_enable(scan_en),
    .gated_clk(alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_payload <= transport_uop.payload;
  end

  for (genvar k = 0; k < SOURCES; k++) begin : alloc_source
    logic stored_valid;
    logic [TAG_BITS-1:0] stored_tag;
    logic stored_ready;
    logic [WAKEUPS-1:0] incoming_wake_match;
    logic incoming_kill_match;
    logic incoming_ready;
    logic [WAKEUPS-1:0] wake_match;
    logic kill_match;

    // A source that is not valid keeps tag 0, so a lane that carries nothing shows tag 0.
    always_ff @(posedge alloc_clk) begin
      stored_valid <= transport_uop.sources[k].valid;
      stored_tag <= transport_uop.sources[k].valid ? transport_uop.sources[k].tag : '0;
    end

    // Dispatch holds the ready bits as steered, so this cycle's wakeups and kill are applied
    // here, on the tag as it arrives.
    for (genvar w = 0; w < WAKEUPS; w++) begin : incoming_wakeup
      assign incoming_wake_match[w] = wake_valid[w] && (wake_tag[w] == transport_uop.sources[k].tag);
    end

    assign incoming_kill_match = kill_valid && (kill_tag == transport_uop.sources[k].tag);
    assign incoming_ready = (transport_uop.sources[k].ready && !incoming_kill_match) || (|incoming_wake_match);

    always_ff @(posedge clk) begin
      stored_ready <= incoming_ready;
    end

    for (genvar w = 0; w < WAKEUPS; w++) begin : wakeup
      assign wake_match[w] = wake_valid[w] && (wake_tag[w] == stored_tag);
    end

    assign kill_match = kill_valid && (kill_tag == stored_tag);
    assign alloc_ready_now[k] = (stored_ready && !kill_match) || (|wake_match);
    assign alloc_source_valid[k] = stored_valid;
    assign alloc_source_tag[k] = stored_tag;
  end

  // ALLOCATION
  assign alloc_unpipelined = opcode_unpipelined(alloc_payload.opcode);
  assign alloc_latency_code = opcode_latency_code(alloc_payload.opcode);

  // lowest free entry
  always_comb begin
    logic found;
    found = 1'b0;
    alloc_index = '0;
    for (int e = 0; e < N; e++) begin
      alloc_select[e] = alloc_valid && free[e] && !found;
      found = found || free[e];
      alloc_index = alloc_index | ({RAM_ADDRESS_BITS{alloc_select[e]}} & RAM_ADDRESS_BITS'(e));
    end
  end

  // port binding
  always_comb begin
    waiting_first = '0;
    waiting_second = '0;
    for (int e = 0; e < N; e++) begin
      if (waiting[e]) begin
        if (bound_second[e]) begin
          waiting_second = waiting_second + 1'b1;
        end else begin
          waiting_first = waiting_first + 1'b1;
        end
      end
    end
  end

  assign alloc_second = alloc_unpipelined || (waiting_second < waiting_first);

  // LANE DEMAND
  // Formed a cycle ahead and registered by the arbiter, so the hand-out starts from registers. It
  // covers every entry that can be waiting in the cycle after next: the occupied entries, the
  // allocation register's micro-op on its port, and the arriving micro-op on both ports. The bound
  // demand leaves the arriving micro-op out.
  always_comb begin
    logic [SOURCES-1:0] alloc_needs;
    logic [SOURCES-1:0] arriving_needs;
    for (int k = 0; k < SOURCES; k++) begin
      alloc_needs[k] = alloc_valid && (|(alloc_source_valid >> k));
      arriving_needs[k] = 1'b0;
      for (int j = k; j < SOURCES; j++) begin
        arriving_needs[k] = arriving_needs[k] || (transport_valid && transport_uop.sources[j].valid);
      end
    end
    lane_bound[0] = alloc_second ? '0 : alloc_needs;
    lane_bound[1] = alloc_second ? alloc_needs : '0;
    for (int e = 0; e < N; e++) begin
      for (int k = 0; k < SOURCES; k++) begin
        if (!free[e] && (|(source_valid[e] >> k))) begin
          lane_bound[bound_second[e]][k] = 1'b1;
        end
      end
    end
    lane_demand[0] = arriving_needs | lane_bound[0];
    lane_demand[1] = arriving_needs | lane_bound[1];
  end

  // REQUEST MASKS
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      budget_covers[0][k] = budget[0] > 2'(k);
      budget_covers[1][k] = budget[1] > 2'(k);
    end
  end

  // ENTRIES
  for (genvar e = 0; e < N; e++) begin : entry
    localparam logic [N-1:0] SELF = N'(1) << e;

    logic field_clk;
    logic [SOURCES-1:0] stored_valid;
    logic [SOURCES-1:0][TAG_BITS-1:0] stored_tag;
    logic stored_second;
    logic [1:0] stored_latency;
    logic stored_unpipelined;
    logic [1:0] state;
    logic [1:0] state_next;
    logic [SOURCES-1:0] ready;
    logic [SOURCES-1:0] ready_now;
    logic [SOURCES-1:0] kill_hit;
    logic [N-1:0] older_row;                     // bit j: entry j is older than this one
    logic lanes_first;
    logic lanes_second;

    // fields written only at allocation
    clock_gate field_gate (
      .clk(clk),
      .enable(alloc_select[e]),
      .test_enable(scan_en),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      stored_valid <= alloc_source_valid;
      stored_tag <= alloc_source_tag;
      stored_second <= alloc_second;
      stored_latency <= alloc_latency_code;
      stored_unpipelined <= alloc_unpipelined;
    end

    assign source_valid[e] = stored_valid;
    assign source_tag[e] = stored_tag;
    assign bound_second[e] = stored_second;
    assign unpipelined[e] = stored_unpipelined;
    assign latency_onehot[e] = LATENCY_CODES'(1) << stored_latency;

    // wakeup and kill compare, a kill clearing only what was set before its cycle
    for (genvar k = 0; k < SOURCES; k++) begin : source
      logic [WAKEUPS-1:0] wake_match;

      for (genvar w = 0; w < WAKEUPS; w++) begin : wakeup
        assign wake_match[w] = wake_valid[w] && (wake_tag[w] == stored_tag[k]);
      end

      assign kill_hit[k] = kill_valid && (kill_tag == stored_tag[k]);
      assign ready_now[k] = (ready[k] && !kill_hit[k]) || (|wake_match);
    end

    assign operands_ready[e] = &(~stored_valid | ready_now);
    assign killed[e] = |(stored_valid & kill_hit);

    // ready bits follow every wakeup and kill, whatever the state
    always_ff @(posedge clk) begin
      ready <= alloc_select[e] ? alloc_ready_now : ready_now;
    end

    // request masks, all from registers
    assign lanes_first = &(~stored_valid | budget_covers[0]);
    assign lanes_second = &(~stored_valid | budget_covers[1]);
    assign eligible[0][e] = !rst_p && waiting[e] && !stored_second && lanes_first && slot_free[0][stored_latency];
    assign eligible[1][e] = !rst_p && waiting[e] && stored_second && lanes_second
                            && (stored_unpipelined ? unit_free : slot_free[1][stored_latency]);

    // In guard a port's age select runs over its ready entries whether masked or not, so only its
    // oldest ready entry can be granted. Both terms come from registers, ahead of the wakeup compare.
    assign candidate[0][e] = eligible[0][e] || (guard[0] && waiting[e] && !stored_second);
    assign candidate[1][e] = eligible[1][e] || (guard[1] && waiting[e] && stored_second);
    assign ready_masked[0][e] = waiting[e] && !stored_second && operands_ready[e] && !eligible[0][e];
    assign ready_masked[1][e] = waiting[e] && stored_second && operands_ready[e] && !eligible[1][e];

    // age select
    assign grant[0][e] = eligible[0][e] && operands_ready[e]
                         && !(|(candidate[0] & operands_ready & older_row & ~SELF));
    assign grant[1][e] = eligible[1][e] && operands_ready[e]
                         && !(|(candidate[1] & operands_ready & older_row & ~SELF));

    // state
    always_comb begin
      case (state)
        FREE: state_next = alloc_select[e] ? WAITING : FREE;
        WAITING: state_next = (grant[0][e] || grant[1][e]) ? HELD_FIRST : WAITING;
        HELD_FIRST: state_next = killed[e] ? WAITING : HELD_SECOND;
        default: state_next = killed[e] ? WAITING : FREE;
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst_d) begin
        state <= FREE;
      end else begin
        state <= state_next;
      end
    end

    assign free[e] = state == FREE;
    assign waiting[e] = state == WAITING;
    assign held[e] = state[1];
    assign held_second[e] = state == HELD_SECOND;

    // AGE ROW
    // Only the pairs below the diagonal are stored. A new entry's stored bits are set and its
    // column below the diagonal cleared, so it is younger than every other entry whatever the
    // entry it reuses held before. A pair above the diagonal reads as the complement of its
    // mirror, which is exact while both entries are occupied, and select reads no other pair.
    for (genvar j = 0; j < N; j++) begin : age
      if (j < e) begin : stored
        always_ff @(posedge clk) begin
          if (alloc_select[e]) begin
            older_stored[e][j] <= 1'b1;
          end else if (alloc_select[j]) begin
            older_stored[e][j] <= 1'b0;
          end
        end

        assign older_row[j] = older_stored[e][j];
      end else if (j > e) begin : mirrored
        assign older_stored[e][j] = 1'b0;
        assign older_row[j] = !older_stored[j][e];
      end else begin : diagonal
        assign older_stored[e][j] = 1'b0;
        assign older_row[j] = 1'b0;
      end
    end
  end

  // GRANTED ENTRY
  for (genvar s = 0; s < SIDES; s++) begin : side
    logic [RAM_ADDRESS_BITS-1:0] read_address;
    logic [SOURCES-1:0] granted_valid;
    logic [SOURCES*TAG_BITS-1:0] granted_tag;
    logic [LATENCY_CODES-1:0] granted_latency;

    always_comb begin
      read_address = '0;
      granted_valid = '0;
      granted_tag = '0;
      granted_latency = '0;
      for (int e = 0; e < N; e++) begin
        read_address = read_address | ({RAM_ADDRESS_BITS{grant[s][e]}} & RAM_ADDRESS_BITS'(e));
        granted_valid = granted_valid | ({SOURCES{grant[s][e]}} & source_valid[e]);
        granted_tag = granted_tag | ({SOURCES*TAG_BITS{grant[s][e]}} & source_tag[e]);
        granted_latency = granted_latency | ({LATENCY_CODES{grant[s][e] && !unpipelined[e]}} & latency_onehot[e]);
      end
    end

    assign grant_valid[s] = |grant[s];
    assign grant_source_valid[s] = granted_valid;
    assign grant_tag[s] = granted_tag;
    assign pipelined_grant[s] = granted_latency;

    payload_ram ram (
      .clk(clk),
      .write_enable(alloc_valid),
      .write_address(alloc_index),
      .write_data(alloc_payload),
      .read_enable(grant_valid[s]),
      .read_address(read_address),
      .read_data(issue_payload[s])
    );
  end

  assign unit_grant = |(grant[1] & unpipelined);

  // PASSING GUARD
  // A grant past a masked ready entry counts as a pass. After PASS_LIMIT passes the port keeps to
  // age order until it grants again, so younger micro-ops cannot keep taking an older one's
  // writeback slot or unit.
  for (genvar s = 0; s < SIDES; s++) begin : pass_count
    always_ff @(posedge clk) begin
      if (rst_d) begin
        passes[s] <= '0;
      end else if (guard[s]) begin
        if (grant_valid[s]) begin
          passes[s] <= '0;
        end
      end else if (grant_valid[s] && (|ready_masked[s])) begin
        passes[s] <= passes[s] + 1'b1;
      end
    end

    assign guard[s] = passes[s] == PASS_BITS'(PASS_LIMIT);
  end

  // HOLD AND FREE
  // Each port has at most one entry in its second held cycle.
  assign unit_release = |(held & killed & unpipelined);
  assign freeing_first = |(held_second & ~killed & ~bound_second);
  assign freeing_second = |(held_second & ~killed & bound_second);

  always_ff @(posedge clk) begin
    if (rst_d) begin
      freed_count <= '0;
    end else begin
      freed_count <= {1'b0, freeing_first} + {1'b0, freeing_second};
    end
  end

  // RESOURCE CALENDAR
  resource_calendar calendar (
    .clk(clk),
    .rst_d(rst_d),
    .notice_valid(notice_valid),
    .notice_cycles(notice_cycles),
    .pipelined_grant(pipelined_grant),
    .unit_grant(unit_grant),
    .unit_release(unit_release),
    .slot_free(slot_free),
    .unit_free(unit_free)
  );

  // ASSERTIONS
  always @(posedge clk) begin
    if (!rst_p && !rst_d) begin
      assert ((grant[0] & grant[1]) == '0);
      if (alloc_valid) begin
        assert (free != '0);
        assert (opcode_is_fp(alloc_payload.opcode) == (QUEUE >= Q_FP0));
      end
    end
  end

endmodule
