// Carrier partition

module dlfb_carrier
  import dlfb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      frame_start,

  // packet beats
  input  logic                      pkt_valid,
  input  logic [PKT_BITS-1:0]       pkt_data,
  input  logic                      pkt_last,
  input  logic [PKT_USER_BITS-1:0]  pkt_user,
  output logic                      pkt_credit,

  // region descriptors
  input  logic                      rgn_valid,
  input  logic [RGN_BITS-1:0]       rgn_data,
  output logic                      rgn_credit,

  // register access
  input  logic                      cfg_req,
  input  logic                      cfg_we,
  input  logic [CFG_ADDR_BITS-1:0]  cfg_addr,
  input  logic [CFG_WDATA_BITS-1:0] cfg_wdata,
  input  logic [3:0]                cfg_wstrb,
  output logic                      cfg_ack,
  output logic [AXIL_DATA_BITS-1:0] cfg_rdata,

  // scan, stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CARRIER_CHAINS-1:0] scan_in,
  input  logic                      scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CARRIER_CHAINS-1:0] scan_out,
  input  logic                      test_mode,

  // payload to the encoder
  output logic                      enc_out_tvalid,
  input  logic                      enc_out_tready,
  output logic [ENC_BITS-1:0]       enc_out_tdata,
  output logic                      enc_out_tlast,
  output logic [ENC_USER_BITS-1:0]  enc_out_tuser,

  // coded bits from the encoder
  input  logic                      enc_in_tvalid,
  output logic                      enc_in_tready,
  input  logic [ENC_BITS-1:0]       enc_in_tdata,
  input  logic                      enc_in_tlast,

  // symbols
  output logic [LANES-1:0]          sym_valid,
  output logic                      sym_sof,
  output logic [SYM_BITS*LANES-1:0] sym_i,
  output logic [SYM_BITS*LANES-1:0] sym_q
);

  // reset, port flops
  logic                      rst_pin_n;
  logic                      unit_rst_n;
  logic                      frame_start_q;
  logic                      pkt_valid_q;
  logic [PKT_BITS-1:0]       pkt_data_q;
  logic                      pkt_last_q;
  logic [PKT_USER_BITS-1:0]  pkt_user_q;
  logic                      rgn_valid_q;
  logic [RGN_BITS-1:0]       rgn_data_q;
  logic                      cfg_req_q;
  logic                      cfg_we_q;
  logic [CFG_ADDR_BITS-1:0]  cfg_addr_q;
  logic [CFG_WDATA_BITS-1:0] cfg_wdata_q;
  logic [3:0]                cfg_wstrb_q;

  // packet side
  logic                      beat_valid;
  logic [PKT_BITS-1:0]       beat_data;
  logic                      beat_last;
  logic [PKT_USER_BITS-1:0]  beat_user;
  logic                      beat_pop;
  logic                      next_valid;
  logic [PKT_USER_BITS-1:0]  next_user;
  logic                      head_valid;
  logic [RGN_BITS-1:0]       head;
  logic [24:0]               head_bytes;
  logic                      head_pop;
  logic [2:0]                regions_queued;
  logic                      meta_ready;
  logic                      meta_push;
  logic [16:0]               meta_data;
  logic                      cw_valid;
  logic                      cw_ready;
  logic [ENC_BITS-1:0]       cw_data;
  logic                      cw_last;
  logic [ENC_USER_BITS-1:0]  cw_user;

  // encoder output stage
  logic                      out_load;
  logic                      skid_valid;
  logic [ENC_BITS-1:0]       skid_data;
  logic                      skid_last;
  logic [ENC_USER_BITS-1:0]  skid_user;
  logic                      cw_take;

  // encoder input stage
  logic [1:0]                in_entry_valid;
  logic [ENC_BITS-1:0]       in_entry_data [2];
  logic                      in_entry_last [2];
  logic                      in_write;
  logic                      in_read;
  logic                      in_push;
  logic                      in_pop;
  logic [1:0]                in_count_next;
  logic                      in_valid;
  logic                      in_ready;
  logic [ENC_BITS-1:0]       in_data;
  logic                      in_last;

  // interleaver and symbols
  logic                      half_release;
  logic                      wr_en;
  logic [2:0]                wr_bank;
  logic [SRAM_ADDR_BITS-1:0] wr_addr;
  logic [SRAM_BITS-1:0]      wr_data;
  logic                      blk_done;
  logic [16:0]               blk_meta;
  logic                      rd_en;
  logic [2:0]                rd_bank;
  logic [SRAM_ADDR_BITS-1:0] rd_addr;
  logic [SRAM_BITS-1:0]      rd_data;
  logic                      frame_active;
  logic                      frame_started;
  logic                      frame_missed;
  logic [LANES-1:0]                  lane_valid;
  logic                              lane_sof;
  logic [LANES-1:0][MAX_COLUMNS-1:0] lane_bits;
  logic [LANES-1:0][2:0]             lane_mod;
  logic [LANES-1:0][SCALE_BITS-1:0]  lane_scale;
  logic [LANES-1:0]                  map_valid;
  logic                              map_sof;
  logic [LANES-1:0][SYM_BITS-1:0]    map_i;
  logic [LANES-1:0][SYM_BITS-1:0]    map_q;

  // registers
  logic [7:0]                pad_timeout;
  logic                      cw_sent;
  logic                      discarded;
  logic                      dropped_long;
  logic                      padded;
  logic                      regs_ack;
  logic [AXIL_DATA_BITS-1:0] regs_rdata;

  // register the reset pin, then give every unit one more stage
  always_ff @(posedge clk) begin
    rst_pin_n <= rst_n;
    unit_rst_n <= rst_pin_n;
  end

  // input port flops
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      frame_start_q <= 1'b0;
      pkt_valid_q <= 1'b0;
      rgn_valid_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      frame_start_q <= frame_start;
      pkt_valid_q <= pkt_valid;
      rgn_valid_q <= rgn_valid;
      cfg_req_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    pkt_data_q <= pkt_data;
    pkt_last_q <= pkt_last;
    pkt_user_q <= pkt_user;
    rgn_data_q <= rgn_data;
    cfg_we_q <= cfg_we;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    cfg_wstrb_q <= cfg_wstrb;
  end

  // output port flops
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      pkt_credit <= 1'b0;
      rgn_credit <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      pkt_credit <= beat_pop;
      rgn_credit <= head_pop;
      cfg_ack <= regs_ack;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= regs_rdata;
  end

  assign scan_out = '0;

  // Encoder output stage. The output flops load whenever they are empty or
  // taken, and a skid register keeps a word sent while tready was falling,
  // so the packer sees only the registered skid state.
  assign out_load = !enc_out_tvalid || enc_out_tready;
  assign cw_ready = !skid_valid;
  assign cw_take = cw_valid && cw_ready;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      enc_out_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      enc_out_tvalid <= skid_valid || cw_take;
      skid_valid <= 1'b0;
    end else if (cw_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      enc_out_tdata <= skid_valid ? skid_data : cw_data;
      enc_out_tlast <= skid_valid ? skid_last : cw_last;
      enc_out_tuser <= skid_valid ? skid_user : cw_user;
    end
  end

  // Load the skid register with every word taken. It is marked valid only
  // when the output flops did not load, which keeps tready off its enable.
  always_ff @(posedge clk) begin
    if (cw_take) begin
      skid_data <= cw_data;
      skid_last <= cw_last;
      skid_user <= cw_user;
    end
  end

  // Encoder input stage. The pins load the two entries directly, and tready
  // is raised only while a word arriving next cycle is sure of an entry.
  assign in_push = enc_in_tvalid && enc_in_tready;
  assign in_valid = in_entry_valid[in_read];
  assign in_data = in_entry_data[in_read];
  assign in_last = in_entry_last[in_read];
  assign in_pop = in_valid && in_ready;
  assign in_count_next = 2'(in_entry_valid[0]) + 2'(in_entry_valid[1]) + 2'(in_push) - 2'(in_pop);

  always_ff @(posedge clk) begin
    if (in_push) begin
      in_entry_data[in_write] <= enc_in_tdata;
      in_entry_last[in_write] <= enc_in_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      in_entry_valid <= 2'b00;
      in_write <= 1'b0;
      in_read <= 1'b0;
      enc_in_tready <= 1'b0;
    end else begin
      if (in_push) begin
        in_write <= !in_write;
      end
      if (in_pop) begin
        in_read <= !in_read;
      end
      for (int e = 0; e < 2; e++) begin
        if (in_push && (in_write == 1'(e))) begin
          in_entry_valid[e] <= 1'b1;
        end else if (in_pop && (in_read == 1'(e))) begin
          in_entry_valid[e] <= 1'b0;
        end
      end
      enc_in_tready <= (in_count_next < 2'd2);
    end
  end

  // units
  dlfb_ingress u_ingress (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .test_mode (test_mode),
    .pkt_valid (pkt_valid_q),
    .pkt_data  (pkt_data_q),
    .pkt_last  (pkt_last_q),
    .pkt_user  (pkt_user_q),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_last (beat_last),
    .beat_user (beat_user),
    .beat_pop  (beat_pop),
    .next_valid(next_valid),
    .next_user (next_user)
  );

  dlfb_regions u_regions (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .rgn_valid (rgn_valid_q),
    .rgn_data  (rgn_data_q),
    .head_valid(head_valid),
    .head      (head),
    .head_bytes(head_bytes),
    .head_pop  (head_pop),
    .queued    (regions_queued)
  );

  dlfb_packer u_packer (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_user   (beat_user),
    .beat_pop    (beat_pop),
    .next_valid  (next_valid),
    .next_user   (next_user),
    .head_valid  (head_valid),
    .head        (head),
    .head_bytes  (head_bytes),
    .head_pop    (head_pop),
    .meta_ready  (meta_ready),
    .meta_push   (meta_push),
    .meta_data   (meta_data),
    .cw_valid    (cw_valid),
    .cw_ready    (cw_ready),
    .cw_data     (cw_data),
    .cw_last     (cw_last),
    .cw_user     (cw_user),
    .pad_timeout (pad_timeout),
    .cw_sent     (cw_sent),
    .discarded   (discarded),
    .dropped_long(dropped_long),
    .padded      (padded)
  );

  dlfb_ilv_wr u_ilv_wr (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .meta_push   (meta_push),
    .meta_data   (meta_data),
    .meta_ready  (meta_ready),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_last     (in_last),
    .half_release(half_release),
    .wr_en       (wr_en),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .blk_done    (blk_done),
    .blk_meta    (blk_meta)
  );

  dlfb_ilv_mem u_ilv_mem (
    .clk      (clk),
    .rst_n    (unit_rst_n),
    .test_mode(test_mode),
    .wr_en    (wr_en),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (rd_en),
    .rd_bank  (rd_bank),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data)
  );

  dlfb_ilv_rd u_ilv_rd (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .test_mode    (test_mode),
    .blk_done     (blk_done),
    .blk_meta     (blk_meta),
    .half_release (half_release),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .frame_start_q(frame_start_q),
    .frame_active (frame_active),
    .frame_started(frame_started),
    .frame_missed (frame_missed),
    .lane_valid   (lane_valid),
    .lane_sof     (lane_sof),
    .lane_bits    (lane_bits),
    .lane_mod     (lane_mod),
    .lane_scale   (lane_scale)
  );

  dlfb_mapper u_mapper (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .lane_valid(lane_valid),
    .lane_sof  (lane_sof),
    .lane_bits (lane_bits),
    .lane_mod  (lane_mod),
    .lane_scale(lane_scale),
    .map_valid (map_valid),
    .map_sof   (map_sof),
    .map_i     (map_i),
    .map_q     (map_q)
  );

  dlfb_symbols u_symbols (
    .clk      (clk),
    .rst_n    (unit_rst_n),
    .map_valid(map_valid),
    .map_sof  (map_sof),
    .map_i    (map_i),
    .map_q    (map_q),
    .sym_valid(sym_valid),
    .sym_sof  (sym_sof),
    .sym_i    (sym_i),
    .sym_q    (sym_q)
  );

  dlfb_regs u_regs (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .cfg_req       (cfg_req_q),
    .cfg_we        (cfg_we_q),
    .cfg_addr      (cfg_addr_q),
    .cfg_wdata     (cfg_wdata_q),
    .cfg_wstrb     (cfg_wstrb_q),
    .cfg_ack       (regs_ack),
    .cfg_rdata     (regs_rdata),
    .pad_timeout   (pad_timeout),
    .cw_sent       (cw_sent),
    .frame_started (frame_started),
    .discarded     (discarded),
    .dropped_long  (dropped_long),
    .padded        (padded),
    .frame_missed  (frame_missed),
    .frame_active  (frame_active),
    .regions_queued(regions_queued)
  );

endmodule
