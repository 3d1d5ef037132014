// Register bridge in the core clock domain

module dlfb_bridge
  import dlfb_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,

  // request from the AXI4-Lite slave, held until acknowledged
  input  logic                                    request,
  input  logic                                    request_write,
  input  logic [AXIL_ADDR_BITS-3:0]               request_index,
  // No register takes write data bits 31:24.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXIL_DATA_BITS-1:0]               request_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [AXIL_DATA_BITS/8-1:0]             request_wstrb,
  output logic                                    busy,
  output logic                                    ack,
  output logic                                    error,
  output logic [AXIL_DATA_BITS-1:0]               rdata,
  output logic                                    core_hold,

  // top registers
  output logic [CARRIERS-1:0][FRAME_LEN_BITS-1:0] frame_len,
  output logic                                    clear_malformed,
  output logic [CARRIERS-1:0]                     clear_no_credit,
  output logic [CARRIERS-1:0]                     clear_rejected,
  output logic                                    clear_reject_info,
  input  logic [15:0]                             malformed_count,
  input  logic [CARRIERS-1:0][15:0]               no_credit_count,
  input  logic [CARRIERS-1:0][15:0]               rejected_count,
  input  logic [AXIL_DATA_BITS-1:0]               reject_info,
  input  logic [CARRIERS-1:0][FRAME_LEN_BITS-1:0] boundary,

  // register links to the carriers
  output logic [CARRIERS-1:0]                     cfg_req,
  output logic                                    cfg_we,
  output logic [CFG_ADDR_BITS-1:0]                cfg_addr,
  output logic [CFG_WDATA_BITS-1:0]               cfg_wdata,
  output logic [AXIL_DATA_BITS/8-1:0]             cfg_wstrb,
  input  logic [CARRIERS-1:0]                     cfg_ack,
  input  logic [CARRIERS-1:0][AXIL_DATA_BITS-1:0] cfg_rdata
);

  localparam logic [AXIL_DATA_BITS-1:0] ID_VALUE = 32'h444C_4642;
  localparam logic [AXIL_DATA_BITS-1:0] PARAMS_VALUE = {20'd0, 4'(REGION_CREDITS), 4'(PKT_CREDITS), 4'(LANES)};

  // register groups, index bits 5:3 of the top page
  localparam logic [2:0] GROUP_GENERAL = 3'd0;
  localparam logic [2:0] GROUP_NO_CREDIT = 3'd1;
  localparam logic [2:0] GROUP_REJECTED = 3'd2;
  localparam logic [2:0] GROUP_FRAME_LEN = 3'd3;
  localparam logic [2:0] GROUP_BOUNDARY = 3'd4;

  // general group items
  localparam logic [2:0] ITEM_ID = 3'd0;
  localparam logic [2:0] ITEM_PARAMS = 3'd1;
  localparam logic [2:0] ITEM_REJECT_INFO = 3'd2;
  localparam logic [2:0] ITEM_MALFORMED = 3'd3;

  // pages, index bits 9:6
  localparam logic [3:0] PAGE_TOP = 4'd0;
  localparam logic [3:0] PAGE_CARRIER = 4'd1;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    SELECT,
    WAIT_CARRIER,
    DONE
  } state_t;

  state_t                                state;
  logic                                  phase;
  logic [3:0]                            page;
  logic [2:0]                            group;
  logic [2:0]                            item;
  logic                                  in_map;
  logic                                  decode_write;
  logic                                  decode_carrier;
  logic                                  decode_error;
  logic                                  decode_strobe;
  logic [2:0]                            decode_group;
  logic [2:0]                            decode_item;
  logic [CARRIERS-1:0]                   decode_frame_len;
  logic                                  top_write;
  logic [AXIL_DATA_BITS-1:0]             general;
  logic [AXIL_DATA_BITS-1:0]             general_value;
  logic [15:0]                           no_credit_value;
  logic [15:0]                           rejected_value;
  logic [FRAME_LEN_BITS-1:0]             frame_len_value;
  logic [FRAME_LEN_BITS-1:0]             boundary_value;
  logic [AXIL_DATA_BITS-1:0]             group_value;
  logic [CARRIERS-1:0]                   ack_in;
  logic [CARRIERS-1:0][AXIL_DATA_BITS-1:0] rdata_in;

  // Follow the divider, so that phase is high before every edge on which
  // the divided clock falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Hold the AXI4-Lite side from the core reset until the divided clock
  // falls after its first rising edge, at which the slave sees the flag
  // and ends the access that the reset caught.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_hold <= 1'b1;
    end else if (phase) begin
      core_hold <= 1'b0;
    end
  end

  // Change the handshake to the slave only where the divided clock falls,
  // so that the slave never samples a flop that changes on its own edge.
  // This keeps zero-delay simulation in step with the silicon.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ack <= 1'b0;
    end else if (phase) begin
      busy <= state != IDLE;
      ack <= state == DONE;
    end
  end

  // decode the address
  assign page = request_index[9:6];
  assign group = request_index[5:3];
  assign item = request_index[2:0];

  always_comb begin
    if (page == PAGE_CARRIER) begin
      in_map = 1'b1;
    end else if (page != PAGE_TOP) begin
      in_map = 1'b0;
    end else if (group == GROUP_GENERAL) begin
      in_map = item <= ITEM_MALFORMED;
    end else begin
      in_map = group <= GROUP_BOUNDARY;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      decode_write <= request_write;
      decode_carrier <= page == PAGE_CARRIER;
      decode_error <= !in_map;
      decode_strobe <= |request_wstrb;
      decode_group <= group;
      decode_item <= item;
      for (int k = 0; k < CARRIERS; k++) begin
        decode_frame_len[k] <= request_write && (page == PAGE_TOP) && (group == GROUP_FRAME_LEN) && (item == 3'(k));
      end
    end
  end

  assign top_write = (state == ACCESS) && decode_write && !decode_carrier && !decode_error;

  // Sequence the access. The slave drops its request only after it has
  // seen the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_req <= '0;
    end else begin
      cfg_req <= '0;
      case (state)
        IDLE: begin
          if (request && !core_hold) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= ACCESS;
        end
        ACCESS: begin
          if (decode_error || (decode_write && !decode_carrier)) begin
            state <= DONE;
          end else if (decode_carrier) begin
            state <= WAIT_CARRIER;
            cfg_req[decode_group] <= 1'b1;
          end else begin
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= DONE;
        end
        WAIT_CARRIER: begin
          if (ack_in[decode_group]) begin
            state <= DONE;
          end
        end
        default: begin
          if (!request && ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // response data
  always_ff @(posedge clk) begin
    case (state)
      ACCESS: begin
        error <= decode_error;
        rdata <= '0;
      end
      SELECT: begin
        error <= 1'b0;
        rdata <= group_value;
      end
      WAIT_CARRIER: begin
        error <= 1'b0;
        rdata <= rdata_in[decode_group];
      end
      default: begin
      end
    endcase
  end

  // write the top registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_malformed <= 1'b0;
      clear_reject_info <= 1'b0;
      clear_no_credit <= '0;
      clear_rejected <= '0;
    end else begin
      clear_malformed <= top_write && decode_strobe && (decode_group == GROUP_GENERAL) && (decode_item == ITEM_MALFORMED);
      clear_reject_info <= top_write && decode_strobe && (decode_group == GROUP_GENERAL) && (decode_item == ITEM_REJECT_INFO);
      for (int k = 0; k < CARRIERS; k++) begin
        clear_no_credit[k] <= top_write && decode_strobe && (decode_group == GROUP_NO_CREDIT) && (decode_item == 3'(k));
        clear_rejected[k] <= top_write && decode_strobe && (decode_group == GROUP_REJECTED) && (decode_item == 3'(k));
      end
    end
  end

  for (genvar k = 0; k < CARRIERS; k++) begin : g_frame_len
    for (genvar b = 0; b < FRAME_LEN_BITS / 8; b++) begin : g_byte
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          frame_len[k][8*b+:8] <= '0;
        end else if ((state == ACCESS) && decode_frame_len[k] && request_wstrb[b]) begin
          frame_len[k][8*b+:8] <= request_wdata[8*b+:8];
        end
      end
    end
  end

  // read the top registers in two steps
  always_comb begin
    case (decode_item)
      ITEM_ID: general = ID_VALUE;
      ITEM_PARAMS: general = PARAMS_VALUE;
      ITEM_REJECT_INFO: general = reject_info;
      ITEM_MALFORMED: general = {16'd0, malformed_count};
      default: general = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    general_value <= general;
    no_credit_value <= no_credit_count[decode_item];
    rejected_value <= rejected_count[decode_item];
    frame_len_value <= frame_len[decode_item];
    boundary_value <= boundary[decode_item];
  end

  always_comb begin
    case (decode_group)
      GROUP_GENERAL: group_value = general_value;
      GROUP_NO_CREDIT: group_value = {16'd0, no_credit_value};
      GROUP_REJECTED: group_value = {16'd0, rejected_value};
      GROUP_FRAME_LEN: group_value = {8'd0, frame_len_value};
      default: group_value = {8'd0, boundary_value};
    endcase
  end

  // carrier request link
  always_ff @(posedge clk) begin
    if ((state == ACCESS) && decode_carrier) begin
      cfg_we <= decode_write;
      cfg_addr <= decode_item;
      cfg_wdata <= request_wdata[CFG_WDATA_BITS-1:0];
      cfg_wstrb <= request_wstrb;
    end
  end

  // Capture each carrier's read data only with its acknowledge, because the
  // links are idle nearly always.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in <= '0;
    end else begin
      ack_in <= cfg_ack;
    end
  end

  for (genvar k = 0; k < CARRIERS; k++) begin : g_rdata
    logic rdata_clk;
    logic [AXIL_DATA_BITS-1:0] captured;

    dlfb_clkgate u_rdata_gate (
      .clk      (clk),
      .enable   (cfg_ack[k]),
      .test_mode(test_mode),
      .gated_clk(rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      captured <= cfg_rdata[k];
    end

    assign rdata_in[k] = captured;
  end

endmodule
