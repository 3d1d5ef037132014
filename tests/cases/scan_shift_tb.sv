// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold every functional input low, with scan shift on
  dlfb_carrier dut (
    .clk(clk),
    .rst_n(1'b0),
    .frame_start(1'b0),
    .pkt_valid(1'b0),
    .pkt_data(512'b0),
    .pkt_last(1'b0),
    .pkt_user(20'b0),
    .pkt_credit(),
    .rgn_valid(1'b0),
    .rgn_data(37'b0),
    .rgn_credit(),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(3'b0),
    .cfg_wdata(8'b0),
    .cfg_wstrb(4'b0),
    .cfg_ack(),
    .cfg_rdata(),
    .enc_out_tvalid(),
    .enc_out_tready(1'b0),
    .enc_out_tdata(),
    .enc_out_tlast(),
    .enc_out_tuser(),
    .enc_in_tvalid(1'b0),
    .enc_in_tready(),
    .enc_in_tdata(64'b0),
    .enc_in_tlast(1'b0),
    .sym_valid(),
    .sym_sof(),
    .sym_i(),
    .sym_q(),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .test_mode(1'b1)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int length [CHAINS];
  logic invert [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];

  function automatic string polarity(logic inverted);
    return inverted ? "inverting" : "non-inverting";
  endfunction

  // Return the shift count at which a chain shows the pattern, or -1
  function automatic int delay_of(int chain, int total, logic inverted);
    int found;
    int mismatches;
    found = -1;
    for (int shift = total - MARGIN - 1; shift >= 0; shift--) begin
      mismatches = 0;
      for (int cycle = shift; cycle < total; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - shift] ^ inverted)) begin
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        found = shift;
      end
    end
    return found;
  endfunction

  initial begin
    int longest;
    int total;
    int failures;
    int flops;
    int parity;

    longest = 0;
    failures = 0;

    // Read the traced chain lengths and polarities
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, flops)) begin
        $display("scan_shift: no length for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      name = $sformatf("parity%0d=%%d", chain);
      if (!$value$plusargs(name, parity)) begin
        $display("scan_shift: no parity for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = flops;
      invert[chain] = parity[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 32'hACE1_0000 + 32'h1357 * (chain + 1);
    end
    total = longest + MARGIN;
    if (total > MAX_CYCLES) begin
      $display("scan_shift: chains longer than %0d flops", MAX_CYCLES - MARGIN);
      $display("SCAN FAIL");
      $finish;
    end
    $display("scan_shift: shifting %0d cycles into %0d chains", total, CHAINS);

    // Shift a pseudo-random pattern, one bit per chain and cycle
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      if (cycle % 200 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end

    // Compare each chain with the pattern delayed by its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first_error;
      int measured;
      logic measured_invert;
      errors = 0;
      first_error = -1;
      for (int cycle = length[chain]; cycle < total; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
          if (first_error < 0) begin
            first_error = cycle;
          end
          errors++;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: length %0d, %s, PASS", chain, length[chain],
                 polarity(invert[chain]));
      end else begin
        failures++;
        $display("chain %0d: length %0d, %s, FAIL: %0d of %0d bits wrong from cycle %0d",
                 chain, length[chain], polarity(invert[chain]),
                 errors, total - length[chain], first_error);

        // Look for the pattern at another length or polarity
        measured_invert = invert[chain];
        measured = delay_of(chain, total, measured_invert);
        if (measured < 0) begin
          measured_invert = ~invert[chain];
          measured = delay_of(chain, total, measured_invert);
        end
        if (measured < 0) begin
          $display("chain %0d: pattern not seen at any length", chain);
        end else begin
          $display("chain %0d: pattern seen at length %0d, %s", chain, measured,
                   polarity(measured_invert));
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
