// Static clock select built from kit cells: the select only changes with
// the scan mode, so no glitch-free switching is needed.
module hre_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  INVx2_ASAP7_75t_L u_select_inv (
    .A (select_scan),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_scan),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
