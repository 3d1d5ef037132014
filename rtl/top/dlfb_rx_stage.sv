// Pass-through register stage

module dlfb_rx_stage
  import dlfb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                in_valid,
  input  logic                in_last,
  input  logic [PKT_BITS-1:0] in_data,
  output logic                out_valid,
  output logic                out_last,
  output logic [PKT_BITS-1:0] out_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // load the beat only when valid, since the bus idles between bursts
  dlfb_clkgate u_gate (
    .clk      (clk),
    .enable   (in_valid),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_last <= in_last;
    out_data <= in_data;
  end

endmodule
