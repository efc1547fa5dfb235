// Unit bench for combiner: the sign check of the specification, a 4-pair record with a phase wrap, and a
// 2-pair record of a moving target whose dphi the coarse delay unwraps by a whole turn.
`timescale 1ns/1ps
module tb_combiner;

  `include "combiner_cases.svh"

  // The TGT k_c phase leaves the CORDIC at most 4 x 17 cycles after the last bin.
  localparam int PHASE_DELAY = 68;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cap_en = 1'b0;
  logic [2:0]  avg_a = 3'd0;
  logic [23:0] m_car = 24'd0;
  logic        pair_done = 1'b0;
  logic [47:0] pair_s_ref = 48'd0;
  logic [47:0] pair_s_tgt = 48'd0;
  logic [15:0] pair_ev_ref = 16'd0;
  logic        pair_ovr = 1'b0;
  logic        pair_brk = 1'b0;
  logic [14:0] cent_ref = 15'd0;
  logic [14:0] cent_tgt = 15'd0;
  logic        res_valid = 1'b0;
  logic        res_chan = 1'b0;
  logic [2:0]  res_index = 3'd0;
  logic [15:0] res_phase = 16'd0;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic [31:0] t_last;
  logic        t_valid;
  logic [15:0] noperiod_cnt;
  logic        err_noperiod;
  logic        busy;

  always #4.255 clk = ~clk;

  combiner dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cap_en       (cap_en),
    .k0           (P_K0),
    .kc_sel       (P_KCSEL),
    .m_car        (m_car),
    .avg_a        (avg_a),
    .tmin         (24'd0),
    .tmax         (24'hFFFFFF),
    .pair_done    (pair_done),
    .pair_s_ref   (pair_s_ref),
    .pair_s_tgt   (pair_s_tgt),
    .pair_ev_ref  (pair_ev_ref),
    .pair_ovr     (pair_ovr),
    .pair_brk     (pair_brk),
    .cent_ref     (cent_ref),
    .ref_timed    (1'b1),
    .cent_tgt     (cent_tgt),
    .tgt_timed    (1'b1),
    .res_valid    (res_valid),
    .res_chan     (res_chan),
    .res_index    (res_index),
    .res_phase    (res_phase),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .t_last       (t_last),
    .t_valid      (t_valid),
    .noperiod_cnt (noperiod_cnt),
    .err_noperiod (err_noperiod),
    .busy         (busy)
  );

  int errors = 0;
  int nrec = 0;
  int cycle = 0;
  int done_cycle = 0;
  int invalid = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rec_valid) begin
      if (nrec >= NR || rec_data !== R_DATA[nrec]) begin
        $display("FAIL combiner record %0d: %h", nrec, rec_data);
        errors++;
      end else begin
        $display("combiner record %0d: %h N = %0d mean_dphi = %0d (%0.4f turn), %0d cycles after pair_done",
                 nrec, rec_data, $signed(rec_data[63:40]), $signed(rec_data[39:22]),
                 $signed(rec_data[39:22]) / 65536.0, cycle - done_cycle);
      end
      if (nrec == 0) begin
        $display("FIGURE combiner_cycles %0d (pair_done to record, TGT phase %0d cycles after pair_done)",
                 cycle - done_cycle, PHASE_DELAY);
      end
      nrec++;
    end
  end

  task automatic phase(input logic chan, input logic [2:0] index, input logic [15:0] value);
    res_valid = 1'b1;
    res_chan = chan;
    res_index = index;
    res_phase = value;
    @(negedge clk);
    res_valid = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cap_en = 1'b1;
    for (int p = 0; p < NP; p++) begin
      repeat (5) @(negedge clk);
      // REF bins of the pass, then an unrelated TGT bin.
      phase(1'b0, P_KCSEL + 3'd1, 16'hDEAD);
      phase(1'b0, P_KCSEL, P_PH_REF[p]);
      phase(1'b1, P_KCSEL + 3'd1, 16'hBEEF);
      repeat (5) @(negedge clk);
      avg_a = P_A[p];
      m_car = P_M[p];
      pair_s_ref = P_S_REF[p];
      pair_s_tgt = P_S_TGT[p];
      pair_ev_ref = P_EV[p];
      pair_ovr = P_OVR[p];
      pair_brk = (p == 0);
      cent_ref = P_C_REF[p];
      cent_tgt = P_C_TGT[p];
      pair_done = 1'b1;
      done_cycle = cycle;
      @(negedge clk);
      pair_done = 1'b0;
      repeat (PHASE_DELAY - 1) @(negedge clk);
      phase(1'b1, P_KCSEL, P_PH_TGT[p]);
      while (busy && cycle < done_cycle + 400) begin
        @(negedge clk);
      end
      if (!P_VALID[p]) begin
        invalid++;
      end
      if (t_valid !== P_VALID[p]) begin
        $display("FAIL combiner pair %0d: t_valid %0d", p, t_valid);
        errors++;
      end
    end
    repeat (20) @(negedge clk);
    if (nrec != NR) begin
      $display("FAIL combiner: %0d records, expected %0d", nrec, NR);
      errors++;
    end
    if (noperiod_cnt != 16'(invalid)) begin
      $display("FAIL combiner: noperiod %0d, expected %0d", noperiod_cnt, invalid);
      errors++;
    end
    if (t_last != P_T_LAST) begin
      $display("FAIL combiner: T_LAST %0d", t_last);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS combiner: %0d records, %0d pairs without valid T", nrec, invalid);
    end
    $finish;
  end

endmodule
