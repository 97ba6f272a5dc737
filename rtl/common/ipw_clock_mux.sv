// Scan clock mux at a clock root. The select is static in each mode,
// so a plain AND-OR cell is enough; it is a kit cell so that the
// constraints can name its pins.
module ipw_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
