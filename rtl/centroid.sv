// Centroid timer: envelope-weighted burst time of each channel's first pass, in 1/64 sample.
module centroid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tap_valid,
  input  logic        tap_chan,
  input  logic [8:0]  tap_j,
  input  logic [15:0] tap_data,
  input  logic [13:0] ref_offset,
  input  logic [13:0] tgt_offset,
  input  logic [14:0] ref_thr,
  input  logic [14:0] tgt_thr,
  input  logic [2:0]  env_shift,
  output logic [14:0] cent_ref,
  output logic        ref_timed,
  output logic [14:0] cent_tgt,
  output logic        tgt_timed,
  output logic        cent_done,
  output logic        cent_done_chan
);

  logic gclk;
  logic wake;

  // PIPELINE CONTROL
  // valid[k] marks a sample in stage k; the stream is j = 0..511 back to back.
  logic [5:0] valid;
  logic [5:0] chan;
  logic [8:0] j_pipe [6];
  logic       first3;

  // DATAPATH
  logic signed [13:0] x;
  logic signed [14:0] d;
  logic [13:0]        m0;
  logic [13:0]        sq_hi1;
  logic [13:0]        cross1;
  logic [13:0]        sq_lo1;
  // The low 13 bits of d*d are dropped by the floor division by 8192.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]        p2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0]        a2;
  logic [14:0]        e3;
  logic [14:0]        w4;
  logic [23:0]        s0_acc;
  logic [23:0]        q_lo;
  logic               q_cy;
  logic [8:0]         q_hi;
  logic [14:0]        e_base;
  logic signed [15:0] e_diff;
  logic signed [15:0] e_step;
  logic [15:0]        e_sum;
  logic signed [13:0] offset;
  logic [14:0]        thr;

  // FINISH
  logic        fin_valid;
  logic        fin_chan;
  logic [32:0] s1;
  logic        q_low_nz;
  logic [8:0]  s1_low;
  logic [12:0] s1_mid;
  logic [11:0] s1_high_b0;
  logic [11:0] s1_high_b1;
  logic [8:0]  s1_low_q;
  logic [12:0] s1_mid_q;
  logic [11:0] s1_high_b0_q;
  logic [11:0] s1_high_b1_q;
  logic [23:0] s0_fin;
  logic        div_start;
  logic        div_busy;
  logic        div_done;
  logic [14:0] div_quo;
  logic        div_rem_nz;
  logic        div_chan;

  // CLOCK GATE
  assign wake = tap_valid | (|valid) | fin_valid | div_start | div_busy | div_done | cent_done;

  icg u_icg (
    .clk     (clk),
    .en      (wake),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[4:0], tap_valid};
    end
  end

  always_ff @(posedge gclk) begin
    chan <= {chan[4:0], tap_chan};
    j_pipe[0] <= tap_j;
    for (int k = 1; k < 6; k++) begin
      j_pipe[k] <= j_pipe[k-1];
    end
    // Registered j = 0 decode for the envelope recursion.
    first3 <= (j_pipe[1] == 9'd0);
  end

  // STAGE 0: OFFSET AND MAGNITUDE
  // The square is split over stages 0 to 2 so that each stage fits the CLK_CORE period.
  assign x = signed'(tap_data[13:0]);
  assign offset = tap_chan ? signed'(tgt_offset) : signed'(ref_offset);
  assign d = 15'(x) - 15'(offset);

  // |d| <= 16,383 fits 14 bits unsigned.
  always_ff @(posedge gclk) begin
    m0 <= d[14] ? 14'(-d) : d[13:0];
  end

  // STAGE 1: PARTIAL SQUARES
  // With m = 128*h + l (h, l 7-bit): m*m = h*h * 2^14 + h*l * 2^8 + l*l.
  always_ff @(posedge gclk) begin
    sq_hi1 <= 14'(m0[13:7]) * 14'(m0[13:7]);
    cross1 <= 14'(m0[13:7]) * 14'(m0[6:0]);
    sq_lo1 <= 14'(m0[6:0]) * 14'(m0[6:0]);
  end

  // STAGE 2: POWER
  // m*m <= 16,383^2 < 2^28, and a = floor(m*m / 8192) <= 32,764 fits 15 bits.
  assign p2 = {sq_hi1, 14'd0} + {6'd0, cross1, 8'd0} + {14'd0, sq_lo1};

  always_ff @(posedge gclk) begin
    a2 <= p2[27:13];
  end

  // STAGE 3: ENVELOPE
  // e restarts from 0 at j = 0; (a - e) >>> env_shift is a floor shift.
  assign e_base = first3 ? 15'd0 : e3;
  assign e_diff = signed'({1'b0, a2}) - signed'({1'b0, e_base});
  assign e_step = e_diff >>> env_shift;
  assign e_sum = {1'b0, e_base} + e_step;

  always_ff @(posedge gclk) begin
    if (valid[2]) begin
      e3 <= e_sum[14:0];
    end
  end

  // STAGE 4: WEIGHT
  assign thr = chan[3] ? tgt_thr : ref_thr;

  always_ff @(posedge gclk) begin
    w4 <= (e3 > thr) ? (e3 - thr) : 15'd0;
  end

  // STAGE 5: RUNNING SUM S0
  always_ff @(posedge gclk) begin
    if (valid[4]) begin
      if (j_pipe[4] == 9'd0) begin
        s0_acc <= {9'd0, w4};
      end else begin
        s0_acc <= s0_acc + {9'd0, w4};
      end
    end
  end

  // STAGE 6: SUM OF RUNNING SUMS
  // Q = sum of the running sums S0_j = 512*S0 - S1, so S1 = sum(j*w) needs no multiplier.
  // Q is held as q_lo (bits [23:0]), its carry q_cy and q_hi (bits [32:24]): each sample adds S0_j into q_lo, and
  // q_hi takes the carry of the sample before, so no carry runs through all 33 bits in one cycle. As one 33-bit
  // sum, synthesis made a chain of 43 cells that missed CLK_CORE by 0.434 ns after global routing.
  // Q = {q_hi + q_cy, q_lo} after the last sample; the finish folds q_cy in.
  always_ff @(posedge gclk) begin
    if (valid[5]) begin
      if (j_pipe[5] == 9'd0) begin
        {q_cy, q_lo} <= {1'b0, s0_acc};
        q_hi <= 9'd0;
      end else begin
        {q_cy, q_lo} <= {1'b0, q_lo} + {1'b0, s0_acc};
        q_hi <= q_hi + {8'd0, q_cy};
      end
    end
  end

  // FINISH: S1 AND DIVIDE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
      fin_chan <= 1'b0;
    end else begin
      fin_valid <= valid[5] && (j_pipe[5] == 9'd511);
      fin_chan <= chan[5];
    end
  end

  // S1 = 512*S0 - Q, split into three parts so that no borrow runs through all 33 bits: as one
  // subtraction in one cycle, synthesis made a ripple chain of 70 cells that missed CLK_CORE by
  // 1.4 ns after the clock tree. Bits [8:0] are -Q[8:0], with a borrow when Q[8:0] is not 0; bits
  // [20:9] take that borrow; bits [32:21] are formed for both values of their borrow. The parts
  // are registered at fin_valid, and the borrow of bits [20:9] selects the upper part in the next
  // cycle, div_start, when the divider takes s1.
  // Q[32:21] = {q_hi, q_lo[23:21]} + 8*q_cy.
  assign q_low_nz = |q_lo[8:0];
  assign s1_low = 9'd0 - q_lo[8:0];
  assign s1_mid = {1'b0, s0_acc[11:0]} - {1'b0, q_lo[20:9]} - {12'd0, q_low_nz};
  assign s1_high_b0 = s0_acc[23:12] - {q_hi, q_lo[23:21]} - {8'd0, q_cy, 3'd0};
  assign s1_high_b1 = s0_acc[23:12] - {q_hi, q_lo[23:21]} - {8'd0, q_cy, 3'd0} - 12'd1;

  // s0_acc holds the final S0 in the cycle after the last sample reaches stage 6.
  always_ff @(posedge gclk) begin
    if (fin_valid) begin
      s1_low_q <= s1_low;
      s1_mid_q <= s1_mid;
      s1_high_b0_q <= s1_high_b0;
      s1_high_b1_q <= s1_high_b1;
      s0_fin <= s0_acc;
    end
  end

  assign s1 = {s1_mid_q[12] ? s1_high_b1_q : s1_high_b0_q, s1_mid_q[11:0], s1_low_q};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      div_start <= 1'b0;
      div_chan <= 1'b0;
    end else begin
      div_start <= fin_valid;
      if (fin_valid) begin
        div_chan <= fin_chan;
      end
    end
  end

  // 64*S1/S0 < 2^15 because S1 <= 511*S0: the first 24 dividend bits are below S0.
  seq_div #(
    .DW (24),
    .QW (15)
  ) u_div (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (div_start),
    .rem_init (s1[32:9]),
    .num_low  ({s1[8:0], 6'd0}),
    .den      (s0_fin),
    .busy     (div_busy),
    .done     (div_done),
    .quo      (div_quo),
    .rem_nz   (div_rem_nz)
  );

  // RESULTS
  // An untimed window (S0 = 0) reports c = 0; the divider result is then ignored.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cent_ref <= 15'd0;
      ref_timed <= 1'b0;
      cent_tgt <= 15'd0;
      tgt_timed <= 1'b0;
      cent_done <= 1'b0;
      cent_done_chan <= 1'b0;
    end else begin
      cent_done <= div_done;
      if (div_done) begin
        cent_done_chan <= div_chan;
        if (div_chan) begin
          cent_tgt <= (s0_fin == 24'd0) ? 15'd0 : div_quo;
          tgt_timed <= (s0_fin != 24'd0);
        end else begin
          cent_ref <= (s0_fin == 24'd0) ? 15'd0 : div_quo;
          ref_timed <= (s0_fin != 24'd0);
        end
      end
    end
  end

endmodule
