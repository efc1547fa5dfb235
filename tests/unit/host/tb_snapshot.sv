// Unit test of snapshot and rst_sync.
// Expected values follow the interface specification (doc/interface.rst), section "Where requests meet",
// and the register map's SNAP_CTRL row; waiting is the ARM bit that SNAP_CTRL reads.
// The bench changes chan only while armed = 0, as the register file does with SNAP_CTRL.CHAN.
// +bad=TAG inverts the expected value of the check with that tag, so that the check must fail (run.sh).
`timescale 1ns / 10ps
module tb_snapshot;

  localparam real CorePeriod = 8.51;
  localparam real SmpPeriod = 10.0;

  logic clk = 1'b0;
  logic clk_smp = 1'b0;
  // Reset starts high and falls after time 0, so every asynchronous reset sees its edge.
  logic rst_pin_n = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n;
  logic smp_rst_n;
  logic arm = 1'b0;
  logic clear = 1'b0;
  logic kept = 1'b0;
  logic armed;
  logic waiting;
  logic done;
  logic keep;
  logic release_pair;
  logic [14:0] ref_word = 15'd0;
  logic [14:0] tgt_word = 15'd0;
  logic        snap_chan = 1'b1;

  int keeps = 0;
  int releases = 0;
  int errors = 0;
  int checks = 0;
  string bad_tag = "";
  int bad_hits = 0;

  always #(CorePeriod / 2.0) clk = ~clk;
  always #(SmpPeriod / 2.0) clk_smp = ~clk_smp;

  rst_sync u_rst_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  rst_sync u_rst_sync_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (smp_rst_n)
  );

  snapshot dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .arm          (arm),
    .clear        (clear),
    .pattern      (15'h4234),
    .mask         (15'h7FFF),
    .chan         (snap_chan),
    .armed        (armed),
    .waiting      (waiting),
    .done         (done),
    .keep         (keep),
    .kept         (kept),
    .release_pair (release_pair),
    .clk_smp      (clk_smp),
    .smp_rst_n    (smp_rst_n),
    .ref_word     (ref_word),
    .tgt_word     (tgt_word)
  );

  // Samples: REF always matches the pattern, TGT only when asked.
  logic tgt_match_now = 1'b0;

  always @(posedge clk_smp) begin
    ref_word <= 15'h4234;
    tgt_word <= tgt_match_now ? 15'h4234 : 15'h0234;
  end

  always @(posedge clk) begin
    if (keep) keeps++;
    if (release_pair) releases++;
  end

  // CLK_SMP compare armed while the snapshot reads idle (armed = 0), when the settings may change.
  int smp_armed_idle = 0;

  always @(posedge clk_smp) begin
    if (!armed && dut.smp_armed) smp_armed_idle++;
  end

  // tag: names the check for +bad; a check with an empty tag cannot be inverted.
  task automatic expect_eq(input string what, input int got, input int want, input string tag = "");
    checks++;
    if (tag != "" && tag == bad_tag) begin
      want = ~want;
      bad_hits++;
      $display("note: +bad=%s inverts the expected value of '%s'", tag, what);
    end
    if (got != want) begin
      $display("FAIL %s: %0d, expected %0d", what, got, want);
      errors++;
    end else begin
      $display("pass %s: %0d", what, got);
    end
  endtask

  // One-cycle pulse on arm (0), clear (1) or kept (2).
  task automatic pulse(input int which);
    @(negedge clk);
    arm = (which == 0);
    clear = (which == 1);
    kept = (which == 2);
    @(negedge clk);
    arm = 1'b0;
    clear = 1'b0;
    kept = 1'b0;
  endtask

  task automatic match_burst();
    @(negedge clk_smp);
    tgt_match_now = 1'b1;
    @(negedge clk_smp);
    tgt_match_now = 1'b0;
  endtask

  int release_cycles;
  int keeps_before;
  int releases_before;
  int idle_before;
  int cancel_cycles;

  // CLK_CORE edges from now until armed reads 0, at most 100.
  task automatic wait_idle(output int cycles);
    cycles = 0;
    while (armed && cycles < 100) begin
      @(posedge clk);
      #1;
      cycles++;
    end
  endtask

  initial begin
    if (!$value$plusargs("bad=%s", bad_tag)) begin
      bad_tag = "";
    end
    // RESET RELEASE
    #1;
    rst_pin_n = 1'b0;
    #(3 * CorePeriod);
    rst_pin_n = 1'b1;
    @(posedge clk);
    #1;
    expect_eq("rst_sync core: held after the first edge", rst_n, 0);
    @(posedge clk);
    #1;
    expect_eq("rst_sync core: released after the second edge", rst_n, 1);
    #(20);
    rst_pin_n = 1'b0;
    #1;
    expect_eq("rst_sync core: asynchronous assert", rst_n, 0);
    test_mode = 1'b1;
    #1;
    rst_pin_n = 1'b1;
    #1;
    expect_eq("rst_sync core: bypass in test mode", rst_n, 1);
    test_mode = 1'b0;
    #(10 * CorePeriod);

    // MATCH BEFORE ARM IS IGNORED
    match_burst();
    #(20 * CorePeriod);
    expect_eq("no keep without ARM", keeps, 0);

    // ARM, MATCH, KEEP
    // SNAP_CTRL: ARM reads 1 from the ARM write until the match reaches CLK_CORE.
    pulse(0);
    expect_eq("armed after ARM", armed, 1);
    expect_eq("ARM reads 1 after ARM", waiting, 1, "waiting_after_arm");
    #(20 * CorePeriod);
    expect_eq("no keep while the TGT word differs (REF matches)", keeps, 0);
    match_burst();
    #(20 * CorePeriod);
    expect_eq("one keep after the match", keeps, 1);
    // Row "snapshot armed while CTRL.EN = 0": ARM and DONE read 0 from the match until the pair is kept.
    expect_eq("ARM reads 0 after the match, before the keep", waiting, 0, "waiting_after_match");
    match_burst();
    #(20 * CorePeriod);
    expect_eq("still one keep after a second match", keeps, 1);
    expect_eq("DONE not yet set before kept", done, 0);
    pulse(2);
    #(2 * CorePeriod);
    expect_eq("DONE after kept", done, 1);
    expect_eq("ARM reads 0 with DONE = 1", waiting, 0, "waiting_done");

    // ARM WHILE DONE = 1
    // Row "snapshot armed again while DONE = 1": ARM is taken, but no pair is kept until DONE is cleared.
    pulse(0);
    expect_eq("ARM written while DONE = 1 reads 1", waiting, 1, "waiting_rearm");
    expect_eq("DONE stays 1 after ARM", done, 1, "done_rearm");
    match_burst();
    #(20 * CorePeriod);
    expect_eq("ARM while DONE = 1: no keep before DONE clears", keeps, 1, "rearm_no_keep");

    // CLEAR WITH ARM TAKEN WHILE DONE = 1
    // The ARM stays: the first match after DONE clears keeps the next pair.
    pulse(1);
    #(2 * CorePeriod);
    expect_eq("DONE cleared", done, 0);
    expect_eq("still armed after the clear: the ARM written while DONE = 1 stays", armed, 1, "rearm_armed");
    expect_eq("ARM reads 1 after the clear", waiting, 1, "rearm_waiting");
    expect_eq("one release", releases, 1);
    #(10 * CorePeriod);
    match_burst();
    #(20 * CorePeriod);
    expect_eq("first match after DONE clears keeps a pair", keeps, 2, "rearm_keep");
    pulse(2);
    #(2 * CorePeriod);
    expect_eq("DONE after the second kept", done, 1, "rearm_done");

    // CLEAR WITH NO ARM PENDING
    pulse(1);
    #(2 * CorePeriod);
    expect_eq("DONE cleared again", done, 0, "clear_done");
    expect_eq("armed cleared", armed, 0, "clear_armed");
    expect_eq("two releases", releases, 2, "clear_release");

    // CLEAR WHILE ARMED: no keep afterwards, no release
    // Row "DONE written with 1 while ARM = 1": the arm is cancelled.
    pulse(0);
    #(10 * CorePeriod);
    pulse(1);
    #(2 * CorePeriod);
    expect_eq("clear while armed: ARM reads 0", waiting, 0, "cancel_waiting");
    keeps_before = keeps;
    releases_before = releases;
    match_burst();
    #(20 * CorePeriod);
    expect_eq("clear before the match: no keep", keeps - keeps_before, 0, "cancel_no_keep");
    expect_eq("clear before the match: no release", releases - releases_before, 0, "cancel_no_release");

    // CANCEL: THE CLK_SMP COMPARE IS DISARMED BEFORE THE SNAPSHOT IS IDLE
    // Row "DONE written with 1 while ARM = 1": the snapshot is idle, and the settings are taken, only after
    // CLK_SMP has disarmed its compare, within 11 CLK_CORE cycles of the edge that takes the clear.
    pulse(0);
    #(10 * CorePeriod);
    expect_eq("CLK_SMP compare armed before the cancel", dut.smp_armed, 1);
    idle_before = smp_armed_idle;
    pulse(1);
    wait_idle(cancel_cycles);
    $display("cancel: idle %0d CLK_CORE edges after the edge that takes the clear", cancel_cycles);
    expect_eq("cancel: idle within 11 CLK_CORE cycles of the clear", cancel_cycles < 12, 1, "cancel_time");
    expect_eq("cancel: CLK_SMP compare disarmed when the snapshot reads idle", dut.smp_armed, 0,
              "cancel_smp_disarmed");
    // Settings written after the cancel: CHAN to REF, whose word equals the pattern.
    @(negedge clk);
    snap_chan = 1'b0;
    #(30 * CorePeriod);
    expect_eq("settings after the cancel: no CLK_SMP compare armed while idle", smp_armed_idle - idle_before, 0,
              "cancel_settings_quiet");
    // A later ARM compares with the new settings: REF matches at once and keeps a pair.
    keeps_before = keeps;
    pulse(0);
    #(30 * CorePeriod);
    expect_eq("ARM after the settings: one keep from a match after the ARM", keeps - keeps_before, 1,
              "cancel_settings_keep");
    pulse(1);
    wait_idle(cancel_cycles);
    @(negedge clk);
    snap_chan = 1'b1;

    // MATCH IN FLIGHT AT THE CANCEL
    // The TGT match reaches the CLK_SMP compare register, and the clear reaches the core state 1 or 2
    // CLK_CORE edges later, before the match has passed its synchronizer. An ARM one cycle after the clear
    // comes while CLK_SMP is being disarmed and is ignored; the match is never taken for it.
    pulse(0);
    #(10 * CorePeriod);
    keeps_before = keeps;
    releases_before = releases;
    // The compare register takes the match at the third CLK_SMP edge after match_burst returns; the clear
    // is taken at the next CLK_CORE edge and the ARM at the one after it.
    match_burst();
    repeat (3) @(posedge clk_smp);
    #1;
    clear = 1'b1;
    @(posedge clk);
    #1;
    clear = 1'b0;
    arm = 1'b1;
    @(posedge clk);
    #1;
    arm = 1'b0;
    #(30 * CorePeriod);
    expect_eq("match in flight at the cancel, ARM one cycle later: no keep", keeps - keeps_before, 0,
              "race_no_keep");
    expect_eq("match in flight at the cancel: no release", releases - releases_before, 0, "race_no_release");
    expect_eq("ARM written during the disarm is ignored: ARM reads 0", waiting, 0, "race_arm_ignored");
    expect_eq("match in flight at the cancel: idle afterwards", armed, 0, "race_idle");
    // An ARM taken once the snapshot is idle keeps a pair only after a match that follows it.
    pulse(0);
    #(30 * CorePeriod);
    expect_eq("ARM after the race: no keep before a new match", keeps - keeps_before, 0, "race_rearm_no_keep");
    expect_eq("ARM after the race: ARM reads 1", waiting, 1, "race_rearm_waiting");
    match_burst();
    #(20 * CorePeriod);
    expect_eq("ARM after the race: one keep after the new match", keeps - keeps_before, 1, "race_rearm_keep");
    expect_eq("no CLK_SMP compare armed while the snapshot read idle, whole run", smp_armed_idle, 0);

    if (bad_tag != "" && bad_hits == 0) begin
      $display("FAIL +bad=%s names no check", bad_tag);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_snapshot: %0d checks", checks);
    end else begin
      $display("FAIL tb_snapshot: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
