// Interleaver memory

module dlfb_ilv_mem
  import dlfb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // write port
  input  logic                      wr_en,
  input  logic [2:0]                wr_bank,
  input  logic [SRAM_ADDR_BITS-1:0] wr_addr,
  input  logic [SRAM_BITS-1:0]      wr_data,

  // read port, data two cycles after the request
  input  logic                      rd_en,
  input  logic [2:0]                rd_bank,
  input  logic [SRAM_ADDR_BITS-1:0] rd_addr,
  output logic [SRAM_BITS-1:0]      rd_data
);

  localparam int SELECT_BITS = 16;
  localparam int SELECT_GROUPS = SRAM_BITS / SELECT_BITS;

  logic [BANKS-1:0]          ce_q;
  logic [BANKS-1:0]          we_q;
  logic [SRAM_ADDR_BITS-1:0] addr_q [BANKS];
  logic [SRAM_BITS-1:0]      wdata_q [BANKS];
  logic [SRAM_BITS-1:0]      bank_rdata [BANKS];
  logic [2:0]                rd_bank_d1;

  // register the macro inputs of every bank
  for (genvar k = 0; k < BANKS; k++) begin : g_input
    logic                      bank_write;
    logic                      bank_access;
    logic                      input_clk;
    logic                      ce_reg;
    logic                      we_reg;
    logic [SRAM_ADDR_BITS-1:0] addr_reg;
    logic [SRAM_BITS-1:0]      wdata_reg;

    assign bank_write = wr_en && (wr_bank == 3'(k));
    assign bank_access = bank_write || (rd_en && (rd_bank == 3'(k)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_reg <= 1'b0;
        we_reg <= 1'b0;
      end else begin
        ce_reg <= bank_access;
        we_reg <= bank_write;
      end
    end

    dlfb_clkgate u_input_gate (
      .clk      (clk),
      .enable   (bank_access),
      .test_mode(test_mode),
      .gated_clk(input_clk)
    );

    always_ff @(posedge input_clk) begin
      addr_reg <= bank_write ? wr_addr : rd_addr;
      wdata_reg <= wr_data;
    end

    assign ce_q[k] = ce_reg;
    assign we_q[k] = we_reg;
    assign addr_q[k] = addr_reg;
    assign wdata_q[k] = wdata_reg;
  end

  // macros
  dlfb_sram u_bank0 (
    .clk  (clk),
    .ce   (ce_q[0]),
    .we   (we_q[0]),
    .addr (addr_q[0]),
    .wdata(wdata_q[0]),
    .rdata(bank_rdata[0])
  );

  dlfb_sram u_bank1 (
    .clk  (clk),
    .ce   (ce_q[1]),
    .we   (we_q[1]),
    .addr (addr_q[1]),
    .wdata(wdata_q[1]),
    .rdata(bank_rdata[1])
  );

  dlfb_sram u_bank2 (
    .clk  (clk),
    .ce   (ce_q[2]),
    .we   (we_q[2]),
    .addr (addr_q[2]),
    .wdata(wdata_q[2]),
    .rdata(bank_rdata[2])
  );

  dlfb_sram u_bank3 (
    .clk  (clk),
    .ce   (ce_q[3]),
    .we   (we_q[3]),
    .addr (addr_q[3]),
    .wdata(wdata_q[3]),
    .rdata(bank_rdata[3])
  );

  dlfb_sram u_bank4 (
    .clk  (clk),
    .ce   (ce_q[4]),
    .we   (we_q[4]),
    .addr (addr_q[4]),
    .wdata(wdata_q[4]),
    .rdata(bank_rdata[4])
  );

  dlfb_sram u_bank5 (
    .clk  (clk),
    .ce   (ce_q[5]),
    .we   (we_q[5]),
    .addr (addr_q[5]),
    .wdata(wdata_q[5]),
    .rdata(bank_rdata[5])
  );

  dlfb_sram u_bank6 (
    .clk  (clk),
    .ce   (ce_q[6]),
    .we   (we_q[6]),
    .addr (addr_q[6]),
    .wdata(wdata_q[6]),
    .rdata(bank_rdata[6])
  );

  dlfb_sram u_bank7 (
    .clk  (clk),
    .ce   (ce_q[7]),
    .we   (we_q[7]),
    .addr (addr_q[7]),
    .wdata(wdata_q[7]),
    .rdata(bank_rdata[7])
  );

  // delay the bank select to the read data
  always_ff @(posedge clk) begin
    rd_bank_d1 <= rd_bank;
  end

  // Select each 16 bits of read data by its own copy of the delayed bank
  // select, because one select flop would drive 512 multiplexer inputs.
  // The keep attribute stops synthesis from merging the copies again.
  for (genvar g = 0; g < SELECT_GROUPS; g++) begin : g_select
    logic [2:0] rd_bank_d2;

    (* keep *)
    always_ff @(posedge clk) begin
      rd_bank_d2 <= rd_bank_d1;
    end

    assign rd_data[SELECT_BITS*g +: SELECT_BITS] = bank_rdata[rd_bank_d2][SELECT_BITS*g +: SELECT_BITS];
  end

endmodule
