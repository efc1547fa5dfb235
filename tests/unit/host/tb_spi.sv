// Unit test of spi_slave, regfile and irq_ctl through SPI mode 0 frames.
// Expected values follow the interface specification (doc/interface.rst); each check names its section
// in a comment where it is not the plain register map.
// +bad=TAG inverts the expected value of the check with that tag, so that the check must fail (run.sh).
// +cut=snap_waiting, +cut=drop_ref_event or +cut=drop_tgt_event ties that register-file input to 0,
// as it was when the bench left it unconnected; the checks that read it must fail (run.sh).
// IRQ_EN[3] (DROP_QUIET) is checked in section DROP_QUIET, with ERR.DROP alone and with each other ERR bit.
`timescale 1ns / 10ps
module tb_spi;

  localparam real CorePeriod = 8.51;
  localparam real SclkPeriod = 40.0;

  // REGISTER ADDRESSES
  localparam logic [6:0] AddrId = 7'h00;
  localparam logic [6:0] AddrCtrl = 7'h01;
  localparam logic [6:0] AddrStatus = 7'h02;
  localparam logic [6:0] AddrErr = 7'h03;
  localparam logic [6:0] AddrIrqEn = 7'h04;
  localparam logic [6:0] AddrIrqLevel = 7'h05;
  localparam logic [6:0] AddrEnv = 7'h08;
  localparam logic [6:0] AddrAvg = 7'h10;
  localparam logic [6:0] AddrTmin = 7'h11;
  localparam logic [6:0] AddrTmax = 7'h12;
  localparam logic [6:0] AddrSnapPattern = 7'h14;
  localparam logic [6:0] AddrSnapMask = 7'h15;
  localparam logic [6:0] AddrSnapCtrl = 7'h16;
  localparam logic [6:0] AddrSnapRead = 7'h17;
  localparam logic [6:0] AddrLdCtrl = 7'h18;
  localparam logic [6:0] AddrLdData = 7'h19;
  localparam logic [6:0] AddrQHi = 7'h1A;
  localparam logic [6:0] AddrQLo = 7'h1B;
  localparam logic [6:0] AddrDropRef = 7'h20;
  localparam logic [6:0] AddrDropTgt = 7'h21;

  logic clk = 1'b0;
  // RST_N and CS_N start high and low and change after time 0, so that every
  // asynchronous reset, including the SCLK domain's, sees a falling edge in four-state simulation.
  logic rst_n = 1'b1;
  logic sclk_pin = 1'b0;
  logic scan_clk = 1'b0;
  logic cs_n = 1'b0;
  logic mosi = 1'b0;
  logic test_mode = 1'b0;
  logic sclk_int;
  logic miso;

  logic        host_req;
  logic        host_commit;
  logic        host_rw;
  logic [6:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_rvalid;
  logic [31:0] host_rdata;

  logic        cfg_en;
  logic [2:0]  cfg_env_shift;
  logic [13:0] cfg_ref_offset;
  logic [13:0] cfg_tgt_offset;
  logic [14:0] cfg_ref_thr;
  logic [14:0] cfg_tgt_thr;
  logic [15:0] cfg_holdoff;
  logic [8:0]  cfg_k0;
  logic [2:0]  cfg_kc_sel;
  logic [23:0] cfg_carriers;
  logic [2:0]  cfg_avg;
  logic [23:0] cfg_tmin;
  logic [23:0] cfg_tmax;
  logic [14:0] cfg_snap_pattern;
  logic [14:0] cfg_snap_mask;
  logic        cfg_snap_chan;
  logic [3:0]  cfg_irq_en;
  logic [8:0]  cfg_irq_level;
  logic        snap_arm;
  logic        snap_clear;
  // Snapshot state as the snapshot unit gives it: not idle, ARM read bit, DONE.
  logic        snap_armed = 1'b0;
  logic        snap_waiting = 1'b0;
  logic        snap_done = 1'b0;
  logic        snap_rd_req;
  logic        snap_rd_chan;
  logic [8:0]  snap_rd_j;
  logic        snap_rd_ack = 1'b0;
  logic        snap_rd_err = 1'b0;
  logic [15:0] snap_rd_data = 16'd0;
  logic        ld_req;
  logic        ld_we;
  logic [2:0]  ld_sel;
  logic [8:0]  ld_addr;
  logic [31:0] ld_wdata;
  logic        ld_ack = 1'b0;
  logic        ld_err = 1'b0;
  logic [31:0] ld_rdata = 32'd0;
  logic [8:0]  q_level;
  logic        q_valid;
  logic [63:0] q_head;
  logic        q_pop;
  logic [3:0]  bin_rd_addr;
  logic [31:0] bin_rd_data = 32'd0;
  // Drop counts and drop events (CLK_CORE pulses) as capture gives them after the crossing.
  logic [15:0] drop_ref = 16'd0;
  logic [15:0] drop_tgt = 16'd0;
  logic        drop_ref_event = 1'b0;
  logic        drop_tgt_event = 1'b0;
  logic        drop_tgt_on_clear = 1'b0;
  logic        drop_tgt_in;
  // Events of the other ERR bits (CLK_CORE pulses), 0 outside section DROP_QUIET.
  logic        q_full = 1'b0;
  logic        noperiod_event = 1'b0;
  logic        unmatched_event = 1'b0;
  logic        err_irq;
  logic        irq;

  // FAULTS AND BAD EXPECTED VALUES
  string bad_tag = "";
  int    bad_hits = 0;
  string cut_name = "";
  bit    cut_snap_waiting = 1'b0;
  bit    cut_drop_ref_event = 1'b0;
  bit    cut_drop_tgt_event = 1'b0;

  // MODEL STATE
  int   queue_count = 0;
  int   pops = 0;
  int   ld_writes = 0;
  int   ld_reads = 0;
  logic [31:0] ld_last_wdata;
  logic [2:0]  ld_last_sel;
  logic [8:0]  ld_last_addr;
  bit   ld_refuse = 1'b0;
  int   snap_reqs = 0;
  int   snap_arms = 0;
  int   snap_clears = 0;
  int   clear_drops = 0;
  bit   drop_on_clear = 1'b0;
  int   errors = 0;
  int   checks = 0;
  int   read_latency_max = 0;
  int   read_cycle_count = 0;
  bit   read_open = 1'b0;
  bit   use_scan_clk = 1'b0;

  // CLOCKS
  always #(CorePeriod / 2.0) clk = ~clk;

  clk_mux u_sclk_mux (
    .a0  (sclk_pin),
    .a1  (scan_clk),
    .sel (test_mode),
    .y   (sclk_int)
  );

  spi_slave dut_spi (
    .sclk        (sclk_int),
    .cs_n        (cs_n),
    .mosi        (mosi),
    .miso        (miso),
    .test_mode   (test_mode),
    .rst_in_n    (rst_n),
    .clk         (clk),
    .rst_n       (rst_n),
    .host_req    (host_req),
    .host_commit (host_commit),
    .host_rw     (host_rw),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_rvalid (host_rvalid),
    .host_rdata  (host_rdata)
  );

  regfile dut_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .host_req         (host_req),
    .host_commit      (host_commit),
    .host_rw          (host_rw),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_rvalid      (host_rvalid),
    .host_rdata       (host_rdata),
    .cfg_en           (cfg_en),
    .cfg_env_shift    (cfg_env_shift),
    .cfg_ref_offset   (cfg_ref_offset),
    .cfg_tgt_offset   (cfg_tgt_offset),
    .cfg_ref_thr      (cfg_ref_thr),
    .cfg_tgt_thr      (cfg_tgt_thr),
    .cfg_holdoff      (cfg_holdoff),
    .cfg_k0           (cfg_k0),
    .cfg_kc_sel       (cfg_kc_sel),
    .cfg_carriers     (cfg_carriers),
    .cfg_avg          (cfg_avg),
    .cfg_tmin         (cfg_tmin),
    .cfg_tmax         (cfg_tmax),
    .cfg_snap_pattern (cfg_snap_pattern),
    .cfg_snap_mask    (cfg_snap_mask),
    .cfg_snap_chan    (cfg_snap_chan),
    .cfg_irq_en       (cfg_irq_en),
    .cfg_irq_level    (cfg_irq_level),
    .snap_arm         (snap_arm),
    .snap_clear       (snap_clear),
    .snap_armed       (snap_armed),
    .snap_waiting     (snap_waiting & ~cut_snap_waiting),
    .snap_done        (snap_done),
    .snap_rd_req      (snap_rd_req),
    .snap_rd_chan     (snap_rd_chan),
    .snap_rd_j        (snap_rd_j),
    .snap_rd_ack      (snap_rd_ack),
    .snap_rd_err      (snap_rd_err),
    .snap_rd_data     (snap_rd_data),
    .ld_req           (ld_req),
    .ld_we            (ld_we),
    .ld_sel           (ld_sel),
    .ld_addr          (ld_addr),
    .ld_wdata         (ld_wdata),
    .ld_ack           (ld_ack),
    .ld_err           (ld_err),
    .ld_rdata         (ld_rdata),
    .q_level          (q_level),
    .q_valid          (q_valid),
    .q_head           (q_head),
    .q_pop            (q_pop),
    .q_full           (q_full),
    .pair_busy        (1'b0),
    .t_valid          (1'b0),
    .drop_ref         (drop_ref),
    .drop_tgt         (drop_tgt),
    .drop_ref_event   (drop_ref_event & ~cut_drop_ref_event),
    .drop_tgt_event   (drop_tgt_in & ~cut_drop_tgt_event),
    .ovr_ref          (16'd0),
    .ovr_tgt          (16'd0),
    .unmatched_ref    (16'd0),
    .unmatched_tgt    (16'd0),
    .unmatched_event  (unmatched_event),
    .noperiod_count   (16'd0),
    .noperiod_event   (noperiod_event),
    .t_last           (32'd0),
    .stamp_ref        (32'd0),
    .stamp_tgt        (32'd0),
    .cent_ref         (15'd0),
    .cent_tgt         (15'd0),
    .bin_rd_addr      (bin_rd_addr),
    .bin_rd_data      (bin_rd_data),
    .err_irq          (err_irq)
  );

  irq_ctl dut_irq (
    .clk       (clk),
    .rst_n     (rst_n),
    .irq_en    (cfg_irq_en[2:0]),
    .irq_level (cfg_irq_level),
    .q_level   (q_level),
    .snap_done (snap_done),
    .err_irq   (err_irq),
    .irq       (irq)
  );

  // QUEUE MODEL
  assign q_level = queue_count[8:0];
  assign q_valid = (queue_count != 0);
  assign q_head = {32'h5100_0000 + pops, 32'hA000_0000 + pops};

  always @(posedge clk) begin
    if (q_pop) begin
      pops++;
      if (queue_count > 0) begin
        queue_count--;
      end
    end
  end

  // BANK LOAD PORT MODEL: answer 4 cycles after the request
  logic [2:0] ld_pipe = 3'd0;
  logic       ld_pipe_we [3];

  always @(posedge clk) begin
    ld_pipe <= {ld_pipe[1:0], ld_req};
    ld_ack <= ld_pipe[2];
    ld_err <= ld_pipe[2] & ld_refuse;
    ld_rdata <= ld_pipe[2] ? (ld_refuse ? 32'd0 : {20'h12345, ld_addr[7:0], 1'b0, ld_sel}) : 32'd0;
    if (ld_req && ld_we) begin
      ld_writes++;
      ld_last_wdata <= ld_wdata;
      ld_last_sel <= ld_sel;
      ld_last_addr <= ld_addr;
    end
    if (ld_req && !ld_we) begin
      ld_reads++;
    end
  end

  // BIN STORE MODEL: registered read
  always @(posedge clk) begin
    bin_rd_data <= {16'hB1B0, 12'd0, bin_rd_addr};
  end

  // SMP_READER MODEL: answer 6 cycles after a SNAP_READ write.
  // With no kept pair (DONE = 0) the answer is a refusal with data 0, as smp_reader gives it.
  logic [5:0] snap_pipe = 6'd0;
  logic [9:0] snap_sel;

  always @(posedge clk) begin
    snap_pipe <= {snap_pipe[4:0], snap_rd_req};
    if (snap_rd_req) begin
      snap_reqs++;
      snap_sel <= {snap_rd_chan, snap_rd_j};
    end
    snap_rd_ack <= snap_pipe[4];
    snap_rd_err <= snap_pipe[4] & ~snap_done;
    if (snap_pipe[4]) begin
      snap_rd_data <= snap_done ? {6'b100101, snap_sel} : 16'd0;
    end
  end

  // SNAPSHOT CONTROL PULSES
  always @(posedge clk) begin
    if (snap_arm) begin
      snap_arms++;
    end
    if (snap_clear) begin
      snap_clears++;
    end
  end

  // TGT DROP EVENT IN THE CYCLE OF AN ERR W1C
  // With drop_on_clear set, the event is high in the one CLK_CORE cycle in which the register file takes
  // an ERR write. host_req and its fields change on the rising edge, so they are read on the falling edge.
  always @(negedge clk) begin
    drop_tgt_on_clear <= drop_on_clear & host_req & host_commit & host_rw & (host_addr == AddrErr);
  end

  always @(posedge clk) begin
    if (drop_tgt_on_clear) begin
      clear_drops++;
    end
  end

  assign drop_tgt_in = drop_tgt_event | drop_tgt_on_clear;

  // READ LATENCY (CLK_CORE cycles from read start to answer)
  always @(posedge clk) begin
    if (host_req && !host_commit) begin
      read_open = 1'b1;
      read_cycle_count = 0;
    end else if (read_open) begin
      read_cycle_count++;
      if (host_rvalid) begin
        read_open = 1'b0;
        if (read_cycle_count > read_latency_max) begin
          read_latency_max = read_cycle_count;
        end
      end
    end
  end

  // SPI HOST
  // In test mode the frame is clocked by SCAN_CLK and CS_N stays high.
  task automatic set_clock(input logic level);
    if (use_scan_clk) begin
      scan_clk = level;
    end else begin
      sclk_pin = level;
    end
  endtask

  // Sends nbits of {cmd, 8'h00, data}. MOSI changes on SCLK falling; MISO is taken on rising.
  // cs_delay: CS_N rises this long after the last rising edge (SCLK falls 20 ns after it).
  task automatic frame(input logic [7:0] cmd, input logic [31:0] data, output logic [31:0] rdata,
                       input int nbits = 48, input real cs_delay = 30.0, input real gap = 40.0);
    logic [47:0] bits;
    bits = {cmd, 8'h00, data};
    rdata = 32'd0;
    cs_n = use_scan_clk;
    mosi = bits[47];
    #(SclkPeriod / 2.0);
    for (int i = 0; i < nbits; i++) begin
      set_clock(1'b1);
      if (i >= 16) begin
        rdata = {rdata[30:0], miso};
      end
      if (i == nbits - 1) begin
        break;
      end
      #(SclkPeriod / 2.0);
      set_clock(1'b0);
      mosi = bits[46 - i];
      #(SclkPeriod / 2.0);
    end
    if (cs_delay < SclkPeriod / 2.0) begin
      #(cs_delay);
      cs_n = 1'b1;
      #(SclkPeriod / 2.0 - cs_delay);
      set_clock(1'b0);
    end else begin
      #(SclkPeriod / 2.0);
      set_clock(1'b0);
      #(cs_delay - SclkPeriod / 2.0);
      cs_n = 1'b1;
    end
    mosi = 1'b0;
    #(gap);
  endtask

  // A 48-bit write frame at 5 MHz (SCLK period 200 ns, high for 20 ns) with RST_N low for 50 ns in the SCLK
  // low time after rising edge rst_edge (0: between CS_N falling and edge 1). SCLK stays low for 110 ns
  // after RST_N rises, and CS_N stays low until after edge 48. CS_N then stays high for 40 ns, the
  // interface specification's minimum between frames, and the next frame follows at once.
  task automatic frame_rst(input logic [7:0] cmd, input logic [31:0] data, input int rst_edge);
    logic [47:0] bits;
    bits = {cmd, 8'h00, data};
    cs_n = 1'b0;
    mosi = bits[47];
    #(20.0);
    if (rst_edge == 0) begin
      rst_n = 1'b0;
      #(50.0);
      rst_n = 1'b1;
      #(110.0);
    end else begin
      #(160.0);
    end
    for (int i = 0; i < 48; i++) begin
      sclk_pin = 1'b1;
      #(20.0);
      sclk_pin = 1'b0;
      mosi = (i < 47) ? bits[46 - i] : 1'b0;
      if (i + 1 == rst_edge) begin
        #(20.0);
        rst_n = 1'b0;
        #(50.0);
        rst_n = 1'b1;
        #(110.0);
      end else begin
        #(180.0);
      end
    end
    cs_n = 1'b1;
    #(40.0);
  endtask

  task automatic write_reg(input logic [6:0] addr, input logic [31:0] data,
                           input real cs_delay = 30.0, input real gap = 40.0);
    logic [31:0] unused;
    frame({1'b1, addr}, data, unused, 48, cs_delay, gap);
  endtask

  task automatic read_reg(input logic [6:0] addr, output logic [31:0] data,
                          input real cs_delay = 30.0, input real gap = 40.0);
    frame({1'b0, addr}, 32'd0, data, 48, cs_delay, gap);
  endtask

  // One-cycle drop event of REF (0) or TGT (1), from one falling CLK_CORE edge to the next.
  task automatic drop_pulse(input int chan);
    @(negedge clk);
    if (chan == 0) begin
      drop_ref_event = 1'b1;
    end else begin
      drop_tgt_event = 1'b1;
    end
    @(negedge clk);
    drop_ref_event = 1'b0;
    drop_tgt_event = 1'b0;
  endtask

  // One-cycle event of ERR bit b other than DROP: 0 LD_REFUSED (a refused LD_DATA read), 1 QUEUE_FULL,
  // 2 EMPTY_READ (a Q_LO read of the empty queue), 4 NOPERIOD, 5 UNMATCHED.
  task automatic err_event(input int b);
    logic [31:0] unused;
    if (b == 0) begin
      ld_refuse = 1'b1;
      read_reg(AddrLdData, unused);
      ld_refuse = 1'b0;
    end else if (b == 2) begin
      read_reg(AddrQLo, unused);
    end else begin
      @(negedge clk);
      q_full = (b == 1);
      noperiod_event = (b == 4);
      unmatched_event = (b == 5);
      @(negedge clk);
      q_full = 1'b0;
      noperiod_event = 1'b0;
      unmatched_event = 1'b0;
    end
  endtask

  // IRQ section: IRQ follows a change of IRQ_EN within 2 CLK_CORE cycles. The IRQ_EN write is sent while
  // CLK_CORE edges are watched for the change of cfg_irq_en. Returns {IRQ at the edge that changes IRQ_EN,
  // IRQ 2 edges later}; 0 when IRQ_EN did not take the value.
  task automatic irq_en_follow(input logic [3:0] value, output logic [31:0] result);
    int edges;
    logic at_change;
    logic after;
    at_change = 1'b0;
    after = 1'b0;
    edges = 0;
    fork
      write_reg(AddrIrqEn, {28'd0, value});
      begin
        @(posedge clk);
        #1;
        while (cfg_irq_en !== value && edges < 400) begin
          @(posedge clk);
          #1;
          edges++;
        end
        at_change = irq;
        @(posedge clk);
        @(posedge clk);
        #1;
        after = irq;
      end
    join
    result = (edges < 400) ? {30'd0, at_change, after} : 32'd0;
  endtask

  // tag: names the check for +bad; a check with an empty tag cannot be inverted.
  task automatic expect_eq(input string what, input logic [31:0] got, input logic [31:0] want,
                           input string tag = "");
    checks++;
    if (tag != "" && tag == bad_tag) begin
      want = ~want;
      bad_hits++;
      $display("note: +bad=%s inverts the expected value of '%s'", tag, what);
    end
    if (got !== want) begin
      $display("FAIL %s: %08h, expected %08h", what, got, want);
      errors++;
    end else begin
      $display("pass %s: %08h", what, got);
    end
  endtask

  logic [31:0] value;
  int pops_before;
  int writes_before;
  int arms_before;
  int clears_before;

  initial begin
    if (!$value$plusargs("bad=%s", bad_tag)) begin
      bad_tag = "";
    end
    if ($value$plusargs("cut=%s", cut_name)) begin
      cut_snap_waiting = (cut_name == "snap_waiting");
      cut_drop_ref_event = (cut_name == "drop_ref_event");
      cut_drop_tgt_event = (cut_name == "drop_tgt_event");
      $display("note: +cut=%s ties that register-file input to 0", cut_name);
    end
    #1;
    rst_n = 1'b0;
    cs_n = 1'b1;
    #(5 * CorePeriod);
    rst_n = 1'b1;
    #(10 * CorePeriod);

    // READ AND WRITE
    read_reg(AddrId, value);
    expect_eq("read ID", value, 32'hBA7E_0D03);
    read_reg(AddrIrqLevel, value);
    expect_eq("IRQ_LEVEL reset value", value, 32'd1);
    read_reg(AddrTmax, value);
    expect_eq("TMAX reset value", value, 32'h00FF_FFFF);
    write_reg(AddrIrqLevel, 32'hFFFF_F1A5);
    read_reg(AddrIrqLevel, value);
    expect_eq("write then read IRQ_LEVEL", value, 32'h0000_01A5);
    write_reg(AddrAvg, 32'd7);
    read_reg(AddrAvg, value);
    expect_eq("AVG 7 reads back as 6", value, 32'd6);
    read_reg(7'h35, value);
    expect_eq("BINS entry 5", value, 32'hB1B0_0005);
    read_reg(7'h13, value);
    expect_eq("unmapped address reads 0", value, 32'd0);

    // SETTINGS HELD WHILE EN = 1
    write_reg(AddrCtrl, 32'd1);
    write_reg(AddrEnv, 32'd5);
    read_reg(AddrEnv, value);
    expect_eq("ENV write ignored while EN = 1", value, 32'd3);
    write_reg(AddrCtrl, 32'd0);
    write_reg(AddrEnv, 32'd5);
    read_reg(AddrEnv, value);
    expect_eq("ENV write taken while EN = 0", value, 32'd5);

    // BANK LOAD PORT
    write_reg(AddrLdCtrl, {19'd0, 9'h1F3, 1'b0, 3'd2});
    read_reg(AddrLdCtrl, value);
    expect_eq("LD_CTRL read back", value, {19'd0, 9'h1F3, 1'b0, 3'd2});
    write_reg(AddrLdData, 32'hCAFE_F00D);
    expect_eq("LD_DATA write: one bank write", ld_writes, 1);
    expect_eq("LD_DATA write data", ld_last_wdata, 32'hCAFE_F00D);
    expect_eq("LD_DATA write address", {20'd0, ld_last_addr, ld_last_sel}, {20'd0, 9'h1F3, 3'd2});
    read_reg(AddrLdData, value);
    expect_eq("LD_DATA read", value, {20'h12345, 8'hF3, 1'b0, 3'd2});
    ld_refuse = 1'b1;
    read_reg(AddrLdData, value);
    expect_eq("LD_DATA read refused reads 0", value, 32'd0);
    read_reg(AddrErr, value);
    expect_eq("ERR.LD_REFUSED set", value, 32'd1);
    write_reg(AddrErr, 32'd1);
    read_reg(AddrErr, value);
    expect_eq("ERR cleared by W1C", value, 32'd0);
    ld_refuse = 1'b0;

    // SNAPSHOT CONTROL
    // The bench sets snap_armed, snap_waiting and snap_done as the snapshot unit would after each write.
    // Register map, SNAP_PATTERN, SNAP_MASK and SNAP_CTRL; the rule on writes while a snapshot is not idle.
    write_reg(AddrSnapPattern, 32'hFFFF_4234);
    read_reg(AddrSnapPattern, value);
    expect_eq("SNAP_PATTERN written while idle", value, 32'h0000_4234, "snap_pattern_idle");
    write_reg(AddrSnapMask, 32'hFFFF_7FF0);
    read_reg(AddrSnapMask, value);
    expect_eq("SNAP_MASK written while idle", value, 32'h0000_7FF0, "snap_mask_idle");
    arms_before = snap_arms;
    clears_before = snap_clears;
    write_reg(AddrSnapCtrl, 32'h0000_0005);
    expect_eq("SNAP_CTRL ARM write: one arm pulse", snap_arms - arms_before, 1, "snap_arm_pulse");
    expect_eq("SNAP_CTRL ARM write: no clear pulse", snap_clears - clears_before, 0, "snap_arm_no_clear");
    snap_armed = 1'b1;
    snap_waiting = 1'b1;
    read_reg(AddrSnapCtrl, value);
    expect_eq("SNAP_CTRL.ARM reads 1 while armed, CHAN 1", value, 32'h0000_0005, "snap_ctrl_armed");
    write_reg(AddrSnapCtrl, 32'h0000_0000);
    write_reg(AddrSnapPattern, 32'h0000_1111);
    write_reg(AddrSnapMask, 32'h0000_2222);
    read_reg(AddrSnapCtrl, value);
    expect_eq("SNAP_CTRL.CHAN write ignored while armed", value, 32'h0000_0005, "snap_chan_held");
    read_reg(AddrSnapPattern, value);
    expect_eq("SNAP_PATTERN write ignored while armed", value, 32'h0000_4234, "snap_pattern_held");
    read_reg(AddrSnapMask, value);
    expect_eq("SNAP_MASK write ignored while armed", value, 32'h0000_7FF0, "snap_mask_held");
    // Where requests meet, row "snapshot armed while CTRL.EN = 0": ARM and DONE read 0 from the match
    // until the pair is kept.
    snap_waiting = 1'b0;
    read_reg(AddrSnapCtrl, value);
    expect_eq("SNAP_CTRL after the match, before the keep: ARM and DONE 0", value, 32'h0000_0004,
              "snap_ctrl_matched");
    snap_done = 1'b1;
    read_reg(AddrSnapCtrl, value);
    expect_eq("SNAP_CTRL.DONE reads 1 with a pair kept", value, 32'h0000_0006, "snap_ctrl_done");
    read_reg(AddrStatus, value);
    expect_eq("STATUS[10] snapshot done", value, 32'h0000_0400, "status_snap_done");
    // IRQ, IRQ_EN[1]: snapshot done.
    write_reg(AddrIrqEn, 32'h2);
    #(5 * CorePeriod);
    expect_eq("IRQ on snapshot done", irq, 1, "irq_snap_done");

    // SNAPSHOT READ WITH DONE = 1
    write_reg(AddrSnapRead, {22'd0, 1'b1, 9'h0A5});
    read_reg(AddrSnapRead, value);
    expect_eq("SNAP_READ word, DONE = 1", value, {16'd0, 6'b100101, 1'b1, 9'h0A5}, "snap_read_word");
    read_reg(AddrErr, value);
    expect_eq("SNAP_READ with DONE = 1: ERR clear", value, 32'd0, "snap_read_no_err");

    // DONE CLEARED
    arms_before = snap_arms;
    clears_before = snap_clears;
    write_reg(AddrSnapCtrl, 32'h0000_0006);
    expect_eq("SNAP_CTRL DONE write: one clear pulse", snap_clears - clears_before, 1, "snap_clear_pulse");
    expect_eq("SNAP_CTRL DONE write: no arm pulse", snap_arms - arms_before, 0, "snap_clear_no_arm");
    snap_done = 1'b0;
    snap_armed = 1'b0;
    #(5 * CorePeriod);
    expect_eq("IRQ low after DONE is cleared", irq, 0, "irq_snap_cleared");
    write_reg(AddrIrqEn, 32'h0);

    // SNAPSHOT READ WITH DONE = 0
    // Where requests meet, rows "SNAP_READ written while DONE = 0" and "SNAP_READ read while DONE = 0":
    // refused, ERR.LD_REFUSED sets, and the read returns 0.
    write_reg(AddrSnapRead, {22'd0, 1'b1, 9'h0A5});
    read_reg(AddrErr, value);
    expect_eq("SNAP_READ write while DONE = 0: ERR.LD_REFUSED set", value, 32'd1, "snap_write_refused");
    write_reg(AddrErr, 32'd1);
    read_reg(AddrErr, value);
    expect_eq("ERR.LD_REFUSED cleared by W1C", value, 32'd0, "snap_write_refused_clear");
    read_reg(AddrSnapRead, value);
    expect_eq("SNAP_READ read while DONE = 0 reads 0", value, 32'd0, "snap_read_refused");
    read_reg(AddrErr, value);
    expect_eq("SNAP_READ read while DONE = 0: ERR.LD_REFUSED set", value, 32'd1, "snap_read_refused_err");
    write_reg(AddrErr, 32'd1);
    read_reg(AddrErr, value);
    expect_eq("ERR.LD_REFUSED cleared by W1C after the SNAP_READ read", value, 32'd0,
              "snap_read_refused_clear");

    // CUT FRAMES
    frame({1'b1, AddrIrqLevel}, 32'h0000_00FF, value, 36);
    read_reg(AddrIrqLevel, value);
    expect_eq("write cut after 20 data bits: no effect", value, 32'h0000_01A5);
    frame({1'b1, AddrIrqLevel}, 32'h0000_00FF, value, 47);
    read_reg(AddrIrqLevel, value);
    expect_eq("write cut after 31 data bits: no effect", value, 32'h0000_01A5);
    writes_before = ld_writes;
    frame({1'b1, AddrLdData}, 32'h1111_2222, value, 40);
    expect_eq("LD_DATA write cut: no bank write", ld_writes - writes_before, 0);
    queue_count = 3;
    pops_before = pops;
    frame({1'b0, AddrQLo}, 32'd0, value, 40);
    expect_eq("Q_LO read cut: no pop", pops - pops_before, 0);
    frame({1'b0, AddrQLo}, 32'd0, value, 5);
    expect_eq("Q_LO read cut in the command: no pop", pops - pops_before, 0);

    // CS_N 5 ns AND 30 ns AFTER THE LAST EDGE
    pops_before = pops;
    read_reg(AddrQHi, value, 5.0);
    expect_eq("Q_HI, CS_N +5 ns", value, 32'h5100_0000 + pops_before);
    read_reg(AddrQLo, value, 5.0);
    expect_eq("Q_LO, CS_N +5 ns", value, 32'hA000_0000 + pops_before);
    expect_eq("Q_LO, CS_N +5 ns: one pop", pops - pops_before, 1);
    pops_before = pops;
    read_reg(AddrQLo, value, 30.0);
    expect_eq("Q_LO, CS_N +30 ns", value, 32'hA000_0000 + pops_before);
    expect_eq("Q_LO, CS_N +30 ns: one pop", pops - pops_before, 1);
    writes_before = ld_writes;
    write_reg(AddrLdData, 32'h0BAD_CAFE, 5.0);
    expect_eq("LD_DATA write, CS_N +5 ns: one bank write", ld_writes - writes_before, 1);
    write_reg(AddrLdData, 32'h0000_BEEF, 30.0);
    expect_eq("LD_DATA write, CS_N +30 ns: one bank write", ld_writes - writes_before, 2);
    expect_eq("LD_DATA write data", ld_last_wdata, 32'h0000_BEEF);

    // BACK-TO-BACK FRAMES (CS_N high for 10 ns)
    queue_count = 2;
    pops_before = pops;
    writes_before = ld_writes;
    write_reg(AddrIrqLevel, 32'h0000_0011, 5.0, 10.0);
    read_reg(AddrIrqLevel, value, 5.0, 10.0);
    expect_eq("back-to-back write then read", value, 32'h0000_0011);
    write_reg(AddrLdData, 32'h7777_8888, 5.0, 10.0);
    read_reg(AddrQLo, value, 5.0, 10.0);
    expect_eq("back-to-back Q_LO 1", value, 32'hA000_0000 + pops_before);
    read_reg(AddrQLo, value, 5.0, 10.0);
    expect_eq("back-to-back Q_LO 2", value, 32'hA000_0000 + pops_before + 1);
    read_reg(AddrStatus, value, 5.0, 10.0);
    expect_eq("back-to-back STATUS level 0", value, 32'd0);
    expect_eq("back-to-back: two pops", pops - pops_before, 2);
    expect_eq("back-to-back: one bank write", ld_writes - writes_before, 1);

    // EMPTY QUEUE
    pops_before = pops;
    read_reg(AddrQLo, value);
    expect_eq("Q_LO of an empty queue reads 0", value, 32'd0);
    expect_eq("Q_LO of an empty queue: no pop", pops - pops_before, 0);
    read_reg(AddrErr, value);
    expect_eq("ERR.EMPTY_READ set", value, 32'h4, "empty_read_err");

    // IRQ
    write_reg(AddrIrqEn, 32'h4);
    #(5 * CorePeriod);
    expect_eq("IRQ on an ERR bit", irq, 1);
    write_reg(AddrErr, 32'h4);
    #(5 * CorePeriod);
    expect_eq("IRQ low after the W1C", irq, 0, "irq_err_clear");
    write_reg(AddrIrqLevel, 32'd2);
    write_reg(AddrIrqEn, 32'h1);
    queue_count = 1;
    #(5 * CorePeriod);
    expect_eq("IRQ low below IRQ_LEVEL", irq, 0);
    queue_count = 2;
    #(5 * CorePeriod);
    expect_eq("IRQ at IRQ_LEVEL", irq, 1);
    queue_count = 0;

    // DROP EVENTS
    // Register map: ERR.DROP sets on any dropped burst, also when the counter is at 65,535;
    // Where requests meet, row "counter at 65,535". The counts pass through the register file.
    drop_ref = 16'hFFFF;
    drop_tgt = 16'h1234;
    write_reg(AddrIrqEn, 32'h4);
    read_reg(AddrDropRef, value);
    expect_eq("DROP_REF reads the count at 65,535", value, 32'h0000_FFFF, "drop_ref_count");
    read_reg(AddrDropTgt, value);
    expect_eq("DROP_TGT reads the count", value, 32'h0000_1234, "drop_tgt_count");
    read_reg(AddrErr, value);
    expect_eq("ERR clear before the drop events", value, 32'd0, "drop_err_before");
    drop_pulse(0);
    read_reg(AddrErr, value);
    expect_eq("ERR.DROP on a REF drop with DROP_REF at 65,535", value, 32'h8, "drop_ref_err");
    #(5 * CorePeriod);
    expect_eq("IRQ on ERR.DROP from a REF drop", irq, 1, "drop_ref_irq");
    write_reg(AddrErr, 32'h8);
    read_reg(AddrErr, value);
    expect_eq("ERR.DROP cleared by W1C after the REF drop", value, 32'd0, "drop_ref_clear");
    #(5 * CorePeriod);
    expect_eq("IRQ low after the REF drop is cleared", irq, 0, "drop_ref_irq_clear");
    // IRQ section: IRQ follows a cause within 2 CLK_CORE cycles. The event is taken at the rising edge
    // after drop_pulse raises it; IRQ is looked at just after the second rising edge after that one.
    drop_pulse(1);
    @(posedge clk);
    @(posedge clk);
    #1;
    expect_eq("IRQ within 2 CLK_CORE cycles of ERR.DROP from a TGT drop", irq, 1, "drop_tgt_irq");
    read_reg(AddrErr, value);
    expect_eq("ERR.DROP on a TGT drop", value, 32'h8, "drop_tgt_err");
    // Where requests meet, row "SPI write to a register that CLK_CORE updates in the same cycle":
    // an ERR bit that sets in the cycle it is cleared stays set.
    drop_on_clear = 1'b1;
    write_reg(AddrErr, 32'h8);
    drop_on_clear = 1'b0;
    expect_eq("one TGT drop event in the cycle of the ERR write", clear_drops, 1, "drop_clear_stimulus");
    read_reg(AddrErr, value);
    expect_eq("ERR.DROP set in the cycle of its W1C stays set", value, 32'h8, "drop_set_wins");
    write_reg(AddrErr, 32'h8);
    read_reg(AddrErr, value);
    expect_eq("ERR.DROP cleared by W1C with no event", value, 32'd0, "drop_tgt_clear");
    write_reg(AddrIrqEn, 32'h0);
    drop_ref = 16'd0;
    drop_tgt = 16'd0;

    // DROP_QUIET
    // Register map, IRQ_EN: [3] DROP_QUIET, RW, reset 0. IRQ section: cause [2] is any ERR bit set, ERR.DROP
    // only while IRQ_EN[3] = 0. Where requests meet, rows on IRQ_EN[3]: ERR.DROP sets, reads and clears as
    // before, and IRQ follows within 2 CLK_CORE cycles of any change of IRQ_EN.
    write_reg(AddrIrqEn, 32'hFFFF_FFFF);
    read_reg(AddrIrqEn, value);
    expect_eq("IRQ_EN all ones written reads bits [3:0]", value, 32'h0000_000F, "irq_en_mask");
    write_reg(AddrIrqEn, 32'h8);
    read_reg(AddrIrqEn, value);
    expect_eq("IRQ_EN[3] alone reads back", value, 32'h0000_0008, "irq_en_quiet");
    write_reg(AddrIrqEn, 32'hC);
    drop_pulse(0);
    @(posedge clk);
    @(posedge clk);
    #1;
    expect_eq("IRQ low 2 CLK_CORE cycles after a REF drop, IRQ_EN = 0xC", irq, 0, "quiet_drop_irq");
    read_reg(AddrErr, value);
    expect_eq("ERR.DROP on a REF drop with IRQ_EN = 0xC", value, 32'h8, "quiet_drop_err");
    expect_eq("IRQ low after the ERR read, IRQ_EN = 0xC", irq, 0, "quiet_drop_irq_later");
    irq_en_follow(4'h4, value);
    expect_eq("IRQ rises within 2 CLK_CORE cycles of IRQ_EN 0xC to 0x4, ERR.DROP set", value, 32'h1,
              "quiet_clear_irq");
    irq_en_follow(4'hC, value);
    expect_eq("IRQ falls within 2 CLK_CORE cycles of IRQ_EN 0x4 to 0xC, ERR.DROP set", value, 32'h2,
              "quiet_set_irq");
    read_reg(AddrErr, value);
    expect_eq("ERR.DROP kept through the IRQ_EN writes", value, 32'h8, "quiet_err_kept");
    // Each other ERR bit with ERR.DROP set and IRQ_EN = 0xC: IRQ rises with the bit and falls at its W1C,
    // while ERR.DROP stays set.
    for (int b = 0; b < 6; b++) begin
      if (b != 3) begin
        err_event(b);
        #(5 * CorePeriod);
        expect_eq($sformatf("IRQ on ERR bit %0d with ERR.DROP and IRQ_EN = 0xC", b), irq, 1,
                  $sformatf("quiet_other_irq_%0d", b));
        read_reg(AddrErr, value);
        expect_eq($sformatf("ERR bit %0d and ERR.DROP", b), value, 32'h8 | (32'h1 << b),
                  $sformatf("quiet_other_err_%0d", b));
        write_reg(AddrErr, 32'h1 << b);
        #(5 * CorePeriod);
        expect_eq($sformatf("IRQ low after the W1C of ERR bit %0d, ERR.DROP set, IRQ_EN = 0xC", b), irq, 0,
                  $sformatf("quiet_other_clear_%0d", b));
        read_reg(AddrErr, value);
        expect_eq($sformatf("ERR.DROP kept after the W1C of ERR bit %0d", b), value, 32'h8,
                  $sformatf("quiet_other_kept_%0d", b));
      end
    end
    // A TGT drop while ERR.DROP is clear and IRQ_EN = 0xC, then IRQ_EN[2] and [3] cleared: IRQ stays low.
    write_reg(AddrErr, 32'h8);
    drop_pulse(1);
    #(5 * CorePeriod);
    expect_eq("IRQ low after a TGT drop, IRQ_EN = 0xC", irq, 0, "quiet_tgt_irq");
    read_reg(AddrErr, value);
    expect_eq("ERR.DROP on a TGT drop with IRQ_EN = 0xC", value, 32'h8, "quiet_tgt_err");
    write_reg(AddrIrqEn, 32'h0);
    write_reg(AddrErr, 32'h3F);

    // RANDOM PHASE AGAINST CLK_CORE
    // Each pair of frames starts at a random offset, with a random CS_N delay and gap.
    for (int i = 0; i < 60; i++) begin
      logic [31:0] pattern;
      real cs_delay;
      real gap;
      pattern = $urandom();
      cs_delay = 5.0 + ($urandom() % 26);
      gap = 10.0 + ($urandom() % 40) + ($urandom() % 100) / 100.0;
      #(($urandom() % 851) / 100.0);
      write_reg(AddrTmin, pattern, cs_delay, gap);
      read_reg(AddrTmin, value, cs_delay, gap);
      if (value !== {8'd0, pattern[23:0]}) begin
        $display("FAIL random frame %0d: %08h, expected %08h", i, value, {8'd0, pattern[23:0]});
        errors++;
      end
    end
    checks++;
    $display("pass 60 write and read pairs at random phase");

    // RESET IN MID-FRAME, THEN A FRAME RIGHT AFTER RESET
    fork
      frame({1'b1, AddrIrqLevel}, 32'h0000_00AA, value, 48);
      begin
        #(SclkPeriod * 30);
        rst_n = 1'b0;
        #(SclkPeriod * 2);
        rst_n = 1'b1;
      end
    join
    read_reg(AddrIrqLevel, value, 30.0, 0.0);
    expect_eq("reset in mid-frame: IRQ_LEVEL at its reset value", value, 32'd1);
    queue_count = 0;
    read_reg(AddrErr, value);
    expect_eq("reset in mid-frame: ERR clear", value, 32'd0);

    // RST_N INSIDE A FRAME, THEN HIGH WHILE CS_N IS LOW
    // Where requests meet, row "RST_N low during an SPI frame": the frame has no effect, and the next frame
    // after CS_N has been high for 40 ns works. Write of LD_DATA = 0x01700000 with RST_N after rising
    // edge 20: edges 21 to 28 carry 0x17, a SNAP_READ read that DONE = 0 would refuse.
    frame_rst({1'b1, AddrLdData}, 32'h0170_0000, 20);
    read_reg(AddrId, value);
    expect_eq("RST_N after edge 20: the next frame, after CS_N high for 40 ns, reads ID", value, 32'hBA7E_0D03,
              "rst_frame_next");
    read_reg(AddrErr, value);
    expect_eq("RST_N after edge 20 of an LD_DATA write: ERR reads 0", value, 32'd0, "rst_frame_err");
    read_reg(AddrCtrl, value);
    expect_eq("RST_N after edge 20 of an LD_DATA write: CTRL reads 0", value, 32'd0, "rst_frame_ctrl");
    // Write of CTRL = 1 with RST_N between CS_N falling and edge 1.
    frame_rst({1'b1, AddrCtrl}, 32'h0000_0001, 0);
    expect_eq("RST_N before edge 1 of a CTRL write: capture not enabled", {31'd0, cfg_en}, 32'd0,
              "rst_frame_en");
    read_reg(AddrId, value);
    expect_eq("RST_N before edge 1: the next frame, after CS_N high for 40 ns, reads ID", value, 32'hBA7E_0D03,
              "rst_frame_first_id");
    read_reg(AddrCtrl, value);
    expect_eq("RST_N before edge 1 of a CTRL write: CTRL reads 0", value, 32'd0, "rst_frame_first_ctrl");
    read_reg(AddrErr, value);
    expect_eq("RST_N before edge 1 of a CTRL write: ERR reads 0", value, 32'd0, "rst_frame_first_err");
    write_reg(AddrIrqLevel, 32'h0000_0033);
    read_reg(AddrIrqLevel, value);
    expect_eq("RST_N before edge 1: the next write and read work", value, 32'h0000_0033, "rst_frame_first_next");

    // FRAME STARTING 40 NS AFTER THE RESET RELEASE
    // Where requests meet, row "RST_N low during an SPI frame": the next frame may start with CS_N falling
    // 40 ns after RST_N rises while CS_N is high.
    rst_n = 1'b0;
    #(3 * CorePeriod);
    rst_n = 1'b1;
    #(40.0);
    read_reg(AddrId, value);
    expect_eq("frame 40 ns after the reset release", value, 32'hBA7E_0D03, "rst_release_frame");

    // TEST MODE: SCAN_CLK clocks the SCLK domain, CS_N high does not clear it
    test_mode = 1'b1;
    use_scan_clk = 1'b1;
    #(100);
    // Only RST_N delimits frames here, so one frame is sent and the register is looked at directly.
    write_reg(AddrIrqLevel, 32'h0000_0077);
    expect_eq("test mode: write on SCAN_CLK with CS_N high", {23'd0, cfg_irq_level}, 32'h0000_0077);
    use_scan_clk = 1'b0;
    test_mode = 1'b0;
    #(100);
    read_reg(AddrIrqLevel, value);
    expect_eq("func again: read on SCLK", value, 32'h0000_0077);

    $display("read answer latency, max %0d CLK_CORE cycles after the read start", read_latency_max);
    if (bad_tag != "" && bad_hits == 0) begin
      $display("FAIL +bad=%s names no check", bad_tag);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_spi: %0d checks", checks);
    end else begin
      $display("FAIL tb_spi: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
