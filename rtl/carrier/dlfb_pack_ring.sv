// Byte ring of the packer

module dlfb_pack_ring (
  input  logic         clk,
  input  logic         rst_n,

  // byte chunks, first byte in bits 7:0
  input  logic         chunk_valid,
  input  logic [143:0] chunk_data,
  input  logic [3:0]   chunk_start,
  input  logic [4:0]   chunk_count,

  // whole words, first byte in bits 63:56
  output logic         word_ready,
  output logic [63:0]  word_data,
  input  logic         word_pop
);

  localparam int RING_BYTES = 32;
  localparam int CHUNK_BYTES = 18;

  logic [4:0]   write_pos;
  logic [1:0]   read_word;
  logic [5:0]   stored;
  logic [7:0]   ring [RING_BYTES];

  logic         command_valid;
  logic [143:0] command_data;
  logic [4:0]   command_shift;
  logic [4:0]   command_pos;
  logic [4:0]   command_count;

  logic [8*RING_BYTES-1:0] rotated;
  logic [RING_BYTES-1:0]   byte_enable;

  // register the chunk and its placement
  always_ff @(posedge clk) begin
    command_data <= chunk_data;
    command_shift <= write_pos - 5'(chunk_start);
    command_pos <= write_pos;
    command_count <= chunk_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      write_pos <= '0;
    end else begin
      command_valid <= chunk_valid;
      if (chunk_valid) begin
        write_pos <= write_pos + chunk_count;
      end
    end
  end

  // Rotate the chunk onto its ring position, byte start to byte write_pos,
  // in five steps of 1, 2, 4, 8 and 16 bytes.
  always_comb begin
    logic [8*RING_BYTES-1:0] data;
    logic [RING_BYTES-1:0]   mask;
    data = {{(8*(RING_BYTES-CHUNK_BYTES)){1'b0}}, command_data};
    for (int i = 0; i < RING_BYTES; i++) begin
      mask[i] = (i < CHUNK_BYTES) && (5'(i) < command_count);
    end
    for (int k = 0; k < 5; k++) begin
      if (command_shift[k]) begin
        data = (data << (8 << k)) | (data >> (8*RING_BYTES - (8 << k)));
      end
      if (command_pos[k]) begin
        mask = (mask << (1 << k)) | (mask >> (RING_BYTES - (1 << k)));
      end
    end
    rotated = data;
    byte_enable = mask;
  end

  // write the enabled bytes
  for (genvar i = 0; i < RING_BYTES; i++) begin : g_ring
    always_ff @(posedge clk) begin
      if (command_valid && byte_enable[i]) begin
        ring[i] <= rotated[8*i +: 8];
      end
    end
  end

  // count stored bytes and read whole words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      read_word <= '0;
    end else begin
      stored <= stored + (command_valid ? 6'(command_count) : 6'd0) - (word_pop ? 6'd8 : 6'd0);
      if (word_pop) begin
        read_word <= read_word + 1'b1;
      end
    end
  end

  assign word_ready = (stored >= 6'd8);

  for (genvar i = 0; i < 8; i++) begin : g_word
    assign word_data[63 - 8*i -: 8] = ring[{read_word, 3'(i)}];
  end

endmodule
