// Smoke test of the die top through its pads: SPI, bank load port, IRQ, SCAN_OUT, capture pulses.
`timescale 1ns / 10ps
module tb_top;

  localparam real CorePeriod = 8.51;
  localparam real SmpPeriod = 10.0;
  localparam real SclkPeriod = 40.0;
  localparam real ScanPeriod = 50.0;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        sclk = 1'b0;
  logic        cs_n = 1'b0;
  logic        mosi = 1'b0;
  // RST_N and CS_N start high and low and change after time 0, so that every
  // asynchronous reset, including the SCLK domain's, sees a falling edge in four-state simulation.
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_clk = 1'b0;
  logic        miso;
  logic        irq;
  logic [7:0]  scan_out;

  int errors = 0;
  int checks = 0;
  int core_pulses = 0;
  int smp_pulses = 0;

  always #(CorePeriod / 2.0) clk_core = ~clk_core;
  always #(SmpPeriod / 2.0) clk_smp = ~clk_smp;

  bateleur_dcr dut (
    .CLK_CORE   (clk_core),
    .CLK_SMP    (clk_smp),
    .ADC_REF_D  (14'd0),
    .ADC_REF_OR (1'b0),
    .ADC_TGT_D  (14'd0),
    .ADC_TGT_OR (1'b0),
    .SCLK       (sclk),
    .CS_N       (cs_n),
    .MOSI       (mosi),
    .MISO       (miso),
    .IRQ        (irq),
    .RST_N      (rst_n),
    .TEST_MODE  (test_mode),
    .SCAN_EN    (scan_en),
    .SCAN_CLK   (scan_clk),
    .SCAN_OUT   (scan_out)
  );

  // Tree roots of both fast domains.
  always @(posedge dut.clk_core) core_pulses++;
  always @(posedge dut.clk_smp) smp_pulses++;

  task automatic frame(input logic [7:0] cmd, input logic [31:0] data, output logic [31:0] rdata);
    logic [47:0] bits;
    bits = {cmd, 8'h00, data};
    rdata = 32'd0;
    cs_n = 1'b0;
    mosi = bits[47];
    #(SclkPeriod / 2.0);
    for (int i = 0; i < 48; i++) begin
      sclk = 1'b1;
      if (i >= 16) begin
        rdata = {rdata[30:0], miso};
      end
      #(SclkPeriod / 2.0);
      sclk = 1'b0;
      if (i < 47) begin
        mosi = bits[46 - i];
      end
      #(SclkPeriod / 2.0);
    end
    cs_n = 1'b1;
    mosi = 1'b0;
    #(SclkPeriod);
  endtask

  task automatic write_reg(input logic [6:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    frame({1'b1, addr}, data, unused);
  endtask

  task automatic read_reg(input logic [6:0] addr, output logic [31:0] data);
    frame({1'b0, addr}, 32'd0, data);
  endtask

  task automatic expect_eq(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      $display("FAIL %s: %08h, expected %08h", what, got, want);
      errors++;
    end else begin
      $display("pass %s: %08h", what, got);
    end
  endtask

  logic [31:0] value;

  initial begin
    #1;
    rst_n = 1'b0;
    cs_n = 1'b1;
    #(10 * CorePeriod);
    rst_n = 1'b1;
    #(20 * CorePeriod);

    // HOST PORT
    read_reg(7'h00, value);
    expect_eq("ID through the pads", value, 32'hBA7E_0D03);
    write_reg(7'h05, 32'h0000_0055);
    read_reg(7'h05, value);
    expect_eq("IRQ_LEVEL write and read", value, 32'h0000_0055);
    read_reg(7'h02, value);
    expect_eq("STATUS after reset", value, 32'd0);

    // BANK LOAD PORT: WIN word 5 written and read back through the SRAM model
    write_reg(7'h18, {19'd0, 9'd5, 1'b0, 3'd0});
    write_reg(7'h19, 32'h0000_1234);
    read_reg(7'h19, value);
    expect_eq("WIN[5] read back", value, 32'h0000_1234);
    write_reg(7'h18, {19'd0, 9'd7, 1'b0, 3'd5});
    write_reg(7'h19, 32'h8001_7FFE);
    write_reg(7'h18, {19'd0, 9'd7, 1'b0, 3'd3});
    read_reg(7'h19, value);
    expect_eq("CAR2[7] after a broadcast write", value, 32'h8001_7FFE);

    // IRQ
    expect_eq("IRQ low after reset", irq, 0);
    write_reg(7'h04, 32'h4);
    read_reg(7'h1B, value);
    expect_eq("Q_LO of the empty queue", value, 32'd0);
    #(5 * CorePeriod);
    expect_eq("IRQ on ERR.EMPTY_READ", irq, 1);
    write_reg(7'h03, 32'h3F);
    #(5 * CorePeriod);
    expect_eq("IRQ low after the W1C", irq, 0);
    write_reg(7'h04, 32'hFFFF_FFFF);
    read_reg(7'h04, value);
    expect_eq("IRQ_EN all ones written reads bits [3:0]", value, 32'h0000_000F);
    write_reg(7'h04, 32'h0);

    // SCAN_OUT
    expect_eq("SCAN_OUT in func", scan_out, 0);

    // CAPTURE PULSES OF BOTH CONTROLLERS
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int i = 0; i < 10; i++) begin
      #(ScanPeriod / 2.0);
      scan_clk = 1'b1;
      #(ScanPeriod / 2.0);
      scan_clk = 1'b0;
    end
    #(ScanPeriod);
    core_pulses = 0;
    smp_pulses = 0;
    scan_en = 1'b0;
    #(50 * CorePeriod);
    expect_eq("CLK_CORE pulses in capture", core_pulses, 2);
    expect_eq("CLK_SMP pulses in capture", smp_pulses, 2);
    expect_eq("SCAN_OUT in test mode (ties)", scan_out, 0);

    if (errors == 0) begin
      $display("PASS tb_top: %0d checks", checks);
    end else begin
      $display("FAIL tb_top: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
