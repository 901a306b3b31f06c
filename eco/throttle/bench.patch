diff --git a/tb/dorris_iq_tb.sv b/tb/dorris_iq_tb.sv
index dfb205e..1e4505a 100644
--- a/tb/dorris_iq_tb.sv
+++ b/tb/dorris_iq_tb.sv
@@ -94,6 +94,8 @@ class dorris_iq_model;
   int freed_last [4];
   bit [1:0] policy;
   int limit [4];
+  bit [1:0] throttle;
+  int throttle_wait;  // cycles after this one that disp_ready stays low
   bit pointer [2];
 
   // QUEUES
@@ -278,6 +280,8 @@ class dorris_iq_model;
       end
     end
     policy = 0;
+    throttle = 0;
+    throttle_wait = 0;
     rotation = 0;
     for (int p = 0; p < 8; p++) begin
       budget[p] = 0;
@@ -484,10 +488,12 @@ class dorris_iq_model;
     int next_limit [4];
     int taken_of_class [2];
     bit next_disp_ready;
+    bit [1:0] throttle_in_force;
     int next_budget [8];
     int next_lane_of [8][3];
 
     taken = rst_n && disp_ready && (valid_in != 0);
+    throttle_in_force = throttle;
     current = entry;
 
     // SELECT
@@ -809,6 +815,7 @@ class dorris_iq_model;
         for (int q = 0; q < 4; q++) begin
           next_limit[q] = clamp_limit(int'(d1_uop[s].payload[2 + 6*q +: 6]));
         end
+        throttle = d1_uop[s].payload[27:26];
       end
     end
     policy = next_policy;
@@ -841,6 +848,14 @@ class dorris_iq_model;
         next_disp_ready = 0;
       end
     end
+    if (taken) begin
+      throttle_wait = throttle_in_force;
+    end else if (throttle_wait > 0) begin
+      throttle_wait--;
+    end
+    if (throttle_wait > 0) begin
+      next_disp_ready = 0;
+    end
 
     // LANES FOR THE NEXT SELECT
     hand_out_lanes(next_budget, next_lane_of);
@@ -915,6 +930,7 @@ module dorris_iq_tb;
   localparam int RECENT_TAGS = 16;
   localparam int HISTORY = 4;
   localparam int MODEL_LINES = 4000;
+  localparam int LOGGED_CYCLES = 20000;
 
   localparam int UOP_CREATED = 0;
   localparam int UOP_TAKEN = 1;
@@ -1010,6 +1026,7 @@ module dorris_iq_tb;
 
   // RUN SETTINGS
   string test_name;
+  string part;  // one part of test=throttle, or all
   int seed;
   real period_ns;
   int max_cycles;
@@ -1144,6 +1161,11 @@ module dorris_iq_tb;
   int notices_sent;
   int taken_uops;
 
+  // HANDSHAKE OF EVERY CYCLE
+  bit ready_log [LOGGED_CYCLES];
+  bit offered_log [LOGGED_CYCLES];
+  bit taken_log [LOGGED_CYCLES];
+
   // ISSUES OF THE LAST CYCLES
   int issue_log_cycle [$];
   int issue_log_port [$];
@@ -1177,9 +1199,11 @@ module dorris_iq_tb;
   // SETUP
   task automatic setup();
     test_name = "workload";
+    part = "all";
     seed = 1;
     period_ns = 1.25;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("part=%s", part));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     random = new(seed * 7919 + test_name.len());
@@ -1541,6 +1565,12 @@ module dorris_iq_tb;
     return id;
   endfunction
 
+  function automatic int create_throttle(int throttle, int policy);
+    int id = create_config(policy, N, N, N, N);
+    uop_payload[id][27:26] = throttle[1:0];
+    return id;
+  endfunction
+
   // unpipelined micro-ops are held back while a class already has enough of them waiting
   function automatic bit [11:0] choose_opcode(int fp);
     int weight [11];
@@ -2344,6 +2374,11 @@ module dorris_iq_tb;
         short_reset_offers++;
       end
     end
+    if (now < LOGGED_CYCLES) begin
+      ready_log[now] = seen_disp_ready;
+      offered_log[now] = presenting_group;
+      taken_log[now] = drive_rst_n && seen_disp_ready && drive_valid != 0;
+    end
     accept_group();
     model.step(drive_rst_n, drive_valid, drive_uop, drive_avail, drive_wake_valid, drive_wake_tag,
                drive_notice_valid, drive_notice_cycles, drive_kill_valid, drive_kill_tag);
@@ -2444,6 +2479,13 @@ module dorris_iq_tb;
       end
     end
     line = stimulus[now];
+    // The trace is release 1.2's, whose packets carry filler in bits 27:26. Clear it so that T
+    // stays 0 and the outputs are release 1.2's.
+    for (int s = 0; s < 4; s++) begin
+      if (line[107 + 77*s + 76]) begin
+        line[107 + 77*s + 26 +: 2] = 0;
+      end
+    end
     rst_n = line[419];
     disp_valid = line[418:415];
     disp_uop = line[414:107];
