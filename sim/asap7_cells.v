// Behavioural models of the kit cells that the RTL instantiates, for simulation only.

// One file holds every kit cell that the RTL uses, so its name matches none of them.
/* verilator lint_off DECLFILENAME */

// CLOCK GATE
module ICGx1_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // The enable latch is the cell's own function: it is transparent while CLK is low.
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule

/* verilator lint_on DECLFILENAME */
