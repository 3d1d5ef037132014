// Mapper lane

module dlfb_map_lane
  import dlfb_pkg::*;
(
  input  logic                   clk,
  input  logic [MAX_COLUMNS-1:0] bits,
  input  logic [2:0]             mod,
  input  logic [SCALE_BITS-1:0]  scale,
  output logic [SYM_BITS-1:0]    sym_i,
  output logic [SYM_BITS-1:0]    sym_q
);

  localparam int LEVEL_BITS = 7;
  localparam int PRODUCT_BITS = 19;
  localparam int SHIFT = 5;
  localparam int RESULT_BITS = PRODUCT_BITS - SHIFT;

  // Decode a left-aligned Gray code of m bits into the normalized level L x 2^(6-m), which in 7 bits is the
  // binary code, a one and zeros, with the sign bit inverted.
  function automatic logic [LEVEL_BITS-1:0] level(input logic [5:0] gray, input logic [2:0] mod_code);
    logic [5:0]            binary;
    logic [5:0]            keep;
    logic [LEVEL_BITS-1:0] unit;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    keep = 6'b111111 << (3'd5 - mod_code);
    unit = 7'd1 << (3'd5 - mod_code);
    return ({binary & keep, 1'b0} | unit) ^ 7'b1000000;
  endfunction

  // Reduce level x scale to two rows. The level is two's complement, so its sign bit weighs -64 and adds
  // the inverted scale plus one at bit 6.
  function automatic logic [2*PRODUCT_BITS-1:0] compress(input logic [LEVEL_BITS-1:0] level_value,
                                                       input logic [SCALE_BITS-1:0] scale_value);
    logic [PRODUCT_BITS-1:0] rows [8];
    logic [PRODUCT_BITS-1:0] sum [6];
    logic [PRODUCT_BITS-1:0] carry [6];
    for (int k = 0; k < 6; k++) begin
      rows[k] = level_value[k] ? (PRODUCT_BITS'(scale_value) << k) : '0;
    end
    rows[6] = level_value[6] ? (~PRODUCT_BITS'(scale_value) << 6) : '0;
    rows[7] = level_value[6] ? (PRODUCT_BITS'(1) << 6) : '0;
    {sum[0], carry[0]} = add3(rows[0], rows[1], rows[2]);
    {sum[1], carry[1]} = add3(rows[3], rows[4], rows[5]);
    {sum[2], carry[2]} = add3(sum[0], carry[0], sum[1]);
    {sum[3], carry[3]} = add3(carry[1], rows[6], rows[7]);
    {sum[4], carry[4]} = add3(sum[2], carry[2], sum[3]);
    {sum[5], carry[5]} = add3(sum[4], carry[4], carry[3]);
    return {sum[5], carry[5]};
  endfunction

  // carry-save adder
  function automatic logic [2*PRODUCT_BITS-1:0] add3(input logic [PRODUCT_BITS-1:0] a,
                                                   input logic [PRODUCT_BITS-1:0] b,
                                                   input logic [PRODUCT_BITS-1:0] c);
    logic [PRODUCT_BITS-1:0] sum;
    logic [PRODUCT_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // clamp to the symbol range
  function automatic logic [SYM_BITS-1:0] clamp(input logic [RESULT_BITS-1:0] value);
    logic high;
    logic low;
    high = !value[RESULT_BITS-1] && (value[RESULT_BITS-2:SYM_BITS-1] != '0);
    low = value[RESULT_BITS-1] && (value[RESULT_BITS-2:SYM_BITS-1] != '1);
    if (high) begin
      return {1'b0, {(SYM_BITS-1){1'b1}}};
    end else if (low) begin
      return {1'b1, {(SYM_BITS-1){1'b0}}};
    end else begin
      return value[SYM_BITS-1:0];
    end
  endfunction

  // take the Gray codes of both axes
  logic [5:0] gray_i;
  logic [5:0] gray_q;
  logic [5:0] q_columns;

  assign q_columns = 6'(bits >> ({1'b0, mod} + 4'd1));

  for (genvar k = 0; k < 6; k++) begin : g_gray
    assign gray_i[5-k] = bits[k];
    assign gray_q[5-k] = q_columns[k];
  end

  // register the levels
  logic [LEVEL_BITS-1:0] level_i;
  logic [LEVEL_BITS-1:0] level_q;
  logic [SCALE_BITS-1:0] scale_q;

  always_ff @(posedge clk) begin
    level_i <= level(gray_i, mod);
    level_q <= level(gray_q, mod);
    scale_q <= scale;
  end

  // reduce the partial products to two rows
  logic [2*PRODUCT_BITS-1:0] rows_i;
  logic [2*PRODUCT_BITS-1:0] rows_q;

  always_ff @(posedge clk) begin
    rows_i <= compress(level_i, scale_q);
    rows_q <= compress(level_q, scale_q);
  end

  // add the rows and divide by 32, rounding down
  logic [RESULT_BITS-1:0] result_i;
  logic [RESULT_BITS-1:0] result_q;

  always_ff @(posedge clk) begin
    result_i <= RESULT_BITS'((rows_i[2*PRODUCT_BITS-1:PRODUCT_BITS] + rows_i[PRODUCT_BITS-1:0]) >> SHIFT);
    result_q <= RESULT_BITS'((rows_q[2*PRODUCT_BITS-1:PRODUCT_BITS] + rows_q[PRODUCT_BITS-1:0]) >> SHIFT);
  end

  assign sym_i = clamp(result_i);
  assign sym_q = clamp(result_q);

endmodule
