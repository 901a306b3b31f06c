// Payload RAM of one issue port, one write and one registered read per cycle.
module payload_ram
  import dorris_iq_pkg::*;
#(
  parameter int USED_WORDS = ENTRIES
) (
  input  logic clk,
  input  logic write_enable,
  input  logic [RAM_ADDRESS_BITS-1:0] write_address,
  input  logic [PAYLOAD_BITS-1:0] write_data,
  input  logic read_enable,
  input  logic [RAM_ADDRESS_BITS-1:0] read_address,
  output logic [PAYLOAD_BITS-1:0] read_data
);

  fakeregfile_32x46 macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .wdata_in(write_data),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wmask_in({PAYLOAD_BITS{1'b1}}),
    .rclk(clk),
    .wclk(clk)
  );

  // ASSERTIONS
  // The macro gives no defined result for a read of the word being written, so the queue must never ask for one.
  always @(posedge clk) begin
    if (write_enable && read_enable) begin
      assert (write_address != read_address);
    end
    if (write_enable) begin
      assert (int'(write_address) < USED_WORDS);
    end
    if (read_enable) begin
      assert (int'(read_address) < USED_WORDS);
    end
  end

endmodule
