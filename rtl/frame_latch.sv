// Frame latch wrapper around the kit's D latch with active-low reset (sg13g2_dlhrq_1).
module frame_latch (
  input  logic cs_n,
  input  logic rst_in_n,
  output logic frame_ok
);

  // D is 1 and the latch is open while CS_N is high, so frame_ok is 0 from RST_N low
  // until CS_N has been high with RST_N high.
  sg13g2_dlhrq_1 u_latch (
    .D       (1'b1),
    .GATE    (cs_n),
    .RESET_B (rst_in_n),
    .Q       (frame_ok)
  );

endmodule
