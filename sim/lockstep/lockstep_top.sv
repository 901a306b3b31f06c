// A released Dorris-IQ and a later one on one set of inputs, with coverage taps into the released one.
module lockstep_top (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] disp_valid,
  input  logic [307:0] disp_uop,
  input  logic [15:0] rfg_avail,
  input  logic [5:0] wk_valid,
  input  logic [47:0] wk_tag,
  input  logic [3:0] dvn_valid,
  input  logic [23:0] dvn_cycles,
  input  logic kill_valid,
  input  logic [7:0] kill_tag,
  input  logic scan_en,
  input  logic [15:0] scan_in,

  output logic release_disp_ready,
  output logic [7:0] release_iss_valid,
  output logic [367:0] release_iss_payload,
  output logic [119:0] release_iss_lane,
  output logic [15:0] release_rfr_valid,
  output logic [127:0] release_rfr_tag,
  output logic [15:0] release_scan_out,

  output logic work_disp_ready,
  output logic [7:0] work_iss_valid,
  output logic [367:0] work_iss_payload,
  output logic [119:0] work_iss_lane,
  output logic [15:0] work_rfr_valid,
  output logic [127:0] work_rfr_tag,
  output logic [15:0] work_scan_out,

  output logic [63:0] cover_events
);

  // DESIGNS
  r13_dorris_iq release_design (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .disp_ready(release_disp_ready),
    .iss_valid(release_iss_valid),
    .iss_payload(release_iss_payload),
    .iss_lane(release_iss_lane),
    .rfr_valid(release_rfr_valid),
    .rfr_tag(release_rfr_tag),
    .rfg_avail(rfg_avail),
    .wk_valid(wk_valid),
    .wk_tag(wk_tag),
    .dvn_valid(dvn_valid),
    .dvn_cycles(dvn_cycles),
    .kill_valid(kill_valid),
    .kill_tag(kill_tag),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(release_scan_out)
  );

  dorris_iq work_design (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .disp_ready(work_disp_ready),
    .iss_valid(work_iss_valid),
    .iss_payload(work_iss_payload),
    .iss_lane(work_iss_lane),
    .rfr_valid(work_rfr_valid),
    .rfr_tag(work_rfr_tag),
    .rfg_avail(rfg_avail),
    .wk_valid(wk_valid),
    .wk_tag(wk_tag),
    .dvn_valid(dvn_valid),
    .dvn_cycles(dvn_cycles),
    .kill_valid(kill_valid),
    .kill_tag(kill_tag),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(work_scan_out)
  );

  // QUEUE STATES
  logic [3:0] queue_full;
  logic [3:0] queue_kill_ready;                  // a kill clears a source already woken
  logic [3:0] queue_kill_with_wake;              // kill and wakeup of one tag on a source
  logic [3:0] held_returned;
  logic [3:0] unit_returned;
  logic [3:0] unit_wait;                         // an unpipelined entry ready but its unit busy
  logic [3:0] awaiting_notice;
  logic [3:0] late_notice;                       // notice while the unit awaits none
  logic [3:0] lane_masked;
  logic [3:0] slot_masked;
  logic [3:0] age_contest;                       // two or more requests on one port

  for (genvar q = 0; q < 4; q++) begin : queue
    logic [15:0] kill_ready;
    logic [15:0] kill_with_wake;
    logic [15:0] waiting;
    logic [15:0] operands_ready;
    logic [15:0] lanes_short;
    logic [15:0] slot_busy;
    logic [15:0] unit_blocked;
    logic [1:0][15:0] requests;

    for (genvar e = 0; e < 16; e++) begin : entry
      logic [2:0] valid;
      logic [2:0] ready;
      logic [2:0] kill_hit;
      logic [2:0] wake_hit;
      logic second;
      logic unpipelined;
      logic [1:0] latency;

      assign valid = release_design.queue[q].issue_queue.entry[e].stored_valid;
      assign ready = release_design.queue[q].issue_queue.entry[e].ready;
      assign kill_hit = release_design.queue[q].issue_queue.entry[e].kill_hit;
      assign wake_hit[0] = |release_design.queue[q].issue_queue.entry[e].source[0].wake_match;
      assign wake_hit[1] = |release_design.queue[q].issue_queue.entry[e].source[1].wake_match;
      assign wake_hit[2] = |release_design.queue[q].issue_queue.entry[e].source[2].wake_match;
      assign second = release_design.queue[q].issue_queue.entry[e].stored_second;
      assign unpipelined = release_design.queue[q].issue_queue.entry[e].stored_unpipelined;
      assign latency = release_design.queue[q].issue_queue.entry[e].stored_latency;

      assign kill_ready[e] = !release_design.queue[q].issue_queue.free[e] && |(valid & ready & kill_hit);
      assign kill_with_wake[e] = !release_design.queue[q].issue_queue.free[e] && |(valid & kill_hit & wake_hit);
      assign lanes_short[e] = second ? !release_design.queue[q].issue_queue.entry[e].lanes_second
                                     : !release_design.queue[q].issue_queue.entry[e].lanes_first;
      assign slot_busy[e] = !unpipelined && !release_design.queue[q].issue_queue.slot_free[second][latency];
      assign unit_blocked[e] = unpipelined && !release_design.queue[q].issue_queue.unit_free;
    end

    assign waiting = release_design.queue[q].issue_queue.waiting;
    assign operands_ready = release_design.queue[q].issue_queue.operands_ready;
    assign requests[0] = release_design.queue[q].issue_queue.eligible[0] & operands_ready;
    assign requests[1] = release_design.queue[q].issue_queue.eligible[1] & operands_ready;

    assign queue_full[q] = release_design.queue[q].issue_queue.free == '0;
    assign queue_kill_ready[q] = |kill_ready;
    assign queue_kill_with_wake[q] = |kill_with_wake;
    assign held_returned[q] = |(release_design.queue[q].issue_queue.held & release_design.queue[q].issue_queue.killed);
    assign unit_returned[q] = release_design.queue[q].issue_queue.unit_release;
    assign unit_wait[q] = |(waiting & operands_ready & unit_blocked);
    assign awaiting_notice[q] = release_design.queue[q].issue_queue.calendar.awaiting;
    assign late_notice[q] = release_design.queue[q].issue_queue.calendar.notice_valid
                            && !release_design.queue[q].issue_queue.calendar.awaiting;
    assign lane_masked[q] = |(waiting & operands_ready & lanes_short);
    assign slot_masked[q] = |(waiting & operands_ready & ~lanes_short & slot_busy);
    assign age_contest[q] = ((requests[0] & (requests[0] - 16'd1)) != '0) || ((requests[1] & (requests[1] - 16'd1)) != '0);
  end

  // DISPATCH STATES
  logic [3:0] at_limit;
  logic [1:0] buffer_full;
  logic [1:0] buffer_deep;
  logic [1:0] policy;
  logic small_limit;
  logic [3:0] group_kill_ready;
  logic [3:0] group_kill_with_wake;
  logic [3:0] transport_kill_ready;
  logic [3:0] transport_kill_with_wake;
  logic [1:0] buffer_kill_ready;
  logic [1:0] buffer_kill_with_wake;

  for (genvar c = 0; c < 2; c++) begin : class_state
    logic [3:0] count;
    logic [2:0] head;
    logic [7:0] kill_ready;
    logic [7:0] kill_with_wake;

    assign count = release_design.dispatch.class_steering[c].buffer.count;
    assign head = release_design.dispatch.class_steering[c].buffer.head;
    assign buffer_full[c] = count == 4'd8;
    assign buffer_deep[c] = count >= 4'd5;

    for (genvar k = 0; k < 2; k++) begin : queue_count
      assign at_limit[2*c + k] = release_design.dispatch.class_steering[c].steer.count[k]
                                 >= release_design.dispatch.limit[2*c + k];
    end

    for (genvar i = 0; i < 8; i++) begin : entry
      logic occupied;
      logic [2:0] kill_hit;
      logic [2:0] wake_hit;
      logic [2:0] ready;

      assign occupied = {1'b0, 3'(i - head)} < count;
      for (genvar k = 0; k < 3; k++) begin : source
        assign kill_hit[k] = release_design.dispatch.class_steering[c].buffer.entry[i].source[k].snooped.snoop.kill_match;
        assign wake_hit[k] = |release_design.dispatch.class_steering[c].buffer.entry[i].source[k].snooped.snoop.wake_match;
        assign ready[k] = release_design.dispatch.class_steering[c].buffer.entry[i].source[k].snooped.stored_ready
                          && release_design.dispatch.class_steering[c].buffer.entry[i].source[k].snooped.stored_valid;
      end
      assign kill_ready[i] = occupied && |(kill_hit & ready);
      assign kill_with_wake[i] = occupied && |(kill_hit & wake_hit);
    end

    assign buffer_kill_ready[c] = |kill_ready;
    assign buffer_kill_with_wake[c] = |kill_with_wake;
  end

  for (genvar j = 0; j < 4; j++) begin : group_slot
    logic member;
    logic [2:0] kill_hit;
    logic [2:0] wake_hit;
    logic [2:0] ready;

    assign member = release_design.dispatch.group_member[0][j] || release_design.dispatch.group_member[1][j];
    for (genvar k = 0; k < 3; k++) begin : source
      assign kill_hit[k] = release_design.dispatch.slot[j].source[k].snoop.kill_match;
      assign wake_hit[k] = |release_design.dispatch.slot[j].source[k].snoop.wake_match;
      assign ready[k] = release_design.dispatch.slot[j].stored_sources[k].ready
                        && release_design.dispatch.slot[j].stored_sources[k].valid;
    end
    assign group_kill_ready[j] = member && |(kill_hit & ready);
    assign group_kill_with_wake[j] = member && |(kill_hit & wake_hit);
  end

  for (genvar q = 0; q < 4; q++) begin : transport
    logic [2:0] kill_hit;
    logic [2:0] wake_hit;
    logic [2:0] ready;

    // The transport register keeps no snoop of its own, so the taps read the queue's compare on arrival.
    for (genvar k = 0; k < 3; k++) begin : source
      assign kill_hit[k] = release_design.queue[q].issue_queue.alloc_source[k].incoming_kill_match;
      assign wake_hit[k] = |release_design.queue[q].issue_queue.alloc_source[k].incoming_wake_match;
      assign ready[k] = release_design.dispatch.queue[q].transport.uop.sources[k].ready
                        && release_design.dispatch.queue[q].transport.uop.sources[k].valid;
    end
    assign transport_kill_ready[q] = release_design.dispatch.queue[q].transport.valid && |(kill_hit & ready);
    assign transport_kill_with_wake[q] = release_design.dispatch.queue[q].transport.valid && |(kill_hit & wake_hit);
  end

  assign policy = release_design.dispatch.policy;
  always_comb begin
    small_limit = 1'b0;
    for (int q = 0; q < 4; q++) begin
      small_limit = small_limit || (release_design.dispatch.limit[q] <= 6'd2);
    end
  end

  // THROTTLE STATES
  // Every tap is a register, or a flop of this harness, so the vector read after the clock edge
  // gives the state of the cycle that follows it. throttle_hold is high in exactly the cycles whose
  // disp_ready the wait alone holds low, out of reset and with room in both class buffers.
  logic [1:0] throttle;
  logic [1:0] throttle_wait;
  logic [1:0] throttle_before;
  logic throttle_hold;
  logic throttle_change_in_wait;
  logic throttle_reset_in_wait;

  assign throttle = release_design.dispatch.throttle;
  assign throttle_wait = release_design.dispatch.throttle_wait;

  always_ff @(posedge clk) begin
    throttle_before <= throttle;
    throttle_hold <= !(release_design.dispatch.rst_p || release_design.dispatch.rst_d)
                     && (&release_design.dispatch.room) && !release_design.dispatch.wait_over;
  end

  assign throttle_change_in_wait = throttle != throttle_before && throttle_wait != 2'd0;
  assign throttle_reset_in_wait = release_design.dispatch.rst_p && throttle_wait != 2'd0;

  // EVENT VECTOR
  // The order matches the event table in lockstep_main.cpp, bit 0 last.
  assign cover_events = {
    22'd0,
    throttle_reset_in_wait,
    throttle_change_in_wait,
    throttle_hold,
    4'(1) << throttle,
    small_limit,
    4'(1) << policy,
    |age_contest,
    |slot_masked,
    |lane_masked,
    |late_notice,
    awaiting_notice,
    unit_wait,
    |unit_returned,
    |held_returned,
    |queue_kill_with_wake,
    |queue_kill_ready,
    |{group_kill_with_wake, transport_kill_with_wake, buffer_kill_with_wake},
    |{group_kill_ready, transport_kill_ready, buffer_kill_ready},
    buffer_deep,
    buffer_full,
    at_limit,
    queue_full
  };

endmodule
