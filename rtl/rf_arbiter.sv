// Read-lane arbiter: hands the offered register-file lanes to the source positions of the issue ports.
module rf_arbiter
  import dorris_iq_pkg::*;
(
  input  logic clk,
  input  logic rst_d,
  input  logic [LANES-1:0] rfg_avail,
  input  logic [PORTS-1:0][SOURCES-1:0] demand,  // source positions each port can use
  output logic [PORTS-1:0][1:0] budget,          // lanes of each port for the next select
  output logic [PORTS-1:0][SOURCES-1:0][LANE_BITS-1:0] lane
);

  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int ITEMS = PORTS * SOURCES;         // source positions in the hand-out sequence
  localparam int POSITION_BITS = $clog2(ITEMS);
  localparam int LEADING_PORTS = 2;              // ports served source by source first

  logic [LANES-1:0] offered;
  logic [1:0] rotation;                          // queue served first
  logic [LANES-1:0][COUNT_BITS-1:0] lanes_below; // offered lanes with a lower index
  logic [COUNT_BITS-1:0] offered_count;
  logic [LANES-1:0][LANE_BITS-1:0] position_lane;
  logic [ITEMS-1:0] item_demand;                 // in sequence order
  logic [ITEMS-1:0][POSITION_BITS-1:0] item_position;
  logic [ITEMS-1:0] item_assigned;
  logic [ITEMS-1:0][LANE_BITS-1:0] item_lane;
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

  function automatic logic [POSITION_BITS-1:0] count_items(input logic [ITEMS-1:0] bits, input int width);
    logic [POSITION_BITS-1:0] total;
    total = '0;
    for (int b = 0; b < ITEMS; b++) begin
      if (b < width) begin
        total = total + POSITION_BITS'(bits[b]);
      end
    end
    return total;
  endfunction

  // Ports are ranked from the rotation. Ranks 0 and 1 take their three sources in turn, then
  // ranks 2 to 7 take source 0, then 1, then 2.
  function automatic int rank_port(input int rank, input int first_queue);
    return 2 * ((rank / 2 + first_queue) % QUEUES) + rank % 2;
  endfunction

  function automatic int port_rank(input int port, input int first_queue);
    return 2 * ((port / 2 - first_queue + QUEUES) % QUEUES) + port % 2;
  endfunction

  function automatic int item_rank(input int item);
    if (item < SOURCES * LEADING_PORTS) begin
      return item / SOURCES;
    end
    return LEADING_PORTS + (item - SOURCES * LEADING_PORTS) % (PORTS - LEADING_PORTS);
  endfunction

  function automatic int item_source(input int item);
    if (item < SOURCES * LEADING_PORTS) begin
      return item % SOURCES;
    end
    return (item - SOURCES * LEADING_PORTS) / (PORTS - LEADING_PORTS);
  endfunction

  function automatic int rank_item(input int rank, input int source);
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
  end

  assign offered_count = count_ones(offered, LANES);

  for (genvar i = 0; i < LANES; i++) begin : position
    always_comb begin
      position_lane[i] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (offered[l] && (lanes_below[l] == COUNT_BITS'(i))) begin
          position_lane[i] = position_lane[i] | LANE_BITS'(l);
        end
      end
    end
  end

  // SEQUENCE POSITIONS
  // Only the positions that a port demands take a place in the sequence.
  for (genvar i = 0; i < ITEMS; i++) begin : item
    logic [QUEUES-1:0] demand_choice;

    for (genvar r = 0; r < QUEUES; r++) begin : rotation_choice
      assign demand_choice[r] = demand[rank_port(item_rank(i), r)][item_source(i)];
    end

    assign item_demand[i] = demand_choice[rotation];
    assign item_position[i] = count_items(item_demand, i);
    assign item_assigned[i] = item_demand[i] && (COUNT_BITS'(item_position[i]) < offered_count);

    assign item_lane[i] = position_lane[item_position[i][LANE_BITS-1:0]];
  end

  // PORT BUDGETS
  for (genvar p = 0; p < PORTS; p++) begin : port
    for (genvar k = 0; k < SOURCES; k++) begin : source
      logic [QUEUES-1:0] reached;
      logic [QUEUES-1:0][LANE_BITS-1:0] reached_lane;

      for (genvar r = 0; r < QUEUES; r++) begin : rotation_choice
        localparam int ITEM = rank_item(port_rank(p, r), k);

        assign reached[r] = item_assigned[ITEM];
        assign reached_lane[r] = item_lane[ITEM];
      end

      assign assigned[p][k] = reached[rotation];
      assign lane_next[p][k] = reached_lane[rotation];
    end

    assign budget_next[p] = {1'b0, assigned[p][0]} + {1'b0, assigned[p][1]} + {1'b0, assigned[p][2]};
  end

  always_ff @(posedge clk) begin
    budget <= budget_next;
    lane <= lane_next;
  end

endmodule
