// In-order steering buffer of one class, holding micro-ops that wait for a queue.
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
  output logic [3:0] candidates,                // buffered and D1 micro-ops of the class
  output uop_t oldest_uop,
  output uop_t second_uop
);

  localparam int DEPTH = CLASS_BUFFER_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic [SLOTS-1:0][POINTER_BITS-1:0] slot_position;
  logic [2:0] group_count;
  logic [DEPTH-1:0][SLOTS-1:0] write_select;
  logic [DEPTH-1:0] write;
  uop_t [DEPTH-1:0] incoming;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][SOURCES-1:0] source_valid;
  logic [DEPTH-1:0][SOURCES-1:0][TAG_BITS-1:0] source_tag;
  logic [DEPTH-1:0][SOURCES-1:0] source_ready;
  logic [DEPTH-1:0][SOURCES-1:0] snooped_ready;
  payload_t [DEPTH-1:0] payload;
  uop_t [DEPTH-1:0] entry_next;
  logic [DEPTH-1:0] oldest_select;
  logic [DEPTH-1:0] second_select;

  // GROUP WRITE POSITIONS
  // The class's D1 micro-ops are written behind the buffered ones every cycle. Those steered
  // at once are passed by the head in the same cycle, so the write never waits for steering.
  always_comb begin
    logic [2:0] offset;
    offset = 3'd0;
    for (int j = 0; j < SLOTS; j++) begin
      slot_position[j] = tail + POINTER_BITS'(offset);
      offset = offset + {2'b00, group_member[j]};
    end
    group_count = offset;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        write_select[i][j] = group_member[j] && (slot_position[j] == POINTER_BITS'(i));
      end
      write[i] = |write_select[i];
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      incoming[i] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        incoming[i] = incoming[i] | ({$bits(uop_t){write_select[i][j]}} & group_uop[j]);
      end
    end
  end

  // ENTRY DATA
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    clock_gate data_gate (
      .clk(clk),
      .enable(write[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [SOURCES-1:0] stored_valid;
    logic [SOURCES-1:0][TAG_BITS-1:0] stored_tag;
    payload_t stored_payload;

    always_ff @(posedge entry_clk[i]) begin
      for (int k = 0; k < SOURCES; k++) begin
        stored_valid[k] <= incoming[i].sources[k].valid;
        stored_tag[k] <= incoming[i].sources[k].tag;
      end
      stored_payload <= incoming[i].payload;
    end

    assign source_valid[i] = stored_valid;
    assign source_tag[i] = stored_tag;
    assign payload[i] = stored_payload;

    for (genvar k = 0; k < SOURCES; k++) begin : source
      dispatch_source_snoop snoop (
        .tag(source_tag[i][k]),
        .stored_ready(source_ready[i][k]),
        .wake_valid(wake_valid),
        .wake_tag(wake_tag),
        .kill_valid(kill_valid),
        .kill_tag(kill_tag),
        .ready(snooped_ready[i][k])
      );
    end
  end

  // NEXT ENTRY STATE
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int k = 0; k < SOURCES; k++) begin
        entry_next[i].sources[k].valid = source_valid[i][k];
        entry_next[i].sources[k].tag = source_tag[i][k];
        entry_next[i].sources[k].ready = snooped_ready[i][k];
      end
      entry_next[i].payload = payload[i];
      if (write[i]) begin
        entry_next[i] = incoming[i];
      end
    end
  end

  // READY BITS
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int k = 0; k < SOURCES; k++) begin
        source_ready[i][k] <= entry_next[i].sources[k].ready;
      end
    end
  end

  // OLDEST TWO CANDIDATES
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest_select[i] = head == POINTER_BITS'(i);
      second_select[i] = (head + POINTER_BITS'(1)) == POINTER_BITS'(i);
    end
  end

  always_comb begin
    oldest_uop = '0;
    second_uop = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest_uop = oldest_uop | ({$bits(uop_t){oldest_select[i]}} & entry_next[i]);
      second_uop = second_uop | ({$bits(uop_t){second_select[i]}} & entry_next[i]);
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
