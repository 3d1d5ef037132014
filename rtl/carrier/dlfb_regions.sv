// Region descriptor queue

module dlfb_regions
  import dlfb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // accepted descriptors from the port flops
  input  logic                rgn_valid,
  input  logic [RGN_BITS-1:0] rgn_data,

  // current region to the packer
  output logic                head_valid,
  output logic [RGN_BITS-1:0] head,
  output logic [24:0]         head_bytes,
  input  logic                head_pop,

  // occupancy for STATUS
  output logic [2:0]          queued
);

  localparam int DEPTH = REGION_CREDITS;
  localparam int PTR_BITS = $clog2(DEPTH) + 1;

  logic [RGN_BITS-1:0] entry [DEPTH];
  logic [24:0]         entry_bytes [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] size_ptr;
  logic [PTR_BITS-1:0] occupancy;
  logic                entry_load;

  logic                sizing_short;
  logic [3:0]          sizing_rate;
  logic [11:0]         sizing_codewords;
  logic [12:0]         sizing_bytes;
  logic                multiplying;
  logic [3:0]          step;
  logic [11:0]         multiplier;
  logic [12:0]         multiplicand;
  logic [23:0]         product;
  logic [24:0]         product_next;

  assign occupancy = write_ptr - read_ptr;
  assign entry_load = rgn_valid && (occupancy != PTR_BITS'(DEPTH));

  // store descriptors
  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry[write_ptr[PTR_BITS-2:0]] <= rgn_data;
    end
  end

  // Size each region in order of arrival (codewords x B) by shift and add,
  // one multiplier bit a cycle, so the packer finds it ready.
  assign sizing_short = entry[size_ptr[PTR_BITS-2:0]][12];
  assign sizing_rate = entry[size_ptr[PTR_BITS-2:0]][11:8];
  assign sizing_codewords = entry[size_ptr[PTR_BITS-2:0]][24:13];
  assign sizing_bytes = 13'((sizing_short ? payload_bits_short(sizing_rate)
                                          : payload_bits_normal(sizing_rate)) >> 3);

  // the partial product stays below 2^24 until the last step
  assign product_next = {product, 1'b0} + (multiplier[11] ? 25'(multiplicand) : 25'd0);

  always_ff @(posedge clk) begin
    if (!multiplying) begin
      product <= '0;
      multiplier <= sizing_codewords;
      multiplicand <= sizing_bytes;
    end else begin
      product <= product_next[23:0];
      multiplier <= {multiplier[10:0], 1'b0};
    end
    if (multiplying && (step == 4'd11)) begin
      entry_bytes[size_ptr[PTR_BITS-2:0]] <= product_next;
    end
  end

  // sequence the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      size_ptr <= '0;
      multiplying <= 1'b0;
      step <= '0;
    end else begin
      if (entry_load) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (head_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (!multiplying) begin
        multiplying <= (size_ptr != write_ptr);
        step <= '0;
      end else if (step == 4'd11) begin
        multiplying <= 1'b0;
        size_ptr <= size_ptr + 1'b1;
      end else begin
        step <= step + 1'b1;
      end
    end
  end

  // present the oldest sized region
  assign head_valid = (size_ptr != read_ptr);
  assign head = entry[read_ptr[PTR_BITS-2:0]];
  assign head_bytes = entry_bytes[read_ptr[PTR_BITS-2:0]];
  assign queued = 3'(occupancy);

endmodule
