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
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0][TAG_BITS-1:0] source_tag;
  logic [SOURCES-1:0] source_ready;
  logic [SOURCES-1:0] snooped_ready;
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
    for (int k = 0; k < SOURCES; k++) begin
      source_valid[k] <= load_uop.sources[k].valid;
      source_tag[k] <= load_uop.sources[k].tag;
    end
    payload <= load_uop.payload;
  end

  // READY BITS
  for (genvar k = 0; k < SOURCES; k++) begin : source
    dispatch_source_snoop snoop (
      .tag(source_tag[k]),
      .stored_ready(source_ready[k]),
      .wake_valid(wake_valid),
      .wake_tag(wake_tag),
      .kill_valid(kill_valid),
      .kill_tag(kill_tag),
      .ready(snooped_ready[k])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SOURCES; k++) begin
      source_ready[k] <= load ? load_uop.sources[k].ready : snooped_ready[k];
    end
  end

  // The queue captures the output at the end of D2, so the ready bits leave with this cycle's wakeups and kill applied.
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      uop.sources[k].valid = source_valid[k];
      uop.sources[k].tag = source_tag[k];
      uop.sources[k].ready = snooped_ready[k];
    end
    uop.payload = payload;
  end

endmodule
