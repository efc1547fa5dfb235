// Reset multiplexer wrapper around the kit's 2:1 mux cell.
// A cell of its own keeps the select structural, so that timing's case analysis on TEST_MODE
// blocks the unselected input; synthesis would otherwise merge the select into the logic before it.
module rst_mux (
  input  logic a0,
  input  logic a1,
  input  logic sel,
  output logic y
);

  // y = sel ? a1 : a0
  sg13g2_mux2_1 u_mux (
    .A0 (a0),
    .A1 (a1),
    .S  (sel),
    .X  (y)
  );

endmodule
