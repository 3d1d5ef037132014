// Packet steering and credits

module dlfb_pkt_in
  import dlfb_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    rst_n_next,
  input  logic                                    test_mode,

  // packet port
  input  logic                                    pkt_tvalid,
  output logic                                    pkt_tready,
  input  logic [PKT_BITS-1:0]                     pkt_tdata,
  input  logic [PKT_BYTES-1:0]                    pkt_tkeep,
  input  logic                                    pkt_tlast,
  input  logic [DEST_BITS-1:0]                    pkt_tdest,
  input  logic [PKT_USER_BITS-1:0]                pkt_tuser,
  output logic [CARRIERS-1:0]                     pkt_credit,

  // broadcast link to the carriers
  output logic [CARRIERS-1:0]                     carrier_valid,
  output logic [PKT_BITS-1:0]                     carrier_data,
  output logic                                    carrier_last,
  output logic [PKT_USER_BITS-1:0]                carrier_user,
  input  logic [CARRIERS-1:0]                     carrier_credit,

  // counters
  input  logic                                    clear_malformed,
  input  logic [CARRIERS-1:0]                     clear_no_credit,
  output logic [15:0]                             malformed_count,
  output logic [CARRIERS-1:0][15:0]               no_credit_count
);

  localparam int CREDIT_BITS = $clog2(PKT_CREDITS + 1);

  logic                            tready;
  logic                            in_valid;
  logic                            in_clk;
  logic [PKT_BITS-1:0]             in_data;
  logic [PKT_BYTES-1:0]            in_keep;
  logic                            in_last;
  logic [DEST_BITS-1:0]            in_dest;
  logic [PKT_USER_BITS-1:0]        in_user;
  logic [CARRIERS-1:0]             credit_return;
  logic [CARRIERS-1:0][CREDIT_BITS-1:0] credits;
  logic [CARRIERS-1:0]             take;
  logic [CARRIERS-1:0]             drop;
  logic [CARRIERS-1:0]             drop_event;
  logic                            keep_full;
  logic                            keep_run;
  logic                            malformed;
  logic                            malformed_event;
  logic                            broadcast_clk;

  // Load ready from the reset stage ahead of the unit, so ready is low at
  // every edge where the unit is in reset.
  (* keep *)
  always_ff @(posedge clk) begin
    tready <= rst_n_next;
  end

  assign pkt_tready = tready;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pkt_tvalid && tready;
    end
  end

  dlfb_clkgate u_in_gate (
    .clk      (clk),
    .enable   (pkt_tvalid),
    .test_mode(test_mode),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= pkt_tdata;
    in_keep <= pkt_tkeep;
    in_last <= pkt_tlast;
    in_dest <= pkt_tdest;
    in_user <= pkt_tuser;
  end

  // return the carriers' credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      pkt_credit <= '0;
    end else begin
      credit_return <= carrier_credit;
      pkt_credit <= credit_return;
    end
  end

  // Count credits per carrier. A credit returned in the cycle of a beat
  // lets the beat through, so the two cancel.
  for (genvar k = 0; k < CARRIERS; k++) begin : g_credit
    logic has_credit;
    logic for_carrier;

    assign has_credit = (credits[k] != '0) || credit_return[k];
    assign for_carrier = in_valid && (in_dest == DEST_BITS'(k));
    assign take[k] = for_carrier && has_credit;
    assign drop[k] = for_carrier && !has_credit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[k] <= CREDIT_BITS'(PKT_CREDITS);
      end else begin
        credits[k] <= credits[k] - CREDIT_BITS'(take[k]) + CREDIT_BITS'(credit_return[k]);
      end
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_valid <= '0;
    end else begin
      carrier_valid <= take;
    end
  end

  dlfb_clkgate u_broadcast_gate (
    .clk      (clk),
    .enable   (in_valid),
    .test_mode(test_mode),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    carrier_data <= in_data;
    carrier_last <= in_last;
    carrier_user <= in_user;
  end

  // check tkeep
  assign keep_full = &in_keep;
  assign keep_run = in_keep[0] && !(|(in_keep[PKT_BYTES-1:1] & ~in_keep[PKT_BYTES-2:0]));
  assign malformed = in_last ? !keep_run : !keep_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_event <= 1'b0;
      drop_event <= '0;
    end else begin
      malformed_event <= in_valid && malformed;
      drop_event <= drop;
    end
  end

  // counters
  dlfb_counter u_malformed (
    .clk      (clk),
    .rst_n    (rst_n),
    .increment(malformed_event),
    .clear    (clear_malformed),
    .count    (malformed_count)
  );

  for (genvar k = 0; k < CARRIERS; k++) begin : g_no_credit
    dlfb_counter u_no_credit (
      .clk      (clk),
      .rst_n    (rst_n),
      .increment(drop_event[k]),
      .clear    (clear_no_credit[k]),
      .count    (no_credit_count[k])
    );
  end

endmodule
