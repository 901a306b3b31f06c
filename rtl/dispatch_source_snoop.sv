// Ready bit of one dispatch-stage source after the registered wakeups and kill.
module dispatch_source_snoop
  import dorris_iq_pkg::*;
(
  input  logic [TAG_BITS-1:0] tag,
  input  logic stored_ready,
  input  logic [WAKEUPS-1:0] wake_valid,
  input  logic [WAKEUPS-1:0][TAG_BITS-1:0] wake_tag,
  input  logic kill_valid,
  input  logic [TAG_BITS-1:0] kill_tag,
  output logic ready
);

  logic [WAKEUPS-1:0] wake_match;
  logic kill_match;

  // TAG COMPARE
  // The compares are written as reduced XORs, which ABC maps with fewer inverters than ==.
  always_comb begin
    for (int w = 0; w < WAKEUPS; w++) begin
      wake_match[w] = wake_valid[w] && !(|(wake_tag[w] ^ tag));
    end
  end

  assign kill_match = kill_valid && !(|(kill_tag ^ tag));

  // A kill clears only a ready bit set before its cycle, so a wakeup of the killed tag in the
  // kill's own cycle (a replayed result) stands.
  assign ready = (stored_ready && !kill_match) || (|wake_match);

endmodule
