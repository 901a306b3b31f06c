// Issue stage: issue registers of the eight ports and read-request registers of the sixteen lanes.
module issue_stage
  import dorris_iq_pkg::*;
(
  input  logic clk,
  input  logic [PORTS-1:0] grant_valid,
  input  logic [PORTS-1:0][SOURCES-1:0] grant_source_valid,
  input  logic [PORTS-1:0][SOURCES-1:0][TAG_BITS-1:0] grant_tag,   // zero for sources that are not valid
  input  logic [PORTS-1:0][1:0] budget,
  input  logic [PORTS-1:0][SOURCES-1:0][LANE_BITS-1:0] lane,
  output logic [PORTS-1:0] iss_valid,
  output logic [PORTS-1:0][SOURCES-1:0][LANE_FIELD_BITS-1:0] iss_lane,
  output logic [LANES-1:0] rfr_valid,
  output logic [LANES-1:0][TAG_BITS-1:0] rfr_tag
);

  logic [PORTS*SOURCES-1:0] granted_valid;
  logic [PORTS*SOURCES*TAG_BITS-1:0] granted_tag;
  logic [LANES-1:0] request_valid;
  logic [LANES-1:0][TAG_BITS-1:0] request_tag;

  assign granted_valid = grant_source_valid;
  assign granted_tag = grant_tag;

  // ISSUE REGISTERS
  // Select is blocked while the first reset stage is high, so iss_valid clears without a reset term.
  always_ff @(posedge clk) begin
    iss_valid <= grant_valid;
  end

  // The lane fields load every cycle. A clock gate would need the grant as its enable, and the
  // grant arrives too late for the gate's setup.
  for (genvar p = 0; p < PORTS; p++) begin : port
    logic [SOURCES-1:0][LANE_FIELD_BITS-1:0] lane_field;

    always_ff @(posedge clk) begin
      for (int k = 0; k < SOURCES; k++) begin
        lane_field[k] <= {grant_source_valid[p][k], lane[p][k] & {LANE_BITS{grant_source_valid[p][k]}}};
      end
    end

    assign iss_lane[p] = lane_field;
  end

  // LANE CROSSBAR
  // The selects come from registers, so the late grant passes one AND-OR level.
  for (genvar l = 0; l < LANES; l++) begin : lane_request
    logic [PORTS*SOURCES-1:0] select;

    for (genvar p = 0; p < PORTS; p++) begin : port
      for (genvar k = 0; k < SOURCES; k++) begin : source
        assign select[SOURCES*p + k] = (budget[p] > 2'(k)) && (lane[p][k] == LANE_BITS'(l));
      end
    end

    always_comb begin
      request_tag[l] = '0;
      for (int i = 0; i < PORTS*SOURCES; i++) begin
        request_tag[l] = request_tag[l] | ({TAG_BITS{select[i]}} & granted_tag[i*TAG_BITS +: TAG_BITS]);
      end
    end

    assign request_valid[l] = |(select & granted_valid);
  end

  // READ-REQUEST REGISTERS
  // No clock gate here: its enable would be the grant itself, which arrives last in the cycle.
  always_ff @(posedge clk) begin
    rfr_valid <= request_valid;
    rfr_tag <= request_tag;
  end

endmodule
