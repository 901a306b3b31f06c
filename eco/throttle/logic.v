// The dispatch throttle's logic as spare gates, two-input NAND and NOR, inverters and scan flops.

// SPARE CELLS
// The scan flop's SI and SE stay on their tie cell.
(* blackbox *)
module spare_flop (input CLK, input D, output QN);
endmodule

(* blackbox *)
module spare_nand2 (input A, input B, output Y);
endmodule

(* blackbox *)
module spare_nor2 (input A, input B, output Y);
endmodule

(* blackbox *)
module spare_inv (input A, output Y);
endmodule

// Each input is named with the polarity of the net that it must be joined to: an input ending in
// _n goes to an inverted net, such as a scan flop's QN.
module throttle_logic (
  input        clk,
  input  [3:0] disp_valid,
  input        rst_n_n,           // the port rst_n, inverted
  input        disp_ready_n,
  input        rst_d,             // second reset stage
  input        rst_d_n,
  input        scan_en,
  input  [3:0] group_config_n,    // D1 slots holding a configuration packet
  input  [3:0] throttle_low_n,    // payload bit 26 of each D1 slot
  input  [3:0] throttle_high_n,   // payload bit 27 of each D1 slot
  output       ready_term         // reset term of the next disp_ready, with the throttle's wait
);

  wire [1:0] throttle_n;
  wire [1:0] wait_n;

  // GROUP OFFERED AND READY
  // A group is taken when rst_n, disp_ready and any disp_valid bit are high. rst_n arrives last, so
  // it enters each path at the last gate but one.
  wire valid_low_n;
  wire valid_high_n;
  wire any_valid;
  wire ready;
  wire offered_n;
  wire taken;
  spare_nor2 valid_low_n_gate (.A(disp_valid[0]), .B(disp_valid[1]), .Y(valid_low_n));
  spare_nor2 valid_high_n_gate (.A(disp_valid[2]), .B(disp_valid[3]), .Y(valid_high_n));
  spare_nand2 any_valid_gate (.A(valid_low_n), .B(valid_high_n), .Y(any_valid));
  spare_inv ready_gate (.A(disp_ready_n), .Y(ready));
  spare_nand2 offered_n_gate (.A(any_valid), .B(ready), .Y(offered_n));
  spare_nor2 taken_gate (.A(rst_n_n), .B(offered_n), .Y(taken));

  // DISP_READY
  // ready_term = NOT rst_d AND NOT wait[1] AND NOT (taken AND throttle != 0). It takes the place of
  // the inverted second reset stage on the AND gate that gives release 1.2's next disp_ready, an
  // input that comes from a register, and leaves the gate's other inputs as they are.
  wire throttle_any;
  wire throttle_zero;
  wire ready_throttled;
  wire held_n;
  wire held;
  wire kept_n;
  spare_nand2 throttle_any_gate (.A(throttle_n[0]), .B(throttle_n[1]), .Y(throttle_any));
  spare_inv throttle_zero_gate (.A(throttle_any), .Y(throttle_zero));
  spare_nor2 ready_throttled_gate (.A(disp_ready_n), .B(throttle_zero), .Y(ready_throttled));
  spare_nand2 held_n_gate (.A(any_valid), .B(ready_throttled), .Y(held_n));
  spare_nor2 held_gate (.A(rst_n_n), .B(held_n), .Y(held));
  spare_nand2 kept_n_gate (.A(rst_d_n), .B(wait_n[1]), .Y(kept_n));
  spare_nor2 ready_term_gate (.A(kept_n), .B(held), .Y(ready_term));

  // CLEAR
  wire clear_n;
  wire clear;
  spare_nor2 clear_n_gate (.A(rst_d), .B(scan_en), .Y(clear_n));
  spare_inv clear_gate (.A(clear_n), .Y(clear));

  // WAIT
  // wait_next = count-down OR (taken ? throttle : 0), both cleared; the throttle and count-down
  // terms come from registers, so only the last two gates wait for taken.
  wire [1:0] load_throttle;
  wire [1:0] count_down;
  wire [1:0] count_down_kept_n;
  wire [1:0] load_n;
  wire wait_low;
  spare_nor2 load_throttle_0_gate (.A(clear), .B(throttle_n[0]), .Y(load_throttle[0]));
  spare_nor2 load_throttle_1_gate (.A(clear), .B(throttle_n[1]), .Y(load_throttle[1]));
  spare_inv wait_low_gate (.A(wait_n[0]), .Y(wait_low));
  spare_nor2 count_down_1_gate (.A(wait_n[1]), .B(wait_n[0]), .Y(count_down[1]));
  spare_nor2 count_down_0_gate (.A(wait_n[1]), .B(wait_low), .Y(count_down[0]));
  spare_nand2 count_down_kept_n_0_gate (.A(clear_n), .B(count_down[0]), .Y(count_down_kept_n[0]));
  spare_nand2 count_down_kept_n_1_gate (.A(clear_n), .B(count_down[1]), .Y(count_down_kept_n[1]));
  spare_nand2 load_n_0_gate (.A(taken), .B(load_throttle[0]), .Y(load_n[0]));
  spare_nand2 load_n_1_gate (.A(taken), .B(load_throttle[1]), .Y(load_n[1]));
  wire [1:0] wait_d;
  spare_nand2 wait_d_0_gate (.A(load_n[0]), .B(count_down_kept_n[0]), .Y(wait_d[0]));
  spare_nand2 wait_d_1_gate (.A(load_n[1]), .B(count_down_kept_n[1]), .Y(wait_d[1]));
  spare_flop wait_0 (.CLK(clk), .D(wait_d[0]), .QN(wait_n[0]));
  spare_flop wait_1 (.CLK(clk), .D(wait_d[1]), .QN(wait_n[1]));

  // THROTTLE
  // A chain of muxes from slot 0 to slot 3 on the inverted data, so the highest packet wins and
  // no packet keeps the throttle. Bit 0 uses NAND muxes and bit 1 NOR muxes, to share the spares.
  wire [3:0] config_valid;
  spare_inv config_valid_0_gate (.A(group_config_n[0]), .Y(config_valid[0]));
  spare_inv config_valid_1_gate (.A(group_config_n[1]), .Y(config_valid[1]));
  spare_inv config_valid_2_gate (.A(group_config_n[2]), .Y(config_valid[2]));
  spare_inv config_valid_3_gate (.A(group_config_n[3]), .Y(config_valid[3]));

  wire [4:0] low_n;
  wire [3:0] low_pick;
  wire [3:0] low_keep;
  assign low_n[0] = throttle_n[0];
  genvar slot;
  for (slot = 0; slot < 4; slot = slot + 1) begin : low_mux
    spare_nand2 pick (.A(config_valid[slot]), .B(throttle_low_n[slot]), .Y(low_pick[slot]));
    spare_nand2 keep (.A(group_config_n[slot]), .B(low_n[slot]), .Y(low_keep[slot]));
    spare_nand2 select (.A(low_pick[slot]), .B(low_keep[slot]), .Y(low_n[slot + 1]));
  end

  wire [4:0] high_n;
  wire [3:0] high_pick;
  wire [3:0] high_keep;
  assign high_n[0] = throttle_n[1];
  for (slot = 0; slot < 4; slot = slot + 1) begin : high_mux
    spare_nor2 keep (.A(config_valid[slot]), .B(high_n[slot]), .Y(high_keep[slot]));
    spare_nor2 pick (.A(group_config_n[slot]), .B(throttle_high_n[slot]), .Y(high_pick[slot]));
    spare_nor2 select (.A(high_keep[slot]), .B(high_pick[slot]), .Y(high_n[slot + 1]));
  end

  wire [1:0] throttle_d;
  spare_nor2 throttle_d_0_gate (.A(clear), .B(low_n[4]), .Y(throttle_d[0]));
  spare_nor2 throttle_d_1_gate (.A(clear), .B(high_n[4]), .Y(throttle_d[1]));
  spare_flop throttle_0 (.CLK(clk), .D(throttle_d[0]), .QN(throttle_n[0]));
  spare_flop throttle_1 (.CLK(clk), .D(throttle_d[1]), .QN(throttle_n[1]));

endmodule
