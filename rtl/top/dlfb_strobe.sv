// Frame strobe fan-out

module dlfb_strobe
  import dlfb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                frame_strobe,
  output logic [CARRIERS-1:0] frame_start
);

  // Register the pin once per carrier, so every partition takes the strobe
  // in its pin flop one cycle later. The attribute keeps synthesis from
  // merging the copies.
  for (genvar k = 0; k < CARRIERS; k++) begin : g_carrier
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_start[k] <= 1'b0;
      end else begin
        frame_start[k] <= frame_strobe;
      end
    end
  end

endmodule
