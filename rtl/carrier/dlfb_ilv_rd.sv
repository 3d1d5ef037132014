// Interleaver read side

module dlfb_ilv_rd
  import dlfb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // blocks from the write side
  input  logic                              blk_done,
  input  logic [16:0]                       blk_meta,
  output logic                              half_release,

  // memory read port
  output logic                              rd_en,
  output logic [2:0]                        rd_bank,
  output logic [SRAM_ADDR_BITS-1:0]         rd_addr,
  input  logic [SRAM_BITS-1:0]              rd_data,

  // frame control
  input  logic                              frame_start_q,
  output logic                              frame_active,
  output logic                              frame_started,
  output logic                              frame_missed,

  // lanes to the mapper
  output logic [LANES-1:0]                  lane_valid,
  output logic                              lane_sof,
  output logic [LANES-1:0][MAX_COLUMNS-1:0] lane_bits,
  output logic [LANES-1:0][2:0]             lane_mod,
  output logic [LANES-1:0][SCALE_BITS-1:0]  lane_scale
);

  localparam int QUEUE_DEPTH = 4;
  localparam int WORD_INDEX_BITS = 9;
  localparam int ROW_BITS = 7;
  localparam int GLOBAL_WORD_BITS = 10;
  localparam int COLUMN_BITS = 4;

  // block descriptor, as on blk_meta
  typedef struct packed {
    logic                  last_of_frame;
    logic [SCALE_BITS-1:0] scale;
    logic                  short_block;
    logic [2:0]            mod;
  } block_meta_t;

  // index of the last word of a column, by block size and modulation
  function automatic logic [WORD_INDEX_BITS-1:0] last_word_index(input logic short_block, input logic [2:0] mod);
    case ({short_block, mod})
      4'b0000: return 9'd506;
      4'b0001: return 9'd253;
      4'b0010: return 9'd168;
      4'b0011: return 9'd126;
      4'b0100: return 9'd101;
      4'b1000: return 9'd126;
      4'b1001: return 9'd63;
      4'b1010: return 9'd42;
      4'b1011: return 9'd31;
      4'b1100: return 9'd25;
      4'b1101: return 9'd21;
      4'b1110: return 9'd21;
      4'b1111: return 9'd21;
      default: return 9'd84;
    endcase
  endfunction

  // index of the word before it
  function automatic logic [WORD_INDEX_BITS-1:0] penultimate_word_index(input logic short_block, input logic [2:0] mod);
    case ({short_block, mod})
      4'b0000: return 9'd505;
      4'b0001: return 9'd252;
      4'b0010: return 9'd167;
      4'b0011: return 9'd125;
      4'b0100: return 9'd100;
      4'b1000: return 9'd125;
      4'b1001: return 9'd62;
      4'b1010: return 9'd41;
      4'b1011: return 9'd30;
      4'b1100: return 9'd24;
      4'b1101: return 9'd20;
      4'b1110: return 9'd20;
      4'b1111: return 9'd20;
      default: return 9'd83;
    endcase
  endfunction

  // rows in the last word of a column
  function automatic logic [ROW_BITS-1:0] last_word_rows(input logic short_block, input logic [2:0] mod);
    case ({short_block, mod})
      4'b0000: return 7'd16;
      4'b0001: return 7'd8;
      4'b0010: return 7'd48;
      4'b0011: return 7'd36;
      4'b0100: return 7'd16;
      4'b1000: return 7'd36;
      4'b1001: return 7'd18;
      4'b1010: return 7'd12;
      4'b1011: return 7'd41;
      4'b1100: return 7'd20;
      4'b1101: return 7'd6;
      4'b1110: return 7'd6;
      4'b1111: return 7'd6;
      default: return 7'd24;
    endcase
  endfunction

  // block descriptors in write order
  block_meta_t           incoming;
  logic [2:0]            queue_mod [QUEUE_DEPTH];
  logic                  queue_short [QUEUE_DEPTH];
  logic [SCALE_BITS-1:0] queue_scale [QUEUE_DEPTH];
  logic                  queue_last [QUEUE_DEPTH];
  logic [1:0]            write_ptr;

  assign incoming = blk_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
    end else if (blk_done) begin
      write_ptr <= write_ptr + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (blk_done) begin
      queue_mod[write_ptr] <= incoming.mod;
      queue_short[write_ptr] <= incoming.short_block;
      queue_scale[write_ptr] <= incoming.scale;
      queue_last[write_ptr] <= incoming.last_of_frame;
    end
  end

  // fetch sequencer

  logic [1:0]                  fetch_ptr;
  logic                        fetch_half;
  logic [WORD_INDEX_BITS-1:0]  fetch_word;
  logic [COLUMN_BITS-1:0]      fetch_column;
  logic [GLOBAL_WORD_BITS-1:0] fetch_global_word;
  logic [WORD_INDEX_BITS-1:0]  fetch_last_word;
  logic [COLUMN_BITS-1:0]      fetch_last_column;
  logic                        slot_busy;
  logic                        slot_start;
  logic                        slot_last;
  logic                        block_last;
  logic                        fetch_short;
  logic [2:0]                  fetch_mod;
  logic                        staged_empty;
  logic                        staged_full;
  logic                        next_load;

  assign fetch_short = queue_short[fetch_ptr];
  assign fetch_mod = queue_mod[fetch_ptr];
  assign slot_start = !slot_busy && staged_empty && (fetch_ptr != write_ptr);
  assign slot_last = fetch_column == fetch_last_column;
  assign block_last = fetch_word == fetch_last_word;

  // step through the columns of one word slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
      fetch_ptr <= 2'd0;
      fetch_half <= 1'b0;
      fetch_word <= '0;
    end else if (slot_start) begin
      slot_busy <= 1'b1;
    end else if (slot_busy && slot_last) begin
      slot_busy <= 1'b0;
      if (block_last) begin
        fetch_ptr <= fetch_ptr + 2'd1;
        fetch_half <= !fetch_half;
        fetch_word <= '0;
      end else begin
        fetch_word <= fetch_word + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      fetch_column <= '0;
      fetch_global_word <= {1'b0, fetch_word};
      fetch_last_word <= last_word_index(fetch_short, fetch_mod);
      fetch_last_column <= {fetch_mod, 1'b1};
    end else if (slot_busy) begin
      fetch_column <= fetch_column + 4'd1;
      fetch_global_word <= fetch_global_word + {1'b0, fetch_last_word} + 10'd1;
    end
  end

  // issue one read a cycle
  logic [COLUMN_BITS-1:0] read_column;
  logic                   read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      half_release <= 1'b0;
    end else begin
      rd_en <= slot_busy;
      half_release <= slot_busy && slot_last && block_last;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank <= {fetch_half, fetch_global_word[1:0]};
    rd_addr <= fetch_global_word[9:2];
    read_column <= fetch_column;
    read_last <= slot_last;
  end

  // follow each read to its data
  logic                   load_valid;
  logic [COLUMN_BITS-1:0] load_column;
  logic                   load_last;
  logic [MAX_COLUMNS-1:0] staged_load;
  logic                   staged_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_last <= 1'b0;
      staged_load <= '0;
      staged_done <= 1'b0;
    end else begin
      load_valid <= rd_en;
      load_last <= rd_en && read_last;
      for (int j = 0; j < MAX_COLUMNS; j++) begin
        staged_load[j] <= load_valid && (load_column == 4'(j));
      end
      staged_done <= load_last;
    end
  end

  always_ff @(posedge clk) begin
    load_column <= read_column;
  end

  // track the staged slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_empty <= 1'b1;
      staged_full <= 1'b0;
    end else begin
      staged_empty <= next_load || (staged_empty && !slot_start);
      staged_full <= staged_done || (staged_full && !next_load);
    end
  end

  // column word queues

  logic [SRAM_BITS-1:0] next_word [MAX_COLUMNS];
  logic [SRAM_BITS-1:0] current_word [MAX_COLUMNS];
  logic                 current_valid;
  logic                 next_valid;
  logic                 current_load;
  logic                 current_done;

  // Every column shifts on the same enables, including columns that the block does not use, so one set of
  // valid flags describes all twelve queues.
  for (genvar j = 0; j < MAX_COLUMNS; j++) begin : g_queue
    logic                 staged_clk;
    logic                 next_clk;
    logic                 current_clk;
    logic [SRAM_BITS-1:0] staged_reg;
    logic [SRAM_BITS-1:0] next_reg;
    logic [SRAM_BITS-1:0] current_reg;

    dlfb_clkgate u_staged_gate (
      .clk      (clk),
      .enable   (staged_load[j]),
      .test_mode(test_mode),
      .gated_clk(staged_clk)
    );

    dlfb_clkgate u_next_gate (
      .clk      (clk),
      .enable   (next_load),
      .test_mode(test_mode),
      .gated_clk(next_clk)
    );

    dlfb_clkgate u_current_gate (
      .clk      (clk),
      .enable   (current_load),
      .test_mode(test_mode),
      .gated_clk(current_clk)
    );

    always_ff @(posedge staged_clk) begin
      staged_reg <= rd_data;
    end

    always_ff @(posedge next_clk) begin
      next_reg <= staged_reg;
    end

    always_ff @(posedge current_clk) begin
      current_reg <= next_reg;
    end

    assign next_word[j] = next_reg;
    assign current_word[j] = current_reg;
  end

  // advance the queues
  assign current_load = next_valid && (current_done || !current_valid);
  assign next_load = staged_full && (!next_valid || current_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      current_valid <= current_load || (current_valid && !current_done);
      next_valid <= next_load || (next_valid && !current_load);
    end
  end

  // read-out position and frame control

  logic [1:0]                 head_ptr;
  logic [2:0]                 head_mod;
  logic                       head_short;
  logic [SCALE_BITS-1:0]      head_scale;
  logic                       head_last;
  logic [1:0]                 follow_ptr;
  logic [WORD_INDEX_BITS-1:0] word_index;
  logic                       at_last_word;
  logic [ROW_BITS-1:0]        rows_left;
  logic [SRAM_BITS-1:0]       row_select;
  logic                       active;
  logic                       first_cycle;
  logic                       stalled;
  logic                       missed_pending;

  assign head_mod = queue_mod[head_ptr];
  assign head_short = queue_short[head_ptr];
  assign head_scale = queue_scale[head_ptr];
  assign head_last = queue_last[head_ptr];
  assign follow_ptr = head_ptr + 2'd1;

  // decide what this cycle reads
  logic [LANES-1:0] lane_in_current;
  logic             frame_end_block;
  logic             need_next;
  logic             word_end;
  logic             advance;
  logic             start;
  logic             strobe_missed;
  logic             stall_start;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_position
    assign lane_in_current[l] = rows_left > ROW_BITS'(l);
  end

  assign frame_end_block = at_last_word && head_last;
  assign need_next = !lane_in_current[LANES-1] && !frame_end_block;
  assign word_end = rows_left <= ROW_BITS'(LANES);
  assign advance = active && current_valid && (next_valid || !need_next);
  assign current_done = advance && word_end;
  assign start = frame_start_q && !active && current_valid;
  assign strobe_missed = frame_start_q && !start;
  assign stall_start = active && !advance && !stalled;

  // find the position after a word boundary
  logic [1:0]                 overflow;
  logic                       next_is_last;
  logic [ROW_BITS-1:0]        next_limit;

  assign overflow = 2'(ROW_BITS'(LANES) - rows_left);
  assign next_is_last = word_index == penultimate_word_index(head_short, head_mod);
  assign next_limit = next_is_last ? last_word_rows(head_short, head_mod) : 7'd64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= 2'd0;
      word_index <= '0;
      at_last_word <= 1'b0;
      rows_left <= 7'd64;
      row_select <= 64'd1;
    end else if (advance) begin
      if (!word_end) begin
        rows_left <= rows_left - ROW_BITS'(LANES);
        row_select <= row_select << LANES;
      end else if (frame_end_block) begin
        head_ptr <= head_ptr + 2'd1;
        word_index <= '0;
        at_last_word <= 1'b0;
        rows_left <= 7'd64;
        row_select <= 64'd1;
      end else if (at_last_word) begin
        head_ptr <= head_ptr + 2'd1;
        word_index <= '0;
        at_last_word <= 1'b0;
        rows_left <= 7'd64 - {5'd0, overflow};
        row_select <= 64'd1 << overflow;
      end else begin
        word_index <= word_index + 9'd1;
        at_last_word <= next_is_last;
        rows_left <= next_limit - {5'd0, overflow};
        row_select <= 64'd1 << overflow;
      end
    end
  end

  // run the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      first_cycle <= 1'b0;
      stalled <= 1'b0;
      missed_pending <= 1'b0;
      frame_started <= 1'b0;
      frame_missed <= 1'b0;
    end else begin
      active <= start || (active && !(current_done && frame_end_block));
      first_cycle <= start || (first_cycle && !advance);
      stalled <= active && !advance;
      frame_started <= start;

      // A strobe and a stall can both be missed in one cycle, so the second event is held for a cycle.
      frame_missed <= strobe_missed || stall_start || missed_pending;
      missed_pending <= (strobe_missed && stall_start) || (missed_pending && (strobe_missed || stall_start));
    end
  end

  assign frame_active = active;

  // bit gather

  // A lane past the end of the current word takes a low bit of the next word, which holds either the next
  // word of the block or word 0 of the next block.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [MAX_COLUMNS-1:0] gathered;
    logic                   next_block;

    for (genvar j = 0; j < MAX_COLUMNS; j++) begin : g_column
      logic current_bit;
      logic next_bit;

      assign current_bit = |(row_select[SRAM_BITS-1-l:0] & current_word[j][SRAM_BITS-1:l]);

      always_comb begin
        next_bit = 1'b0;
        for (int k = 0; k < l; k++) begin
          if (rows_left == ROW_BITS'(l - k)) begin
            next_bit = next_word[j][k];
          end
        end
      end

      assign gathered[j] = lane_in_current[l] ? current_bit : next_bit;
    end

    assign next_block = !lane_in_current[l] && at_last_word;

    // register the lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[l] <= 1'b0;
      end else begin
        lane_valid[l] <= advance && (lane_in_current[l] || !frame_end_block);
      end
    end

    always_ff @(posedge clk) begin
      lane_bits[l] <= gathered;
      lane_mod[l] <= next_block ? queue_mod[follow_ptr] : head_mod;
      lane_scale[l] <= next_block ? queue_scale[follow_ptr] : head_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_sof <= 1'b0;
    end else begin
      lane_sof <= advance && first_cycle;
    end
  end

endmodule
