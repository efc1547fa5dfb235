// Unit testbench of the capture side: capture, pair_sync and the four sample buffers.
module tb_capture;

  // CLOCKS AND RESETS
  logic clk_smp = 1'b0;
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 clk_smp = ~clk_smp;
  always #4.255 clk_core = ~clk_core;

  // SETTINGS
  logic        ctrl_en = 1'b0;
  logic [2:0]  env_shift = 3'd0;
  logic [13:0] ref_offset = 14'd0;
  logic [13:0] tgt_offset = 14'd0;
  logic [14:0] ref_thr = 15'd2000;
  logic [14:0] tgt_thr = 15'd2000;
  logic [15:0] holdoff = 16'd100;

  // DUT WIRING
  logic [13:0] adc_d [2];
  logic [1:0]  adc_or;
  logic [15:0] word [2];
  logic [1:0]  we [2];
  logic [8:0]  waddr [2];
  logic [15:0] wdata [2];
  logic [1:0]  closed;
  logic [1:0]  closed_buf;
  logic [47:0] closed_s [2];
  logic [15:0] closed_event [2];
  logic [1:0]  closed_ovr;
  logic [1:0]  free [2];
  logic [15:0] drop_cnt [2];
  logic [15:0] ovr_cnt [2];
  logic [1:0]  win_closed;
  logic [1:0]  win_buf;
  logic [47:0] win_s [2];
  logic [15:0] win_event [2];
  logic [1:0]  win_ovr;
  logic [1:0]  win_free = 2'b00;
  logic [1:0]  win_free_buf = 2'b00;
  logic [15:0] core_drop_cnt [2];
  logic [15:0] core_ovr_cnt [2];
  logic [3:0]  b_re = 4'b0;
  logic [8:0]  b_addr = 9'd0;
  logic [15:0] b_data [4];

  capture u_capture (
    .clk              (clk_smp),
    .rst_n            (rst_n),
    .adc_ref_d        (adc_d[0]),
    .adc_ref_or       (adc_or[0]),
    .adc_tgt_d        (adc_d[1]),
    .adc_tgt_or       (adc_or[1]),
    .ctrl_en          (ctrl_en),
    .env_shift        (env_shift),
    .ref_offset       (ref_offset),
    .tgt_offset       (tgt_offset),
    .ref_thr          (ref_thr),
    .tgt_thr          (tgt_thr),
    .holdoff          (holdoff),
    .ref_word         (word[0]),
    .tgt_word         (word[1]),
    .ref_we           (we[0]),
    .ref_waddr        (waddr[0]),
    .ref_wdata        (wdata[0]),
    .tgt_we           (we[1]),
    .tgt_waddr        (waddr[1]),
    .tgt_wdata        (wdata[1]),
    .ref_closed       (closed[0]),
    .ref_closed_buf   (closed_buf[0]),
    .ref_closed_s     (closed_s[0]),
    .ref_closed_event (closed_event[0]),
    .ref_closed_ovr   (closed_ovr[0]),
    .tgt_closed       (closed[1]),
    .tgt_closed_buf   (closed_buf[1]),
    .tgt_closed_s     (closed_s[1]),
    .tgt_closed_event (closed_event[1]),
    .tgt_closed_ovr   (closed_ovr[1]),
    .ref_free         (free[0]),
    .tgt_free         (free[1]),
    .ref_drop_cnt     (drop_cnt[0]),
    .tgt_drop_cnt     (drop_cnt[1]),
    .ref_ovr_cnt      (ovr_cnt[0]),
    .tgt_ovr_cnt      (ovr_cnt[1])
  );

  for (genvar c = 0; c < 2; c++) begin : g_chan
    pair_sync u_pair_sync (
      .clk_smp       (clk_smp),
      .rst_smp_n     (rst_n),
      .clk_core      (clk_core),
      .rst_core_n    (rst_n),
      .closed        (closed[c]),
      .closed_buf    (closed_buf[c]),
      .closed_s      (closed_s[c]),
      .closed_event  (closed_event[c]),
      .closed_ovr    (closed_ovr[c]),
      .free          (free[c]),
      .drop_cnt      (drop_cnt[c]),
      .ovr_cnt       (ovr_cnt[c]),
      .win_closed    (win_closed[c]),
      .win_buf       (win_buf[c]),
      .win_s         (win_s[c]),
      .win_event     (win_event[c]),
      .win_ovr       (win_ovr[c]),
      .win_free      (win_free[c]),
      .win_free_buf  (win_free_buf[c]),
      .core_drop_cnt (core_drop_cnt[c]),
      .core_ovr_cnt  (core_ovr_cnt[c])
    );

    for (genvar b = 0; b < 2; b++) begin : g_buf
      pp_buffer u_buffer (
        .clk_a  (clk_smp),
        .a_we   (we[c][b]),
        .a_addr (waddr[c]),
        .a_data (wdata[c]),
        .clk_b  (clk_core),
        .b_re   (b_re[2*c+b]),
        .b_addr (b_addr),
        .b_data (b_data[2*c+b])
      );
    end
  end

  // STIMULUS
  // Mode 0: index pattern, bursts and OR bits at chosen indices. Mode 1: random samples.
  int          mode = 0;
  bit          burst [2][longint];
  bit          or_at [2][longint];
  logic [15:0] hist [2][longint];
  int          errors = 0;
  bit          data_checks = 1'b1;
  int          checks = 0;

  function automatic logic [13:0] pattern_d(int c, longint i);
    if (burst[c].exists(i)) begin
      return 14'(5000 + (i % 1024));
    end
    return 14'((i % 1024) - 512);
  endfunction

  function automatic longint cnt_now();
    return longint'(u_capture.cnt_q);
  endfunction

  // The sample driven before an edge gets the counter value that the edge loads.
  always @(negedge clk_smp) begin
    longint next_index;
    next_index = u_capture.en_q ? cnt_now() + 1 : 0;
    for (int c = 0; c < 2; c++) begin
      if (mode == 0) begin
        adc_d[c] = pattern_d(c, next_index);
        adc_or[c] = or_at[c].exists(next_index);
      end else begin
        adc_d[c] = 14'($urandom);
        adc_or[c] = 1'b0;
      end
      hist[c][next_index] = {1'b0, adc_or[c], adc_d[c]};
    end
  end

  task automatic fail(string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) fail(what);
  endtask

  // WRITE PORT AND TRIGGER MONITORS
  longint stamps [2][$];
  int     writes [2];
  int     writes_buf [2][2];
  // Buffers closed and not yet freed by the bench, which stands in for CLK_CORE.
  bit     held [2][2];

  always @(posedge clk_smp) begin
    #1;
    for (int c = 0; c < 2; c++) begin
      if (data_checks && we[c] != 2'b00) begin
        longint i;
        i = cnt_now() - 1;
        writes[c]++;
        if (we[c] == 2'b11) fail("both buffers written");
        for (int b = 0; b < 2; b++) begin
          if (we[c][b]) begin
            writes_buf[c][b]++;
            if (held[c][b]) fail($sformatf("chan %0d buffer %0d written while CLK_CORE holds it", c, b));
          end
        end
        if (waddr[c] != 9'(i) || wdata[c] != hist[c][i]) begin
          fail($sformatf("chan %0d write of sample %0d: addr %0d data %h", c, i, waddr[c], wdata[c]));
        end
      end
    end
    if (u_capture.u_ref_detector.trig_q) stamps[0].push_back(cnt_now());
    if (u_capture.u_tgt_detector.trig_q) stamps[1].push_back(cnt_now());
  end

  // CLK_CORE MONITOR
  typedef struct packed {
    bit          buf_index;
    longint      s;
    int          event_count;
    bit          ovr;
  } window_t;

  window_t windows [2][$];
  int      closed_cycles [2];

  always @(posedge clk_core) begin
    #1;
    for (int c = 0; c < 2; c++) begin
      if (win_closed[c]) begin
        window_t w;
        w.buf_index = win_buf[c];
        w.s = longint'(win_s[c]);
        w.event_count = int'(win_event[c]);
        w.ovr = win_ovr[c];
        windows[c].push_back(w);
        closed_cycles[c]++;
        if (held[c][win_buf[c]]) fail($sformatf("chan %0d buffer %0d closed again before its free", c, win_buf[c]));
        held[c][win_buf[c]] = 1'b1;
      end
    end
  end

  // ENVELOPE MODEL CHECK (mode 1)
  // Seeded from the DUT once, then computed from the driven samples.
  int  env_model [2];
  bit  env_seeded = 1'b0;
  int  env_checks = 0;

  always @(posedge clk_smp) begin
    #2;
    if (data_checks && mode == 1 && u_capture.en_q && cnt_now() > 20) begin
      for (int c = 0; c < 2; c++) begin
        longint i;
        int d;
        int a;
        int step;
        int dut_env;
        i = cnt_now() - 3;
        dut_env = (c == 0) ? int'(u_capture.u_ref_envelope.env_q) : int'(u_capture.u_tgt_envelope.env_q);
        if (!env_seeded) begin
          env_model[c] = dut_env;
        end else begin
          d = int'($signed(hist[c][i][13:0])) - int'($signed((c == 0) ? ref_offset : tgt_offset));
          a = (d * d) >>> 13;
          step = a - env_model[c];
          env_model[c] = env_model[c] + (step >>> env_shift);
          env_checks++;
          if (dut_env != env_model[c]) fail($sformatf("chan %0d envelope of sample %0d: %0d, model %0d", c, i, dut_env, env_model[c]));
        end
      end
      env_seeded = 1'b1;
    end
  end

  // TASKS
  task automatic wait_index(longint i);
    while (!(u_capture.en_q && cnt_now() >= i)) @(posedge clk_smp);
  endtask

  task automatic set_burst(int c, longint start, int len);
    for (int k = 0; k < len; k++) burst[c][start + k] = 1'b1;
  endtask

  task automatic expect_window(int c, bit buf_index, longint s, int event_count, bit ovr, string tag);
    window_t w;
    int wait_cycles = 0;
    while (windows[c].size() == 0 && wait_cycles < 2000) begin
      @(posedge clk_core);
      wait_cycles++;
    end
    check(windows[c].size() != 0, $sformatf("%s: no window closed", tag));
    if (windows[c].size() != 0) begin
      w = windows[c].pop_front();
      check(w.buf_index == buf_index, $sformatf("%s: buffer %0d, expected %0d", tag, w.buf_index, buf_index));
      check(w.s == s, $sformatf("%s: s %0d, expected %0d", tag, w.s, s));
      check(w.event_count == event_count, $sformatf("%s: event count %0d, expected %0d", tag, w.event_count, event_count));
      check(w.ovr == ovr, $sformatf("%s: ovr %0d, expected %0d", tag, w.ovr, ovr));
      $display("window %s: chan %0d buf %0d s %0d event %0d ovr %0d", tag, c, w.buf_index, w.s, w.event_count, w.ovr);
    end
  endtask

  task automatic expect_stamp(int c, longint stamp, string tag);
    check(stamps[c].size() != 0, $sformatf("%s: no trigger", tag));
    if (stamps[c].size() != 0) begin
      longint got;
      got = stamps[c].pop_front();
      check(got == stamp, $sformatf("%s: stamp %0d, expected %0d", tag, got, stamp));
    end
  endtask

  // Read all 512 words of a closed window through port B and compare with the driven samples.
  task automatic read_window(int c, bit buf_index, longint s, string tag);
    int bad = 0;
    for (int j = 0; j < 512; j++) begin
      logic [15:0] expected;
      @(negedge clk_core);
      b_re[2*c+buf_index] = 1'b1;
      b_addr = 9'(s + j);
      @(negedge clk_core);
      b_re[2*c+buf_index] = 1'b0;
      @(posedge clk_core);
      #1;
      expected = hist[c][s + j];
      if (b_data[2*c+buf_index] !== expected) begin
        bad++;
        if (bad < 5) fail($sformatf("%s: word j=%0d addr %0d: %h, expected %h", tag, j, 9'(s + j), b_data[2*c+buf_index], expected));
      end
    end
    checks++;
    if (bad != 0) fail($sformatf("%s: %0d of 512 words wrong", tag, bad));
    else $display("window %s: 512 of 512 words match samples %0d..%0d", tag, s, s + 511);
  endtask

  task automatic free_buffer(int c, bit buf_index);
    @(negedge clk_core);
    held[c][buf_index] = 1'b0;
    win_free[c] = 1'b1;
    win_free_buf[c] = buf_index;
    @(negedge clk_core);
    win_free[c] = 1'b0;
  endtask

  task automatic expect_counts(int c, int drops, int ovrs, string tag);
    repeat (40) @(posedge clk_core);
    #1;
    check(int'(core_drop_cnt[c]) == drops, $sformatf("%s: drop count %0d, expected %0d", tag, core_drop_cnt[c], drops));
    check(int'(core_ovr_cnt[c]) == ovrs, $sformatf("%s: overrange windows %0d, expected %0d", tag, core_ovr_cnt[c], ovrs));
    $display("counts %s: chan %0d drop %0d ovr %0d (CLK_CORE copies)", tag, c, core_drop_cnt[c], core_ovr_cnt[c]);
  endtask

  // EN = 0 does not free a closed buffer. The bench then frees every window it holds,
  // as the pair controller frees pending windows while capture is disabled.
  task automatic restart(int new_mode);
    @(negedge clk_core);
    ctrl_en = 1'b0;
    repeat (10) @(posedge clk_smp);
    for (int c = 0; c < 2; c++) begin
      bit [1:0] busy;
      busy = (c == 0) ? u_capture.u_ref_writer.busy_q : u_capture.u_tgt_writer.busy_q;
      check(busy == {held[c][1], held[c][0]}, $sformatf("chan %0d busy %b after EN = 0, expected the held buffers %b%b", c, busy, held[c][1], held[c][0]));
      for (int b = 0; b < 2; b++) begin
        if (held[c][b]) free_buffer(c, 1'(b));
      end
    end
    repeat (10) @(posedge clk_smp);
    check(u_capture.u_ref_writer.busy_q == 2'b00 && u_capture.u_tgt_writer.busy_q == 2'b00, "buffers not free after their free pulses");
    mode = new_mode;
    for (int c = 0; c < 2; c++) begin
      burst[c].delete();
      or_at[c].delete();
      stamps[c].delete();
      windows[c].delete();
    end
  endtask

  task automatic enable();
    @(negedge clk_core);
    ctrl_en = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    adc_d[0] = 14'd0;
    adc_d[1] = 14'd0;
    adc_or = 2'b00;
    repeat (5) @(posedge clk_smp);
    rst_n = 1'b1;
    repeat (5) @(posedge clk_smp);

    // PHASE 1: fill rule, trigger latency, window contents, both buffers busy
    // env_shift = 0 makes the envelope equal floor(D*D / 8192): a burst sample (5,000 to 6,023, power 3,051
    // to 4,428) triggers on itself, a sample between bursts (power 32 at most) does not.
    // The first written sample after enable is index 1, so the first accepted burst sample is 258.
    set_burst(0, 257, 4);      // REF: one sample too early, dropped
    set_burst(1, 258, 4);      // TGT: first accepted index
    set_burst(0, 600, 4);      // REF: accepted into A, s = 349, closes after 860
    or_at[0][349] = 1'b1;      // first sample of that window
    set_burst(0, 1117, 4);     // REF: fresh B taken at 861, one sample too early, dropped
    set_burst(0, 1300, 4);     // REF: accepted into B, s = 1049, closes after 1560
    or_at[0][1048] = 1'b1;     // just before the window
    or_at[0][1561] = 1'b1;     // just after the window
    set_burst(1, 2000, 4);     // TGT: accepted into B
    set_burst(0, 1800, 4);     // REF: both buffers busy, dropped
    enable();

    expect_window(1, 1'b0, 258 + 5 - 256, 1, 1'b0, "tgt-1");
    expect_stamp(1, 263, "tgt-1");
    expect_window(0, 1'b0, 605 - 256, 2, 1'b1, "ref-1");
    expect_stamp(0, 605, "ref-1");
    read_window(0, 1'b0, 349, "ref-1");
    read_window(1, 1'b0, 7, "tgt-1");
    expect_window(0, 1'b1, 1305 - 256, 4, 1'b0, "ref-2");
    expect_stamp(0, 1305, "ref-2");
    read_window(0, 1'b1, 1049, "ref-2");
    expect_window(1, 1'b1, 2005 - 256, 2, 1'b0, "tgt-2");
    expect_stamp(1, 2005, "tgt-2");
    read_window(1, 1'b1, 1749, "tgt-2");
    wait_index(2400);
    expect_counts(0, 3, 1, "ref phase 1");
    expect_counts(1, 0, 0, "tgt phase 1");
    check(u_capture.u_ref_writer.have_q == 1'b0, "ref writer should hold no buffer");

    // The record of REF A stays held while B has closed since.
    check(g_chan[0].u_pair_sync.hold_s_q[0] == 48'd349, "held s of REF A changed before its free");
    check(g_chan[0].u_pair_sync.closed_tgl_q == 2'b11, "REF closed toggles should both have flipped");

    // Free REF A: the writer takes it, and a burst 600 samples later is accepted.
    free_buffer(0, 1'b0);
    repeat (10) @(posedge clk_smp);
    check(u_capture.u_ref_writer.have_q == 1'b1, "ref writer should take freed buffer A");
    begin
      longint now;
      now = cnt_now();
      set_burst(0, now + 600, 4);
      expect_window(0, 1'b0, now + 605 - 256, 6, 1'b0, "ref-3");
      expect_stamp(0, now + 605, "ref-3");
      read_window(0, 1'b0, now + 605 - 256, "ref-3");
    end
    check(stamps[0].size() == 0 && stamps[1].size() == 0, "unexpected extra triggers in phase 1");

    // PHASE 2: holdoff = 1000. The event at 300 blocks events up to sample 1300.
    restart(0);
    check(int'(drop_cnt[0]) == 0 && int'(ovr_cnt[0]) == 0, "counters not cleared while EN = 0");
    holdoff = 16'd1000;
    set_burst(0, 300, 1);      // event 1, accepted into A
    set_burst(0, 1000, 1);     // inside holdoff: no event
    set_burst(0, 1300, 2);     // 1300 inside holdoff, 1301 is the next event
    enable();
    expect_window(0, 1'b0, 305 - 256, 1, 1'b0, "hold-1");
    expect_stamp(0, 305, "hold-1");
    expect_window(0, 1'b1, 1306 - 256, 2, 1'b0, "hold-2");
    expect_stamp(0, 1306, "hold-2");
    wait_index(1700);
    expect_counts(0, 0, 0, "holdoff");

    // PHASE 3: random samples, env_shift = 3, offsets, envelope against its model.
    restart(1);
    env_shift = 3'd3;
    ref_offset = 14'(-300);
    tgt_offset = 14'd1234;
    ref_thr = 15'h7FFF;
    tgt_thr = 15'h7FFF;
    enable();
    wait_index(3000);
    check(env_checks > 5000, $sformatf("only %0d envelope checks", env_checks));
    check(stamps[0].size() == 0 && stamps[1].size() == 0, "trigger above maximum threshold");

    check(closed_cycles[0] == 5 && closed_cycles[1] == 2, "win_closed high for more cycles than windows");

    // PHASE 4: EN cleared and set while CLK_CORE holds a buffer.
    // A closed buffer is writable again only after its free pulse, never because EN was 0.
    restart(0);
    env_shift = 3'd0;
    ref_offset = 14'd0;
    tgt_offset = 14'd0;
    ref_thr = 15'd2000;
    tgt_thr = 15'd2000;
    holdoff = 16'd100;
    set_burst(0, 600, 4);      // REF window into A, s = 349
    enable();
    expect_window(0, 1'b0, 349, 1, 1'b0, "en-1");
    expect_stamp(0, 605, "en-1");
    repeat (10) @(posedge clk_smp);
    check(u_capture.u_ref_writer.have_q && u_capture.u_ref_writer.cur_q, "ref writer should write B while A is held");

    // A is held, as by a pair in the bank. EN is low for 200 ns.
    begin
      int a_writes;
      @(negedge clk_core);
      ctrl_en = 1'b0;
      repeat (20) @(posedge clk_smp);
      check(u_capture.u_ref_writer.busy_q == 2'b01, $sformatf("after EN = 0: busy %b, expected 01 (A held, B never closed)", u_capture.u_ref_writer.busy_q));
      check(!u_capture.u_ref_writer.have_q, "ref writer holds a buffer while EN = 0");
      burst[0].delete();
      stamps[0].delete();
      a_writes = writes_buf[0][0];
      set_burst(0, 700, 4);    // into B, s = 449
      set_burst(0, 1500, 4);   // A held and B closed: dropped
      enable();
      expect_window(0, 1'b1, 449, 1, 1'b0, "en-2");
      expect_stamp(0, 705, "en-2");
      read_window(0, 1'b1, 449, "en-2");
      wait_index(1700);
      check(writes_buf[0][0] == a_writes, $sformatf("REF A written %0d times while held", writes_buf[0][0] - a_writes));
      check(!u_capture.u_ref_writer.have_q, "ref writer should hold no buffer with A held and B closed");
      expect_counts(0, 1, 0, "en toggle");

      // The free pulse of A arrives: the writer takes A and writes it again.
      free_buffer(0, 1'b0);
      repeat (10) @(posedge clk_smp);
      check(u_capture.u_ref_writer.have_q && !u_capture.u_ref_writer.cur_q, "ref writer should take A after its free pulse");
      check(writes_buf[0][0] > a_writes, "REF A not written after its free pulse");
    end
    begin
      longint now;
      now = cnt_now();
      set_burst(0, now + 600, 4);
      expect_window(0, 1'b0, now + 605 - 256, 3, 1'b0, "en-3");
      expect_stamp(0, now + 605, "en-3");
      read_window(0, 1'b0, now + 605 - 256, "en-3");
    end

    // Both buffers held when EN falls. B's free pulse arrives while EN = 0 and is kept;
    // A stays held over the re-enable and is not written until its own free pulse.
    begin
      int a_writes;
      @(negedge clk_core);
      ctrl_en = 1'b0;
      repeat (10) @(posedge clk_smp);
      check(u_capture.u_ref_writer.busy_q == 2'b11, $sformatf("both held: busy %b after EN = 0, expected 11", u_capture.u_ref_writer.busy_q));
      free_buffer(0, 1'b1);
      repeat (10) @(posedge clk_smp);
      check(u_capture.u_ref_writer.busy_q == 2'b01, $sformatf("free of B while EN = 0: busy %b, expected 01", u_capture.u_ref_writer.busy_q));
      burst[0].delete();
      stamps[0].delete();
      a_writes = writes_buf[0][0];
      enable();
      repeat (20) @(posedge clk_smp);
      check(u_capture.u_ref_writer.have_q && u_capture.u_ref_writer.cur_q, "ref writer should take B after the re-enable");
      repeat (600) @(posedge clk_smp);
      check(writes_buf[0][0] == a_writes, "REF A written while held over the re-enable");
      free_buffer(0, 1'b0);
    end
    check(stamps[0].size() == 0 && stamps[1].size() == 0, "unexpected extra triggers in phase 4");

    // PHASE 5: sample counter across the carry between its 24-bit halves.
    // The jump breaks the sample history, so the data monitors are stopped.
    data_checks = 1'b0;
    @(negedge clk_smp);
    u_capture.cnt_q = 48'h0000_00FF_FFF0;
    begin
      longint last;
      int steps;
      steps = 0;
      @(posedge clk_smp);
      #1;
      last = cnt_now();
      repeat (64) begin
        @(posedge clk_smp);
        #1;
        if (cnt_now() == last + 1) steps++;
        last = cnt_now();
      end
      check(steps == 64 && last == 64'h0000_0100_0031, $sformatf("counter carry: %0d good steps, end %h", steps, last));
    end

    $display("writes checked: ref %0d, tgt %0d; envelope checks %0d; closed pulses ref %0d tgt %0d",
             writes[0], writes[1], env_checks, closed_cycles[0], closed_cycles[1]);
    if (errors == 0) $display("PASS tb_capture: %0d checks", checks);
    else $display("FAIL tb_capture: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
