// Dorris-IQ, the complex-integer and FP scheduler: dispatch, four issue queues and the issue stage.
module dorris_iq
  import dorris_iq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SLOTS-1:0] disp_valid,
  input  logic [SLOTS*SLOT_BITS-1:0] disp_uop,
  output logic disp_ready,
  output logic [PORTS-1:0] iss_valid,
  output logic [PORTS*PAYLOAD_BITS-1:0] iss_payload,
  output logic [PORTS*SOURCES*LANE_FIELD_BITS-1:0] iss_lane,
  output logic [LANES-1:0] rfr_valid,
  output logic [LANES*TAG_BITS-1:0] rfr_tag,
  input  logic [LANES-1:0] rfg_avail,
  input  logic [WAKEUPS-1:0] wk_valid,
  input  logic [WAKEUPS*TAG_BITS-1:0] wk_tag,
  input  logic [QUEUES-1:0] dvn_valid,
  input  logic [QUEUES*NOTICE_BITS-1:0] dvn_cycles,
  input  logic kill_valid,
  input  logic [TAG_BITS-1:0] kill_tag,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int DISPATCH_SNOOP = QUEUES;
  localparam int SNOOPS = QUEUES + 1;

  logic rst_p;                                   // first reset stage
  logic rst_d;                                   // second reset stage
  logic [SNOOPS-1:0][WAKEUPS-1:0] wake_valid;    // one copy per queue, then dispatch's
  logic [SNOOPS-1:0][WAKEUPS-1:0][TAG_BITS-1:0] wake_tag;
  logic [SNOOPS-1:0] registered_kill_valid;
  logic [SNOOPS-1:0][TAG_BITS-1:0] registered_kill_tag;
  logic [QUEUES-1:0] notice_valid;
  logic [QUEUES-1:0][NOTICE_BITS-1:0] notice_cycles;
  logic [QUEUES-1:0][1:0] freed_count;
  logic [QUEUES-1:0] transport_valid;
  uop_t [QUEUES-1:0] transport_uop;
  logic [PORTS-1:0][1:0] budget;
  logic [PORTS-1:0][SOURCES-1:0] lane_demand;
  logic [PORTS-1:0][SOURCES-1:0] lane_bound;
  logic [PORTS-1:0][SOURCES-1:0][LANE_BITS-1:0] lane;
  logic [PORTS-1:0] grant_valid;
  logic [PORTS-1:0][SOURCES-1:0] grant_source_valid;
  logic [PORTS-1:0][SOURCES-1:0][TAG_BITS-1:0] grant_tag;

  // RESET STAGES
  always_ff @(posedge clk) begin
    rst_p <= !rst_n;
    rst_d <= rst_p;
  end

  // EXECUTION-SIDE PORT REGISTERS
  // Each queue and dispatch's snoop take their own copy of the wakeup and kill registers, loaded
  // from the ports, so that the long wire to the far arm lies on the port path rather than in the
  // select loop. The copies are equal by construction, and keep stops synthesis merging them.
  for (genvar copy = 0; copy < SNOOPS; copy++) begin : snoop
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_p) begin
        wake_valid[copy] <= '0;
        registered_kill_valid[copy] <= 1'b0;
      end else begin
        wake_valid[copy] <= wk_valid;
        registered_kill_valid[copy] <= kill_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      wake_tag[copy] <= wk_tag;
      registered_kill_tag[copy] <= kill_tag;
    end
  end

  // Each notice goes to one queue's calendar only.
  always_ff @(posedge clk) begin
    if (rst_p) begin
      notice_valid <= '0;
    end else begin
      notice_valid <= dvn_valid;
    end
  end

  always_ff @(posedge clk) begin
    notice_cycles <= dvn_cycles;
  end

  // DISPATCH
  dispatch dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .rst_p(rst_p),
    .rst_d(rst_d),
    .scan_en(scan_en),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .disp_ready(disp_ready),
    .wake_valid(wake_valid[DISPATCH_SNOOP]),
    .wake_tag(wake_tag[DISPATCH_SNOOP]),
    .kill_valid(registered_kill_valid[DISPATCH_SNOOP]),
    .kill_tag(registered_kill_tag[DISPATCH_SNOOP]),
    .freed_count(freed_count),
    .transport_valid(transport_valid),
    .transport_uop(transport_uop)
  );

  // ISSUE QUEUES
  for (genvar q = 0; q < QUEUES; q++) begin : queue
    issue_queue #(
      .QUEUE(q)
    ) issue_queue (
      .clk(clk),
      .rst_p(rst_p),
      .rst_d(rst_d),
      .scan_en(scan_en),
      .wake_valid(wake_valid[q]),
      .wake_tag(wake_tag[q]),
      .kill_valid(registered_kill_valid[q]),
      .kill_tag(registered_kill_tag[q]),
      .transport_valid(transport_valid[q]),
      .transport_uop(transport_uop[q]),
      .freed_count(freed_count[q]),
      .notice_valid(notice_valid[q]),
      .notice_cycles(notice_cycles[q]),
      .budget(budget[2*q +: 2]),
      .lane_demand(lane_demand[2*q +: 2]),
      .lane_bound(lane_bound[2*q +: 2]),
      .grant_valid(grant_valid[2*q +: 2]),
      .grant_source_valid(grant_source_valid[2*q +: 2]),
      .grant_tag(grant_tag[2*q +: 2]),
      .issue_payload(iss_payload[2*q*PAYLOAD_BITS +: 2*PAYLOAD_BITS])
    );
  end

  // READ LANES
  rf_arbiter rf_arbiter (
    .clk(clk),
    .rst_d(rst_d),
    .rfg_avail(rfg_avail),
    .demand(lane_demand),
    .bound(lane_bound),
    .budget(budget),
    .lane(lane)
  );

  // ISSUE STAGE
  issue_stage issue_stage (
    .clk(clk),
    .grant_valid(grant_valid),
    .grant_source_valid(grant_source_valid),
    .grant_tag(grant_tag),
    .budget(budget),
    .lane(lane),
    .iss_valid(iss_valid),
    .iss_lane(iss_lane),
    .rfr_valid(rfr_valid),
    .rfr_tag(rfr_tag)
  );

  // SCAN
  // The chains are stitched after synthesis, which also drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_unused = scan_in;
  assign scan_out = '0;

endmodule
