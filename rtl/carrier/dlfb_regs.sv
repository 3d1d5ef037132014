// Carrier registers

module dlfb_regs
  import dlfb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // access from the port flops
  input  logic                      cfg_req,
  input  logic                      cfg_we,
  input  logic [CFG_ADDR_BITS-1:0]  cfg_addr,
  input  logic [7:0]                cfg_wdata,
  input  logic [3:0]                cfg_wstrb,
  output logic                      cfg_ack,
  output logic [AXIL_DATA_BITS-1:0] cfg_rdata,

  // settings
  output logic [7:0]                pad_timeout,

  // events and state
  input  logic                      cw_sent,
  input  logic                      frame_started,
  input  logic                      discarded,
  input  logic                      dropped_long,
  input  logic                      padded,
  input  logic                      frame_missed,
  input  logic                      frame_active,
  input  logic [2:0]                regions_queued
);

  localparam logic [CFG_ADDR_BITS-1:0] PAD_TIMEOUT = 3'd0;
  localparam logic [CFG_ADDR_BITS-1:0] STATUS = 3'd1;
  localparam logic [7:0] PAD_TIMEOUT_RESET = 8'd64;

  // counters CODEWORDS to MISSED at addresses 2 to 7
  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0] counter_event;
  logic [15:0]         counter [COUNTERS];
  logic                write_access;

  assign write_access = cfg_req && cfg_we && (|cfg_wstrb);
  assign counter_event = {frame_missed, padded, dropped_long, discarded, frame_started, cw_sent};

  // PAD_TIMEOUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_timeout <= PAD_TIMEOUT_RESET;
    end else if (write_access && cfg_wstrb[0] && (cfg_addr == PAD_TIMEOUT)) begin
      pad_timeout <= cfg_wdata;
    end
  end

  // Count events, saturating. A clear and an event in one cycle leave 1.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic clear;

    assign clear = write_access && (cfg_addr == CFG_ADDR_BITS'(c + 2));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else if (clear) begin
        counter[c] <= 16'(counter_event[c]);
      end else if (counter_event[c] && !(&counter[c])) begin
        counter[c] <= counter[c] + 1'b1;
      end
    end
  end

  // answer every access in the cycle it arrives
  assign cfg_ack = cfg_req;

  always_comb begin
    case (cfg_addr)
      PAD_TIMEOUT: cfg_rdata = {24'd0, pad_timeout};
      STATUS:      cfg_rdata = {27'd0, frame_active, 1'b0, regions_queued};
      default:     cfg_rdata = {16'd0, counter[cfg_addr - 3'd2]};
    endcase
  end

endmodule
