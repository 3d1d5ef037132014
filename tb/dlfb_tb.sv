// Frame builder testbench

`timescale 1ns/1ps

`define DLFB_CARRIER_PORTS(k) \
    .enc_out``k``_tvalid(enc_out_tvalid[k]), \
    .enc_out``k``_tready(enc_out_tready[k]), \
    .enc_out``k``_tdata (enc_out_tdata[k]), \
    .enc_out``k``_tlast (enc_out_tlast[k]), \
    .enc_out``k``_tuser (enc_out_tuser[k]), \
    .enc_in``k``_tvalid (enc_in_tvalid[k]), \
    .enc_in``k``_tready (enc_in_tready[k]), \
    .enc_in``k``_tdata  (enc_in_tdata[k]), \
    .enc_in``k``_tlast  (enc_in_tlast[k]), \
    .sym``k``_valid     (sym_valid[k]), \
    .sym``k``_sof       (sym_sof[k]), \
    .sym``k``_i         (sym_i[k]), \
    .sym``k``_q         (sym_q[k])

module dlfb_tb;

  import dlfb_pkg::*;
  import dlfb_ref_pkg::*;

  // run control
  localparam int READY_MARGIN = 64;
  localparam int TIMEOUT_SLACK = 24;
  localparam int RESET_SURE = 8;
  localparam int READY_DELAY = 5;
  localparam int SWEEP_AXIL = 0;
  localparam int SWEEP_CORE = 1;
  localparam int SWEEP_ALL = 2;
  localparam int FILL_NONE = 0;
  localparam int FILL_FULL = 1;
  localparam int FILL_ONE = 2;
  localparam int FILL_FAULTS = 3;
  localparam int START_NONE = 0;
  localparam int START_CERTAIN = 1;
  localparam int START_EITHER = 2;
  localparam int START_PENDING = 3;

  real period_ns = 1.0;
  real settle_ns = 0.25;
  real rx_period_ns = 1.25;
  string test_name;
  longint max_cycles;
  int errors;
  int notes;
  int unsigned random_state;
  bit finished;
  longint cycle;

  // clocks, resets and strobe
  logic clk;
  logic rx_clk;
  logic axil_aclk;
  logic rst_n;
  logic axil_aresetn;
  logic rx_rst_n;
  logic frame_strobe;

  // packet port
  logic pkt_tvalid;
  logic pkt_tready;
  logic [PKT_BITS-1:0] pkt_tdata;
  logic [PKT_BYTES-1:0] pkt_tkeep;
  logic pkt_tlast;
  logic [DEST_BITS-1:0] pkt_tdest;
  logic [PKT_USER_BITS-1:0] pkt_tuser;
  logic [CARRIERS-1:0] pkt_credit;

  // grant port
  logic grant_tvalid;
  logic grant_tready;
  logic [GRANT_BITS-1:0] grant_tdata;
  logic [CARRIERS-1:0] grant_credit;

  // AXI4-Lite port
  logic [AXIL_ADDR_BITS-1:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [2:0] axil_awprot;
  logic [AXIL_DATA_BITS-1:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [AXIL_ADDR_BITS-1:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [2:0] axil_arprot;
  logic [AXIL_DATA_BITS-1:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;

  // carrier groups
  logic enc_out_tvalid [CARRIERS];
  logic enc_out_tready [CARRIERS];
  logic [ENC_BITS-1:0] enc_out_tdata [CARRIERS];
  logic enc_out_tlast [CARRIERS];
  logic [ENC_USER_BITS-1:0] enc_out_tuser [CARRIERS];
  logic enc_in_tvalid [CARRIERS];
  logic enc_in_tready [CARRIERS];
  logic [ENC_BITS-1:0] enc_in_tdata [CARRIERS];
  logic enc_in_tlast [CARRIERS];
  logic [LANES-1:0] sym_valid [CARRIERS];
  logic sym_sof [CARRIERS];
  logic [SYM_BITS*LANES-1:0] sym_i [CARRIERS];
  logic [SYM_BITS*LANES-1:0] sym_q [CARRIERS];

  // pass-through
  logic rx_in_valid;
  logic rx_in_last;
  logic [PKT_BITS-1:0] rx_in_data;
  logic rx_out_valid;
  logic rx_out_last;
  logic [PKT_BITS-1:0] rx_out_data;

  // scan controls
  logic scan_en;
  logic test_mode;

  dlfb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_aclk    (axil_aclk),
    .axil_aresetn (axil_aresetn),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .frame_strobe (frame_strobe),
    .pkt_tvalid   (pkt_tvalid),
    .pkt_tready   (pkt_tready),
    .pkt_tdata    (pkt_tdata),
    .pkt_tkeep    (pkt_tkeep),
    .pkt_tlast    (pkt_tlast),
    .pkt_tdest    (pkt_tdest),
    .pkt_tuser    (pkt_tuser),
    .pkt_credit   (pkt_credit),
    .grant_tvalid (grant_tvalid),
    .grant_tready (grant_tready),
    .grant_tdata  (grant_tdata),
    .grant_credit (grant_credit),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awprot  (axil_awprot),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_arprot  (axil_arprot),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    `DLFB_CARRIER_PORTS(0),
    `DLFB_CARRIER_PORTS(1),
    `DLFB_CARRIER_PORTS(2),
    `DLFB_CARRIER_PORTS(3),
    `DLFB_CARRIER_PORTS(4),
    `DLFB_CARRIER_PORTS(5),
    `DLFB_CARRIER_PORTS(6),
    `DLFB_CARRIER_PORTS(7),
    .rx_in_valid  (rx_in_valid),
    .rx_in_last   (rx_in_last),
    .rx_in_data   (rx_in_data),
    .rx_out_valid (rx_out_valid),
    .rx_out_last  (rx_out_last),
    .rx_out_data  (rx_out_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // Reporting and random numbers

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH ERROR t=%0t cycle %0d: %s", $time, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    notes++;
    if (notes <= 40) begin
      $display("note t=%0t cycle %0d: %s", $time, cycle, message);
    end
  endfunction

  function automatic int unsigned random_word();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [PKT_BITS-1:0] random_wide();
    logic [PKT_BITS-1:0] value;
    for (int index = 0; index < PKT_BITS / 32; index++) begin
      value[32*index +: 32] = random_word();
    end
    return value;
  endfunction

  // Bench state

  // sampled outputs of the cycle before
  logic s_rst_n;
  int s_rst_low_run;
  int s_rst_high_run;
  int s_last_low_length;
  logic s_pkt_tready;
  logic [CARRIERS-1:0] s_pkt_credit;
  logic s_grant_tready;
  logic [CARRIERS-1:0] s_grant_credit;
  logic s_axil_aclk;
  logic [2:0] s_axil_ready;
  bit ready_gate_moved;
  bit ready_gate_armed;
  int ready_gate_reports;
  logic s_enc_out_tvalid [CARRIERS];
  logic [ENC_BITS-1:0] s_enc_out_tdata [CARRIERS];
  logic s_enc_out_tlast [CARRIERS];
  logic [ENC_USER_BITS-1:0] s_enc_out_tuser [CARRIERS];
  logic s_enc_in_tready [CARRIERS];
  logic [LANES-1:0] s_sym_valid [CARRIERS];
  logic s_sym_sof [CARRIERS];
  logic [SYM_BITS*LANES-1:0] s_sym_i [CARRIERS];
  logic [SYM_BITS*LANES-1:0] s_sym_q [CARRIERS];
  int rst_low_run;
  int rst_high_run;
  int last_low_length;

  // packet engine
  packet engine_queue [CARRIERS][$];
  packet nocredit_queue [CARRIERS][$];
  int engine_beat [CARRIERS];
  int engine_credits [CARRIERS];
  bit engine_hold [CARRIERS];
  int engine_keep_fault [int];
  int engine_next;
  int packet_count;
  bit beat_valid;
  bit beat_nocredit;
  int beat_carrier;
  int beat_index;
  packet beat_packet;
  longint last_beat_cycle [CARRIERS];
  int starve_run [CARRIERS];
  int starve_max [CARRIERS];
  int starve_max_before [CARRIERS];
  bit engine_flush;
  bit engine_ready_before;

  // scheduler
  region_t scheduler_queue [CARRIERS][$];
  bit scheduler_force [CARRIERS][$];
  int scheduler_credits [CARRIERS];
  bit scheduler_hold [CARRIERS];
  int scheduler_next;
  int next_tag [CARRIERS];
  bit grant_valid;
  bit grant_has_credit;
  region_t grant_region;
  longint grant_cycle [CARRIERS];
  int grant_reason [CARRIERS];
  int credit_returns [CARRIERS];
  bit scheduler_flush;
  bit scheduler_ready_before;
  bit grant_with_strobe;

  // models
  grant_model grants;
  packer_model packer [CARRIERS];
  int block_region [CARRIERS];
  int block_codeword [CARRIERS];
  int pad_timeout [CARRIERS];
  int pad_timeout_before [CARRIERS];

  // expected counters
  int model_malformed;
  int model_no_credit [CARRIERS];
  int model_rejected [CARRIERS];
  logic [31:0] model_reject_info;
  int model_codewords [CARRIERS];
  int model_frames [CARRIERS];
  int model_missed [CARRIERS];

  // encoder models
  logic [ENC_BITS-1:0] encoder_input [CARRIERS][$];
  logic [ENC_USER_BITS-1:0] encoder_user_seen [CARRIERS];
  coded_block encoder_held [CARRIERS][$];
  longint encoder_ready [CARRIERS][$];
  int encoder_word [CARRIERS];
  bit encoder_presenting [CARRIERS];
  int encoder_inside [CARRIERS];
  int encoder_latency [CARRIERS];
  int encoder_gap_percent [CARRIERS];
  int encoder_stall_percent [CARRIERS];
  bit encoder_stop_input [CARRIERS];
  longint codeword_done_cycle [CARRIERS];
  longint codeword_word_cycle [CARRIERS];
  int codeword_words_seen [CARRIERS];

  // symbol checkers
  coded_block blocks [CARRIERS][$];
  bit frame_active [CARRIERS];
  int frame_row [CARRIERS];
  longint frame_sent [CARRIERS];
  longint frame_sof_cycle [CARRIERS];
  longint frame_end_cycle [CARRIERS];
  bit frame_stalled [CARRIERS];
  int start_kind [CARRIERS];
  longint start_cycle [CARRIERS];
  bit stall_allowed [CARRIERS];
  int stall_count [CARRIERS];
  bit require_starts;
  longint figure_symbols;
  longint figure_cycles;
  int figure_frames;
  int symbol_reports [CARRIERS];
  longint symbols_checked;
  longint codewords_checked;

  // frame strobe
  bit strobe_request;
  bit strobe_on_ready;
  bit strobe_armed;
  longint ready_rise_cycle;
  longint grant_ready_rise_cycle;
  longint strobe_cycle;
  longint last_strobe_cycle;

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    settle_ns = period_ns / 4.0;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    rx_clk = 1'b0;
    #(0.37);
    forever begin
      #(rx_period_ns / 2.0);
      rx_clk = ~rx_clk;
    end
  end

  // Core-domain bench step: take the transfers of the cycle before, drive this cycle, then sample

  always @(negedge clk) begin
    cycle = cycle + 1;
    process_cycle();
    drive_cycle();
    #(settle_ns);
    sample_cycle();
  end

  function automatic void sample_cycle();
    check_ready_gate();
    if (!rst_n) begin
      rst_low_run++;
      rst_high_run = 0;
    end else begin
      if (rst_low_run > 0) begin
        last_low_length = rst_low_run;
      end
      rst_high_run++;
      rst_low_run = 0;
    end
    if (pkt_tready === 1'b1 && s_pkt_tready !== 1'b1) begin
      ready_rise_cycle = cycle;
    end
    check_ready_delay();
    if (grant_tready === 1'b1 && s_grant_tready !== 1'b1) begin
      grant_ready_rise_cycle = cycle;
    end
    s_rst_n = rst_n;
    s_rst_low_run = rst_low_run;
    s_rst_high_run = rst_high_run;
    s_last_low_length = last_low_length;
    s_pkt_tready = pkt_tready;
    s_pkt_credit = pkt_credit;
    s_grant_tready = grant_tready;
    s_grant_credit = grant_credit;
    s_axil_aclk = axil_aclk;
    for (int k = 0; k < CARRIERS; k++) begin
      s_enc_out_tvalid[k] = enc_out_tvalid[k];
      s_enc_out_tdata[k] = enc_out_tdata[k];
      s_enc_out_tlast[k] = enc_out_tlast[k];
      s_enc_out_tuser[k] = enc_out_tuser[k];
      s_enc_in_tready[k] = enc_in_tready[k];
      s_sym_valid[k] = sym_valid[k];
      s_sym_sof[k] = sym_sof[k];
      s_sym_i[k] = sym_i[k];
      s_sym_q[k] = sym_q[k];
    end
  endfunction

  // AXI4-Lite ready gate. The SDC cuts the path from the core-domain hold flag in u_axil to the
  // three ready outputs, so the flag must never move a ready that the master samples. The ready
  // flops change only where axil_aclk rises, so a ready that moves at another core edge was moved
  // by the flag, and axil_aclk must then stay stopped through the next cycle. Checked from the end
  // of the first core reset; seen to fail once with the flag forced at a falling edge (bench-2).
  function automatic void check_ready_gate();
    logic [2:0] ready;
    bit aclk_rose;
    if (s_rst_low_run >= RESET_SURE) begin
      ready_gate_armed = 1;
    end
    ready = {axil_awready, axil_wready, axil_arready};
    aclk_rose = axil_aclk === 1'b1 && s_axil_aclk !== 1'b1;
    if (ready_gate_moved && aclk_rose) begin
      ready_gate_reports++;
      if (ready_gate_reports <= 4) begin
        fail($sformatf("AXI4-Lite ready gate: ready moved to %b between axil_aclk edges and the master samples it",
                       s_axil_ready));
      end else begin
        errors++;
      end
    end
    ready_gate_moved = ready !== s_axil_ready && !aclk_rose && ready_gate_armed;
    s_axil_ready = ready;
  endfunction

  // pkt_tready and grant_tready follow the core reset pin by exactly READY_DELAY cycles each way,
  // counting the first cycle at the new level as cycle 0. Checked once the first reset has flushed
  // the pipeline from its random start.
  function automatic void check_ready_delay();
    if (!ready_gate_armed) begin
      return;
    end
    if (pkt_tready !== grant_tready) begin
      fail($sformatf("pkt_tready %b and grant_tready %b differ", pkt_tready, grant_tready));
    end
    if (pkt_tready === 1'b1 && s_pkt_tready !== 1'b1 && rst_high_run != READY_DELAY + 1) begin
      fail($sformatf("pkt_tready rose in cycle %0d after rst_n rose, expected %0d", rst_high_run - 1, READY_DELAY));
    end
    if (pkt_tready !== 1'b1 && s_pkt_tready === 1'b1 && rst_low_run != READY_DELAY + 1) begin
      fail($sformatf("pkt_tready fell in cycle %0d after rst_n fell, expected %0d", rst_low_run - 1, READY_DELAY));
    end
  endfunction

  function automatic bit core_reset_seen();
    return !s_rst_n || s_pkt_tready !== 1'b1;
  endfunction

  // The outputs are not defined from the cycle rst_n falls until the core domain is in reset for sure,
  // so nothing is scored from them then. From a random start this covers the reset at power-on.
  function automatic bit core_reset_entry();
    return s_rst_low_run > 0 && s_rst_low_run < RESET_SURE;
  endfunction

  function automatic void process_cycle();
    longint sampled;
    sampled = cycle - 1;
    check_reset_window(sampled);
    process_packets(sampled);
    process_grants(sampled);
    process_encoders(sampled);
    for (int k = 0; k < CARRIERS; k++) begin
      process_symbols(k, sampled);
    end
    process_strobe(sampled);
    if (core_reset_seen()) begin
      reset_core_models();
    end
  endfunction

  function automatic void drive_cycle();
    drive_packets();
    drive_grants();
    drive_encoders();
    drive_strobe();
  endfunction

  // Core reset

  function automatic void reset_core_models();
    grants.reset();
    model_malformed = 0;
    model_reject_info = '0;
    for (int k = 0; k < CARRIERS; k++) begin
      packer[k].reset();
      block_region[k] = 0;
      block_codeword[k] = 0;
      pad_timeout[k] = PAD_TIMEOUT_RESET;
      pad_timeout_before[k] = PAD_TIMEOUT_RESET;
      model_no_credit[k] = 0;
      model_rejected[k] = 0;
      model_codewords[k] = 0;
      model_frames[k] = 0;
      model_missed[k] = 0;
      encoder_input[k].delete();
      encoder_held[k].delete();
      encoder_ready[k].delete();
      encoder_word[k] = 0;
      encoder_presenting[k] = 0;
      encoder_inside[k] = 0;
      blocks[k].delete();
      frame_active[k] = 0;
      frame_row[k] = 0;
      frame_sent[k] = 0;
      frame_stalled[k] = 0;
      frame_end_cycle[k] = -1000;
      start_kind[k] = START_NONE;
      codeword_words_seen[k] = 0;
    end
  endfunction

  // While the pin has been low for 8 cycles the core domain is in reset for sure.
  function automatic void check_reset_window(longint sampled);

    // credits and encoder ports quiet from cycle 6 after the fall
    if (s_rst_low_run >= READY_DELAY + 2 && ready_gate_armed) begin
      if (s_pkt_credit !== '0 || s_grant_credit !== '0) begin
        fail($sformatf("credit pulse in cycle %0d after rst_n fell", s_rst_low_run - 1));
      end
      for (int k = 0; k < CARRIERS; k++) begin
        if (s_enc_in_tready[k] !== 1'b0 || s_enc_out_tvalid[k] !== 1'b0) begin
          fail($sformatf("carrier %0d encoder port active in cycle %0d after rst_n fell", k, s_rst_low_run - 1));
        end
      end
    end
    if (s_rst_low_run >= RESET_SURE) begin
      if (s_pkt_tready !== 1'b0 || s_grant_tready !== 1'b0) begin
        fail("pkt_tready or grant_tready high while the core domain is in reset");
      end
      if (s_axil_aclk !== 1'b0) begin
        fail("axil_aclk runs while the core domain is in reset");
      end
      for (int k = 0; k < CARRIERS; k++) begin
        if (s_enc_in_tready[k] !== 1'b0 || s_enc_out_tvalid[k] !== 1'b0 || s_sym_valid[k] !== '0) begin
          fail($sformatf("carrier %0d ports active while the core domain is in reset", k));
        end
      end
    end
    if (s_rst_high_run == RESET_SURE && s_last_low_length >= RESET_SURE) begin
      if (s_pkt_tready !== 1'b1 || s_grant_tready !== 1'b1) begin
        fail("pkt_tready or grant_tready still low 7 cycles after rst_n rose");
      end
    end

    // enc_in_tready rises in cycle 6 after the reset, and no credit pulse comes before the readies rise
    if (s_last_low_length >= RESET_SURE && ready_gate_armed &&
        (s_rst_high_run == READY_DELAY + 1 || s_rst_high_run == READY_DELAY + 2)) begin
      for (int k = 0; k < CARRIERS; k++) begin
        if (s_enc_in_tready[k] !== (s_rst_high_run == READY_DELAY + 2)) begin
          fail($sformatf("carrier %0d enc_in_tready %b in cycle %0d after rst_n rose", k, s_enc_in_tready[k],
                         s_rst_high_run - 1));
        end
      end
    end
    if (s_rst_n === 1'b1 && s_pkt_tready !== 1'b1 && ready_gate_armed &&
        (s_pkt_credit !== '0 || s_grant_credit !== '0)) begin
      fail("credit pulse after rst_n rose, before the readies");
    end
  endfunction

  // Packet engine

  function automatic bit keep_malformed(logic [PKT_BYTES-1:0] keep, bit last);
    if (!last) begin
      return keep != '1;
    end
    return keep == '0 || (keep & (keep + 1'b1)) != '0;
  endfunction

  function automatic logic [PKT_BYTES-1:0] beat_keep_value(packet item, int index);
    logic [PKT_BYTES-1:0] keep;
    bit last;
    int fault;
    keep = item.beat_keep(index);
    last = index == item.beats() - 1;
    fault = engine_keep_fault.exists(item.id) ? engine_keep_fault[item.id] : 0;
    case (fault)
      1: if (index == 0) keep[5] = 1'b0;
      2: if (last) keep = 64'h0F0F;
      3: if (last) keep = '0;
      4: if (last) keep = 64'h7;
      default: ;
    endcase
    return keep;
  endfunction

  function automatic void process_packets(longint sampled);
    int k;
    if (pkt_tvalid && s_pkt_tready === 1'b1) begin
      k = beat_carrier;
      if (keep_malformed(pkt_tkeep, pkt_tlast) && model_malformed < COUNTER_MAX) begin
        model_malformed++;
      end
      if (beat_nocredit) begin
        if (model_no_credit[k] < COUNTER_MAX) begin
          model_no_credit[k]++;
        end
        void'(nocredit_queue[k].pop_front());
      end else begin
        engine_credits[k]--;
        if (engine_credits[k] < 0) begin
          fail($sformatf("engine sent carrier %0d a beat without a credit", k));
        end
        if (beat_index == 0) begin
          packer[k].packets.push_back(beat_packet);
        end
        engine_beat[k]++;
        if (engine_beat[k] == beat_packet.beats()) begin
          void'(engine_queue[k].pop_front());
          engine_beat[k] = 0;
        end
      end
      last_beat_cycle[k] = sampled;
      beat_valid = 0;
    end
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (s_pkt_credit[carrier] === 1'b1 && !core_reset_entry()) begin
        engine_credits[carrier]++;
        if (engine_credits[carrier] > PKT_CREDITS) begin
          fail($sformatf("carrier %0d returned more packet credits than it took beats", carrier));
          engine_credits[carrier] = PKT_CREDITS;
        end
      end
    end

    // reload the credits while the core domain is in reset, and drop the beat and partial packets that it caught
    if (s_pkt_tready !== 1'b1) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        engine_credits[carrier] = PKT_CREDITS;
        if (engine_beat[carrier] != 0) begin
          void'(engine_queue[carrier].pop_front());
          engine_beat[carrier] = 0;
        end
      end
      if (beat_valid && (beat_index != 0 || engine_ready_before)) begin
        beat_valid = 0;
      end
    end
    engine_ready_before = s_pkt_tready === 1'b1;
  endfunction

  function automatic void drive_packets();
    int k;
    packet item;

    // flush planned packets on request, keeping any beat on the port
    if (engine_flush) begin
      if (s_pkt_tready !== 1'b1) begin
        beat_valid = 0;
      end
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        while (engine_queue[carrier].size() > 1 ||
               (engine_queue[carrier].size() == 1 && engine_beat[carrier] == 0 &&
                !(beat_valid && !beat_nocredit && beat_carrier == carrier))) begin
          void'(engine_queue[carrier].pop_back());
        end
        nocredit_queue[carrier].delete();
      end
      engine_flush = 0;
    end

    // track how long each carrier has had nothing to send
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (engine_queue[carrier].size() == 0 || engine_hold[carrier]) begin
        starve_run[carrier]++;
        if (starve_run[carrier] > starve_max[carrier]) begin
          starve_max[carrier] = starve_run[carrier];
        end
      end else begin
        starve_run[carrier] = 0;
      end
    end

    // choose a beat in turn among carriers with a credit
    if (!beat_valid) begin
      for (int offset = 0; offset < CARRIERS; offset++) begin
        k = (engine_next + offset) % CARRIERS;
        if (engine_hold[k]) begin
          continue;
        end
        if (nocredit_queue[k].size() != 0 && engine_credits[k] == 0) begin
          beat_valid = 1;
          beat_nocredit = 1;
          beat_carrier = k;
          beat_index = 0;
          beat_packet = nocredit_queue[k][0];
          engine_next = k + 1;
          break;
        end
        if (engine_queue[k].size() != 0 && engine_credits[k] > 0) begin
          beat_valid = 1;
          beat_nocredit = 0;
          beat_carrier = k;
          beat_index = engine_beat[k];
          beat_packet = engine_queue[k][0];
          engine_next = k + 1;
          break;
        end
      end
    end

    if (beat_valid) begin
      item = beat_packet;
      pkt_tvalid <= 1'b1;
      pkt_tdata <= item.beat_data(beat_index);
      pkt_tkeep <= beat_keep_value(item, beat_index);
      pkt_tlast <= beat_index == item.beats() - 1;
      pkt_tdest <= DEST_BITS'(beat_carrier);
      pkt_tuser <= item.user();
    end else begin
      pkt_tvalid <= 1'b0;
      pkt_tdata <= '0;
      pkt_tkeep <= '0;
      pkt_tlast <= 1'b0;
      pkt_tdest <= '0;
      pkt_tuser <= '0;
    end
  endfunction

  function automatic packet make_packet(int carrier, int tag, int length);
    packet item;
    int unsigned seed;
    packet_count++;

    // Draw the seed ahead of new. Verilator 5.046 frees the result of a call made in
    // the arguments of new when loop unrolling drops the branch that holds it.
    seed = random_word();
    item = new(packet_count, carrier, tag & 15, length, seed);
    return item;
  endfunction

  function automatic void send_packet(packet item);
    engine_queue[item.carrier].push_back(item);
  endfunction

  // Scheduler

  function automatic void process_grants(longint sampled);
    int k;
    int reason;
    if (grant_tvalid && s_grant_tready === 1'b1) begin
      k = grant_region.carrier;
      reason = grants.check(grant_region, grant_has_credit);
      if (grant_has_credit) begin
        scheduler_credits[k]--;
      end
      if (reason == 0) begin
        grants.accept(grant_region);
        packer[k].regions.push_back(grant_region);
      end else begin
        if (model_rejected[k] < COUNTER_MAX) begin
          model_rejected[k]++;
        end
        model_reject_info = 32'h8000_0000 | (32'(reason) << 4) | 32'(k);
      end
      grant_cycle[k] = sampled;
      grant_reason[k] = reason;
      grant_valid = 0;
    end
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (s_grant_credit[carrier] === 1'b1 && !core_reset_entry()) begin
        scheduler_credits[carrier]++;
        credit_returns[carrier]++;
        if (scheduler_credits[carrier] > REGION_CREDITS) begin
          fail($sformatf("carrier %0d returned more region credits than grants", carrier));
          scheduler_credits[carrier] = REGION_CREDITS;
        end
      end
    end
    // reload the credits, and drop the grant that the reset caught
    if (s_grant_tready !== 1'b1) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        scheduler_credits[carrier] = REGION_CREDITS;
      end
      if (scheduler_ready_before) begin
        grant_valid = 0;
      end
    end
    scheduler_ready_before = s_grant_tready === 1'b1;
  endfunction

  function automatic void drive_grants();
    int k;
    if (scheduler_flush) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        scheduler_queue[carrier].delete();
        scheduler_force[carrier].delete();
      end
      scheduler_flush = 0;
    end
    if (!grant_valid) begin
      for (int offset = 0; offset < CARRIERS; offset++) begin
        k = (scheduler_next + offset) % CARRIERS;
        if (scheduler_hold[k] || scheduler_queue[k].size() == 0) begin
          continue;
        end
        if (grant_with_strobe && !strobe_request) begin
          continue;
        end
        if (scheduler_credits[k] > 0 || scheduler_force[k][0]) begin
          grant_valid = 1;
          grant_has_credit = scheduler_credits[k] > 0;
          grant_region = scheduler_queue[k].pop_front();
          void'(scheduler_force[k].pop_front());
          scheduler_next = k + 1;
          if (grant_with_strobe) begin
            grant_with_strobe = 0;
          end
          break;
        end
      end
    end
    grant_tvalid <= grant_valid;
    grant_tdata <= grant_valid ? grant_word(grant_region, 24'(random_word())) : '0;
  endfunction

  // Plan one region; returns its tag
  function automatic int plan_region(int carrier, int modulation, int rate, bit short_block, int codewords,
                                     int scale, bit last, int fill = FILL_FULL, int shortest = 40,
                                     int longest = 2000, bit without_credit = 0);
    region_t region;
    region.carrier = carrier;
    region.tag = next_tag[carrier];
    region.last = last;
    region.modulation = modulation;
    region.rate = rate;
    region.short_block = short_block;
    region.codewords = codewords;
    region.scale = scale;
    next_tag[carrier] = (next_tag[carrier] + 1) & 15;
    scheduler_queue[carrier].push_back(region);
    scheduler_force[carrier].push_back(without_credit);
    if (fill == FILL_FULL || fill == FILL_FAULTS) begin
      fill_region(region, shortest, longest, fill == FILL_FAULTS);
    end else if (fill == FILL_ONE) begin
      send_packet(make_packet(carrier, region.tag, random_range(shortest, longest)));
    end
    return region.tag;
  endfunction

  // Queue packets that fill a region, by the packing rules. With faults, the region also gets a packet
  // one byte too long for its rest, which is dropped, and a packet of an older region, which is discarded.
  function automatic void fill_region(region_t region, int shortest, int longest, bit faults = 0);
    int bytes;
    int codeword;
    int position;
    int length;
    longint available;
    bytes = codeword_bytes(region.short_block, region.rate);
    codeword = 0;
    position = 0;
    forever begin
      if (bytes - position < 2) begin
        codeword++;
        position = 0;
      end
      if (codeword >= region.codewords) begin
        break;
      end
      available = longint'(bytes - position) + longint'(region.codewords - codeword - 1) * bytes;
      length = random_range(shortest, longest);
      if (2 + length > available || (faults && 4 + length > available)) begin
        if (faults && available - 1 <= 65535) begin
          send_packet(make_packet(region.carrier, region.tag, int'(available - 1)));
          send_packet(make_packet(region.carrier, region.tag - random_range(1, 8), random_range(1, 200)));
        end
        if (available - 2 >= 1 && available - 2 <= 65535 && random_percent(50)) begin
          send_packet(make_packet(region.carrier, region.tag, int'(available - 2)));
        end
        break;
      end
      send_packet(make_packet(region.carrier, region.tag, length));
      position += 2 + length;
      codeword += position / bytes;
      position = position % bytes;
    end
  endfunction

  // Encoder models

  function automatic bit timeout_legal(int k);
    int limit;
    limit = pad_timeout[k] < pad_timeout_before[k] ? pad_timeout[k] : pad_timeout_before[k];
    if (pad_timeout[k] == 0) begin
      return 0;
    end
    if (limit == 0) begin
      limit = pad_timeout[k];
    end
    return (starve_max[k] > starve_max_before[k] ? starve_max[k] : starve_max_before[k]) >= limit - TIMEOUT_SLACK;
  endfunction

  function automatic void finish_codeword(int k, longint sampled);
    string message;
    region_t region;
    coded_block block;
    message = packer[k].check_codeword(encoder_input[k], encoder_user_seen[k], timeout_legal(k));
    if (message != "") begin
      fail($sformatf("carrier %0d codeword %0d: %s", k, model_codewords[k], message));
    end
    starve_max_before[k] = starve_max[k];
    starve_max[k] = starve_run[k];
    pad_timeout_before[k] = pad_timeout[k];
    if (model_codewords[k] < COUNTER_MAX) begin
      model_codewords[k]++;
    end
    codeword_done_cycle[k] = sampled;
    codewords_checked++;

    // code the block for the region that the codeword belongs to
    if (block_region[k] >= packer[k].regions.size()) begin
      fail($sformatf("carrier %0d sent a codeword beyond its accepted regions", k));
      encoder_input[k].delete();
      return;
    end
    region = packer[k].regions[block_region[k]];
    block = encode(encoder_input[k], region.short_block, region.rate, random_word());
    block.modulation = region.modulation;
    block.columns = columns(region.modulation);
    block.rows = block.bits / block.columns;
    block.scale = region.scale;
    block.tag = region.tag;
    block.index = model_codewords[k];
    block.frame_end = region.last && block_codeword[k] == region.codewords - 1;
    block_codeword[k]++;
    if (block_codeword[k] == region.codewords) begin
      block_region[k]++;
      block_codeword[k] = 0;
    end
    encoder_held[k].push_back(block);
    encoder_ready[k].push_back(sampled + encoder_latency[k]);
    blocks[k].push_back(block);
    encoder_input[k].delete();
  endfunction

  function automatic void process_encoders(longint sampled);
    for (int k = 0; k < CARRIERS; k++) begin
      if (core_reset_seen()) begin
        continue;
      end

      // payload words in
      if (s_enc_out_tvalid[k] === 1'b1 && enc_out_tready[k]) begin
        if (encoder_input[k].size() == 0) begin
          encoder_user_seen[k] = s_enc_out_tuser[k];
          encoder_inside[k]++;
          if (encoder_inside[k] > 3) begin
            fail($sformatf("carrier %0d started a fourth codeword inside the encoder", k));
          end
        end else if (s_enc_out_tuser[k] !== encoder_user_seen[k]) begin
          fail($sformatf("carrier %0d enc_out_tuser changed inside a codeword", k));
        end
        encoder_input[k].push_back(s_enc_out_tdata[k]);
        codeword_word_cycle[k] = sampled;
        codeword_words_seen[k]++;
        if (encoder_input[k].size() > MAX_PAYLOAD_WORDS + 1) begin
          fail($sformatf("carrier %0d codeword longer than any payload", k));
          encoder_input[k].delete();
        end else if (s_enc_out_tlast[k] === 1'b1) begin
          finish_codeword(k, sampled);
        end
      end

      // coded words out
      if (enc_in_tvalid[k] && s_enc_in_tready[k] === 1'b1) begin
        encoder_word[k]++;
        encoder_presenting[k] = 0;
        if (encoder_word[k] == encoder_held[k][0].words.size()) begin
          encoder_held[k][0].done_cycle = sampled;
          void'(encoder_held[k].pop_front());
          void'(encoder_ready[k].pop_front());
          encoder_word[k] = 0;
          encoder_inside[k]--;
        end
      end
    end
  endfunction

  function automatic void drive_encoders();
    coded_block block;
    for (int k = 0; k < CARRIERS; k++) begin
      if (!rst_n || core_reset_seen()) begin
        enc_out_tready[k] <= 1'b0;
        enc_in_tvalid[k] <= 1'b0;
        enc_in_tdata[k] <= '0;
        enc_in_tlast[k] <= 1'b0;
        encoder_presenting[k] = 0;
        continue;
      end
      enc_out_tready[k] <= !encoder_stop_input[k] && !random_percent(encoder_stall_percent[k]);
      if (!encoder_presenting[k] && encoder_held[k].size() != 0 && cycle >= encoder_ready[k][0] &&
          !random_percent(encoder_gap_percent[k])) begin
        encoder_presenting[k] = 1;
      end
      if (encoder_presenting[k]) begin
        block = encoder_held[k][0];
        enc_in_tvalid[k] <= 1'b1;
        enc_in_tdata[k] <= block.words[encoder_word[k]];
        enc_in_tlast[k] <= encoder_word[k] == block.words.size() - 1;
      end else begin
        enc_in_tvalid[k] <= 1'b0;
        enc_in_tdata[k] <= '0;
        enc_in_tlast[k] <= 1'b0;
      end
    end
  endfunction

  // Symbol checkers

  function automatic void symbol_error(int k, string message);
    symbol_reports[k]++;
    if (symbol_reports[k] <= 4) begin
      fail($sformatf("carrier %0d: %s", k, message));
    end else begin
      errors++;
    end
  endfunction

  // Frames that may stall break the scheduler's rules, so they are left out of the figure.
  function automatic void end_frame(int k, longint sampled);
    frame_active[k] = 0;
    frame_end_cycle[k] = sampled;
    if (!stall_allowed[k]) begin
      figure_cycles += sampled - frame_sof_cycle[k] + 1;
      figure_symbols += frame_sent[k];
      figure_frames++;
    end
  endfunction

  function automatic void process_symbols(int k, longint sampled);
    logic [LANES-1:0] valid;
    logic [SYM_BITS-1:0] got_i;
    logic [SYM_BITS-1:0] got_q;
    int want_i;
    int want_q;
    bit ended;
    bit idle_seen;
    coded_block block;
    valid = s_sym_valid[k];

    // zero on lanes that are not valid
    for (int lane = 0; lane < LANES; lane++) begin
      if (!core_reset_entry() && valid[lane] !== 1'b1 && (s_sym_i[k][SYM_BITS*lane +: SYM_BITS] !== '0 ||
                                   s_sym_q[k][SYM_BITS*lane +: SYM_BITS] !== '0)) begin
        symbol_error(k, $sformatf("lane %0d not valid but I/Q (%0d, %0d), rst_n low for %0d cycles", lane,
                                  $signed(s_sym_i[k][SYM_BITS*lane +: SYM_BITS]),
                                  $signed(s_sym_q[k][SYM_BITS*lane +: SYM_BITS]), s_rst_low_run));
      end
    end
    if (core_reset_seen()) begin
      return;
    end
    if ($isunknown(valid) || $isunknown(s_sym_sof[k])) begin
      symbol_error(k, "sym_valid or sym_sof unknown");
      return;
    end

    // frame start
    if (!frame_active[k]) begin
      if (start_kind[k] == START_PENDING && sampled == start_cycle[k]) begin
        start_kind[k] = decide_start(k);
        if (require_starts && start_kind[k] != START_CERTAIN) begin
          fail($sformatf("carrier %0d had no frame ready at the strobe", k));
        end
      end
      if (start_kind[k] != START_NONE && sampled == start_cycle[k]) begin
        if (s_sym_sof[k]) begin
          if (!valid[0]) begin
            symbol_error(k, "sof without lane 0 valid");
          end
          frame_active[k] = 1;
          frame_sent[k] = 0;
          frame_sof_cycle[k] = sampled;
          frame_stalled[k] = 0;
          if (model_frames[k] < COUNTER_MAX) begin
            model_frames[k]++;
          end
        end else begin
          if (start_kind[k] == START_CERTAIN) begin
            symbol_error(k, $sformatf("no sof %0d cycles after the strobe", SOF_LATENCY));
          end
          if (model_missed[k] < COUNTER_MAX) begin
            model_missed[k]++;
          end
        end
        start_kind[k] = START_NONE;
      end
      if (!frame_active[k]) begin
        if (s_sym_sof[k] || valid != '0) begin
          symbol_error(k, $sformatf("symbols outside a frame (valid %b sof %b)", valid, s_sym_sof[k]));
        end
        return;
      end
    end else if (s_sym_sof[k]) begin
      symbol_error(k, "sof inside a frame");
    end

    // symbols, lane 0 first
    ended = 0;
    idle_seen = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid[lane]) begin
        if (ended) begin
          symbol_error(k, $sformatf("lane %0d valid after the frame's last symbol", lane));
          continue;
        end
        if (idle_seen) begin
          symbol_error(k, $sformatf("lane %0d valid after an idle lane", lane));
        end
        if (blocks[k].size() == 0) begin
          symbol_error(k, $sformatf("symbol %0d of the frame with no coded block", frame_sent[k]));
          continue;
        end
        block = blocks[k][0];
        block.symbol(frame_row[k], want_i, want_q);
        got_i = s_sym_i[k][SYM_BITS*lane +: SYM_BITS];
        got_q = s_sym_q[k][SYM_BITS*lane +: SYM_BITS];
        if (got_i !== SYM_BITS'(want_i) || got_q !== SYM_BITS'(want_q)) begin
          symbol_error(k, $sformatf("frame symbol %0d (codeword %0d tag %0d row %0d, lane %0d, C %0d scale %0d): expected (%0d, %0d), got (%0d, %0d)",
                                    frame_sent[k], block.index, block.tag, frame_row[k], lane, block.columns,
                                    block.scale, want_i, want_q, $signed(got_i), $signed(got_q)));
        end
        symbols_checked++;
        frame_sent[k]++;
        frame_row[k]++;
        if (frame_row[k] == block.rows) begin
          void'(blocks[k].pop_front());
          frame_row[k] = 0;
          if (block.frame_end) begin
            ended = 1;
          end
        end
      end else if (!ended) begin
        idle_seen = 1;
      end
    end
    // count each stall once, until the lanes run again
    if (idle_seen && !ended) begin
      if (stall_allowed[k]) begin
        if (!frame_stalled[k]) begin
          frame_stalled[k] = 1;
          stall_count[k]++;
          if (model_missed[k] < COUNTER_MAX) begin
            model_missed[k]++;
          end
        end
      end else begin
        symbol_error(k, $sformatf("lane idle inside a frame at frame symbol %0d", frame_sent[k]));
      end
    end else begin
      frame_stalled[k] = 0;
    end
    if (ended) begin
      end_frame(k, sampled);
    end
  endfunction

  // Decide at each strobe whether every carrier must start, may start, or must miss
  function automatic void process_strobe(longint sampled);
    longint remaining;
    bit found_end;
    if (strobe_cycle != sampled || core_reset_seen()) begin
      return;
    end
    for (int k = 0; k < CARRIERS; k++) begin
      if (start_kind[k] != START_NONE) begin
        fail($sformatf("bench: strobes closer than %0d cycles", SOF_LATENCY));
        continue;
      end
      start_cycle[k] = sampled + SOF_LATENCY;
      if (frame_active[k] && require_starts) begin
        fail($sformatf("carrier %0d still sends its frame at the strobe", k));
      end
      if (frame_active[k]) begin
        remaining = 0;
        found_end = 0;
        foreach (blocks[k][index]) begin
          remaining += blocks[k][index].rows - (index == 0 ? frame_row[k] : 0);
          if (blocks[k][index].frame_end) begin
            found_end = 1;
            break;
          end
        end
        if (found_end && (remaining + LANES - 1) / LANES <= SOF_LATENCY) begin
          start_kind[k] = START_EITHER;
        end else begin
          if (model_missed[k] < COUNTER_MAX) begin
            model_missed[k]++;
          end
          start_kind[k] = START_NONE;
        end
      end else begin
        start_kind[k] = START_PENDING;
      end
    end
  endfunction

  // A frame may start only from a written block; one written long before a strobe that keeps the
  // scheduler's rules must start.
  function automatic int decide_start(int k);
    longint strobe_at;
    strobe_at = start_cycle[k] - SOF_LATENCY;
    if (blocks[k].size() == 0 || blocks[k][0].done_cycle < 0) begin
      if (model_missed[k] < COUNTER_MAX) begin
        model_missed[k]++;
      end
      return START_NONE;
    end
    if (blocks[k][0].done_cycle <= strobe_at - READY_MARGIN && strobe_at - frame_end_cycle[k] >= 9) begin
      return START_CERTAIN;
    end
    return START_EITHER;
  endfunction

  function automatic void drive_strobe();
    bit fire;
    if (strobe_on_ready && pkt_tready === 1'b0) begin
      strobe_armed = 1;
    end
    fire = strobe_request || (strobe_armed && pkt_tready === 1'b1);
    if (fire) begin
      strobe_request = 0;
      strobe_on_ready = 0;
      strobe_armed = 0;
      strobe_cycle = cycle;
      last_strobe_cycle = cycle;
    end
    frame_strobe <= fire;
  endfunction

  // Pass-through bus

  longint rx_cycle;
  bit rx_traffic;
  int rx_valid_percent;
  logic rx_history_valid [8];
  logic rx_history_last [8];
  logic [PKT_BITS-1:0] rx_history_data [8];
  int rx_low_run;
  int rx_beats_in;
  int rx_beats_out;
  int rx_reports;
  longint rx_fall_cycle;
  longint rx_rise_cycle;
  logic rx_sampled_reset;

  // Note the rx cycles whose closing edge first samples the reset pin low and high. The pin never
  // moves at a rising edge of rx_clk, so the block samples it in the same cycle.
  always @(posedge rx_clk) begin
    if (rx_rst_n !== rx_sampled_reset) begin
      if (!rx_rst_n) begin
        rx_fall_cycle = rx_cycle;
      end else begin
        rx_rise_cycle = rx_cycle;
      end
    end
    rx_sampled_reset = rx_rst_n;
  end

  function automatic void rx_error(string message);
    rx_reports++;
    if (rx_reports <= 4) begin
      fail(message);
    end else begin
      errors++;
    end
  endfunction

  always @(negedge rx_clk) begin
    int slot;
    rx_cycle = rx_cycle + 1;
    slot = int'(rx_cycle % 8);
    if (rx_traffic && random_percent(rx_valid_percent)) begin
      rx_history_valid[slot] = 1'b1;
      rx_history_last[slot] = random_percent(20);
      rx_history_data[slot] = random_wide();
    end else begin
      rx_history_valid[slot] = 1'b0;
      rx_history_last[slot] = 1'b0;
      rx_history_data[slot] = '0;
    end
    rx_in_valid <= rx_history_valid[slot];
    rx_in_last <= rx_history_last[slot];
    rx_in_data <= rx_history_data[slot];
    #(rx_period_ns / 4.0);
    check_rx(slot);
  end

  // Output of cycle c must be the input of cycle c - 3. A reset pin first sampled low in cycle f
  // and high again in cycle r loses exactly the beats of cycles f to r + 1.
  function automatic void check_rx(int slot);
    int source;
    longint input_cycle;
    bit lost;
    rx_low_run = rx_rst_n ? 0 : rx_low_run + 1;
    if (rx_in_valid) begin
      rx_beats_in++;
    end
    if (rx_out_valid === 1'b1) begin
      rx_beats_out++;
    end
    if (rx_cycle < 8) begin
      return;
    end
    source = int'((rx_cycle - 3) % 8);
    input_cycle = rx_cycle - 3;
    lost = input_cycle >= rx_fall_cycle && (rx_rise_cycle < rx_fall_cycle || input_cycle <= rx_rise_cycle + 1);
    if (rx_low_run >= 8 && rx_out_valid !== 1'b0) begin
      rx_error("rx_out_valid high while the pass-through is in reset");
    end
    if (rx_out_valid === 1'b1) begin
      if (!rx_history_valid[source]) begin
        rx_error($sformatf("rx cycle %0d: rx_out_valid without a beat 3 cycles before", rx_cycle));
      end else if (lost) begin
        rx_error($sformatf("rx cycle %0d: beat of rx cycle %0d taken, reset pin low from %0d to %0d", rx_cycle,
                           input_cycle, rx_fall_cycle, rx_rise_cycle));
      end else if (rx_out_last !== rx_history_last[source] || rx_out_data !== rx_history_data[source]) begin
        rx_error($sformatf("rx cycle %0d: rx_out differs from rx_in 3 cycles before", rx_cycle));
      end
    end else if (rx_history_valid[source] && !lost) begin
      rx_error($sformatf("rx cycle %0d: beat of rx cycle %0d lost or late, reset pin low from %0d to %0d", rx_cycle,
                         input_cycle, rx_fall_cycle, rx_rise_cycle));
    end
  endfunction

  // AXI4-Lite master on axil_aclk: drive after the falling edge, sample before the rising one

  int axil_reset_count;
  int axil_wait_limit = 400;
  longint axil_address_cycle;
  longint axil_release_cycle;

  always @(negedge axil_aresetn) begin
    axil_reset_count++;
  end

  task automatic axil_drop_write();
    axil_awvalid <= 1'b0;
    axil_wvalid <= 1'b0;
    axil_bready <= 1'b0;
  endtask

  task automatic axil_drop_read();
    axil_arvalid <= 1'b0;
    axil_rready <= 1'b0;
  endtask

  // status: response, -1 abandoned by an AXI4-Lite reset, -2 no response
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output int status, input bit immediate = 0);
    bit address_done;
    bit data_done;
    bit address_hit;
    bit data_hit;
    bit response_hit;
    logic [1:0] response;
    int waited;
    int reset_mark;
    address_done = 0;
    data_done = 0;
    waited = 0;
    status = -2;
    if (!immediate) begin
      @(negedge axil_aclk);
    end
    reset_mark = axil_reset_count;
    if (!axil_aresetn) begin
      status = -1;
      return;
    end
    axil_awaddr <= address;
    axil_awprot <= 3'(random_word());
    axil_awvalid <= 1'b1;
    axil_wdata <= data;
    axil_wstrb <= strobe;
    axil_wvalid <= 1'b1;
    axil_bready <= 1'b1;
    forever begin
      #(settle_ns);
      address_hit = axil_awvalid && axil_awready === 1'b1;
      data_hit = axil_wvalid && axil_wready === 1'b1;
      response_hit = address_done && data_done && axil_bvalid === 1'b1;
      response = axil_bresp;
      @(negedge axil_aclk);
      if (axil_reset_count != reset_mark || !axil_aresetn) begin
        axil_drop_write();
        status = -1;
        return;
      end
      if (address_hit) begin
        address_done = 1;
        axil_address_cycle = cycle;
        axil_awvalid <= 1'b0;
      end
      if (data_hit) begin
        data_done = 1;
        axil_wvalid <= 1'b0;
      end
      if (response_hit) begin
        axil_bready <= 1'b0;
        status = int'(response);
        return;
      end
      waited++;
      if (waited > axil_wait_limit) begin
        fail($sformatf("AXI4-Lite write to %03h got no response", address));
        axil_drop_write();
        return;
      end
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output int status,
                           input bit immediate = 0);
    bit address_done;
    bit address_hit;
    bit response_hit;
    logic [1:0] response;
    logic [31:0] value;
    int waited;
    int reset_mark;
    address_done = 0;
    waited = 0;
    status = -2;
    data = 'x;
    if (!immediate) begin
      @(negedge axil_aclk);
    end
    reset_mark = axil_reset_count;
    if (!axil_aresetn) begin
      status = -1;
      return;
    end
    axil_araddr <= address;
    axil_arprot <= 3'(random_word());
    axil_arvalid <= 1'b1;
    axil_rready <= 1'b1;
    forever begin
      #(settle_ns);
      address_hit = axil_arvalid && axil_arready === 1'b1;
      response_hit = address_done && axil_rvalid === 1'b1;
      response = axil_rresp;
      value = axil_rdata;
      @(negedge axil_aclk);
      if (axil_reset_count != reset_mark || !axil_aresetn) begin
        axil_drop_read();
        status = -1;
        return;
      end
      if (address_hit) begin
        address_done = 1;
        axil_address_cycle = cycle;
        axil_arvalid <= 1'b0;
      end
      if (response_hit) begin
        axil_rready <= 1'b0;
        status = int'(response);
        data = value;
        return;
      end
      waited++;
      if (waited > axil_wait_limit) begin
        fail($sformatf("AXI4-Lite read of %03h got no response", address));
        axil_drop_read();
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int expected = RESP_OKAY);
    int status;
    axil_write(address, data, strobe, status);
    if (status != expected) begin
      fail($sformatf("write %03h: response %0d, expected %0d", address, status, expected));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input int expected = RESP_OKAY);
    int status;
    axil_read(address, data, status);
    if (status != expected) begin
      fail($sformatf("read %03h: response %0d, expected %0d", address, status, expected));
    end
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
    end
  endtask

  task automatic reg_check_range(input logic [11:0] address, input int low, input int high, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ($isunknown(value) || int'(value) < low || int'(value) > high) begin
      fail($sformatf("%s (%03h) reads %0d, expected %0d to %0d", name, address, value, low, high));
    end
  endtask

  // Test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  function automatic void set_encoders(int latency, int gap_percent, int stall_percent);
    for (int k = 0; k < CARRIERS; k++) begin
      encoder_latency[k] = latency;
      encoder_gap_percent[k] = gap_percent;
      encoder_stall_percent[k] = stall_percent;
      encoder_stop_input[k] = 0;
    end
  endfunction

  task automatic power_on();
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    rx_rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (6) @(negedge axil_aclk);
    axil_aresetn = 1'b1;
    while (pkt_tready !== 1'b1) begin
      @(negedge clk);
    end
    wait_cycles(4);
  endtask

  // The block takes a FRAME_LEN write some time after its response, so the carrier's grants wait.
  task automatic set_frame_len(int carrier, int value);
    scheduler_hold[carrier] = 1;
    while (grant_valid && grant_region.carrier == carrier) begin
      @(negedge clk);
    end
    wait_cycles(2);
    reg_write(REG_FRAME_LEN + 12'(4 * carrier), value);
    wait_cycles(16);
    grants.frame_len[carrier] = value & 32'hFF_FFFF;
    scheduler_hold[carrier] = 0;
  endtask

  task automatic set_frame_len_all(int value);
    for (int k = 0; k < CARRIERS; k++) begin
      scheduler_hold[k] = 1;
    end
    wait_cycles(2);
    for (int k = 0; k < CARRIERS; k++) begin
      reg_write(REG_FRAME_LEN + 12'(4 * k), value);
    end
    wait_cycles(16);
    for (int k = 0; k < CARRIERS; k++) begin
      grants.frame_len[k] = value & 32'hFF_FFFF;
      scheduler_hold[k] = 0;
    end
  endtask

  task automatic set_pad_timeout(int carrier, int value);
    reg_write(carrier_register(carrier, CREG_PAD_TIMEOUT), value);
    pad_timeout_before[carrier] = pad_timeout[carrier];
    pad_timeout[carrier] = value & 255;
  endtask

  task automatic strobe();
    strobe_request = 1;
    while (strobe_request) begin
      @(negedge clk);
    end
    wait_cycles(2);
  endtask

  function automatic bit carrier_quiet(int k);
    return scheduler_queue[k].size() == 0 && engine_queue[k].size() == 0 && encoder_held[k].size() == 0 &&
           encoder_input[k].size() == 0 && !frame_active[k] && start_kind[k] == START_NONE &&
           !(grant_valid && grant_region.carrier == k) && !(beat_valid && beat_carrier == k);
  endfunction

  // Wait until the planned traffic of every carrier has gone through
  task automatic wait_quiet(int limit, int mask = 8'hFF);
    longint deadline;
    bit quiet;
    deadline = cycle + limit;
    forever begin
      quiet = 1;
      for (int k = 0; k < CARRIERS; k++) begin
        if (mask[k] && !carrier_quiet(k)) begin
          quiet = 0;
        end
      end
      if (quiet) begin
        break;
      end
      if (cycle > deadline) begin
        fail("traffic did not drain");
        for (int k = 0; k < CARRIERS; k++) begin
          if (mask[k] && !carrier_quiet(k)) begin
            $display("  carrier %0d: grants %0d packets %0d held %0d input %0d frame %0d start %0d blocks %0d codewords %0d",
                     k, scheduler_queue[k].size(), engine_queue[k].size(), encoder_held[k].size(),
                     encoder_input[k].size(), frame_active[k], start_kind[k], blocks[k].size(), model_codewords[k]);
          end
        end
        break;
      end
      @(negedge clk);
    end
    wait_cycles(40);
  endtask

  // Wait until every carrier in the mask has consumed its blocks and ended its frame
  task automatic wait_frames_done(int limit, int mask = 8'hFF);
    longint deadline;
    bit done;
    deadline = cycle + limit;
    forever begin
      done = 1;
      for (int k = 0; k < CARRIERS; k++) begin
        if (mask[k] && (frame_active[k] || start_kind[k] != START_NONE)) begin
          done = 0;
        end
      end
      if (done) begin
        break;
      end
      if (cycle > deadline) begin
        fail("frames did not end");
        break;
      end
      @(negedge clk);
    end
  endtask

  // Cycles to read a frame of this many symbols, with room for the pipeline and the strobe
  function automatic int frame_wait(int symbols);
    return (symbols + LANES - 1) / LANES + 2000;
  endfunction

  // Read the six counters of one carrier
  task automatic check_carrier_counters(int k);
    int dropped_long;
    int discarded;
    reg_check(carrier_register(k, CREG_CODEWORDS), model_codewords[k], $sformatf("CODEWORDS[%0d]", k));
    reg_check(carrier_register(k, CREG_FRAMES), model_frames[k], $sformatf("FRAMES[%0d]", k));
    packer[k].pending_counts(dropped_long, discarded);
    reg_check(carrier_register(k, CREG_DISCARDED), discarded, $sformatf("DISCARDED[%0d]", k));
    reg_check(carrier_register(k, CREG_DROPPED_LONG), dropped_long, $sformatf("DROPPED_LONG[%0d]", k));
    reg_check_range(carrier_register(k, CREG_PADDED), packer[k].padded, packer[k].padded + packer[k].padded_possible,
                    $sformatf("PADDED[%0d]", k));
    reg_check(carrier_register(k, CREG_MISSED), model_missed[k], $sformatf("MISSED[%0d]", k));
  endtask

  // Read every counter and compare with the models; call only while the traffic rests
  task automatic check_counters(input string label, input int mask = 8'hFF);
    logic [31:0] value;
    $display("[%0d] %s: checking counters", cycle, label);
    reg_check(REG_MALFORMED, model_malformed, "MALFORMED");
    reg_check(REG_REJECT_INFO, model_reject_info, "REJECT_INFO");
    for (int k = 0; k < CARRIERS; k++) begin
      if (!mask[k]) begin
        continue;
      end
      reg_check(REG_NO_CREDIT + 12'(4 * k), model_no_credit[k], $sformatf("NO_CREDIT[%0d]", k));
      reg_check(REG_REJECTED + 12'(4 * k), model_rejected[k], $sformatf("REJECTED[%0d]", k));
      reg_check(REG_BOUNDARY + 12'(4 * k), 32'(grants.boundary[k]), $sformatf("BOUNDARY[%0d]", k));
      check_carrier_counters(k);
      reg_read(carrier_register(k, CREG_STATUS), value);
      if (value[2:0] !== 3'(packer[k].open_regions()) || value[4] !== frame_active[k]) begin
        fail($sformatf("STATUS[%0d] reads %08h: %0d regions queued and frame %0d expected", k, value,
                       packer[k].open_regions(), frame_active[k]));
      end
      if (scheduler_credits[k] != REGION_CREDITS - packer[k].open_regions()) begin
        fail($sformatf("carrier %0d: scheduler holds %0d region credits with %0d regions open", k,
                       scheduler_credits[k], packer[k].open_regions()));
      end
      if (engine_queue[k].size() == 0 && engine_credits[k] != PKT_CREDITS) begin
        fail($sformatf("carrier %0d: engine holds %0d packet credits with nothing in flight", k, engine_credits[k]));
      end
    end
  endtask

  // Counters are cleared by a write with any strobe bit; the model follows once the write is done.
  task automatic clear_carrier_counter(int carrier, int index, logic [3:0] strobe);
    reg_write(carrier_register(carrier, index), 32'hFFFF_FFFF, strobe);
    if (strobe == 4'h0) begin
      return;
    end
    case (index)
      CREG_CODEWORDS: model_codewords[carrier] = 0;
      CREG_FRAMES: model_frames[carrier] = 0;
      CREG_DISCARDED: packer[carrier].state.discarded = 0;
      CREG_DROPPED_LONG: packer[carrier].state.dropped_long = 0;
      CREG_PADDED: begin
        packer[carrier].padded = 0;
        packer[carrier].padded_possible = 0;
      end
      default: model_missed[carrier] = 0;
    endcase
  endtask

  // Frame shapes of the workload: modulation, short, codewords per region

  typedef struct {
    int modulation;
    bit short_block;
    int codewords;
  } shape_t;

  function automatic void shape_regions(int shape, ref shape_t regions[$]);
    shape_t item;
    regions.delete();
    case (shape)
      // A: normal then short, 4096-QAM
      0: begin
        item = '{5, 0, 1}; regions.push_back(item);
        item = '{5, 1, 2}; regions.push_back(item);
      end
      // B: six short 4096-QAM
      1: begin
        item = '{5, 1, 3}; regions.push_back(item);
        item = '{5, 1, 3}; regions.push_back(item);
      end
      // C: normal then short, 1024-QAM
      2: begin
        item = '{4, 0, 1}; regions.push_back(item);
        item = '{4, 1, 1}; regions.push_back(item);
      end
      // D: short 256-QAM regions of one codeword between 4096-QAM ones
      3: begin
        item = '{3, 1, 1}; regions.push_back(item);
        item = '{5, 1, 1}; regions.push_back(item);
        item = '{3, 1, 1}; regions.push_back(item);
        item = '{5, 1, 2}; regions.push_back(item);
      end
      // F: short 64-QAM then four short 4096-QAM
      4: begin
        item = '{2, 1, 1}; regions.push_back(item);
        item = '{5, 1, 4}; regions.push_back(item);
      end
      // G: the tightest order that the block-order rule allows, a short block whose C x LANES is 12
      // (4096-QAM at one lane, 64-QAM at two), then normal 4096-QAM
      5: begin
        item = '{6 / LANES - 1, 1, 1}; regions.push_back(item);
        item = '{5, 0, 1}; regions.push_back(item);
      end
      // H: normal 4096-QAM then short 64-QAM
      default: begin
        item = '{5, 0, 1}; regions.push_back(item);
        item = '{2, 1, 1}; regions.push_back(item);
      end
    endcase
  endfunction

  function automatic int random_scale();
    int choices [8] = '{1024, 1024, 960, 1100, 800, 1023, 2600, 4095};
    return choices[random_range(0, 7)];
  endfunction

  // Code rates in turn for each block size, so that a run covers all of them
  int rate_turn [2];
  bit rotate_rates;

  function automatic int pick_rate(bit short_block);
    int rate;
    if (!rotate_rates) begin
      return random_range(0, RATES - 1);
    end
    rate = rate_turn[short_block];
    rate_turn[short_block] = (rate + 1) % RATES;
    return rate;
  endfunction

  // Plan one frame of a shape. With faults, its first region gets a dropped and a discarded packet.
  function automatic void plan_shape(int carrier, int shape, bit faults = 0);
    shape_t regions[$];
    int fill;
    shape_regions(shape, regions);
    foreach (regions[index]) begin
      fill = faults && index == 0 ? FILL_FAULTS : FILL_FULL;
      void'(plan_region(carrier, regions[index].modulation, pick_rate(regions[index].short_block),
                        regions[index].short_block, regions[index].codewords, random_scale(),
                        index == regions.size() - 1, fill, 40, 3000));
    end
  endfunction

  function automatic void expect_no_rejections();
    for (int k = 0; k < CARRIERS; k++) begin
      if (model_rejected[k] != 0) begin
        fail($sformatf("bench: %0d grants of carrier %0d rejected in a run that plans none", model_rejected[k], k));
      end
    end
  endfunction

  function automatic void print_figure();
    longint value;
    if (figure_cycles == 0) begin
      fail("no frame was measured");
      return;
    end
    value = (1000 * figure_symbols) / (LANES * figure_cycles);
    $display("frames %0d, symbols %0d, frame cycles %0d", figure_frames, figure_symbols, figure_cycles);
    $display("FIGURE lane_symbols_per_kcycle %0d", value);
  endfunction

  // Run 1: sustained traffic on all carriers

  task automatic test_workload();
    int shapes [CARRIERS][5] = '{
      '{6, 6, 6, 6, 6},
      '{0, 1, 5, 2, 3},
      '{2, 3, 4, 5, 0},
      '{6, 0, 1, 3, 5},
      '{3, 5, 6, 2, 1},
      '{1, 4, 3, 5, 0},
      '{5, 0, 3, 1, 4},
      '{4, 5, 2, 1, 3}
    };
    longint first_strobe;
    int period;
    int fill;
    int dropped_long;
    int discarded;
    power_on();
    set_encoders(20, 0, 0);
    set_frame_len_all(8100);
    rotate_rates = 1;

    // back-pressure from the encoders of the even carriers
    for (int k = 0; k < CARRIERS; k += 2) begin
      encoder_stall_percent[k] = 25;
      encoder_gap_percent[k] = 10;
    end

    // carrier 0 runs with its timeout off until its last region
    set_pad_timeout(0, 0);

    // a strobe with no block written is missed on every carrier
    $display("[%0d] workload: strobe before any block", cycle);
    strobe();
    wait_cycles(SOF_LATENCY);

    // Carrier 0 at QPSK rate 1/4, the others mainly at 4096-QAM. Frames 1 and 3 carry dropped and
    // discarded packets. The last frame of carrier 7 gets its second region after its strobe.
    for (int frame = 0; frame < 5; frame++) begin
      fill = frame == 4 ? FILL_ONE : (frame % 2 == 1 ? FILL_FAULTS : FILL_FULL);
      void'(plan_region(0, 0, 0, 1, 1, random_scale(), 1, fill, 40, frame == 4 ? 300 : 600));
      for (int k = 1; k < CARRIERS; k++) begin
        if (k == 7 && frame == 4) begin
          void'(plan_region(7, 5, pick_rate(1), 1, 1, random_scale(), 0, FILL_FULL, 40, 3000));
        end else begin
          plan_shape(k, shapes[k][frame], frame % 2 == 1);
        end
      end
    end

    // strobe a frame period of 8,100 symbols plus margin
    period = 8100 / LANES + 20;
    first_strobe = cycle + 3100;
    require_starts = 1;
    fork
      for (int frame = 0; frame < 5; frame++) begin
        wait_until_cycle(first_strobe + frame * period);
        $display("[%0d] workload: strobe %0d", cycle, frame);
        stall_allowed[7] = frame == 4;
        strobe();
      end
      workload_pad_on_write();
    join

    // carrier 7 runs out of written blocks once its first one is read
    wait_cycles(1350 / LANES);
    $display("[%0d] workload: last region of carrier 7", cycle);
    void'(plan_region(7, 5, pick_rate(1), 1, 1, random_scale(), 1, FILL_FULL, 40, 3000));
    wait_frames_done(period + 100);
    require_starts = 0;
    wait_quiet(4000);
    print_figure();
    expect_no_rejections();
    for (int k = 0; k < CARRIERS; k++) begin
      if (model_frames[k] != 5) begin
        fail($sformatf("carrier %0d sent %0d frames, expected 5", k, model_frames[k]));
      end
    end
    if (stall_count[7] != 1) begin
      fail($sformatf("carrier 7 stalled %0d times in its last frame, expected once", stall_count[7]));
    end
    check_counters("workload");

    // every carrier has dropped, discarded and missed, and carrier 0 has counted every event
    for (int k = 0; k < CARRIERS; k++) begin
      packer[k].pending_counts(dropped_long, discarded);
      if (dropped_long == 0 || discarded == 0 || model_missed[k] == 0 || (k == 0 && packer[k].padded == 0)) begin
        fail($sformatf("bench: carrier %0d leaves a counter without events", k));
      end
    end

    // a core reset clears the counters and settings of carrier 0
    $display("[%0d] workload: rst_n after the frames", cycle);
    min_core_reset();
    wait_cycles(20);
    for (int j = 0; j < 8; j++) begin
      reg_check(carrier_register(0, j), j == CREG_PAD_TIMEOUT ? PAD_TIMEOUT_RESET : 0,
                $sformatf("carrier 0 register %0d after rst_n", j));
    end
  endtask

  // Carrier 0 idles in its last region with its timeout off. A PAD_TIMEOUT below the idle run then
  // pads the codeword at once, because the new value applies to the running count.
  task automatic workload_pad_on_write();
    longint deadline;
    longint written;
    int words_before;
    deadline = cycle + 16000;
    while (!(model_codewords[0] == 4 && engine_queue[0].size() == 0 && encoder_input[0].size() != 0 &&
             cycle - codeword_word_cycle[0] >= 280) && cycle < deadline) begin
      @(negedge clk);
    end
    if (cycle >= deadline) begin
      fail("bench: carrier 0 never idled in its last region");
      return;
    end
    $display("[%0d] workload: PAD_TIMEOUT[0] written %0d cycles after the last word", cycle,
             cycle - codeword_word_cycle[0]);
    words_before = codeword_words_seen[0];
    set_pad_timeout(0, 255);
    written = cycle;
    while (codeword_words_seen[0] == words_before && cycle < written + 400) begin
      @(negedge clk);
    end

    // The write lands before its response, so only the packer's latency and encoder stalls come after it.
    if (cycle > written + 32) begin
      fail($sformatf("carrier 0 padded %0d cycles after a PAD_TIMEOUT below its idle run was written",
                     cycle - written));
    end
  endtask

  // Run 2: each reset alone in mid-traffic

  task automatic start_traffic(int frames);
    for (int frame = 0; frame < frames; frame++) begin
      for (int k = 0; k < CARRIERS; k++) begin
        plan_shape(k, (k + frame) % 2 == 0 ? 1 : 3);
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int status;
    int tag;
    longint strobe_at;
    bit saw_slverr_read;
    bit saw_slverr_write;
    packet first;
    power_on();
    set_encoders(16, 10, 10);
    rx_traffic = 1;
    rx_valid_percent = 70;
    set_frame_len_all(8100);
    for (int k = 0; k < CARRIERS; k++) begin
      set_pad_timeout(k, 100);
    end
    start_traffic(3);
    strobe_at = cycle + 3000;

    // AXI4-Lite reset alone, with a read in flight
    wait_cycles(1200);
    $display("[%0d] resets: axil_aresetn alone", cycle);
    fork
      begin
        axil_read(REG_FRAME_LEN + 12'h8, value, status);
        if (status != -1 && !(status == RESP_OKAY && value == 8100)) begin
          fail($sformatf("read caught by axil_aresetn: response %0d data %08h", status, value));
        end
      end
      begin
        repeat (2) @(negedge axil_aclk);
        axil_aresetn = 1'b0;
        repeat (5) @(negedge axil_aclk);
        axil_aresetn = 1'b1;
        axil_release_cycle = cycle;
      end
    join
    axil_read(REG_FRAME_LEN + 12'h8, value, status, 1);
    if (status != RESP_OKAY || value != 8100) begin
      fail($sformatf("first read after axil_aresetn: response %0d data %08h", status, value));
    end
    check_first_access("first read after axil_aresetn");
    reg_check(carrier_register(3, CREG_PAD_TIMEOUT), 100, "PAD_TIMEOUT[3] after axil_aresetn");

    // pass-through reset alone
    wait_cycles(300);
    $display("[%0d] resets: rx_rst_n alone", cycle);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (6) @(negedge rx_clk);
    rx_rst_n = 1'b1;

    // frames run through both resets
    wait_until_cycle(strobe_at);
    strobe();
    wait_cycles(2000);
    $display("[%0d] resets: rst_n alone in mid-frame", cycle);

    // core reset with a beat, a grant, a strobe and a read waiting for the first cycle after it
    scheduler_flush = 1;
    engine_flush = 1;
    @(negedge clk);
    rst_n = 1'b0;
    while (pkt_tready !== 1'b0) begin
      @(negedge clk);
    end
    scheduler_flush = 1;
    engine_flush = 1;
    wait_cycles(2);
    tag = next_tag[3];
    first = make_packet(3, tag, 60);
    send_packet(first);
    void'(plan_region(5, 5, 9, 1, 1, 1024, 1, FILL_NONE));
    strobe_on_ready = 1;
    wait_cycles(6);
    fork
      begin
        axil_read(REG_ID, value, status, 1);
        if (status != RESP_OKAY || value != ID_VALUE) begin
          fail($sformatf("first read after rst_n: response %0d data %08h", status, value));
        end
      end
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    join

    // The read offered through the reset has its ready at the second axil_aclk edge after it and
    // its handshake at the third, noted at the falling edge 5 cycles after pkt_tready rose.
    if (axil_address_cycle != ready_rise_cycle + 5) begin
      fail($sformatf("read offered through rst_n: handshake noted %0d cycles after pkt_tready rose, expected 5",
                     axil_address_cycle - ready_rise_cycle));
    end
    wait_cycles(60);
    if (grant_reason[5] != REASON_LENGTH) begin
      fail($sformatf("grant in the first cycle after rst_n: reason %0d, expected %0d", grant_reason[5], REASON_LENGTH));
    end
    if (grant_cycle[5] != grant_ready_rise_cycle || last_beat_cycle[3] != ready_rise_cycle ||
        last_strobe_cycle != ready_rise_cycle || grant_ready_rise_cycle != ready_rise_cycle) begin
      fail($sformatf("first cycle after rst_n %0d: grant in %0d (grant_tready %0d), beat in %0d, strobe in %0d",
                     ready_rise_cycle, grant_cycle[5], grant_ready_rise_cycle, last_beat_cycle[3], last_strobe_cycle));
    end
    for (int k = 0; k < CARRIERS; k++) begin
      reg_check(carrier_register(k, CREG_MISSED), 1, $sformatf("MISSED[%0d] after a strobe in the first cycle", k));
      reg_check(REG_FRAME_LEN + 12'(4 * k), 0, $sformatf("FRAME_LEN[%0d] after rst_n", k));
    end
    reg_check(REG_REJECT_INFO, 32'h8000_0035, "REJECT_INFO after the first grant");
    reg_check(REG_REJECTED + 12'h14, 1, "REJECTED[5] after the first grant");

    // the beat taken in the first cycle is packed once its region is granted
    set_frame_len_all(8100);
    void'(plan_region(3, 5, 0, 1, 1, 1024, 1, FILL_NONE));
    for (int k = 0; k < CARRIERS; k++) begin
      if (k != 3) begin
        plan_shape(k, 1);
      end
    end
    wait_cycles(1500);
    strobe();
    wait_frames_done(frame_wait(8100));
    wait_quiet(3000);
    if (packer[3].checked < 1) begin
      fail("the packet taken in the first cycle after rst_n was never packed");
    end
    check_counters("after rst_n");

    // core reset during an AXI4-Lite read and during a write, at several phases
    saw_slverr_read = 0;
    saw_slverr_write = 0;
    for (int phase = 0; phase < 6; phase++) begin
      fork
        begin
          axil_read(carrier_register(2, CREG_PAD_TIMEOUT), value, status);
          if (status == RESP_SLVERR) begin
            saw_slverr_read = 1;
          end else if (status != RESP_OKAY || value != PAD_TIMEOUT_RESET) begin
            fail($sformatf("read caught by rst_n at phase %0d: response %0d data %08h", phase, status, value));
          end
        end
        begin
          @(negedge axil_aclk);
          wait_cycles(phase);
          rst_n = 1'b0;
          wait_cycles(10);
          rst_n = 1'b1;
        end
      join
      wait_cycles(30);
      fork
        begin
          axil_write(REG_FRAME_LEN + 12'h8, 32'h1234, 4'hF, status);
          if (status == RESP_SLVERR) begin
            saw_slverr_write = 1;
          end else if (status != RESP_OKAY) begin
            fail($sformatf("write caught by rst_n at phase %0d: response %0d", phase, status));
          end
        end
        begin
          @(negedge axil_aclk);
          wait_cycles(phase);
          rst_n = 1'b0;
          wait_cycles(10);
          rst_n = 1'b1;
        end
      join
      wait_cycles(30);
      reg_check(REG_FRAME_LEN + 12'h8, 0, "FRAME_LEN[2] after a write caught by rst_n");
    end
    if (!saw_slverr_read || !saw_slverr_write) begin
      fail($sformatf("no access ended with SLVERR after rst_n (read %0d write %0d)", saw_slverr_read, saw_slverr_write));
    end
    rx_traffic = 0;
    wait_cycles(20);
    $display("rx beats in %0d out %0d", rx_beats_in, rx_beats_out);
  endtask

  // Run 3: resets at their minimum length from a random state

  function automatic void random_traffic(int regions);
    int carrier;
    int modulation;
    int tag;
    for (int index = 0; index < regions; index++) begin
      carrier = random_range(0, CARRIERS - 1);
      modulation = random_percent(80) ? random_range(3, 5) : random_range(0, 7);
      tag = plan_region(carrier, modulation, random_range(0, 11), 1, random_range(0, 2), random_range(0, 4095),
                        random_percent(50), random_percent(80) ? FILL_FULL : FILL_ONE, 1, 1500);
      if (random_percent(30)) begin
        send_packet(make_packet(carrier, tag + random_range(1, 12), random_range(1, 200)));
      end
    end
  endfunction

  task automatic random_phase(int length);
    logic [31:0] value;
    int status;
    longint stop;
    for (int k = 0; k < CARRIERS; k++) begin
      set_pad_timeout(k, random_range(0, 3) * 40);
      set_frame_len(k, random_range(0, 20000));
    end
    random_traffic(24);
    stop = cycle + length;
    while (cycle < stop) begin
      if (random_percent(30)) begin
        strobe();
      end
      axil_read(12'(random_range(0, 1023) * 4), value, status);
      wait_cycles(random_range(20, 200));
    end
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_PARAMS, PARAMS_VALUE, "PARAMS");
    reg_check(REG_REJECT_INFO, 0, "REJECT_INFO");
    reg_check(REG_MALFORMED, 0, "MALFORMED");
    for (int k = 0; k < CARRIERS; k++) begin
      reg_check(REG_NO_CREDIT + 12'(4 * k), 0, $sformatf("NO_CREDIT[%0d]", k));
      reg_check(REG_REJECTED + 12'(4 * k), 0, $sformatf("REJECTED[%0d]", k));
      reg_check(REG_FRAME_LEN + 12'(4 * k), 0, $sformatf("FRAME_LEN[%0d]", k));
      reg_check(REG_BOUNDARY + 12'(4 * k), 0, $sformatf("BOUNDARY[%0d]", k));
      reg_check(carrier_register(k, CREG_PAD_TIMEOUT), PAD_TIMEOUT_RESET, $sformatf("PAD_TIMEOUT[%0d]", k));
      for (int j = 1; j < 8; j++) begin
        reg_check(carrier_register(k, j), 0, $sformatf("carrier %0d register %0d", k, j));
      end
    end
  endtask

  // After a core reset: a short frame on every carrier, checked symbol by symbol
  task automatic check_after_core_reset(string label);
    scheduler_flush = 1;
    engine_flush = 1;
    wait_cycles(2);
    set_frame_len_all(20000);
    for (int k = 0; k < CARRIERS; k++) begin
      void'(plan_region(k, 5 - k % 3, random_range(0, 10), 1, 1, 1024, 1, FILL_FULL, 20, 900));
    end
    wait_cycles(900);
    strobe();
    wait_frames_done(3000);
    wait_quiet(3000);
    check_counters(label);
  endtask

  task automatic min_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
  endtask

  task automatic min_axil_reset();
    @(negedge axil_aclk);
    axil_aresetn = 1'b0;
    repeat (4) @(negedge axil_aclk);
    axil_aresetn = 1'b1;
    axil_release_cycle = cycle;
  endtask

  // An access offered as the AXI4-Lite reset pin rises has its ready at the third rising edge of
  // axil_aclk and its handshake at the fourth, which the master notes at the falling edge after.
  task automatic check_first_access(string label);
    if (axil_address_cycle != axil_release_cycle + 8) begin
      fail($sformatf("%s: handshake noted %0d core cycles after the reset pin rose, expected 8", label,
                     axil_address_cycle - axil_release_cycle));
    end
  endtask

  task automatic min_rx_reset();
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (4) @(negedge rx_clk);
    rx_rst_n = 1'b1;
  endtask

  // Sweep a reset across every cycle of a register access between axil_aclk and clk. A negative
  // offset starts the access that many core cycles after the reset, so that the reset meets the
  // address handshake itself. SWEEP_ALL asserts all three resets in one cycle, each at its minimum
  // length, with axil_aresetn counted once axil_aclk runs again.
  task automatic sweep_access(int kind, bit write, int length);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] expected;
    int status;
    int done_status;
    logic [11:0] address;
    int okay_count;
    int error_count;
    int lost_count;
    longint reset_end;
    bit after_reset;
    bit core;
    core = kind != SWEEP_AXIL;
    address = carrier_register(6, CREG_PAD_TIMEOUT);
    okay_count = 0;
    error_count = 0;
    lost_count = 0;
    for (int offset = -8; offset <= length; offset++) begin
      reg_read(address, old_value);
      axil_address_cycle = -1;
      fork
        begin
          if (offset < 0) begin
            @(negedge axil_aclk);
            wait_cycles(-offset);
          end
          if (write) begin
            axil_write(address, old_value ^ 32'h5A, 4'hF, done_status);
          end else begin
            axil_read(address, value, done_status);
          end
        end
        begin
          @(negedge axil_aclk);
          wait_cycles(offset > 0 ? offset : 0);
          if (kind == SWEEP_ALL) begin
            rst_n = 1'b0;
            axil_aresetn = 1'b0;
            fork
              begin
                wait_cycles(8);
                rst_n = 1'b1;
              end
              min_rx_reset();
            join
            while (axil_aclk !== 1'b1) begin
              @(negedge clk);
            end
            repeat (4) @(negedge axil_aclk);
            axil_aresetn = 1'b1;
          end else if (core) begin
            rst_n = 1'b0;
            wait_cycles(8);
            rst_n = 1'b1;
          end else begin
            axil_aresetn = 1'b0;
            repeat (4) @(negedge axil_aclk);
            axil_aresetn = 1'b1;
          end
          reset_end = cycle;
        end
      join
      case (done_status)
        RESP_OKAY: okay_count++;
        RESP_SLVERR: error_count++;
        -1: lost_count++;
        default: fail($sformatf("access caught by a reset at offset %0d: status %0d", offset, done_status));
      endcase
      if (kind == SWEEP_CORE && done_status == -1) begin
        fail($sformatf("rst_n at offset %0d: the access got no response", offset));
      end
      if (kind != SWEEP_CORE && done_status == RESP_SLVERR) begin
        fail($sformatf("axil_aresetn at offset %0d: SLVERR where the access is abandoned or done", offset));
      end

      // an access whose address was taken after a core reset sees the reset values
      after_reset = kind == SWEEP_CORE && axil_address_cycle >= reset_end;
      expected = after_reset ? PAD_TIMEOUT_RESET : old_value;
      if (!write && done_status == RESP_OKAY && value != expected) begin
        fail($sformatf("read at offset %0d returned %08h, expected %08h", offset, value, expected));
      end
      wait_cycles(16);

      // the register holds a legal value and the port works at once
      reg_read(address, value);
      if (core) begin
        expected = write && after_reset && done_status == RESP_OKAY ? (old_value ^ 32'h5A) & 32'hFF : PAD_TIMEOUT_RESET;
        if (value != expected) begin
          fail($sformatf("PAD_TIMEOUT after rst_n at offset %0d reads %08h, expected %08h", offset, value, expected));
        end
      end else if (value != old_value && !(write && value == ((old_value ^ 32'h5A) & 32'hFF))) begin
        fail($sformatf("PAD_TIMEOUT after axil_aresetn at offset %0d reads %08h, was %08h", offset, value, old_value));
      end
      pad_timeout[6] = value & 255;
      pad_timeout_before[6] = value & 255;
    end
    $display("[%0d] sweep resets=%0d write=%0d: okay %0d slverr %0d abandoned %0d", cycle, kind, write, okay_count,
             error_count, lost_count);
    if (kind == SWEEP_CORE && error_count == 0) begin
      fail("no access caught by rst_n ended with SLVERR");
    end
  endtask

  // Power on from the simulator's random start with every reset at its minimum length. The
  // AXI4-Lite reset counts its cycles once axil_aclk runs again after the core reset.
  task automatic min_power_on();
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    rx_rst_n = 1'b0;
    fork
      begin
        wait_cycles(8);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge rx_clk);
        rx_rst_n = 1'b1;
      end
    join
    while (axil_aclk !== 1'b1) begin
      @(negedge clk);
    end
    repeat (4) @(negedge axil_aclk);
    axil_aresetn = 1'b1;
    while (pkt_tready !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic test_reset_lengths();
    logic [31:0] value;
    int status;
    longint start;
    int length;
    $display("[%0d] reset lengths: power on at the minimum lengths", cycle);
    min_power_on();
    axil_read(REG_ID, value, status);
    if (status != RESP_OKAY || value != ID_VALUE) begin
      fail($sformatf("first read after power on: response %0d data %08h", status, value));
    end
    check_reset_values();
    set_encoders(24, 20, 20);
    rx_traffic = 1;
    rx_valid_percent = 60;

    // random strobes break the scheduler's rules, so frames may stall
    for (int k = 0; k < CARRIERS; k++) begin
      stall_allowed[k] = 1;
    end

    // measure a register access between the two clocks
    start = cycle;
    reg_read(carrier_register(6, CREG_PAD_TIMEOUT), value);
    length = int'(cycle - start);
    $display("[%0d] a carrier register read takes %0d core cycles", cycle, length);

    // core reset alone
    random_phase(1500);
    $display("[%0d] reset lengths: rst_n alone", cycle);
    min_core_reset();
    wait_cycles(20);
    check_reset_values();

    // AXI4-Lite reset alone keeps the registers and the traffic
    random_phase(800);
    $display("[%0d] reset lengths: axil_aresetn alone", cycle);
    min_axil_reset();
    axil_read(REG_ID, value, status, 1);
    if (status != RESP_OKAY || value != ID_VALUE) begin
      fail($sformatf("first read after axil_aresetn: response %0d data %08h", status, value));
    end
    check_first_access("first read after axil_aresetn");
    for (int k = 0; k < CARRIERS; k++) begin
      reg_check(REG_FRAME_LEN + 12'(4 * k), grants.frame_len[k], $sformatf("FRAME_LEN[%0d] after axil_aresetn", k));
    end

    // pass-through reset alone
    $display("[%0d] reset lengths: rx_rst_n alone", cycle);
    min_rx_reset();
    wait_cycles(200);

    // all three together; axil_aresetn counts its cycles while axil_aclk runs
    random_phase(800);
    $display("[%0d] reset lengths: all together", cycle);
    scheduler_flush = 1;
    engine_flush = 1;
    fork
      min_core_reset();
      min_rx_reset();
      begin
        axil_aresetn = 1'b0;
        repeat (4) @(posedge axil_aclk);
        @(negedge axil_aclk);
        axil_aresetn = 1'b1;
        axil_release_cycle = cycle;
      end
    join

    // the edges before and after the stop count as one run, so the read offered as the pin rises
    // has its handshake at the fourth edge
    axil_read(REG_ID, value, status, 1);
    if (status != RESP_OKAY || value != ID_VALUE) begin
      fail($sformatf("first read after all resets: response %0d data %08h", status, value));
    end
    check_first_access("first read after all resets");
    wait_cycles(20);
    check_reset_values();
    check_after_core_reset("after all resets");

    // each reset in each cycle of a transfer between the clocks
    $display("[%0d] reset lengths: sweeps over a register access", cycle);
    sweep_access(SWEEP_CORE, 0, length + 4);
    sweep_access(SWEEP_CORE, 1, length + 4);
    sweep_access(SWEEP_AXIL, 0, length + 4);
    sweep_access(SWEEP_AXIL, 1, length + 4);
    sweep_access(SWEEP_ALL, 0, length + 4);
    sweep_access(SWEEP_ALL, 1, length + 4);
    check_after_core_reset("after the sweeps");
    rx_traffic = 0;
    wait_cycles(20);
  endtask

  // Run 4: register access

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] read_value;
    int write_status;
    int read_status;
    logic [11:0] address;
    power_on();
    set_encoders(16, 0, 0);

    // reset values of every register
    $display("[%0d] registers: reset values", cycle);
    check_reset_values();

    // unused addresses answer SLVERR, and reads there return 0
    $display("[%0d] registers: addresses outside the map", cycle);
    for (int index = 0; index < 12; index++) begin
      case (index)
        0: address = 12'h010;
        1: address = 12'h014;
        2: address = 12'h01C;
        3: address = 12'h0A0;
        4: address = 12'h0FC;
        5: address = 12'h200;
        6: address = 12'h204;
        7: address = 12'h800;
        8: address = 12'hFFC;
        9: address = 12'h018;
        10: address = 12'h0C0;
        default: address = 12'h3F0;
      endcase
      reg_read(address, value, RESP_SLVERR);
      if (value !== 32'h0) begin
        fail($sformatf("read of %03h outside the map returned %08h", address, value));
      end
      reg_write(address, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    check_reset_values();

    // address bits 1:0 are not decoded
    reg_check(12'h001, ID_VALUE, "ID at 001");
    reg_check(12'h067, 0, "FRAME_LEN[0] at 067");

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0, 4'hF);
    reg_write(REG_PARAMS, 32'h0, 4'hF);
    reg_write(REG_BOUNDARY + 12'h4, 32'h1234, 4'hF);
    reg_write(carrier_register(2, CREG_STATUS), 32'hFF, 4'hF);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    reg_check(REG_PARAMS, PARAMS_VALUE, "PARAMS after a write");
    reg_check(REG_BOUNDARY + 12'h4, 0, "BOUNDARY[1] after a write");
    reg_check(carrier_register(2, CREG_STATUS), 0, "STATUS[2] after a write");

    // write strobes on FRAME_LEN and PAD_TIMEOUT
    $display("[%0d] registers: write strobes", cycle);
    for (int k = 0; k < CARRIERS; k++) begin
      reg_write(REG_FRAME_LEN + 12'(4 * k), 32'hA5C3_9600 | k, 4'hF);
    end
    for (int k = 0; k < CARRIERS; k++) begin
      reg_check(REG_FRAME_LEN + 12'(4 * k), 32'h00C3_9600 | k, $sformatf("FRAME_LEN[%0d]", k));
    end
    reg_write(REG_FRAME_LEN, 32'h1122_3344, 4'h1);
    reg_check(REG_FRAME_LEN, 32'h00C3_9644, "FRAME_LEN[0] after strobe 0001");
    reg_write(REG_FRAME_LEN, 32'h1122_3344, 4'h2);
    reg_check(REG_FRAME_LEN, 32'h00C3_3344, "FRAME_LEN[0] after strobe 0010");
    reg_write(REG_FRAME_LEN, 32'h1122_3344, 4'hC);
    reg_check(REG_FRAME_LEN, 32'h0022_3344, "FRAME_LEN[0] after strobe 1100");
    reg_write(REG_FRAME_LEN, 32'hFFFF_FFFF, 4'h0);
    reg_check(REG_FRAME_LEN, 32'h0022_3344, "FRAME_LEN[0] after strobe 0000");
    for (int k = 0; k < CARRIERS; k++) begin
      reg_write(carrier_register(k, CREG_PAD_TIMEOUT), 32'hFFFF_FF00 | (k * 17), 4'hF);
    end
    for (int k = 0; k < CARRIERS; k++) begin
      reg_check(carrier_register(k, CREG_PAD_TIMEOUT), k * 17, $sformatf("PAD_TIMEOUT[%0d]", k));
    end
    reg_write(carrier_register(3, CREG_PAD_TIMEOUT), 32'h0000_00EE, 4'hE);
    reg_check(carrier_register(3, CREG_PAD_TIMEOUT), 51, "PAD_TIMEOUT[3] after strobe 1110");
    reg_write(carrier_register(3, CREG_PAD_TIMEOUT), 32'h0000_00EE, 4'h1);
    reg_check(carrier_register(3, CREG_PAD_TIMEOUT), 32'hEE, "PAD_TIMEOUT[3] after strobe 0001");
    reg_write(carrier_register(3, CREG_PAD_TIMEOUT), 32'h0000_0011, 4'h0);
    reg_check(carrier_register(3, CREG_PAD_TIMEOUT), 32'hEE, "PAD_TIMEOUT[3] after strobe 0000");

    // alternate strobes across the carriers, so each write follows one with other strobes
    for (int k = 0; k < CARRIERS; k++) begin
      reg_write(carrier_register(k, CREG_PAD_TIMEOUT), 32'h0000_0040 + k, k % 2 == 0 ? 4'h1 : 4'h0);
    end
    for (int k = 0; k < CARRIERS; k++) begin
      value = k % 2 == 0 ? 32'h40 + k : (k == 3 ? 32'hEE : k * 17);
      reg_check(carrier_register(k, CREG_PAD_TIMEOUT), value, $sformatf("PAD_TIMEOUT[%0d] after alternate strobes", k));
    end

    // a write and a read in one cycle: the write goes first
    $display("[%0d] registers: write and read in one cycle", cycle);
    for (int round = 0; round < 3; round++) begin
      value = 32'h0001_0000 + round * 32'h111;
      fork
        axil_write(REG_FRAME_LEN + 12'h1C, value, 4'hF, write_status);
        axil_read(REG_FRAME_LEN + 12'h1C, read_value, read_status);
      join
      if (write_status != RESP_OKAY || read_status != RESP_OKAY || read_value != value) begin
        fail($sformatf("write and read in one cycle: read %08h, expected the new value %08h", read_value, value));
      end
    end

    registers_read_priority();
    registers_read_before_back_to_back_writes();
    registers_reset_in_ready_cycle();

    // two writes to one register in a row, then a read
    reg_write(carrier_register(5, CREG_PAD_TIMEOUT), 32'h11, 4'hF);
    reg_write(carrier_register(5, CREG_PAD_TIMEOUT), 32'h22, 4'hF);
    reg_check(carrier_register(5, CREG_PAD_TIMEOUT), 32'h22, "PAD_TIMEOUT[5] after two writes");

    // counters: a write with a strobe bit clears, a write without one does not
    $display("[%0d] registers: counter clear", cycle);
    for (int k = 0; k < CARRIERS; k++) begin
      reg_write(REG_FRAME_LEN + 12'(4 * k), 0, 4'hF);
      grants.frame_len[k] = 0;
    end
    wait_cycles(16);
    void'(plan_region(4, 5, 0, 1, 1, 1024, 1, FILL_NONE));
    void'(plan_region(4, 7, 0, 1, 1, 1024, 1, FILL_NONE));
    wait_cycles(40);
    reg_check(REG_REJECTED + 12'h10, 2, "REJECTED[4]");
    reg_check(REG_REJECT_INFO, 32'h8000_0024, "REJECT_INFO");
    reg_write(REG_REJECTED + 12'h10, 32'h0, 4'h0);
    reg_check(REG_REJECTED + 12'h10, 2, "REJECTED[4] after a write without strobes");
    reg_write(REG_REJECTED + 12'h10, 32'h0, 4'h8);
    model_rejected[4] = 0;
    reg_check(REG_REJECTED + 12'h10, 0, "REJECTED[4] after a clear");
    reg_write(REG_REJECT_INFO, 32'h0, 4'h1);
    model_reject_info = 0;
    reg_check(REG_REJECT_INFO, 0, "REJECT_INFO after a clear");
    reg_check(REG_BOUNDARY + 12'h10, 0, "BOUNDARY[4]");
    wait_cycles(20);
    check_counters("registers");

    // region sizes near the 24-bit frame length, then a core reset clears them
    $display("[%0d] registers: region sizes near the frame length limit", cycle);
    registers_large_regions();
    $display("[%0d] registers: rst_n with regions queued", cycle);
    min_core_reset();
    wait_cycles(20);
    check_reset_values();
    registers_read_caught_by_core_reset();
    registers_back_to_back();
  endtask

  // A read sampled at an earlier edge than the write valids is taken before the write (interface
  // specification, Registers). First form: a write and a read offered at one edge, the write first,
  // then a second write offered at the edge after the first write's response, while the read has
  // waited since the first write's handshake. Second form: a read offered while a write runs, and a
  // second write at the edge after the first one's response. In both the read comes before the
  // second write and returns the first write's value.
  task automatic registers_read_priority();
    logic [31:0] read_value;
    int first_status;
    int second_status;
    int read_status;
    bit first_done;
    bit read_started_late;
    logic [31:0] frame_len_kept;
    logic [31:0] pad_timeout_kept;
    reg_read(REG_FRAME_LEN, frame_len_kept);
    reg_read(carrier_register(2, CREG_PAD_TIMEOUT), pad_timeout_kept);
    $display("[%0d] registers: a read waiting since an earlier edge goes before the next write", cycle);
    for (int round = 0; round < 2; round++) begin
      logic [11:0] address;
      logic [31:0] first_value;
      logic [31:0] second_value;
      address = round == 0 ? REG_FRAME_LEN : carrier_register(2, CREG_PAD_TIMEOUT);
      first_value = round == 0 ? 32'h1 : 32'd11;
      second_value = round == 0 ? 32'h2 : 32'd22;
      first_done = 0;
      read_started_late = 0;
      fork
        begin
          axil_write(address, first_value, 4'hF, first_status);
          first_done = 1;
          axil_write(address, second_value, 4'hF, second_status, 1);
        end
        begin
          if (round == 1) begin
            // offered while the first write waits for the carrier
            repeat (4) @(negedge axil_aclk);
            read_started_late = first_done;
            axil_read(address, read_value, read_status, 1);
          end else begin
            axil_read(address, read_value, read_status);
          end
        end
      join
      if (read_started_late) begin
        fail($sformatf("bench: read priority round %0d: the read was offered after the first write ended", round));
      end
      if (first_status != RESP_OKAY || second_status != RESP_OKAY || read_status != RESP_OKAY) begin
        fail($sformatf("read priority round %0d: responses %0d %0d %0d", round, first_status, second_status,
                       read_status));
      end
      if (read_value !== first_value) begin
        fail($sformatf("read priority round %0d: the read of %03h returned %08h, expected %08h from the write before it",
                       round, address, read_value, first_value));
      end
      reg_check(address, second_value, $sformatf("read priority round %0d, after the second write", round));
    end
    reg_write(REG_FRAME_LEN, frame_len_kept, 4'hF);
    reg_write(carrier_register(2, CREG_PAD_TIMEOUT), pad_timeout_kept, 4'hF);
  endtask

  // AXI4-Lite master stepped on the core clock, for accesses whose valids change at chosen edges.
  // The bench samples the slave after every falling edge of clk; an axil_aclk edge rose in between
  // where axil_aclk was low at the sample before and is high now, and a handshake was made there
  // where the valid was high and the ready high at the sample before.
  typedef struct {
    bit aclk_low;
    bit write_ready;
    bit read_ready;
    bit write_response;
    bit read_response;
    logic [31:0] rdata;
  } axil_sample_t;

  function automatic axil_sample_t axil_sample();
    axil_sample_t sample;
    sample.aclk_low = axil_aclk === 1'b0;
    sample.write_ready = axil_awready === 1'b1 && axil_wready === 1'b1;
    sample.read_ready = axil_arready === 1'b1;
    sample.write_response = axil_bvalid === 1'b1;
    sample.read_response = axil_rvalid === 1'b1;
    sample.rdata = axil_rdata;
    return sample;
  endfunction

  // Writes offered back to back (interface specification, Registers; the AMBA AXI protocol lets a
  // master present its next write in the cycle after the previous write's handshake): W1 and a read
  // R of FRAME_LEN[0] are offered at one edge, and W2 and W3 each right after the previous write's
  // handshake, so that the write valids are high at every edge. The write valids sampled at W1's
  // handshake belong to W1, so R was sampled first: it must be taken after W1 and before W2, and
  // return 1.
  task automatic registers_read_before_back_to_back_writes();
    logic [31:0] kept;
    logic [31:0] read_value;
    logic [31:0] values [3];
    axil_sample_t prior;
    int writes_taken;
    int writes_answered;
    int writes_before_read;
    bit read_taken;
    bit read_answered;
    int waited;
    values = '{32'h1, 32'h2, 32'h3};
    reg_read(REG_FRAME_LEN, kept);
    $display("[%0d] registers: a read offered with the first of three back-to-back writes", cycle);
    @(negedge axil_aclk);
    axil_awaddr <= REG_FRAME_LEN;
    axil_wdata <= values[0];
    axil_wstrb <= 4'hF;
    axil_awvalid <= 1'b1;
    axil_wvalid <= 1'b1;
    axil_bready <= 1'b1;
    axil_araddr <= REG_FRAME_LEN;
    axil_arvalid <= 1'b1;
    axil_rready <= 1'b1;
    writes_taken = 0;
    writes_answered = 0;
    writes_before_read = -1;
    read_taken = 0;
    read_answered = 0;
    read_value = 'x;
    waited = 0;
    @(negedge clk);
    #(settle_ns);
    prior = axil_sample();
    while (!(read_answered && writes_answered == 3) && waited < 4000) begin
      @(negedge clk);
      #(settle_ns);
      if (prior.aclk_low && axil_aclk === 1'b1) begin
        if (axil_arvalid && prior.read_ready) begin
          read_taken = 1;
          writes_before_read = writes_taken;
          axil_arvalid = 1'b0;
        end
        if (axil_awvalid && axil_wvalid && prior.write_ready) begin
          writes_taken++;
          if (writes_taken < 3) begin
            axil_wdata = values[writes_taken];
          end else begin
            axil_awvalid = 1'b0;
            axil_wvalid = 1'b0;
          end
        end
        if (axil_bready && prior.write_response) begin
          writes_answered++;
        end
        if (axil_rready && prior.read_response && read_taken) begin
          read_answered = 1;
          read_value = prior.rdata;
          axil_rready = 1'b0;
        end
      end
      prior = axil_sample();
      waited++;
    end
    axil_drop_write();
    axil_drop_read();
    if (!(read_answered && writes_answered == 3)) begin
      fail($sformatf("back-to-back writes: %0d of 3 writes and %0d of 1 read answered", writes_answered,
                     read_answered));
    end
    if (writes_before_read != 1 || read_value !== values[0]) begin
      fail($sformatf("back-to-back writes: the read was taken after %0d writes and returned %08h, expected after 1 and %08h",
                     writes_before_read, read_value, values[0]));
    end
    reg_check(REG_FRAME_LEN, values[2], "FRAME_LEN[0] after back-to-back writes");
    reg_write(REG_FRAME_LEN, kept, 4'hF);
  endtask

  // A read whose ready was high when a core reset stopped axil_aclk is dropped at the first edge
  // after the reset and taken as a new access: its ready rises at the edge that ends cycle 7 after
  // the pin rises and its handshake is at the edge that ends cycle 9 (interface specification,
  // Clocks and resets, Core reset against an AXI4-Lite access). A write of the same register that
  // the master presents after the first edge after the reset is sampled later, so the read goes
  // first and returns the reset value, and the write follows the read's response (section
  // Registers). The read is offered at a sweep of cycles after the reset pin falls, and the cases in
  // which its ready was high while axil_aclk stood stopped are checked.
  task automatic registers_read_caught_by_core_reset();
    for (int form = 0; form < 2; form++) begin
      int caught;
      logic [11:0] address;
      logic [31:0] reset_value;
      string name;
      caught = 0;
      address = form == 0 ? REG_FRAME_LEN + 12'h8 : carrier_register(3, CREG_PAD_TIMEOUT);
      reset_value = form == 0 ? 32'h0 : PAD_TIMEOUT_RESET;
      name = form == 0 ? "FRAME_LEN[2]" : "PAD_TIMEOUT[3]";
      $display("[%0d] registers: a read of %s caught with its ready high by rst_n, then a write", cycle, name);
      for (int offset = 0; offset < 8; offset++) begin
        axil_sample_t prior;
        logic [31:0] read_value;
        longint rise_cycle;
        longint read_cycle;
        int step;
        int length;
        int first_edge;
        bit write_offered;
        bit write_taken;
        bit write_answered;
        bit read_taken;
        bit read_answered;
        bit taken_in_reset;
        bit ready_in_reset;
        bit written_before_read;
        length = 8 + form;
        reg_write(address, 32'h55, 4'hF);
        @(negedge axil_aclk);
        write_offered = 0;
        write_taken = 0;
        write_answered = 0;
        read_taken = 0;
        read_answered = 0;
        taken_in_reset = 0;
        ready_in_reset = 0;
        written_before_read = 0;
        read_value = 'x;
        rise_cycle = -1;
        read_cycle = -1;
        first_edge = 0;
        step = 0;
        #(settle_ns);
        prior = axil_sample();
        while (!(read_answered && write_answered) && step < 4000) begin
          @(negedge clk);
          step++;
          if (step == 1) begin
            rst_n = 1'b0;
          end
          if (step == 1 + length) begin
            rst_n = 1'b1;
          end
          #(settle_ns);
          if (step == 1 + length) begin
            rise_cycle = cycle;
          end
          if (prior.aclk_low && axil_aclk === 1'b1) begin
            if (rise_cycle >= 0 && cycle > rise_cycle) begin
              first_edge++;
            end
            if (axil_arvalid && prior.read_ready) begin
              read_taken = 1;
              read_cycle = cycle;
              taken_in_reset = rise_cycle < 0;
              written_before_read = write_taken;
              axil_arvalid = 1'b0;
            end
            if (axil_awvalid && axil_wvalid && prior.write_ready) begin
              write_taken = 1;
              axil_awvalid = 1'b0;
              axil_wvalid = 1'b0;
            end
            if (axil_bready && prior.write_response) begin
              write_answered = 1;
              axil_bready = 1'b0;
            end
            if (axil_rready && prior.read_response && read_taken) begin
              read_answered = 1;
              read_value = prior.rdata;
              axil_rready = 1'b0;
            end
            // the write is presented after the first edge after the reset
            if (first_edge == 1 && !write_offered) begin
              write_offered = 1;
              axil_awaddr = address;
              axil_wdata = 32'h33;
              axil_wstrb = 4'hF;
              axil_awvalid = 1'b1;
              axil_wvalid = 1'b1;
              axil_bready = 1'b1;
            end
          end
          // the read is offered offset cycles after the reset pin falls
          if (step == 1 + offset) begin
            axil_araddr = address;
            axil_arvalid = 1'b1;
            axil_rready = 1'b1;
          end
          if (step > 1 && rise_cycle < 0 && !read_taken && axil_arready === 1'b1) begin
            ready_in_reset = 1;
          end
          prior = axil_sample();
        end
        axil_drop_write();
        axil_drop_read();
        if (!(read_answered && write_answered)) begin
          fail($sformatf("read caught by rst_n at offset %0d: read answered %0d, write answered %0d", offset,
                         read_answered, write_answered));
        end else if (!taken_in_reset) begin
          // offered before the reset and not taken: first before the write, and with the reset value
          if (ready_in_reset) begin
            caught++;
            // the pin rises in the cycle of rise_cycle + 1, so the edge that ends cycle N after it is
            // seen at the sample of cycle rise_cycle + N + 1
            if (read_cycle != rise_cycle + 10) begin
              fail($sformatf("read of %s caught by rst_n at offset %0d: handshake at the edge that ends cycle %0d after the pin rose, expected 9",
                             name, offset, read_cycle - rise_cycle - 1));
            end
          end
          if (written_before_read) begin
            fail($sformatf("read of %s offered in rst_n at offset %0d was taken after the write", name, offset));
          end
          if (read_value !== reset_value) begin
            fail($sformatf("read of %s caught by rst_n at offset %0d returned %08h, expected the reset value %08h",
                           name, offset, read_value, reset_value));
          end
        end
        wait_cycles(20);
        reg_check(address, 32'h33, $sformatf("%s after the write that followed the read", name));
        reg_write(address, reset_value, 4'hF);
      end
      if (caught == 0) begin
        fail($sformatf("bench: no reset of the sweep caught the read of %s with its ready high", name));
      end
    end
  endtask

  // The master's AXI4-Lite reset falls in the cycle in which the slave's readies are high and the
  // master drops its valids before the next edge, so no handshake is made (AMBA AXI and ACE Protocol
  // Specification, the handshake process and reset). The access must not be carried out, and an
  // access offered as the reset pin rises has its ready at the third edge that samples it high.
  // sampled = 0: the reset falls between edges; sampled = 1: it is low at the edge that takes the
  // valids, and the valids fall after that edge.
  task automatic reset_in_ready_cycle(bit write, bit sampled, logic [11:0] address, logic [31:0] old_value,
                                      logic [31:0] new_value, string label);
    logic [31:0] value;
    int status;
    $display("[%0d] resets: AXI4-Lite reset in the ready cycle, %s", cycle, label);
    @(negedge axil_aclk);
    if (write) begin
      axil_awaddr <= address;
      axil_wdata <= new_value;
      axil_wstrb <= 4'hF;
      axil_awvalid <= 1'b1;
      axil_wvalid <= 1'b1;
      axil_bready <= 1'b1;
    end else begin
      axil_araddr <= address;
      axil_arvalid <= 1'b1;
      axil_rready <= 1'b1;
    end
    if (sampled) begin
      #(settle_ns);
      axil_aresetn = 1'b0;
    end
    @(negedge axil_aclk);
    #(settle_ns);
    if ((write ? axil_awready && axil_wready : axil_arready) !== 1'b1) begin
      fail($sformatf("bench: %s: the readies did not rise after the edge that took the valids", label));
    end
    axil_aresetn = 1'b0;
    axil_drop_write();
    axil_drop_read();
    repeat (4) @(negedge axil_aclk);
    axil_aresetn = 1'b1;
    axil_release_cycle = cycle;
    axil_read(address, value, status, 1);
    check_first_access(label);
    if (status != RESP_OKAY || value !== old_value) begin
      fail($sformatf("%s: %03h reads %08h (response %0d) after the abandoned access, expected %08h", label, address,
                     value, status, old_value));
    end
  endtask

  task automatic registers_reset_in_ready_cycle();
    logic [31:0] frame_len_kept;
    logic [31:0] pad_timeout_kept;
    reg_read(REG_FRAME_LEN + 12'h4, frame_len_kept);
    reg_read(carrier_register(2, CREG_PAD_TIMEOUT), pad_timeout_kept);
    for (int form = 0; form < 8; form++) begin
      logic [11:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      string access;
      string register_name;
      string reset_form;
      address = form % 2 == 0 ? REG_FRAME_LEN + 12'h4 : carrier_register(2, CREG_PAD_TIMEOUT);
      old_value = form % 2 == 0 ? 32'h1000 : 32'h40;
      new_value = form % 2 == 0 ? 32'h1011 : 32'h51;
      access = "read";
      register_name = "PAD_TIMEOUT[2]";
      reset_form = "between edges";
      if (form < 4) begin
        access = "write";
      end
      if (form % 2 == 0) begin
        register_name = "FRAME_LEN[1]";
      end
      if (form / 2 % 2 == 1) begin
        reset_form = "sampled at the edge";
      end
      reg_write(address, old_value, 4'hF);
      reset_in_ready_cycle(form < 4, form / 2 % 2, address, old_value, new_value,
                           $sformatf("%s of %s, reset %s", access, register_name, reset_form));
    end
    reg_write(REG_FRAME_LEN + 12'h4, frame_len_kept, 4'hF);
    reg_write(carrier_register(2, CREG_PAD_TIMEOUT), pad_timeout_kept, 4'hF);
  endtask

  // Grants of one carrier in consecutive cycles: each is checked against the boundary that the grant
  // ahead leaves, zero after one with last set and its sum after one without.
  task automatic registers_back_to_back();
    longint seen;
    $display("[%0d] registers: grants of one carrier in consecutive cycles", cycle);
    set_frame_len(5, 8100);
    seen = grant_cycle[5];

    // 5,400 symbols ending a frame, 6,750 that fit only from zero, then 5,400 that fit only before them
    void'(plan_region(5, 5, 3, 1, 4, 1024, 1, FILL_NONE));
    void'(plan_region(5, 5, 3, 1, 5, 1024, 0, FILL_NONE));
    void'(plan_region(5, 5, 3, 0, 1, 1024, 0, FILL_NONE));
    for (int index = 0; index < 3; index++) begin
      while (grant_cycle[5] == seen) begin
        @(negedge clk);
      end
      if (index > 0 && grant_cycle[5] != seen + 1) begin
        fail($sformatf("bench: grant %0d of carrier 5 came %0d cycles after the one before", index,
                       grant_cycle[5] - seen));
      end
      seen = grant_cycle[5];
    end
    expect_grant(5, REASON_LENGTH, "5,400 symbols in the cycle after 6,750");
    reg_check(REG_BOUNDARY + 12'h14, 6750, "BOUNDARY[5] after grants in consecutive cycles");

    // close the frame with the room left
    void'(plan_region(5, 5, 3, 1, 1, 1024, 1, FILL_NONE));
    expect_grant(5, 0, "the frame's last 1,350 symbols");
    reg_check(REG_BOUNDARY + 12'h14, 0, "BOUNDARY[5] after the frame's last region");
  endtask

  // region size probes
  int size_probes_accepted;
  int size_probes_rejected;

  // Send one grant and compare the verdict and BOUNDARY with the model
  task automatic probe_region_size(int carrier, int modulation, bit short_block, int codewords, bit last,
                                   string label);
    region_t region;
    int reason;
    region.carrier = carrier;
    region.tag = next_tag[carrier];
    region.last = last;
    region.modulation = modulation;
    region.rate = 3;
    region.short_block = short_block;
    region.codewords = codewords;
    region.scale = 1024;
    reason = grants.check(region, 1);
    if (reason == 0) begin
      size_probes_accepted++;
    end else begin
      size_probes_rejected++;
    end
    void'(plan_region(carrier, modulation, 3, short_block, codewords, 1024, last, FILL_NONE));
    expect_grant(carrier, reason, label);
    reg_check(REG_BOUNDARY + 12'(4 * carrier), 32'(grants.boundary[carrier]),
              $sformatf("BOUNDARY[%0d] after %s", carrier, label));
  endtask

  // Products of codewords and rows that reach the high bits, each compared with FRAME_LEN at its
  // exact value. PAD_TIMEOUT is 0 and no packet is sent, so the accepted regions stay queued.
  task automatic registers_large_regions();
    int modulation [CARRIERS] = '{0, 1, 2, 3, 4, 5, 0, 5};
    bit short_block [CARRIERS] = '{0, 0, 0, 0, 0, 0, 1, 1};
    int codewords [CARRIERS] = '{517, 768, 1553, 2071, 2589, 3106, 2071, 4094};
    longint symbols;
    longint room;
    int fit;
    int pick_modulation;
    bit pick_short;
    size_probes_accepted = 0;
    size_probes_rejected = 0;
    for (int k = 0; k < CARRIERS; k++) begin
      set_pad_timeout(k, 0);
    end

    // one codeword too many, exactly the frame, then nothing more fits
    for (int k = 0; k < CARRIERS; k++) begin
      symbols = longint'(codewords[k]) * block_symbols(short_block[k], modulation[k]);
      set_frame_len(k, int'(symbols));
      probe_region_size(k, modulation[k], short_block[k], codewords[k] + 1, 0, "one codeword over FRAME_LEN");
      probe_region_size(k, modulation[k], short_block[k], codewords[k], 0, "a region of exactly FRAME_LEN");
      probe_region_size(k, 5, 1, 1, 1, "a region past a full frame");
    end

    // the largest frame, filled near its end from random modulations
    for (int k = 0; k < CARRIERS; k++) begin
      set_frame_len(k, 24'hFF_FFFF);
      for (int round = 0; round < 3; round++) begin
        pick_modulation = random_range(0, 5);
        pick_short = random_percent(50);
        room = grants.frame_len[k] - grants.boundary[k];
        fit = int'(room / block_symbols(pick_short, pick_modulation));
        if (fit >= 4095) begin
          probe_region_size(k, pick_modulation, pick_short, 4095 - random_range(0, 1500), 0, "a large region");
          continue;
        end
        probe_region_size(k, pick_modulation, pick_short, fit + 1, 0, "one codeword over the rest of the frame");
        if (fit >= 1) begin
          probe_region_size(k, pick_modulation, pick_short, fit, 0, "the rest of the frame");
        end
      end
    end
    $display("[%0d] registers: %0d large regions accepted, %0d rejected", cycle, size_probes_accepted,
             size_probes_rejected);
  endtask

  // Run 5: error and limit cases

  int held_first_tag;

  task automatic expect_grant(int carrier, int reason, string label);
    longint deadline;
    int credits_before;
    logic [31:0] expected_info;
    deadline = cycle + 200;
    while ((scheduler_queue[carrier].size() != 0 || (grant_valid && grant_region.carrier == carrier)) &&
           cycle < deadline) begin
      @(negedge clk);
    end
    wait_cycles(2);
    if (grant_reason[carrier] != reason) begin
      fail($sformatf("%s: model gives reason %0d, the case wants %0d", label, grant_reason[carrier], reason));
    end
    if (reason != 0) begin
      expected_info = 32'h8000_0000 | (32'(reason) << 4) | 32'(carrier);
      reg_check(REG_REJECT_INFO, expected_info, $sformatf("REJECT_INFO after %s", label));
      reg_check(REG_REJECTED + 12'(4 * carrier), model_rejected[carrier], $sformatf("REJECTED[%0d] after %s", carrier, label));
    end
  endtask

  // A region credit returned at once, within a few cycles of the grant
  task automatic expect_prompt_credit(int carrier, int credits, string label);
    longint deadline;
    deadline = cycle + 24;
    while (scheduler_credits[carrier] != credits && cycle < deadline) begin
      @(negedge clk);
    end
    if (scheduler_credits[carrier] != credits) begin
      fail($sformatf("%s: carrier %0d holds %0d region credits, expected %0d", label, carrier,
                     scheduler_credits[carrier], credits));
    end
  endtask

  // carrier 0: a beat without a credit is dropped and counted
  task automatic errors_no_credit();
    int tag;
    $display("[%0d] errors: beat without a credit", cycle);
    tag = next_tag[0];
    send_packet(make_packet(0, tag, 30));
    send_packet(make_packet(0, tag, 40));
    wait_cycles(60);
    nocredit_queue[0].push_back(make_packet(0, tag, 50));
    wait_cycles(60);
    reg_check(REG_NO_CREDIT, 1, "NO_CREDIT[0]");
    void'(plan_region(0, 5, 0, 1, 1, 1024, 1, FILL_NONE));
    send_packet(make_packet(0, tag, 60));
  endtask

  // carrier 1: reason 1, four regions held open without packets
  task automatic errors_reason_credit();
    $display("[%0d] errors: reason 1", cycle);
    set_pad_timeout(1, 0);
    held_first_tag = next_tag[1];
    for (int index = 0; index < 4; index++) begin
      void'(plan_region(1, 5, 2, 1, 1, 1024, 0, FILL_NONE));
    end
    wait_cycles(40);
    void'(plan_region(1, 5, 2, 1, 1, 1024, 1, FILL_NONE, 40, 2000, 1));
    expect_grant(1, REASON_CREDIT, "reason 1");
    wait_cycles(24);
    if (scheduler_credits[1] != 0) begin
      fail("a grant rejected for a missing credit returned a credit");
    end
    reg_check(carrier_register(1, CREG_STATUS), 4, "STATUS[1] with four regions queued");
  endtask

  // carrier 2: reason 2 for each field, each returning its credit
  task automatic errors_reason_fields();
    $display("[%0d] errors: reason 2", cycle);
    void'(plan_region(2, 6, 0, 1, 1, 1024, 0, FILL_NONE));
    expect_grant(2, REASON_FIELDS, "mod 6");
    expect_prompt_credit(2, REGION_CREDITS, "mod 6");
    void'(plan_region(2, 5, 11, 1, 1, 1024, 0, FILL_NONE));
    expect_grant(2, REASON_FIELDS, "rate 11");
    expect_prompt_credit(2, REGION_CREDITS, "rate 11");
    void'(plan_region(2, 5, 0, 1, 0, 1024, 0, FILL_NONE));
    expect_grant(2, REASON_FIELDS, "codewords 0");
    expect_prompt_credit(2, REGION_CREDITS, "codewords 0");
    void'(plan_region(2, 7, 15, 0, 4095, 1024, 1, FILL_NONE));
    expect_grant(2, REASON_FIELDS, "bad fields and too long");
  endtask

  // carrier 3: reason 3 at the frame length, and for a region whose symbols overflow 24 bits
  task automatic errors_reason_length();
    $display("[%0d] errors: reason 3", cycle);
    set_frame_len(3, 5400 + 1350);
    void'(plan_region(3, 5, 0, 0, 1, 1024, 0, FILL_ONE, 20, 100));
    expect_grant(3, 0, "normal 4096-QAM within FRAME_LEN");
    void'(plan_region(3, 5, 0, 1, 2, 1024, 1, FILL_NONE));
    expect_grant(3, REASON_LENGTH, "one symbol too many");
    expect_prompt_credit(3, REGION_CREDITS - 1, "reason 3");
    void'(plan_region(3, 0, 0, 0, 4095, 1024, 1, FILL_NONE));
    expect_grant(3, REASON_LENGTH, "4,095 normal QPSK codewords");
    void'(plan_region(3, 5, 0, 1, 1, 1024, 1, FILL_ONE, 20, 100));
    expect_grant(3, 0, "exactly FRAME_LEN");
    reg_check(REG_BOUNDARY + 12'hC, 0, "BOUNDARY[3] after the last region");
  endtask

  // The block-order rule rejects a normal block after a short one whose C x LANES is above 12.
  function automatic int order_reason(int short_modulation);
    return columns(short_modulation) * LANES > 12 ? REASON_ORDER : 0;
  endfunction

  // Plan one codeword that the case expects with this reason, with a packet only if it is accepted
  function automatic void plan_expected(int carrier, int modulation, bit short_block, bit last, int reason);
    void'(plan_region(carrier, modulation, 3, short_block, 1, 1024, last, reason == 0 ? FILL_ONE : FILL_NONE,
                      20, 100));
  endfunction

  // carrier 4: reason 4 as the lane count gives it, across frames too. At one lane no short block
  // is above 12, so every normal block after a short one is accepted and read in a later frame.
  task automatic errors_reason_order();
    int reason;
    $display("[%0d] errors: reason 4, LANES = %0d", cycle, LANES);
    plan_expected(4, 5, 1, 0, 0);
    expect_grant(4, 0, "short 4096-QAM");
    reason = order_reason(5);
    plan_expected(4, 5, 0, 0, reason);
    expect_grant(4, reason, "normal after short 4096-QAM");
    if (reason != 0) begin
      expect_prompt_credit(4, REGION_CREDITS - 1, "reason 4");
    end
    plan_expected(4, 3, 1, 1, 0);
    expect_grant(4, 0, "short 256-QAM ending the frame");

    // a short grant rejected for its fields leaves the rule as the last accepted region set it
    void'(plan_region(4, 6, 3, 1, 1, 1024, 0, FILL_NONE));
    expect_grant(4, REASON_FIELDS, "short mod 6");
    set_frame_len(4, 25000);
    reason = order_reason(3);
    plan_expected(4, 5, 0, 1, reason);
    expect_grant(4, reason, "normal after short 256-QAM of the frame before");
    void'(plan_region(4, 0, 3, 0, 2, 1024, 1, FILL_NONE));
    expect_grant(4, REASON_LENGTH, "two normal QPSK codewords over FRAME_LEN");
  endtask

  // carrier 5: packets longer than their region, and the header that never straddles. Short blocks at
  // rate index 0 carry 506 bytes a codeword.
  // - one codeword: 600 and 505 do not fit (602 and 507 bytes), 504 fills it exactly;
  // - two codewords: 1000 leaves 10 bytes, 9 is one byte too long, 8 fills the region exactly;
  // - two codewords: 503 leaves 1 byte in codeword 0, so 100 starts in codeword 1 after a pad byte
  //   and uses 103 bytes of the region, the pad byte among them. Of the 404 bytes left, 403 is one
  //   byte too long, and fits only if the region's count leaves out the 103, while 402 fills the
  //   region exactly, and fits only if the count takes no more than the 103.
  task automatic errors_long_packets();
    int tag;
    $display("[%0d] errors: long packets", cycle);
    tag = plan_region(5, 5, 0, 1, 1, 1024, 0, FILL_NONE);
    send_packet(make_packet(5, tag, 600));
    send_packet(make_packet(5, tag, 505));
    send_packet(make_packet(5, tag, 504));
    tag = plan_region(5, 5, 0, 1, 2, 1024, 0, FILL_NONE);
    send_packet(make_packet(5, tag, 1000));
    send_packet(make_packet(5, tag, 9));
    send_packet(make_packet(5, tag, 8));
    tag = plan_region(5, 5, 0, 1, 2, 1024, 1, FILL_NONE);
    send_packet(make_packet(5, tag, 503));
    send_packet(make_packet(5, tag, 100));
    send_packet(make_packet(5, tag, 403));
    send_packet(make_packet(5, tag, 402));
  endtask

  // carrier 6: packets of a rejected region are stale, and a future tag closes regions
  task automatic errors_tags();
    int tag;
    $display("[%0d] errors: stale and future tags", cycle);
    tag = plan_region(6, 5, 1, 1, 1, 1024, 0, FILL_NONE);
    send_packet(make_packet(6, tag, 100));
    tag = plan_region(6, 7, 1, 1, 1, 1024, 0, FILL_NONE);
    send_packet(make_packet(6, tag, 50));
    send_packet(make_packet(6, tag, 60));
    tag = plan_region(6, 5, 1, 1, 2, 1024, 0, FILL_NONE);
    send_packet(make_packet(6, tag, 200));
    send_packet(make_packet(6, tag + 2, 70));
    void'(plan_region(6, 5, 1, 1, 1, 1024, 0, FILL_NONE));
    wait_cycles(600);
    void'(plan_region(6, 5, 1, 1, 1, 1024, 1, FILL_NONE));
  endtask

  // carrier 7: malformed tkeep; the bytes come from the length
  task automatic errors_malformed();
    int tag;
    packet item;
    $display("[%0d] errors: malformed tkeep", cycle);
    tag = plan_region(7, 5, 5, 1, 1, 1024, 1, FILL_NONE);
    item = make_packet(7, tag, 150);
    engine_keep_fault[item.id] = 1;
    send_packet(item);
    item = make_packet(7, tag, 100);
    engine_keep_fault[item.id] = 3;
    send_packet(item);
    item = make_packet(7, tag, 10);
    engine_keep_fault[item.id] = 2;
    send_packet(item);
    item = make_packet(7, tag, 10);
    engine_keep_fault[item.id] = 4;
    send_packet(item);
    send_packet(make_packet(7, tag, 64));
  endtask

  // close the open regions of carrier 1 with their packets, then a stale one
  task automatic errors_close_carrier1();
    wait_cycles(300);
    set_pad_timeout(1, PAD_TIMEOUT_RESET);
    for (int index = 0; index < 4; index++) begin
      send_packet(make_packet(1, held_first_tag + index, 80 + index));
    end
    send_packet(make_packet(1, held_first_tag + 4, 20));
    void'(plan_region(1, 5, 2, 1, 1, 1024, 1, FILL_NONE));
    send_packet(make_packet(1, held_first_tag + 5, 30));
    wait_cycles(1500);
    check_counters("errors");
    if (model_malformed != 3) begin
      fail($sformatf("bench: %0d malformed beats sent, the case wants 3", model_malformed));
    end
    if (packer[5].state.dropped_long != 4 || packer[6].state.discarded != 2) begin
      fail($sformatf("bench: carrier 5 dropped %0d and carrier 6 discarded %0d in the model",
                     packer[5].state.dropped_long, packer[6].state.discarded));
    end
  endtask

  // drain every carrier with one frame, and carrier 4 with a second where the block-order rule
  // accepted its last normal block
  task automatic errors_drain();
    strobe();

    // carrier 4's first frame is the longest, 8,775 symbols at one lane
    wait_frames_done(frame_wait(8775));
    if (order_reason(3) == 0) begin
      strobe();
      wait_frames_done(frame_wait(5400));
    end
    wait_quiet(2000);
    check_counters("errors after the frame");
  endtask

  // every carrier: a stale packet, one too long for its region and a short one, then a pad on timeout
  task automatic errors_every_carrier();
    int tag;
    int dropped_long;
    int discarded;
    $display("[%0d] errors: counter events on every carrier", cycle);
    for (int k = 0; k < CARRIERS; k++) begin
      tag = plan_region(k, 5, 0, 1, 1, 1024, 1, FILL_NONE);
      send_packet(make_packet(k, tag - 1, 40 + k));
      send_packet(make_packet(k, tag, 600));
      send_packet(make_packet(k, tag, 100 + k));
    end
    wait_cycles(1200);
    strobe();
    wait_frames_done(4000);
    wait_quiet(2000);
    for (int k = 0; k < CARRIERS; k++) begin
      packer[k].pending_counts(dropped_long, discarded);
      if (dropped_long == 0 || discarded == 0 || packer[k].padded == 0 || model_codewords[k] == 0 ||
          model_frames[k] == 0) begin
        fail($sformatf("bench: carrier %0d leaves a counter without events", k));
      end
    end
    check_counters("errors on every carrier");
  endtask

  // every carrier: a write without strobes keeps each counter, and one with any strobe bit clears it
  task automatic errors_clear_counters();
    $display("[%0d] errors: carrier counter clear", cycle);
    for (int k = 0; k < CARRIERS; k++) begin
      for (int index = CREG_CODEWORDS; index <= CREG_MISSED; index++) begin
        clear_carrier_counter(k, index, 4'h0);
      end
      check_carrier_counters(k);
      for (int index = CREG_CODEWORDS; index <= CREG_MISSED; index++) begin
        clear_carrier_counter(k, index, 4'(1 << ((k + index) % 4)));
      end
      check_carrier_counters(k);
    end
  endtask

  task automatic test_errors();
    power_on();
    set_encoders(16, 0, 0);
    set_frame_len_all(100000);
    errors_no_credit();
    errors_reason_credit();
    errors_reason_fields();
    errors_reason_length();
    errors_reason_order();
    errors_long_packets();
    errors_tags();
    errors_malformed();
    errors_close_carrier1();
    errors_drain();
    errors_every_carrier();
    errors_clear_counters();
  endtask

  // Run 6: every modulation at both block sizes, several scales, boundaries between regions

  task automatic test_modulations();
    int scales [8] = '{1024, 4095, 0, 1, 2047, 513, 3000, 64};
    power_on();

    // Gaps in the coded streams leave the writer with one word in hand at column ends, where a
    // column's last rows must fit in it or wait for the next word.
    set_encoders(16, 25, 0);
    set_frame_len_all(50000);

    // carriers 0 to 5: one modulation each, normal then short blocks
    void'(plan_region(0, 0, 3, 0, 1, scales[0], 0, FILL_FULL, 40, 3000));
    void'(plan_region(0, 0, 7, 1, 1, scales[1], 1, FILL_FULL, 40, 3000));
    void'(plan_region(1, 1, 4, 0, 1, scales[2], 0, FILL_FULL, 40, 3000));
    void'(plan_region(1, 1, 9, 1, 1, scales[3], 0, FILL_FULL, 40, 3000));
    void'(plan_region(1, 1, 0, 1, 2, scales[4], 1, FILL_FULL, 40, 3000));
    void'(plan_region(2, 2, 5, 0, 1, scales[5], 0, FILL_FULL, 40, 3000));
    void'(plan_region(2, 2, 1, 1, 2, scales[6], 0, FILL_FULL, 40, 3000));
    void'(plan_region(2, 2, 10, 0, 1, scales[1], 1, FILL_FULL, 40, 3000));
    void'(plan_region(3, 3, 6, 0, 2, scales[0], 0, FILL_FULL, 40, 3000));
    void'(plan_region(3, 3, 2, 1, 1, scales[7], 0, FILL_FULL, 40, 3000));
    void'(plan_region(3, 3, 8, 1, 2, scales[1], 1, FILL_FULL, 40, 3000));
    void'(plan_region(4, 4, 7, 0, 2, scales[4], 0, FILL_FULL, 40, 3000));
    void'(plan_region(4, 4, 8, 1, 1, scales[0], 0, FILL_FULL, 40, 3000));
    void'(plan_region(4, 4, 2, 1, 2, scales[1], 1, FILL_FULL, 40, 3000));
    void'(plan_region(5, 5, 9, 0, 2, scales[0], 0, FILL_FULL, 40, 3000));
    void'(plan_region(5, 5, 10, 0, 1, scales[1], 0, FILL_FULL, 40, 3000));
    void'(plan_region(5, 5, 0, 1, 2, scales[6], 0, FILL_FULL, 40, 3000));
    void'(plan_region(5, 5, 4, 1, 2, scales[3], 1, FILL_FULL, 40, 3000));

    // carriers 6 and 7: short 256-QAM regions of one codeword between other modulations and scales,
    // so that at two lanes blocks meet inside a cycle and at one lane in consecutive cycles
    void'(plan_region(6, 3, 5, 1, 1, scales[0], 0, FILL_FULL, 40, 3000));
    void'(plan_region(6, 5, 5, 1, 1, scales[4], 0, FILL_FULL, 40, 3000));
    void'(plan_region(6, 3, 6, 1, 1, scales[6], 0, FILL_FULL, 40, 3000));
    void'(plan_region(6, 1, 7, 1, 1, scales[1], 0, FILL_FULL, 40, 3000));
    void'(plan_region(6, 3, 8, 1, 1, scales[5], 0, FILL_FULL, 40, 3000));
    void'(plan_region(6, 4, 9, 1, 1, scales[0], 0, FILL_FULL, 40, 3000));
    void'(plan_region(6, 3, 3, 1, 1, scales[7], 0, FILL_FULL, 40, 3000));
    void'(plan_region(6, 2, 4, 1, 1, scales[2], 0, FILL_FULL, 40, 3000));
    void'(plan_region(6, 5, 6, 0, 1, scales[1], 1, FILL_FULL, 40, 3000));
    void'(plan_region(7, 3, 9, 1, 1, scales[4], 0, FILL_FULL, 40, 3000));
    void'(plan_region(7, 0, 1, 1, 1, scales[0], 0, FILL_FULL, 40, 3000));
    void'(plan_region(7, 3, 0, 1, 3, scales[1], 0, FILL_FULL, 40, 3000));
    void'(plan_region(7, 2, 10, 1, 1, scales[3], 0, FILL_FULL, 40, 3000));
    void'(plan_region(7, 2, 5, 0, 1, scales[0], 1, FILL_FULL, 40, 3000));

    wait_cycles(3100);
    require_starts = 1;
    strobe();
    require_starts = 0;
    wait_frames_done(frame_wait(40500));
    wait_quiet(4000);
    expect_no_rejections();
    check_counters("modulations");
  endtask

  // Run 7: stalls, encoder back-pressure and padding on timeout

  task automatic test_stalls();
    int tag;
    longint beat_time;
    longint write_time;
    longint first_seen;
    power_on();
    set_encoders(20, 0, 0);
    set_frame_len_all(20000);

    // carriers 0 and 1: random back-pressure on both encoder streams
    encoder_stall_percent[0] = 30;
    encoder_gap_percent[0] = 30;
    encoder_latency[0] = 120;
    encoder_stall_percent[1] = 50;
    encoder_gap_percent[1] = 20;
    plan_shape(0, 1);
    plan_shape(0, 3);
    plan_shape(1, 3);
    plan_shape(1, 1);

    // carrier 2: enc_out_tready held low in mid-packet
    void'(plan_region(2, 5, 9, 0, 1, 1024, 0, FILL_FULL, 3000, 9000));
    void'(plan_region(2, 5, 9, 1, 2, 1024, 1, FILL_FULL, 3000, 9000));

    // carrier 3: a slow encoder holds three codewords
    encoder_latency[3] = 700;
    plan_shape(3, 1);

    // carrier 4: one packet for a region of six codewords
    tag = plan_region(4, 5, 9, 1, 6, 1024, 1, FILL_ONE, 100, 400);

    // carriers 6 and 7: traffic beside the stalls
    plan_shape(6, 3);
    plan_shape(7, 1);

    wait_cycles(300);
    $display("[%0d] stalls: enc_out2_tready low", cycle);
    encoder_stop_input[2] = 1;
    wait_cycles(600);
    encoder_stop_input[2] = 0;

    // carrier 5: a PAD_TIMEOUT write while the timeout runs applies from the next cycle
    set_pad_timeout(5, 250);
    tag = plan_region(5, 5, 0, 1, 1, 1024, 1, FILL_ONE, 100, 100);
    while (packer[5].packets.size() == 0) begin
      @(negedge clk);
    end
    beat_time = cycle;
    first_seen = codeword_words_seen[5];
    wait_cycles(120);
    write_time = cycle;
    set_pad_timeout(5, 10);
    while (model_codewords[5] == 0 && cycle < beat_time + 600) begin
      @(negedge clk);
    end
    $display("[%0d] stalls: PAD_TIMEOUT lowered at %0d, codeword done at %0d", cycle, write_time - beat_time,
             codeword_done_cycle[5] - beat_time);
    if (model_codewords[5] == 0 || codeword_done_cycle[5] > beat_time + 250 || codeword_done_cycle[5] < write_time) begin
      fail($sformatf("padding after the PAD_TIMEOUT write came %0d cycles after the packet",
                     codeword_done_cycle[5] - beat_time));
    end

    wait_until_cycle(3300);
    strobe();
    wait_frames_done(frame_wait(8100));
    wait_until_cycle(cycle + 200);
    strobe();
    wait_frames_done(frame_wait(8100));
    wait_quiet(6000);
    if (packer[4].padded != 6) begin
      fail($sformatf("carrier 4 padded %0d codewords on timeout, expected 6", packer[4].padded));
    end
    check_counters("stalls");
  endtask

  // Run 8: pass-through bus

  task automatic test_passthru();
    int in_before;
    int out_before;
    power_on();
    rx_traffic = 1;
    rx_valid_percent = 100;
    wait_cycles(400);
    rx_valid_percent = 55;
    wait_cycles(1200);

    // a core reset leaves the pass-through running
    $display("[%0d] passthru: rst_n", cycle);
    min_core_reset();
    wait_cycles(600);
    rx_valid_percent = 90;
    wait_cycles(600);
    rx_traffic = 0;
    wait_cycles(20);
    $display("rx beats in %0d out %0d", rx_beats_in, rx_beats_out);
    if (rx_beats_out == 0 || rx_beats_in - rx_beats_out > 3) begin
      fail($sformatf("pass-through took %0d beats and gave %0d", rx_beats_in, rx_beats_out));
    end

    // a long pass-through reset under full traffic: nothing goes out and nothing is taken while it lasts
    $display("[%0d] passthru: rx_rst_n for 24 cycles", cycle);
    rx_traffic = 1;
    rx_valid_percent = 100;
    repeat (20) @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (24) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (12) @(negedge rx_clk);
    in_before = rx_beats_in;
    out_before = rx_beats_out;
    repeat (200) @(negedge rx_clk);
    rx_traffic = 0;
    wait_cycles(20);
    $display("rx beats in %0d out %0d after the long reset", rx_beats_in - in_before, rx_beats_out - out_before);
    if (rx_beats_out - out_before < 190 || (rx_beats_in - in_before) - (rx_beats_out - out_before) > 3) begin
      fail($sformatf("pass-through took %0d beats and gave %0d after rx_rst_n", rx_beats_in - in_before,
                     rx_beats_out - out_before));
    end
  endtask

  // Run 9: frame strobe

  task automatic test_strobe();
    longint first;
    power_on();
    set_encoders(16, 0, 0);
    set_frame_len_all(20000);

    // a strobe with nothing ready is missed everywhere
    strobe();
    wait_cycles(20);

    // carriers 0 to 5: frames of 1,350 and 2,700 symbols; 6 and 7: short 256-QAM frames of 2,025
    for (int frame = 0; frame < 4; frame++) begin
      for (int k = 0; k < 6; k++) begin
        void'(plan_region(k, 5, random_range(0, 10), 1, k % 2 + 1, random_scale(), 1, FILL_FULL, 40, 1500));
      end
      void'(plan_region(6, 3, random_range(0, 10), 1, 1, random_scale(), 1, FILL_FULL, 40, 1500));
      void'(plan_region(7, 3, random_range(0, 10), 1, 1, random_scale(), 1, FILL_FULL, 40, 1500));
    end
    wait_cycles(1500);

    // every carrier starts in the same cycle
    strobe();
    first = last_strobe_cycle;
    wait_cycles(SOF_LATENCY + 2);
    for (int k = 0; k < CARRIERS; k++) begin
      if (frame_sof_cycle[k] != first + SOF_LATENCY) begin
        fail($sformatf("carrier %0d sof in cycle %0d after the strobe", k, frame_sof_cycle[k] - first));
      end
    end

    // a strobe while the longer frames run: they count it, the others start
    wait_until_cycle(first + 1350 / LANES + 20);
    strobe();
    wait_until_cycle(first + 2 * (1350 / LANES + 20));
    strobe();

    // a grant and a strobe in one cycle
    wait_until_cycle(first + 3 * (1350 / LANES + 20) + 400);
    void'(plan_region(6, 3, 2, 1, 1, 1024, 1, FILL_FULL, 40, 1500));
    scheduler_hold[6] = 0;
    grant_with_strobe = 1;
    strobe();
    wait_frames_done(6000);
    wait_cycles(1200);
    strobe();
    wait_frames_done(6000);
    wait_cycles(1200);
    strobe();
    wait_frames_done(6000);
    wait_quiet(4000);
    check_counters("strobe");
  endtask

  // Start, run and verdict

  function automatic void initialize();
    grants = new();
    for (int k = 0; k < CARRIERS; k++) begin
      packer[k] = new();
      engine_beat[k] = 0;
      engine_credits[k] = PKT_CREDITS;
      engine_hold[k] = 0;
      last_beat_cycle[k] = 0;
      starve_run[k] = 0;
      starve_max[k] = 0;
      starve_max_before[k] = 0;
      scheduler_credits[k] = REGION_CREDITS;
      scheduler_hold[k] = 0;
      next_tag[k] = 0;
      grant_cycle[k] = 0;
      grant_reason[k] = -1;
      credit_returns[k] = 0;
      encoder_latency[k] = 16;
      encoder_gap_percent[k] = 0;
      encoder_stall_percent[k] = 0;
      encoder_stop_input[k] = 0;
      codeword_done_cycle[k] = 0;
      codeword_word_cycle[k] = 0;
      stall_allowed[k] = 0;
      stall_count[k] = 0;
      symbol_reports[k] = 0;
      enc_out_tready[k] = 1'b0;
      enc_in_tvalid[k] = 1'b0;
      enc_in_tdata[k] = '0;
      enc_in_tlast[k] = 1'b0;
    end
    reset_core_models();
    cycle = 0;
    errors = 0;
    notes = 0;
    finished = 0;
    engine_next = 0;
    packet_count = 0;
    beat_valid = 0;
    beat_nocredit = 0;
    beat_carrier = 0;
    beat_index = 0;
    engine_flush = 0;
    engine_ready_before = 0;
    scheduler_ready_before = 0;
    scheduler_next = 0;
    grant_valid = 0;
    grant_has_credit = 0;
    scheduler_flush = 0;
    grant_with_strobe = 0;
    require_starts = 0;
    figure_symbols = 0;
    figure_cycles = 0;
    figure_frames = 0;
    symbols_checked = 0;
    codewords_checked = 0;
    strobe_request = 0;
    strobe_on_ready = 0;
    strobe_armed = 0;
    ready_rise_cycle = -1;
    grant_ready_rise_cycle = -1;
    strobe_cycle = -1;
    last_strobe_cycle = -1;
    rst_low_run = 0;
    rst_high_run = 0;
    last_low_length = 0;
    s_rst_n = 1'b0;
    s_rst_low_run = 0;
    s_rst_high_run = 0;
    s_last_low_length = 0;
    s_pkt_tready = 1'b0;
    s_pkt_credit = '0;
    s_grant_tready = 1'b0;
    s_grant_credit = '0;
    s_axil_aclk = 1'b0;
    s_axil_ready = '0;
    ready_gate_moved = 0;
    ready_gate_armed = 0;
    ready_gate_reports = 0;
    for (int k = 0; k < CARRIERS; k++) begin
      s_enc_out_tvalid[k] = 1'b0;
      s_enc_out_tdata[k] = '0;
      s_enc_out_tlast[k] = 1'b0;
      s_enc_out_tuser[k] = '0;
      s_enc_in_tready[k] = 1'b0;
      s_sym_valid[k] = '0;
      s_sym_sof[k] = 1'b0;
      s_sym_i[k] = '0;
      s_sym_q[k] = '0;
    end
    rotate_rates = 0;
    rate_turn[0] = 0;
    rate_turn[1] = 0;
    rx_cycle = 0;
    rx_traffic = 0;
    rx_valid_percent = 0;
    rx_low_run = 0;
    rx_beats_in = 0;
    rx_beats_out = 0;
    rx_reports = 0;
    rx_fall_cycle = -100;
    rx_rise_cycle = -100;
    rx_sampled_reset = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      rx_history_valid[slot] = 1'b0;
      rx_history_last[slot] = 1'b0;
      rx_history_data[slot] = '0;
    end
    axil_reset_count = 0;
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    rx_rst_n = 1'b0;
    frame_strobe = 1'b0;
    pkt_tvalid = 1'b0;
    pkt_tdata = '0;
    pkt_tkeep = '0;
    pkt_tlast = 1'b0;
    pkt_tdest = '0;
    pkt_tuser = '0;
    grant_tvalid = 1'b0;
    grant_tdata = '0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_awprot = '0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_arprot = '0;
    axil_rready = 1'b0;
    rx_in_valid = 1'b0;
    rx_in_last = 1'b0;
    rx_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("symbols checked %0d, codewords checked %0d", symbols_checked, codewords_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    int unsigned seed;
    initialize();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    void'(scrambler_word(0));
    $display("test %s, clock period %0.3f ns, seed %0d", test_name, period_ns, seed);
    case (test_name)
      "workload": begin
        max_cycles = 20000 + 40000 / LANES;
      end
      "modulations": begin
        max_cycles = 20000 + 40000 / LANES;
      end
      "reset_lengths": begin
        max_cycles = 40000;
      end
      default: begin
        max_cycles = 30000;
      end
    endcase
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "reset_lengths": test_reset_lengths();
      "registers": test_registers();
      "errors": test_errors();
      "modulations": test_modulations();
      "stalls": test_stalls();
      "passthru": test_passthru();
      "strobe": test_strobe();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #(1.0);
    #(real'(max_cycles) * period_ns);
    fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
    finish_run();
  end

endmodule
