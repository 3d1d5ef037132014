// AXI4-Lite slave power-up test

`timescale 1ns / 1ps

module axil_powerup_tb;

  localparam int CARRIERS = 8;
  localparam int LANES = dlfb_pkg::LANES;
  localparam int SYM_BITS = 12;
  localparam logic [11:0] FRAME_LEN_0 = 12'h060;
  localparam logic [11:0] PAD_TIMEOUT_0 = 12'h100;
  localparam logic [11:0] PAD_TIMEOUT_2 = 12'h140;
  localparam int PAD_TIMEOUT_RESET = 64;

  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_aresetn = 1'b0;
  logic rx_rst_n = 1'b0;
  logic [11:0] araddr = 12'b0;
  logic arvalid = 1'b0;
  logic rready = 1'b0;
  int start_state;
  int failures = 0;

  wire axil_aclk;
  wire pkt_tready;
  wire [CARRIERS-1:0] pkt_credit;
  wire grant_tready;
  wire [CARRIERS-1:0] grant_credit;
  wire axil_awready;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  wire [CARRIERS-1:0] enc_out_tvalid;
  wire [CARRIERS-1:0][63:0] enc_out_tdata;
  wire [CARRIERS-1:0] enc_out_tlast;
  wire [CARRIERS-1:0][4:0] enc_out_tuser;
  wire [CARRIERS-1:0] enc_in_tready;
  wire [CARRIERS-1:0][LANES-1:0] sym_valid;
  wire [CARRIERS-1:0] sym_sof;
  wire [CARRIERS-1:0][SYM_BITS*LANES-1:0] sym_i;
  wire [CARRIERS-1:0][SYM_BITS*LANES-1:0] sym_q;
  wire rx_out_valid;
  wire rx_out_last;
  wire [511:0] rx_out_data;
  wire [9:0] scan_out;

  dlfb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_aclk(axil_aclk),
    .axil_aresetn(axil_aresetn),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .frame_strobe(1'b0),
    .pkt_tvalid(1'b0),
    .pkt_tready(pkt_tready),
    .pkt_tdata(512'bx),
    .pkt_tkeep(64'bx),
    .pkt_tlast(1'bx),
    .pkt_tdest(3'bx),
    .pkt_tuser(20'bx),
    .pkt_credit(pkt_credit),
    .grant_tvalid(1'b0),
    .grant_tready(grant_tready),
    .grant_tdata(64'bx),
    .grant_credit(grant_credit),
    .axil_awaddr(12'b0),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_awprot(3'b0),
    .axil_wdata(32'b0),
    .axil_wstrb(4'b0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b1),
    .axil_araddr(araddr),
    .axil_arvalid(arvalid),
    .axil_arready(axil_arready),
    .axil_arprot(3'b0),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(rready),

    // carrier 0
    .enc_out0_tvalid(enc_out_tvalid[0]),
    .enc_out0_tready(1'b1),
    .enc_out0_tdata(enc_out_tdata[0]),
    .enc_out0_tlast(enc_out_tlast[0]),
    .enc_out0_tuser(enc_out_tuser[0]),
    .enc_in0_tvalid(1'b0),
    .enc_in0_tready(enc_in_tready[0]),
    .enc_in0_tdata(64'bx),
    .enc_in0_tlast(1'bx),
    .sym0_valid(sym_valid[0]),
    .sym0_sof(sym_sof[0]),
    .sym0_i(sym_i[0]),
    .sym0_q(sym_q[0]),

    // carrier 1
    .enc_out1_tvalid(enc_out_tvalid[1]),
    .enc_out1_tready(1'b1),
    .enc_out1_tdata(enc_out_tdata[1]),
    .enc_out1_tlast(enc_out_tlast[1]),
    .enc_out1_tuser(enc_out_tuser[1]),
    .enc_in1_tvalid(1'b0),
    .enc_in1_tready(enc_in_tready[1]),
    .enc_in1_tdata(64'bx),
    .enc_in1_tlast(1'bx),
    .sym1_valid(sym_valid[1]),
    .sym1_sof(sym_sof[1]),
    .sym1_i(sym_i[1]),
    .sym1_q(sym_q[1]),

    // carrier 2
    .enc_out2_tvalid(enc_out_tvalid[2]),
    .enc_out2_tready(1'b1),
    .enc_out2_tdata(enc_out_tdata[2]),
    .enc_out2_tlast(enc_out_tlast[2]),
    .enc_out2_tuser(enc_out_tuser[2]),
    .enc_in2_tvalid(1'b0),
    .enc_in2_tready(enc_in_tready[2]),
    .enc_in2_tdata(64'bx),
    .enc_in2_tlast(1'bx),
    .sym2_valid(sym_valid[2]),
    .sym2_sof(sym_sof[2]),
    .sym2_i(sym_i[2]),
    .sym2_q(sym_q[2]),

    // carrier 3
    .enc_out3_tvalid(enc_out_tvalid[3]),
    .enc_out3_tready(1'b1),
    .enc_out3_tdata(enc_out_tdata[3]),
    .enc_out3_tlast(enc_out_tlast[3]),
    .enc_out3_tuser(enc_out_tuser[3]),
    .enc_in3_tvalid(1'b0),
    .enc_in3_tready(enc_in_tready[3]),
    .enc_in3_tdata(64'bx),
    .enc_in3_tlast(1'bx),
    .sym3_valid(sym_valid[3]),
    .sym3_sof(sym_sof[3]),
    .sym3_i(sym_i[3]),
    .sym3_q(sym_q[3]),

    // carrier 4
    .enc_out4_tvalid(enc_out_tvalid[4]),
    .enc_out4_tready(1'b1),
    .enc_out4_tdata(enc_out_tdata[4]),
    .enc_out4_tlast(enc_out_tlast[4]),
    .enc_out4_tuser(enc_out_tuser[4]),
    .enc_in4_tvalid(1'b0),
    .enc_in4_tready(enc_in_tready[4]),
    .enc_in4_tdata(64'bx),
    .enc_in4_tlast(1'bx),
    .sym4_valid(sym_valid[4]),
    .sym4_sof(sym_sof[4]),
    .sym4_i(sym_i[4]),
    .sym4_q(sym_q[4]),

    // carrier 5
    .enc_out5_tvalid(enc_out_tvalid[5]),
    .enc_out5_tready(1'b1),
    .enc_out5_tdata(enc_out_tdata[5]),
    .enc_out5_tlast(enc_out_tlast[5]),
    .enc_out5_tuser(enc_out_tuser[5]),
    .enc_in5_tvalid(1'b0),
    .enc_in5_tready(enc_in_tready[5]),
    .enc_in5_tdata(64'bx),
    .enc_in5_tlast(1'bx),
    .sym5_valid(sym_valid[5]),
    .sym5_sof(sym_sof[5]),
    .sym5_i(sym_i[5]),
    .sym5_q(sym_q[5]),

    // carrier 6
    .enc_out6_tvalid(enc_out_tvalid[6]),
    .enc_out6_tready(1'b1),
    .enc_out6_tdata(enc_out_tdata[6]),
    .enc_out6_tlast(enc_out_tlast[6]),
    .enc_out6_tuser(enc_out_tuser[6]),
    .enc_in6_tvalid(1'b0),
    .enc_in6_tready(enc_in_tready[6]),
    .enc_in6_tdata(64'bx),
    .enc_in6_tlast(1'bx),
    .sym6_valid(sym_valid[6]),
    .sym6_sof(sym_sof[6]),
    .sym6_i(sym_i[6]),
    .sym6_q(sym_q[6]),

    // carrier 7
    .enc_out7_tvalid(enc_out_tvalid[7]),
    .enc_out7_tready(1'b1),
    .enc_out7_tdata(enc_out_tdata[7]),
    .enc_out7_tlast(enc_out_tlast[7]),
    .enc_out7_tuser(enc_out_tuser[7]),
    .enc_in7_tvalid(1'b0),
    .enc_in7_tready(enc_in_tready[7]),
    .enc_in7_tdata(64'bx),
    .enc_in7_tlast(1'bx),
    .sym7_valid(sym_valid[7]),
    .sym7_sof(sym_sof[7]),
    .sym7_i(sym_i[7]),
    .sym7_q(sym_q[7]),

    // pass-through and scan
    .rx_in_valid(1'b0),
    .rx_in_last(1'bx),
    .rx_in_data(512'bx),
    .rx_out_valid(rx_out_valid),
    .rx_out_last(rx_out_last),
    .rx_out_data(rx_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(10'bx),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;
  always #0.625 rx_clk = ~rx_clk;

  // Start the slave with a request held outside WAIT and its reset
  // synchronizer high, as a random power-up can leave it. The divider and
  // the core reset pipeline start low, so that axil_aclk has no edge before
  // the core reset.
  task automatic force_start(int index);
    case (index)
      0: begin
        dut.u_axil.state = dut.u_axil.IDLE;
        dut.u_axil.request_index = FRAME_LEN_0[11:2];
        dut.u_axil.request_wdata = 32'h0012_3456;
      end
      1: begin
        dut.u_axil.state = dut.u_axil.WRITE_RESPONSE;
        dut.u_axil.request_index = PAD_TIMEOUT_2[11:2];
        dut.u_axil.request_wdata = 32'h0000_00AC;
      end
      default: begin
        dut.u_axil.state = dut.u_axil.READ_RESPONSE;
        dut.u_axil.request_index = PAD_TIMEOUT_0[11:2];
        dut.u_axil.request_wdata = 32'h0000_0067;
      end
    endcase
    dut.u_axil.request = 1'b1;
    dut.u_axil.request_write = 1'b1;
    dut.u_axil.request_wstrb = 4'hF;
    dut.u_axil.u_sync.stage1 = 1'b1;
    dut.u_axil.u_sync.stage2 = 1'b1;
    dut.u_clkdiv.divided = 1'b0;
    dut.u_rst_pipe.u_sync.stage1 = 1'b0;
    dut.u_rst_pipe.u_sync.stage2 = 1'b0;
    dut.u_rst_pipe.stage1 = 1'b0;
    dut.u_rst_pipe.stage2 = 1'b0;
    dut.u_rst_pipe.stage3 = 1'b0;
  endtask

  // Read one register: address after a falling edge, response before a rising one
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    int waited = 0;
    @(negedge axil_aclk);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    forever begin
      @(posedge axil_aclk);
      if (arvalid && axil_arready === 1'b1) begin
        #0.1 arvalid = 1'b0;
      end else if (!arvalid && axil_rvalid === 1'b1) begin
        value = axil_rdata;
        #0.1 rready = 1'b0;
        return;
      end
      waited++;
      if (waited > 100) begin
        $display("axil_powerup: read of %03h got no response", address);
        failures++;
        value = 'x;
        return;
      end
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      $display("axil_powerup: %s reads %08h, expected its reset value %08h", name, value, expected);
      failures++;
    end else begin
      $display("axil_powerup: %s reads %08h", name, value);
    end
  endtask

  // Power up as the interface specification gives it: rst_n low for 8 cycles,
  // axil_aresetn low until 4 axil_aclk cycles after axil_aclk restarts
  initial begin
    if (!$value$plusargs("start=%d", start_state)) begin
      start_state = 0;
    end
    force_start(start_state);
    $display("axil_powerup: start state %0d, request held in state %0d", start_state, dut.u_axil.state);
    repeat (8) @(posedge clk);
    #0.3 rst_n = 1'b1;
    rx_rst_n = 1'b1;
    wait (axil_aclk === 1'b1);
    repeat (4) @(posedge axil_aclk);
    #0.7 axil_aresetn = 1'b1;
    repeat (8) @(posedge axil_aclk);

    // check the registers that the held request would have written
    expect_register(FRAME_LEN_0, 32'h0, "FRAME_LEN[0]");
    expect_register(PAD_TIMEOUT_0, PAD_TIMEOUT_RESET, "PAD_TIMEOUT[0]");
    expect_register(PAD_TIMEOUT_2, PAD_TIMEOUT_RESET, "PAD_TIMEOUT[2]");
    if (failures == 0) begin
      $display("POWERUP PASS");
    end else begin
      $display("POWERUP FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #3000;
    $display("axil_powerup: time-out");
    $display("POWERUP FAIL");
    $finish;
  end

endmodule