@@ -3227,6 +3269,214 @@ module dorris_iq_tb;
     drain(600);
   endtask
 
+  // DISPATCH THROTTLE
+  function automatic int ready_uop(bit fp);
+    return create_uop(fp ? OP_FCVT_F_I : OP_MUL, random.range(0, PERMANENT_TAGS - 1), random.range(0, PERMANENT_TAGS - 1),
+                      -1, 0);
+  endfunction
+
+  // two integer and two FP micro-ops, or a packet of the given T in packet_slot
+  function automatic int throttle_group(int packet_slot, int throttle);
+    int ids [4];
+    for (int s = 0; s < 4; s++) begin
+      ids[s] = (s == packet_slot) ? create_throttle(throttle, 0) : ready_uop(s % 2);
+    end
+    push_group(ids[0], ids[1], ids[2], ids[3]);
+    return ids[0];
+  endfunction
+
+  task automatic throttle_from(int throttle);
+    void'(throttle_group(0, throttle));
+    drain(300);
+    decoy_rate = 500;
+  endtask
+
+  // groups pushed together, the first offered in start, are taken at the given offsets from start
+  task automatic expect_taken(string name, int start, int ids [$], int offsets [$]);
+    string seen = "";
+    string wanted = "";
+    bit wrong = 0;
+    while (group_queue.size() > 0 && now < start + 100) begin
+      cycles(1);
+    end
+    drain(300);
+    foreach (ids[i]) begin
+      int cycle = uop_taken_cycle[ids[i]];
+      seen = {seen, (cycle < 0) ? " never" : $sformatf(" %0d", cycle - start)};
+      wanted = {wanted, $sformatf(" %0d", offsets[i])};
+      if (cycle < 0 || cycle - start != offsets[i]) begin
+        wrong = 1;
+      end
+    end
+    $display("throttle, %s: groups taken at%s", name, seen);
+    require(!wrong, $sformatf("throttle, %s: groups offered from cycle %0d taken at%s, at%s expected", name, start, seen,
+                              wanted));
+  endtask
+
+  // from T = old_throttle, the first group carries a packet of new_throttle in packet_slot
+  task automatic throttle_case(string name, int old_throttle, int packet_slot, int new_throttle, int offsets [$]);
+    int ids [$];
+    int start;
+    throttle_from(old_throttle);
+    start = now + 1;
+    ids.push_back(throttle_group(packet_slot, new_throttle));
+    for (int g = 1; g < offsets.size(); g++) begin
+      ids.push_back(throttle_group(-1, 0));
+    end
+    expect_taken(name, start, ids, offsets);
+  endtask
+
+  // rename offers a balanced group in every cycle
+  task automatic throttle_rates();
+    dependency_rate = 150;
+    external_rate = 20;
+    external_delay_min = 2;
+    external_delay_max = 6;
+    for (int throttle = 0; throttle < 4; throttle++) begin
+      int first = -1;
+      int wrong = 0;
+      string pattern = "";
+      real rate;
+      drain(300);
+      push_group(create_throttle(throttle, 0), -1, -1, -1);
+      generate_mode = GENERATE_BALANCED;
+      cycles(24);
+      window_start = now + 1;
+      window_end = window_start + 240;
+      window_uops = 0;
+      window_gaps = 0;
+      cycles(240);
+      for (int c = window_start; c < window_end; c++) begin
+        bit expected;
+        if (first < 0 && ready_log[c]) begin
+          first = c;
+        end
+        expected = first >= 0 && (c - first) % (throttle + 1) == 0;
+        if (ready_log[c] != expected || taken_log[c] != expected) begin
+          wrong++;
+        end
+        if (c < window_start + 16) begin
+          pattern = {pattern, ready_log[c] ? "1" : "0"};
+        end
+      end
+      rate = real'(window_uops) / 240.0;
+      $display("FIGURE throttle_%0d_upc %0.2f", throttle, rate);
+      require(window_gaps == 0 && first >= 0 && first <= window_start + throttle && wrong == 0,
+              $sformatf("T = %0d: disp_ready from cycle %0d reads %s..., %0d cycles off one group taken every %0d cycles",
+                        throttle, window_start, pattern, wrong, throttle + 1));
+      require(window_uops * (throttle + 1) == 960, $sformatf("T = %0d: %0d micro-ops taken in 240 cycles, %0d expected",
+                                                             throttle, window_uops, 960 / (throttle + 1)));
+    end
+    drain(300);
+  endtask
+
+  task automatic throttle_packet();
+    throttle_case("packet in slot 0 sets T from 0 to 3", 0, 0, 3, '{0, 1, 2, 6, 10});
+    throttle_case("packet in slot 3 sets T from 1 to 3", 1, 3, 3, '{0, 2, 6, 10});
+    throttle_case("packet in slot 1 sets T from 2 to 0", 2, 1, 0, '{0, 3, 4, 5});
+  endtask
+
+  task automatic throttle_pairs();
+    int ids [$];
+    int start;
+    int lead;
+
+    // T = 1 in slot 0, T = 3 in slot 2
+    throttle_from(0);
+    start = now + 1;
+    lead = create_throttle(1, 0);
+    push_group(lead, ready_uop(1), create_throttle(3, 0), ready_uop(1));
+    ids.push_back(lead);
+    for (int g = 0; g < 3; g++) begin
+      ids.push_back(throttle_group(-1, 0));
+    end
+    expect_taken("packets of T = 1 and 3 in slots 0 and 2", start, ids, '{0, 1, 2, 6});
+
+    // T = 3 in slot 1, T = 1 and the first-queue policy in slot 3
+    throttle_from(0);
+    ids.delete();
+    start = now + 1;
+    lead = ready_uop(0);
+    push_group(lead, create_throttle(3, 0), ready_uop(0), create_throttle(1, 2));
+    ids.push_back(lead);
+    for (int g = 0; g < 4; g++) begin
+      ids.push_back(throttle_group(-1, 0));
+    end
+    expect_taken("packets of T = 3 and 1 in slots 1 and 3", start, ids, '{0, 1, 2, 4, 6});
+  endtask
+
+  task automatic throttle_waits();
+    int ids [$];
+    int start;
+    throttle_case("T from 3 to 1 in its group's wait", 3, 2, 1, '{0, 4, 6, 8});
+    throttle_case("T from 2 to 3 in its group's wait", 2, 0, 3, '{0, 3, 7, 11});
+    throttle_case("T from 3 to 0 in its group's wait", 3, 3, 0, '{0, 4, 5, 6});
+
+    // rename offers nothing from the end of the wait until 9 cycles after the group
+    throttle_from(3);
+    start = now + 1;
+    ids.push_back(throttle_group(-1, 0));
+    while (uop_taken_cycle[ids[0]] < 0 && now < start + 20) begin
+      cycles(1);
+    end
+    cycles(8);
+    ids.push_back(throttle_group(-1, 0));
+    ids.push_back(throttle_group(-1, 0));
+    expect_taken("T = 3 with no group offered in 4 to 8", start, ids, '{0, 9, 13});
+  endtask
+
+  // resets from 1 to 4 cycles after a group taken under T = 3
+  task automatic throttle_reset();
+    dependency_rate = 150;
+    external_rate = 20;
+    for (int round = 0; round < 4; round++) begin
+      int length = 4 + round / 2;
+      int last;
+      int first_after;
+      string text;
+      push_group(create_throttle(3, 0), -1, -1, -1);
+      generate_mode = GENERATE_BALANCED;
+      cycles(30);
+      while (!taken_log[now]) begin
+        cycles(1);
+      end
+      last = now;
+      cycles(round);
+      request_reset(length);
+      cycles(length + 8);
+      first_after = reset_start + length + 3;
+      text = $sformatf("throttle, reset from cycle %0d for %0d cycles, %0d after a group taken under T = 3: groups taken in k+3 to k+5 %b%b%b",
+                       reset_start, length, reset_start - last, taken_log[first_after], taken_log[first_after + 1],
+                       taken_log[first_after + 2]);
+      $display("%s", text);
+      require(taken_log[last - 4] && !taken_log[last - 3] && !taken_log[last - 2] && !taken_log[last - 1],
+              $sformatf("groups before the reset from cycle %0d are not taken every 4 cycles", reset_start));
+      require(offered_log[first_after] && taken_log[first_after] && taken_log[first_after + 1] && taken_log[first_after + 2],
+              text);
+      drain(300);
+    end
+  endtask
+
+  task automatic test_throttle();
+    cycles(90);
+    if (part == "all" || part == "rates") begin
+      throttle_rates();
+    end
+    if (part == "all" || part == "packet") begin
+      throttle_packet();
+    end
+    if (part == "all" || part == "pairs") begin
+      throttle_pairs();
+    end
+    if (part == "all" || part == "waits") begin
+      throttle_waits();
+    end
+    if (part == "all" || part == "reset") begin
+      throttle_reset();
+    end
+    require(part inside {"all", "rates", "packet", "pairs", "waits", "reset"}, $sformatf("unknown part %s", part));
+  endtask
+
   // The mutants check may report bit 4 of pin A of an adder in a queue's count of waiting entries
   // bound to port 1 (waiting_second in the issue queue) stuck at 0. No test can catch it. The count
   // loop gives each entry its own adder, and pin A of entry e's adder holds the count over entries
@@ -3245,6 +3495,7 @@ module dorris_iq_tb;
       "reset": test_reset();
       "age": test_age();
       "random": test_random();
+      "throttle": test_throttle();
       "model": begin
         while (now < MODEL_LINES) begin
           cycles(1);
