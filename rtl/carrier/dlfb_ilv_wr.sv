// Interleaver write sequencer

module dlfb_ilv_wr
  import dlfb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // codeword metadata from the packer
  input  logic                      meta_push,
  input  logic [16:0]               meta_data,
  output logic                      meta_ready,

  // coded words from the encoder port
  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [ENC_BITS-1:0]       in_data,
  input  logic                      in_last,

  // half freed by the reader
  input  logic                      half_release,

  // memory write port
  output logic                      wr_en,
  output logic [2:0]                wr_bank,
  output logic [SRAM_ADDR_BITS-1:0] wr_addr,
  output logic [SRAM_BITS-1:0]      wr_data,

  // block written
  output logic                      blk_done,
  output logic [16:0]               blk_meta
);

  localparam int META_DEPTH = 3;

  typedef struct packed {
    logic [8:0] last_word;
    logic [6:0] last_rows;
    logic [3:0] last_column;
  } columns_t;

  // C = 2 (mod + 1) columns of R = N / C rows, W = ceil(R / 64) words each
  function automatic columns_t columns_of(input logic short_block, input logic [2:0] mod);
    int       block_bits;
    int       column_count;
    int       rows;
    int       words;
    columns_t columns;
    block_bits = short_block ? 16200 : 64800;
    column_count = 2 * ((mod > 3'(MOD_4096QAM)) ? MOD_4096QAM + 1 : int'(mod) + 1);
    rows = block_bits / column_count;
    words = (rows + 63) / 64;
    columns.last_word = 9'(words - 1);
    columns.last_rows = 7'(rows - 64 * (words - 1));
    columns.last_column = 4'(column_count - 1);
    return columns;
  endfunction

  columns_t column_table [16];
  columns_t head_columns;

  // metadata queue
  logic [16:0]  meta_entry [META_DEPTH];
  logic [1:0]   meta_write;
  logic [1:0]   meta_read;
  logic [1:0]   meta_count;
  logic [16:0]  meta_head;
  logic         meta_pop;

  // block state
  logic         block_active;
  logic         block_start;
  logic         block_end;
  logic [1:0]   free_halves;
  logic         next_half;
  logic         half;
  logic [8:0]   last_word;
  logic [6:0]   last_rows;
  logic [5:0]   rows_room;
  logic [3:0]   last_column;
  logic [3:0]   column;
  logic [8:0]   column_word;
  logic         column_end;
  logic         final_column;
  logic [9:0]   block_word;
  logic         input_done;

  // bit window over the coded stream
  logic [63:0]  window_old;
  logic [63:0]  window_new;
  logic [1:0]   window_words;
  logic [5:0]   bit_offset;
  logic [5:0]   offset_next;
  logic         offset_zero;
  logic         tail_fits;
  logic         tail_drops;
  logic         drop_if_fire;
  logic [5:0]   take_bits;
  logic [5:0]   offset_sum;
  logic         fits_old;
  logic         word_fire;
  logic         drop_old;
  logic         accept;
  logic [127:0] stream;
  logic [63:0]  shifted;
  logic [63:0]  row_mask;

  // queue metadata until its codeword has been written
  assign meta_ready = (meta_count != 2'(META_DEPTH));
  assign meta_head = meta_entry[meta_read];

  always_ff @(posedge clk) begin
    if (meta_push) begin
      meta_entry[meta_write] <= meta_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_write <= '0;
      meta_read <= '0;
      meta_count <= '0;
    end else begin
      if (meta_push) begin
        meta_write <= (meta_write == 2'(META_DEPTH - 1)) ? 2'd0 : meta_write + 1'b1;
      end
      if (meta_pop) begin
        meta_read <= (meta_read == 2'(META_DEPTH - 1)) ? 2'd0 : meta_read + 1'b1;
      end
      meta_count <= meta_count + 2'(meta_push) - 2'(meta_pop);
    end
  end

  // look up the column layout of the next block
  for (genvar i = 0; i < 16; i++) begin : g_table
    assign column_table[i] = columns_of(1'(i >> 3), 3'(i));
  end

  assign head_columns = column_table[{meta_head[3], meta_head[2:0]}];

  // start a block into a free half, halves in turn from A
  assign block_start = !block_active && (meta_count != '0) && (free_halves != '0);

  always_ff @(posedge clk) begin
    if (block_start) begin
      last_word <= head_columns.last_word;
      last_rows <= head_columns.last_rows;
      rows_room <= 6'(7'd64 - head_columns.last_rows);
      last_column <= head_columns.last_column;
    end
  end

  // fit the next column word from the window
  // A full word leaves the offset as it is. The fit and drop tests of the
  // last column word come from flags set with the offset, to keep the
  // offset adder off the handshake.
  assign take_bits = column_end ? last_rows[5:0] : 6'd0;
  assign fits_old = column_end ? tail_fits : offset_zero;
  assign drop_if_fire = !column_end || tail_drops;
  assign word_fire = block_active && ((window_words == 2'd2) || ((window_words == 2'd1) && fits_old));
  assign offset_sum = bit_offset + take_bits;
  assign drop_old = word_fire && drop_if_fire;
  assign offset_next = block_start ? 6'd0 : (word_fire ? offset_sum : bit_offset);
  assign block_end = word_fire && column_end && final_column;
  assign meta_pop = block_end;

  // take a word while the window has room after this cycle
  assign in_ready = block_active && !input_done && ((window_words != 2'd2) || drop_old);
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      free_halves <= 2'd2;
      next_half <= 1'b0;
      half <= 1'b0;
      column <= '0;
      column_word <= '0;
      column_end <= 1'b0;
      final_column <= 1'b0;
      block_word <= '0;
      input_done <= 1'b0;
      window_words <= '0;
    end else begin
      free_halves <= free_halves - 2'(block_start) + 2'(half_release);

      if (block_start) begin
        block_active <= 1'b1;
        half <= next_half;
        next_half <= !next_half;
        column <= '0;
        column_word <= '0;
        column_end <= 1'b0;
        final_column <= 1'b0;
        block_word <= '0;
        input_done <= 1'b0;
        window_words <= '0;
      end else begin
        if (accept && in_last) begin
          input_done <= 1'b1;
        end

        // step through the columns
        if (word_fire) begin
          block_word <= block_word + 1'b1;
          if (column_end) begin
            column_word <= '0;
            column <= column + 1'b1;
            column_end <= 1'b0;
            final_column <= ((column + 1'b1) == last_column);
          end else begin
            column_word <= column_word + 1'b1;
            column_end <= ((column_word + 1'b1) == last_word);
          end
        end

        // drop the bits after N at the end of the block
        if (block_end) begin
          block_active <= 1'b0;
          window_words <= '0;
        end else begin
          window_words <= window_words - 2'(drop_old) + 2'(accept);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_offset <= '0;
      offset_zero <= 1'b1;
      tail_fits <= 1'b0;
      tail_drops <= 1'b0;
    end else begin
      bit_offset <= offset_next;
      offset_zero <= (offset_next == '0);
      tail_fits <= (offset_next <= rows_room);
      tail_drops <= (offset_next >= rows_room);
    end
  end

  // shift the window, older word first
  always_ff @(posedge clk) begin
    if (drop_old && (window_words == 2'd2)) begin
      window_old <= window_new;
    end else if (accept && (drop_old || (window_words == 2'd0))) begin
      window_old <= in_data;
    end
    if (accept && (drop_old ? (window_words == 2'd2) : (window_words == 2'd1))) begin
      window_new <= in_data;
    end
  end

  // Align the column: row 64w + b of the column goes to bit b, and the rows
  // after R are zero because the macro has no write mask.
  for (genvar b = 0; b < 64; b++) begin : g_stream
    assign stream[b] = window_old[63 - b];
    assign stream[64 + b] = window_new[63 - b];
  end

  assign shifted = 64'(stream >> bit_offset);
  assign row_mask = column_end ? ~(64'hFFFF_FFFF_FFFF_FFFF << last_rows) : '1;

  always_ff @(posedge clk) begin
    if (word_fire) begin
      wr_bank <= {half, block_word[1:0]};
      wr_addr <= block_word[9:2];
      wr_data <= shifted & row_mask;
    end
    if (block_end) begin
      blk_meta <= meta_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      blk_done <= 1'b0;
    end else begin
      wr_en <= word_fire;
      blk_done <= block_end;
    end
  end

endmodule
