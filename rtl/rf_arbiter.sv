// Read-lane arbiter: hands the offered register-file lanes to the source positions that the issue ports demand.
module rf_arbiter
  import dorris_iq_pkg::*;
(
  input  logic clk,
  input  logic rst_d,
  input  logic [LANES-1:0] rfg_avail,
  input  logic [PORTS-1:0][SOURCES-1:0] demand,  // source positions of each port for the next hand-out
  input  logic [PORTS-1:0][SOURCES-1:0] bound,   // the same without the micro-ops in D2
  output logic [PORTS-1:0][1:0] budget,          // lanes of each port for the next select
  output logic [PORTS-1:0][SOURCES-1:0][LANE_BITS-1:0] lane
);

  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int LEADING_PORTS = 2;              // ports served source by source first
  localparam int CLASSES = 3;                    // hand-outs of one, two, and three or more lanes
  localparam int PORT_BITS = $clog2(PORTS);

  logic [LANES-1:0] offered;
  logic [1:0] rotation;                          // queue served first
  logic [1:0] rotation_next;
  logic [LANES-1:0][COUNT_BITS-1:0] lanes_below; // offered lanes with a lower index
  logic [COUNT_BITS-1:0] offered_count;
  logic [LANES-1:0][LANE_BITS-1:0] position_lane;
  logic [PORTS-1:0][SOURCES-1:0] ranked_demand;  // by rank of this cycle's rotation, as a thermometer
  logic [COUNT_BITS-1:0] offer_count;            // of rfg_avail, for the next hand-out
  logic [1:0] offer_class;
  logic [CLASSES-1:0][PORT_BITS-1:0] leader;     // leading port of each class
  logic [PORT_BITS-1:0] leader_next;             // of the next hand-out
  logic [PORTS-1:0] lead_rank;                   // rank of this hand-out's leading port, one-hot
  logic [SOURCES-1:0] lead_bound;                // its bound demand, as a thermometer
  logic [PORTS-1:0][SOURCES-1:0] queued;         // positions taken in the queue sequence
  logic [PORTS-1:0][SOURCES-1:0][COUNT_BITS:0] position;
  logic [PORTS-1:0][SOURCES-1:0] ranked_assigned;
  logic [PORTS-1:0][SOURCES-1:0][LANE_BITS-1:0] ranked_lane;
  logic [PORTS-1:0][SOURCES-1:0] assigned;
  logic [PORTS-1:0][SOURCES-1:0][LANE_BITS-1:0] lane_next;
  logic [PORTS-1:0][1:0] budget_next;

  // Ports are ranked from the rotation, port 0 then port 1 of each queue in queue order.
  function automatic int rank_port(input int rank, input int first_queue);
    return 2 * ((rank / 2 + first_queue) % QUEUES) + rank % 2;
  endfunction

  function automatic int port_rank(input int port, input int first_queue);
    return 2 * ((port / 2 - first_queue + QUEUES) % QUEUES) + port % 2;
  endfunction

  function automatic logic [2:0] count_bits(input logic [SOURCES:0] bits, input int width);
    logic [2:0] low;
    logic [2:0] high;
    low = (width > 0 ? 3'(bits[0]) : 3'd0) + (width > 1 ? 3'(bits[1]) : 3'd0);
    high = (width > 2 ? 3'(bits[2]) : 3'd0) + (width > 3 ? 3'(bits[3]) : 3'd0);
    return low + high;
  endfunction

  // OFFER REGISTER AND ROTATION
  always_ff @(posedge clk) begin
    offered <= rfg_avail;
  end

  assign rotation_next = rst_d ? 2'd0 : rotation + 2'd1;

  always_ff @(posedge clk) begin
    rotation <= rotation_next;
  end

  // DEMAND REGISTER
  // Loaded in rank order of the next cycle's rotation, so the hand-out needs no rotation at its input.
  for (genvar rank = 0; rank < PORTS; rank++) begin : rank_demand
    logic [QUEUES-1:0][SOURCES-1:0] choice;

    for (genvar r = 0; r < QUEUES; r++) begin : rotation_choice
      assign choice[r] = demand[rank_port(rank, r)];
    end

    always_ff @(posedge clk) begin
      ranked_demand[rank] <= choice[rotation_next];
    end
  end

  // LEADING PORTS
  // The class of the next hand-out is known from rfg_avail, so its leader and the leader's bound
  // demand are registered with the demand. In the second reset stage port 0 leads, and each
  // counter is left as the next hand-out of its class will leave it.
  always_comb begin
    offer_count = '0;
    for (int g = 0; g < LANES / 4; g++) begin
      offer_count = offer_count + COUNT_BITS'(count_bits(rfg_avail[4*g +: 4], 4));
    end
    offer_class = (offer_count >= COUNT_BITS'(3)) ? 2'd3 : offer_count[1:0];
    case (offer_class)
      2'd1: leader_next = leader[0];
      2'd2: leader_next = leader[1];
      2'd3: leader_next = leader[2];
      default: leader_next = '0;                 // no lane to hand out
    endcase
    if (rst_d) begin
      leader_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (rst_d) begin
        leader[c] <= PORT_BITS'(offer_class == 2'(c + 1));
      end else if (offer_class == 2'(c + 1)) begin
        leader[c] <= leader[c] + 1'b1;
      end
    end
  end

  for (genvar rank = 0; rank < PORTS; rank++) begin : rank_leader
    logic [QUEUES-1:0] choice;

    for (genvar r = 0; r < QUEUES; r++) begin : rotation_choice
      assign choice[r] = leader_next == PORT_BITS'(rank_port(rank, r));
    end

    always_ff @(posedge clk) begin
      lead_rank[rank] <= choice[rotation_next];
    end
  end

  always_ff @(posedge clk) begin
    lead_bound <= bound[leader_next];
  end

  // LANE OF EACH POSITION
  // Counts are summed as trees, four lanes to a group, to keep the hand-out's cycle short.
  always_comb begin
    logic [LANES/4-1:0][2:0] group_count;
    logic [LANES/4-1:0][COUNT_BITS-1:0] group_below;
    for (int g = 0; g < LANES / 4; g++) begin
      group_count[g] = count_bits(offered[4*g +: 4], 4);
    end
    group_below[0] = '0;
    group_below[1] = COUNT_BITS'(group_count[0]);
    group_below[2] = COUNT_BITS'(group_count[0]) + COUNT_BITS'(group_count[1]);
    group_below[3] = (COUNT_BITS'(group_count[0]) + COUNT_BITS'(group_count[1])) + COUNT_BITS'(group_count[2]);
    offered_count = (COUNT_BITS'(group_count[0]) + COUNT_BITS'(group_count[1]))
                    + (COUNT_BITS'(group_count[2]) + COUNT_BITS'(group_count[3]));
    for (int l = 0; l < LANES; l++) begin
      lanes_below[l] = group_below[l / 4] + COUNT_BITS'(count_bits(offered[4*(l/4) +: 4], l % 4));
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : position_of_lane
    always_comb begin
      position_lane[i] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (l >= i && offered[l] && (lanes_below[l] == COUNT_BITS'(i))) begin
          position_lane[i] = position_lane[i] | LANE_BITS'(l);
        end
      end
    end
  end

  // SEQUENCE POSITIONS
  // The leading port's bound sources take the first positions. Ranks 0 and 1 then take their other
  // demanded sources in turn, and ranks 2 to 7 take source 0, then 1, then 2, each only where
  // demanded, so a position is the count of positions ahead.
  function automatic logic [1:0] thermometer_count(input logic [SOURCES-1:0] bits);
    return bits[2] ? 2'd3 : (bits[1] ? 2'd2 : {1'b0, bits[0]});
  endfunction

  always_comb begin
    for (int rank = 0; rank < PORTS; rank++) begin
      queued[rank] = ranked_demand[rank] & ~({SOURCES{lead_rank[rank]}} & lead_bound);
    end
  end

  always_comb begin
    logic [SOURCES-1:0][2:0] column_count;       // ranks 2 to 7 per source, the last unused
    logic [SOURCES-1:0][COUNT_BITS:0] column_start;
    logic [1:0] lead_count;
    logic [2:0] first_count;
    logic [2:0] second_count;
    logic [COUNT_BITS:0] first_start;
    logic [COUNT_BITS:0] second_start;

    lead_count = thermometer_count(lead_bound);
    first_count = count_bits({1'b0, queued[0]}, 3);
    second_count = count_bits({1'b0, queued[1]}, 3);
    first_start = (COUNT_BITS+1)'(lead_count);
    second_start = (COUNT_BITS+1)'(lead_count) + (COUNT_BITS+1)'(first_count);
    column_count[SOURCES-1] = '0;
    for (int k = 0; k < SOURCES - 1; k++) begin
      column_count[k] = count_bits({1'b0, queued[2][k], queued[3][k], queued[4][k]}, 3)
                        + count_bits({1'b0, queued[5][k], queued[6][k], queued[7][k]}, 3);
    end
    column_start[0] = second_start + (COUNT_BITS+1)'(second_count);
    column_start[1] = column_start[0] + (COUNT_BITS+1)'(column_count[0]);
    column_start[2] = column_start[0] + ((COUNT_BITS+1)'(column_count[0]) + (COUNT_BITS+1)'(column_count[1]));

    for (int k = 0; k < SOURCES; k++) begin
      position[0][k] = first_start + (COUNT_BITS+1)'(count_bits({1'b0, queued[0]}, k));
      position[1][k] = second_start + (COUNT_BITS+1)'(count_bits({1'b0, queued[1]}, k));
      for (int rank = LEADING_PORTS; rank < PORTS; rank++) begin
        logic [SOURCES:0] ahead;
        for (int b = 0; b <= SOURCES; b++) begin
          ahead[b] = (b < rank - LEADING_PORTS) ? queued[LEADING_PORTS + b][k] : 1'b0;
        end
        position[rank][k] = column_start[k] + (COUNT_BITS+1)'(count_bits(ahead, 4))
                            + ((rank == PORTS - 1) ? (COUNT_BITS+1)'(queued[PORTS - 2][k]) : '0);
      end
      for (int rank = 0; rank < PORTS; rank++) begin
        if (lead_rank[rank] && lead_bound[k]) begin
          position[rank][k] = (COUNT_BITS+1)'(k);
        end
      end
    end
  end

  for (genvar rank = 0; rank < PORTS; rank++) begin : ranked
    for (genvar k = 0; k < SOURCES; k++) begin : source
      assign ranked_assigned[rank][k] = ranked_demand[rank][k] && (position[rank][k] < (COUNT_BITS+1)'(offered_count));
      assign ranked_lane[rank][k] = position_lane[position[rank][k][LANE_BITS-1:0]];
    end
  end

  // PORT BUDGETS
  for (genvar p = 0; p < PORTS; p++) begin : port
    for (genvar k = 0; k < SOURCES; k++) begin : source
      logic [QUEUES-1:0] reached;
      logic [QUEUES-1:0][LANE_BITS-1:0] reached_lane;

      for (genvar r = 0; r < QUEUES; r++) begin : rotation_choice
        assign reached[r] = ranked_assigned[port_rank(p, r)][k];
        assign reached_lane[r] = ranked_lane[port_rank(p, r)][k];
      end

      assign assigned[p][k] = reached[rotation];
      assign lane_next[p][k] = reached_lane[rotation];
    end

    // A port's sources take positions in order, so its lanes form a thermometer.
    assign budget_next[p] = thermometer_count(assigned[p]);
  end

  always_ff @(posedge clk) begin
    budget <= budget_next;
    lane <= lane_next;
  end

endmodule
