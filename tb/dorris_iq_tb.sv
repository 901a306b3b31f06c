`timescale 1ns/1ps

class dorris_iq_random;
  bit [63:0] state;

  function new(int unsigned seed);
    state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5bd1_e995, seed};
    if (state == 0) begin
      state = 1;
    end
    void'(next());
    void'(next());
  endfunction

  // xorshift64*
  function int unsigned next();
    bit [63:0] product;
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function int range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next() % (high - low + 1));
  endfunction

  // true with probability per_mille / 1000
  function bit chance(int per_mille);
    return int'(next() % 1000) < per_mille;
  endfunction
endclass

typedef struct packed {
  logic [2:0] source_valid;
  logic [2:0][7:0] source_tag;
  logic [2:0] source_ready;
  logic [45:0] payload;
} model_uop_t;

typedef struct packed {
  logic [1:0] state;
  logic [1:0] hold;
  logic port;
  logic [31:0] age;
  model_uop_t uop;
} model_entry_t;

class dorris_iq_model;
  localparam int N = dorris_iq_pkg::ENTRIES;
  localparam int RING = 128;
  localparam int FREE = 0;
  localparam int WAITING = 1;
  localparam int HELD = 2;
  localparam int SLOT_PIPELINED = 1;
  localparam int SLOT_NOTICE = 2;
  localparam int SLOT_RESET = 3;

  int now;

  // RESET STAGES
  bit first_stage;
  bit second_stage;

  // PORT REGISTERS
  bit [5:0] wake_valid;
  bit [7:0] wake_tag [6];
  bit kill_valid;
  bit [7:0] kill_tag;
  bit [3:0] notice_valid;
  int notice_cycles [4];
  bit [15:0] offer;

  // PASSING GUARD
  localparam int PASS_LIMIT = 4;
  int passes [8];

  // READ LANES
  int rotation;
  int leading [3];  // leading port of offer classes 1, 2 and 3
  int budget [8];
  int lane_of [8][3];
  int demand [8];  // taken in the last cycle, for this cycle's hand-out
  int bound_demand [8];

  // DISPATCH
  bit [3:0] d1_valid;
  bit [3:0] d1_config;
  model_uop_t d1_uop [4];
  model_uop_t buffer [2][8];
  int buffer_count [2];
  bit [3:0] steer_valid;
  model_uop_t steer_uop [4];
  bit [3:0] transport_valid;
  model_uop_t transport_uop [4];
  int count [4];
  int freed_last [4];
  bit [1:0] policy;
  int limit [4];
  bit [1:0] throttle;
  int throttle_wait;  // cycles after this one that disp_ready stays low
  bit pointer [2];

  // QUEUES
  model_entry_t entry [4][N];
  int next_age;

  // CALENDARS
  int slot_cycle [8][RING];
  int slot_origin [8][RING];
  bit awaiting [4];
  int busy_until [4];

  // OUTPUTS OF THE CURRENT CYCLE
  bit disp_ready;
  bit [7:0] iss_valid;
  bit [367:0] iss_payload;
  bit [119:0] iss_lane;
  bit [15:0] rfr_valid;
  bit [127:0] rfr_tag;

  // STATE SEEN BY THE LAST SELECT, FOR DIAGNOSIS
  model_entry_t seen_entry [4][N];
  int seen_budget [8];
  bit [5:0] seen_wake_valid;
  bit [7:0] seen_wake_tag [6];
  bit seen_kill_valid;
  bit [7:0] seen_kill_tag;
  bit seen_awaiting [4];
  int seen_busy_until [4];
  int seen_grant [8];
  int seen_cycle;

  // EVENT COUNTS
  int fault_count;
  string fault_text;
  int kills_in_dispatch;
  int wakes_in_dispatch;
  int kills_in_buffer;
  int returns_first;
  int returns_second;
  int notice_masks;
  int reset_masks;
  int unit_waits;
  int limit_blocks;
  int lane_masks;
  int slot_masks;
  int age_inversions;
  int older_higher_grants;
  int older_lower_grants;
  int hold_outlasts_notice;
  int kill_blocks;

  function new();
    now = 0;
    first_stage = 1;
    second_stage = 1;
    wake_valid = 0;
    kill_valid = 0;
    kill_tag = 0;
    notice_valid = 0;
    offer = 0;
    for (int w = 0; w < 6; w++) begin
      wake_tag[w] = 0;
      seen_wake_tag[w] = 0;
    end
    for (int q = 0; q < 4; q++) begin
      notice_cycles[q] = 0;
    end
    disp_ready = 0;
    iss_valid = 0;
    iss_payload = 0;
    iss_lane = 0;
    rfr_valid = 0;
    rfr_tag = 0;
    next_age = 0;
    fault_count = 0;
    fault_text = "";
    kills_in_dispatch = 0;
    wakes_in_dispatch = 0;
    kills_in_buffer = 0;
    returns_first = 0;
    returns_second = 0;
    notice_masks = 0;
    reset_masks = 0;
    unit_waits = 0;
    limit_blocks = 0;
    lane_masks = 0;
    slot_masks = 0;
    age_inversions = 0;
    older_higher_grants = 0;
    older_lower_grants = 0;
    hold_outlasts_notice = 0;
    kill_blocks = 0;
    seen_cycle = -1;
    seen_wake_valid = 0;
    seen_kill_valid = 0;
    seen_kill_tag = 0;
    clear_control(0);
    for (int p = 0; p < 8; p++) begin
      seen_budget[p] = 0;
      seen_grant[p] = -1;
    end
    for (int q = 0; q < 4; q++) begin
      seen_awaiting[q] = 0;
      seen_busy_until[q] = 0;
      for (int e = 0; e < N; e++) begin
        seen_entry[q][e] = '0;
      end
    end
  endfunction

  // FIELD DECODE
  static function bit uop_is_fp(model_uop_t u);
    return u.payload[45];
  endfunction

  static function bit uop_unpipelined(model_uop_t u);
    return u.payload[44];
  endfunction

  static function int uop_latency(model_uop_t u);
    return int'(u.payload[43:42]) + 3;
  endfunction

  static function int lanes_needed(model_uop_t u);
    int needed = 0;
    for (int k = 0; k < 3; k++) begin
      if (u.source_valid[k]) begin
        needed = k + 1;
      end
    end
    return needed;
  endfunction

  static function model_uop_t uop_from_slot(bit [76:0] slot);
    model_uop_t u;
    for (int k = 0; k < 3; k++) begin
      u.source_valid[k] = slot[46 + 10*k + 9];
      u.source_tag[k] = slot[46 + 10*k + 1 +: 8];
      u.source_ready[k] = slot[46 + 10*k];
    end
    u.payload = slot[45:0];
    return u;
  endfunction

  static function int clamp_limit(int value);
    if (value < 1) begin
      return 1;
    end
    if (value > N) begin
      return N;
    end
    return value;
  endfunction

  // CONTROL RESET
  function void clear_control(int cycle);
    d1_valid = 0;
    d1_config = 0;
    steer_valid = 0;
    transport_valid = 0;
    for (int c = 0; c < 2; c++) begin
      buffer_count[c] = 0;
      pointer[c] = 0;
      for (int i = 0; i < 8; i++) begin
        buffer[c][i] = '0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      d1_uop[s] = '0;
    end
    for (int q = 0; q < 4; q++) begin
      steer_uop[q] = '0;
      transport_uop[q] = '0;
      count[q] = 0;
      freed_last[q] = 0;
      limit[q] = N;
      awaiting[q] = 0;
      busy_until[q] = cycle + 65;
      for (int e = 0; e < N; e++) begin
        entry[q][e] = '0;
      end
    end
    policy = 0;
    throttle = 0;
    throttle_wait = 0;
    rotation = 0;
    for (int c = 0; c < 3; c++) begin
      leading[c] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      passes[p] = 0;
      budget[p] = 0;
      demand[p] = 0;
      bound_demand[p] = 0;
      for (int k = 0; k < 3; k++) begin
        lane_of[p][k] = 0;
      end
      for (int i = 0; i < RING; i++) begin
        slot_cycle[p][i] = -1;
        slot_origin[p][i] = 0;
      end
    end
    for (int q = 0; q < 4; q++) begin
      for (int c = cycle + 1; c <= cycle + 64; c++) begin
        take_slot(2*q + 1, c, SLOT_RESET);
      end
    end
  endfunction

  // CALENDAR
  function bit slot_taken(int port, int cycle);
    return slot_cycle[port][cycle % RING] == cycle;
  endfunction

  function void take_slot(int port, int cycle, int origin);
    slot_cycle[port][cycle % RING] = cycle;
    slot_origin[port][cycle % RING] = origin;
  endfunction

  // SNOOP
  // A kill clears only a ready bit set before its own cycle, so a wakeup of the killed tag in
  // the same cycle stands.
  function bit source_ready_now(bit valid, bit [7:0] tag, bit ready);
    bit woken = 0;
    if (!valid) begin
      return 1;
    end
    for (int w = 0; w < 6; w++) begin
      if (wake_valid[w] && wake_tag[w] == tag) begin
        woken = 1;
      end
    end
    return woken || (ready && !(kill_valid && kill_tag == tag));
  endfunction

  function model_uop_t snoop(model_uop_t u);
    model_uop_t result = u;
    for (int k = 0; k < 3; k++) begin
      if (u.source_valid[k]) begin
        result.source_ready[k] = source_ready_now(1, u.source_tag[k], u.source_ready[k]);
      end
    end
    return result;
  endfunction

  // count dispatch-stage snoop events for the scenario checks
  function model_uop_t snoop_dispatch(model_uop_t u, bit in_buffer);
    model_uop_t result = snoop(u);
    for (int k = 0; k < 3; k++) begin
      if (u.source_valid[k]) begin
        if (u.source_ready[k] && !result.source_ready[k]) begin
          kills_in_dispatch++;
          if (in_buffer) begin
            kills_in_buffer++;
          end
        end
        if (!u.source_ready[k] && result.source_ready[k]) begin
          wakes_in_dispatch++;
        end
      end
    end
    return result;
  endfunction

  function bit all_ready(model_uop_t u);
    for (int k = 0; k < 3; k++) begin
      if (!source_ready_now(u.source_valid[k], u.source_tag[k], u.source_ready[k])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // ready but for the kill of the last cycle
  function bit ready_without_kill(model_uop_t u);
    for (int k = 0; k < 3; k++) begin
      bit woken = 0;
      if (!u.source_valid[k] || u.source_ready[k]) begin
        continue;
      end
      for (int w = 0; w < 6; w++) begin
        if (wake_valid[w] && wake_tag[w] == u.source_tag[k]) begin
          woken = 1;
        end
      end
      if (!woken) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function bit killed_by_register(model_uop_t u);
    if (!kill_valid) begin
      return 0;
    end
    for (int k = 0; k < 3; k++) begin
      if (u.source_valid[k] && u.source_tag[k] == kill_tag) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // 0 allowed, 1 slot taken, 2 unit busy or awaiting
  function int calendar_block(int port, model_uop_t u);
    int q = port / 2;
    if (uop_unpipelined(u)) begin
      if (awaiting[q] || now + 1 < busy_until[q]) begin
        return 2;
      end
      return 0;
    end
    if (slot_taken(port, now + 1 + uop_latency(u))) begin
      return 1;
    end
    return 0;
  endfunction

  // LANE HAND-OUT
  // Demand is taken a cycle ahead of its hand-out. The transport register counts only for the port
  // that allocation will bind it to, and the steer register for both ports of its queue. Bound
  // demand leaves the steer register out.
  function void lane_demand(model_entry_t entries [4][N], output int result [8], output int bound [8]);
    for (int p = 0; p < 8; p++) begin
      result[p] = 0;
    end
    for (int q = 0; q < 4; q++) begin
      int waiting_on [2];
      waiting_on[0] = 0;
      waiting_on[1] = 0;
      for (int e = 0; e < N; e++) begin
        int p = 2*q + entries[q][e].port;
        if (entries[q][e].state == WAITING) begin
          waiting_on[entries[q][e].port]++;
        end
        if (entries[q][e].state != FREE && lanes_needed(entries[q][e].uop) > result[p]) begin
          result[p] = lanes_needed(entries[q][e].uop);
        end
      end

      // allocation port
      if (transport_valid[q]) begin
        int p = 2*q + ((uop_unpipelined(transport_uop[q]) || waiting_on[1] < waiting_on[0]) ? 1 : 0);
        if (lanes_needed(transport_uop[q]) > result[p]) begin
          result[p] = lanes_needed(transport_uop[q]);
        end
      end
      bound[2*q] = result[2*q];
      bound[2*q + 1] = result[2*q + 1];

      if (steer_valid[q]) begin
        for (int p = 2*q; p < 2*q + 2; p++) begin
          if (lanes_needed(steer_uop[q]) > result[p]) begin
            result[p] = lanes_needed(steer_uop[q]);
          end
        end
      end
    end
  endfunction

  // The class's leading port takes its bound sources first, and the queue order the rest.
  function void hand_out_lanes(int demand [8], int bound [8], output int next_budget [8],
                               output int next_lane_of [8][3]);
    int order [8];
    int position_port [24];
    int position_source [24];
    int positions;
    int lane;
    int offered;
    int leader;
    int first;
    for (int i = 0; i < 4; i++) begin
      int q = (rotation + i) % 4;
      order[2*i] = 2*q;
      order[2*i + 1] = 2*q + 1;
    end
    offered = 0;
    for (int l = 0; l < 16; l++) begin
      offered += int'(offer[l]);
    end
    positions = 0;
    leader = 0;
    first = 0;
    if (offered > 0) begin
      int level = (offered < 3) ? offered : 3;
      leader = leading[level - 1];
      first = bound[leader];
      leading[level - 1] = (leader + 1) % 8;
      for (int k = 0; k < first; k++) begin
        position_port[positions] = leader;
        position_source[positions] = k;
        positions++;
      end
    end
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 3; k++) begin
        if (order[i] != leader || k >= first) begin
          position_port[positions] = order[i];
          position_source[positions] = k;
          positions++;
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      for (int i = 2; i < 8; i++) begin
        if (order[i] != leader || k >= first) begin
          position_port[positions] = order[i];
          position_source[positions] = k;
          positions++;
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      next_budget[p] = 0;
      for (int k = 0; k < 3; k++) begin
        next_lane_of[p][k] = 0;
      end
    end
    lane = 0;
    for (int i = 0; i < positions; i++) begin
      if (position_source[i] >= demand[position_port[i]]) begin
        continue;
      end
      while (lane < 16 && !offer[lane]) begin
        lane++;
      end
      if (lane >= 16) begin
        break;
      end
      next_lane_of[position_port[i]][position_source[i]] = lane;
      next_budget[position_port[i]]++;
      lane++;
    end
  endfunction

  function void fault(string text);
    fault_count++;
    if (fault_count == 1) begin
      fault_text = $sformatf("cycle %0d: %s", now, text);
    end
  endfunction

  // ONE CYCLE
  function void step(bit rst_n, bit [3:0] valid_in, bit [307:0] uop_in, bit [15:0] avail_in,
                     bit [5:0] wake_valid_in, bit [47:0] wake_tag_in, bit [3:0] notice_valid_in,
                     bit [23:0] notice_cycles_in, bit kill_valid_in, bit [7:0] kill_tag_in);
    int grant [8];
    bit taken;
    model_entry_t current [4][N];
    bit [7:0] next_iss_valid;
    bit [367:0] next_payload;
    bit [119:0] next_lane;
    bit [15:0] next_rfr_valid;
    bit [127:0] next_rfr_tag;
    int freed_now [4];
    bit unit_release [4];
    int steered [4];
    bit [3:0] next_steer_valid;
    model_uop_t next_steer_uop [4];
    model_uop_t next_buffer [2][8];
    int next_buffer_count [2];
    bit [1:0] next_policy;
    int next_limit [4];
    int taken_of_class [2];
    bit next_disp_ready;
    bit [1:0] throttle_in_force;
    int next_budget [8];
    int next_lane_of [8][3];
    int next_demand [8];
    int next_bound_demand [8];

    taken = rst_n && disp_ready && (valid_in != 0);
    throttle_in_force = throttle;
    current = entry;
    lane_demand(current, next_demand, next_bound_demand);

    // SELECT
    for (int p = 0; p < 8; p++) begin
      int q = p / 2;
      int requesters = 0;
      int lowest = N;
      int oldest_ready = -1;
      bit oldest_requests = 0;
      int ready_entries = 0;
      grant[p] = -1;
      for (int e = 0; e < N; e++) begin
        model_entry_t candidate = current[q][e];
        int block;
        if (candidate.state != WAITING || candidate.port != p[0]) begin
          continue;
        end
        if (!all_ready(candidate.uop)) begin
          if (killed_by_register(candidate.uop) && ready_without_kill(candidate.uop)) begin
            kill_blocks++;
          end
          continue;
        end
        if (oldest_ready < 0 || candidate.age < current[q][oldest_ready].age) begin
          oldest_ready = e;
          oldest_requests = 0;
        end
        ready_entries++;
        if (lanes_needed(candidate.uop) > budget[p]) begin
          lane_masks++;
          continue;
        end
        block = calendar_block(p, candidate.uop);
        if (block == 1) begin
          int origin = slot_origin[p][(now + 1 + uop_latency(candidate.uop)) % RING];
          slot_masks++;
          if (origin == SLOT_NOTICE) begin
            notice_masks++;
          end
          if (origin == SLOT_RESET) begin
            reset_masks++;
          end
          continue;
        end
        if (block == 2) begin
          unit_waits++;
          continue;
        end
        if (oldest_ready == e) begin
          oldest_requests = 1;
        end
        requesters++;
        if (e < lowest) begin
          lowest = e;
        end
        if (grant[p] < 0 || candidate.age < current[q][grant[p]].age) begin
          grant[p] = e;
        end
      end

      // passing guard
      if (passes[p] == PASS_LIMIT) begin
        grant[p] = oldest_requests ? oldest_ready : -1;
        if (grant[p] >= 0) begin
          passes[p] = 0;
        end
      end else if (grant[p] >= 0 && ready_entries > requesters) begin
        passes[p]++;
      end
      if (requesters > 1 && p % 2 == 1 && grant[p] >= 0) begin
        if (grant[p] > lowest) begin
          older_higher_grants++;
        end else begin
          older_lower_grants++;
        end
      end
    end

    seen_entry = current;
    seen_budget = budget;
    seen_wake_valid = wake_valid;
    seen_wake_tag = wake_tag;
    seen_kill_valid = kill_valid;
    seen_kill_tag = kill_tag;
    seen_awaiting = awaiting;
    seen_busy_until = busy_until;
    seen_grant = grant;
    seen_cycle = now;

    // ISSUE REGISTERS
    next_iss_valid = 0;
    next_payload = iss_payload;
    next_lane = 0;
    next_rfr_valid = 0;
    next_rfr_tag = 0;
    for (int p = 0; p < 8; p++) begin
      model_uop_t u;
      if (grant[p] < 0) begin
        continue;
      end
      u = current[p / 2][grant[p]].uop;
      next_iss_valid[p] = 1;
      next_payload[46*p +: 46] = u.payload;
      for (int k = 0; k < 3; k++) begin
        if (u.source_valid[k]) begin
          int lane = lane_of[p][k];
          next_lane[15*p + 5*k +: 5] = {1'b1, lane[3:0]};
          if (next_rfr_valid[lane]) begin
            fault($sformatf("lane %0d handed out twice", lane));
          end
          next_rfr_valid[lane] = 1;
          next_rfr_tag[8*lane +: 8] = u.source_tag[k];
        end
      end
    end

    // ENTRIES
    for (int q = 0; q < 4; q++) begin
      freed_now[q] = 0;
      unit_release[q] = 0;
      for (int e = 0; e < N; e++) begin
        model_entry_t item = current[q][e];
        if (item.state == WAITING) begin
          item.uop = snoop(item.uop);
          if (grant[2*q] == e || grant[2*q + 1] == e) begin
            item.state = HELD;
            item.hold = 2;
          end
        end else if (item.state == HELD) begin
          bit returned = killed_by_register(item.uop);
          item.uop = snoop(item.uop);
          if (returned) begin
            if (item.hold == 2) begin
              returns_first++;
            end else begin
              returns_second++;
            end
            item.state = WAITING;
            item.hold = 0;
            if (uop_unpipelined(item.uop)) begin
              unit_release[q] = 1;
            end
          end else begin
            item.hold = item.hold - 1;
            if (item.hold == 0) begin
              item.state = FREE;
              freed_now[q]++;
            end
          end
        end
        entry[q][e] = item;
      end
    end

    // CALENDARS
    for (int q = 0; q < 4; q++) begin
      if (unit_release[q]) begin
        awaiting[q] = 0;
      end
      if (notice_valid[q]) begin
        int due = now - 1 + notice_cycles[q];
        awaiting[q] = 0;
        if (due > busy_until[q]) begin
          busy_until[q] = due;
        end else if (!second_stage) begin
          hold_outlasts_notice++;
        end
        take_slot(2*q + 1, due, SLOT_NOTICE);
      end
    end
    for (int p = 0; p < 8; p++) begin
      model_uop_t u;
      if (grant[p] < 0) begin
        continue;
      end
      u = current[p / 2][grant[p]].uop;
      if (uop_unpipelined(u)) begin
        awaiting[p / 2] = 1;
      end else begin
        take_slot(p, now + 1 + uop_latency(u), SLOT_PIPELINED);
      end
    end

    // ALLOCATION
    for (int q = 0; q < 4; q++) begin
      int free_entry = -1;
      int waiting_on [2];
      model_entry_t item;
      if (!transport_valid[q]) begin
        continue;
      end
      waiting_on[0] = 0;
      waiting_on[1] = 0;
      for (int e = 0; e < N; e++) begin
        if (current[q][e].state == WAITING) begin
          waiting_on[current[q][e].port]++;
        end
        if (free_entry < 0 && current[q][e].state == FREE) begin
          free_entry = e;
        end
      end
      if (free_entry < 0) begin
        fault($sformatf("queue %0d has no free entry for its transport register", q));
        continue;
      end
      for (int e = free_entry + 1; e < N; e++) begin
        if (current[q][e].state != FREE) begin
          age_inversions++;
          break;
        end
      end
      item.state = WAITING;
      item.hold = 0;
      if (uop_unpipelined(transport_uop[q])) begin
        item.port = 1;
      end else begin
        item.port = (waiting_on[1] < waiting_on[0]) ? 1 : 0;
      end
      item.age = next_age;
      next_age++;
      item.uop = snoop(transport_uop[q]);
      entry[q][free_entry] = item;
    end

    // TRANSPORT
    for (int q = 0; q < 4; q++) begin
      if (steer_valid[q]) begin
        transport_uop[q] = snoop_dispatch(steer_uop[q], 0);
      end
    end
    transport_valid = steer_valid;

    // STEER
    next_steer_valid = 0;
    for (int q = 0; q < 4; q++) begin
      steered[q] = 0;
      next_steer_uop[q] = steer_uop[q];
    end
    for (int c = 0; c < 2; c++) begin
      model_uop_t candidate [12];
      int candidates = 0;
      int first_queue = 2*c;
      int target [2];
      bit eligible [2];
      int used = 0;
      for (int i = 0; i < buffer_count[c]; i++) begin
        candidate[candidates] = snoop_dispatch(buffer[c][i], 1);
        candidates++;
      end
      for (int s = 0; s < 4; s++) begin
        if (d1_valid[s] && !d1_config[s] && uop_is_fp(d1_uop[s]) == c[0]) begin
          candidate[candidates] = snoop_dispatch(d1_uop[s], 0);
          candidates++;
        end
      end
      for (int i = 0; i < 2; i++) begin
        eligible[i] = count[first_queue + i] < limit[first_queue + i];
      end
      target[0] = -1;
      target[1] = -1;
      if (candidates > 0) begin
        case (policy)
          2'd0: begin
            if (eligible[0] && eligible[1]) begin
              target[0] = (count[first_queue + 1] < count[first_queue]) ? 1 : 0;
            end else if (eligible[0]) begin
              target[0] = 0;
            end else if (eligible[1]) begin
              target[0] = 1;
            end
          end
          2'd1: begin
            if (eligible[pointer[c]]) begin
              target[0] = pointer[c];
            end else if (eligible[!pointer[c]]) begin
              target[0] = !pointer[c];
            end
          end
          2'd2: begin
            if (eligible[0]) begin
              target[0] = 0;
            end
          end
          default: begin
            if (eligible[1]) begin
              target[0] = 1;
            end
          end
        endcase
        if (target[0] < 0) begin
          limit_blocks++;
        end
        if (target[0] >= 0 && candidates > 1 && policy <= 2'd1 && eligible[1 - target[0]]) begin
          target[1] = 1 - target[0];
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (target[i] >= 0) begin
          int q = first_queue + target[i];
          next_steer_valid[q] = 1;
          next_steer_uop[q] = candidate[i];
          steered[q] = 1;
          used = i + 1;
          pointer[c] = (target[i] == 0);
        end
      end
      next_buffer_count[c] = 0;
      for (int i = used; i < candidates; i++) begin
        if (next_buffer_count[c] >= 8) begin
          fault($sformatf("class %0d buffer overflows", c));
          break;
        end
        next_buffer[c][next_buffer_count[c]] = candidate[i];
        next_buffer_count[c]++;
      end
      for (int i = next_buffer_count[c]; i < 8; i++) begin
        next_buffer[c][i] = '0;
      end
    end
    steer_valid = next_steer_valid;
    steer_uop = next_steer_uop;
    buffer = next_buffer;
    buffer_count = next_buffer_count;

    // COUNTS
    for (int q = 0; q < 4; q++) begin
      count[q] = count[q] + steered[q] - freed_last[q];
      freed_last[q] = freed_now[q];
      if (count[q] < 0 || count[q] > N) begin
        fault($sformatf("queue %0d count out of range (%0d)", q, count[q]));
      end
    end

    // CONFIGURATION PACKETS
    next_policy = policy;
    next_limit = limit;
    for (int s = 0; s < 4; s++) begin
      if (d1_valid[s] && d1_config[s]) begin
        next_policy = d1_uop[s].payload[1:0];
        for (int q = 0; q < 4; q++) begin
          next_limit[q] = clamp_limit(int'(d1_uop[s].payload[2 + 6*q +: 6]));
        end
        throttle = d1_uop[s].payload[27:26];
      end
    end
    policy = next_policy;
    limit = next_limit;

    // D1 CAPTURE
    taken_of_class[0] = 0;
    taken_of_class[1] = 0;
    d1_valid = 0;
    d1_config = 0;
    if (taken) begin
      for (int s = 0; s < 4; s++) begin
        bit [76:0] slot = uop_in[77*s +: 77];
        if (!valid_in[s]) begin
          continue;
        end
        d1_valid[s] = 1;
        d1_config[s] = slot[76];
        d1_uop[s] = uop_from_slot(slot);
        if (!slot[76]) begin
          taken_of_class[slot[45]]++;
        end
      end
    end

    // DISPATCH READY
    next_disp_ready = !first_stage && !second_stage;
    for (int c = 0; c < 2; c++) begin
      if (buffer_count[c] + taken_of_class[c] > 4) begin
        next_disp_ready = 0;
      end
    end
    if (taken) begin
      throttle_wait = throttle_in_force;
    end else if (throttle_wait > 0) begin
      throttle_wait--;
    end
    if (throttle_wait > 0) begin
      next_disp_ready = 0;
    end

    // LANES FOR THE NEXT SELECT
    hand_out_lanes(demand, bound_demand, next_budget, next_lane_of);
    budget = next_budget;
    lane_of = next_lane_of;
    demand = next_demand;
    bound_demand = next_bound_demand;
    rotation = (rotation + 1) % 4;

    // PORT REGISTERS
    offer = avail_in;
    wake_valid = wake_valid_in;
    for (int w = 0; w < 6; w++) begin
      wake_tag[w] = wake_tag_in[8*w +: 8];
    end
    kill_valid = kill_valid_in;
    kill_tag = kill_tag_in;
    notice_valid = notice_valid_in;
    for (int q = 0; q < 4; q++) begin
      notice_cycles[q] = int'(notice_cycles_in[6*q +: 6]);
    end

    // RESET STAGES
    if (second_stage) begin
      clear_control(now);
    end
    if (first_stage) begin
      next_disp_ready = 0;
      next_iss_valid = 0;
      next_lane = 0;
      next_rfr_valid = 0;
      next_rfr_tag = 0;
    end
    disp_ready = next_disp_ready;
    iss_valid = next_iss_valid;
    iss_payload = next_payload;
    iss_lane = next_lane;
    rfr_valid = next_rfr_valid;
    rfr_tag = next_rfr_tag;
    second_stage = first_stage;
    first_stage = !rst_n;
    now++;
  endfunction

  // DIAGNOSIS
  function string describe_port(int port);
    string text;
    int q = port / 2;
    text = $sformatf("select of cycle %0d, port %0d: budget %0d, unit awaiting %0d busy until %0d, granted entry %0d",
                     seen_cycle, port, seen_budget[port], seen_awaiting[q], seen_busy_until[q], seen_grant[port]);
    for (int e = 0; e < N; e++) begin
      model_entry_t item = seen_entry[q][e];
      if (item.state == FREE || item.port != port[0]) begin
        continue;
      end
      text = {text, $sformatf("\n    entry %0d age %0d state %0d payload %h sources %b tags %h %h %h ready %b latency %0d unpipelined %0d",
                              e, item.age, item.state, item.uop.payload, item.uop.source_valid,
                              item.uop.source_tag[0], item.uop.source_tag[1], item.uop.source_tag[2],
                              item.uop.source_ready, uop_latency(item.uop), uop_unpipelined(item.uop))};
    end
    text = {text, $sformatf("\n    wakeups %b tags %h %h %h %h %h %h kill %0d tag %h", seen_wake_valid,
                            seen_wake_tag[0], seen_wake_tag[1], seen_wake_tag[2], seen_wake_tag[3],
                            seen_wake_tag[4], seen_wake_tag[5], seen_kill_valid, seen_kill_tag)};
    return text;
  endfunction
endclass


module dorris_iq_tb;
  localparam int N = dorris_iq_pkg::ENTRIES;
  localparam int MAX_UOPS = 65536;
  localparam int DECOY_BASE = 1 << 21;
  localparam int PERMANENT_TAGS = 32;
  localparam int RECENT_TAGS = 16;
  localparam int HISTORY = 4;
  localparam int MODEL_LINES = 4000;
  localparam int LOGGED_CYCLES = 20000;

  localparam int UOP_CREATED = 0;
  localparam int UOP_TAKEN = 1;
  localparam int UOP_DONE = 2;
  localparam int UOP_DISCARDED = 3;

  localparam int TAG_FREE = 0;
  localparam int TAG_PENDING = 1;
  localparam int TAG_WOKEN = 2;
  localparam int TAG_FINAL = 3;
  localparam int TAG_PERMANENT = 4;

  localparam int GENERATE_NONE = 0;
  localparam int GENERATE_BALANCED = 1;
  localparam int GENERATE_RANDOM = 2;

  localparam int LANES_FREE = 0;
  localparam int LANES_THREE = 1;
  localparam int LANES_ALTERNATING = 2;
  localparam int LANES_SPACED = 3;
  localparam int LANES_BLOCKS = 4;

  localparam bit [11:0] OP_MUL = 12'h080;
  localparam bit [11:0] OP_MULH = 12'h180;
  localparam bit [11:0] OP_MADD = 12'h1C0;
  localparam bit [11:0] OP_DIV = 12'h480;
  localparam bit [11:0] OP_FCVT_F_I = 12'h840;
  localparam bit [11:0] OP_FMIN = 12'h881;
  localparam bit [11:0] OP_FCVT_I_F = 12'h842;
  localparam bit [11:0] OP_FADD = 12'h980;
  localparam bit [11:0] OP_FMUL = 12'hA80;
  localparam bit [11:0] OP_FMADD = 12'hBC0;
  localparam bit [11:0] OP_FNMSUB = 12'hBC1;
  localparam bit [11:0] OP_FMV_F_X = 12'h800;
  localparam bit [11:0] OP_FDIV = 12'hC80;
  localparam bit [11:0] OP_FSQRT = 12'hC41;

  // opcode bits 23:12 of each class, in table order
  localparam bit [11:0] INT_OPCODES [9] = '{12'h080, 12'h081, 12'h082, 12'h180, 12'h1C0,
                                           12'h480, 12'h481, 12'h482, 12'h483};
  localparam bit [11:0] FP_OPCODES [11] = '{12'h840, 12'h881, 12'h842, 12'h980, 12'h981, 12'hA80,
                                           12'hBC0, 12'hBC1, 12'h800, 12'hC80, 12'hC41};

  typedef struct packed {
    logic [3:0] valid;
    logic [3:0][31:0] id;
  } group_t;

  typedef struct packed {
    logic [31:0] tag;
    logic [31:0] due;
    logic forced_kill;
    logic never_kill;
  } wake_request_t;

  // PORTS
  logic clk;
  logic rst_n;
  logic [3:0] disp_valid;
  logic [307:0] disp_uop;
  logic disp_ready;
  logic [7:0] iss_valid;
  logic [367:0] iss_payload;
  logic [119:0] iss_lane;
  logic [15:0] rfr_valid;
  logic [127:0] rfr_tag;
  logic [15:0] rfg_avail;
  logic [5:0] wk_valid;
  logic [47:0] wk_tag;
  logic [3:0] dvn_valid;
  logic [23:0] dvn_cycles;
  logic kill_valid;
  logic [7:0] kill_tag;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dorris_iq dut (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .disp_ready(disp_ready),
    .iss_valid(iss_valid),
    .iss_payload(iss_payload),
    .iss_lane(iss_lane),
    .rfr_valid(rfr_valid),
    .rfr_tag(rfr_tag),
    .rfg_avail(rfg_avail),
    .wk_valid(wk_valid),
    .wk_tag(wk_tag),
    .dvn_valid(dvn_valid),
    .dvn_cycles(dvn_cycles),
    .kill_valid(kill_valid),
    .kill_tag(kill_tag),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string part;  // one part of test=throttle, or all
  int seed;
  real period_ns;
  int max_cycles;
  dorris_iq_random random;
  dorris_iq_model model;

  // CYCLE STATE
  int now;
  int errors;
  int first_error_cycle;
  bit finished;

  // SAMPLED OUTPUTS
  bit seen_disp_ready;
  bit [7:0] seen_iss_valid;
  bit [367:0] seen_iss_payload;
  bit [119:0] seen_iss_lane;
  bit [15:0] seen_rfr_valid;
  bit [127:0] seen_rfr_tag;

  // RESETS
  int reset_start;
  int reset_length;
  int reset_request;
  int resets_done;

  // MICRO-OPS
  bit [45:0] uop_payload [MAX_UOPS];
  bit uop_config [MAX_UOPS];
  int uop_sources [MAX_UOPS];
  bit [7:0] uop_tag [MAX_UOPS][3];
  int uop_state [MAX_UOPS];
  int uop_taken_cycle [MAX_UOPS];
  int uop_issue_cycle [MAX_UOPS];
  int uop_issues [MAX_UOPS];
  int uop_last_issue [MAX_UOPS];
  int uop_port [MAX_UOPS];
  int uop_count;
  int outstanding;
  int decoy_count;

  // RENAME
  group_t group_queue [$];
  int tag_state [256];
  int tag_readers [256];
  bit rename_ready [256];
  bit tag_always_ready [256];
  int tag_woken_at [256];
  int tag_wake [256][HISTORY];
  int tag_kill [256][HISTORY];
  int tag_history [256];
  int tag_producer [256];  // micro-op, or -1 for a tag woken from outside
  int tag_rewake_at [256];  // cycle of the wakeup after a kill, or -1 for a random delay
  int recent [$];
  int tag_cursor;
  bit balanced_phase;
  bit head_presented;
  bit [11:0] head_ready_bits;
  int held_wake_updates;
  int held_kill_updates;

  // RENAME SETTINGS
  int generate_mode;
  int slots_min;
  int slots_max;
  int fp_rate;
  int dependency_rate;
  int dest_rate;
  int external_rate;
  int external_delay_min;
  int external_delay_max;
  int config_rate;
  int decoy_rate;
  int int_weight [9];
  int fp_weight [11];
  int unpipelined_cap;
  int unpipelined_waiting [2];
  int unlisted_rate;

  // EXECUTION SIDE
  wake_request_t wake_queue [$];
  bit kill_plan_valid [8];
  int kill_plan_cycle [8];
  bit [7:0] kill_plan_tag [8];
  bit divider_awaiting [4];
  int divider_busy_until [4];
  bit divider_notice_due [4];
  int divider_notice_cycle [4];
  int divider_notice_cycles [4];
  int divider_uop [4];
  int writeback_cycle [8][256];
  int writeback_collisions;
  bit [15:0] offer_history [8];
  int offer_history_cycle [8];
  int release_cycle [$];
  int release_uop [$];
  int notice_history_cycle [4][4];
  int notice_history_cycles [4][4];

  // EXECUTION SETTINGS
  int kill_rate;
  int rewake_min;
  int rewake_max;
  int offer_rate;
  bit [15:0] offer_lanes;  // lanes that may be offered at all
  int wake_width;
  int notice_delay;
  int notice_extra;
  int notice_min;
  int notice_max;
  int lane_plan;       // offers of a lane scenario, or LANES_FREE
  int lane_plan_base;  // first cycle of the scenario's reset

  // FIGURES AND SCENARIO COUNTS
  int peak_ipc;
  int longest_latency;
  int window_start;
  int window_end;
  int window_uops;
  int window_gaps;
  int drops_at_kill;
  int drops_after_kill;
  int early_notice_neighbours;
  int late_divide_writebacks;
  int notices_after_reset;
  int short_reset_cycles;
  int short_reset_offers;
  int issues_in_reset;
  int discarded_uops;
  int policy_checked;
  int limit_checked;
  int issues_seen;
  int kills_sent;
  int notices_sent;
  int taken_uops;

  // HANDSHAKE OF EVERY CYCLE
  bit ready_log [LOGGED_CYCLES];
  bit offered_log [LOGGED_CYCLES];
  bit taken_log [LOGGED_CYCLES];

  // ISSUES OF THE LAST CYCLES
  int issue_log_cycle [$];
  int issue_log_port [$];
  int issue_log_uop [$];

  // STEERING POLICY TIMELINE
  int policy_from [$];
  int policy_value [$];
  int limit_value [$];  // four 8-bit limits, queue 0 lowest

  // MODEL RUN
  bit [419:0] stimulus [MODEL_LINES];
  bit [643:0] expected [MODEL_LINES];
  int model_mismatches;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors == 1) begin
      first_error_cycle = now;
    end
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", now, text);
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", now, text);
  endfunction

  // SETUP
  task automatic setup();
    test_name = "workload";
    part = "all";
    seed = 1;
    period_ns = 1.25;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random = new(seed * 7919 + test_name.len());
    model = new();
    now = -1;
    errors = 0;
    first_error_cycle = 0;
    finished = 0;
    max_cycles = 20000;
    reset_start = 0;
    reset_length = 6;
    reset_request = 0;
    resets_done = 0;
    uop_count = 0;
    outstanding = 0;
    unpipelined_waiting[0] = 0;
    unpipelined_waiting[1] = 0;
    decoy_count = 0;
    tag_cursor = 0;
    balanced_phase = 0;
    head_presented = 0;
    head_ready_bits = 0;
    held_wake_updates = 0;
    held_kill_updates = 0;
    for (int tag = 0; tag < 256; tag++) begin
      tag_state[tag] = (tag < PERMANENT_TAGS) ? TAG_PERMANENT : TAG_FREE;
      tag_readers[tag] = 0;
      rename_ready[tag] = 1;
      tag_always_ready[tag] = 1;
      tag_woken_at[tag] = -1000;
      tag_history[tag] = 0;
      tag_producer[tag] = -1;
      tag_rewake_at[tag] = -1;
      for (int h = 0; h < HISTORY; h++) begin
        tag_wake[tag][h] = -1000;
        tag_kill[tag][h] = -1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      kill_plan_valid[i] = 0;
      kill_plan_cycle[i] = -1;
      kill_plan_tag[i] = 0;
      offer_history[i] = 0;
      offer_history_cycle[i] = -1;
      for (int j = 0; j < 256; j++) begin
        writeback_cycle[i][j] = -1;
      end
    end
    for (int q = 0; q < 4; q++) begin
      divider_awaiting[q] = 0;
      divider_busy_until[q] = 0;
      divider_notice_due[q] = 0;
      divider_notice_cycle[q] = 0;
      divider_notice_cycles[q] = 0;
      divider_uop[q] = -1;
      for (int i = 0; i < 4; i++) begin
        notice_history_cycle[q][i] = -100;
        notice_history_cycles[q][i] = 0;
      end
    end
    writeback_collisions = 0;
    peak_ipc = 0;
    longest_latency = 0;
    window_start = 0;
    window_end = 0;
    window_uops = 0;
    window_gaps = 0;
    drops_at_kill = 0;
    drops_after_kill = 0;
    early_notice_neighbours = 0;
    late_divide_writebacks = 0;
    notices_after_reset = 0;
    short_reset_cycles = 0;
    short_reset_offers = 0;
    issues_in_reset = 0;
    discarded_uops = 0;
    policy_checked = 0;
    limit_checked = 0;
    issues_seen = 0;
    kills_sent = 0;
    notices_sent = 0;
    taken_uops = 0;
    model_mismatches = 0;
    lane_plan = LANES_FREE;
    lane_plan_base = 0;
    policy_from.push_back(0);
    policy_value.push_back(0);
    limit_value.push_back(packed_limits(N, N, N, N));
    default_settings();
  endtask

  function automatic void default_settings();
    generate_mode = GENERATE_NONE;
    slots_min = 1;
    slots_max = 4;
    fp_rate = 500;
    dependency_rate = 300;
    dest_rate = 950;
    external_rate = 100;
    external_delay_min = 2;
    external_delay_max = 20;
    config_rate = 0;
    decoy_rate = 0;
    unpipelined_cap = 3;
    unlisted_rate = 0;
    for (int i = 0; i < 9; i++) begin
      int_weight[i] = (i < 5) ? 10 : 0;
    end
    for (int i = 0; i < 11; i++) begin
      fp_weight[i] = (i < 9) ? 10 : 0;
    end
    int_weight[4] = 3;
    fp_weight[6] = 3;
    fp_weight[7] = 3;
    kill_rate = 0;
    rewake_min = 1;
    rewake_max = 8;
    offer_rate = 1000;
    offer_lanes = '1;
    wake_width = 6;
    notice_delay = 2;
    notice_extra = 1;
    notice_min = 10;
    notice_max = 40;
  endfunction

  // CLOCK
  task automatic run_clock();
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // OPCODE DECODE
  function automatic bit payload_fp(bit [45:0] payload);
    return payload[45];
  endfunction

  function automatic bit payload_unpipelined(bit [45:0] payload);
    return payload[44];
  endfunction

  function automatic int payload_latency(bit [45:0] payload);
    return int'(payload[43:42]) + 3;
  endfunction

  function automatic int payload_id(bit [45:0] payload);
    return int'({payload[33:22], payload[12:3]});
  endfunction

  function automatic int class_of_port(int port);
    return (port / 2 >= 2) ? 1 : 0;
  endfunction

  // TAGS
  function automatic int free_tags();
    int result = 0;
    for (int tag = PERMANENT_TAGS; tag < 256; tag++) begin
      if (tag_state[tag] == TAG_FREE) begin
        result++;
      end
    end
    return result;
  endfunction

  function automatic int allocate_tag();
    int span = 256 - PERMANENT_TAGS;
    for (int i = 0; i < span; i++) begin
      int tag = PERMANENT_TAGS + (tag_cursor + i) % span;
      if (tag_state[tag] == TAG_FREE) begin
        tag_cursor = (tag - PERMANENT_TAGS + 1) % span;
        tag_state[tag] = TAG_PENDING;
        rename_ready[tag] = 0;
        tag_always_ready[tag] = 0;
        tag_history[tag] = 0;
        tag_woken_at[tag] = -1000;
        recent.push_back(tag);
        if (recent.size() > RECENT_TAGS) begin
          void'(recent.pop_front());
        end
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic bit tag_is_recent(int tag);
    foreach (recent[i]) begin
      if (recent[i] == tag) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int choose_source_tag();
    if (recent.size() > 0 && random.chance(dependency_rate)) begin
      return recent[random.range(0, recent.size() - 1)];
    end
    return random.range(0, PERMANENT_TAGS - 1);
  endfunction

  function automatic void record_wakeup(int tag, int cycle);
    if (tag_history[tag] == HISTORY) begin
      for (int h = 1; h < HISTORY; h++) begin
        tag_wake[tag][h - 1] = tag_wake[tag][h];
        tag_kill[tag][h - 1] = tag_kill[tag][h];
      end
      tag_history[tag]--;
    end
    tag_wake[tag][tag_history[tag]] = cycle;
    tag_kill[tag][tag_history[tag]] = -1;
    tag_history[tag]++;
  endfunction

  // an issue in cycle A needs a wakeup in A-2 or earlier whose kill, if any, came after A-2
  function automatic bit woken_in_time(int tag, int issue_cycle, output string reason);
    int best = -1;
    reason = "";
    if (tag_always_ready[tag]) begin
      return 1;
    end
    for (int h = 0; h < tag_history[tag]; h++) begin
      if (tag_wake[tag][h] <= issue_cycle - 2 && (best < 0 || tag_wake[tag][h] > tag_wake[tag][best])) begin
        best = h;
      end
    end
    if (best < 0) begin
      reason = $sformatf("tag %0d has no wakeup by cycle %0d", tag, issue_cycle - 2);
      return 0;
    end
    if (tag_kill[tag][best] >= 0 && tag_kill[tag][best] <= issue_cycle - 2) begin
      reason = $sformatf("tag %0d woken in %0d was killed in %0d", tag, tag_wake[tag][best], tag_kill[tag][best]);
      return 0;
    end
    return 1;
  endfunction

  function automatic int new_external(int delay, bit forced_kill);
    wake_request_t request;
    int tag = allocate_tag();
    if (tag < 0) begin
      return -1;
    end
    tag_producer[tag] = -1;
    request.tag = tag;
    request.due = now + delay;
    request.forced_kill = forced_kill;
    request.never_kill = 0;
    wake_queue.push_back(request);
    return tag;
  endfunction

  // an outside tag of the given low bit, so that neighbouring tags take turns in a test
  function automatic int new_external_of_parity(int delay, bit forced_kill, bit parity);
    int skipped [$];
    int tag = new_external(delay, forced_kill);
    while (tag >= 0 && tag[0] != parity) begin
      skipped.push_back(tag);
      tag = new_external(delay, forced_kill);
    end
    foreach (skipped[i]) begin
      for (int j = 0; j < wake_queue.size(); j++) begin
        if (wake_queue[j].tag == skipped[i]) begin
          wake_queue.delete(j);
          break;
        end
      end
      tag_state[skipped[i]] = TAG_FINAL;
      tag_always_ready[skipped[i]] = 1;
      rename_ready[skipped[i]] = 1;
    end
    return tag;
  endfunction

  function automatic void schedule_wakeup(int tag, int due, bit never_kill);
    wake_request_t request;
    request.tag = tag;
    request.due = due;
    request.forced_kill = 0;
    request.never_kill = never_kill;
    wake_queue.push_back(request);
  endfunction

  // MICRO-OPS
  function automatic int create_uop(bit [11:0] opcode_high, int source0, int source1, int source2, int dest);
    int id = uop_count;
    int sources = int'(opcode_high[7:6]);
    int given [3];
    int dest_tag = 0;
    bit dest_valid = 0;
    given[0] = source0;
    given[1] = source1;
    given[2] = source2;
    if (id >= MAX_UOPS) begin
      fail("micro-op table is full");
      return -1;
    end
    if (dest < 0) begin
      dest_valid = random.chance(dest_rate);
    end else begin
      dest_valid = dest != 0;
    end
    for (int k = 0; k < 3; k++) begin
      if (k < sources) begin
        uop_tag[id][k] = (given[k] >= 0) ? given[k][7:0] : choose_source_tag();
        tag_readers[uop_tag[id][k]]++;
      end else begin
        uop_tag[id][k] = 0;
      end
    end
    if (dest_valid) begin
      dest_tag = allocate_tag();
      if (dest_tag < 0) begin
        dest_valid = 0;
        dest_tag = 0;
      end else begin
        tag_producer[dest_tag] = id;
      end
    end
    uop_payload[id] = {opcode_high, id[21:10], dest_tag[7:0], dest_valid, id[9:0], 3'(random.range(0, 7))};
    uop_config[id] = 0;
    uop_sources[id] = sources;
    if (opcode_high[10]) begin
      unpipelined_waiting[opcode_high[11]]++;
    end
    uop_state[id] = UOP_CREATED;
    uop_taken_cycle[id] = -1;
    uop_issue_cycle[id] = -1;
    uop_issues[id] = 0;
    uop_last_issue[id] = -1;
    uop_port[id] = -1;
    uop_count++;
    return id;
  endfunction

  function automatic int create_config(int policy, int limit0, int limit1, int limit2, int limit3);
    int id = uop_count;
    bit [45:0] payload = 0;
    payload[1:0] = policy[1:0];
    payload[7:2] = limit0[5:0];
    payload[13:8] = limit1[5:0];
    payload[19:14] = limit2[5:0];
    payload[25:20] = limit3[5:0];
    uop_payload[id] = payload;
    uop_config[id] = 1;
    uop_sources[id] = 0;
    uop_state[id] = UOP_CREATED;
    uop_taken_cycle[id] = -1;
    uop_issue_cycle[id] = -1;
    uop_issues[id] = 0;
    uop_last_issue[id] = -1;
    uop_port[id] = -1;
    uop_count++;
    return id;
  endfunction

  function automatic int create_throttle(int throttle, int policy);
    int id = create_config(policy, N, N, N, N);
    uop_payload[id][27:26] = throttle[1:0];
    return id;
  endfunction

  // unpipelined micro-ops are held back while a class already has enough of them waiting
  function automatic bit [11:0] choose_opcode(int fp);
    int weight [11];
    bit [11:0] opcodes [11];
    int total = 0;
    int pick;
    bit crowded = unpipelined_waiting[fp] >= unpipelined_cap;
    // encodings that no listed operation uses: integer latencies 5 and 6, and unpipelined
    // operations with the ignored latency bits set
    if (unlisted_rate > 0 && random.chance(unlisted_rate)) begin
      bit [11:0] unlisted [3] = '{12'h280, 12'h380, 12'h780};
      int pick_unlisted = random.range(0, crowded ? 1 : 2);
      if (fp) begin
        return crowded ? 12'hA80 : 12'hF80;
      end
      return unlisted[pick_unlisted];
    end
    for (int i = 0; i < 11; i++) begin
      if (fp) begin
        weight[i] = fp_weight[i];
        opcodes[i] = FP_OPCODES[i];
      end else begin
        weight[i] = (i < 9) ? int_weight[i] : 0;
        opcodes[i] = (i < 9) ? INT_OPCODES[i] : 12'h080;
      end
      if (crowded && opcodes[i][10]) begin
        weight[i] = 0;
      end
      total += weight[i];
    end
    if (total == 0) begin
      return fp ? OP_FCVT_F_I : OP_MUL;
    end
    pick = random.range(0, total - 1);
    for (int i = 0; i < 11; i++) begin
      if (pick < weight[i]) begin
        return opcodes[i];
      end
      pick -= weight[i];
    end
    return opcodes[0];
  endfunction

  function automatic int random_limit();
    int choices [12] = '{0, 1, 2, 3, 4, 6, 8, 12, N, N + 1, 40, 63};
    return choices[random.range(0, 11)];
  endfunction

  function automatic void push_group(int id0, int id1, int id2, int id3);
    group_t group;
    int ids [4];
    ids[0] = id0;
    ids[1] = id1;
    ids[2] = id2;
    ids[3] = id3;
    group.valid = 0;
    for (int s = 0; s < 4; s++) begin
      group.id[s] = 0;
      if (ids[s] >= 0) begin
        group.valid[s] = 1;
        group.id[s] = ids[s];
      end
    end
    group_queue.push_back(group);
  endfunction

  // automatic groups of the balanced mix or of random traffic
  function automatic void generate_group();
    int classes [4];
    bit used [4];
    int ids [4];
    int count;
    if (free_tags() < 8) begin
      return;
    end
    for (int s = 0; s < 4; s++) begin
      classes[s] = 0;
      used[s] = 0;
      ids[s] = -1;
    end
    if (random.chance(external_rate)) begin
      void'(new_external(random.range(external_delay_min, external_delay_max), 0));
    end
    if (generate_mode == GENERATE_BALANCED) begin
      int fp_slot = random.range(0, 3);
      for (int s = 0; s < 4; s++) begin
        used[s] = 1;
        classes[s] = balanced_phase ? (s != fp_slot) : (s == fp_slot);
      end
      balanced_phase = !balanced_phase;
    end else begin
      count = random.range(slots_min, slots_max);
      for (int i = 0; i < count; i++) begin
        int s = random.range(0, 3);
        while (used[s]) begin
          s = (s + 1) % 4;
        end
        used[s] = 1;
        classes[s] = random.chance(fp_rate);
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (used[s]) begin
        ids[s] = create_uop(choose_opcode(classes[s]), -1, -1, -1, -1);
      end
    end
    if (random.chance(config_rate)) begin
      int s = random.range(0, 3);
      while (used[s] && s < 3) begin
        s++;
      end
      if (!used[s]) begin
        ids[s] = create_config(random.range(0, 3), random_limit(), random_limit(), random_limit(), random_limit());
      end
    end
    push_group(ids[0], ids[1], ids[2], ids[3]);
  endfunction

  // SLOT ENCODING
  function automatic bit [76:0] encode_slot(int id);
    bit [76:0] slot;
    slot = 77'({random.next(), random.next(), random.next()});
    if (uop_config[id]) begin
      slot[76] = 1;
      slot[45:0] = uop_payload[id];
      return slot;
    end
    slot[76] = 0;
    slot[45:0] = uop_payload[id];
    for (int k = 0; k < 3; k++) begin
      if (k < uop_sources[id]) begin
        slot[46 + 10*k +: 10] = {1'b1, uop_tag[id][k], rename_ready[uop_tag[id][k]]};
      end else begin
        slot[46 + 10*k + 9] = 0;
      end
    end
    return slot;
  endfunction

  function automatic bit [76:0] encode_decoy();
    bit [76:0] slot;
    bit [11:0] opcode_high = choose_opcode(random.range(0, 1));
    int id = DECOY_BASE + decoy_count;
    decoy_count++;
    slot = 77'({random.next(), random.next(), random.next()});
    slot[76] = 0;
    slot[45:0] = {opcode_high, id[21:10], 8'(random.next()), 1'b1, id[9:0], 3'd0};
    for (int k = 0; k < 3; k++) begin
      slot[46 + 10*k +: 10] = {k < int'(opcode_high[7:6]), 8'(random.range(0, PERMANENT_TAGS - 1)), 1'b1};
    end
    return slot;
  endfunction

  // STEERING POLICY TIMELINE
  function automatic int policy_at(int cycle);
    int result = 0;
    for (int i = 0; i < policy_from.size(); i++) begin
      if (policy_from[i] <= cycle) begin
        result = i;
      end
    end
    return result;
  endfunction

  function automatic int packed_limits(int limit0, int limit1, int limit2, int limit3);
    return (limit3 << 24) | (limit2 << 16) | (limit1 << 8) | limit0;
  endfunction

  function automatic int limit_of(int index, int queue);
    return (limit_value[index] >> (8*queue)) & 255;
  endfunction

  function automatic void record_policy(int from, int policy, bit [45:0] payload);
    int limits [4];
    for (int q = 0; q < 4; q++) begin
      limits[q] = dorris_iq_model::clamp_limit(int'(payload[2 + 6*q +: 6]));
    end
    policy_from.push_back(from);
    policy_value.push_back(policy);
    limit_value.push_back(packed_limits(limits[0], limits[1], limits[2], limits[3]));
  endfunction

  // ISSUE CHECKS
  function automatic bit killed_in(int cycle, bit [7:0] tag);
    int i = ((cycle % 8) + 8) % 8;
    return kill_plan_valid[i] && kill_plan_cycle[i] == cycle && kill_plan_tag[i] == tag;
  endfunction

  function automatic void record_writeback(int port, int cycle, int id);
    int i = cycle % 256;
    if (writeback_cycle[port][i] == cycle) begin
      writeback_collisions++;
      fail($sformatf("writeback collision on port %0d in cycle %0d (micro-op %0d)", port, cycle, id));
    end
    writeback_cycle[port][i] = cycle;
  endfunction

  function automatic void check_policy(int id, int port, int issue_cycle);
    int first = policy_at(uop_taken_cycle[id] + 1);
    int last = policy_at(issue_cycle - 4);
    int fp = payload_fp(uop_payload[id]);
    int queue = port / 2;
    if (first != last) begin
      return;
    end
    if (policy_value[first] == 2) begin
      policy_checked++;
      if (queue != 2*fp) begin
        fail($sformatf("micro-op %0d came from queue %0d under the first-queue-only policy", id, queue));
      end
    end
    if (policy_value[first] == 3) begin
      policy_checked++;
      if (queue != 2*fp + 1) begin
        fail($sformatf("micro-op %0d came from queue %0d under the second-queue-only policy", id, queue));
      end
    end
  endfunction

  // micro-ops taken under a limit hold an entry in the two cycles around their issue at least
  function automatic void check_limits();
    for (int q = 0; q < 4; q++) begin
      int index = policy_at(now - 1);
      int from = policy_from[index];
      int resident = 0;
      int seen [$];
      if (from > now - 20 || from < reset_start + reset_length + 2) begin
        continue;
      end
      for (int c = now - 2; c <= now; c++) begin
        foreach (issue_log_cycle[i]) begin
          if (issue_log_cycle[i] == c && issue_log_port[i] / 2 == q && uop_taken_cycle[issue_log_uop[i]] > from) begin
            bit known = 0;
            foreach (seen[j]) begin
              if (seen[j] == issue_log_uop[i]) begin
                known = 1;
              end
            end
            if (!known) begin
              seen.push_back(issue_log_uop[i]);
            end
          end
        end
      end
      resident = seen.size();
      limit_checked++;
      if (resident > limit_of(index, q)) begin
        fail($sformatf("queue %0d held %0d micro-ops around cycle %0d under a limit of %0d", q, resident, now - 1, limit_of(index, q)));
      end
    end
  endfunction

  function automatic void process_issues();
    bit [15:0] lanes_used = 0;
    int offered_index = ((now - 3) % 8 + 8) % 8;
    bit [15:0] offered = (now >= 3 && offer_history_cycle[offered_index] == now - 3) ? offer_history[offered_index] : 16'h0;
    int issued = 0;

    while (issue_log_cycle.size() > 0 && issue_log_cycle[0] < now - 8) begin
      void'(issue_log_cycle.pop_front());
      void'(issue_log_port.pop_front());
      void'(issue_log_uop.pop_front());
    end

    for (int p = 0; p < 8; p++) begin
      bit [45:0] payload;
      int id;
      bit dropped = 0;
      int q = p / 2;
      if (!seen_iss_valid[p]) begin
        if (seen_iss_lane[15*p +: 15] != 0) begin
          fail($sformatf("iss_lane of idle port %0d is %h", p, seen_iss_lane[15*p +: 15]));
        end
        continue;
      end
      issued++;
      issues_seen++;
      payload = seen_iss_payload[46*p +: 46];
      id = payload_id(payload);
      if (id >= uop_count || uop_config[id] || uop_payload[id] != payload) begin
        fail($sformatf("port %0d issued payload %h, which rename never dispatched", p, payload));
        continue;
      end
      if (now < reset_start + 2 && resets_done > 0) begin
        issues_in_reset++;
      end
      case (uop_state[id])
        UOP_CREATED: fail($sformatf("port %0d issued micro-op %0d, which was never taken", p, id));
        UOP_DONE: fail($sformatf("port %0d issued micro-op %0d again (first issue in cycle %0d)", p, id, uop_issue_cycle[id]));
        UOP_DISCARDED: fail($sformatf("port %0d issued micro-op %0d, which reset discarded", p, id));
        default: ;
      endcase
      if (uop_state[id] != UOP_TAKEN) begin
        continue;
      end
      issue_log_cycle.push_back(now);
      issue_log_port.push_back(p);
      issue_log_uop.push_back(id);
      uop_issues[id]++;
      uop_last_issue[id] = now;
      if (uop_issue_cycle[id] < 0) begin
        uop_issue_cycle[id] = now;
      end
      uop_port[id] = p;

      // port and timing
      if (class_of_port(p) != payload_fp(payload)) begin
        fail($sformatf("micro-op %0d of class %0d issued on port %0d", id, payload_fp(payload), p));
      end
      if (payload_unpipelined(payload) && p % 2 == 0) begin
        fail($sformatf("unpipelined micro-op %0d issued on port %0d", id, p));
      end
      if (now < uop_taken_cycle[id] + 5) begin
        fail($sformatf("micro-op %0d taken in %0d issued in %0d", id, uop_taken_cycle[id], now));
      end
      for (int k = 0; k < uop_sources[id]; k++) begin
        string reason;
        if (!woken_in_time(uop_tag[id][k], now, reason)) begin
          fail($sformatf("micro-op %0d issued on port %0d before its source %0d was ready: %s", id, p, k, reason));
        end
      end
      check_policy(id, p, now);

      // lanes
      for (int k = 0; k < 3; k++) begin
        bit [4:0] field = seen_iss_lane[15*p + 5*k +: 5];
        if (k < uop_sources[id]) begin
          int lane = field[3:0];
          if (!field[4]) begin
            fail($sformatf("port %0d source %0d has no lane", p, k));
            continue;
          end
          if (lanes_used[lane]) begin
            fail($sformatf("lane %0d carries two sources", lane));
          end
          lanes_used[lane] = 1;
          if (!offered[lane]) begin
            fail($sformatf("port %0d source %0d uses lane %0d, not offered in cycle %0d", p, k, lane, now - 3));
          end
          if (!seen_rfr_valid[lane] || seen_rfr_tag[8*lane +: 8] != uop_tag[id][k]) begin
            fail($sformatf("lane %0d request %0d/%h, port %0d source %0d reads tag %h", lane, seen_rfr_valid[lane],
                           seen_rfr_tag[8*lane +: 8], p, k, uop_tag[id][k]));
          end
        end else if (field != 0) begin
          fail($sformatf("port %0d source %0d is not a register source but iss_lane shows %h", p, k, field));
        end
      end

      // execution units
      for (int k = 0; k < uop_sources[id]; k++) begin
        if (killed_in(now - 1, uop_tag[id][k])) begin
          dropped = 1;
          drops_after_kill++;
        end else if (killed_in(now, uop_tag[id][k])) begin
          dropped = 1;
          drops_at_kill++;
        end
      end
      if (payload_unpipelined(payload)) begin
        if (divider_awaiting[q] || now < divider_busy_until[q]) begin
          fail($sformatf("micro-op %0d issued to unit %0d, which is busy until %0d (awaiting a notice: %0d)", id, q,
                         divider_busy_until[q], divider_awaiting[q]));
        end
      end
      if (dropped) begin
        continue;
      end
      uop_state[id] = UOP_DONE;
      outstanding--;
      if (payload_unpipelined(payload)) begin
        unpipelined_waiting[payload_fp(payload)]--;
      end
      release_cycle.push_back(now + 2);
      release_uop.push_back(id);
      if (payload_unpipelined(payload)) begin
        int notice = now + notice_delay + random.range(0, notice_extra);
        int longest = now + 64 - notice;
        divider_awaiting[q] = 1;
        divider_notice_due[q] = 1;
        divider_notice_cycle[q] = notice;
        divider_notice_cycles[q] = random.range(notice_min, notice_max < longest ? notice_max : longest);
        divider_uop[q] = id;
      end else begin
        int writeback = now + payload_latency(payload);
        record_writeback(p, writeback, id);
        if (payload[13]) begin
          schedule_wakeup(payload[21:14], writeback - 2, 0);
        end
        for (int i = 0; i < 4; i++) begin
          int notice = notice_history_cycle[q][i];
          if (p % 2 == 1 && notice_history_cycles[q][i] == 10 && (now == notice + 1 || now == notice + 2) &&
              payload_latency(payload) >= 5) begin
            early_notice_neighbours++;
          end
        end
      end
    end

    for (int lane = 0; lane < 16; lane++) begin
      if (seen_rfr_valid[lane] && !lanes_used[lane]) begin
        fail($sformatf("lane %0d requests tag %h for no issued source", lane, seen_rfr_tag[8*lane +: 8]));
      end
      if (!seen_rfr_valid[lane] && seen_rfr_tag[8*lane +: 8] != 0) begin
        fail($sformatf("idle lane %0d shows tag %h", lane, seen_rfr_tag[8*lane +: 8]));
      end
    end
    if (issued > peak_ipc) begin
      peak_ipc = issued;
    end
  endfunction

  // COMPARISON WITH THE CYCLE MODEL
  function automatic void compare_with_model();
    bit mismatch = 0;
    if (seen_disp_ready != model.disp_ready) begin
      fail($sformatf("disp_ready is %0d, expected %0d", seen_disp_ready, model.disp_ready));
      mismatch = 1;
    end
    for (int p = 0; p < 8; p++) begin
      bit port_mismatch = 0;
      if (seen_iss_valid[p] != model.iss_valid[p]) begin
        fail($sformatf("iss_valid[%0d] is %0d, expected %0d (payload %h, expected %h)", p, seen_iss_valid[p],
                       model.iss_valid[p], seen_iss_payload[46*p +: 46], model.iss_payload[46*p +: 46]));
        port_mismatch = 1;
      end else if (model.iss_valid[p] && seen_iss_payload[46*p +: 46] != model.iss_payload[46*p +: 46]) begin
        fail($sformatf("iss_payload of port %0d is %h, expected %h", p, seen_iss_payload[46*p +: 46],
                       model.iss_payload[46*p +: 46]));
        port_mismatch = 1;
      end
      if (seen_iss_lane[15*p +: 15] != model.iss_lane[15*p +: 15]) begin
        fail($sformatf("iss_lane of port %0d is %h, expected %h", p, seen_iss_lane[15*p +: 15], model.iss_lane[15*p +: 15]));
        port_mismatch = 1;
      end
      if (port_mismatch && errors <= 30) begin
        $display("  %s", model.describe_port(p));
      end
      mismatch |= port_mismatch;
    end
    if (seen_rfr_valid != model.rfr_valid) begin
      fail($sformatf("rfr_valid is %h, expected %h", seen_rfr_valid, model.rfr_valid));
      mismatch = 1;
    end
    if (seen_rfr_tag != model.rfr_tag) begin
      fail($sformatf("rfr_tag is %h, expected %h", seen_rfr_tag, model.rfr_tag));
      mismatch = 1;
    end
    if (model.fault_count > 0 && errors == 0) begin
      fail($sformatf("the cycle model stopped: %s", model.fault_text));
    end
  endfunction

  // RESET RULES
  function automatic void check_reset_rules();
    int k = reset_length;
    int start = reset_start;
    if (now >= start + 2 && now <= start + k + 1) begin
      if (seen_disp_ready || seen_iss_valid != 0 || seen_iss_lane != 0 || seen_rfr_valid != 0 || seen_rfr_tag != 0) begin
        fail($sformatf("reset from cycle %0d (%0d cycles): outputs not cleared (disp_ready %0d iss_valid %h rfr_valid %h)",
                       start, k, seen_disp_ready, seen_iss_valid, seen_rfr_valid));
      end
    end
    if (now == start + k + 2 && seen_disp_ready) begin
      fail($sformatf("disp_ready high in cycle k+2 of the reset from cycle %0d", start));
    end
    if (now == start + k + 3 && !seen_disp_ready) begin
      fail($sformatf("disp_ready low in cycle k+3 of the reset from cycle %0d", start));
    end
    if (now >= start + k + 2 && now < start + k + 8 && seen_iss_valid != 0) begin
      fail($sformatf("issue in cycle %0d, before k+8 of the reset from cycle %0d", now, start));
    end
  endfunction

  // micro-ops not issued by cycle 1 of a reset are gone, and their destinations read as ready again
  function automatic void discard_in_flight();
    for (int id = 0; id < uop_count; id++) begin
      if (uop_state[id] != UOP_TAKEN) begin
        continue;
      end
      uop_state[id] = UOP_DISCARDED;
      outstanding--;
      discarded_uops++;
      if (payload_unpipelined(uop_payload[id])) begin
        unpipelined_waiting[payload_fp(uop_payload[id])]--;
      end
      for (int k = 0; k < uop_sources[id]; k++) begin
        tag_readers[uop_tag[id][k]]--;
      end
      if (uop_payload[id][13]) begin
        int tag = uop_payload[id][21:14];
        tag_state[tag] = TAG_FINAL;
        tag_always_ready[tag] = 1;
        rename_ready[tag] = 1;
        tag_history[tag] = 0;
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (divider_uop[q] >= 0 && uop_state[divider_uop[q]] == UOP_DISCARDED) begin
        divider_awaiting[q] = 0;
        divider_notice_due[q] = 0;
      end
    end
  endfunction

  // INPUTS OF ONE CYCLE
  bit drive_rst_n;
  bit [3:0] drive_valid;
  bit [307:0] drive_uop;
  bit [15:0] drive_avail;
  bit [5:0] drive_wake_valid;
  bit [47:0] drive_wake_tag;
  bit [3:0] drive_notice_valid;
  bit [23:0] drive_notice_cycles;
  bit drive_kill_valid;
  bit [7:0] drive_kill_tag;
  bit presenting_group;

  function automatic void collect_execution_inputs();
    int order [$];
    int sent = 0;
    int cancellable = 0;
    wake_request_t keep [$];
    int kill_index = now % 8;

    // kill planned two cycles ago
    drive_kill_valid = kill_plan_valid[kill_index] && kill_plan_cycle[kill_index] == now;
    drive_kill_tag = drive_kill_valid ? kill_plan_tag[kill_index] : 8'(random.next());

    // wakeups due, oldest first
    drive_wake_valid = 0;
    drive_wake_tag = 48'({random.next(), random.next()});
    for (int i = 0; i < wake_queue.size(); i++) begin
      if (wake_queue[i].due <= now) begin
        int position = order.size();
        while (position > 0 && wake_queue[order[position - 1]].due > wake_queue[i].due) begin
          position--;
        end
        order.insert(position, i);
      end
    end
    for (int i = 0; i < wake_queue.size(); i++) begin
      bit chosen = 0;
      foreach (order[j]) begin
        if (order[j] == i && j < wake_width) begin
          chosen = 1;
        end
      end
      if (chosen && wake_queue[i].forced_kill && cancellable > 0) begin
        chosen = 0;
      end
      if (!chosen) begin
        keep.push_back(wake_queue[i]);
        continue;
      end
      begin
        int tag = wake_queue[i].tag;
        bit kill_it = 0;
        if (wake_queue[i].forced_kill) begin
          kill_it = 1;
        end else if (!wake_queue[i].never_kill && cancellable == 0 && kill_rate > 0 && random.chance(kill_rate)) begin
          kill_it = 1;
        end
        drive_wake_valid[sent] = 1;
        drive_wake_tag[8*sent +: 8] = tag[7:0];
        sent++;
        record_wakeup(tag, now);
        tag_woken_at[tag] = now;
        if (tag_state[tag] != TAG_PERMANENT) begin
          tag_state[tag] = TAG_WOKEN;
        end
        if (kill_it) begin
          int index = (now + 2) % 8;
          cancellable++;
          kills_sent++;
          kill_plan_valid[index] = 1;
          kill_plan_cycle[index] = now + 2;
          kill_plan_tag[index] = tag[7:0];
        end
      end
    end
    wake_queue = keep;
    if (cancellable > 1) begin
      fail("the execution side sent two cancellable wakeups in one cycle");
    end

    // divider notices
    drive_notice_valid = 0;
    drive_notice_cycles = 24'(random.next());
    for (int q = 0; q < 4; q++) begin
      if (divider_notice_due[q] && divider_notice_cycle[q] == now) begin
        int cycles_left = divider_notice_cycles[q];
        int id = divider_uop[q];
        drive_notice_valid[q] = 1;
        drive_notice_cycles[6*q +: 6] = cycles_left[5:0];
        notices_sent++;
        divider_notice_due[q] = 0;
        divider_awaiting[q] = 0;
        divider_busy_until[q] = now + cycles_left;
        for (int i = 3; i > 0; i--) begin
          notice_history_cycle[q][i] = notice_history_cycle[q][i - 1];
          notice_history_cycles[q][i] = notice_history_cycles[q][i - 1];
        end
        notice_history_cycle[q][0] = now;
        notice_history_cycles[q][0] = cycles_left;
        record_writeback(2*q + 1, now + cycles_left, id);
        if (resets_done > 0 && uop_issue_cycle[id] < reset_start + 2 && now >= reset_start + reset_length + 1) begin
          notices_after_reset++;
        end
        if (uop_payload[id][13]) begin
          schedule_wakeup(uop_payload[id][21:14], now + cycles_left - 2, 0);
        end
      end
    end

    // read-lane offers
    drive_avail = 0;
    for (int lane = 0; lane < 16; lane++) begin
      drive_avail[lane] = random.chance(offer_rate) && offer_lanes[lane];
    end
    if (planned_offer(now - lane_plan_base) >= 0) begin
      drive_avail = 16'(planned_offer(now - lane_plan_base));
    end
    offer_history[now % 8] = drive_avail;
    offer_history_cycle[now % 8] = now;
  endfunction

  function automatic void present_group();
    group_t head;
    bit [11:0] ready_bits = 0;
    presenting_group = 0;
    drive_valid = 0;
    drive_uop = 308'({random.next(), random.next(), random.next(), random.next(), random.next(), random.next(),
                      random.next(), random.next(), random.next(), random.next()});
    if (group_queue.size() == 0 && generate_mode != GENERATE_NONE) begin
      generate_group();
    end
    if ((!drive_rst_n || !seen_disp_ready) && decoy_rate > 0 && random.chance(decoy_rate)) begin
      drive_valid = 4'(random.range(1, 15));
      for (int s = 0; s < 4; s++) begin
        drive_uop[77*s +: 77] = encode_decoy();
      end
      head_presented = 0;
      return;
    end
    if (group_queue.size() == 0) begin
      head_presented = 0;
      return;
    end
    head = group_queue[0];
    presenting_group = 1;
    drive_valid = head.valid;
    for (int s = 0; s < 4; s++) begin
      if (head.valid[s]) begin
        int id = head.id[s];
        drive_uop[77*s +: 77] = encode_slot(id);
        if (!uop_config[id]) begin
          for (int k = 0; k < uop_sources[id]; k++) begin
            ready_bits[3*s + k] = rename_ready[uop_tag[id][k]];
          end
        end
      end
    end
    if (head_presented) begin
      for (int i = 0; i < 12; i++) begin
        if (ready_bits[i] && !head_ready_bits[i]) begin
          held_wake_updates++;
        end
        if (!ready_bits[i] && head_ready_bits[i]) begin
          held_kill_updates++;
        end
      end
    end
    head_presented = 1;
    head_ready_bits = ready_bits;
  endfunction

  function automatic void accept_group();
    group_t head;
    if (!(drive_rst_n && seen_disp_ready && drive_valid != 0 && presenting_group)) begin
      return;
    end
    head = group_queue.pop_front();
    head_presented = 0;
    for (int s = 0; s < 4; s++) begin
      int id;
      if (!head.valid[s]) begin
        continue;
      end
      id = head.id[s];
      uop_state[id] = UOP_TAKEN;
      uop_taken_cycle[id] = now;
      if (uop_config[id]) begin
        uop_state[id] = UOP_DONE;
        record_policy(now + 2, uop_payload[id][1:0], uop_payload[id]);
        continue;
      end
      outstanding++;
      taken_uops++;
      if (now >= window_start && now < window_end) begin
        window_uops++;
      end
    end
  endfunction

  // END OF CYCLE
  function automatic void close_cycle();
    // The kill cancels the wakeup of two cycles ago. A replayed result woken in the kill's own
    // cycle stands and needs no further wakeup.
    if (drive_kill_valid) begin
      int tag = drive_kill_tag;
      int cancelled = tag_history[tag] - 1;
      while (cancelled >= 0 && tag_wake[tag][cancelled] >= now) begin
        cancelled--;
      end
      if (cancelled >= 0) begin
        tag_kill[tag][cancelled] = now;
      end
      if (tag_woken_at[tag] != now) begin
        tag_state[tag] = TAG_PENDING;
        if (tag_rewake_at[tag] > now) begin
          schedule_wakeup(tag, tag_rewake_at[tag], 0);
        end else begin
          schedule_wakeup(tag, now + random.range(rewake_min, rewake_max), 0);
        end
      end
      tag_rewake_at[tag] = -1;
    end

    // rename's ready bits, by the rule for an entry's source
    if (drive_kill_valid) begin
      rename_ready[drive_kill_tag] = 0;
    end
    for (int w = 0; w < 6; w++) begin
      if (drive_wake_valid[w]) begin
        rename_ready[drive_wake_tag[8*w +: 8]] = 1;
      end
    end

    while (release_cycle.size() > 0 && release_cycle[0] <= now) begin
      int id = release_uop.pop_front();
      void'(release_cycle.pop_front());
      for (int k = 0; k < uop_sources[id]; k++) begin
        tag_readers[uop_tag[id][k]]--;
      end
    end

    if (resets_done > 0 && now == reset_start + 1) begin
      discard_in_flight();
    end

    for (int tag = PERMANENT_TAGS; tag < 256; tag++) begin
      if (tag_state[tag] == TAG_WOKEN && now >= tag_woken_at[tag] + 2) begin
        tag_state[tag] = TAG_FINAL;
      end
      if (tag_state[tag] == TAG_FINAL && tag_readers[tag] == 0 && !tag_is_recent(tag)) begin
        tag_state[tag] = TAG_FREE;
      end
    end
  endfunction

  // ONE CYCLE OF THE BENCH
  function automatic void sample_outputs();
    seen_disp_ready = disp_ready;
    seen_iss_valid = iss_valid;
    seen_iss_payload = iss_payload;
    seen_iss_lane = iss_lane;
    seen_rfr_valid = rfr_valid;
    seen_rfr_tag = rfr_tag;
  endfunction

  function automatic void bench_cycle();
    if (reset_request > 0) begin
      reset_start = now;
      reset_length = reset_request;
      reset_request = 0;
      resets_done++;
      policy_from.push_back(now + 3);
      policy_value.push_back(0);
      limit_value.push_back(packed_limits(N, N, N, N));
      for (int q = 0; q < 4; q++) begin
        if (divider_awaiting[q] || divider_busy_until[q] > now + reset_length + 2) begin
          late_divide_writebacks++;
        end
      end
    end
    drive_rst_n = !(now >= reset_start && now < reset_start + reset_length);

    if (now >= 2) begin
      compare_with_model();
      check_reset_rules();
      process_issues();
      check_limits();
    end

    collect_execution_inputs();
    present_group();

    rst_n = drive_rst_n;
    disp_valid = drive_valid;
    disp_uop = drive_uop;
    rfg_avail = drive_avail;
    wk_valid = drive_wake_valid;
    wk_tag = drive_wake_tag;
    dvn_valid = drive_notice_valid;
    dvn_cycles = drive_notice_cycles;
    kill_valid = drive_kill_valid;
    kill_tag = drive_kill_tag;

    if (now >= window_start && now < window_end && !presenting_group) begin
      window_gaps++;
    end
    if (reset_length == 4 && now >= reset_start && now <= reset_start + reset_length) begin
      short_reset_cycles++;
      if (drive_valid != 0) begin
        short_reset_offers++;
      end
    end
    if (now < LOGGED_CYCLES) begin
      ready_log[now] = seen_disp_ready;
      offered_log[now] = presenting_group;
      taken_log[now] = drive_rst_n && seen_disp_ready && drive_valid != 0;
    end
    accept_group();
    model.step(drive_rst_n, drive_valid, drive_uop, drive_avail, drive_wake_valid, drive_wake_tag,
               drive_notice_valid, drive_notice_cycles, drive_kill_valid, drive_kill_tag);
    close_cycle();
  endfunction

  // MODEL STIMULUS RUN
  function automatic int count_lines(string name);
    int file;
    int lines = 0;
    string line;
    file = $fopen(name, "r");
    if (file == 0) begin
      return -1;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() > 1) begin
        lines++;
      end
    end
    $fclose(file);
    return lines;
  endfunction

  function automatic void load_model_files();
    string stimulus_name = "tests/cases/model_stimulus.hex";
    string expected_name = "tests/cases/model_expect.hex";
    int stimulus_lines = count_lines(stimulus_name);
    int expected_lines = count_lines(expected_name);
    if (stimulus_lines != MODEL_LINES || expected_lines != MODEL_LINES) begin
      fail($sformatf("%s has %0d lines and %s has %0d, %0d each expected (-1: missing)", stimulus_name, stimulus_lines,
                     expected_name, expected_lines, MODEL_LINES));
      return;
    end
    for (int c = 0; c < MODEL_LINES; c++) begin
      expected[c] = '1;
      stimulus[c] = 0;
    end
    $readmemh(stimulus_name, stimulus);
    $readmemh(expected_name, expected);
    for (int c = 0; c < MODEL_LINES; c++) begin
      if (expected[c][643:641] != 0) begin
        fail($sformatf("%s line %0d is not a 644-bit expectation", expected_name, c + 1));
        return;
      end
    end
  endfunction

  // the bench's own model follows the same stimulus, and its value is shown beside each mismatch
  function automatic void model_field(string field, int port, bit [367:0] got, bit [367:0] want, bit [367:0] own);
    model_mismatches++;
    if (model_mismatches <= 20) begin
      if (port >= 0) begin
        fail($sformatf("model stimulus: %s of port %0d is %h, expected %h (bench model %h)", field, port, got, want, own));
      end else begin
        fail($sformatf("model stimulus: %s is %h, expected %h (bench model %h)", field, got, want, own));
      end
    end else begin
      errors++;
    end
  endfunction

  function automatic void model_cycle();
    bit [419:0] line;
    bit [643:0] want;
    if (now >= MODEL_LINES) begin
      return;
    end
    if (now >= 8) begin
      want = expected[now];
      if (seen_disp_ready != want[640]) begin
        model_field("disp_ready", -1, 368'(seen_disp_ready), 368'(want[640]), 368'(model.disp_ready));
      end
      if (seen_iss_valid != want[639:632]) begin
        model_field("iss_valid", -1, 368'(seen_iss_valid), 368'(want[639:632]), 368'(model.iss_valid));
      end
      if (seen_iss_lane != want[631:512]) begin
        model_field("iss_lane", -1, 368'(seen_iss_lane), 368'(want[631:512]), 368'(model.iss_lane));
      end
      if (seen_rfr_valid != want[511:496]) begin
        model_field("rfr_valid", -1, 368'(seen_rfr_valid), 368'(want[511:496]), 368'(model.rfr_valid));
      end
      if (seen_rfr_tag != want[495:368]) begin
        model_field("rfr_tag", -1, 368'(seen_rfr_tag), 368'(want[495:368]), 368'(model.rfr_tag));
      end
      for (int p = 0; p < 8; p++) begin
        if (want[632 + p] && seen_iss_payload[46*p +: 46] != want[46*p +: 46]) begin
          model_field("iss_payload", p, 368'(seen_iss_payload[46*p +: 46]), 368'(want[46*p +: 46]),
                      368'(model.iss_payload[46*p +: 46]));
        end
      end
      if (model_mismatches > 0 && model_mismatches <= 20 && errors <= 30) begin
        for (int p = 0; p < 8; p++) begin
          if (seen_iss_valid[p] != want[632 + p]) begin
            $display("  %s", model.describe_port(p));
          end
        end
      end
    end
    line = stimulus[now];
    // The trace is release 1.2's, whose packets carry filler in bits 27:26. Clear it so that T
    // stays 0 and the outputs are release 1.2's.
    for (int s = 0; s < 4; s++) begin
      if (line[107 + 77*s + 76]) begin
        line[107 + 77*s + 26 +: 2] = 0;
      end
    end
    rst_n = line[419];
    disp_valid = line[418:415];
    disp_uop = line[414:107];
    rfg_avail = line[106:91];
    wk_valid = line[90:85];
    wk_tag = line[84:37];
    dvn_valid = line[36:33];
    dvn_cycles = line[32:9];
    kill_valid = line[8];
    kill_tag = line[7:0];
    model.step(line[419], line[418:415], line[414:107], line[106:91], line[90:85], line[84:37], line[36:33], line[32:9],
               line[8], line[7:0]);
  endfunction

  // CYCLE LOOP
  task automatic run_cycles();
    forever begin
      @(posedge clk);
      #(period_ns * 0.1);
      now++;
      sample_outputs();
      if (test_name == "model") begin
        model_cycle();
      end else begin
        bench_cycle();
      end
      if (now >= max_cycles && !finished) begin
        fail($sformatf("watchdog: the run did not end within %0d cycles", max_cycles));
        finish_run();
      end
      if (errors > 0 && now >= first_error_cycle + 12 && !finished) begin
        finish_run();
      end
    end
  endtask

  function automatic void finish_run();
    finished = 1;
    if (test_name != "model") begin
      $display("activity: %0d cycles, %0d micro-ops taken, %0d issues, %0d drops, %0d kills, %0d notices, %0d resets",
               now, taken_uops, issues_seen, drops_at_kill + drops_after_kill, kills_sent, notices_sent, resets_done + 1);
      $display("FIGURE writeback_collisions %0d", writeback_collisions);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first in cycle %0d", errors, first_error_cycle);
    end
    $finish;
  endfunction

  // wait until every taken micro-op has issued and the execution side is quiet
  task automatic drain(int limit);
    int waited = 0;
    generate_mode = GENERATE_NONE;
    decoy_rate = 0;
    while (waited < limit) begin
      bit quiet = group_queue.size() == 0 && outstanding == 0 && wake_queue.size() == 0;
      for (int q = 0; q < 4; q++) begin
        if (divider_notice_due[q]) begin
          quiet = 0;
        end
      end
      if (quiet) begin
        break;
      end
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      int shown = 0;
      fail($sformatf("%0d micro-ops still not issued %0d cycles after the end of traffic (%0d groups waiting, %0d wakeups, notices due %b%b%b%b)",
                     outstanding, limit, group_queue.size(), wake_queue.size(), divider_notice_due[3], divider_notice_due[2],
                     divider_notice_due[1], divider_notice_due[0]));
      foreach (wake_queue[i]) begin
        if (i < 4) begin
          $display("  wakeup of tag %0d due in %0d", wake_queue[i].tag, wake_queue[i].due);
        end
      end
      for (int id = 0; id < uop_count && shown < 8; id++) begin
        if (uop_state[id] == UOP_TAKEN) begin
          string sources = "";
          for (int k = 0; k < uop_sources[id]; k++) begin
            int tag = uop_tag[id][k];
            int producer = tag_producer[tag];
            sources = {sources, $sformatf(" tag %0d (state %0d, rename ready %0d, last wakeup %0d, producer %0d", tag,
                                          tag_state[tag], rename_ready[tag],
                                          tag_history[tag] > 0 ? tag_wake[tag][tag_history[tag] - 1] : -1, producer)};
            if (producer >= 0) begin
              sources = {sources, $sformatf(" in state %0d, payload %h, issued in %0d on port %0d)", uop_state[producer],
                                            uop_payload[producer], uop_issue_cycle[producer], uop_port[producer])};
            end else begin
              sources = {sources, ")"};
            end
          end
          fail($sformatf("micro-op %0d (payload %h) taken in cycle %0d, issued %0d times, never issued for good; sources%s",
                         id, uop_payload[id], uop_taken_cycle[id], uop_issues[id], sources));
          shown++;
        end
      end
      for (int p = 0; p < 8; p++) begin
        $display("  %s", model.describe_port(p));
      end
    end
    cycles(4);
  endtask

  task automatic request_reset(int length);
    reset_request = length;
    cycles(1);
  endtask

  function automatic void require(bit condition, string text);
    if (!condition) begin
      fail(text);
    end
  endfunction

  // rotation of the lane hand-out in a cycle after the last reset
  function automatic int rotation_at(int cycle);
    return ((cycle - (reset_start + reset_length + 2)) % 4 + 4) % 4;
  endfunction

  // a missed scenario check gives its own BENCH FAIL line
  function automatic void miss(string text);
    errors++;
    if (errors == 1) begin
      first_error_cycle = now;
    end
    $display("BENCH FAIL cycle %0d: %s", now, text);
  endfunction

  // every listed micro-op has been on iss_*
  function automatic bit all_issued(int ids []);
    foreach (ids[i]) begin
      if (uop_issue_cycle[ids[i]] < 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // port that carries the micro-op on iss_* in this cycle, or -1
  function automatic int issue_port_now(int id);
    for (int p = 0; p < 8; p++) begin
      if (seen_iss_valid[p] && seen_iss_payload[46*p +: 46] == uop_payload[id]) begin
        return p;
      end
    end
    return -1;
  endfunction

  // Each micro-op must be on iss_* in exactly the cycles listed for it, up to cycle last. A micro-op
  // listed twice is expected twice. Checked as the cycles pass, so that a miss is reported before a
  // reference mismatch ends the run.
  task automatic watch_issues(string name, int ids [$], string labels [$], int due [$], int last);
    while (now < last) begin
      cycles(1);
      foreach (ids[i]) begin
        bit first = 1;
        bit expected = 0;
        string listed = "";
        int port = issue_port_now(ids[i]);
        foreach (ids[j]) begin
          if (ids[j] == ids[i]) begin
            if (j < i) begin
              first = 0;
            end
            expected |= due[j] == now;
            listed = {listed, $sformatf(" %0d", due[j])};
          end
        end
        if (!first) begin
          continue;
        end
        if (expected && port < 0) begin
          miss($sformatf("%s: %s (micro-op %0d) is not on iss_* in cycle %0d, expected in%s", name, labels[i], ids[i],
                         now, listed));
        end
        if (!expected && port >= 0) begin
          miss($sformatf("%s: %s (micro-op %0d) is on iss_* port %0d in cycle %0d, expected only in%s", name, labels[i],
                         ids[i], port, now, listed));
        end
      end
    end
  endtask

  // TESTS
  task automatic test_workload();
    int start;
    int length = 2000;
    generate_mode = GENERATE_BALANCED;
    dependency_rate = 150;
    external_rate = 20;
    external_delay_min = 2;
    external_delay_max = 6;
    kill_rate = 5;
    offer_rate = 985;
    cycles(200);
    start = now + 1;
    window_start = start;
    window_end = start + length;
    cycles(length + 1);
    drain(400);
    begin
      real rate = real'(window_uops) / real'(length);
      $display("FIGURE sustained_upc %0.4f", $floor(rate * 10000.0) / 10000.0);
      require(window_gaps == 0, $sformatf("rename offered no group in %0d cycles of the window", window_gaps));
      require(rate >= 4.0, $sformatf("sustained rate %0.4f micro-ops a cycle over cycles %0d to %0d, 4.0 expected",
                                     rate, start, start + length - 1));
    end
  endtask

  task automatic test_peak();
    int waiting_tag;
    cycles(90);
    waiting_tag = new_external(40, 0);
    for (int g = 0; g < 8; g++) begin
      int ids [4];
      ids[0] = create_uop(OP_MUL, waiting_tag, random.range(0, 31), -1, 1);
      ids[1] = create_uop(OP_FCVT_F_I, waiting_tag, -1, -1, 1);
      ids[2] = create_uop(OP_MUL, waiting_tag, random.range(0, 31), -1, 1);
      ids[3] = create_uop(OP_FCVT_I_F, waiting_tag, -1, -1, 1);
      push_group(ids[0], ids[1], ids[2], ids[3]);
    end
    drain(300);
    $display("FIGURE peak_ipc %0d", peak_ipc);
    require(peak_ipc == 8, $sformatf("at most %0d issues in one cycle, 8 expected", peak_ipc));
    generate_mode = GENERATE_RANDOM;
    kill_rate = 20;
    unpipelined_mix();
    cycles(400);
    drain(400);
  endtask

  function automatic void unpipelined_mix();
    for (int i = 5; i < 9; i++) begin
      int_weight[i] = 2;
    end
    fp_weight[9] = 3;
    fp_weight[10] = 3;
  endfunction

  // an unobstructed group: every source ready, the block idle, lanes for every source
  task automatic latency_group(bit [11:0] op0, bit [11:0] op1, bit [11:0] op2, bit [11:0] op3);
    bit [11:0] ops [4];
    int ids [4];
    ops[0] = op0;
    ops[1] = op1;
    ops[2] = op2;
    ops[3] = op3;
    for (int s = 0; s < 4; s++) begin
      ids[s] = -1;
      if (ops[s] != 0) begin
        ids[s] = create_uop(ops[s], random.range(0, 31), random.range(0, 31), random.range(0, 31), -1);
      end
    end
    push_group(ids[0], ids[1], ids[2], ids[3]);
    drain(200);
    cycles(70);
    for (int s = 0; s < 4; s++) begin
      if (ids[s] >= 0) begin
        int latency = uop_issue_cycle[ids[s]] - uop_taken_cycle[ids[s]];
        if (latency > longest_latency) begin
          longest_latency = latency;
        end
        require(latency == 5, $sformatf("unobstructed micro-op %0d (opcode %h) took %0d cycles from dispatch to issue",
                                        ids[s], ops[s], latency));
      end
    end
  endtask

  // wait until a group presented in the next cycle is selected after a hand-out with rotation r
  task automatic align_rotation(int wanted);
    while (rotation_at(now + 4) != wanted) begin
      cycles(1);
    end
  endtask

  // A lone three-source micro-op with every lane offered gets its lanes in every phase of the
  // rotation, so it is on iss_* in D0+5 whatever the phase of D0.
  task automatic three_source_phases();
    string name = "lone three-source micro-op";
    offer_rate = 1000;
    offer_lanes = '1;
    for (int phase = 0; phase < 4; phase++) begin
      for (int fp = 0; fp < 2; fp++) begin
        bit [11:0] operation = fp ? ((phase % 2) ? OP_FNMSUB : OP_FMADD) : OP_MADD;
        int queue = 2*fp;
        int id;
        int taken;
        int issued;
        drain(200);
        while (rotation_at(now + 1) != phase) begin
          cycles(1);
        end
        id = create_uop(operation, random.range(0, PERMANENT_TAGS - 1), random.range(0, PERMANENT_TAGS - 1),
                        random.range(0, PERMANENT_TAGS - 1), -1);
        push_group(id, -1, -1, -1);
        cycles(1);
        taken = uop_taken_cycle[id];
        if (taken != now || rotation_at(taken) != phase) begin
          miss($sformatf("%s: opcode %h offered in %0d (r = %0d) was taken in %0d", name, operation, now, phase, taken));
          continue;
        end
        watch_issues(name, {id}, {$sformatf("opcode %h taken in %0d with r = %0d", operation, taken, phase)},
                     {taken + 5}, taken + 7);
        issued = uop_issue_cycle[id];
        if (issued < 0 || issued > taken + 7) begin
          miss($sformatf("%s: opcode %h taken in %0d with r = %0d is not on iss_* by D0+7 = %0d", name, operation,
                         taken, phase, taken + 7));
        end else begin
          if (uop_port[id] / 2 != queue) begin
            miss($sformatf("%s: opcode %h taken in %0d issued from queue %0d, queue %0d expected", name, operation,
                           taken, uop_port[id] / 2, queue));
          end
          if (issued - taken > longest_latency) begin
            longest_latency = issued - taken;
          end
        end
        $display("%s: opcode %h taken in %0d with r = %0d (%0d in D3), %s", name, operation, taken, phase,
                 rotation_at(taken + 3), (issued < 0) ? "not yet on iss_*" : $sformatf("on iss_* in %0d", issued));
      end
    end
  endtask

  task automatic test_latency();
    bit [11:0] singles [12] = '{12'h080, 12'h081, 12'h082, 12'h180, 12'h840, 12'h881, 12'h842, 12'h980,
                               12'h981, 12'hA80, 12'h800, 12'hC41};
    cycles(90);
    three_source_phases();
    foreach (singles[i]) begin
      align_rotation(0);
      latency_group(singles[i], 0, 0, 0);
    end
    align_rotation(0);
    latency_group(12'h480, 0, 0, 0);
    align_rotation(0);
    latency_group(12'hC80, 0, 0, 0);
    align_rotation(0);
    latency_group(OP_MUL, OP_MULH, 0, 0);
    align_rotation(2);
    latency_group(0, OP_FADD, 0, OP_FMUL);
    align_rotation(0);
    latency_group(12'h483, OP_MUL, 0, 0);
    // queue order 3, 0, 1, 2, with queue 3's FMV.F.X needing no lane
    align_rotation(3);
    latency_group(OP_MUL, OP_FCVT_F_I, OP_MUL, OP_FMV_F_X);
    align_rotation(0);
    latency_group(OP_FADD, OP_MUL, OP_FCVT_I_F, OP_MULH);
    // lane 15 offered alone goes to the first position in the hand-out
    offer_lanes = 16'h8000;
    align_rotation(2);
    latency_group(OP_FCVT_F_I, 0, 0, 0);
    offer_lanes = '1;
    $display("FIGURE dispatch_to_issue_cycles %0d", longest_latency);
    require(longest_latency > 0 && longest_latency <= 7, $sformatf("longest unobstructed latency %0d", longest_latency));
    generate_mode = GENERATE_RANDOM;
    slots_max = 2;
    cycles(300);
    drain(300);

    // The lane scenarios run here because design.json already lists the twelve runs that sign-off
    // allows. test=lanes runs them alone.
    lane_starvation();
  endtask

  // A kill of tag x in W+2 comes with the last wakeup of x, that of the replayed result. The MUL
  // is selected in W+1 and still held when the kill is applied in W+3, so it returns to waiting with
  // x ready and issues again in W+5. Readers of x in a queue entry, the transport and steer
  // registers, the class buffer and D1 in W+3 issue with no further wakeup.
  task automatic kill_with_replay();
    string name = "kill with a wakeup in its own cycle";
    int wake_cycle;
    int x;
    int multiply;
    int readers [6];
    int taken [6];
    int ids [$];
    string labels [$];
    int due [$];

    // Queue 0 leads the hand-out for the select in W+1, so the MUL gets its lanes under any lane rule.
    while (rotation_at(now + 9) != 0) begin
      cycles(1);
    end
    wake_cycle = now + 9;
    x = new_external(9, 1);
    schedule_wakeup(x, wake_cycle + 2, 1);
    multiply = create_uop(OP_MUL, x, random.range(0, PERMANENT_TAGS - 1), -1, 0);
    push_group(multiply, -1, -1, -1);
    for (int i = 0; i < 6; i++) begin
      readers[i] = create_uop(OP_FCVT_F_I, x, -1, -1, 0);
    end
    taken = '{wake_cycle - 1, wake_cycle, wake_cycle + 1, wake_cycle + 1, wake_cycle + 1, wake_cycle + 2};
    ids = {multiply, multiply, readers[0], readers[1], readers[2], readers[3], readers[4], readers[5]};
    labels = {"MUL", "MUL", "reader selected in W+3", "reader in the transport register in W+3",
              "reader in a steer register in W+3", "reader in a steer register in W+3",
              "reader in the class buffer in W+3", "reader in D1 in W+3"};
    due = {wake_cycle + 2, wake_cycle + 5, wake_cycle + 4, wake_cycle + 5, wake_cycle + 6, wake_cycle + 6,
           wake_cycle + 7, wake_cycle + 7};
    $display("%s: tag %0d woken in W = %0d, killed and woken again in %0d, MUL taken in %0d", name, x, wake_cycle,
             wake_cycle + 2, now + 1);

    // MUL alone until W-2, then one reader group a cycle from W-1
    watch_issues(name, ids, labels, due, wake_cycle - 2);
    if (uop_taken_cycle[multiply] != wake_cycle - 8) begin
      miss($sformatf("%s: MUL taken in %0d, %0d expected", name, uop_taken_cycle[multiply], wake_cycle - 8));
    end
    push_group(readers[0], -1, -1, -1);
    push_group(readers[1], -1, -1, -1);
    push_group(readers[2], readers[3], readers[4], -1);
    push_group(readers[5], -1, -1, -1);
    watch_issues(name, ids, labels, due, wake_cycle + 2);

    // stimulus as planned
    if (tag_history[x] != 2 || tag_wake[x][0] != wake_cycle || tag_kill[x][0] != wake_cycle + 2 ||
        tag_wake[x][1] != wake_cycle + 2 || tag_kill[x][1] >= 0) begin
      miss($sformatf("%s: tag %0d not woken in %0d, killed and woken in %0d (%0d wakeups, the first in %0d)", name, x,
                     wake_cycle, wake_cycle + 2, tag_history[x], tag_wake[x][0]));
    end
    foreach (readers[i]) begin
      if (uop_taken_cycle[readers[i]] != taken[i]) begin
        miss($sformatf("%s: %s taken in %0d, %0d expected", name, labels[i + 2], uop_taken_cycle[readers[i]], taken[i]));
      end
    end

    // no further issue for forty cycles
    watch_issues(name, ids, labels, due, wake_cycle + 45);
    if (tag_history[x] != 2 || tag_woken_at[x] != wake_cycle + 2) begin
      miss($sformatf("%s: tag %0d woken again after %0d", name, x, wake_cycle + 2));
    end
    $display("%s: MUL on iss_* in %0d and %0d (%0d issues), readers taken in W-1 to W+2 on iss_* in %0d %0d %0d %0d %0d %0d",
             name, uop_issue_cycle[multiply], uop_last_issue[multiply], uop_issues[multiply], uop_issue_cycle[readers[0]],
             uop_issue_cycle[readers[1]], uop_issue_cycle[readers[2]], uop_issue_cycle[readers[3]],
             uop_issue_cycle[readers[4]], uop_issue_cycle[readers[5]]);
    drain(200);
  endtask

  task automatic test_wakeup();
    int chain [10];
    int chain_tag;
    int start_tag;
    cycles(90);
    kill_with_replay();

    // R5: a chain of latency-3 micro-ops issues every three cycles
    start_tag = new_external(30, 0);
    chain_tag = start_tag;
    for (int i = 0; i < 10; i++) begin
      chain[i] = create_uop(OP_FCVT_F_I, chain_tag, -1, -1, 1);
      chain_tag = uop_payload[chain[i]][21:14];
    end
    push_group(chain[0], chain[1], chain[2], -1);
    push_group(chain[3], chain[4], chain[5], chain[6]);
    push_group(chain[7], chain[8], chain[9], -1);
    drain(200);
    for (int i = 1; i < 10; i++) begin
      require(uop_issue_cycle[chain[i]] == uop_issue_cycle[chain[i - 1]] + 3,
              $sformatf("chain micro-op %0d issued in %0d, its producer in %0d", i, uop_issue_cycle[chain[i]],
                        uop_issue_cycle[chain[i - 1]]));
    end
    chain_tag = random.range(0, 31);
    for (int i = 0; i < 8; i++) begin
      chain[i] = create_uop(OP_MUL, chain_tag, random.range(0, 31), -1, 1);
      chain_tag = uop_payload[chain[i]][21:14];
    end
    push_group(chain[0], chain[1], chain[2], chain[3]);
    push_group(chain[4], chain[5], chain[6], chain[7]);
    drain(200);

    // R3: dependents selected in W+1, W+2 and W+3 of a killed wakeup
    for (int round = 0; round < 8; round++) begin
      int killed = new_external(24 + round, 1);
      int second = new_external(25 + round, 0);
      int third = new_external(26 + round, 0);
      int ids [8];
      ids[0] = create_uop(OP_FCVT_F_I, killed, -1, -1, 1);
      ids[1] = create_uop(OP_FADD, killed, second, -1, 1);
      ids[2] = create_uop(OP_MUL, killed, random.range(0, 31), -1, 1);
      ids[3] = create_uop(OP_MUL, second, killed, -1, 1);
      ids[4] = create_uop(OP_FADD, third, killed, -1, 1);
      ids[5] = create_uop(OP_MULH, killed, third, -1, 1);
      ids[6] = create_uop(round % 2 ? OP_FDIV : OP_DIV, killed, random.range(0, 31), -1, 1);
      ids[7] = create_uop(OP_FSQRT, killed, -1, -1, 1);
      push_group(ids[0], ids[1], ids[2], ids[3]);
      push_group(ids[4], ids[5], ids[6], ids[7]);
      drain(300);
    end

    // R20: a kill applied while the micro-op sits in its queue's steer register
    // The wakeup goes out in W and the group is taken in W+1 with the ready bit set. The kill is on
    // the port in W+2 and applied in W+3, the micro-op's D2, so only the transport register's input
    // can clear the bit. Left set, the micro-op would issue in W+6, long before the new wakeup.
    for (int second_queue = 0; second_queue < 2; second_queue++) begin
      push_group(create_config(2 + second_queue, N, N, N, N), -1, -1, -1);
      drain(100);
      for (int round = 0; round < 6; round++) begin
        int fp = round / 3;
        int position = round % 3;
        int queue = 2*fp + second_queue;
        int sources [3];
        int killed;
        int wake_cycle;
        int rewake;
        int id;
        int ids [4] = '{-1, -1, -1, -1};
        for (int k = 0; k < 3; k++) begin
          sources[k] = random.range(0, PERMANENT_TAGS - 1);
        end
        killed = new_external(6, 1);
        wake_cycle = now + 6;
        rewake = wake_cycle + 16;
        tag_rewake_at[killed] = rewake;
        sources[position] = killed;
        id = create_uop(fp ? OP_FMADD : OP_MADD, sources[0], sources[1], sources[2], 0);
        ids[(round + second_queue) % 4] = id;
        $display("R20 queue %0d source %0d: tag %0d woken in %0d, killed in %0d, woken again in %0d", queue, position,
                 killed, wake_cycle, wake_cycle + 2, rewake);
        while (now < wake_cycle) begin
          cycles(1);
        end
        push_group(ids[0], ids[1], ids[2], ids[3]);
        drain(200);
        require(tag_history[killed] >= 2 && tag_wake[killed][0] == wake_cycle && tag_kill[killed][0] == wake_cycle + 2 &&
                tag_wake[killed][1] == rewake,
                $sformatf("R20 queue %0d source %0d: tag %0d not woken in %0d, killed in %0d and woken again in %0d",
                          queue, position, killed, wake_cycle, wake_cycle + 2, rewake));
        require(uop_taken_cycle[id] == wake_cycle + 1,
                $sformatf("R20 queue %0d source %0d: micro-op %0d taken in %0d, %0d expected", queue, position, id,
                          uop_taken_cycle[id], wake_cycle + 1));
        require(uop_issue_cycle[id] >= rewake + 2,
                $sformatf("R20 queue %0d source %0d: micro-op %0d issued in %0d, before the new wakeup of tag %0d in %0d",
                          queue, position, id, uop_issue_cycle[id], killed, rewake));
        require(uop_state[id] == UOP_DONE && uop_issue_cycle[id] <= rewake + 5 && uop_port[id] / 2 == queue,
                $sformatf("R20 queue %0d source %0d: micro-op %0d in state %0d, issued in %0d on port %0d after the new wakeup in %0d",
                          queue, position, id, uop_state[id], uop_issue_cycle[id], uop_port[id], rewake));
      end
    end
    push_group(create_config(0, N, N, N, N), -1, -1, -1);
    drain(100);

    // R1: a killed source in every class-buffer position; the re-wakes follow the order in which the
    // buffer drains, late enough that a source left ready by mistake issues early
    push_group(create_config(0, 1, 1, 1, 1), -1, -1, -1);
    for (int round = 0; round < 12; round++) begin
      int fp = round / 6;
      int position = (round / 2) % 3;
      int blocker = new_external(30, 0);
      int start = now;
      int held [8];
      bit [11:0] operation = fp ? FP_OPCODES[6 + round % 2] : OP_MADD;
      push_group(create_uop(OP_MUL, blocker, 0, -1, 1), create_uop(OP_MUL, blocker, 1, -1, 1),
                 create_uop(OP_FADD, blocker, 2, -1, 1), create_uop(OP_FADD, blocker, 3, -1, 1));
      for (int i = 0; i < 8; i++) begin
        int sources [3];
        for (int k = 0; k < 3; k++) begin
          sources[k] = random.range(0, 31);
        end
        sources[position] = new_external_of_parity(12 + i, 1, (i + round) % 2);
        tag_rewake_at[sources[position]] = start + 40 + 10*i;
        held[i] = create_uop(operation, sources[0], sources[1], sources[2], 1);
      end
      push_group(held[0], held[1], held[2], held[3]);
      push_group(held[4], held[5], held[6], held[7]);
      drain(300);
    end
    push_group(create_config(0, N, N, N, N), -1, -1, -1);

    // R1: groups wait on the port and in the class buffers while their sources wake and die
    generate_mode = GENERATE_RANDOM;
    slots_min = 3;
    fp_rate = 250;
    dependency_rate = 600;
    external_rate = 600;
    external_delay_min = 1;
    external_delay_max = 12;
    kill_rate = 250;
    rewake_max = 5;
    unpipelined_mix();
    push_group(create_config(0, 2, 3, 2, 3), -1, -1, -1);
    cycles(500);
    // three-source micro-ops fill every buffer position while neighbouring tags are killed
    int_weight[4] = 30;
    fp_weight[6] = 15;
    fp_weight[7] = 15;
    dependency_rate = 800;
    cycles(300);
    int_weight[4] = 3;
    fp_weight[6] = 3;
    fp_weight[7] = 3;
    dependency_rate = 600;
    push_group(create_config(1, N, N, 1, N), -1, -1, -1);
    slots_min = 1;
    slots_max = 2;
    wake_width = 3;
    offer_rate = 700;
    cycles(500);
    drain(600);
    require(drops_at_kill > 0 && drops_after_kill > 0, $sformatf("drops in W+2: %0d, in W+3: %0d", drops_at_kill, drops_after_kill));
    require(model.returns_first > 0 && model.returns_second > 0, "no held entry returned in both hold cycles");
    require(model.kill_blocks > 0, "no select held back by a kill in W+3");
    require(model.kills_in_buffer > 0 && model.kills_in_dispatch > 0 && model.wakes_in_dispatch > 0,
            $sformatf("dispatch-stage snoops: kills %0d (buffers %0d), wakeups %0d", model.kills_in_dispatch,
                      model.kills_in_buffer, model.wakes_in_dispatch));
    require(held_wake_updates > 0 && held_kill_updates > 0,
            $sformatf("waiting groups updated by %0d wakeups and %0d kills", held_wake_updates, held_kill_updates));
  endtask

  // eight latency-3 results fall due in one cycle, two more than there are wakeup buses
  task automatic test_burst();
    int on_time_total = 0;
    int late_total = 0;
    int longest_delay = 0;
    int closest_gap = 1000;
    int kills = 0;
    int reissues = 0;
    cycles(90);
    for (int round = 0; round < 8; round++) begin
      int producers [8];
      int dependents [8];
      int last_queue = 2 + random.range(0, 1);
      int delay = 30;
      int start_tag;
      int issue_cycle;
      int due;
      int together = 0;
      int on_time = 0;
      int late = 0;
      int waited = 0;
      int returns_before = model.returns_first + model.returns_second;
      int marked [$];
      bit [7:0] ports_used = 0;
      bit kill_late = round >= 4;
      bit kill_on_time = round >= 4 && round % 2 == 1;
      string killed_text = "";

      // producers
      // The start wakeup is timed so that select sees an FP queue last in the hand-out, and only
      // that queue gets one-source micro-ops.
      tag_cursor = random.range(0, 255 - PERMANENT_TAGS);
      while (rotation_at(now + delay) != (last_queue + 1) % 4) begin
        delay++;
      end
      start_tag = new_external(delay, 0);
      for (int g = 0; g < 2; g++) begin
        int ids [4];
        for (int q = 0; q < 4; q++) begin
          bit [11:0] operation = (q < 2) ? INT_OPCODES[random.range(0, 2)] : ((q == last_queue) ? OP_FCVT_F_I : OP_FMIN);
          ids[q] = create_uop(operation, start_tag, random.range(0, PERMANENT_TAGS - 1), -1, 1);
          producers[2*q + g] = ids[q];
        end
        push_group(ids[0], ids[1], ids[2], ids[3]);
      end

      // one dependent each
      for (int g = 0; g < 2; g++) begin
        int ids [4];
        for (int q = 0; q < 4; q++) begin
          int tag = uop_payload[producers[2*q + g]][21:14];
          bit [11:0] operation = (q < 2) ? OP_MUL : ((g == 0) ? OP_FADD : OP_FCVT_I_F);
          ids[q] = create_uop(operation, tag, random.range(0, PERMANENT_TAGS - 1), -1, 1);
          dependents[2*q + g] = ids[q];
        end
        push_group(ids[0], ids[1], ids[2], ids[3]);
      end

      while (waited < 200 && !all_issued(producers)) begin
        cycles(1);
        waited++;
      end

      // cancellable wakeups
      // The wakeups are sent in queue order, so the last producer wakeup queued is one of the two
      // sent late. Marking the first as well puts two cancellable wakeups in one due cycle.
      foreach (wake_queue[i]) begin
        foreach (producers[p]) begin
          if (wake_queue[i].tag == 32'(uop_payload[producers[p]][21:14])) begin
            marked.push_back(i);
          end
        end
      end
      if (kill_late && marked.size() > 0) begin
        wake_queue[marked[marked.size() - 1]].forced_kill = 1;
      end
      if (kill_on_time && marked.size() > 0) begin
        wake_queue[marked[0]].forced_kill = 1;
      end
      drain(300);

      // checks
      issue_cycle = uop_issue_cycle[producers[0]];
      due = issue_cycle + payload_latency(uop_payload[producers[0]]) - 2;
      foreach (producers[p]) begin
        int id = producers[p];
        int dependent = dependents[p];
        int tag = uop_payload[id][21:14];
        int sent = (tag_history[tag] > 0) ? tag_wake[tag][0] : -1;
        int gap = uop_issue_cycle[dependent] - sent;
        require(uop_issue_cycle[id] == issue_cycle, $sformatf("burst %0d: producer %0d issued in %0d, the first in %0d",
                                                             round, id, uop_issue_cycle[id], issue_cycle));
        if (uop_issue_cycle[id] == issue_cycle) begin
          together++;
          ports_used[uop_port[id]] = 1;
        end
        if (sent == due) begin
          on_time++;
        end else if (sent > due) begin
          late++;
          if (sent - due > longest_delay) begin
            longest_delay = sent - due;
          end
        end else begin
          fail($sformatf("burst %0d: wakeup of tag %0d sent in %0d, due in %0d", round, tag, sent, due));
        end
        require(uop_state[dependent] == UOP_DONE, $sformatf("burst %0d: dependent %0d of tag %0d never issued", round, dependent, tag));
        require(gap >= 2, $sformatf("burst %0d: dependent %0d issued in %0d, %0d cycles after the wakeup of tag %0d",
                                    round, dependent, uop_issue_cycle[dependent], gap, tag));
        if (gap < closest_gap) begin
          closest_gap = gap;
        end
        if (tag_kill[tag][0] >= 0) begin
          int rewake = (tag_history[tag] > 1) ? tag_wake[tag][1] : -1;
          kills++;
          require(tag_kill[tag][0] == sent + 2, $sformatf("burst %0d: tag %0d woken in %0d and killed in %0d", round, tag,
                                                          sent, tag_kill[tag][0]));
          require(rewake > tag_kill[tag][0], $sformatf("burst %0d: killed tag %0d was never woken again", round, tag));
          require(uop_issues[dependent] >= 2 && uop_last_issue[dependent] >= rewake + 2,
                  $sformatf("burst %0d: dependent %0d of killed tag %0d issued %0d times, last in %0d, re-wakeup in %0d",
                            round, dependent, tag, uop_issues[dependent], uop_last_issue[dependent], rewake));
          if (uop_issues[dependent] >= 2) begin
            reissues++;
          end
          killed_text = {killed_text, $sformatf(", tag %0d sent in %0d (%0d late) killed in %0d, its dependent issued in %0d and %0d (re-wakeup in %0d)",
                                                tag, sent, sent - due, tag_kill[tag][0], uop_issue_cycle[dependent],
                                                uop_last_issue[dependent], rewake)};
        end
      end
      require(ports_used == 8'hFF, $sformatf("burst %0d: producers issued on ports %b", round, ports_used));
      require(on_time == 6 && late == 2, $sformatf("burst %0d: %0d wakeups sent in the due cycle %0d and %0d later, 6 and 2 expected",
                                                   round, on_time, due, late));
      if (kill_late) begin
        require(model.returns_first + model.returns_second > returns_before,
                $sformatf("burst %0d: no dependent returned to waiting after a kill", round));
      end
      on_time_total += on_time;
      late_total += late;
      $display("burst %0d: %0d issues in cycle %0d, wakeups due in %0d, %0d sent then and %0d later%s", round,
               together, issue_cycle, due, on_time, late, killed_text);
    end
    $display("burst: %0d wakeups sent when due, %0d late by at most %0d cycles, dependents issued from %0d cycles after the wakeup sent, %0d killed wakeups, %0d dependents issued again",
             on_time_total, late_total, longest_delay, closest_gap, kills, reissues);
    require(kills == 6 && reissues == kills, $sformatf("%0d wakeups killed and %0d dependents issued again, 6 each expected", kills, reissues));
  endtask

  // LONG LATENCIES IN EVERY QUEUE
  // two-source pipelined opcode of either class, listed or not
  function automatic bit [11:0] pipelined_opcode(bit fp, int latency);
    return {fp, 1'b0, 2'(latency - 3), 2'd2, 6'd0};
  endfunction

  // a tag with no producer, woken only by the scenario
  function automatic int gate_tag(string name);
    int tag = allocate_tag();
    if (tag < 0) begin
      miss($sformatf("%s: no free tag to hold micro-ops back", name));
      return 0;
    end
    tag_producer[tag] = -1;
    return tag;
  endfunction

  // Groups of one micro-op per queue, slot s to queue s, taken in consecutive cycles from first.
  task automatic check_taken(string name, int groups [$][4], int first);
    foreach (groups[g]) begin
      for (int s = 0; s < 4; s++) begin
        if (uop_taken_cycle[groups[g][s]] != first + g) begin
          miss($sformatf("%s: micro-op %0d of group %0d taken in cycle %0d, %0d expected", name, groups[g][s], g,
                         uop_taken_cycle[groups[g][s]], first + g));
        end
      end
    end
  endtask

  function automatic void check_port(string name, string label, int id, int port);
    if (uop_port[id] != port || uop_issues[id] != 1) begin
      miss($sformatf("%s: %s (micro-op %0d) issued %0d times, last on port %0d; once on port %0d expected", name,
                     label, id, uop_issues[id], uop_port[id], port));
    end
  endfunction

  // Each port takes an L = 6 micro-op in select S and then micro-ops of L = 5, 4 and 3, each ready
  // from the select in which its result would meet that of the one before, so each issues a cycle
  // late. Port 1 runs a cycle behind port 0, so a slot of one port must not mask the other.
  task automatic latency_chain(string name);
    int latencies [4] = '{6, 5, 4, 3};
    int ready_offset [4] = '{0, 1, 3, 5};
    int gates [2][4];
    int groups [$][4];
    int ids [$];
    string labels [$];
    int due [$];
    int first;
    int select;
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 4; r++) begin
        gates[p][r] = gate_tag(name);
      end
    end

    // Groups alternate the ports, since allocation binds to the port with fewer waiting entries.
    first = now + 1;
    select = first + 12;
    for (int r = 0; r < 4; r++) begin
      for (int p = 0; p < 2; p++) begin
        int group [4];
        for (int q = 0; q < 4; q++) begin
          group[q] = create_uop(pipelined_opcode(q >= 2, latencies[r]), gates[p][r], ready_tag(), -1, 0);
          ids.push_back(group[q]);
          labels.push_back($sformatf("L = %0d micro-op for port %0d", latencies[r], 2*q + p));
          due.push_back(select + 2*r + 1 + p);
        end
        groups.push_back(group);
        push_group(group[0], group[1], group[2], group[3]);
        schedule_wakeup(gates[p][r], select + ready_offset[r] + p - 1, 1);
      end
    end
    watch_issues(name, ids, labels, due, select + 12);
    check_taken(name, groups, first);
    foreach (ids[i]) begin
      check_port(name, labels[i], ids[i], (i / 4) % 2 + 2 * (i % 4));
    end
    $display("%s: L = 6, 5, 4 and 3 on iss_* in cycles %0d, %0d, %0d and %0d on port 0 of each queue, a cycle later on port 1",
             name, due[0], due[8], due[16], due[24]);
  endtask

  // A divide on port 1 issued in A gives its notice in A+2 with R = 12, so port 1's result slot
  // A+14 is taken. The micro-op of latency L bound to port 1 is ready from the select whose result
  // would fall in that slot, and issues a cycle late. Port 0's micro-op of the same L, ready with it,
  // issues at once.
  task automatic latency_behind_notice(string name, int latency);
    int gate = gate_tag(name);
    int groups [$][4];
    int ids [$];
    string labels [$];
    int due [$];
    int ports [$];
    int first;
    int divide_issue;
    int select;
    notice_delay = 2;
    notice_extra = 0;
    notice_min = 12;
    notice_max = 12;
    first = now + 1;
    divide_issue = first + 2 + 5;
    select = divide_issue + 14 - 1 - latency;
    for (int g = 0; g < 3; g++) begin
      int group [4];
      for (int q = 0; q < 4; q++) begin
        if (g == 2) begin
          group[q] = create_uop((q >= 2) ? OP_FDIV : OP_DIV, ready_tag(), ready_tag(), -1, 0);
          labels.push_back($sformatf("divide of queue %0d", q));
          due.push_back(divide_issue);
          ports.push_back(2*q + 1);
        end else begin
          group[q] = create_uop(pipelined_opcode(q >= 2, latency), gate, ready_tag(), -1, 0);
          labels.push_back($sformatf("L = %0d micro-op for port %0d", latency, 2*q + g));
          due.push_back(select + 1 + g);
          ports.push_back(2*q + g);
        end
        ids.push_back(group[q]);
      end
      groups.push_back(group);
      push_group(group[0], group[1], group[2], group[3]);
    end
    schedule_wakeup(gate, select - 1, 1);
    watch_issues(name, ids, labels, due, select + 8);
    check_taken(name, groups, first);
    foreach (ids[i]) begin
      check_port(name, labels[i], ids[i], ports[i]);
    end
    $display("%s: divides on iss_* in cycle %0d, L = %0d on iss_* in %0d on port 0 and %0d on port 1 of each queue",
             name, divide_issue, latency, select + 1, select + 2);
  endtask

  // Port 0 never has a result due seven cycles ahead, so L = 6 is masked only on port 1, by a notice
  // or the reset hold.
  task automatic long_latency_slots();
    string name = "writeback slots at L = 5 and 6";
    cycles(70);
    latency_chain(name);
    drain(100);
    cycles(10);
    latency_behind_notice(name, 6);
    drain(100);
    cycles(10);
    latency_behind_notice(name, 5);
    drain(100);
  endtask

  task automatic test_calendar();
    // R2: short notices among port-1 traffic of latency 5 and 6
    cycles(80);
    generate_mode = GENERATE_RANDOM;
    slots_min = 2;
    fp_rate = 600;
    dependency_rate = 100;
    external_rate = 50;
    foreach (int_weight[i]) int_weight[i] = 4;
    fp_weight = '{2, 2, 2, 2, 2, 12, 4, 4, 1, 6, 4};
    notice_min = 10;
    notice_max = 11;
    notice_extra = 1;
    cycles(900);
    notice_min = 10;
    notice_max = 63;
    cycles(600);

    // R6: resets while long divides run
    notice_extra = 8;
    for (int round = 0; round < 3; round++) begin
      notice_min = 40;
      notice_max = 63;
      cycles(60);
      request_reset(4 + round);
      notice_min = 10;
      notice_max = 30;
      cycles(200);
    end
    reset_under_divide(0);
    drain(500);

    // L = 5 and 6 in every queue
    long_latency_slots();
    require(early_notice_neighbours > 0, "no latency-5 or -6 micro-op selected in N or N+1 of a notice with R = 10 on its port");
    require(model.notice_masks > 0, "no micro-op masked by a notice's writeback slot");
    require(model.reset_masks > 0, "no micro-op masked by the reset hold of port 1");
    require(model.unit_waits > 0, "no unpipelined micro-op waited for its unit");
    require(late_divide_writebacks > 0, "no divide begun before a reset wrote back after it");
    require(model.hold_outlasts_notice > 0, "no notice after a reset fell inside the reset hold");
  endtask

  task automatic test_config();
    cycles(80);
    generate_mode = GENERATE_RANDOM;
    dependency_rate = 400;
    external_rate = 300;
    external_delay_max = 30;
    unpipelined_mix();
    push_group(create_config(2, 0, 1, N, 63), -1, -1, -1);
    cycles(300);
    push_group(-1, create_config(3, N, 0, N + 1, 1), -1, -1);
    cycles(300);
    push_group(create_config(1, 5, 3, N, 63), -1, -1, -1);
    cycles(300);
    push_group(-1, -1, -1, create_config(0, N, N, N, N));
    external_delay_min = 30;
    external_delay_max = 60;
    cycles(150);
    // lowered below the occupancy while traffic waits on slow sources
    push_group(create_config(0, 2, 1, 2, 1), -1, -1, -1);
    cycles(200);
    external_delay_min = 2;
    external_delay_max = 20;
    push_group(create_config(3, 1, 1, 1, 1), create_uop(OP_MUL, -1, -1, -1, -1), create_config(2, 40, 0, 6, 25),
               create_uop(OP_FADD, -1, -1, -1, -1));
    cycles(200);
    config_rate = 80;
    cycles(900);
    drain(600);
    require(policy_checked > 100, $sformatf("only %0d micro-ops checked against a single-queue policy", policy_checked));
    require(model.limit_blocks > 0, "no steering held back by a limit");
    require(limit_checked > 100, $sformatf("queue occupancy checked against a limit in only %0d cycles", limit_checked));
  endtask

  // a divide issued in the cycle before a minimum reset gives a short notice after it, and
  // a second divide for the same unit waits behind the reset hold
  task automatic reset_under_divide(bit fp);
    int saved_mode = generate_mode;
    int saved_decoys = decoy_rate;
    bit [11:0] divide = fp ? OP_FDIV : OP_DIV;
    int first;
    int second;
    int waited = 0;
    drain(300);
    notice_delay = 7;
    notice_extra = 2;
    notice_min = 10;
    notice_max = 20;
    first = create_uop(divide, random.range(0, 31), random.range(0, 31), -1, 1);
    push_group(first, -1, -1, -1);
    while (uop_issue_cycle[first] < 0 && waited < 200) begin
      cycles(1);
      waited++;
    end
    decoy_rate = 1000;
    request_reset(4);
    notice_delay = 2;
    cycles(6);
    decoy_rate = 0;
    second = create_uop(divide, random.range(0, 31), random.range(0, 31), -1, 1);
    push_group(second, -1, -1, -1);
    drain(300);
    require(uop_issue_cycle[second] >= reset_start + reset_length + 65,
            $sformatf("divide %0d issued in %0d, inside the reset hold of the reset from %0d", second,
                      uop_issue_cycle[second], reset_start));
    generate_mode = saved_mode;
    decoy_rate = saved_decoys;
  endtask

  task automatic test_reset();
    generate_mode = GENERATE_RANDOM;
    decoy_rate = 300;
    kill_rate = 60;
    unpipelined_mix();
    cycles(120);
    notice_extra = 8;
    for (int round = 0; round < 8; round++) begin
      int length = (round < 5) ? 4 : 4 + round;
      decoy_rate = (round % 2) ? 0 : 300;
      notice_min = 10;
      notice_max = 63;
      cycles(30 + 17 * round);
      // divides issued just before the reset give short notices after it, under the longer reset hold
      int_weight[5] = 20;
      fp_weight[9] = 20;
      notice_max = (round % 2) ? 63 : 20;
      cycles(12);
      request_reset(length);
      cycles(length + 2);
      if (round == 1 || round == 4) begin
        int_weight[5] = 0;
        fp_weight[9] = 0;
        reset_under_divide(round == 4);
      end
      if (round == 2) begin
        // another reset as soon as the block takes groups again
        cycles(1);
        request_reset(4);
      end
    end
    cycles(200);
    drain(500);
    require(issues_in_reset > 0, "no micro-op issued in cycle 0 or 1 of a reset");
    require(notices_after_reset > 0, "no divide issued before a reset gave its notice after it");
    require(model.hold_outlasts_notice > 0, "no notice after a reset fell inside the reset hold");
    require(short_reset_cycles > 0 && short_reset_offers == short_reset_cycles,
            $sformatf("groups offered in %0d of %0d cycles of minimum resets and their first cycles after",
                      short_reset_offers, short_reset_cycles));
    require(discarded_uops > 0, "no micro-op was discarded by a reset");
  endtask

  task automatic test_age();
    cycles(80);
    generate_mode = GENERATE_RANDOM;
    fp_rate = 400;
    dependency_rate = 500;
    external_rate = 400;
    external_delay_min = 1;
    external_delay_max = 25;
    kill_rate = 60;
    int_weight = '{3, 3, 3, 3, 1, 6, 6, 6, 6};
    fp_weight = '{3, 3, 3, 3, 3, 3, 1, 1, 2, 8, 8};
    notice_min = 10;
    notice_max = 14;
    push_group(create_config(2, 4, N, 5, N), -1, -1, -1);
    cycles(1200);
    push_group(create_config(3, N, 3, N, 6), -1, -1, -1);
    cycles(1200);
    drain(600);
    require(model.age_inversions > 0, "no entry reused below an older one");
    require(model.older_higher_grants > 0 && model.older_lower_grants > 0,
            "port 1 never chose between entries in both index orders");
  endtask

  task automatic test_random();
    for (int round = 0; round < 3; round++) begin
      default_settings();
      generate_mode = GENERATE_RANDOM;
      slots_min = random.range(1, 3);
      fp_rate = random.range(200, 800);
      dependency_rate = random.range(100, 700);
      external_rate = random.range(0, 500);
      external_delay_max = random.range(4, 40);
      kill_rate = random.range(0, 200);
      offer_rate = (round == 1) ? random.range(100, 400) : random.range(600, 1000);
      wake_width = random.range(2, 6);
      config_rate = random.range(0, 40);
      decoy_rate = random.range(0, 300);
      notice_extra = random.range(0, 8);
      unlisted_rate = 40;
      unpipelined_mix();
      cycles(90);
      if (round == 1) begin
        // lanes come and go in bursts, with stretches of none at all
        for (int burst = 0; burst < 24; burst++) begin
          int saved = offer_rate;
          offer_rate = (burst % 3 == 0) ? 0 : ((burst % 3 == 1) ? 1000 : saved);
          cycles(random.range(5, 25));
          offer_rate = saved;
        end
      end else begin
        cycles(random.range(400, 800));
      end
      request_reset(random.range(4, 7));
    end
    default_settings();
    cycles(100);
    drain(600);
  endtask

  // DISPATCH THROTTLE
  function automatic int ready_uop(bit fp);
    return create_uop(fp ? OP_FCVT_F_I : OP_MUL, random.range(0, PERMANENT_TAGS - 1), random.range(0, PERMANENT_TAGS - 1),
                      -1, 0);
  endfunction

  // two integer and two FP micro-ops, or a packet of the given T in packet_slot
  function automatic int throttle_group(int packet_slot, int throttle);
    int ids [4];
    for (int s = 0; s < 4; s++) begin
      ids[s] = (s == packet_slot) ? create_throttle(throttle, 0) : ready_uop(s % 2);
    end
    push_group(ids[0], ids[1], ids[2], ids[3]);
    return ids[0];
  endfunction

  task automatic throttle_from(int throttle);
    void'(throttle_group(0, throttle));
    drain(300);
    decoy_rate = 500;
  endtask

  // groups pushed together, the first offered in start, are taken at the given offsets from start
  task automatic expect_taken(string name, int start, int ids [$], int offsets [$]);
    string seen = "";
    string wanted = "";
    bit wrong = 0;
    while (group_queue.size() > 0 && now < start + 100) begin
      cycles(1);
    end
    drain(300);
    foreach (ids[i]) begin
      int cycle = uop_taken_cycle[ids[i]];
      seen = {seen, (cycle < 0) ? " never" : $sformatf(" %0d", cycle - start)};
      wanted = {wanted, $sformatf(" %0d", offsets[i])};
      if (cycle < 0 || cycle - start != offsets[i]) begin
        wrong = 1;
      end
    end
    $display("throttle, %s: groups taken at%s", name, seen);
    require(!wrong, $sformatf("throttle, %s: groups offered from cycle %0d taken at%s, at%s expected", name, start, seen,
                              wanted));
  endtask

  // from T = old_throttle, the first group carries a packet of new_throttle in packet_slot
  task automatic throttle_case(string name, int old_throttle, int packet_slot, int new_throttle, int offsets [$]);
    int ids [$];
    int start;
    throttle_from(old_throttle);
    start = now + 1;
    ids.push_back(throttle_group(packet_slot, new_throttle));
    for (int g = 1; g < offsets.size(); g++) begin
      ids.push_back(throttle_group(-1, 0));
    end
    expect_taken(name, start, ids, offsets);
  endtask

  // rename offers a balanced group in every cycle
  task automatic throttle_rates();
    dependency_rate = 150;
    external_rate = 20;
    external_delay_min = 2;
    external_delay_max = 6;
    for (int throttle = 0; throttle < 4; throttle++) begin
      int first = -1;
      int wrong = 0;
      string pattern = "";
      real rate;
      drain(300);
      push_group(create_throttle(throttle, 0), -1, -1, -1);
      generate_mode = GENERATE_BALANCED;
      cycles(24);
      window_start = now + 1;
      window_end = window_start + 240;
      window_uops = 0;
      window_gaps = 0;
      cycles(240);
      for (int c = window_start; c < window_end; c++) begin
        bit expected;
        if (first < 0 && ready_log[c]) begin
          first = c;
        end
        expected = first >= 0 && (c - first) % (throttle + 1) == 0;
        if (ready_log[c] != expected || taken_log[c] != expected) begin
          wrong++;
        end
        if (c < window_start + 16) begin
          pattern = {pattern, ready_log[c] ? "1" : "0"};
        end
      end
      rate = real'(window_uops) / 240.0;
      $display("FIGURE throttle_%0d_upc %0.2f", throttle, rate);
      require(window_gaps == 0 && first >= 0 && first <= window_start + throttle && wrong == 0,
              $sformatf("T = %0d: disp_ready from cycle %0d reads %s..., %0d cycles off one group taken every %0d cycles",
                        throttle, window_start, pattern, wrong, throttle + 1));
      require(window_uops * (throttle + 1) == 960, $sformatf("T = %0d: %0d micro-ops taken in 240 cycles, %0d expected",
                                                             throttle, window_uops, 960 / (throttle + 1)));
    end
    drain(300);
  endtask

  task automatic throttle_packet();
    throttle_case("packet in slot 0 sets T from 0 to 3", 0, 0, 3, '{0, 1, 2, 6, 10});
    throttle_case("packet in slot 3 sets T from 1 to 3", 1, 3, 3, '{0, 2, 6, 10});
    throttle_case("packet in slot 1 sets T from 2 to 0", 2, 1, 0, '{0, 3, 4, 5});
  endtask

  task automatic throttle_pairs();
    int ids [$];
    int start;
    int lead;

    // T = 1 in slot 0, T = 3 in slot 2
    throttle_from(0);
    start = now + 1;
    lead = create_throttle(1, 0);
    push_group(lead, ready_uop(1), create_throttle(3, 0), ready_uop(1));
    ids.push_back(lead);
    for (int g = 0; g < 3; g++) begin
      ids.push_back(throttle_group(-1, 0));
    end
    expect_taken("packets of T = 1 and 3 in slots 0 and 2", start, ids, '{0, 1, 2, 6});

    // T = 3 in slot 1, T = 1 and the first-queue policy in slot 3
    throttle_from(0);
    ids.delete();
    start = now + 1;
    lead = ready_uop(0);
    push_group(lead, create_throttle(3, 0), ready_uop(0), create_throttle(1, 2));
    ids.push_back(lead);
    for (int g = 0; g < 4; g++) begin
      ids.push_back(throttle_group(-1, 0));
    end
    expect_taken("packets of T = 3 and 1 in slots 1 and 3", start, ids, '{0, 1, 2, 4, 6});
  endtask

  task automatic throttle_waits();
    int ids [$];
    int start;
    throttle_case("T from 3 to 1 in its group's wait", 3, 2, 1, '{0, 4, 6, 8});
    throttle_case("T from 2 to 3 in its group's wait", 2, 0, 3, '{0, 3, 7, 11});
    throttle_case("T from 3 to 0 in its group's wait", 3, 3, 0, '{0, 4, 5, 6});

    // rename offers nothing from the end of the wait until 9 cycles after the group
    throttle_from(3);
    start = now + 1;
    ids.push_back(throttle_group(-1, 0));
    while (uop_taken_cycle[ids[0]] < 0 && now < start + 20) begin
      cycles(1);
    end
    cycles(8);
    ids.push_back(throttle_group(-1, 0));
    ids.push_back(throttle_group(-1, 0));
    expect_taken("T = 3 with no group offered in 4 to 8", start, ids, '{0, 9, 13});
  endtask

  // resets from 1 to 4 cycles after a group taken under T = 3
  task automatic throttle_reset();
    dependency_rate = 150;
    external_rate = 20;
    for (int round = 0; round < 4; round++) begin
      int length = 4 + round / 2;
      int last;
      int first_after;
      string text;
      push_group(create_throttle(3, 0), -1, -1, -1);
      generate_mode = GENERATE_BALANCED;
      cycles(30);
      while (!taken_log[now]) begin
        cycles(1);
      end
      last = now;
      cycles(round);
      request_reset(length);
      cycles(length + 8);
      first_after = reset_start + length + 3;
      text = $sformatf("throttle, reset from cycle %0d for %0d cycles, %0d after a group taken under T = 3: groups taken in k+3 to k+5 %b%b%b",
                       reset_start, length, reset_start - last, taken_log[first_after], taken_log[first_after + 1],
                       taken_log[first_after + 2]);
      $display("%s", text);
      require(taken_log[last - 4] && !taken_log[last - 3] && !taken_log[last - 2] && !taken_log[last - 1],
              $sformatf("groups before the reset from cycle %0d are not taken every 4 cycles", reset_start));
      require(offered_log[first_after] && taken_log[first_after] && taken_log[first_after + 1] && taken_log[first_after + 2],
              text);
      drain(300);
    end
  endtask

  task automatic test_throttle();
    cycles(90);
    if (part == "all" || part == "rates") begin
      throttle_rates();
    end
    if (part == "all" || part == "packet") begin
      throttle_packet();
    end
    if (part == "all" || part == "pairs") begin
      throttle_pairs();
    end
    if (part == "all" || part == "waits") begin
      throttle_waits();
    end
    if (part == "all" || part == "reset") begin
      throttle_reset();
    end
    require(part inside {"all", "rates", "packet", "pairs", "waits", "reset"}, $sformatf("unknown part %s", part));
  endtask

  // LANE STARVATION
  // Offer of a lane scenario in a cycle counted from its reset, or -1 where the bench's own offers
  // stand. Three lanes in every cycle, three and one lane in turn, all lanes in every fourth
  // cycle only, handed out with r = 0, or two and three lanes in turn in blocks of eight cycles.
  function automatic int planned_offer(int cycle);
    case (lane_plan)
      LANES_THREE: return (cycle >= 83) ? 'h0007 : -1;
      LANES_ALTERNATING: return (cycle >= 83) ? ((cycle % 2 == 0) ? 'h0007 : 'h0001) : -1;
      LANES_SPACED: return (cycle >= 98 && (cycle - 98) % 4 == 0) ? 'hFFFF : ((cycle >= 80) ? 0 : -1);
      LANES_BLOCKS: return (cycle < 80) ? 'hFFFF : ((cycle < 113) ? 0 : (((cycle - 113) / 8 % 2 == 1) ? 'h0007 : 'h0003));
      default: return -1;
    endcase
  endfunction

  // Latest issue that the lane bound allows a micro-op with the given sources, counting the
  // hand-outs from cycle first on. The hand-out in cycle G+1 shares the offer of cycle G.
  function automatic int lane_bound(int first, int sources);
    int needed = 7 * (4 - sources) + 1;
    for (int cycle = first; cycle < first + 2000; cycle++) begin
      int offer = planned_offer(cycle - 1 - lane_plan_base);
      int lanes = 0;
      for (int l = 0; l < 16; l++) begin
        lanes += (offer >= 0) ? offer[l] : 0;
      end
      if (lanes >= sources) begin
        needed--;
        if (needed == 0) begin
          return cycle + 2;
        end
      end
    end
    return first + 2000;
  endfunction

  // a tag that the scenario names is free once no reader holds it
  function automatic void free_named_tag(int tag);
    if (tag_state[tag] == TAG_FINAL && tag_readers[tag] == 0) begin
      for (int i = 0; i < recent.size(); i++) begin
        if (recent[i] == tag) begin
          recent.delete(i);
          break;
        end
      end
      tag_state[tag] = TAG_FREE;
    end
    tag_cursor = tag - PERMANENT_TAGS;
  endfunction

  function automatic int uop_with_dest(string name, bit [11:0] operation, int source0, int source1, int source2, int tag);
    int id;
    free_named_tag(tag);
    id = create_uop(operation, source0, source1, source2, 1);
    if (uop_payload[id][21:14] != tag[7:0] || !uop_payload[id][13]) begin
      miss($sformatf("%s: tag %h is still in use, so opcode %h has destination %h", name, tag, operation,
                     uop_payload[id][21:14]));
    end
    return id;
  endfunction

  // a tag with no producer, which stays not ready until the scenario releases it
  function automatic void claim_tag(string name, int tag);
    free_named_tag(tag);
    if (allocate_tag() != tag) begin
      miss($sformatf("%s: tag %h is still in use", name, tag));
    end
    tag_producer[tag] = -1;
  endfunction

  function automatic int ready_tag();
    return random.range(0, PERMANENT_TAGS - 1);
  endfunction

  // reset for k = 5, so that r is 0 in cycle 7 of the scenario
  task automatic lane_scenario(int plan);
    drain(300);
    default_settings();
    lane_plan = LANES_FREE;
    request_reset(5);
    lane_plan_base = reset_start;
    lane_plan = plan;
  endtask

  // group offered in a cycle counted from the scenario's reset
  task automatic offer_in(int cycle, int id0, int id1, int id2, int id3);
    while (now < lane_plan_base + cycle - 1) begin
      cycles(1);
    end
    push_group(id0, id1, id2, id3);
  endtask

  task automatic wait_issue(int id, int last);
    while (uop_issue_cycle[id] < 0 && now <= last) begin
      cycles(1);
    end
  endtask

  function automatic void check_scenario_taken(string name, string label, int id, int taken);
    if (uop_taken_cycle[id] != lane_plan_base + taken) begin
      miss($sformatf("%s: %s taken in cycle %0d of the scenario, %0d expected", name, label,
                     uop_taken_cycle[id] - lane_plan_base, taken));
    end
  endfunction

  // Each micro-op was taken in its cycle, issued once on its port, after the wakeup of its source
  // and by the bound of its lanes.
  function automatic void check_lane_issue(string name, string label, int id, int taken, int port, int earliest,
                                           int last);
    int base = lane_plan_base;
    check_scenario_taken(name, label, id, taken);
    if (uop_issue_cycle[id] < 0 || uop_issue_cycle[id] > last) begin
      miss($sformatf("%s: %s is not on iss_* by cycle %0d of the scenario, the bound of its lanes", name, label,
                     last - base));
    end else if (uop_port[id] != port || uop_issues[id] != 1 || uop_issue_cycle[id] < earliest) begin
      miss($sformatf("%s: %s issued %0d times, first in cycle %0d of the scenario on port %0d; once on port %0d from %0d expected",
                     name, label, uop_issues[id], uop_issue_cycle[id] - base, uop_port[id], port, earliest - base));
    end
  endfunction

  // The DIV is bound to port 1 and needs two lanes, while the MADD on port 0 waits for its result
  // and holds three positions ahead of port 1 in every phase of the rotation.
  task automatic divide_behind_madd(string name, int plan);
    int x = 'h66;
    int packet;
    int divide;
    int madd;
    int base;
    int divide_last;
    int wake;
    int madd_last;
    lane_scenario(plan);
    base = lane_plan_base;
    packet = create_config(2, 16, 16, 16, 16);
    divide = uop_with_dest(name, OP_DIV, ready_tag(), ready_tag(), -1, x);
    madd = create_uop(OP_MADD, x, ready_tag(), ready_tag(), 0);
    offer_in(80, packet, -1, -1, -1);
    offer_in(83, divide, -1, -1, -1);
    offer_in(84, madd, -1, -1, -1);

    // the DIV waits on port 1 from D4 with its unit free
    divide_last = lane_bound(base + 87, 2);
    wait_issue(divide, divide_last);
    check_lane_issue(name, "DIV", divide, 83, 1, base + 88, divide_last);
    if (uop_taken_cycle[packet] != base + 80) begin
      miss($sformatf("%s: configuration packet taken in cycle %0d of the scenario, 80 expected", name,
                     uop_taken_cycle[packet] - base));
    end

    // the execution side gives the DIV's notice and wakes x two cycles before its result
    while (tag_history[x] == 0 && now < base + 300) begin
      cycles(1);
    end
    wake = (tag_history[x] > 0) ? tag_wake[x][0] : base + 300;
    madd_last = lane_bound(wake, 3);
    wait_issue(madd, madd_last);
    check_lane_issue(name, "MADD", madd, 84, 0, wake + 2, madd_last);
    $display("%s: DIV on iss_* in cycle %0d of the scenario (bound %0d), x woken in %0d, MADD on iss_* in %0d (bound %0d)",
             name, uop_issue_cycle[divide] - base, divide_last - base, wake - base, uop_issue_cycle[madd] - base,
             madd_last - base);
    drain(200);
    lane_plan = LANES_FREE;
  endtask

  // The FADD on port 6 gets one lane from a hand-out in queue order with r = 0, and the seven
  // micro-ops behind it read its result z.
  task automatic fadd_behind_readers(string name);
    int z = 'h6A;
    int packets [2];
    int add;
    int readers [7];
    int ports [7] = '{2, 3, 7, 0, 4, 1, 5};
    int taken [7] = '{84, 85, 86, 90, 90, 91, 91};
    string labels [7] = '{"MADD of queue 1", "second MADD of queue 1", "FSQRT", "MADD of queue 0", "FMADD of queue 2",
                          "second MADD of queue 0", "second FMADD of queue 2"};
    int base;
    int add_last;
    int wake;
    int last [7];
    int latest;
    lane_scenario(LANES_SPACED);
    base = lane_plan_base;
    add = uop_with_dest(name, OP_FADD, ready_tag(), ready_tag(), -1, z);
    readers[0] = create_uop(OP_MADD, z, ready_tag(), ready_tag(), 0);
    readers[1] = create_uop(OP_MADD, z, ready_tag(), ready_tag(), 0);
    readers[2] = create_uop(OP_FSQRT, z, -1, -1, 0);
    readers[3] = create_uop(OP_MADD, z, ready_tag(), ready_tag(), 0);
    readers[4] = create_uop(OP_FMADD, z, ready_tag(), ready_tag(), 0);
    readers[5] = create_uop(OP_MADD, z, ready_tag(), ready_tag(), 0);
    readers[6] = create_uop(OP_FMADD, z, ready_tag(), ready_tag(), 0);
    packets[0] = create_config(3, N, N, N, N);
    packets[1] = create_config(2, N, N, N, N);
    offer_in(80, packets[0], -1, -1, -1);
    offer_in(83, add, -1, -1, -1);
    offer_in(84, readers[0], -1, -1, -1);
    offer_in(85, readers[1], -1, -1, -1);
    offer_in(86, readers[2], -1, -1, -1);
    offer_in(87, packets[1], -1, -1, -1);
    offer_in(90, readers[3], readers[4], -1, -1);
    offer_in(91, readers[5], readers[6], -1, -1);
    for (int cycle = 98; cycle < 200; cycle += 4) begin
      if (rotation_at(base + cycle + 1) != 0) begin
        miss($sformatf("%s: the offer of cycle %0d is handed out with r = %0d", name, cycle, rotation_at(base + cycle + 1)));
        break;
      end
    end

    add_last = lane_bound(base + 87, 2);
    wait_issue(add, add_last);
    check_lane_issue(name, "FADD", add, 83, 6, base + 88, add_last);
    if (uop_taken_cycle[packets[0]] != base + 80 || uop_taken_cycle[packets[1]] != base + 87) begin
      miss($sformatf("%s: configuration packets taken in cycles %0d and %0d of the scenario, 80 and 87 expected", name,
                     uop_taken_cycle[packets[0]] - base, uop_taken_cycle[packets[1]] - base));
    end

    // z is woken two cycles before the FADD's writeback
    wake = (tag_history[z] > 0) ? tag_wake[z][0] : uop_issue_cycle[add] + 2;
    latest = wake;
    foreach (readers[i]) begin
      int first = (wake > base + taken[i] + 4) ? wake : base + taken[i] + 4;
      last[i] = lane_bound(first, uop_sources[readers[i]]);
      if (last[i] > latest) begin
        latest = last[i];
      end
    end
    while (now <= latest && uop_issue_cycle[add] >= 0 && !all_issued(readers)) begin
      cycles(1);
    end
    foreach (readers[i]) begin
      check_lane_issue(name, labels[i], readers[i], taken[i], ports[i], wake + 2, last[i]);
    end
    $display("%s: FADD on iss_* in cycle %0d of the scenario (bound %0d), z woken in %0d, readers on ports 2 3 7 0 4 1 5 in %0d %0d %0d %0d %0d %0d %0d",
             name, uop_issue_cycle[add] - base, add_last - base, wake - base, uop_issue_cycle[readers[0]] - base,
             uop_issue_cycle[readers[1]] - base, uop_issue_cycle[readers[2]] - base, uop_issue_cycle[readers[3]] - base,
             uop_issue_cycle[readers[4]] - base, uop_issue_cycle[readers[5]] - base, uop_issue_cycle[readers[6]] - base);
    drain(200);
    lane_plan = LANES_FREE;
  endtask

  // The FMADD on port 5 needs three lanes and the FDIVs behind it on that port need two. Each FDIV's
  // notice puts its writeback on the FMADD's slot for the next select in which port 5 leads a
  // three-lane hand-out, so only the passing guard lets the FMADD issue. Tag x is never woken, so
  // every other port keeps a bound demand of three.
  task automatic fmadd_behind_divides(string name);
    int x = 'h70;
    int packets [3];
    int madds [4];
    int waiting_fmadds [3];
    int fmadd;
    int divides [$];
    int divide_issues [int];
    int packet_taken [3] = '{80, 99, 106};
    int madd_taken [4] = '{83, 84, 102, 103};
    int waiting_taken [3] = '{85, 104, 105};
    int issued_divides = 0;
    int passes = 0;
    int fmadd_issues = 0;
    int fmadd_cycle = -1;
    int last_grant = -1;
    int base;
    int bound;
    bit late = 0;
    lane_scenario(LANES_BLOCKS);
    base = lane_plan_base;
    notice_delay = 2;
    notice_extra = 0;
    notice_min = 10;
    notice_max = 10;
    claim_tag(name, x);
    packets[0] = create_config(2, N, N, N, N);
    packets[1] = create_config(3, N, N, N, N);
    packets[2] = create_config(2, N, N, N, N);
    foreach (madds[i]) begin
      madds[i] = create_uop(OP_MADD, x, ready_tag(), ready_tag(), 0);
    end
    foreach (waiting_fmadds[i]) begin
      waiting_fmadds[i] = create_uop(OP_FMADD, x, ready_tag(), ready_tag(), 0);
    end
    fmadd = create_uop(OP_FMADD, ready_tag(), ready_tag(), ready_tag(), 0);
    for (int i = 0; i < 12; i++) begin
      divides.push_back(create_uop(OP_FDIV, ready_tag(), ready_tag(), -1, 0));
      divide_issues[divides[i]] = 0;
    end
    offer_in(80, packets[0], -1, -1, -1);
    offer_in(83, madds[0], -1, -1, -1);
    offer_in(84, madds[1], -1, -1, -1);
    offer_in(85, waiting_fmadds[0], -1, -1, -1);
    offer_in(86, fmadd, -1, -1, -1);
    foreach (divides[i]) begin
      offer_in(87 + i, divides[i], -1, -1, -1);
    end
    offer_in(99, packets[1], -1, -1, -1);
    offer_in(102, madds[2], -1, -1, -1);
    offer_in(103, madds[3], -1, -1, -1);
    offer_in(104, waiting_fmadds[1], -1, -1, -1);
    offer_in(105, waiting_fmadds[2], -1, -1, -1);
    offer_in(106, packets[2], -1, -1, -1);
    cycles(1);

    // taken in their cycles
    foreach (packets[i]) begin
      check_scenario_taken(name, "configuration packet", packets[i], packet_taken[i]);
    end
    foreach (madds[i]) begin
      check_scenario_taken(name, "MADD", madds[i], madd_taken[i]);
    end
    foreach (waiting_fmadds[i]) begin
      check_scenario_taken(name, "FMADD reading x", waiting_fmadds[i], waiting_taken[i]);
    end
    check_scenario_taken(name, "FMADD", fmadd, 86);
    foreach (divides[i]) begin
      check_scenario_taken(name, $sformatf("FDIV %0d", i), divides[i], 87 + i);
    end

    // Every FDIV granted ahead of the FMADD passes it, so the guard allows four. The bound of its
    // lanes counts the hand-outs from its D4 and from 64 cycles after port 5's last grant.
    bound = lane_bound(base + 90, 3);
    while (now < base + 520) begin
      cycles(1);
      for (int p = 0; p < 8; p++) begin
        int id;
        if (!seen_iss_valid[p]) begin
          continue;
        end
        id = payload_id(seen_iss_payload[46*p +: 46]);
        if (id == fmadd) begin
          fmadd_issues++;
          if (fmadd_issues > 1 || p != 5) begin
            miss($sformatf("%s: FMADD is on iss_* port %0d in cycle %0d of the scenario, issue %0d; once on port 5 expected",
                           name, p, now - base, fmadd_issues));
          end
          if (fmadd_cycle < 0) begin
            fmadd_cycle = now;
          end
        end else if (divide_issues.exists(id)) begin
          divide_issues[id]++;
          issued_divides++;
          if (p != 5 || divide_issues[id] > 1) begin
            miss($sformatf("%s: FDIV (micro-op %0d) is on iss_* port %0d in cycle %0d of the scenario, issue %0d; once on port 5 expected",
                           name, id, p, now - base, divide_issues[id]));
          end
          if (fmadd_cycle < 0) begin
            passes++;
            if (passes == 5) begin
              miss($sformatf("%s: FDIV (micro-op %0d) on iss_* in cycle %0d of the scenario is the fifth on port 5 ahead of the FMADD, four at most expected",
                             name, id, now - base));
            end
          end
        end
        if (p == 5 && fmadd_cycle < 0) begin
          last_grant = now - 1;
          bound = lane_bound((last_grant + 64 > base + 90) ? last_grant + 64 : base + 90, 3);
        end
      end
      if (fmadd_cycle < 0 && now > bound && !late) begin
        miss($sformatf("%s: FMADD is not on iss_* by cycle %0d of the scenario, the bound of its lanes counted from port 5's grant in %0d",
                       name, bound - base, last_grant - base));
        late = 1;
      end

      // Port 5 passes the FMADD with the FDIVs selected in 120, 136, 152 and 168, and next leads a
      // three-lane hand-out in 189.
      if (now == base + 191 && fmadd_cycle != now) begin
        miss($sformatf("%s: FMADD is not on iss_* in cycle 191 of the scenario", name));
      end

      if (divides.size() - issued_divides < 6 && group_queue.size() == 0) begin
        repeat (4) begin
          int id = create_uop(OP_FDIV, ready_tag(), ready_tag(), -1, 0);
          divides.push_back(id);
          divide_issues[id] = 0;
          push_group(id, -1, -1, -1);
        end
      end
    end
    if (fmadd_issues == 0) begin
      miss($sformatf("%s: FMADD is not on iss_* by cycle 520 of the scenario, after %0d FDIVs on port 5", name,
                     issued_divides));
    end
    $display("%s: FMADD on iss_* in cycle %0d of the scenario (bound %0d) after %0d FDIVs, port 5's last grant ahead of it in %0d, %0d FDIVs issued in all",
             name, (fmadd_cycle < 0) ? -1 : fmadd_cycle - base, bound - base, passes, last_grant - base, issued_divides);

    // The readers of x never issue, so a reset discards them before x is released.
    lane_plan = LANES_FREE;
    request_reset(5);
    drain(200);
    tag_state[x] = TAG_FINAL;
    tag_always_ready[x] = 1;
    rename_ready[x] = 1;
  endtask

  task automatic lane_starvation();
    divide_behind_madd("lanes, three in every cycle", LANES_THREE);
    divide_behind_madd("lanes, three and one in turn", LANES_ALTERNATING);
    fadd_behind_readers("lanes, sixteen in every fourth cycle");
    fmadd_behind_divides("lanes, two and three in blocks of eight cycles");
  endtask

  task automatic test_lanes();
    cycles(20);
    lane_starvation();
  endtask

  // The mutants check may report bit 4 of pin A of an adder in a queue's count of waiting entries
  // bound to port 1 (waiting_second in the issue queue) stuck at 0. No test can catch it. The count
  // loop gives each entry its own adder, and pin A of entry e's adder holds the count over entries
  // 0 to e-1, at most 15, so that bit is 0 in every state and the mutant changes no net. The check
  // proves this when its proof finishes in time, and then draws another mutant in its place.
  task automatic run_script();
    wait (now >= 0);
    case (test_name)
      "workload": test_workload();
      "peak": test_peak();
      "latency": test_latency();
      "wakeup": test_wakeup();
      "burst": test_burst();
      "calendar": test_calendar();
      "config": test_config();
      "reset": test_reset();
      "age": test_age();
      "random": test_random();
      "throttle": test_throttle();
      "lanes": test_lanes();
      "model": begin
        while (now < MODEL_LINES) begin
          cycles(1);
        end
        if (model_mismatches > 0) begin
          $display("model stimulus: %0d mismatching fields in all", model_mismatches);
        end
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  initial begin
    rst_n = 0;
    disp_valid = 0;
    disp_uop = 0;
    rfg_avail = 0;
    wk_valid = 0;
    wk_tag = 0;
    dvn_valid = 0;
    dvn_cycles = 0;
    kill_valid = 0;
    kill_tag = 0;
    scan_en = 0;
    scan_in = 0;
    setup();
    if (test_name == "reset") begin
      reset_length = 4;
      generate_mode = GENERATE_RANDOM;
      decoy_rate = 300;
    end
    if (test_name == "model") begin
      max_cycles = MODEL_LINES + 20;
      load_model_files();
    end
    fork
      run_clock();
      run_cycles();
      run_script();
    join_none
  end
endmodule
