// Clock gate wrapper

module dlfb_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_mode),
    .GCLK(gated_clk)
  );

endmodule
