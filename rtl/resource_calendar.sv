// Resource calendar of one queue: busy state of its unpipelined unit and writeback slots of both ports.
module resource_calendar
  import dorris_iq_pkg::*;
(
  input  logic clk,
  input  logic rst_d,
  input  logic notice_valid,                     // registered notice of the unit
  input  logic [NOTICE_BITS-1:0] notice_cycles,
  input  logic [1:0][3:0] pipelined_grant,       // per port, one-hot by latency code
  input  logic unit_grant,                       // unpipelined grant on port 1
  input  logic unit_release,                     // held unpipelined entry returned by a kill
  output logic [1:0][3:0] slot_free,             // per port, by latency code
  output logic unit_free
);

  localparam int LATENCY_CODES = 4;
  localparam int SHORTEST = 3;                   // latency of code 0
  localparam int FIRST_TOP = SHORTEST + LATENCY_CODES - 2;
  localparam int SECOND_TOP = RESET_HOLD_CYCLES - 2;
  localparam int NOTICE_SHORTEST = 10;
  localparam int NOTICE_LONGEST = (1 << NOTICE_BITS) - 1;

  // Slot bit j in cycle t stands for a result of the port due in cycle t+1+j. Bits below 3 are never
  // looked at by a later select, so the registers start at bit 3.
  logic [FIRST_TOP:SHORTEST] first_slots;
  logic [SECOND_TOP:SHORTEST] second_slots;
  logic [FIRST_TOP:SHORTEST] first_next;
  logic [SECOND_TOP:SHORTEST] second_next;
  logic [NOTICE_BITS-1:0] busy_count;            // cycles until an unpipelined select may issue
  logic [NOTICE_BITS-1:0] busy_next;
  logic [NOTICE_BITS-1:0] notice_count;          // busy count that the notice asks for
  logic awaiting;                                // unit took an op and has not given its notice
  logic awaiting_next;

  // WRITEBACK SLOTS
  always_comb begin
    first_next = {1'b0, first_slots[FIRST_TOP:SHORTEST+1]};
    second_next = {1'b0, second_slots[SECOND_TOP:SHORTEST+1]};

    for (int c = 1; c < LATENCY_CODES; c++) begin
      first_next[SHORTEST+c-1] = first_next[SHORTEST+c-1] | pipelined_grant[0][c];
      second_next[SHORTEST+c-1] = second_next[SHORTEST+c-1] | pipelined_grant[1][c];
    end

    for (int r = NOTICE_SHORTEST; r <= NOTICE_LONGEST; r++) begin
      if (notice_valid && notice_cycles == NOTICE_BITS'(r)) begin
        second_next[r-SHORTEST] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_d) begin
      first_slots <= '0;
      second_slots <= '1;
    end else begin
      first_slots <= first_next;
      second_slots <= second_next;
    end
  end

  always_comb begin
    for (int c = 0; c < LATENCY_CODES; c++) begin
      if (SHORTEST + c <= FIRST_TOP) begin
        slot_free[0][c] = !first_slots[SHORTEST+c];
      end else begin
        slot_free[0][c] = 1'b1;
      end
      slot_free[1][c] = !second_slots[SHORTEST+c];
    end
  end

  // UNIT BUSY
  // A notice never shortens the busy time, so the hold after reset stands against a notice of a
  // divide begun before the reset.
  always_comb begin
    if (busy_count != '0) begin
      busy_next = busy_count - 1'b1;
    end else begin
      busy_next = '0;
    end
    notice_count = notice_cycles - NOTICE_BITS'(SHORTEST);
    if (notice_valid && (notice_count > busy_next)) begin
      busy_next = notice_count;
    end
    awaiting_next = unit_grant || (awaiting && !notice_valid && !unit_release);
  end

  // The reset value keeps a divide begun before the reset from being joined by a new one.
  always_ff @(posedge clk) begin
    if (rst_d) begin
      busy_count <= NOTICE_BITS'(RESET_HOLD_CYCLES - 1);
      awaiting <= 1'b0;
      unit_free <= 1'b0;
    end else begin
      busy_count <= busy_next;
      awaiting <= awaiting_next;
      unit_free <= !awaiting_next && (busy_next == '0);
    end
  end

endmodule
