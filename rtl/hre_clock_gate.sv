// The gate is a kit cell so that its place and name stay fixed through
// synthesis; the tree builder hangs each region's leaf tree below it.
module hre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
