// AXI4-Lite clock divider

module dlfb_clkdiv (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic axil_clk
);

  logic divided;
  logic divided_buf;
  logic test_mode_n;

  // divide by two, stopped low in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  // The generated clock is defined on the output of this buffer.
  BUFx4_ASAP7_75t_R u_div_buf (
    .A(divided),
    .Y(divided_buf)
  );

  // select the core clock for scan shift
  INVx2_ASAP7_75t_R u_test_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_clk_sel (
    .A1(divided_buf),
    .A2(test_mode_n),
    .B1(clk),
    .B2(test_mode),
    .Y (axil_clk)
  );

endmodule
