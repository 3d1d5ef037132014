// Saturating event counter

module dlfb_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  input  logic             clear,
  output logic [WIDTH-1:0] count
);

  logic full;

  assign full = &count;

  // clear first, keeping an event of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= WIDTH'(increment);
    end else if (increment && !full) begin
      count <= count + 1'b1;
    end
  end

endmodule
