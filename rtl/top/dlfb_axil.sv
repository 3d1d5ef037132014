// AXI4-Lite slave

module dlfb_axil
  import dlfb_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,
  input  logic                                    axil_clk,
  input  logic                                    axil_aresetn,

  // AXI4-Lite port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXIL_ADDR_BITS-1:0]               axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                    axil_awvalid,
  output logic                                    axil_awready,
  input  logic [AXIL_DATA_BITS-1:0]               axil_wdata,
  input  logic [AXIL_DATA_BITS/8-1:0]             axil_wstrb,
  input  logic                                    axil_wvalid,
  output logic                                    axil_wready,
  output logic [1:0]                              axil_bresp,
  output logic                                    axil_bvalid,
  input  logic                                    axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXIL_ADDR_BITS-1:0]               axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                    axil_arvalid,
  output logic                                    axil_arready,
  output logic [AXIL_DATA_BITS-1:0]               axil_rdata,
  output logic [1:0]                              axil_rresp,
  output logic                                    axil_rvalid,
  input  logic                                    axil_rready,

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

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t                            state;
  logic                              axil_rst_n;
  logic                              write_ready;
  logic                              read_ready;
  logic                              request;
  logic                              request_write;
  logic [AXIL_ADDR_BITS-3:0]         request_index;
  logic [AXIL_DATA_BITS-1:0]         request_wdata;
  logic [AXIL_DATA_BITS/8-1:0]       request_wstrb;
  logic                              bridge_busy;
  logic                              bridge_ack;
  logic                              bridge_error;
  logic [AXIL_DATA_BITS-1:0]         bridge_rdata;
  logic                              core_hold;
  logic                              read_first;

  // synchronize the AXI4-Lite reset
  dlfb_sync u_sync (
    .clk(axil_clk),
    .d  (axil_aresetn),
    .q  (axil_rst_n)
  );

  // Gate the ready outputs with the core-domain flag, which is high from
  // the core reset until this clock falls after its first rising edge. The
  // flag rises only while this clock is stopped and falls while the ready
  // flops are low, so it never changes a ready that the master samples.
  assign axil_awready = write_ready && !core_hold && axil_rst_n;
  assign axil_wready = write_ready && !core_hold && axil_rst_n;
  assign axil_arready = read_ready && !core_hold && axil_rst_n;

  // A read sampled at an earlier edge than the write valids goes first.
  // The flag is set at each edge where ARVALID is high and AWVALID and
  // WVALID are not both high, and at the edge of a write's handshake while
  // ARVALID is high, since the write valids sampled there belong to the
  // write being taken. It is kept while ARVALID stays high and cleared only
  // at the read's handshake, so a read that a core reset dropped keeps it.
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      read_first <= 1'b0;
    end else if (!axil_arvalid || (state == READ_ACCEPT && !core_hold)) begin
      read_first <= 1'b0;
    end else if (!(axil_awvalid && axil_wvalid) || (state == WRITE_ACCEPT && !core_hold)) begin
      read_first <= 1'b1;
    end
  end

  // Take one access at a time, a write first when both are offered at one
  // edge. Ready rises in the cycle after valid, so no input reaches an
  // output in the same cycle. A valid that falls before its handshake (the
  // master's reset) abandons the access, and an access that a core reset
  // caught ends with SLVERR. The core-domain flag clears a request in every
  // state, so a request held from power-up never reaches the core side.
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      request <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!core_hold && !bridge_busy) begin
            if (axil_awvalid && axil_wvalid && !read_first) begin
              state <= WRITE_ACCEPT;
              write_ready <= 1'b1;
            end else if (axil_arvalid) begin
              state <= READ_ACCEPT;
              read_ready <= 1'b1;
            end
          end
        end
        WRITE_ACCEPT: begin
          write_ready <= 1'b0;
          if (core_hold || !axil_awvalid || !axil_wvalid) begin
            state <= IDLE;
          end else begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        READ_ACCEPT: begin
          read_ready <= 1'b0;
          if (core_hold || !axil_arvalid) begin
            state <= IDLE;
          end else begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (core_hold || bridge_ack) begin
            request <= 1'b0;
            if (request_write) begin
              state <= WRITE_RESPONSE;
              axil_bvalid <= 1'b1;
            end else begin
              state <= READ_RESPONSE;
              axil_rvalid <= 1'b1;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (axil_bready) begin
            state <= IDLE;
            axil_bvalid <= 1'b0;
          end
        end
        default: begin
          if (axil_rready) begin
            state <= IDLE;
            axil_rvalid <= 1'b0;
          end
        end
      endcase
      if (core_hold) begin
        request <= 1'b0;
      end
    end
  end

  // capture the access and its response
  always_ff @(posedge axil_clk) begin
    case (state)
      WRITE_ACCEPT: begin
        request_write <= 1'b1;
        request_index <= axil_awaddr[AXIL_ADDR_BITS-1:2];
        request_wdata <= axil_wdata;
        request_wstrb <= axil_wstrb;
      end
      READ_ACCEPT: begin
        request_write <= 1'b0;
        request_index <= axil_araddr[AXIL_ADDR_BITS-1:2];
      end
      WAIT: begin
        if (core_hold) begin
          axil_bresp <= RESP_SLVERR;
          axil_rresp <= RESP_SLVERR;
          axil_rdata <= '0;
        end else begin
          axil_bresp <= bridge_error ? RESP_SLVERR : RESP_OKAY;
          axil_rresp <= bridge_error ? RESP_SLVERR : RESP_OKAY;
          axil_rdata <= bridge_rdata;
        end
      end
      default: begin
      end
    endcase
  end

  // core side
  dlfb_bridge u_bridge (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .request          (request),
    .request_write    (request_write),
    .request_index    (request_index),
    .request_wdata    (request_wdata),
    .request_wstrb    (request_wstrb),
    .busy             (bridge_busy),
    .ack              (bridge_ack),
    .error            (bridge_error),
    .rdata            (bridge_rdata),
    .core_hold        (core_hold),
    .frame_len        (frame_len),
    .clear_malformed  (clear_malformed),
    .clear_no_credit  (clear_no_credit),
    .clear_rejected   (clear_rejected),
    .clear_reject_info(clear_reject_info),
    .malformed_count  (malformed_count),
    .no_credit_count  (no_credit_count),
    .rejected_count   (rejected_count),
    .reject_info      (reject_info),
    .boundary         (boundary),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

endmodule
