// Symbol port flops

module dlfb_symbols
  import dlfb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // symbols from the mapper
  input  logic [LANES-1:0]                map_valid,
  input  logic                            map_sof,
  input  logic [LANES-1:0][SYM_BITS-1:0]  map_i,
  input  logic [LANES-1:0][SYM_BITS-1:0]  map_q,

  // partition ports
  output logic [LANES-1:0]                sym_valid,
  output logic                            sym_sof,
  output logic [LANES*SYM_BITS-1:0]       sym_i,
  output logic [LANES*SYM_BITS-1:0]       sym_q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= '0;
      sym_sof <= 1'b0;
    end else begin
      sym_valid <= map_valid;
      sym_sof <= map_sof;
    end
  end

  // zero the symbols of idle lanes, in reset too
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_on;

    assign lane_on = map_valid[l] & rst_n;

    always_ff @(posedge clk) begin
      sym_i[l*SYM_BITS +: SYM_BITS] <= lane_on ? map_i[l] : '0;
      sym_q[l*SYM_BITS +: SYM_BITS] <= lane_on ? map_q[l] : '0;
    end
  end

endmodule
