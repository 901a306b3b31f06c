// Read-lane arbiter: hands the offered register-file lanes to the source positions of the issue ports.
module rf_arbiter
  import dorris_iq_pkg::*;
(
  input  logic clk,
  input  logic rst_d,
  input  logic [LANES-1:0] rfg_avail,
  output logic [PORTS-1:0][1:0] budget,          // lanes of each port for the next select
  output logic [PORTS-1:0][SOURCES-1:0][LANE_BITS-1:0] lane
);

  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int LEADING_PORTS = 2;              // ports served source by source first

  logic [LANES-1:0] offered;
  logic [1:0] rotation;                          // queue served first
  logic [LANES-1:0][COUNT_BITS-1:0] lanes_below; // offered lanes with a lower index
  logic [COUNT_BITS-1:0] offered_count;
  logic [LANES-1:0][LANE_BITS-1:0] position_lane;
  logic [PORTS-1:0][SOURCES-1:0] assigned;
  logic [PORTS-1:0][SOURCES-1:0][LANE_BITS-1:0] lane_next;
  logic [PORTS-1:0][1:0] budget_next;

  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [LANES-1:0] bits, input int width);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int b = 0; b < LANES; b++) begin
      if (b < width) begin
        total = total + COUNT_BITS'(bits[b]);
      end
    end
    return total;
  endfunction

  // Position of a port's source in the hand-out sequence. The ports are ranked from the rotation:
  // rank 0 and 1 take their three sources in turn, ranks 2 to 7 take source 0, then 1, then 2.
  function automatic int sequence_position(input int port, input int source, input int first_queue);
    int rank;
    rank = 2 * ((port / 2 - first_queue + QUEUES) % QUEUES) + port % 2;
    if (rank < LEADING_PORTS) begin
      return SOURCES * rank + source;
    end
    return SOURCES * LEADING_PORTS + (rank - LEADING_PORTS) + (PORTS - LEADING_PORTS) * source;
  endfunction

  // OFFER REGISTER AND ROTATION
  always_ff @(posedge clk) begin
    offered <= rfg_avail;
  end

  always_ff @(posedge clk) begin
    if (rst_d) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + 1'b1;
    end
  end

  // LANE OF EACH POSITION
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lanes_below[l] = count_ones(offered, l);
    end
    offered_count = count_ones(offered, LANES);

    for (int i = 0; i < LANES; i++) begin
      position_lane[i] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (offered[l] && (lanes_below[l] == COUNT_BITS'(i))) begin
          position_lane[i] = position_lane[i] | LANE_BITS'(l);
        end
      end
    end
  end

  // PORT BUDGETS
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < SOURCES; k++) begin
        assigned[p][k] = 1'b0;
        lane_next[p][k] = '0;
        for (int r = 0; r < QUEUES; r++) begin
          int position;
          position = sequence_position(p, k, r);
          if ((rotation == 2'(r)) && (position < LANES)) begin
            assigned[p][k] = COUNT_BITS'(position) < offered_count;
            lane_next[p][k] = position_lane[position];
          end
        end
      end
      budget_next[p] = {1'b0, assigned[p][0]} + {1'b0, assigned[p][1]} + {1'b0, assigned[p][2]};
    end
  end

  always_ff @(posedge clk) begin
    budget <= budget_next;
    lane <= lane_next;
  end

endmodule
