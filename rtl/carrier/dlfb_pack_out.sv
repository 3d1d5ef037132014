// Scrambled codeword words

module dlfb_pack_out
  import dlfb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // codeword layout, pushed as each codeword starts
  input  logic                     layout_push,
  input  logic [9:0]               layout_last_word,
  input  logic [6:0]               layout_last_bits,
  input  logic [ENC_USER_BITS-1:0] layout_user,
  output logic                     layout_ready,

  // packed words from the ring
  input  logic                     word_ready,
  input  logic [63:0]              word_data,
  output logic                     word_pop,

  // codeword stream
  output logic                     cw_valid,
  input  logic                     cw_ready,
  output logic [ENC_BITS-1:0]      cw_data,
  output logic                     cw_last,
  output logic [ENC_USER_BITS-1:0] cw_user,
  output logic                     cw_sent
);

  localparam logic [14:0] SCRAMBLER_SEED = 15'b000_0000_1010_1001;

  // Two layouts are enough: the ring holds four words and a codeword at
  // least 64, so only the end of one and the start of the next meet.
  logic [9:0]               entry_last_word [2];
  logic [6:0]               entry_last_bits [2];
  logic [ENC_USER_BITS-1:0] entry_user [2];
  logic                     layout_write;
  logic                     layout_read;
  logic [1:0]               layout_count;
  logic                     layout_valid;
  logic                     layout_pop;

  logic [9:0]               word_index;
  logic                     final_word;
  logic                     first_word;
  logic [14:0]              scrambler_state;
  logic [14:0]              scrambler_start;
  logic [14:0]              scrambler_next;
  logic [63:0]              sequence_word;
  logic [63:0]              keep_mask;

  // queue the layouts
  always_ff @(posedge clk) begin
    if (layout_push) begin
      entry_last_word[layout_write] <= layout_last_word;
      entry_last_bits[layout_write] <= layout_last_bits;
      entry_user[layout_write] <= layout_user;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layout_write <= 1'b0;
      layout_read <= 1'b0;
      layout_count <= '0;
    end else begin
      if (layout_push) begin
        layout_write <= !layout_write;
      end
      if (layout_pop) begin
        layout_read <= !layout_read;
      end
      layout_count <= layout_count + 2'(layout_push) - 2'(layout_pop);
    end
  end

  assign layout_ready = (layout_count != 2'd2);
  assign layout_valid = (layout_count != 2'd0);

  // take a word when the output register frees
  assign word_pop = word_ready && layout_valid && (!cw_valid || cw_ready);
  assign final_word = (word_index == entry_last_word[layout_read]);
  assign layout_pop = word_pop && final_word;

  // restart the sequence at every codeword
  assign scrambler_start = first_word ? SCRAMBLER_SEED : scrambler_state;

  dlfb_scrambler u_scrambler (
    .state        (scrambler_start),
    .sequence_word(sequence_word),
    .state_next   (scrambler_next)
  );

  // clear the bits after K in the last word
  assign keep_mask = final_word ? ~(64'hFFFF_FFFF_FFFF_FFFF >> entry_last_bits[layout_read]) : '1;

  always_ff @(posedge clk) begin
    if (word_pop) begin
      cw_data <= (word_data ^ sequence_word) & keep_mask;
      cw_last <= final_word;
      cw_user <= entry_user[layout_read];
      scrambler_state <= scrambler_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      cw_sent <= 1'b0;
      word_index <= '0;
      first_word <= 1'b1;
    end else begin
      if (word_pop) begin
        cw_valid <= 1'b1;
      end else if (cw_ready) begin
        cw_valid <= 1'b0;
      end
      cw_sent <= layout_pop;
      if (layout_pop) begin
        word_index <= '0;
        first_word <= 1'b1;
      end else if (word_pop) begin
        word_index <= word_index + 1'b1;
        first_word <= 1'b0;
      end
    end
  end

endmodule
