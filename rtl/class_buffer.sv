// In-order steering buffer of one class, and the pick of the micro-op each of its queues takes.
module class_buffer
  import dorris_iq_pkg::*;
(
  input  logic clk,
  input  logic rst_d,
  input  logic scan_en,
  input  logic [SLOTS-1:0] group_member,        // D1 slot holds a micro-op of this class
  input  uop_t [SLOTS-1:0] group_uop,           // D1 slots with this cycle's snoop applied
  input  logic [WAKEUPS-1:0] wake_valid,
  input  logic [WAKEUPS-1:0][TAG_BITS-1:0] wake_tag,
  input  logic kill_valid,
  input  logic [TAG_BITS-1:0] kill_tag,
  input  logic [1:0] steered_count,             // candidates leaving from the front
  input  logic [1:0] oldest_to,                 // queue taking the oldest candidate
  output logic [3:0] candidates,                // buffered and D1 micro-ops of the class
  output uop_t [1:0] load_uop                   // micro-op for each queue of the class
);

  localparam int DEPTH = CLASS_BUFFER_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int BANKS = SLOTS;                 // write banks, entry i in bank i mod BANKS
  localparam int BANK_BITS = $clog2(BANKS);

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic [SLOTS-1:0][BANK_BITS-1:0] slot_bank;
  logic [SLOTS-1:0] first_member;
  logic [SLOTS-1:0] second_member;
  logic [2:0] group_count;
  logic [BANKS-1:0][SLOTS-1:0] bank_select;
  uop_t [BANKS-1:0] bank_uop;
  logic [DEPTH-1:0] write;
  logic [DEPTH-1:0] entry_clk;
  uop_t [DEPTH-1:0] stored_uop;
  logic [POINTER_BITS-2:0] even_index;
  logic [POINTER_BITS-2:0] odd_index;
  uop_t even_uop;
  uop_t odd_uop;

  // GROUP RANKS AND WRITE POSITIONS
  // The class's D1 micro-ops are written behind the buffered ones every cycle. Those steered
  // at once are passed by the head in the same cycle, so the write never waits for steering.
  always_comb begin
    logic [2:0] rank;
    rank = 3'd0;
    for (int j = 0; j < SLOTS; j++) begin
      first_member[j] = group_member[j] && (rank == 3'd0);
      second_member[j] = group_member[j] && (rank == 3'd1);
      slot_bank[j] = tail[BANK_BITS-1:0] + BANK_BITS'(rank);
      rank = rank + {2'b00, group_member[j]};
    end
    group_count = rank;
  end

  // WRITE BANKS
  // The group's micro-ops take consecutive positions, so no two of them fall in one bank.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_uop[b] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        bank_select[b][j] = group_member[j] && (slot_bank[j] == BANK_BITS'(b));
        bank_uop[b] = bank_uop[b] | ({$bits(uop_t){bank_select[b][j]}} & group_uop[j]);
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic [POINTER_BITS-1:0] offset;            // distance from the tail
    uop_t incoming;
    source_t [SOURCES-1:0] sources;
    payload_t payload;

    assign offset = POINTER_BITS'(i) - tail;
    assign write[i] = offset < group_count;
    assign incoming = bank_uop[i % BANKS];

    clock_gate data_gate (
      .clk(clk),
      .enable(write[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      payload <= incoming.payload;
    end

    for (genvar k = 0; k < SOURCES; k++) begin : source
      dispatch_source snooped (
        .clk(clk),
        .data_clk(entry_clk[i]),
        .load(write[i]),
        .incoming(incoming.sources[k]),
        .wake_valid(wake_valid),
        .wake_tag(wake_tag),
        .kill_valid(kill_valid),
        .kill_tag(kill_tag),
        .source(sources[k])
      );
    end

    assign stored_uop[i] = {sources, payload};
  end

  // OLDEST TWO CANDIDATES
  // The oldest two buffered micro-ops sit at head and head+1, one in an even entry and one in an odd one.
  assign even_index = head[POINTER_BITS-1:1] + (POINTER_BITS-1)'(head[0]);
  assign odd_index = head[POINTER_BITS-1:1];

  always_comb begin
    even_uop = '0;
    odd_uop = '0;
    for (int i = 0; i < DEPTH / 2; i++) begin
      even_uop = even_uop | ({$bits(uop_t){even_index == (POINTER_BITS-1)'(i)}} & stored_uop[2*i]);
      odd_uop = odd_uop | ({$bits(uop_t){odd_index == (POINTER_BITS-1)'(i)}} & stored_uop[2*i+1]);
    end
  end

  // TRANSPORT LOADS
  // Each queue picks its micro-op straight from the even read, the odd read and the D1 slots. The
  // D1 group is read from its register, so the candidate path never runs through the buffer write.
  for (genvar k = 0; k < 2; k++) begin : queue
    logic pick_even;
    logic pick_odd;
    logic pick_first;
    logic pick_second;
    logic [SLOTS-1:0] pick_slot;

    always_comb begin
      if (count == '0) begin
        pick_even = 1'b0;
        pick_odd = 1'b0;
        pick_first = oldest_to[k];
        pick_second = !oldest_to[k];
      end else if (oldest_to[k]) begin
        pick_even = !head[0];
        pick_odd = head[0];
        pick_first = 1'b0;
        pick_second = 1'b0;
      end else if (count == COUNT_BITS'(1)) begin
        pick_even = 1'b0;
        pick_odd = 1'b0;
        pick_first = 1'b1;
        pick_second = 1'b0;
      end else begin
        pick_even = head[0];
        pick_odd = !head[0];
        pick_first = 1'b0;
        pick_second = 1'b0;
      end
    end

    assign pick_slot = ({SLOTS{pick_first}} & first_member) | ({SLOTS{pick_second}} & second_member);

    always_comb begin
      load_uop[k] = ({$bits(uop_t){pick_even}} & even_uop) | ({$bits(uop_t){pick_odd}} & odd_uop);
      for (int j = 0; j < SLOTS; j++) begin
        load_uop[k] = load_uop[k] | ({$bits(uop_t){pick_slot[j]}} & group_uop[j]);
      end
    end
  end

  // POINTERS AND COUNT
  assign candidates = count + COUNT_BITS'(group_count);

  always_ff @(posedge clk) begin
    if (rst_d) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + POINTER_BITS'(steered_count);
      tail <= tail + group_count;
      count <= candidates - COUNT_BITS'(steered_count);
    end
  end

endmodule
