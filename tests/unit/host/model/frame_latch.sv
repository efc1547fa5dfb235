// Behavioural frame latch for the Verilator runs, in place of the kit cell behind rtl/frame_latch.sv.
// In those runs the kit model's timing-check copies of its inputs stay undriven, so the cell never opens.
// Icarus runs the kit cell itself.
module frame_latch (
  input  logic cs_n,
  input  logic rst_in_n,
  output logic frame_ok
);

  always_latch begin
    if (!rst_in_n) begin
      frame_ok = 1'b0;
    end else if (cs_n) begin
      frame_ok = 1'b1;
    end
  end

endmodule
