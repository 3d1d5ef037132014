// Codeword payload layout

module dlfb_codeword_size
  import dlfb_pkg::*;
(
  input  logic        short_block,
  input  logic [3:0]  rate,
  output logic [12:0] payload_bytes,
  output logic [2:0]  fill_bytes,
  output logic [9:0]  last_word,
  output logic [6:0]  last_word_bits
);

  typedef struct packed {
    logic [12:0] payload_bytes;
    logic [2:0]  fill_bytes;
    logic [9:0]  last_word;
    logic [6:0]  last_word_bits;
  } layout_t;

  // B = floor(K / 8) bytes, sent as ceil(K / 64) words
  function automatic layout_t layout_of(input logic short_code, input logic [3:0] code_rate);
    logic [15:0] payload_bits;
    logic [10:0] words;
    layout_t     layout;
    payload_bits = short_code ? payload_bits_short(code_rate) : payload_bits_normal(code_rate);
    words = 11'((17'(payload_bits) + 17'd63) >> 6);
    layout.payload_bytes = payload_bits[15:3];
    layout.fill_bytes = 3'(14'({words, 3'b000}) - 14'(payload_bits[15:3]));
    layout.last_word = 10'(words - 11'd1);
    layout.last_word_bits = 7'(17'(payload_bits) - 17'({words - 11'd1, 6'b000000}));
    return layout;
  endfunction

  // tabulate every block size and rate
  layout_t table_entry [32];
  layout_t selected;

  for (genvar i = 0; i < 32; i++) begin : g_table
    assign table_entry[i] = layout_of(1'(i >> 4), 4'(i));
  end

  assign selected = table_entry[{short_block, rate}];
  assign payload_bytes = selected.payload_bytes;
  assign fill_bytes = selected.fill_bytes;
  assign last_word = selected.last_word;
  assign last_word_bits = selected.last_word_bits;

endmodule
