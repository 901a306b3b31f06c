`ifndef DORRIS_IQ_MODEL_SVH
`define DORRIS_IQ_MODEL_SVH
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

  // READ LANES
  int rotation;
  int budget [8];
  int lane_of [8][3];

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
  int buffer_peak;
  int age_inversions;
  int older_higher_grants;
  int older_lower_grants;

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
    buffer_peak = 0;
    age_inversions = 0;
    older_higher_grants = 0;
    older_lower_grants = 0;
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
    rotation = 0;
    for (int p = 0; p < 8; p++) begin
      budget[p] = 0;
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
    if (kill_valid && kill_tag == tag) begin
      return 0;
    end
    return ready || woken;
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
  function void hand_out_lanes(output int next_budget [8], output int next_lane_of [8][3]);
    int order [8];
    int position_port [18];
    int position_source [18];
    int positions;
    int lane;
    for (int i = 0; i < 4; i++) begin
      int q = (rotation + i) % 4;
      order[2*i] = 2*q;
      order[2*i + 1] = 2*q + 1;
    end
    positions = 0;
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 3; k++) begin
        position_port[positions] = order[i];
        position_source[positions] = k;
        positions++;
      end
    end
    for (int k = 0; k < 3; k++) begin
      for (int i = 2; i < 8; i++) begin
        position_port[positions] = order[i];
        position_source[positions] = k;
        positions++;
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
    int next_budget [8];
    int next_lane_of [8][3];

    taken = rst_n && disp_ready && (valid_in != 0);
    current = entry;

    // SELECT
    for (int p = 0; p < 8; p++) begin
      int q = p / 2;
      int requesters = 0;
      int lowest = N;
      grant[p] = -1;
      for (int e = 0; e < N; e++) begin
        model_entry_t candidate = current[q][e];
        int block;
        if (candidate.state != WAITING || candidate.port != p[0]) begin
          continue;
        end
        if (!all_ready(candidate.uop)) begin
          continue;
        end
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
        requesters++;
        if (e < lowest) begin
          lowest = e;
        end
        if (grant[p] < 0 || candidate.age < current[q][grant[p]].age) begin
          grant[p] = e;
        end
      end
      if (requesters > 1 && p % 2 == 1) begin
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
      if (next_buffer_count[c] > buffer_peak) begin
        buffer_peak = next_buffer_count[c];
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

    // LANES FOR THE NEXT SELECT
    hand_out_lanes(next_budget, next_lane_of);
    budget = next_budget;
    lane_of = next_lane_of;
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
`endif
