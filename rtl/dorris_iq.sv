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

  logic rst_p;                                   // first reset stage
  logic rst_d;                                   // second reset stage
  logic [WAKEUPS-1:0] wake_valid;
  logic [WAKEUPS-1:0][TAG_BITS-1:0] wake_tag;
  logic registered_kill_valid;
  logic [TAG_BITS-1:0] registered_kill_tag;
  logic [QUEUES-1:0] notice_valid;
  logic [QUEUES-1:0][NOTICE_BITS-1:0] notice_cycles;
  logic [QUEUES-1:0][1:0] freed_count;
  logic [QUEUES-1:0] transport_valid;
  uop_t [QUEUES-1:0] transport_uop;
  logic [PORTS-1:0][1:0] budget;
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
  // These sit at the inside corner, next to the wakeup, notice and kill pins.
  always_ff @(posedge clk) begin
    if (rst_p) begin
      wake_valid <= '0;
      registered_kill_valid <= 1'b0;
      notice_valid <= '0;
    end else begin
      wake_valid <= wk_valid;
      registered_kill_valid <= kill_valid;
      notice_valid <= dvn_valid;
    end
  end

  always_ff @(posedge clk) begin
    wake_tag <= wk_tag;
    registered_kill_tag <= kill_tag;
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
    .wake_valid(wake_valid),
    .wake_tag(wake_tag),
    .kill_valid(registered_kill_valid),
    .kill_tag(registered_kill_tag),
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
      .wake_valid(wake_valid),
      .wake_tag(wake_tag),
      .kill_valid(registered_kill_valid),
      .kill_tag(registered_kill_tag),
      .transport_valid(transport_valid[q]),
      .transport_uop(transport_uop[q]),
      .freed_count(freed_count[q]),
      .notice_valid(notice_valid[q]),
      .notice_cycles(notice_cycles[q]),
      .budget(budget[2*q +: 2]),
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
