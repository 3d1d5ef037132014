// Focsani-DLFB top level

module dlfb_top
  import dlfb_pkg::*;
(
  // clocks and resets
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          axil_aclk,
  input  logic                          axil_aresetn,
  input  logic                          rx_clk,
  input  logic                          rx_rst_n,

  // frame strobe
  input  logic                          frame_strobe,

  // packets
  input  logic                          pkt_tvalid,
  output logic                          pkt_tready,
  input  logic [PKT_BITS-1:0]           pkt_tdata,
  input  logic [PKT_BYTES-1:0]          pkt_tkeep,
  input  logic                          pkt_tlast,
  input  logic [DEST_BITS-1:0]          pkt_tdest,
  input  logic [PKT_USER_BITS-1:0]      pkt_tuser,
  output logic [CARRIERS-1:0]           pkt_credit,

  // grants
  input  logic                          grant_tvalid,
  output logic                          grant_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [GRANT_BITS-1:0]         grant_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CARRIERS-1:0]           grant_credit,

  // AXI4-Lite
  input  logic [AXIL_ADDR_BITS-1:0]     axil_awaddr,
  input  logic                          axil_awvalid,
  output logic                          axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                    axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [AXIL_DATA_BITS-1:0]     axil_wdata,
  input  logic [AXIL_DATA_BITS/8-1:0]   axil_wstrb,
  input  logic                          axil_wvalid,
  output logic                          axil_wready,
  output logic [1:0]                    axil_bresp,
  output logic                          axil_bvalid,
  input  logic                          axil_bready,
  input  logic [AXIL_ADDR_BITS-1:0]     axil_araddr,
  input  logic                          axil_arvalid,
  output logic                          axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                    axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [AXIL_DATA_BITS-1:0]     axil_rdata,
  output logic [1:0]                    axil_rresp,
  output logic                          axil_rvalid,
  input  logic                          axil_rready,

  // carrier 0
  output logic                          enc_out0_tvalid,
  input  logic                          enc_out0_tready,
  output logic [ENC_BITS-1:0]           enc_out0_tdata,
  output logic                          enc_out0_tlast,
  output logic [ENC_USER_BITS-1:0]      enc_out0_tuser,
  input  logic                          enc_in0_tvalid,
  output logic                          enc_in0_tready,
  input  logic [ENC_BITS-1:0]           enc_in0_tdata,
  input  logic                          enc_in0_tlast,
  output logic [LANES-1:0]              sym0_valid,
  output logic                          sym0_sof,
  output logic [SYM_BITS*LANES-1:0]     sym0_i,
  output logic [SYM_BITS*LANES-1:0]     sym0_q,

  // carrier 1
  output logic                          enc_out1_tvalid,
  input  logic                          enc_out1_tready,
  output logic [ENC_BITS-1:0]           enc_out1_tdata,
  output logic                          enc_out1_tlast,
  output logic [ENC_USER_BITS-1:0]      enc_out1_tuser,
  input  logic                          enc_in1_tvalid,
  output logic                          enc_in1_tready,
  input  logic [ENC_BITS-1:0]           enc_in1_tdata,
  input  logic                          enc_in1_tlast,
  output logic [LANES-1:0]              sym1_valid,
  output logic                          sym1_sof,
  output logic [SYM_BITS*LANES-1:0]     sym1_i,
  output logic [SYM_BITS*LANES-1:0]     sym1_q,

  // carrier 2
  output logic                          enc_out2_tvalid,
  input  logic                          enc_out2_tready,
  output logic [ENC_BITS-1:0]           enc_out2_tdata,
  output logic                          enc_out2_tlast,
  output logic [ENC_USER_BITS-1:0]      enc_out2_tuser,
  input  logic                          enc_in2_tvalid,
  output logic                          enc_in2_tready,
  input  logic [ENC_BITS-1:0]           enc_in2_tdata,
  input  logic                          enc_in2_tlast,
  output logic [LANES-1:0]              sym2_valid,
  output logic                          sym2_sof,
  output logic [SYM_BITS*LANES-1:0]     sym2_i,
  output logic [SYM_BITS*LANES-1:0]     sym2_q,

  // carrier 3
  output logic                          enc_out3_tvalid,
  input  logic                          enc_out3_tready,
  output logic [ENC_BITS-1:0]           enc_out3_tdata,
  output logic                          enc_out3_tlast,
  output logic [ENC_USER_BITS-1:0]      enc_out3_tuser,
  input  logic                          enc_in3_tvalid,
  output logic                          enc_in3_tready,
  input  logic [ENC_BITS-1:0]           enc_in3_tdata,
  input  logic                          enc_in3_tlast,
  output logic [LANES-1:0]              sym3_valid,
  output logic                          sym3_sof,
  output logic [SYM_BITS*LANES-1:0]     sym3_i,
  output logic [SYM_BITS*LANES-1:0]     sym3_q,

  // carrier 4
  output logic                          enc_out4_tvalid,
  input  logic                          enc_out4_tready,
  output logic [ENC_BITS-1:0]           enc_out4_tdata,
  output logic                          enc_out4_tlast,
  output logic [ENC_USER_BITS-1:0]      enc_out4_tuser,
  input  logic                          enc_in4_tvalid,
  output logic                          enc_in4_tready,
  input  logic [ENC_BITS-1:0]           enc_in4_tdata,
  input  logic                          enc_in4_tlast,
  output logic [LANES-1:0]              sym4_valid,
  output logic                          sym4_sof,
  output logic [SYM_BITS*LANES-1:0]     sym4_i,
  output logic [SYM_BITS*LANES-1:0]     sym4_q,

  // carrier 5
  output logic                          enc_out5_tvalid,
  input  logic                          enc_out5_tready,
  output logic [ENC_BITS-1:0]           enc_out5_tdata,
  output logic                          enc_out5_tlast,
  output logic [ENC_USER_BITS-1:0]      enc_out5_tuser,
  input  logic                          enc_in5_tvalid,
  output logic                          enc_in5_tready,
  input  logic [ENC_BITS-1:0]           enc_in5_tdata,
  input  logic                          enc_in5_tlast,
  output logic [LANES-1:0]              sym5_valid,
  output logic                          sym5_sof,
  output logic [SYM_BITS*LANES-1:0]     sym5_i,
  output logic [SYM_BITS*LANES-1:0]     sym5_q,

  // carrier 6
  output logic                          enc_out6_tvalid,
  input  logic                          enc_out6_tready,
  output logic [ENC_BITS-1:0]           enc_out6_tdata,
  output logic                          enc_out6_tlast,
  output logic [ENC_USER_BITS-1:0]      enc_out6_tuser,
  input  logic                          enc_in6_tvalid,
  output logic                          enc_in6_tready,
  input  logic [ENC_BITS-1:0]           enc_in6_tdata,
  input  logic                          enc_in6_tlast,
  output logic [LANES-1:0]              sym6_valid,
  output logic                          sym6_sof,
  output logic [SYM_BITS*LANES-1:0]     sym6_i,
  output logic [SYM_BITS*LANES-1:0]     sym6_q,

  // carrier 7
  output logic                          enc_out7_tvalid,
  input  logic                          enc_out7_tready,
  output logic [ENC_BITS-1:0]           enc_out7_tdata,
  output logic                          enc_out7_tlast,
  output logic [ENC_USER_BITS-1:0]      enc_out7_tuser,
  input  logic                          enc_in7_tvalid,
  output logic                          enc_in7_tready,
  input  logic [ENC_BITS-1:0]           enc_in7_tdata,
  input  logic                          enc_in7_tlast,
  output logic [LANES-1:0]              sym7_valid,
  output logic                          sym7_sof,
  output logic [SYM_BITS*LANES-1:0]     sym7_i,
  output logic [SYM_BITS*LANES-1:0]     sym7_q,

  // pass-through
  input  logic                          rx_in_valid,
  input  logic                          rx_in_last,
  input  logic [PKT_BITS-1:0]           rx_in_data,
  output logic                          rx_out_valid,
  output logic                          rx_out_last,
  output logic [PKT_BITS-1:0]           rx_out_data,

  // scan
  input  logic                          scan_en,
  input  logic                          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]         scan_out
);

  logic                                      unit_rst_n;
  logic                                      unit_rst_n_next;
  logic [CARRIERS-1:0]                       carrier_rst_n;
  logic                                      axil_clk;
  logic [CARRIERS-1:0]                       frame_start;

  logic [CARRIERS-1:0]                       link_pkt_valid;
  logic [PKT_BITS-1:0]                       link_pkt_data;
  logic                                      link_pkt_last;
  logic [PKT_USER_BITS-1:0]                  link_pkt_user;
  logic [CARRIERS-1:0]                       link_pkt_credit;
  logic [CARRIERS-1:0]                       link_rgn_valid;
  logic [RGN_BITS-1:0]                       link_rgn_data;
  logic [CARRIERS-1:0]                       link_rgn_credit;
  logic [CARRIERS-1:0]                       link_cfg_req;
  logic                                      link_cfg_we;
  logic [CFG_ADDR_BITS-1:0]                  link_cfg_addr;
  logic [CFG_WDATA_BITS-1:0]                 link_cfg_wdata;
  logic [AXIL_DATA_BITS/8-1:0]               link_cfg_wstrb;
  logic [CARRIERS-1:0]                       link_cfg_ack;
  logic [CARRIERS-1:0][AXIL_DATA_BITS-1:0]   link_cfg_rdata;
  logic [CARRIERS:0][CARRIER_CHAINS-1:0]     chain;

  logic [CARRIERS-1:0][FRAME_LEN_BITS-1:0]   frame_len;
  logic                                      clear_malformed;
  logic [CARRIERS-1:0]                       clear_no_credit;
  logic [CARRIERS-1:0]                       clear_rejected;
  logic                                      clear_reject_info;
  logic [15:0]                               malformed_count;
  logic [CARRIERS-1:0][15:0]                 no_credit_count;
  logic [CARRIERS-1:0][15:0]                 rejected_count;
  logic [AXIL_DATA_BITS-1:0]                 reject_info;
  logic [CARRIERS-1:0][FRAME_LEN_BITS-1:0]   boundary;

  // core reset
  dlfb_rst_pipe u_rst_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .unit_rst_n     (unit_rst_n),
    .unit_rst_n_next(unit_rst_n_next),
    .carrier_rst_n  (carrier_rst_n)
  );

  // AXI4-Lite clock
  dlfb_clkdiv u_clkdiv (
    .clk      (clk),
    .rst_n    (unit_rst_n),
    .test_mode(test_mode),
    .axil_clk (axil_clk)
  );

  assign axil_aclk = axil_clk;

  // frame strobe
  dlfb_strobe u_strobe (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .frame_strobe(frame_strobe),
    .frame_start (frame_start)
  );

  // packets
  dlfb_pkt_in u_pkt_in (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .rst_n_next     (unit_rst_n_next),
    .test_mode      (test_mode),
    .pkt_tvalid     (pkt_tvalid),
    .pkt_tready     (pkt_tready),
    .pkt_tdata      (pkt_tdata),
    .pkt_tkeep      (pkt_tkeep),
    .pkt_tlast      (pkt_tlast),
    .pkt_tdest      (pkt_tdest),
    .pkt_tuser      (pkt_tuser),
    .pkt_credit     (pkt_credit),
    .carrier_valid  (link_pkt_valid),
    .carrier_data   (link_pkt_data),
    .carrier_last   (link_pkt_last),
    .carrier_user   (link_pkt_user),
    .carrier_credit (link_pkt_credit),
    .clear_malformed(clear_malformed),
    .clear_no_credit(clear_no_credit),
    .malformed_count(malformed_count),
    .no_credit_count(no_credit_count)
  );

  // Grants. Bits above the descriptor are reserved and ignored.
  dlfb_grant u_grant (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .rst_n_next       (unit_rst_n_next),
    .grant_tvalid     (grant_tvalid),
    .grant_tready     (grant_tready),
    .grant_tdata      (grant_tdata[DEST_BITS+RGN_BITS-1:0]),
    .grant_credit     (grant_credit),
    .frame_len        (frame_len),
    .rgn_valid        (link_rgn_valid),
    .rgn_data         (link_rgn_data),
    .rgn_credit       (link_rgn_credit),
    .clear_rejected   (clear_rejected),
    .clear_reject_info(clear_reject_info),
    .rejected_count   (rejected_count),
    .reject_info      (reject_info),
    .boundary         (boundary)
  );

  // registers
  dlfb_axil u_axil (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .test_mode        (test_mode),
    .axil_clk         (axil_clk),
    .axil_aresetn     (axil_aresetn),
    .axil_awaddr      (axil_awaddr),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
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
    .cfg_req          (link_cfg_req),
    .cfg_we           (link_cfg_we),
    .cfg_addr         (link_cfg_addr),
    .cfg_wdata        (link_cfg_wdata),
    .cfg_wstrb        (link_cfg_wstrb),
    .cfg_ack          (link_cfg_ack),
    .cfg_rdata        (link_cfg_rdata)
  );

  // receive path
  dlfb_passthru u_passthru (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .test_mode   (test_mode),
    .rx_in_valid (rx_in_valid),
    .rx_in_last  (rx_in_last),
    .rx_in_data  (rx_in_data),
    .rx_out_valid(rx_out_valid),
    .rx_out_last (rx_out_last),
    .rx_out_data (rx_out_data)
  );

  // Chain the partitions' scan ports in carrier order. Chains 8 and 9 and
  // the top's own flops are stitched in the flow.
  assign chain[0] = scan_in[CARRIER_CHAINS-1:0];
  assign scan_out[CARRIER_CHAINS-1:0] = chain[CARRIERS];
  assign scan_out[TOP_CHAINS-1:CARRIER_CHAINS] = '0;

  // carrier partition 0
  dlfb_carrier u_carrier0 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[0]),
    .frame_start   (frame_start[0]),
    .pkt_valid     (link_pkt_valid[0]),
    .pkt_data      (link_pkt_data),
    .pkt_last      (link_pkt_last),
    .pkt_user      (link_pkt_user),
    .pkt_credit    (link_pkt_credit[0]),
    .rgn_valid     (link_rgn_valid[0]),
    .rgn_data      (link_rgn_data),
    .rgn_credit    (link_rgn_credit[0]),
    .cfg_req       (link_cfg_req[0]),
    .cfg_we        (link_cfg_we),
    .cfg_addr      (link_cfg_addr),
    .cfg_wdata     (link_cfg_wdata),
    .cfg_wstrb     (link_cfg_wstrb),
    .cfg_ack       (link_cfg_ack[0]),
    .cfg_rdata     (link_cfg_rdata[0]),
    .scan_in       (chain[0]),
    .scan_out      (chain[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .enc_out_tvalid(enc_out0_tvalid),
    .enc_out_tready(enc_out0_tready),
    .enc_out_tdata (enc_out0_tdata),
    .enc_out_tlast (enc_out0_tlast),
    .enc_out_tuser (enc_out0_tuser),
    .enc_in_tvalid (enc_in0_tvalid),
    .enc_in_tready (enc_in0_tready),
    .enc_in_tdata  (enc_in0_tdata),
    .enc_in_tlast  (enc_in0_tlast),
    .sym_valid     (sym0_valid),
    .sym_sof       (sym0_sof),
    .sym_i         (sym0_i),
    .sym_q         (sym0_q)
  );

  // carrier partition 1
  dlfb_carrier u_carrier1 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[1]),
    .frame_start   (frame_start[1]),
    .pkt_valid     (link_pkt_valid[1]),
    .pkt_data      (link_pkt_data),
    .pkt_last      (link_pkt_last),
    .pkt_user      (link_pkt_user),
    .pkt_credit    (link_pkt_credit[1]),
    .rgn_valid     (link_rgn_valid[1]),
    .rgn_data      (link_rgn_data),
    .rgn_credit    (link_rgn_credit[1]),
    .cfg_req       (link_cfg_req[1]),
    .cfg_we        (link_cfg_we),
    .cfg_addr      (link_cfg_addr),
    .cfg_wdata     (link_cfg_wdata),
    .cfg_wstrb     (link_cfg_wstrb),
    .cfg_ack       (link_cfg_ack[1]),
    .cfg_rdata     (link_cfg_rdata[1]),
    .scan_in       (chain[1]),
    .scan_out      (chain[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .enc_out_tvalid(enc_out1_tvalid),
    .enc_out_tready(enc_out1_tready),
    .enc_out_tdata (enc_out1_tdata),
    .enc_out_tlast (enc_out1_tlast),
    .enc_out_tuser (enc_out1_tuser),
    .enc_in_tvalid (enc_in1_tvalid),
    .enc_in_tready (enc_in1_tready),
    .enc_in_tdata  (enc_in1_tdata),
    .enc_in_tlast  (enc_in1_tlast),
    .sym_valid     (sym1_valid),
    .sym_sof       (sym1_sof),
    .sym_i         (sym1_i),
    .sym_q         (sym1_q)
  );

  // carrier partition 2
  dlfb_carrier u_carrier2 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[2]),
    .frame_start   (frame_start[2]),
    .pkt_valid     (link_pkt_valid[2]),
    .pkt_data      (link_pkt_data),
    .pkt_last      (link_pkt_last),
    .pkt_user      (link_pkt_user),
    .pkt_credit    (link_pkt_credit[2]),
    .rgn_valid     (link_rgn_valid[2]),
    .rgn_data      (link_rgn_data),
    .rgn_credit    (link_rgn_credit[2]),
    .cfg_req       (link_cfg_req[2]),
    .cfg_we        (link_cfg_we),
    .cfg_addr      (link_cfg_addr),
    .cfg_wdata     (link_cfg_wdata),
    .cfg_wstrb     (link_cfg_wstrb),
    .cfg_ack       (link_cfg_ack[2]),
    .cfg_rdata     (link_cfg_rdata[2]),
    .scan_in       (chain[2]),
    .scan_out      (chain[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .enc_out_tvalid(enc_out2_tvalid),
    .enc_out_tready(enc_out2_tready),
    .enc_out_tdata (enc_out2_tdata),
    .enc_out_tlast (enc_out2_tlast),
    .enc_out_tuser (enc_out2_tuser),
    .enc_in_tvalid (enc_in2_tvalid),
    .enc_in_tready (enc_in2_tready),
    .enc_in_tdata  (enc_in2_tdata),
    .enc_in_tlast  (enc_in2_tlast),
    .sym_valid     (sym2_valid),
    .sym_sof       (sym2_sof),
    .sym_i         (sym2_i),
    .sym_q         (sym2_q)
  );

  // carrier partition 3
  dlfb_carrier u_carrier3 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[3]),
    .frame_start   (frame_start[3]),
    .pkt_valid     (link_pkt_valid[3]),
    .pkt_data      (link_pkt_data),
    .pkt_last      (link_pkt_last),
    .pkt_user      (link_pkt_user),
    .pkt_credit    (link_pkt_credit[3]),
    .rgn_valid     (link_rgn_valid[3]),
    .rgn_data      (link_rgn_data),
    .rgn_credit    (link_rgn_credit[3]),
    .cfg_req       (link_cfg_req[3]),
    .cfg_we        (link_cfg_we),
    .cfg_addr      (link_cfg_addr),
    .cfg_wdata     (link_cfg_wdata),
    .cfg_wstrb     (link_cfg_wstrb),
    .cfg_ack       (link_cfg_ack[3]),
    .cfg_rdata     (link_cfg_rdata[3]),
    .scan_in       (chain[3]),
    .scan_out      (chain[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .enc_out_tvalid(enc_out3_tvalid),
    .enc_out_tready(enc_out3_tready),
    .enc_out_tdata (enc_out3_tdata),
    .enc_out_tlast (enc_out3_tlast),
    .enc_out_tuser (enc_out3_tuser),
    .enc_in_tvalid (enc_in3_tvalid),
    .enc_in_tready (enc_in3_tready),
    .enc_in_tdata  (enc_in3_tdata),
    .enc_in_tlast  (enc_in3_tlast),
    .sym_valid     (sym3_valid),
    .sym_sof       (sym3_sof),
    .sym_i         (sym3_i),
    .sym_q         (sym3_q)
  );

  // carrier partition 4
  dlfb_carrier u_carrier4 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[4]),
    .frame_start   (frame_start[4]),
    .pkt_valid     (link_pkt_valid[4]),
    .pkt_data      (link_pkt_data),
    .pkt_last      (link_pkt_last),
    .pkt_user      (link_pkt_user),
    .pkt_credit    (link_pkt_credit[4]),
    .rgn_valid     (link_rgn_valid[4]),
    .rgn_data      (link_rgn_data),
    .rgn_credit    (link_rgn_credit[4]),
    .cfg_req       (link_cfg_req[4]),
    .cfg_we        (link_cfg_we),
    .cfg_addr      (link_cfg_addr),
    .cfg_wdata     (link_cfg_wdata),
    .cfg_wstrb     (link_cfg_wstrb),
    .cfg_ack       (link_cfg_ack[4]),
    .cfg_rdata     (link_cfg_rdata[4]),
    .scan_in       (chain[4]),
    .scan_out      (chain[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .enc_out_tvalid(enc_out4_tvalid),
    .enc_out_tready(enc_out4_tready),
    .enc_out_tdata (enc_out4_tdata),
    .enc_out_tlast (enc_out4_tlast),
    .enc_out_tuser (enc_out4_tuser),
    .enc_in_tvalid (enc_in4_tvalid),
    .enc_in_tready (enc_in4_tready),
    .enc_in_tdata  (enc_in4_tdata),
    .enc_in_tlast  (enc_in4_tlast),
    .sym_valid     (sym4_valid),
    .sym_sof       (sym4_sof),
    .sym_i         (sym4_i),
    .sym_q         (sym4_q)
  );

  // carrier partition 5
  dlfb_carrier u_carrier5 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[5]),
    .frame_start   (frame_start[5]),
    .pkt_valid     (link_pkt_valid[5]),
    .pkt_data      (link_pkt_data),
    .pkt_last      (link_pkt_last),
    .pkt_user      (link_pkt_user),
    .pkt_credit    (link_pkt_credit[5]),
    .rgn_valid     (link_rgn_valid[5]),
    .rgn_data      (link_rgn_data),
    .rgn_credit    (link_rgn_credit[5]),
    .cfg_req       (link_cfg_req[5]),
    .cfg_we        (link_cfg_we),
    .cfg_addr      (link_cfg_addr),
    .cfg_wdata     (link_cfg_wdata),
    .cfg_wstrb     (link_cfg_wstrb),
    .cfg_ack       (link_cfg_ack[5]),
    .cfg_rdata     (link_cfg_rdata[5]),
    .scan_in       (chain[5]),
    .scan_out      (chain[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .enc_out_tvalid(enc_out5_tvalid),
    .enc_out_tready(enc_out5_tready),
    .enc_out_tdata (enc_out5_tdata),
    .enc_out_tlast (enc_out5_tlast),
    .enc_out_tuser (enc_out5_tuser),
    .enc_in_tvalid (enc_in5_tvalid),
    .enc_in_tready (enc_in5_tready),
    .enc_in_tdata  (enc_in5_tdata),
    .enc_in_tlast  (enc_in5_tlast),
    .sym_valid     (sym5_valid),
    .sym_sof       (sym5_sof),
    .sym_i         (sym5_i),
    .sym_q         (sym5_q)
  );

  // carrier partition 6
  dlfb_carrier u_carrier6 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[6]),
    .frame_start   (frame_start[6]),
    .pkt_valid     (link_pkt_valid[6]),
    .pkt_data      (link_pkt_data),
    .pkt_last      (link_pkt_last),
    .pkt_user      (link_pkt_user),
    .pkt_credit    (link_pkt_credit[6]),
    .rgn_valid     (link_rgn_valid[6]),
    .rgn_data      (link_rgn_data),
    .rgn_credit    (link_rgn_credit[6]),
    .cfg_req       (link_cfg_req[6]),
    .cfg_we        (link_cfg_we),
    .cfg_addr      (link_cfg_addr),
    .cfg_wdata     (link_cfg_wdata),
    .cfg_wstrb     (link_cfg_wstrb),
    .cfg_ack       (link_cfg_ack[6]),
    .cfg_rdata     (link_cfg_rdata[6]),
    .scan_in       (chain[6]),
    .scan_out      (chain[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .enc_out_tvalid(enc_out6_tvalid),
    .enc_out_tready(enc_out6_tready),
    .enc_out_tdata (enc_out6_tdata),
    .enc_out_tlast (enc_out6_tlast),
    .enc_out_tuser (enc_out6_tuser),
    .enc_in_tvalid (enc_in6_tvalid),
    .enc_in_tready (enc_in6_tready),
    .enc_in_tdata  (enc_in6_tdata),
    .enc_in_tlast  (enc_in6_tlast),
    .sym_valid     (sym6_valid),
    .sym_sof       (sym6_sof),
    .sym_i         (sym6_i),
    .sym_q         (sym6_q)
  );

  // carrier partition 7
  dlfb_carrier u_carrier7 (
    .clk           (clk),
    .rst_n         (carrier_rst_n[7]),
    .frame_start   (frame_start[7]),
    .pkt_valid     (link_pkt_valid[7]),
    .pkt_data      (link_pkt_data),
    .pkt_last      (link_pkt_last),
    .pkt_user      (link_pkt_user),
    .pkt_credit    (link_pkt_credit[7]),
    .rgn_valid     (link_rgn_valid[7]),
    .rgn_data      (link_rgn_data),
    .rgn_credit    (link_rgn_credit[7]),
    .cfg_req       (link_cfg_req[7]),
    .cfg_we        (link_cfg_we),
    .cfg_addr      (link_cfg_addr),
    .cfg_wdata     (link_cfg_wdata),
    .cfg_wstrb     (link_cfg_wstrb),
    .cfg_ack       (link_cfg_ack[7]),
    .cfg_rdata     (link_cfg_rdata[7]),
    .scan_in       (chain[7]),
    .scan_out      (chain[8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .enc_out_tvalid(enc_out7_tvalid),
    .enc_out_tready(enc_out7_tready),
    .enc_out_tdata (enc_out7_tdata),
    .enc_out_tlast (enc_out7_tlast),
    .enc_out_tuser (enc_out7_tuser),
    .enc_in_tvalid (enc_in7_tvalid),
    .enc_in_tready (enc_in7_tready),
    .enc_in_tdata  (enc_in7_tdata),
    .enc_in_tlast  (enc_in7_tlast),
    .sym_valid     (sym7_valid),
    .sym_sof       (sym7_sof),
    .sym_i         (sym7_i),
    .sym_q         (sym7_q)
  );

endmodule
