// Combiner: reference period, coarse delay, phase difference, averaging and the 64-bit record.
module combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cap_en,
  input  logic [8:0]  k0,
  input  logic [2:0]  kc_sel,
  input  logic [23:0] m_car,
  input  logic [2:0]  avg_a,
  input  logic [23:0] tmin,
  input  logic [23:0] tmax,
  input  logic        pair_done,
  input  logic [47:0] pair_s_ref,
  input  logic [47:0] pair_s_tgt,
  input  logic [15:0] pair_ev_ref,
  input  logic        pair_ovr,
  input  logic        pair_brk,
  input  logic [14:0] cent_ref,
  input  logic        ref_timed,
  input  logic [14:0] cent_tgt,
  input  logic        tgt_timed,
  input  logic        res_valid,
  input  logic        res_chan,
  input  logic [2:0]  res_index,
  input  logic [15:0] res_phase,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic [31:0] t_last,
  output logic        t_valid,
  output logic [15:0] noperiod_cnt,
  output logic        err_noperiod,
  output logic        busy
);

  // One wide add or subtract per state; adds over 24 bits are split in a low and a high state with the
  // carry or borrow registered between them. The 54-bit period and delay subtractions take three 18-bit states:
  // in two 27-bit halves their low half missed setup by 0.48 ns at the slow corner (sign-off report of the die).
  typedef enum logic [4:0] {
    S_IDLE,
    S_TIME_LO,
    S_TIME_HI,
    S_DIFF_LO,
    S_DIFF_MID,
    S_DIFF_HI,
    S_CMP,
    S_CHECK,
    S_ABS_LO,
    S_ABS_HI,
    S_OVF_LO,
    S_OVF_HI,
    S_GO,
    S_DIV,
    S_RNZ,
    S_SIGN,
    S_SAT,
    S_UNW1,
    S_UNW2,
    S_UNW3,
    S_MUL,
    S_WAIT,
    S_DPHI,
    S_UNWP1,
    S_UNWP2,
    S_UNWP3,
    S_SUM_LO,
    S_SUM_HI,
    S_MEAN1,
    S_N_LO,
    S_N_HI,
    S_REC
  } state_t;

  state_t state;

  logic gclk;
  logic wake;
  logic cap_en_q;

  // PAIR CONTEXT
  logic [47:0] ctx_s_ref;
  logic [47:0] ctx_s_tgt;
  logic [15:0] ctx_ev;
  logic        ctx_ovr;
  logic        ctx_brk;
  logic [14:0] ctx_c_ref;
  logic [14:0] ctx_c_tgt;
  logic        ctx_timed_ref;
  logic        ctx_timed_tgt;

  // PERIOD AND DELAY
  // dt holds t_tgt - t_ref, then |dt| from S_ABS_HI on.
  logic [53:0] t_ref;
  logic [53:0] t_tgt;
  logic [53:0] t_per;
  logic [53:0] dt;
  logic        cy_ref;
  logic        cy_tgt;
  logic [13:0] mid_inc_ref;
  logic [13:0] mid_inc_tgt;
  logic        mid_ones_ref;
  logic        mid_ones_tgt;
  logic        bw_per;
  logic        bw_dt;
  logic        cy_abs;
  logic        bw_ovf;
  logic [27:0] sum_ref_lo;
  logic [27:0] sum_tgt_lo;
  logic [18:0] dif_per_lo;
  logic [18:0] dif_dt_lo;
  logic [18:0] dif_per_mid;
  logic [18:0] dif_dt_mid;
  logic [27:0] neg_lo;
  logic [15:0] ovf_lo;
  logic [15:0] ovf_hi;
  logic        neg;
  logic        ovf;
  logic        contrib;
  logic        per_hi_zero;
  logic        per_nz;
  logic        per_ge_min;
  logic        per_le_max;
  logic        ev_next;
  logic        per_ok;
  logic        seq_ok;
  logic [53:0] prev_t;
  logic [15:0] prev_ev;
  logic        prev_timed;
  logic        prev_ok;

  // COARSE
  logic               div_start;
  logic               div_busy;
  logic               div_done;
  logic [23:0]        div_quo;
  logic               div_rem_nz;
  logic               rnz;
  logic [24:0]        mag;
  logic signed [23:0] coarse;
  logic signed [23:0] coarse0;
  logic signed [25:0] coarse_diff;
  logic               first;
  logic signed [5:0]  periods;
  logic signed [5:0]  coarse_top;
  logic signed [24:0] coarse_u;
  logic               mul_start;
  logic               mul_busy;
  logic               mul_done;
  logic [48:0]        mul_prod;
  logic signed [47:0] mc;

  // PHASE
  // The record depends on the unwrapped phases only through mean_dphi modulo one turn, because the whole turns
  // of mean_dphi move into N. That is sum_dphi modulo 2^(16+A), A <= 6. So x, x0r, xd, dphi_u and sum_dphi
  // hold their values modulo 2^22 (64 turns), and xd[21:16] holds k_i modulo 64.
  logic [8:0]         kc;
  logic               kmul_start;
  logic               kmul_busy;
  logic               kmul_done;
  logic [18:0]        kmul_prod;
  logic [15:0]        ph_ref;
  logic [15:0]        ph_tgt;
  logic               ph_tgt_new;
  logic [15:0]        dphi;
  logic [21:0]        x;
  logic [21:0]        x0r;
  logic [21:0]        xd;
  logic [21:0]        dphi_u;

  // RECORD
  // sum_mc holds the sum, then the mean (S_MEAN1), then the record's N, N - W, before the final shift (S_N_HI).
  logic [6:0]         rec_count;
  logic [6:0]         rec_next;
  logic [2:0]         a_lat;
  logic signed [47:0] sum_mc;
  logic [21:0]        sum_dphi;
  logic               rec_ovr;
  logic [15:0]        mean_dphi;
  logic [24:0]        n_lo;
  logic [15:0]        seq;
  logic               cy_n;
  logic [24:0]        acc_lo;
  logic               cy_sum;

  // CLOCK GATE
  assign wake = pair_done | res_valid | (state != S_IDLE) | kmul_busy | rec_valid | err_noperiod
              | (cap_en != cap_en_q) | (!cap_en && (prev_ok || (rec_count != 7'd0)));

  icg u_icg (
    .clk     (clk),
    .en      (wake),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  assign busy = (state != S_IDLE);

  // PHASE CAPTURE
  // The REF bin k_c of a pair always leaves the CORDIC between the TGT bins k_c of the previous
  // pair and of this pair, so it clears the TGT flag left by a pair that was not combined.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ph_ref <= 16'd0;
      ph_tgt <= 16'd0;
      ph_tgt_new <= 1'b0;
    end else begin
      if (res_valid && (res_index == kc_sel) && !res_chan) begin
        ph_ref <= res_phase;
        ph_tgt_new <= 1'b0;
      end else if (res_valid && (res_index == kc_sel) && res_chan) begin
        ph_tgt <= res_phase;
        ph_tgt_new <= 1'b1;
      end else if (state == S_WAIT && ph_tgt_new) begin
        ph_tgt_new <= 1'b0;
      end
    end
  end

  // CONTEXT LATCH
  always_ff @(posedge gclk) begin
    if (state == S_IDLE && pair_done) begin
      ctx_s_ref <= pair_s_ref;
      ctx_s_tgt <= pair_s_tgt;
      ctx_ev <= pair_ev_ref;
      ctx_ovr <= pair_ovr;
      ctx_brk <= pair_brk;
      ctx_c_ref <= cent_ref;
      ctx_c_tgt <= cent_tgt;
      ctx_timed_ref <= ref_timed;
      ctx_timed_tgt <= tgt_timed;
    end
  end

  // STAMP CORRECTION PRODUCT
  // k_c * ((s_tgt - s_ref) mod 512), only the low 9 bits are used. Started from a register in S_TIME_LO.
  assign kc = k0 + {6'd0, kc_sel};

  seq_mul #(
    .AW (10),
    .BW (9)
  ) u_kmul (
    .clk   (gclk),
    .rst_n (rst_n),
    .start (kmul_start),
    .a     ({1'b0, kc}),
    .b     (ctx_s_tgt[8:0] - ctx_s_ref[8:0]),
    .busy  (kmul_busy),
    .done  (kmul_done),
    .prod  (kmul_prod)
  );

  // WIDE ADD HALVES
  assign sum_ref_lo = {1'b0, ctx_s_ref[20:0], 6'd0} + {13'd0, ctx_c_ref};
  assign sum_tgt_lo = {1'b0, ctx_s_tgt[20:0], 6'd0} + {13'd0, ctx_c_tgt};
  assign dif_per_lo = {1'b0, t_ref[17:0]} - {1'b0, prev_t[17:0]};
  assign dif_dt_lo = {1'b0, t_tgt[17:0]} - {1'b0, t_ref[17:0]};
  assign dif_per_mid = {1'b0, t_ref[35:18]} - {1'b0, prev_t[35:18]} - {18'd0, bw_per};
  assign dif_dt_mid = {1'b0, t_tgt[35:18]} - {1'b0, t_ref[35:18]} - {18'd0, bw_dt};
  assign neg_lo = {1'b0, ~dt[26:0]} + 28'd1;

  // PERIOD CHECK
  // The compares are registered in S_CMP; S_CHECK only combines the flags.
  assign per_ok = per_hi_zero && per_nz && per_ge_min && per_le_max;
  assign seq_ok = cap_en && prev_ok && !ctx_brk && ev_next && prev_timed && ctx_timed_ref && ctx_timed_tgt;

  // COARSE DIVIDE
  // |dt| < 16*T keeps the quotient |dt|*2^20/T within 24 bits; larger delays saturate.
  // |dt| >= 16*T is |dt| >> 4 >= T, compared in two 15-bit halves.
  assign ovf_lo = {1'b0, dt[18:4]} - {1'b0, t_per[14:0]};
  assign ovf_hi = {1'b0, dt[33:19]} - {1'b0, t_per[29:15]} - {15'd0, bw_ovf};

  seq_div #(
    .DW (30),
    .QW (24)
  ) u_div (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (div_start),
    .rem_init (dt[33:4]),
    .num_low  ({dt[3:0], 20'd0}),
    .den      (t_per[29:0]),
    .busy     (div_busy),
    .done     (div_done),
    .quo      (div_quo),
    .rem_nz   (div_rem_nz)
  );

  // UNWRAP COARSE BY WHOLE PERIODS
  // Round half up: periods = (coarse - coarse0 + 2^19) >>> 20, within -16..16.
  assign coarse_top = 6'(signed'(coarse[23:20])) - periods;
  assign coarse_u = {coarse_top[4:0], coarse[19:0]};

  seq_mul #(
    .AW (25),
    .BW (24)
  ) u_mul (
    .clk   (gclk),
    .rst_n (rst_n),
    .start (mul_start),
    .a     (coarse_u),
    .b     (m_car),
    .busy  (mul_busy),
    .done  (mul_done),
    .prod  (mul_prod)
  );

  // The product register holds M * coarse until the next pair.
  assign mc = 48'(signed'(mul_prod[48:12]));

  // MEAN AND ROUNDING
  // mean_dphi lies in -32,768 to 32,767, so mean_dphi + 0x8000 is mean_dphi with its sign bit inverted,
  // 0 to 65,535.
  assign rec_next = rec_count + 7'd1;
  assign acc_lo = {1'b0, sum_mc[23:0]} + {1'b0, mc[23:0]};
  assign n_lo = {1'b0, sum_mc[23:0]} + {9'd0, ~mean_dphi[15], mean_dphi[14:0]};

  // SEQUENCE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      cap_en_q <= 1'b0;
      prev_ok <= 1'b0;
      prev_t <= 54'd0;
      prev_ev <= 16'd0;
      prev_timed <= 1'b0;
      contrib <= 1'b0;
      t_last <= 32'd0;
      t_valid <= 1'b0;
      noperiod_cnt <= 16'd0;
      err_noperiod <= 1'b0;
      rec_count <= 7'd0;
      a_lat <= 3'd0;
      rec_valid <= 1'b0;
      rec_data <= 64'd0;
      seq <= 16'd0;
      kmul_start <= 1'b0;
      div_start <= 1'b0;
      mul_start <= 1'b0;
    end else begin
      cap_en_q <= cap_en;
      err_noperiod <= 1'b0;
      rec_valid <= 1'b0;
      kmul_start <= 1'b0;
      div_start <= 1'b0;
      mul_start <= 1'b0;
      case (state)
        S_IDLE: begin
          if (pair_done) begin
            kmul_start <= 1'b1;
            state <= S_TIME_LO;
          end
        end
        S_TIME_LO: begin
          state <= S_TIME_HI;
        end
        S_TIME_HI: begin
          state <= S_DIFF_LO;
        end
        S_DIFF_LO: begin
          state <= S_DIFF_MID;
        end
        S_DIFF_MID: begin
          state <= S_DIFF_HI;
        end
        S_DIFF_HI: begin
          state <= S_CMP;
        end
        S_CMP: begin
          state <= S_CHECK;
        end
        S_CHECK: begin
          contrib <= per_ok && seq_ok;
          t_valid <= per_ok && seq_ok;
          // T_LAST also shows a rejected period, so the host can see a doubled one.
          if (prev_ok && prev_timed && ctx_timed_ref) begin
            t_last <= t_per[31:0];
          end
          if (per_ok && seq_ok) begin
            state <= S_ABS_LO;
          end else begin
            err_noperiod <= 1'b1;
            if (noperiod_cnt != 16'hFFFF) begin
              noperiod_cnt <= noperiod_cnt + 1'b1;
            end
            state <= S_WAIT;
          end
          prev_t <= t_ref;
          prev_ev <= ctx_ev;
          prev_timed <= ctx_timed_ref;
          prev_ok <= 1'b1;
        end
        S_ABS_LO: begin
          state <= S_ABS_HI;
        end
        S_ABS_HI: begin
          state <= S_OVF_LO;
        end
        S_OVF_LO: begin
          state <= S_OVF_HI;
        end
        S_OVF_HI: begin
          state <= S_GO;
        end
        S_GO: begin
          div_start <= !ovf;
          state <= ovf ? S_SIGN : S_DIV;
        end
        S_DIV: begin
          if (div_done) begin
            state <= S_RNZ;
          end
        end
        S_RNZ: begin
          state <= S_SIGN;
        end
        S_SIGN: begin
          state <= S_SAT;
        end
        S_SAT: begin
          state <= S_UNW1;
        end
        S_UNW1: begin
          if (rec_count == 7'd0) begin
            a_lat <= (avg_a == 3'd7) ? 3'd6 : avg_a;
          end
          state <= S_UNW2;
        end
        S_UNW2: begin
          mul_start <= 1'b1;
          state <= S_UNW3;
        end
        S_UNW3: begin
          state <= S_MUL;
        end
        S_MUL: begin
          if (mul_done) begin
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (ph_tgt_new) begin
            state <= contrib ? S_DPHI : S_IDLE;
          end
        end
        S_DPHI: begin
          state <= S_UNWP1;
        end
        S_UNWP1: begin
          state <= S_UNWP2;
        end
        S_UNWP2: begin
          state <= S_UNWP3;
        end
        S_UNWP3: begin
          state <= S_SUM_LO;
        end
        S_SUM_LO: begin
          state <= S_SUM_HI;
        end
        S_SUM_HI: begin
          if (!cap_en) begin
            state <= S_IDLE;
          end else if (rec_next == (7'd1 << a_lat)) begin
            rec_count <= rec_next;
            state <= S_MEAN1;
          end else begin
            rec_count <= rec_next;
            state <= S_IDLE;
          end
        end
        S_MEAN1: begin
          state <= S_N_LO;
        end
        S_N_LO: begin
          state <= S_N_HI;
        end
        S_N_HI: begin
          state <= S_REC;
        end
        S_REC: begin
          rec_valid <= 1'b1;
          rec_data <= {sum_mc[39:16], {2{mean_dphi[15]}}, mean_dphi, rec_ovr, a_lat, 2'b00, seq};
          seq <= seq + 1'b1;
          rec_count <= 7'd0;
          state <= S_IDLE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
      // Capture disable clears the period flag and the record in progress.
      if (!cap_en) begin
        prev_ok <= 1'b0;
        rec_count <= 7'd0;
      end
      if (cap_en && !cap_en_q) begin
        noperiod_cnt <= 16'd0;
      end
    end
  end

  // DATAPATH
  always_ff @(posedge gclk) begin
    case (state)
      // The upper 27 bits are s[47:21] plus the low half's carry. Bits 40:27 are incremented ahead in S_TIME_LO
      // and selected by the carry; bits 53:41 take the carry out of them. Reason: the die's global-route setup
      // report, where the 27-bit increment in one state (40 gate levels, ctx_s_tgt[21] to t_tgt[51]) missed
      // 8.51 ns by 0.46 ns.
      S_TIME_LO: begin
        t_ref[26:0] <= sum_ref_lo[26:0];
        cy_ref <= sum_ref_lo[27];
        t_tgt[26:0] <= sum_tgt_lo[26:0];
        cy_tgt <= sum_tgt_lo[27];
        mid_inc_ref <= ctx_s_ref[34:21] + 14'd1;
        mid_ones_ref <= &ctx_s_ref[34:21];
        mid_inc_tgt <= ctx_s_tgt[34:21] + 14'd1;
        mid_ones_tgt <= &ctx_s_tgt[34:21];
      end
      S_TIME_HI: begin
        t_ref[40:27] <= cy_ref ? mid_inc_ref : ctx_s_ref[34:21];
        t_ref[53:41] <= ctx_s_ref[47:35] + {12'd0, cy_ref & mid_ones_ref};
        t_tgt[40:27] <= cy_tgt ? mid_inc_tgt : ctx_s_tgt[34:21];
        t_tgt[53:41] <= ctx_s_tgt[47:35] + {12'd0, cy_tgt & mid_ones_tgt};
      end
      S_DIFF_LO: begin
        t_per[17:0] <= dif_per_lo[17:0];
        bw_per <= dif_per_lo[18];
        dt[17:0] <= dif_dt_lo[17:0];
        bw_dt <= dif_dt_lo[18];
      end
      S_DIFF_MID: begin
        t_per[35:18] <= dif_per_mid[17:0];
        bw_per <= dif_per_mid[18];
        dt[35:18] <= dif_dt_mid[17:0];
        bw_dt <= dif_dt_mid[18];
      end
      S_DIFF_HI: begin
        t_per[53:36] <= t_ref[53:36] - prev_t[53:36] - {17'd0, bw_per};
        dt[53:36] <= t_tgt[53:36] - t_ref[53:36] - {17'd0, bw_dt};
      end
      S_CMP: begin
        per_hi_zero <= (t_per[53:30] == 24'd0);
        per_nz <= (t_per[29:0] != 30'd0);
        per_ge_min <= (t_per[29:6] >= tmin);
        per_le_max <= (t_per[29:6] <= tmax);
        ev_next <= (ctx_ev == prev_ev + 16'd1);
        neg <= dt[53];
      end
      S_ABS_LO: begin
        if (neg) begin
          dt[26:0] <= neg_lo[26:0];
        end
        cy_abs <= neg_lo[27];
      end
      S_ABS_HI: begin
        if (neg) begin
          dt[53:27] <= ~dt[53:27] + {26'd0, cy_abs};
        end
      end
      S_OVF_LO: begin
        bw_ovf <= ovf_lo[15];
      end
      S_OVF_HI: begin
        ovf <= (dt[53:34] != 20'd0) || !ovf_hi[15];
      end
      S_RNZ: begin
        rnz <= neg && div_rem_nz;
      end
      S_SIGN: begin
        if (ovf) begin
          mag <= 25'h1000000;
        end else begin
          mag <= {1'b0, div_quo} + {24'd0, rnz};
        end
      end
      S_SAT: begin
        if (!neg) begin
          coarse <= (mag >= 25'h0800000) ? 24'sh7FFFFF : signed'(mag[23:0]);
        end else begin
          coarse <= (mag > 25'h0800000) ? 24'sh800000 : signed'(24'd0 - mag[23:0]);
        end
      end
      S_UNW1: begin
        first <= (rec_count == 7'd0);
        coarse_diff <= 26'(coarse) - 26'(coarse0);
        if (rec_count == 7'd0) begin
          coarse0 <= coarse;
        end
      end
      S_UNW2: begin
        if (first) begin
          periods <= 6'sd0;
        end else begin
          periods <= coarse_diff[25:20] + {5'd0, coarse_diff[19]};
        end
      end
      S_DPHI: begin
        dphi <= ph_tgt - ph_ref - {kmul_prod[8:0], 7'd0};
      end
      // UNWRAP DPHI BY WHOLE TURNS
      // x = mc + dphi. A later pair takes k_i = (x_0 - x_i + 0x8000) >>> 16 whole turns, round half up, and
      // dphi_i' = dphi_i + k_i * 65536. x0r holds x_0 + 0x8000, so xd[21:16] is k_i modulo 64.
      S_UNWP1: begin
        x <= mc[21:0] + 22'(signed'(dphi));
      end
      S_UNWP2: begin
        if (first) begin
          x0r[21:15] <= x[21:15] + 7'd1;
          x0r[14:0] <= x[14:0];
        end
        xd <= x0r - x;
      end
      S_UNWP3: begin
        if (first) begin
          dphi_u <= 22'(signed'(dphi));
        end else begin
          dphi_u[21:16] <= xd[21:16] + {6{dphi[15]}};
          dphi_u[15:0] <= dphi;
        end
      end
      S_SUM_LO: begin
        if (first) begin
          sum_mc[23:0] <= mc[23:0];
          sum_dphi <= dphi_u;
          rec_ovr <= ctx_ovr;
        end else begin
          sum_mc[23:0] <= acc_lo[23:0];
          sum_dphi <= sum_dphi + dphi_u;
          rec_ovr <= rec_ovr | ctx_ovr;
        end
        cy_sum <= acc_lo[24];
      end
      S_SUM_HI: begin
        if (first) begin
          sum_mc[47:24] <= mc[47:24];
        end else begin
          sum_mc[47:24] <= sum_mc[47:24] + mc[47:24] + {23'd0, cy_sum};
        end
      end
      // mean_dphi is the mean of the dphi_i' modulo one turn: the record's mean_dphi, -0.5 to 0.5 turn.
      S_MEAN1: begin
        sum_mc <= sum_mc >>> a_lat;
        mean_dphi <= 16'(sum_dphi >> a_lat);
      end
      S_N_LO: begin
        sum_mc[23:0] <= n_lo[23:0];
        cy_n <= n_lo[24];
      end
      S_N_HI: begin
        sum_mc[47:24] <= sum_mc[47:24] + {23'd0, cy_n};
      end
      default: begin
      end
    endcase
  end

endmodule
