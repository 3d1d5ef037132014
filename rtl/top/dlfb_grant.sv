// Grant checks and region boundaries

module dlfb_grant
  import dlfb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 rst_n_next,

  // grant port
  input  logic                                 grant_tvalid,
  output logic                                 grant_tready,
  input  logic [DEST_BITS+RGN_BITS-1:0]        grant_tdata,
  output logic [CARRIERS-1:0]                  grant_credit,

  // frame lengths from the register bridge
  input  logic [CARRIERS-1:0][FRAME_LEN_BITS-1:0] frame_len,

  // region link to the carriers
  output logic [CARRIERS-1:0]                  rgn_valid,
  output logic [RGN_BITS-1:0]                  rgn_data,
  input  logic [CARRIERS-1:0]                  rgn_credit,

  // registers
  input  logic [CARRIERS-1:0]                  clear_rejected,
  input  logic                                 clear_reject_info,
  output logic [CARRIERS-1:0][15:0]            rejected_count,
  output logic [AXIL_DATA_BITS-1:0]            reject_info,
  output logic [CARRIERS-1:0][FRAME_LEN_BITS-1:0] boundary
);

  // descriptor fields, above the carrier number in the grant
  localparam int DESC_LAST = TAG_BITS;
  localparam int DESC_MOD = DESC_LAST + 1;
  localparam int DESC_RATE = DESC_MOD + 3;
  localparam int DESC_SHORT = DESC_RATE + 4;
  localparam int DESC_CODEWORDS = DESC_SHORT + 1;

  // block rows R = N / C, up to 32,400, and the product with codewords
  localparam int ROW_BITS = 15;
  localparam int TRIPLE_BITS = ROW_BITS + 2;
  localparam int SYMBOL_BITS = CODEWORD_COUNT_BITS + ROW_BITS;
  localparam int DIGITS = CODEWORD_COUNT_BITS / 2;
  localparam int BOUNDARY_BITS = FRAME_LEN_BITS;
  localparam int CREDIT_BITS = $clog2(REGION_CREDITS + 1);

  // lowest short-block modulation whose C x LANES is above 12 bits
  localparam int HIGH_MOD = 6 / LANES;

  // reject reasons
  localparam logic [2:0] REASON_CREDIT = 3'd1;
  localparam logic [2:0] REASON_FIELD = 3'd2;
  localparam logic [2:0] REASON_FRAME = 3'd3;
  localparam logic [2:0] REASON_ORDER = 3'd4;

  function automatic logic [ROW_BITS-1:0] column_rows(input logic short_block, input logic [2:0] mod);
    case ({short_block, mod})
      4'b0_000: return 15'd32400;
      4'b0_001: return 15'd16200;
      4'b0_010: return 15'd10800;
      4'b0_011: return 15'd8100;
      4'b0_100: return 15'd6480;
      4'b0_101: return 15'd5400;
      4'b1_000: return 15'd8100;
      4'b1_001: return 15'd4050;
      4'b1_010: return 15'd2700;
      4'b1_011: return 15'd2025;
      4'b1_100: return 15'd1620;
      4'b1_101: return 15'd1350;
      default: return '0;
    endcase
  endfunction

  function automatic logic [TRIPLE_BITS-1:0] column_rows_triple(input logic short_block, input logic [2:0] mod);
    case ({short_block, mod})
      4'b0_000: return 17'd97200;
      4'b0_001: return 17'd48600;
      4'b0_010: return 17'd32400;
      4'b0_011: return 17'd24300;
      4'b0_100: return 17'd19440;
      4'b0_101: return 17'd16200;
      4'b1_000: return 17'd24300;
      4'b1_001: return 17'd12150;
      4'b1_010: return 17'd8100;
      4'b1_011: return 17'd6075;
      4'b1_100: return 17'd4860;
      4'b1_101: return 17'd4050;
      default: return '0;
    endcase
  endfunction

  // carry-save adder, carry returned at its weight
  function automatic logic [2*SYMBOL_BITS-1:0] compress(
    input logic [SYMBOL_BITS-1:0] a,
    input logic [SYMBOL_BITS-1:0] b,
    input logic [SYMBOL_BITS-1:0] c
  );
    logic [SYMBOL_BITS-1:0] sum;
    logic [SYMBOL_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Test base + symbols > limit as the carry out of base + symbols + ~limit,
  // with one carry-save level ahead of the carry chain.
  function automatic logic exceeds(
    input logic [BOUNDARY_BITS-1:0] base,
    input logic [BOUNDARY_BITS-1:0] symbols,
    input logic [BOUNDARY_BITS-1:0] limit
  );
    logic [BOUNDARY_BITS-1:0] sum;
    logic [BOUNDARY_BITS-1:0] carry;
    logic [BOUNDARY_BITS+1:0] total;
    sum = base ^ symbols ^ ~limit;
    carry = (base & symbols) | (base & ~limit) | (symbols & ~limit);
    total = {2'b00, sum} + {1'b0, carry, 1'b0};
    return total >= (BOUNDARY_BITS + 2)'(1) << BOUNDARY_BITS;
  endfunction

  logic                         tready;

  logic                         in_valid;
  logic [DEST_BITS-1:0]         in_carrier;
  logic [RGN_BITS-1:0]          in_desc;
  logic [2:0]                   in_mod;
  logic [3:0]                   in_rate;
  logic                         in_short;
  logic [CODEWORD_COUNT_BITS-1:0] in_codewords;

  logic                         table_valid;
  logic [DEST_BITS-1:0]         table_carrier;
  logic [RGN_BITS-1:0]          table_desc;
  logic                         table_invalid;
  logic                         table_high_short;
  logic [ROW_BITS-1:0]          table_rows;
  logic [TRIPLE_BITS-1:0]       table_rows_triple;

  logic [DIGITS-1:0][SYMBOL_BITS-1:0] term;
  logic [SYMBOL_BITS-1:0]       sum1;
  logic [SYMBOL_BITS-1:0]       carry1;
  logic [SYMBOL_BITS-1:0]       sum2;
  logic [SYMBOL_BITS-1:0]       carry2;
  logic [SYMBOL_BITS-1:0]       sum3;
  logic [SYMBOL_BITS-1:0]       carry3;
  logic [SYMBOL_BITS-1:0]       sum4;
  logic [SYMBOL_BITS-1:0]       carry4;

  logic                         tree_valid;
  logic [DEST_BITS-1:0]         tree_carrier;
  logic [RGN_BITS-1:0]          tree_desc;
  logic                         tree_invalid;
  logic                         tree_high_short;
  logic [SYMBOL_BITS-1:0]       tree_sum;
  logic [SYMBOL_BITS-1:0]       tree_carry;

  logic                         size_valid;
  logic [DEST_BITS-1:0]         size_carrier;
  logic [RGN_BITS-1:0]          size_desc;
  logic                         size_invalid;
  logic                         size_high_short;
  logic [SYMBOL_BITS-1:0]       size_symbols;
  logic [BOUNDARY_BITS-1:0]     size_limit;
  logic [CARRIERS-1:0]          size_select;
  logic [BOUNDARY_BITS-1:0]     size_base;
  logic [BOUNDARY_BITS-1:0]     size_low;

  logic                         sum_valid;
  logic [DEST_BITS-1:0]         sum_carrier;
  logic [RGN_BITS-1:0]          sum_desc;
  logic                         sum_invalid;
  logic                         sum_high_short;
  logic                         sum_big;
  logic                         sum_over_state;
  logic                         sum_over_forward;
  logic                         sum_over_zero;
  logic [BOUNDARY_BITS-1:0]     sum_state;
  logic [BOUNDARY_BITS-1:0]     sum_forward;
  logic [BOUNDARY_BITS-1:0]     sum_zero;

  logic                         use_forward;
  logic                         use_zero;
  logic                         over;
  logic [BOUNDARY_BITS-1:0]     next_boundary;
  logic                         no_credit;
  logic                         out_of_order;
  logic                         accept;
  logic                         reject;
  logic [2:0]                   reason;

  logic [CARRIERS-1:0][CREDIT_BITS-1:0] credits;
  logic [CARRIERS-1:0][CREDIT_BITS-1:0] pending;
  logic [CARRIERS-1:0]          credit_empty;
  logic [CARRIERS-1:0]          high_short;
  logic [CARRIERS-1:0]          hit;
  logic [CARRIERS-1:0]          take;
  logic [CARRIERS-1:0]          issue;
  logic [CARRIERS-1:0]          carrier_return;
  logic [CARRIERS-1:0]          reject_return;
  logic [CARRIERS-1:0]          reject_event;

  // Load ready from the reset stage ahead of the unit, so ready is low at
  // every edge where the unit is in reset.
  (* keep *)
  always_ff @(posedge clk) begin
    tready <= rst_n_next;
  end

  assign grant_tready = tready;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= grant_tvalid && tready;
    end
  end

  always_ff @(posedge clk) begin
    in_carrier <= grant_tdata[DEST_BITS-1:0];
    in_desc <= grant_tdata[DEST_BITS+RGN_BITS-1:DEST_BITS];
  end

  assign in_mod = in_desc[DESC_MOD+:3];
  assign in_rate = in_desc[DESC_RATE+:4];
  assign in_short = in_desc[DESC_SHORT];
  assign in_codewords = in_desc[DESC_CODEWORDS+:CODEWORD_COUNT_BITS];

  // look up the rows per column and check the fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_carrier <= in_carrier;
    table_desc <= in_desc;
    table_invalid <= (in_mod > 3'(MOD_4096QAM)) || (in_rate > 4'(RATES - 1)) || (in_codewords == '0);
    table_high_short <= in_short && ({1'b0, in_mod} >= 4'(HIGH_MOD));
    table_rows <= column_rows(in_short, in_mod);
    table_rows_triple <= column_rows_triple(in_short, in_mod);
  end

  // Multiply codewords by R in radix 4, then reduce the six partial
  // products to a sum and a carry word.
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [1:0] digit;
    logic [TRIPLE_BITS-1:0] partial;

    assign digit = table_desc[DESC_CODEWORDS+2*j+:2];

    always_comb begin
      case (digit)
        2'd0: partial = '0;
        2'd1: partial = TRIPLE_BITS'(table_rows);
        2'd2: partial = {1'b0, table_rows, 1'b0};
        default: partial = table_rows_triple;
      endcase
    end

    assign term[j] = SYMBOL_BITS'(partial) << (2 * j);
  end

  assign {carry1, sum1} = compress(term[0], term[1], term[2]);
  assign {carry2, sum2} = compress(term[3], term[4], term[5]);
  assign {carry3, sum3} = compress(sum1, carry1, sum2);
  assign {carry4, sum4} = compress(sum3, carry3, carry2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree_carrier <= table_carrier;
    tree_desc <= table_desc;
    tree_invalid <= table_invalid;
    tree_high_short <= table_high_short;
    tree_sum <= sum4;
    tree_carry <= carry4;
  end

  // add up the symbols and fetch the frame length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid <= 1'b0;
    end else begin
      size_valid <= tree_valid;
    end
  end

  always_ff @(posedge clk) begin
    size_carrier <= tree_carrier;
    size_desc <= tree_desc;
    size_invalid <= tree_invalid;
    size_high_short <= tree_high_short;
    size_symbols <= tree_sum + tree_carry;
    size_limit <= frame_len[tree_carrier];
    for (int k = 0; k < CARRIERS; k++) begin
      size_select[k] <= tree_carrier == DEST_BITS'(k);
    end
  end

  // The boundary of the carrier is not known yet when the grant ahead is
  // for the same carrier, because that grant is being checked in this
  // cycle. So compare against three bases: the stored boundary, the sum
  // of the grant ahead, and zero after a grant with last set. The stored
  // boundary is picked with a one-hot select to keep the adder's input
  // shallow.
  always_comb begin
    size_base = '0;
    for (int k = 0; k < CARRIERS; k++) begin
      size_base = size_base | (boundary[k] & {BOUNDARY_BITS{size_select[k]}});
    end
  end

  assign size_low = size_symbols[BOUNDARY_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= size_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_carrier <= size_carrier;
    sum_desc <= size_desc;
    sum_invalid <= size_invalid;
    sum_high_short <= size_high_short;
    sum_big <= |size_symbols[SYMBOL_BITS-1:BOUNDARY_BITS];
    sum_over_state <= exceeds(size_base, size_low, size_limit);
    sum_over_forward <= exceeds(next_boundary, size_low, size_limit);
    sum_over_zero <= size_low > size_limit;
    sum_state <= size_base + size_low;
    sum_forward <= next_boundary + size_low;
    sum_zero <= size_low;
  end

  // Pick the base that the grant ahead left. The selects come straight
  // from flops, set while that grant was checked.
  always_comb begin
    if (use_zero) begin
      over = sum_over_zero;
      next_boundary = sum_zero;
    end else if (use_forward) begin
      over = sum_over_forward;
      next_boundary = sum_forward;
    end else begin
      over = sum_over_state;
      next_boundary = sum_state;
    end
  end

  // check the grant in the order of the reasons
  for (genvar k = 0; k < CARRIERS; k++) begin : g_flags
    assign credit_empty[k] = credits[k] == '0;
    assign hit[k] = sum_valid && (sum_carrier == DEST_BITS'(k));
  end

  assign no_credit = credit_empty[sum_carrier];
  assign out_of_order = !sum_desc[DESC_SHORT] && high_short[sum_carrier];

  always_comb begin
    if (no_credit) begin
      reason = REASON_CREDIT;
    end else if (sum_invalid) begin
      reason = REASON_FIELD;
    end else if (sum_big || over) begin
      reason = REASON_FRAME;
    end else if (out_of_order) begin
      reason = REASON_ORDER;
    end else begin
      reason = 3'd0;
    end
  end

  assign accept = sum_valid && !no_credit && !sum_invalid && !sum_big && !over && !out_of_order;
  assign reject = sum_valid && !accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_forward <= 1'b0;
      use_zero <= 1'b0;
    end else begin
      use_forward <= accept && size_valid && (sum_carrier == size_carrier);
      use_zero <= accept && size_valid && (sum_carrier == size_carrier) && sum_desc[DESC_LAST];
    end
  end

  // per-carrier state
  for (genvar k = 0; k < CARRIERS; k++) begin : g_carrier
    assign take[k] = hit[k] && !credit_empty[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        boundary[k] <= '0;
        high_short[k] <= 1'b0;
      end else if (accept && hit[k]) begin
        boundary[k] <= sum_desc[DESC_LAST] ? '0 : next_boundary;
        high_short[k] <= sum_high_short;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[k] <= CREDIT_BITS'(REGION_CREDITS);
      end else begin
        credits[k] <= credits[k] - CREDIT_BITS'(take[k]) + CREDIT_BITS'(issue[k]);
      end
    end

    // Queue the credits due, so that two in one cycle leave in consecutive
    // cycles.
    logic [CREDIT_BITS-1:0] due;

    assign due = pending[k] + CREDIT_BITS'(carrier_return[k]) + CREDIT_BITS'(reject_return[k]);
    assign issue[k] = due != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[k] <= '0;
      end else begin
        pending[k] <= due - CREDIT_BITS'(issue[k]);
      end
    end

    dlfb_counter u_rejected (
      .clk      (clk),
      .rst_n    (rst_n),
      .increment(reject_event[k]),
      .clear    (clear_rejected[k]),
      .count    (rejected_count[k])
    );
  end

  // events and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_return <= '0;
      reject_return <= '0;
      reject_event <= '0;
      grant_credit <= '0;
    end else begin
      carrier_return <= rgn_credit;
      reject_return <= take & ~{CARRIERS{accept}};
      reject_event <= hit & {CARRIERS{reject}};
      grant_credit <= issue;
    end
  end

  // last rejected grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_info <= '0;
    end else if (reject) begin
      reject_info <= {1'b1, 24'd0, reason, 1'b0, sum_carrier};
    end else if (clear_reject_info) begin
      reject_info <= '0;
    end
  end

  // region link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rgn_valid <= '0;
    end else begin
      rgn_valid <= hit & {CARRIERS{accept}};
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      rgn_data <= sum_desc;
    end
  end

endmodule
