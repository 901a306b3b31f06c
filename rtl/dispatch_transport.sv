// Transport register of one queue, carrying a steered micro-op toward its arm.
module dispatch_transport
  import dorris_iq_pkg::*;
(
  input  logic clk,
  input  logic rst_d,
  input  logic scan_en,
  input  logic load,
  input  uop_t load_uop,
  input  logic [WAKEUPS-1:0] wake_valid,
  input  logic [WAKEUPS-1:0][TAG_BITS-1:0] wake_tag,
  input  logic kill_valid,
  input  logic [TAG_BITS-1:0] kill_tag,
  output logic valid,
  output uop_t uop
);

  logic data_clk;
  source_t [SOURCES-1:0] sources;
  payload_t payload;

  // VALID
  always_ff @(posedge clk) begin
    if (rst_d) begin
      valid <= 1'b0;
    end else begin
      valid <= load;
    end
  end

  // DATA FIELDS
  clock_gate data_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    payload <= load_uop.payload;
  end

  // SOURCES
  for (genvar k = 0; k < SOURCES; k++) begin : source
    dispatch_source snooped (
      .clk(clk),
      .data_clk(data_clk),
      .load(load),
      .incoming(load_uop.sources[k]),
      .wake_valid(wake_valid),
      .wake_tag(wake_tag),
      .kill_valid(kill_valid),
      .kill_tag(kill_tag),
      .source(sources[k])
    );
  end

  // OUTPUT
  // The queue captures the micro-op at the end of D2, so its ready bits leave with this cycle's snoop applied.
  assign uop = {sources, payload};

endmodule
