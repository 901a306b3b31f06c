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
  output logic [1:0] grant_valid,
  output logic [1:0][SOURCES-1:0] grant_source_valid,
  output logic [1:0][SOURCES-1:0][TAG_BITS-1:0] grant_tag,
  output logic [1:0][PAYLOAD_BITS-1:0] issue_payload
);

  localparam int N = ENTRIES;
  localparam int SIDES = 2;                      // issue ports of the queue
  localparam int LATENCY_CODES = 4;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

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
  logic [SOURCES-1:0] alloc_source_ready;
  payload_t alloc_payload;
  logic [SOURCES-1:0] alloc_ready_now;
  logic alloc_unpipelined;
  logic [1:0] alloc_latency_code;
  logic [N-1:0] free;
  logic [N-1:0] alloc_select;
  logic [RAM_ADDRESS_BITS-1:0] alloc_index;
  logic [COUNT_BITS-1:0] waiting_first;
  logic [COUNT_BITS-1:0] waiting_second;
  logic alloc_second;

  // entries
  logic [N-1:0][1:0] state;
  logic [N-1:0][1:0] state_next;
  logic [N-1:0][SOURCES-1:0] source_valid;
  logic [N-1:0][SOURCES-1:0][TAG_BITS-1:0] source_tag;
  logic [N-1:0][SOURCES-1:0] source_ready;
  logic [N-1:0] bound_second;                    // bound to port 1
  logic [N-1:0][1:0] latency_code;
  logic [N-1:0] unpipelined;
  logic [N-1:0][N-1:0] older;                    // older[i][j]: entry j is older than entry i

  // wakeup and kill
  logic [N-1:0][SOURCES-1:0] wake_hit;
  logic [N-1:0][SOURCES-1:0] kill_hit;
  logic [N-1:0][SOURCES-1:0] ready_now;
  logic [N-1:0] operands_ready;
  logic [N-1:0] killed;                          // a valid source matches the kill
  logic [N-1:0] returned;                        // held entry sent back to waiting

  // select
  logic [SIDES-1:0][SOURCES-1:0] budget_covers;
  logic [SIDES-1:0][LATENCY_CODES-1:0] slot_free;
  logic unit_free;
  logic [SIDES-1:0][N-1:0] eligible;
  logic [SIDES-1:0][N-1:0] grant;
  logic [SIDES-1:0][RAM_ADDRESS_BITS-1:0] read_address;
  logic [SIDES-1:0][LATENCY_CODES-1:0] pipelined_grant;
  logic unit_grant;
  logic unit_release;
  logic [SIDES-1:0] freeing;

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

  // Tags of sources that are not valid are stored as zero, so a lane that carries nothing shows tag 0.
  always_ff @(posedge alloc_clk) begin
    for (int k = 0; k < SOURCES; k++) begin
      alloc_source_valid[k] <= transport_uop.sources[k].valid;
      alloc_source_tag[k] <= transport_uop.sources[k].valid ? transport_uop.sources[k].tag : '0;
    end
    alloc_payload <= transport_uop.payload;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SOURCES; k++) begin
      alloc_source_ready[k] <= transport_uop.sources[k].ready;
    end
  end

  // allocation register snoop
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      logic hit;
      hit = 1'b0;
      for (int w = 0; w < WAKEUPS; w++) begin
        hit = hit | (wake_valid[w] && (wake_tag[w] == alloc_source_tag[k]));
      end
      alloc_ready_now[k] = (alloc_source_ready[k] || hit) && !(kill_valid && (kill_tag == alloc_source_tag[k]));
    end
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
      free[e] = state[e] == FREE;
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
      if (state[e] == WAITING) begin
        if (bound_second[e]) begin
          waiting_second = waiting_second + 1'b1;
        end else begin
          waiting_first = waiting_first + 1'b1;
        end
      end
    end
  end

  assign alloc_second = alloc_unpipelined || (waiting_second < waiting_first);

  // ENTRY FIELDS
  for (genvar e = 0; e < N; e++) begin : entry
    logic field_clk;
    logic [SOURCES-1:0] stored_valid;
    logic [SOURCES-1:0][TAG_BITS-1:0] stored_tag;
    logic stored_second;
    logic [1:0] stored_latency;
    logic stored_unpipelined;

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
    assign latency_code[e] = stored_latency;
    assign unpipelined[e] = stored_unpipelined;
  end

  // WAKEUP AND KILL COMPARE
  // A kill wins over a wakeup of the same tag in the same cycle.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      for (int k = 0; k < SOURCES; k++) begin
        wake_hit[e][k] = 1'b0;
        for (int w = 0; w < WAKEUPS; w++) begin
          wake_hit[e][k] = wake_hit[e][k] | (wake_valid[w] && (wake_tag[w] == source_tag[e][k]));
        end
        kill_hit[e][k] = kill_valid && (kill_tag == source_tag[e][k]);
        ready_now[e][k] = (source_ready[e][k] || wake_hit[e][k]) && !kill_hit[e][k];
      end
      operands_ready[e] = &(~source_valid[e] | ready_now[e]);
      killed[e] = |(source_valid[e] & kill_hit[e]);
    end
  end

  // REQUEST MASKS
  // Everything here comes from registers, so it settles while the tags are compared.
  always_comb begin
    for (int s = 0; s < SIDES; s++) begin
      for (int k = 0; k < SOURCES; k++) begin
        budget_covers[s][k] = budget[s] > 2'(k);
      end
    end

    for (int e = 0; e < N; e++) begin
      eligible[0][e] = !rst_p
                       && (state[e] == WAITING)
                       && !bound_second[e]
                       && (&(~source_valid[e] | budget_covers[0]))
                       && slot_free[0][latency_code[e]];
      eligible[1][e] = !rst_p
                       && (state[e] == WAITING)
                       && bound_second[e]
                       && (&(~source_valid[e] | budget_covers[1]))
                       && (unpipelined[e] ? unit_free : slot_free[1][latency_code[e]]);
    end
  end

  // AGE SELECT
  always_comb begin
    for (int s = 0; s < SIDES; s++) begin
      for (int i = 0; i < N; i++) begin
        logic blocked;
        blocked = 1'b0;
        for (int j = 0; j < N; j++) begin
          if (j != i) begin
            blocked = blocked | (eligible[s][j] && older[i][j] && operands_ready[j]);
          end
        end
        grant[s][i] = eligible[s][i] && operands_ready[i] && !blocked;
      end
    end
  end

  // GRANTED ENTRY
  always_comb begin
    for (int s = 0; s < SIDES; s++) begin
      grant_valid[s] = |grant[s];
      read_address[s] = '0;
      grant_source_valid[s] = '0;
      grant_tag[s] = '0;
      pipelined_grant[s] = '0;
      for (int e = 0; e < N; e++) begin
        read_address[s] = read_address[s] | ({RAM_ADDRESS_BITS{grant[s][e]}} & RAM_ADDRESS_BITS'(e));
        grant_source_valid[s] = grant_source_valid[s] | ({SOURCES{grant[s][e]}} & source_valid[e]);
        grant_tag[s] = grant_tag[s] | ({SOURCES*TAG_BITS{grant[s][e]}} & source_tag[e]);
        for (int c = 0; c < LATENCY_CODES; c++) begin
          pipelined_grant[s][c] = pipelined_grant[s][c] | (grant[s][e] && !unpipelined[e] && (latency_code[e] == 2'(c)));
        end
      end
    end
    unit_grant = |(grant[1] & unpipelined);
  end

  // ENTRY STATE
  always_comb begin
    for (int e = 0; e < N; e++) begin
      case (state[e])
        FREE: state_next[e] = alloc_select[e] ? WAITING : FREE;
        WAITING: state_next[e] = (grant[0][e] || grant[1][e]) ? HELD_FIRST : WAITING;
        HELD_FIRST: state_next[e] = killed[e] ? WAITING : HELD_SECOND;
        default: state_next[e] = killed[e] ? WAITING : FREE;
      endcase
      returned[e] = ((state[e] == HELD_FIRST) || (state[e] == HELD_SECOND)) && killed[e];
    end
    unit_release = |(returned & unpipelined);
  end

  // each port has at most one entry in its second held cycle
  always_comb begin
    freeing = '0;
    for (int e = 0; e < N; e++) begin
      if ((state[e] == HELD_SECOND) && !killed[e]) begin
        freeing[bound_second[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_d) begin
      state <= {N{FREE}};
      freed_count <= '0;
    end else begin
      state <= state_next;
      freed_count <= {1'b0, freeing[0]} + {1'b0, freeing[1]};
    end
  end

  // ready bits follow every wakeup and kill, whatever the state
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      source_ready[e] <= alloc_select[e] ? alloc_ready_now : ready_now[e];
    end
  end

  // AGE MATRIX
  // A new entry's row is set and its column cleared, so it is younger than every other entry whatever
  // the entry it reuses held before. The diagonal has no flop.
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (j != i) begin
          if (alloc_select[i]) begin
            older[i][j] <= 1'b1;
          end else if (alloc_select[j]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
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

  // PAYLOAD RAMS
  for (genvar s = 0; s < SIDES; s++) begin : side
    payload_ram ram (
      .clk(clk),
      .write_enable(alloc_valid),
      .write_address(alloc_index),
      .write_data(alloc_payload),
      .read_enable(grant_valid[s]),
      .read_address(read_address[s]),
      .read_data(issue_payload[s])
    );
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst_p && !rst_d) begin
      assert ((grant[0] & grant[1]) == '0);
      if (alloc_valid) begin
        assert (free != '0);
        assert (opcode_is_fp(alloc_payload.opcode) == (QUEUE >= Q_FP0));
      end
      for (int i = 0; i < N; i++) begin
        for (int j = i + 1; j < N; j++) begin
          if ((state[i] != FREE) && (state[j] != FREE)) begin
            assert (older[i][j] != older[j][i]);
          end
        end
      end
    end
  end

endmodule
