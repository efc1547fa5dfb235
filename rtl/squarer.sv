// Square of a 14-bit unsigned operand as a sum of its partial-product rows.
// m*m = sum_i m_i * 4^i + sum_{i<j} m_i * m_j * 2^(i+j+1). Row i holds m_i at bit 2i and, from bit 2i+2 up,
// m_i AND m[13:i+1]: the two never overlap. The 105 partial products are half those of a general 14 x 14
// multiplier, which synthesis would build for m*m.
module squarer (
  input  logic [13:0] m,
  output logic [27:0] p
);

  logic [27:0] row [14];

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      row[i] = m[i] ? ((28'(m >> (i + 1)) << (2 * i + 2)) | (28'd1 << (2 * i))) : 28'd0;
    end
  end

  always_comb begin
    p = 28'd0;
    for (int i = 0; i < 14; i++) begin
      p = p + row[i];
    end
  end

endmodule
