`ifndef DORRIS_IQ_RANDOM_SVH
`define DORRIS_IQ_RANDOM_SVH
class dorris_iq_random;
  bit [63:0] state;

  function new(int unsigned seed);
    state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5bd1_e995, seed};
    if (state == 0) begin
      state = 1;
    end
    void'(next());
    void'(next());
  endfunction

  // xorshift64*
  function int unsigned next();
    bit [63:0] product;
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function int range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next() % (high - low + 1));
  endfunction

  // true with probability per_mille / 1000
  function bit chance(int per_mille);
    return int'(next() % 1000) < per_mille;
  endfunction
endclass
`endif
