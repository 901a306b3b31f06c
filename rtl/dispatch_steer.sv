// Steering of one class's two oldest micro-ops to the class's two queues.
module dispatch_steer
  import dorris_iq_pkg::*;
(
  input  logic clk,
  input  logic rst_d,
  input  logic [1:0] policy,
  input  logic [1:0][LIMIT_BITS-1:0] limit,     // element 0 is the first queue of the class
  input  logic [1:0][1:0] freed_count,
  input  logic [3:0] candidates,                // buffered and D1 micro-ops of the class
  output logic [1:0] oldest_to,                 // queue taking the oldest candidate
  output logic [1:0] second_to,                 // queue taking the second candidate
  output logic [1:0] steered_count
);

  logic [1:0][LIMIT_BITS-1:0] count;
  logic pointer;                                // alternating policy, 1 names the second queue
  logic eligible_first;
  logic eligible_second;
  logic first_not_above;
  logic prefer_first;
  logic takes_pair;
  logic oldest_first;
  logic oldest_second;
  logic has_oldest;
  logic has_second;
  logic [1:0] added;
  logic [1:0][LIMIT_BITS-1:0] count_next;
  logic pointer_next;

  // ELIGIBILITY
  assign eligible_first = count[0] < limit[0];
  assign eligible_second = count[1] < limit[1];
  assign first_not_above = count[0] <= count[1];

  // QUEUE FOR THE OLDEST
  assign prefer_first = (policy == POLICY_LEAST_LOADED) ? first_not_above : !pointer;
  assign takes_pair = (policy == POLICY_LEAST_LOADED) || (policy == POLICY_ALTERNATING);

  always_comb begin
    case (policy)
      POLICY_FIRST_ONLY: begin
        oldest_first = eligible_first;
        oldest_second = 1'b0;
      end
      POLICY_SECOND_ONLY: begin
        oldest_first = 1'b0;
        oldest_second = eligible_second;
      end
      default: begin
        oldest_first = eligible_first && (prefer_first || !eligible_second);
        oldest_second = eligible_second && !(prefer_first && eligible_first);
      end
    endcase
  end

  // ROUTES
  assign has_oldest = candidates != 4'd0;
  assign has_second = candidates > 4'd1;
  assign oldest_to[0] = has_oldest && oldest_first;
  assign oldest_to[1] = has_oldest && oldest_second;
  assign second_to[0] = has_second && takes_pair && oldest_second && eligible_first;
  assign second_to[1] = has_second && takes_pair && oldest_first && eligible_second;
  assign steered_count = {1'b0, |oldest_to} + {1'b0, |second_to};

  // QUEUE COUNTS
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      added[k] = oldest_to[k] || second_to[k];
      count_next[k] = count[k] + LIMIT_BITS'(added[k]) - LIMIT_BITS'(freed_count[k]);
    end
  end

  // ALTERNATING POINTER
  assign pointer_next = (|oldest_to) ? (oldest_to[0] ^ (|second_to)) : pointer;

  always_ff @(posedge clk) begin
    if (rst_d) begin
      count <= '0;
      pointer <= 1'b0;
    end else begin
      count <= count_next;
      pointer <= pointer_next;
    end
  end

endmodule
