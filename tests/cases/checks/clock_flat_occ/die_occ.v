// Hand-made two-level netlist for checks/clock_flat.py, shift-mode domain rule: the die of ../clock_flat/die.v with
// a clock controller register (u_occ_core) on CLK_CORE, as the plan has it in every mode.
module flat_die (CLK_CORE, SCAN_CLK, TEST_MODE, SCAN_EN, D, Q);
  input CLK_CORE;
  input SCAN_CLK;
  input TEST_MODE;
  input SCAN_EN;
  input D;
  output Q;
  wire clk_core_pad;
  wire scan_clk_pad;
  wire sel;
  wire clk_root;
  wire clk_die;
  wire clk_bank;
  wire clk_ctl;
  wire q0;
  wire q1;
  wire bank_q;
  wire ctl_q;

  sg13g2_IOPadIn u_pad_clk_core (.pad(CLK_CORE), .p2c(clk_core_pad));
  sg13g2_IOPadIn u_pad_scan_clk (.pad(SCAN_CLK), .p2c(scan_clk_pad));
  sg13g2_and2_1 u_sel (.A(TEST_MODE), .B(SCAN_EN), .X(sel));
  sg13g2_mux2_2 u_clk_mux (.A0(clk_core_pad), .A1(scan_clk_pad), .S(sel), .X(clk_root));
  sg13g2_buf_8 u_tree_die (.A(clk_root), .X(clk_die));
  sg13g2_buf_8 u_tree_bank (.A(clk_root), .X(clk_bank));
  sg13g2_buf_8 u_tree_ctl (.A(clk_core_pad), .X(clk_ctl));
  sg13g2_dfrbpq_1 r0 (.CLK(clk_die), .D(D), .RESET_B(1'b1), .Q(q0));
  sg13g2_dfrbpq_1 r1 (.CLK(clk_die), .D(bank_q), .RESET_B(1'b1), .Q(q1));
  sg13g2_dfrbpq_1 \u_occ_core.pulse_q[0]  (.CLK(clk_ctl), .D(SCAN_EN), .RESET_B(1'b1), .Q(ctl_q));
  flat_bank u_bank (.clk(clk_bank), .d(q0), .q(bank_q));
  assign Q = q1;
endmodule
