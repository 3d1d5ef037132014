// Receive path pass-through

module dlfb_passthru
  import dlfb_pkg::*;
(
  input  logic                rx_clk,
  input  logic                rx_rst_n,
  input  logic                test_mode,
  input  logic                rx_in_valid,
  input  logic                rx_in_last,
  input  logic [PKT_BITS-1:0] rx_in_data,
  output logic                rx_out_valid,
  output logic                rx_out_last,
  output logic [PKT_BITS-1:0] rx_out_data
);

  logic                rst_n;
  logic                valid1;
  logic                last1;
  logic [PKT_BITS-1:0] data1;
  logic                valid2;
  logic                last2;
  logic [PKT_BITS-1:0] data2;

  // synchronize the reset beside the first stage
  dlfb_sync u_sync (
    .clk(rx_clk),
    .d  (rx_rst_n),
    .q  (rst_n)
  );

  // stages at a quarter, half and three quarters of the die width
  dlfb_rx_stage u_stage1 (
    .clk      (rx_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .in_valid (rx_in_valid),
    .in_last  (rx_in_last),
    .in_data  (rx_in_data),
    .out_valid(valid1),
    .out_last (last1),
    .out_data (data1)
  );

  dlfb_rx_stage u_stage2 (
    .clk      (rx_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .in_valid (valid1),
    .in_last  (last1),
    .in_data  (data1),
    .out_valid(valid2),
    .out_last (last2),
    .out_data (data2)
  );

  dlfb_rx_stage u_stage3 (
    .clk      (rx_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .in_valid (valid2),
    .in_last  (last2),
    .in_data  (data2),
    .out_valid(rx_out_valid),
    .out_last (rx_out_last),
    .out_data (rx_out_data)
  );

endmodule
