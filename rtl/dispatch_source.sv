// One source of a dispatch-stage micro-op register, its ready bit snooped every cycle.
module dispatch_source
  import dorris_iq_pkg::*;
(
  input  logic clk,
  input  logic data_clk,                  // gated clock of the valid and tag bits
  input  logic load,
  input  source_t incoming,
  input  logic [WAKEUPS-1:0] wake_valid,
  input  logic [WAKEUPS-1:0][TAG_BITS-1:0] wake_tag,
  input  logic kill_valid,
  input  logic [TAG_BITS-1:0] kill_tag,
  output source_t source
);

  logic stored_valid;
  logic [TAG_BITS-1:0] stored_tag;
  logic stored_ready;
  logic snooped_ready;

  always_ff @(posedge data_clk) begin
    stored_valid <= incoming.valid;
    stored_tag <= incoming.tag;
  end

  dispatch_source_snoop snoop (
    .tag(stored_tag),
    .stored_ready(stored_ready),
    .wake_valid(wake_valid),
    .wake_tag(wake_tag),
    .kill_valid(kill_valid),
    .kill_tag(kill_tag),
    .ready(snooped_ready)
  );

  // Ready bits load every cycle, never behind the gate.
  always_ff @(posedge clk) begin
    stored_ready <= load ? incoming.ready : snooped_ready;
  end

  assign source = {stored_valid, stored_tag, snooped_ready};

endmodule
