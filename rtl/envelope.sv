// Offset removal, signal power and first-order low-pass envelope of one ADC channel.
module envelope (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic [13:0] sample,
  input  logic [13:0] offset,
  input  logic [2:0]  env_shift,
  output logic [14:0] env
);

  logic signed [14:0] diff;
  logic        [13:0] mag_q;
  // The low 13 bits of d*d are dropped by the floor division by 8192.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [27:0] power;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [14:0] pow_q;
  logic        [14:0] env_q;
  logic signed [15:0] step;
  logic        [14:0] step_shifted;

  // STAGE K+1: OFFSET REMOVAL AND MAGNITUDE
  // 14-bit signed minus 14-bit signed always fits 15 bits, and |d| <= 16,383 fits 14 bits.
  // The magnitude is taken here, not with the square, so that stage k+2 holds the squarer alone.
  assign diff = 15'($signed(sample)) - 15'($signed(offset));

  always_ff @(posedge clk) begin
    mag_q <= diff[14] ? 14'(-diff) : diff[13:0];
  end

  // STAGE K+2: POWER
  // d*d = |d|*|d| < 2**28 fits 28 bits, and a = floor(d*d / 8192) <= 32,764 fits 15 bits.
  squarer u_square (
    .m (mag_q),
    .p (power)
  );

  always_ff @(posedge clk) begin
    pow_q <= power[27:13];
  end

  // STAGE K+3: LOW-PASS
  // Floor shift keeps e between its old value and the new power, so the sum
  // taken modulo 2**15 is exact.
  assign step = $signed({1'b0, pow_q}) - $signed({1'b0, env_q});
  assign step_shifted = 15'(step >>> env_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      env_q <= 15'd0;
    end else if (!en) begin
      env_q <= 15'd0;
    end else begin
      env_q <= env_q + step_shifted;
    end
  end

  assign env = env_q;

endmodule
