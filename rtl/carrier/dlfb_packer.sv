// Codeword packer

module dlfb_packer
  import dlfb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // head beat of the packet buffer
  input  logic                     beat_valid,
  input  logic [PKT_BITS-1:0]      beat_data,
  input  logic                     beat_last,
  input  logic [PKT_USER_BITS-1:0] beat_user,
  output logic                     beat_pop,
  input  logic                     next_valid,
  input  logic [PKT_USER_BITS-1:0] next_user,

  // current region
  input  logic                     head_valid,
  input  logic [RGN_BITS-1:0]      head,
  input  logic [24:0]              head_bytes,
  output logic                     head_pop,

  // interleaver metadata, one entry per codeword
  input  logic                     meta_ready,
  output logic                     meta_push,
  output logic [16:0]              meta_data,

  // codeword stream
  output logic                     cw_valid,
  input  logic                     cw_ready,
  output logic [ENC_BITS-1:0]      cw_data,
  output logic                     cw_last,
  output logic [ENC_USER_BITS-1:0] cw_user,

  // registers
  input  logic [7:0]               pad_timeout,
  output logic                     cw_sent,
  output logic                     discarded,
  output logic                     dropped_long,
  output logic                     padded
);

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_START,
    PACKET_PACK,
    PACKET_SKIP
  } packet_state_t;

  // head region fields
  logic [TAG_BITS-1:0]            region_tag;
  logic                           region_last;
  logic [2:0]                     region_mod;
  logic [3:0]                     region_rate;
  logic                           region_short;
  logic [CODEWORD_COUNT_BITS-1:0] region_codewords;
  logic [SCALE_BITS-1:0]          region_scale;
  logic [12:0]                    layout_bytes;
  logic [2:0]                     layout_fill;
  logic [9:0]                     layout_last_word;
  logic [6:0]                     layout_last_bits;
  logic                           layout_ready;

  // region state
  logic                           region_active;
  logic                           region_load;
  logic                           region_end;
  logic [CODEWORD_COUNT_BITS-1:0] codewords_left;
  logic                           final_codeword;
  logic signed [25:0]             region_room;
  logic [12:0]                    payload_bytes;
  logic [12:0]                    span_bytes;
  logic [2:0]                     fill_bytes;
  logic                           closing;

  // codeword state
  logic                           codeword_fresh;
  logic [12:0]                    space_left;
  logic [12:0]                    space_after;
  logic                           space_one;
  logic [12:0]                    span_left;
  logic                           pad_codeword;

  // packet evaluation
  packet_state_t                  packet_state;
  logic                           evaluate_head;
  logic                           evaluate_next;
  logic                           evaluate;
  logic [PKT_USER_BITS-1:0]       eval_user;
  logic [LEN_BITS-1:0]            eval_length;
  logic [TAG_BITS-1:0]            eval_delta;
  logic                           eval_fits_header;
  logic                           eval_fits_straddle;
  logic [12:0]                    eval_windows;
  logic                           eval_last_window;
  logic [4:0]                     eval_last_bytes;
  logic [4:0]                     eval_avail;

  // evaluated packet, waiting to start
  logic                           ahead_valid;
  logic                           ahead_discard;
  logic                           ahead_close;
  logic                           ahead_empty;
  logic                           ahead_fits_header;
  logic                           ahead_fits_straddle;
  logic [16:0]                    ahead_need;
  logic [16:0]                    ahead_need_straddle;
  logic [12:0]                    ahead_windows;
  logic                           ahead_last_window;
  logic [4:0]                     ahead_last_bytes;
  logic [4:0]                     ahead_avail;
  logic                           start_ready;
  logic                           straddle;
  logic                           start_fits;
  logic                           start_pack;
  logic                           start_commit;
  logic                           packet_end;
  logic                           follow_on;

  // packet being packed
  logic [LEN_BITS-1:0]            packet_length;
  logic [12:0]                    windows_left;
  logic                           last_window;
  logic [4:0]                     last_window_bytes;
  logic [1:0]                     window_index;
  logic [3:0]                     window_offset;
  logic                           header_pending;
  logic [4:0]                     chunk_avail;
  logic [127:0]                   window;

  // chunk issue
  logic                           pad_mode;
  logic                           pad_end;
  logic                           space_small;
  logic                           space_far;
  logic                           split_near;
  logic                           area_near;
  logic                           near_fresh;
  logic                           split;
  logic                           area_full;
  logic                           ring_space;
  logic                           start_ok;
  logic                           pad_issue;
  logic                           data_issue;
  logic                           issue;
  logic [4:0]                     chunk_count;
  logic [143:0]                   chunk_data;
  logic                           codeword_complete;
  logic [5:0]                     committed;
  logic [5:0]                     committed_base;
  logic [5:0]                     committed_chunk;
  logic                           ring_low;
  logic                           ring_high;
  logic [16:0]                    room_amount;
  logic                           timeout_pending;
  logic [12:0]                    timeout_bytes;
  logic                           word_ready;
  logic [63:0]                    word_data;
  logic                           word_pop;

  // timeout
  logic                           idle;
  logic                           timeout;
  logic                           timeout_armed;
  logic [7:0]                     idle_run;

  assign region_tag = head[3:0];
  assign region_last = head[4];
  assign region_mod = head[7:5];
  assign region_rate = head[11:8];
  assign region_short = head[12];
  assign region_codewords = head[24:13];
  assign region_scale = head[36:25];

  dlfb_codeword_size u_size (
    .short_block   (region_short),
    .rate          (region_rate),
    .payload_bytes (layout_bytes),
    .fill_bytes    (layout_fill),
    .last_word     (layout_last_word),
    .last_word_bits(layout_last_bits)
  );

  // select the packet's window of 16 bytes
  assign packet_length = beat_user[LEN_BITS-1:0];
  assign window = beat_data[128*window_index +: 128];

  // issue at most one chunk a cycle, padding first
  assign pad_mode = pad_codeword || closing;
  assign pad_end = (span_left <= 13'd16);
  // A chunk takes at most 18 bytes, so a codeword with 64 bytes left in
  // the cycle before cannot end in this one. Nearer the end, the chunk is
  // fitted from flags registered in a cycle without an issue, to keep the
  // compare off the issue path.
  assign space_small = (space_left[12:5] == '0);
  assign split = !space_far && split_near;
  assign area_full = !space_far && area_near;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_far <= 1'b0;
      near_fresh <= 1'b0;
    end else begin
      space_far <= (space_left[12:6] != '0);
      near_fresh <= !(issue || evaluate_head || region_load || (packet_end && follow_on));
    end
  end

  always_ff @(posedge clk) begin
    split_near <= space_small && (space_left[4:0] < chunk_avail);
    area_near <= space_small && (space_left[4:0] <= chunk_avail);
  end

  assign space_after = space_left - 13'(chunk_avail);

  // A chunk is at most 18 bytes. The flags tell whether 18 bytes are free
  // now, or once the word that leaves this cycle has gone.
  assign ring_space = ring_low || (word_pop && ring_high);
  assign start_ok = !codeword_fresh || (meta_ready && layout_ready);

  assign pad_issue = region_active && pad_mode && ring_space && start_ok;
  assign data_issue = region_active && !pad_mode && beat_valid && ring_space && start_ok
                      && (space_far || near_fresh)
                      && ((packet_state == PACKET_PACK)
                          || ((packet_state == PACKET_START) && start_pack && !straddle));
  assign issue = pad_issue || data_issue;

  always_comb begin
    if (pad_mode) begin
      chunk_count = pad_end ? span_left[4:0] : 5'd16;
      chunk_data = '0;
    end else begin
      chunk_count = split ? space_left[4:0] : chunk_avail;
      chunk_data = header_pending ? {window, packet_length[7:0], packet_length[15:8]}
                                  : {16'd0, window};
    end
  end

  assign codeword_complete = pad_issue ? pad_end : (data_issue && area_full && (fill_bytes == '0));
  assign region_end = codeword_complete && final_codeword;

  // metadata and layout of each codeword as it starts
  assign meta_push = issue && codeword_fresh;
  assign meta_data = {region_last && final_codeword, region_scale, region_short, region_mod};

  // load, finish and skip regions
  assign region_load = !region_active && head_valid;
  assign head_pop = (region_load && (region_codewords == '0)) || region_end;

  always_ff @(posedge clk) begin
    if (region_load) begin
      payload_bytes <= layout_bytes;
      span_bytes <= {layout_last_word + 10'd1, 3'b000};
      fill_bytes <= layout_fill;
    end
  end

  // Take the room of a timeout pad off a cycle later. The amount then comes
  // from flops only, and the late commit only enables the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_pending <= 1'b0;
    end else begin
      timeout_pending <= timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (timeout) begin
      timeout_bytes <= space_left;
    end
  end

  always_comb begin
    if (timeout_pending) begin
      room_amount = 17'(timeout_bytes);
    end else if (straddle) begin
      room_amount = ahead_need_straddle;
    end else begin
      room_amount = ahead_need;
    end
  end

  // Keep the packing bytes left in the region less the 2 of a header, so
  // that the fit of a packet is a single compare with its length.
  always_ff @(posedge clk) begin
    if (region_load) begin
      region_room <= $signed({1'b0, head_bytes}) - 26'sd2;
    end else if (start_commit || timeout_pending) begin
      region_room <= region_room - $signed({9'd0, room_amount});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_active <= 1'b0;
      codewords_left <= '0;
      final_codeword <= 1'b0;
      closing <= 1'b0;
      codeword_fresh <= 1'b1;
      space_left <= '0;
      space_one <= 1'b0;
      span_left <= '0;
      pad_codeword <= 1'b0;
    end else if (region_load) begin
      space_one <= 1'b0;
      region_active <= (region_codewords != '0);
      codewords_left <= region_codewords;
      final_codeword <= (region_codewords == 12'd1);
      closing <= 1'b0;
      codeword_fresh <= 1'b1;
      space_left <= layout_bytes;
      span_left <= {layout_last_word + 10'd1, 3'b000};
      pad_codeword <= 1'b0;
    end else begin
      // close on a newer tag
      if (start_ready && !ahead_discard && ahead_close) begin
        closing <= 1'b1;
      end

      // pad a byte that cannot hold a header, and pad on the timeout
      if ((start_commit && straddle) || timeout) begin
        pad_codeword <= 1'b1;
      end

      // advance through the codeword
      if (codeword_complete) begin
        codewords_left <= codewords_left - 1'b1;
        final_codeword <= (codewords_left == 12'd2);
        codeword_fresh <= 1'b1;
        space_left <= payload_bytes;
        space_one <= 1'b0;
        span_left <= span_bytes;
        pad_codeword <= 1'b0;
        if (final_codeword) begin
          region_active <= 1'b0;
          closing <= 1'b0;
        end
      end else if (pad_issue) begin
        codeword_fresh <= 1'b0;
        span_left <= span_left - 13'd16;
      end else if (data_issue) begin
        codeword_fresh <= 1'b0;
        if (area_full) begin
          space_left <= '0;
          space_one <= 1'b0;
          span_left <= 13'(fill_bytes);
          pad_codeword <= 1'b1;
        end else begin
          space_left <= space_after;
          space_one <= (space_after == 13'd1);
          span_left <= span_left - 13'(chunk_avail);
        end
      end
    end
  end

  // Evaluate the packet at the head, or look ahead at the beat behind the
  // last beat of the packet being packed, so that the next packet can start
  // in the cycle after the last chunk.
  assign evaluate_head = (packet_state == PACKET_IDLE) && beat_valid && region_active && !pad_mode;
  assign evaluate_next = (packet_state == PACKET_PACK) && last_window && next_valid && !ahead_valid;
  assign evaluate = evaluate_head || evaluate_next;
  assign eval_user = (packet_state == PACKET_IDLE) ? beat_user : next_user;
  assign eval_length = eval_user[LEN_BITS-1:0];
  assign eval_delta = eval_user[LEN_BITS +: TAG_BITS] - region_tag;

  always_comb begin
    logic fits_above;
    fits_above = (region_room[24:16] != '0);
    eval_fits_header = !region_room[25] && (fits_above || (region_room[15:0] >= eval_length));
    eval_fits_straddle = !region_room[25] && (fits_above || (region_room[15:0] > eval_length));
  end

  assign eval_windows = 13'((17'(eval_length) + 17'd15) >> 4);
  assign eval_last_window = (eval_length <= 16'd16);
  assign eval_last_bytes = {(eval_length[3:0] == 4'd0), eval_length[3:0]};
  assign eval_avail = eval_last_window ? eval_last_bytes + 5'd2 : 5'd18;

  always_ff @(posedge clk) begin
    if (evaluate) begin
      ahead_discard <= eval_delta[TAG_BITS-1];
      ahead_close <= (eval_delta != '0);
      ahead_empty <= (eval_length == '0);
      ahead_fits_header <= eval_fits_header;
      ahead_fits_straddle <= eval_fits_straddle;
      ahead_need <= 17'(eval_length) + 17'd2;
      ahead_need_straddle <= 17'(eval_length) + 17'd3;
      ahead_windows <= eval_windows;
      ahead_last_window <= eval_last_window;
      ahead_last_bytes <= eval_last_bytes;
      ahead_avail <= eval_avail;
    end
  end

  // Decide once the codeword is settled. A region that ended meanwhile,
  // even with the last chunk before, sends the packet back for a new
  // evaluation.
  assign start_ready = (packet_state == PACKET_START) && region_active && !pad_mode;
  assign straddle = space_one;
  assign start_fits = straddle ? ahead_fits_straddle : ahead_fits_header;
  assign start_pack = !ahead_discard && !ahead_close && !ahead_empty && start_fits;
  assign start_commit = start_ready && start_pack && (straddle || data_issue);

  // a packet's last chunk, and whether the next one follows at once
  assign packet_end = data_issue && !split && last_window;
  assign follow_on = ahead_valid || evaluate_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_state <= PACKET_IDLE;
      ahead_valid <= 1'b0;
      windows_left <= '0;
      last_window <= 1'b0;
      last_window_bytes <= '0;
      window_index <= '0;
      window_offset <= '0;
      header_pending <= 1'b0;
      chunk_avail <= '0;
    end else begin
      if (evaluate_next) begin
        ahead_valid <= 1'b1;
      end

      // take up an evaluated packet
      if (evaluate_head || (packet_end && follow_on)) begin
        packet_state <= PACKET_START;
        ahead_valid <= 1'b0;
        window_index <= '0;
        window_offset <= '0;
        header_pending <= 1'b1;
        if (ahead_valid && !evaluate_head) begin
          windows_left <= ahead_windows;
          last_window <= ahead_last_window;
          last_window_bytes <= ahead_last_bytes;
          chunk_avail <= ahead_avail;
        end else begin
          windows_left <= eval_windows;
          last_window <= eval_last_window;
          last_window_bytes <= eval_last_bytes;
          chunk_avail <= eval_avail;
        end
      end else if (packet_end) begin
        packet_state <= PACKET_IDLE;
        ahead_valid <= 1'b0;
      end else if (data_issue) begin
        // step through the packet's windows
        packet_state <= PACKET_PACK;
        header_pending <= 1'b0;
        if (split) begin
          chunk_avail <= chunk_avail - space_left[4:0];
          window_offset <= header_pending ? 4'(space_left[4:0] - 5'd2)
                                          : window_offset + 4'(space_left[4:0]);
        end else begin
          window_offset <= '0;
          windows_left <= windows_left - 1'b1;
          last_window <= (windows_left == 13'd2);
          window_index <= window_index + 1'b1;
          chunk_avail <= (windows_left == 13'd2) ? last_window_bytes : 5'd16;
        end
      end else if (packet_state == PACKET_START) begin
        if (!region_active) begin
          packet_state <= PACKET_IDLE;
        end else if (start_ready) begin
          if (start_pack) begin
            if (straddle) begin
              packet_state <= PACKET_PACK;
            end
          end else if (!ahead_discard && ahead_close) begin
            packet_state <= PACKET_IDLE;
          end else begin
            packet_state <= PACKET_SKIP;
          end
        end
      end else if ((packet_state == PACKET_SKIP) && beat_valid && beat_last) begin
        packet_state <= PACKET_IDLE;
      end
    end
  end

  // release beats as their last window goes, or while skipping
  always_comb begin
    if (packet_state == PACKET_SKIP) begin
      beat_pop = beat_valid;
    end else begin
      beat_pop = data_issue && !split && (last_window || (window_index == 2'd3));
    end
  end

  // count the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarded <= 1'b0;
      dropped_long <= 1'b0;
      padded <= 1'b0;
    end else begin
      discarded <= start_ready && ahead_discard;
      dropped_long <= start_ready && !ahead_discard && !ahead_close && !ahead_empty && !start_fits;
      padded <= timeout;
    end
  end

  // Pad after PAD_TIMEOUT idle cycles in a row between packets. The count
  // is compared a cycle ahead, so the pad starts one cycle later.
  assign idle = region_active && (packet_state == PACKET_IDLE) && !beat_valid && !pad_mode;
  assign timeout = idle && timeout_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_run <= 8'd1;
      timeout_armed <= 1'b0;
    end else begin
      timeout_armed <= idle && !timeout && (pad_timeout != '0) && (idle_run >= pad_timeout);
      if (idle && !timeout) begin
        if (idle_run != 8'hFF) begin
          idle_run <= idle_run + 1'b1;
        end
      end else begin
        idle_run <= 8'd1;
      end
    end
  end

  // account ring space for chunks in flight
  assign committed_base = committed - (word_pop ? 6'd8 : 6'd0);
  assign committed_chunk = committed_base + 6'(chunk_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
      ring_low <= 1'b1;
      ring_high <= 1'b1;
    end else if (issue) begin
      committed <= committed_chunk;
      ring_low <= (committed_chunk <= 6'd14);
      ring_high <= (committed_chunk <= 6'd22);
    end else begin
      committed <= committed_base;
      ring_low <= (committed_base <= 6'd14);
      ring_high <= (committed_base <= 6'd22);
    end
  end

  dlfb_pack_ring u_ring (
    .clk        (clk),
    .rst_n      (rst_n),
    .chunk_valid(issue),
    .chunk_data (chunk_data),
    .chunk_start(window_offset),
    .chunk_count(chunk_count),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_pop   (word_pop)
  );

  dlfb_pack_out u_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .layout_push     (meta_push),
    .layout_last_word(layout_last_word),
    .layout_last_bits(layout_last_bits),
    .layout_user     ({region_short, region_rate}),
    .layout_ready    (layout_ready),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .word_pop        (word_pop),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_data         (cw_data),
    .cw_last         (cw_last),
    .cw_user         (cw_user),
    .cw_sent         (cw_sent)
  );

endmodule
