// Core reset pipeline

module dlfb_rst_pipe
  import dlfb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                unit_rst_n,
  output logic                unit_rst_n_next,
  output logic [CARRIERS-1:0] carrier_rst_n
);

  logic synced;
  logic stage1;
  logic stage2;
  logic stage3;

  // synchronize the pin
  dlfb_sync u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (synced)
  );

  // Match the partitions, which add two stages after the link register, so
  // that every unit at both levels leaves reset on the same edge.
  always_ff @(posedge clk) begin
    stage1 <= synced;
    stage2 <= stage1;
  end

  // Keep the last stage apart from the port ready flops, which load the
  // same value, so that the reset tree stays off the port paths.
  (* keep *)
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  assign unit_rst_n = stage3;
  assign unit_rst_n_next = stage2;

  // Drive each partition from its own link flop. The attribute keeps
  // synthesis from merging the copies into one.
  for (genvar k = 0; k < CARRIERS; k++) begin : g_carrier
    (* keep *)
    always_ff @(posedge clk) begin
      carrier_rst_n[k] <= synced;
    end
  end

endmodule
