`timescale 1ns/1ps

module bank_tb;

  // CLOCK AND RESET
  realtime period_ns = 8.51;
  realtime half_ns = 4.255;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cyc = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_ns = period_ns / 2.0;
    end
    forever begin
      #(half_ns);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cyc = cyc + 1;
  end

  // DUT
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [2:0]  scan_in = 3'd0;
  logic [2:0]  scan_out;
  logic [8:0]  cfg_k0 = 9'd0;
  logic        pair_start = 1'b0;
  logic        pair_busy;
  logic        pair_done;
  logic        smp_req;
  logic        smp_chan;
  logic [8:0]  smp_addr;
  logic        smp_first;
  logic [15:0] smp_data = 16'd0;
  logic        smp_valid = 1'b0;
  logic        bin_valid;
  logic        bin_chan;
  logic [2:0]  bin_index;
  logic [23:0] bin_re;
  logic [23:0] bin_im;
  logic        ld_req = 1'b0;
  logic        ld_we = 1'b0;
  logic [2:0]  ld_sel = 3'd0;
  logic [8:0]  ld_addr = 9'd0;
  logic [31:0] ld_wdata = 32'd0;
  logic        ld_ack;
  logic        ld_err;
  logic [31:0] ld_rdata;

  dft_bank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cfg_k0     (cfg_k0),
    .pair_start (pair_start),
    .pair_busy  (pair_busy),
    .pair_done  (pair_done),
    .smp_req    (smp_req),
    .smp_chan   (smp_chan),
    .smp_addr   (smp_addr),
    .smp_first  (smp_first),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .bin_valid  (bin_valid),
    .bin_chan   (bin_chan),
    .bin_index  (bin_index),
    .bin_re     (bin_re),
    .bin_im     (bin_im),
    .ld_req     (ld_req),
    .ld_we      (ld_we),
    .ld_sel     (ld_sel),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .ld_ack     (ld_ack),
    .ld_err     (ld_err),
    .ld_rdata   (ld_rdata)
  );

  // RESULT
  int errors = 0;
  string test_name = "case";

  task automatic fail(input string msg);
    errors = errors + 1;
    $display("%0t cycle %0d: ERROR %s", $realtime, cyc, msg);
    if (errors > 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Every wait below has its own bound; this one catches a hang anywhere else.
  initial begin
    #(2ms);
    fail("watchdog: run exceeded 2 ms of simulated time");
    finish_run();
  end

  // MEMORY IMAGES KEPT BY THE BENCH
  // win_img and car_img follow every accepted host write, so the expected bins
  // always use what the SRAMs should hold.
  logic [15:0] win_img [512];
  logic [31:0] car_img [4][512];
  logic [15:0] smp_img [2][512];
  logic [23:0] exp_re [2][8];
  logic [23:0] exp_im [2][8];

  // Bit-accurate bins of the specification: xw = (x * w) >>> 14, products with
  // the lane's carrier word at a = (k * j) mod 512, 41-bit sums, >>> 17.
  task automatic compute_bins(input logic [8:0] k0);
    longint re_sum;
    longint im_sum;
    longint x;
    longint w;
    longint xw;
    longint cs;
    longint sn;
    int k;
    int a;
    int lane;
    for (int chan = 0; chan < 2; chan++) begin
      for (int b = 0; b < 8; b++) begin
        k = (int'(k0) + b) % 512;
        lane = b % 4;
        re_sum = 0;
        im_sum = 0;
        for (int j = 0; j < 512; j++) begin
          x = longint'($signed(smp_img[chan][j][13:0]));
          w = longint'(win_img[j]);
          xw = (x * w) >>> 14;
          a = (k * j) % 512;
          cs = longint'($signed(car_img[lane][a][31:16]));
          sn = longint'($signed(car_img[lane][a][15:0]));
          re_sum = re_sum + xw * cs;
          im_sum = im_sum - xw * sn;
        end
        exp_re[chan][b] = 24'(re_sum >>> 17);
        exp_im[chan][b] = 24'(im_sum >>> 17);
      end
    end
  endtask

  // INPUT TIMING
  // Inputs change 1 ns after the rising edge, as from the die's launch registers.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) begin
      next_cycle();
    end
  endtask

  // SAMPLE PORT (die side, SMP_LAT = 5)
  // A request launched at edge c is answered on the pins in cycle c + 4 and taken
  // by the bank's input register at edge c + 5. Between answers smp_data carries a
  // pattern that must not reach a bin, since smp_valid is 0.
  logic        req_ring [8];
  logic        chan_ring [8];
  logic [8:0]  addr_ring [8];

  initial begin
    for (int i = 0; i < 8; i++) begin
      req_ring[i] = 1'b0;
      chan_ring[i] = 1'b0;
      addr_ring[i] = 9'd0;
    end
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      for (int i = 0; i < 8; i++) begin
        req_ring[i] = 1'b0;
      end
    end
    req_ring[cyc % 8] = (smp_req === 1'b1) && (rst_n === 1'b1);
    chan_ring[cyc % 8] = smp_chan;
    addr_ring[cyc % 8] = smp_addr;
  end

  always @(posedge clk) begin
    longint slot;
    #1;
    slot = (cyc - 4) % 8;
    if (cyc >= 4 && req_ring[slot]) begin
      smp_valid <= 1'b1;
      smp_data <= smp_img[chan_ring[slot]][addr_ring[slot]];
    end else begin
      smp_valid <= 1'b0;
      smp_data <= 16'h5A5A ^ 16'(cyc * 16'h1357);
    end
  end

  // HOST LOAD PORT
  // ld_req in cycle c is answered by ld_ack in cycle c + LD_LAT with ld_err, and ld_rdata
  // for reads (0 for writes and refused accesses). LD_LAT is 4: the SRAM port register,
  // the macro, its pin register and the output register of ld_ack, ld_err and ld_rdata.
  localparam int LD_LAT = 4;
  logic        ld_req_ring [8];
  logic        ld_we_ring [8];
  logic        ack_seen;
  logic        ack_err;
  logic [31:0] ack_rdata;

  initial begin
    for (int i = 0; i < 8; i++) begin
      ld_req_ring[i] = 1'b0;
      ld_we_ring[i] = 1'b0;
    end
    ack_seen = 1'b0;
    ack_err = 1'b0;
    ack_rdata = 32'd0;
  end

  always @(negedge clk) begin
    logic expect_ack;
    if (rst_n !== 1'b1) begin
      for (int i = 0; i < 8; i++) begin
        ld_req_ring[i] = 1'b0;
      end
    end
    ld_req_ring[cyc % 8] = ld_req && rst_n;
    ld_we_ring[cyc % 8] = ld_we;
    expect_ack = (cyc >= LD_LAT) && ld_req_ring[(cyc - LD_LAT) % 8];
    if (rst_n === 1'b1) begin
      if (ld_ack !== expect_ack) begin
        fail($sformatf("ld_ack = %b, expected %b (ld_req %0d cycles earlier)", ld_ack, expect_ack, LD_LAT));
      end
      if (ld_ack === 1'b1) begin
        ack_seen = 1'b1;
        ack_err = ld_err;
        ack_rdata = ld_rdata;
        if ((ld_we_ring[(cyc - LD_LAT) % 8] || ld_err) && ld_rdata !== 32'd0) begin
          fail($sformatf("ld_rdata = %h on a write or refused access, expected 0", ld_rdata));
        end
      end
    end
  end

  // One access: request in the current cycle, answer checked LD_LAT cycles later.
  task automatic ld_access(input logic we, input logic [2:0] sel, input logic [8:0] addr,
                           input logic [31:0] wdata, output logic err, output logic [31:0] rdata);
    ld_req = 1'b1;
    ld_we = we;
    ld_sel = sel;
    ld_addr = addr;
    ld_wdata = wdata;
    ack_seen = 1'b0;
    next_cycle();
    ld_req = 1'b0;
    ld_we = 1'b0;
    ld_sel = 3'd0;
    ld_addr = 9'd0;
    ld_wdata = 32'd0;
    wait_cycles(LD_LAT);
    if (!ack_seen) begin
      fail($sformatf("no ld_ack for sel %0d addr %0d", sel, addr));
      err = 1'bx;
      rdata = 32'hx;
    end else begin
      err = ack_err;
      rdata = ack_rdata;
    end
  endtask

  task automatic ld_write(input logic [2:0] sel, input logic [8:0] addr, input logic [31:0] wdata);
    logic err;
    logic [31:0] rdata;
    ld_access(1'b1, sel, addr, wdata, err, rdata);
    if (err !== 1'b0) begin
      fail($sformatf("write sel %0d addr %0d refused while idle", sel, addr));
    end
    track_write(sel, addr, wdata);
  endtask

  task automatic track_write(input logic [2:0] sel, input logic [8:0] addr, input logic [31:0] wdata);
    if (sel == 3'd0) begin
      win_img[addr] = wdata[15:0];
    end else if (sel >= 3'd1 && sel <= 3'd4) begin
      car_img[sel - 1][addr] = wdata;
    end else if (sel == 3'd5) begin
      for (int l = 0; l < 4; l++) begin
        car_img[l][addr] = wdata;
      end
    end
  endtask

  function automatic logic [31:0] image_word(input logic [2:0] sel, input logic [8:0] addr);
    if (sel == 3'd0) begin
      return {16'd0, win_img[addr]};
    end else if (sel >= 3'd1 && sel <= 3'd4) begin
      return car_img[sel - 1][addr];
    end else begin
      return car_img[0][addr];
    end
  endfunction

  task automatic ld_check(input logic [2:0] sel, input logic [8:0] addr);
    logic err;
    logic [31:0] rdata;
    ld_access(1'b0, sel, addr, 32'd0, err, rdata);
    if (err !== 1'b0) begin
      fail($sformatf("read sel %0d addr %0d refused while idle", sel, addr));
    end else if (rdata !== image_word(sel, addr)) begin
      fail($sformatf("read sel %0d addr %0d = %h, expected %h", sel, addr, rdata, image_word(sel, addr)));
    end
  endtask

  task automatic load_win();
    for (int j = 0; j < 512; j++) begin
      ld_write(3'd0, 9'(j), {16'd0, win_img[j]});
    end
  endtask

  task automatic load_car_broadcast();
    for (int a = 0; a < 512; a++) begin
      ld_write(3'd5, 9'(a), car_img[0][a]);
    end
  endtask

  task automatic load_car_each();
    for (int l = 0; l < 4; l++) begin
      for (int a = 0; a < 512; a++) begin
        ld_write(3'(l + 1), 9'(a), car_img[l][a]);
      end
    end
  endtask

  // PAIR MONITOR
  // pair_busy is 1 from the cycle after pair_start through the pair_done cycle.
  // smp_req is 1 in 2,048 consecutive cycles from the cycle after pair_start:
  // pass p = 0..3, j = 0..511, smp_chan = p / 2, smp_first = 1 in passes 0 and 2.
  // Each pass ends with 4 bin_valid cycles, lanes 0..3 in order; pair_done is the
  // cycle after the 16th. In every cycle without a request (in reset, idle, and
  // while the last bins drain) smp_chan, smp_addr and smp_first hold their reset
  // value 0: the die's reader ignores them then, but they are outputs of the
  // hardened bank and must not depend on its history.
  logic    in_pair = 1'b0;
  longint  start_cycle = 0;
  longint  done_cycle = 0;
  longint  last_bin_cycle = 0;
  int      req_count = 0;
  longint  last_req_cycle = 0;
  int      bin_count = 0;
  int      pairs_done = 0;
  logic    check_bins = 1'b1;

  always @(negedge clk) begin
    int pass;
    int j;
    int exp_chan;
    int exp_index;
    if (rst_n !== 1'b1) begin
      if (pair_busy !== 1'b0 || pair_done !== 1'b0 || smp_req !== 1'b0 || bin_valid !== 1'b0 || ld_ack !== 1'b0
          || smp_chan !== 1'b0 || smp_addr !== 9'd0 || smp_first !== 1'b0) begin
        fail($sformatf("outputs not idle in reset: busy %b done %b smp_req %b bin_valid %b ld_ack %b chan %b addr %0d first %b",
                       pair_busy, pair_done, smp_req, bin_valid, ld_ack, smp_chan, smp_addr, smp_first));
      end
      in_pair = 1'b0;
    end else begin
      // request fields without a request
      if (smp_req === 1'b0 && (smp_chan !== 1'b0 || smp_addr !== 9'd0 || smp_first !== 1'b0)) begin
        fail($sformatf("no request, but smp_chan %b smp_addr %0d smp_first %b", smp_chan, smp_addr, smp_first));
      end

      // busy
      if (in_pair) begin
        if (pair_busy !== 1'b1) begin
          fail($sformatf("pair_busy = %b during a pair (started cycle %0d)", pair_busy, start_cycle));
        end
      end else if (pair_busy !== 1'b0) begin
        fail("pair_busy = 1 with no pair");
      end

      // requests
      if (smp_req === 1'b1) begin
        if (!in_pair) begin
          fail("smp_req outside a pair");
        end else begin
          pass = req_count / 512;
          j = req_count % 512;
          if (req_count > 0 && last_req_cycle != cyc - 1) begin
            fail($sformatf("smp_req gap before request %0d (last at cycle %0d)", req_count, last_req_cycle));
          end
          if (req_count == 0 && cyc != start_cycle + 1) begin
            fail($sformatf("first smp_req in cycle %0d, expected %0d", cyc, start_cycle + 1));
          end
          if (req_count >= 2048) begin
            fail("more than 2,048 smp_req in one pair");
          end else if (smp_chan !== 1'(pass / 2) || smp_addr !== 9'(j) || smp_first !== (pass % 2 == 0)) begin
            fail($sformatf("request %0d: chan %b addr %0d first %b, expected chan %0d addr %0d first %0d",
                           req_count, smp_chan, smp_addr, smp_first, pass / 2, j, pass % 2 == 0));
          end
          req_count = req_count + 1;
          last_req_cycle = cyc;
        end
      end

      // bins
      if (bin_valid === 1'b1) begin
        if (!in_pair) begin
          fail("bin_valid outside a pair");
        end else if (bin_count >= 16) begin
          fail("more than 16 bins in one pair");
        end else begin
          exp_chan = bin_count / 8;
          exp_index = bin_count % 8;
          if (bin_chan !== 1'(exp_chan) || bin_index !== 3'(exp_index)) begin
            fail($sformatf("bin %0d: chan %b index %0d, expected chan %0d index %0d",
                           bin_count, bin_chan, bin_index, exp_chan, exp_index));
          end
          if (bin_count % 4 != 0 && last_bin_cycle != cyc - 1) begin
            fail($sformatf("bin %0d not in the cycle after bin %0d", bin_count, bin_count - 1));
          end
          if (check_bins && (bin_re !== exp_re[exp_chan][exp_index] || bin_im !== exp_im[exp_chan][exp_index])) begin
            fail($sformatf("bin chan %0d b %0d: re %0d im %0d, expected re %0d im %0d",
                           exp_chan, exp_index, $signed(bin_re), $signed(bin_im),
                           $signed(exp_re[exp_chan][exp_index]), $signed(exp_im[exp_chan][exp_index])));
          end
          bin_count = bin_count + 1;
          last_bin_cycle = cyc;
        end
      end

      // done
      if (pair_done === 1'b1) begin
        if (!in_pair) begin
          fail("pair_done outside a pair");
        end else begin
          if (bin_count != 16) begin
            fail($sformatf("pair_done after %0d bins, expected 16", bin_count));
          end else if (last_bin_cycle != cyc - 1) begin
            fail($sformatf("pair_done in cycle %0d, last bin_valid in cycle %0d", cyc, last_bin_cycle));
          end
          if (req_count != 2048) begin
            fail($sformatf("pair_done after %0d requests, expected 2,048", req_count));
          end
          done_cycle = cyc;
          pairs_done = pairs_done + 1;
          in_pair = 1'b0;
        end
      end

      // start, as driven in this cycle
      if (pair_start === 1'b1) begin
        in_pair = 1'b1;
        start_cycle = cyc;
        req_count = 0;
        bin_count = 0;
      end
    end
  end

  // pair_done comes 2,064 cycles after the pair_start cycle: 2,048 request
  // cycles and the bank's fixed pipeline (the bank's interface table).
  localparam int PAIR_CYCLES = 2064;

  // One pair: pulse pair_start in the current cycle and wait for pair_done.
  task automatic run_pair(input logic [8:0] k0, input string label);
    cfg_k0 = k0;
    compute_bins(k0);
    pair_start = 1'b1;
    next_cycle();
    pair_start = 1'b0;
    wait_pair_done(label);
  endtask

  task automatic wait_pair_done(input string label);
    int count;
    int done_before;
    done_before = pairs_done;
    count = 0;
    while (pairs_done == done_before && count < 3000) begin
      next_cycle();
      count = count + 1;
    end
    if (pairs_done == done_before) begin
      fail($sformatf("%s: no pair_done within 3,000 cycles", label));
    end else begin
      if (done_cycle - start_cycle != PAIR_CYCLES) begin
        fail($sformatf("%s: pair_done %0d cycles after pair_start, expected %0d", label,
                       done_cycle - start_cycle, PAIR_CYCLES));
      end
      $display("%s: k0 %0d, pair_start cycle %0d, pair_done cycle %0d (%0d cycles), %0d requests",
               label, cfg_k0, start_cycle, done_cycle, done_cycle - start_cycle, req_count);
    end
  endtask

  // RESET
  task automatic apply_reset(input int low_cycles);
    #(half_ns / 2.0);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
  endtask

  // CASE FILES
  logic [8:0]  case_cfg [1];
  logic [15:0] case_smp [1024];
  logic [23:0] case_exp [32];
  logic [15:0] tab_win [512];
  logic [31:0] tab_car [512];

  task automatic load_tables();
    $readmemh("tests/cases/tables/win.hex", tab_win);
    $readmemh("tests/cases/tables/car.hex", tab_car);
    for (int j = 0; j < 512; j++) begin
      win_img[j] = tab_win[j];
      for (int l = 0; l < 4; l++) begin
        car_img[l][j] = tab_car[j];
      end
    end
  endtask

  // The model's bins (expect.hex) and the bench's own arithmetic must agree.
  task automatic run_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    $readmemh({dir, "cfg.hex"}, case_cfg);
    $readmemh({dir, "smp.hex"}, case_smp);
    $readmemh({dir, "expect.hex"}, case_exp);
    for (int j = 0; j < 512; j++) begin
      smp_img[0][j] = case_smp[j];
      smp_img[1][j] = case_smp[512 + j];
    end
    compute_bins(case_cfg[0]);
    for (int chan = 0; chan < 2; chan++) begin
      for (int b = 0; b < 8; b++) begin
        if (case_exp[16 * chan + 2 * b] !== exp_re[chan][b] || case_exp[16 * chan + 2 * b + 1] !== exp_im[chan][b]) begin
          fail($sformatf("%s: expect.hex chan %0d b %0d = %h %h, bench arithmetic gives %h %h", name, chan, b,
                         case_exp[16 * chan + 2 * b], case_exp[16 * chan + 2 * b + 1], exp_re[chan][b], exp_im[chan][b]));
        end
        exp_re[chan][b] = case_exp[16 * chan + 2 * b];
        exp_im[chan][b] = case_exp[16 * chan + 2 * b + 1];
      end
    end
    cfg_k0 = case_cfg[0];
    pair_start = 1'b1;
    next_cycle();
    pair_start = 1'b0;
    wait_pair_done(name);
  endtask

  // RANDOM CONTENT
  task automatic random_content(input logic distinct_cars);
    for (int j = 0; j < 512; j++) begin
      win_img[j] = 16'($urandom);
      smp_img[0][j] = {1'b0, 15'($urandom)};
      smp_img[1][j] = {1'b0, 15'($urandom)};
      car_img[0][j] = $urandom;
      for (int l = 1; l < 4; l++) begin
        car_img[l][j] = distinct_cars ? $urandom : car_img[0][j];
      end
    end
  endtask

  // TESTS
  // case: the model's bank cases (tables, bank, bank_wrap with k0 = 508), pairs back to back.
  task automatic test_case();
    load_tables();
    load_win();
    load_car_broadcast();
    wait_cycles(2);
    run_case("bank");
    run_case("bank_wrap");
  endtask

  // random: distinct carrier tables per lane (lane l must read CARl), random
  // samples with the OR bit set at random, k0 at both ends of its range and at
  // random. Ten pairs; some start in the cycle after pair_done.
  task automatic test_random();
    logic [8:0] k0;
    for (int round = 0; round < 2; round++) begin
      random_content(1'b1);
      load_win();
      load_car_each();
      wait_cycles(2);
      run_pair(round == 0 ? 9'd0 : 9'd511, "random");
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 512; j++) begin
          smp_img[0][j] = {1'b0, 15'($urandom)};
          smp_img[1][j] = {1'b0, 15'($urandom)};
        end
        k0 = 9'($urandom);
        if (p == 0) begin
          run_pair(k0, "random, back to back");
        end else begin
          wait_cycles(p);
          run_pair(k0, "random");
        end
      end
    end
  endtask

  // CARRY CHAINS
  // In random sums a propagate run over 16 given bits comes about once in 2^16 additions, so a
  // fault in the upper prefix levels of an accumulator's adder passes the random pairs. Here
  // each lane gets the same products in pass 0: 1, then for n = 1 to CHAIN_BITS the products
  // +1, -1 and +2^n. Before each +1 the sum is 2^n - 1, so the carry out of bit 0 runs through
  // bits 1 to n - 1 and stops at bit n; each -1 borrows through bits 0 to n - 1 and carries out
  // of bit 40. The TGT channel takes the negated samples. WIN is 0x4000, so xw = x, and
  // sin = -cos, so that re and im make the same sums through their two kinds of adder input.
  localparam int CHAIN_BITS = 26;
  localparam int CHAIN_LEN = 1 + 3 * CHAIN_BITS;

  task automatic chain_content(input logic [8:0] k0);
    int x [CHAIN_LEN];
    int c [CHAIN_LEN];
    int pos;
    int k;
    int a;
    logic used [512];
    x[0] = 1;
    c[0] = 1;
    pos = 1;
    for (int n = 1; n <= CHAIN_BITS; n++) begin
      x[pos] = 1;
      c[pos] = 1;
      x[pos + 1] = -1;
      c[pos + 1] = 1;
      // 2^n = 2^12 * 2^(n - 12): x stays inside 14 bits, the carrier word inside 16
      x[pos + 2] = 1 << (n > 12 ? 12 : n);
      c[pos + 2] = 1 << (n > 12 ? n - 12 : 0);
      pos = pos + 3;
    end
    for (int j = 0; j < 512; j++) begin
      win_img[j] = 16'h4000;
      smp_img[0][j] = (j < CHAIN_LEN) ? {2'b00, 14'(x[j])} : 16'd0;
      smp_img[1][j] = (j < CHAIN_LEN) ? {2'b00, 14'(-x[j])} : 16'd0;
      for (int l = 0; l < 4; l++) begin
        car_img[l][j] = 32'd0;
      end
    end

    // Lane l reads CARl at (k0 + l) * j mod 512 in pass 0, so those addresses must differ.
    for (int l = 0; l < 4; l++) begin
      k = (int'(k0) + l) % 512;
      for (int j = 0; j < 512; j++) begin
        used[j] = 1'b0;
      end
      for (int j = 0; j < CHAIN_LEN; j++) begin
        a = (k * j) % 512;
        if (used[a]) begin
          fail($sformatf("carry chains: k0 %0d gives lane %0d one CAR address for two samples", k0, l));
        end
        used[a] = 1'b1;
        car_img[l][a] = {16'(c[j]), 16'(-c[j])};
      end
    end
  endtask

  // extremes: full-scale samples, weights and carrier words, so that the 41-bit
  // sums reach +-2^39 and the bins +-2^22; then carry chains of every length
  // from bit 0 through each lane's two accumulators.
  task automatic test_extremes();
    for (int j = 0; j < 512; j++) begin
      win_img[j] = 16'hFFFF;
      smp_img[0][j] = 16'h2000;
      smp_img[1][j] = (j % 2 == 0) ? 16'h5FFF : 16'h2000;
      car_img[0][j] = 32'h8000_8000;
      car_img[1][j] = 32'h7FFF_7FFF;
      car_img[2][j] = 32'h8000_7FFF;
      car_img[3][j] = 32'h7FFF_8000;
    end
    load_win();
    load_car_each();
    run_pair(9'd0, "extremes k0 0");
    run_pair(9'd256, "extremes k0 256");

    chain_content(9'd1);
    load_win();
    load_car_each();
    run_pair(9'd1, "extremes, carry chains");
  endtask

  // host: read-back of every word, broadcast write read back from each CAR and
  // through sel 5, sel 6 and 7 refused without effect, accesses refused during a
  // pair and in the pair_start cycle, accepted in the cycle before pair_start and
  // in the cycle after pair_done, requests in consecutive cycles.
  task automatic test_host();
    logic err;
    logic [31:0] rdata;
    logic [15:0] old_win;
    logic [15:0] new_win;
    random_content(1'b1);
    load_win();
    load_car_each();
    for (int j = 0; j < 512; j++) begin
      ld_check(3'd0, 9'(j));
    end
    for (int l = 0; l < 4; l++) begin
      for (int a = 0; a < 512; a += 37) begin
        ld_check(3'(l + 1), 9'(a));
      end
    end

    // broadcast
    ld_write(3'd5, 9'd77, 32'h1234_ABCD);
    for (int sel = 1; sel <= 5; sel++) begin
      ld_check(3'(sel), 9'd77);
    end

    // sel 6 and 7
    for (int sel = 6; sel <= 7; sel++) begin
      ld_access(1'b1, 3'(sel), 9'd77, 32'hDEAD_BEEF, err, rdata);
      if (err !== 1'b1) begin
        fail($sformatf("write with sel %0d not refused", sel));
      end
      ld_access(1'b0, 3'(sel), 9'd77, 32'd0, err, rdata);
      if (err !== 1'b1) begin
        fail($sformatf("read with sel %0d not refused", sel));
      end
    end
    ld_check(3'd0, 9'd77);
    for (int sel = 1; sel <= 4; sel++) begin
      ld_check(3'(sel), 9'd77);
    end

    // consecutive requests
    for (int i = 0; i < 4; i++) begin
      ld_req = 1'b1;
      ld_we = 1'b1;
      ld_sel = 3'(i + 1);
      ld_addr = 9'(200 + i);
      ld_wdata = 32'hC0DE_0000 + i;
      track_write(3'(i + 1), 9'(200 + i), 32'hC0DE_0000 + i);
      next_cycle();
    end
    for (int i = 0; i < 4; i++) begin
      ld_req = 1'b1;
      ld_we = 1'b0;
      ld_sel = 3'(i + 1);
      ld_addr = 9'(200 + i);
      next_cycle();
      if (i == 3) begin
        ld_req = 1'b0;
      end
    end
    ld_req = 1'b0;
    wait_cycles(LD_LAT);
    for (int i = 0; i < 4; i++) begin
      ld_check(3'(i + 1), 9'(200 + i));
    end

    // write in the cycle before pair_start: accepted, and the pair uses it
    for (int j = 0; j < 512; j++) begin
      smp_img[0][j] = {1'b0, 15'($urandom)};
      smp_img[1][j] = {1'b0, 15'($urandom)};
    end
    new_win = ~win_img[0];
    ld_req = 1'b1;
    ld_we = 1'b1;
    ld_sel = 3'd0;
    ld_addr = 9'd0;
    ld_wdata = {16'd0, new_win};
    ack_seen = 1'b0;
    next_cycle();
    ld_req = 1'b0;
    ld_we = 1'b0;
    win_img[0] = new_win;
    cfg_k0 = 9'd3;
    compute_bins(9'd3);
    pair_start = 1'b1;
    next_cycle();
    pair_start = 1'b0;
    wait_cycles(LD_LAT - 1);
    if (!ack_seen || ack_err !== 1'b0) begin
      fail("write in the cycle before pair_start was refused");
    end

    // read and write during the pair: refused, no effect
    wait_cycles(300);
    old_win = win_img[5];
    ld_access(1'b1, 3'd0, 9'd5, 32'h0000_1111, err, rdata);
    if (err !== 1'b1) begin
      fail("WIN write during a pair not refused");
    end
    ld_access(1'b0, 3'd2, 9'd5, 32'd0, err, rdata);
    if (err !== 1'b1) begin
      fail("CAR1 read during a pair not refused");
    end
    ld_access(1'b1, 3'd5, 9'd9, 32'h2222_3333, err, rdata);
    if (err !== 1'b1) begin
      fail("broadcast write during a pair not refused");
    end
    wait_pair_done("host, accesses during the pair");

    // the pair_done cycle is still busy; the cycle after is free
    cfg_k0 = 9'd60;
    compute_bins(9'd60);
    pair_start = 1'b1;
    next_cycle();
    pair_start = 1'b0;
    while (pair_done !== 1'b1) begin
      @(negedge clk);
    end
    next_cycle();
    ld_req = 1'b1;
    ld_we = 1'b1;
    ld_sel = 3'd0;
    ld_addr = 9'd6;
    ld_wdata = 32'h0000_4444;
    ack_seen = 1'b0;
    next_cycle();
    ld_req = 1'b0;
    ld_we = 1'b0;
    wait_cycles(LD_LAT);
    if (!ack_seen || ack_err !== 1'b0) begin
      fail("write in the cycle after pair_done refused");
    end else begin
      win_img[6] = 16'h4444;
    end
    ld_check(3'd0, 9'd6);
    ld_check(3'd0, 9'd5);
    ld_check(3'd5, 9'd9);

    // access in the pair_start cycle: refused (pair_start wins)
    compute_bins(9'd61);
    cfg_k0 = 9'd61;
    ld_req = 1'b1;
    ld_we = 1'b1;
    ld_sel = 3'd0;
    ld_addr = 9'd1;
    ld_wdata = {16'd0, ~win_img[1]};
    ack_seen = 1'b0;
    pair_start = 1'b1;
    next_cycle();
    ld_req = 1'b0;
    ld_we = 1'b0;
    pair_start = 1'b0;
    wait_cycles(LD_LAT);
    if (!ack_seen || ack_err !== 1'b1) begin
      fail("write in the pair_start cycle not refused");
    end
    wait_pair_done("host, write in the pair_start cycle");
    ld_check(3'd0, 9'd1);

    // read in the pair_start cycle
    compute_bins(9'd62);
    cfg_k0 = 9'd62;
    ld_req = 1'b1;
    ld_we = 1'b0;
    ld_sel = 3'd1;
    ld_addr = 9'd1;
    ack_seen = 1'b0;
    pair_start = 1'b1;
    next_cycle();
    ld_req = 1'b0;
    pair_start = 1'b0;
    wait_cycles(LD_LAT);
    if (!ack_seen || ack_err !== 1'b1) begin
      fail("read in the pair_start cycle not refused");
    end
    wait_pair_done("host, read in the pair_start cycle");
  endtask

  // A write whose SRAM port registers have loaded when rst_n falls, one edge before the
  // macro samples them. The port registers clear at once in reset, so the macro's edge
  // finds its enable low and the word keeps its value.
  task automatic cut_write(input logic [2:0] sel, input logic [8:0] addr, input logic [31:0] wdata);
    ld_req = 1'b1;
    ld_we = 1'b1;
    ld_sel = sel;
    ld_addr = addr;
    ld_wdata = wdata;
    next_cycle();
    ld_req = 1'b0;
    ld_we = 1'b0;
    ld_sel = 3'd0;
    ld_addr = 9'd0;
    ld_wdata = 32'd0;
    apply_reset(4);
  endtask

  // reset: rst_n low in mid-pair and during a host access; outputs idle in
  // reset, no answer to the cut access, and a write cut by reset changes no
  // word; a write in the first cycle after reset ends is accepted; the SRAMs
  // keep their content; a pair_start in the first cycle after a reset runs a
  // whole pair.
  task automatic test_reset();
    logic err;
    logic [31:0] rdata;
    random_content(1'b0);
    load_win();
    load_car_broadcast();
    cfg_k0 = 9'd40;
    compute_bins(9'd40);
    pair_start = 1'b1;
    next_cycle();
    pair_start = 1'b0;
    wait_cycles(1000);
    apply_reset(3);
    if (pair_busy !== 1'b0) begin
      fail("pair_busy not cleared by reset");
    end

    // first cycle after reset: write
    ld_write(3'd0, 9'd100, 32'h0000_7777);
    ld_check(3'd0, 9'd100);
    ld_check(3'd0, 9'd101);
    ld_check(3'd1, 9'd101);
    ld_check(3'd4, 9'd101);
    run_pair(9'd40, "reset, pair after a pair cut by reset");

    // reset during a host access: no answer, and the write does not reach the SRAM
    cut_write(3'd0, 9'd102, 32'h0000_1234);
    ld_check(3'd0, 9'd102);
    cut_write(3'd5, 9'd103, 32'h5678_9ABC);
    for (int sel = 1; sel <= 4; sel++) begin
      ld_check(3'(sel), 9'd103);
    end
    ld_write(3'd0, 9'd102, 32'h0000_0102);
    ld_check(3'd0, 9'd102);

    // first cycle after reset: pair_start
    apply_reset(2);
    run_pair(9'd41, "reset, pair_start in the first cycle after reset");
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "case";
    end
    for (int j = 0; j < 512; j++) begin
      win_img[j] = 16'd0;
      smp_img[0][j] = 16'd0;
      smp_img[1][j] = 16'd0;
      for (int l = 0; l < 4; l++) begin
        car_img[l][j] = 32'd0;
      end
    end
    for (int chan = 0; chan < 2; chan++) begin
      for (int b = 0; b < 8; b++) begin
        exp_re[chan][b] = 24'd0;
        exp_im[chan][b] = 24'd0;
      end
    end
    rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;
    next_cycle();
    case (test_name)
      "case": test_case();
      "random": test_random();
      "extremes": test_extremes();
      "host": test_host();
      "reset": test_reset();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(10);
    if (in_pair) begin
      fail("a pair did not finish");
    end
    $display("%s: %0d pairs", test_name, pairs_done);
    finish_run();
  end

endmodule
