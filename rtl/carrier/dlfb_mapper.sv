// Symbol mapper

module dlfb_mapper
  import dlfb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // lanes from the bit gather
  input  logic [LANES-1:0]                  lane_valid,
  input  logic                              lane_sof,
  input  logic [LANES-1:0][MAX_COLUMNS-1:0] lane_bits,
  input  logic [LANES-1:0][2:0]             lane_mod,
  input  logic [LANES-1:0][SCALE_BITS-1:0]  lane_scale,

  // symbols, clamped, three cycles later
  output logic [LANES-1:0]                  map_valid,
  output logic                              map_sof,
  output logic [LANES-1:0][SYM_BITS-1:0]    map_i,
  output logic [LANES-1:0][SYM_BITS-1:0]    map_q
);

  localparam int STAGES = 3;

  logic [LANES-1:0] valid_pipe [STAGES];
  logic             sof_pipe [STAGES];

  // carry valid and start of frame beside the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        valid_pipe[s] <= '0;
        sof_pipe[s] <= 1'b0;
      end
    end else begin
      valid_pipe[0] <= lane_valid;
      sof_pipe[0] <= lane_sof;
      for (int s = 1; s < STAGES; s++) begin
        valid_pipe[s] <= valid_pipe[s-1];
        sof_pipe[s] <= sof_pipe[s-1];
      end
    end
  end

  assign map_valid = valid_pipe[STAGES-1];
  assign map_sof = sof_pipe[STAGES-1];

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dlfb_map_lane u_lane (
      .clk  (clk),
      .bits (lane_bits[l]),
      .mod  (lane_mod[l]),
      .scale(lane_scale[l]),
      .sym_i(map_i[l]),
      .sym_q(map_q[l])
    );
  end

endmodule
