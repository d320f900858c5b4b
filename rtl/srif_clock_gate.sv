// Latch-based clock gate wrapper around the kit integrated clock gate cell.
module srif_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  // GATE CELL
  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (clk_gated)
  );

endmodule
