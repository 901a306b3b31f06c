// Transport register of one queue, carrying a steered micro-op toward its arm.
module dispatch_transport
  import dorris_iq_pkg::*;
(
  input  logic clk,
  input  logic rst_d,
  input  logic scan_en,
  input  logic load,
  input  uop_t load_uop,
  output logic valid,
  output uop_t uop
);

  logic data_clk;

  // VALID
  always_ff @(posedge clk) begin
    if (rst_d) begin
      valid <= 1'b0;
    end else begin
      valid <= load;
    end
  end

  // DATA FIELDS
  // The ready bits are held as loaded. The queue applies this cycle's wakeups and kill as it
  // captures the micro-op, so they need no snoop here and stay behind the gate.
  clock_gate data_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    uop <= load_uop;
  end

endmodule
