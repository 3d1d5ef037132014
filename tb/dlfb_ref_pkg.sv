// Frame builder reference model

package dlfb_ref_pkg;

  import dlfb_pkg::*;

  // block sizes in coded bits
  localparam int NORMAL_BITS = 64800;
  localparam int SHORT_BITS = 16200;
  localparam int MAX_PAYLOAD_BITS = 58320;
  localparam int MAX_PAYLOAD_WORDS = (MAX_PAYLOAD_BITS + ENC_BITS - 1) / ENC_BITS;

  // grant rejection reasons
  localparam int REASON_CREDIT = 1;
  localparam int REASON_FIELDS = 2;
  localparam int REASON_LENGTH = 3;
  localparam int REASON_ORDER = 4;

  // top registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_REJECT_INFO = 12'h008;
  localparam logic [11:0] REG_MALFORMED = 12'h00C;
  localparam logic [11:0] REG_NO_CREDIT = 12'h020;
  localparam logic [11:0] REG_REJECTED = 12'h040;
  localparam logic [11:0] REG_FRAME_LEN = 12'h060;
  localparam logic [11:0] REG_BOUNDARY = 12'h080;
  localparam logic [11:0] REG_CARRIER = 12'h100;

  // carrier registers, by index j
  localparam int CREG_PAD_TIMEOUT = 0;
  localparam int CREG_STATUS = 1;
  localparam int CREG_CODEWORDS = 2;
  localparam int CREG_FRAMES = 3;
  localparam int CREG_DISCARDED = 4;
  localparam int CREG_DROPPED_LONG = 5;
  localparam int CREG_PADDED = 6;
  localparam int CREG_MISSED = 7;

  // register values after reset
  localparam logic [31:0] ID_VALUE = 32'h444C4642;
  localparam logic [31:0] PARAMS_VALUE = 32'(LANES) | (32'(PKT_CREDITS) << 4) | (32'(REGION_CREDITS) << 8);
  localparam int PAD_TIMEOUT_RESET = 64;
  localparam int COUNTER_MAX = 65535;

  // AXI4-Lite responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // one grant, as the scheduler describes a region
  typedef struct {
    int carrier;
    int tag;
    bit last;
    int modulation;
    int rate;
    bit short_block;
    int codewords;
    int scale;
  } region_t;

  function automatic logic [11:0] carrier_register(int carrier, int index);
    return REG_CARRIER + 12'(32 * carrier + 4 * index);
  endfunction

  function automatic int block_bits(bit short_block);
    return short_block ? SHORT_BITS : NORMAL_BITS;
  endfunction

  function automatic int payload_bits(bit short_block, int rate);
    if (short_block) begin
      return int'(payload_bits_short(4'(rate)));
    end
    return int'(payload_bits_normal(4'(rate)));
  endfunction

  function automatic int codeword_bytes(bit short_block, int rate);
    return payload_bits(short_block, rate) / 8;
  endfunction

  function automatic int payload_words(bit short_block, int rate);
    return (payload_bits(short_block, rate) + ENC_BITS - 1) / ENC_BITS;
  endfunction

  function automatic int coded_words(bit short_block);
    return (block_bits(short_block) + ENC_BITS - 1) / ENC_BITS;
  endfunction

  function automatic int columns(int modulation);
    return 2 * (modulation + 1);
  endfunction

  function automatic longint block_symbols(bit short_block, int modulation);
    return longint'(block_bits(short_block) / columns(modulation));
  endfunction

  function automatic longint region_symbols(region_t region);
    return longint'(region.codewords) * block_symbols(region.short_block, region.modulation);
  endfunction

  function automatic logic [ENC_USER_BITS-1:0] encoder_user(region_t region);
    return {region.short_block, 4'(region.rate)};
  endfunction

  // Pack a grant; the reserved bits carry filler that the block must ignore.
  function automatic logic [GRANT_BITS-1:0] grant_word(region_t region, logic [23:0] reserved);
    logic [GRANT_BITS-1:0] word;
    word = '0;
    word[2:0] = 3'(region.carrier);
    word[6:3] = 4'(region.tag);
    word[7] = region.last;
    word[10:8] = 3'(region.modulation);
    word[14:11] = 4'(region.rate);
    word[15] = region.short_block;
    word[27:16] = 12'(region.codewords);
    word[39:28] = 12'(region.scale);
    word[63:40] = reserved;
    return word;
  endfunction

  function automatic bit fields_valid(region_t region);
    return region.modulation <= MOD_4096QAM && region.rate < RATES && region.codewords != 0;
  endfunction

  // A short block above this many bits per cycle may not be followed by a normal one.
  function automatic bit short_high_order(region_t region);
    return region.short_block && columns(region.modulation) * LANES > 12;
  endfunction

  // Scrambler 1 + x^14 + x^15, restarted at each codeword
  logic [ENC_BITS-1:0] scrambler_table[];

  function automatic void build_scrambler();
    logic [14:0] state;
    logic out;
    scrambler_table = new[MAX_PAYLOAD_WORDS];
    foreach (scrambler_table[index]) begin
      scrambler_table[index] = '0;
    end

    // load stages 1 to 15 with 100101010000000, stage 1 in bit 0
    state = 15'b000000010101001;
    for (int index = 0; index < MAX_PAYLOAD_BITS; index++) begin
      out = state[13] ^ state[14];
      state = {state[13:0], out};
      scrambler_table[index / ENC_BITS][ENC_BITS - 1 - index % ENC_BITS] = out;
    end
  endfunction

  function automatic logic [ENC_BITS-1:0] scrambler_word(int index);
    if (scrambler_table.size() == 0) begin
      build_scrambler();
    end
    return scrambler_table[index];
  endfunction

  // Mask of the bits of word `index` that lie below bit `limit` of the stream
  function automatic logic [ENC_BITS-1:0] word_mask(int index, int limit);
    int first;
    int valid;
    first = index * ENC_BITS;
    if (first + ENC_BITS <= limit) begin
      return '1;
    end
    if (first >= limit) begin
      return '0;
    end
    valid = limit - first;
    return ~((64'd1 << (ENC_BITS - valid)) - 64'd1);
  endfunction

  // Gray level to output sample
  function automatic int symbol_value(int gray, int half_bits, int scale);
    int binary;
    int level;
    int normalized;
    int value;
    binary = gray;
    for (int shifted = gray >> 1; shifted != 0; shifted = shifted >> 1) begin
      binary = binary ^ shifted;
    end
    level = 2 * binary - ((1 << half_bits) - 1);
    normalized = level * (1 << (6 - half_bits));
    value = (normalized * scale) >>> 5;
    if (value > 2047) begin
      value = 2047;
    end
    if (value < -2048) begin
      value = -2048;
    end
    return value;
  endfunction

  // Small generator for packet bytes and filler
  function automatic int unsigned next_random(int unsigned value);
    int unsigned result;
    result = value;
    result = result ^ (result << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  class packet;
    int id;
    int carrier;
    int tag;
    int length;
    int unsigned seed;
    byte unsigned data[];

    function new(int id, int carrier, int tag, int length, int unsigned seed);
      int unsigned value;
      this.id = id;
      this.carrier = carrier;
      this.tag = tag;
      this.length = length;
      this.seed = seed | 1;
      data = new[length];
      value = this.seed;
      foreach (data[index]) begin
        value = next_random(value);
        data[index] = value[15:8];
      end
    endfunction

    function int beats();
      return (length + PKT_BYTES - 1) / PKT_BYTES;
    endfunction

    // Byte `offset` of the packed stream: two header bytes, then the packet
    function byte unsigned stream_byte(int offset);
      if (offset == 0) begin
        return byte'(length >> 8);
      end
      if (offset == 1) begin
        return byte'(length);
      end
      return data[offset - 2];
    endfunction

    // Bytes past the length are filler that the carrier must ignore.
    function logic [PKT_BITS-1:0] beat_data(int index);
      logic [PKT_BITS-1:0] word;
      int unsigned value;
      int position;
      value = seed ^ 32'h5A5A0000 ^ index;
      for (int lane = 0; lane < PKT_BYTES; lane++) begin
        position = index * PKT_BYTES + lane;
        if (position < length) begin
          word[8*lane +: 8] = data[position];
        end else begin
          value = next_random(value);
          word[8*lane +: 8] = value[7:0];
        end
      end
      return word;
    endfunction

    function logic [PKT_BYTES-1:0] beat_keep(int index);
      int count;
      count = length - index * PKT_BYTES;
      if (count >= PKT_BYTES) begin
        return '1;
      end
      return PKT_BYTES'((65'd1 << count) - 65'd1);
    endfunction

    function logic [PKT_USER_BITS-1:0] user();
      return {4'(tag), 16'(length)};
    endfunction
  endclass

  // One coded block as the encoder model returned it, with its region's mapping
  class coded_block;
    int bits;
    int modulation;
    int columns;
    int rows;
    int scale;
    bit short_block;
    bit frame_end;
    int tag;
    int index;
    longint done_cycle;
    logic [ENC_BITS-1:0] words[];

    function new();
      done_cycle = -1;
    endfunction

    function bit coded_bit(int position);
      return words[position / ENC_BITS][ENC_BITS - 1 - position % ENC_BITS];
    endfunction

    // Row `row` read across the columns: column 0 is the first bit of the I label
    function void symbol(int row, output int i_value, output int q_value);
      int half;
      int i_gray;
      int q_gray;
      half = columns / 2;
      i_gray = 0;
      q_gray = 0;
      for (int column = 0; column < half; column++) begin
        i_gray = (i_gray << 1) | int'(coded_bit(column * rows + row));
      end
      for (int column = half; column < columns; column++) begin
        q_gray = (q_gray << 1) | int'(coded_bit(column * rows + row));
      end
      i_value = symbol_value(i_gray, half, scale);
      q_value = symbol_value(q_gray, half, scale);
    endfunction
  endclass

  // Encoder model: systematic, K payload bits then N - K parity bits
  function automatic coded_block encode(logic [ENC_BITS-1:0] payload[$], bit short_block, int rate,
                                        int unsigned filler);
    coded_block block;
    int payload_count;
    int total;
    int full_words;
    int source;
    int unsigned value;
    bit parity;
    block = new();
    payload_count = payload_bits(short_block, rate);
    total = block_bits(short_block);
    block.bits = total;
    block.short_block = short_block;
    block.words = new[(total + ENC_BITS - 1) / ENC_BITS];

    // copy the payload
    full_words = payload_count / ENC_BITS;
    for (int index = 0; index < block.words.size(); index++) begin
      if (index < full_words) begin
        block.words[index] = payload[index];
      end else if (index == full_words && index < payload.size()) begin
        block.words[index] = payload[index] & word_mask(index, payload_count);
      end else begin
        block.words[index] = '0;
      end
    end

    // parity from two taps of the payload and the bit index
    for (int index = 0; index < total - payload_count; index++) begin
      source = payload_count + index;
      parity = block.coded_bit(index % payload_count) ^ block.coded_bit((index * 7 + 3) % payload_count)
               ^ index[0] ^ index[4];
      block.words[source / ENC_BITS][ENC_BITS - 1 - source % ENC_BITS] = parity;
    end

    // fill the bits after N, which the carrier ignores
    value = filler | 1;
    for (int position = total; position < block.words.size() * ENC_BITS; position++) begin
      value = next_random(value);
      block.words[position / ENC_BITS][ENC_BITS - 1 - position % ENC_BITS] = value[3];
    end
    return block;
  endfunction

  // Region checks of the top
  class grant_model;
    longint boundary[CARRIERS];
    longint frame_len[CARRIERS];
    bit short_high[CARRIERS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        boundary[carrier] = 0;
        frame_len[carrier] = 0;
        short_high[carrier] = 0;
      end
    endfunction

    // Reason of rejection, 0 for an accepted grant
    function int check(region_t region, bit credit);
      if (!credit) begin
        return REASON_CREDIT;
      end
      if (!fields_valid(region)) begin
        return REASON_FIELDS;
      end
      if (boundary[region.carrier] + region_symbols(region) > frame_len[region.carrier]) begin
        return REASON_LENGTH;
      end
      if (!region.short_block && short_high[region.carrier]) begin
        return REASON_ORDER;
      end
      return 0;
    endfunction

    function void accept(region_t region);
      if (region.last) begin
        boundary[region.carrier] = 0;
      end else begin
        boundary[region.carrier] += region_symbols(region);
      end
      short_high[region.carrier] = short_high_order(region);
    endfunction
  endclass

  // Packing position of one carrier
  typedef struct {
    int region;
    int codeword;
    int head;
    int offset;
    bit closed;
    int dropped_long;
    int discarded;
  } packer_state_t;

  // Codeword payload check of one carrier
  class packer_model;
    region_t regions[$];
    packet packets[$];
    packer_state_t state;
    int padded;
    int padded_possible;
    int checked;
    bit last_timeout;
    bit last_close;

    function new();
      reset();
    endfunction

    function void reset();
      regions.delete();
      packets.delete();
      state.region = 0;
      state.codeword = 0;
      state.head = 0;
      state.offset = -1;
      state.closed = 0;
      state.dropped_long = 0;
      state.discarded = 0;
      padded = 0;
      padded_possible = 0;
      checked = 0;
    endfunction

    function bit has_region();
      return state.region < regions.size();
    endfunction

    function region_t current_region();
      return regions[state.region];
    endfunction

    // Fill one codeword greedily from `start`; return the bytes and the positions between packets.
    // The result ends at `stop`: 0 full or padded by rule, 1 out of packets, 2 region closed.
    function void fill(packer_state_t start, int bytes, output byte unsigned expected[],
                       output int stop, output packer_state_t final_state,
                       ref int checkpoint_position[$], ref packer_state_t checkpoint_state[$]);
      packer_state_t work;
      region_t region;
      packet head;
      int position;
      int total;
      int difference;
      longint available;
      work = start;
      region = regions[work.region];
      expected = new[bytes];
      foreach (expected[index]) begin
        expected[index] = 8'h00;
      end
      position = 0;
      stop = 0;
      if (work.closed) begin
        final_state = work;
        return;
      end
      forever begin
        if (work.offset >= 0) begin
          head = packets[work.head];
          total = 2 + head.length;
          while (position < bytes && work.offset < total) begin
            expected[position] = head.stream_byte(work.offset);
            position++;
            work.offset++;
          end
          if (work.offset == total) begin
            work.offset = -1;
            work.head++;
          end
          if (position == bytes) begin
            break;
          end
          continue;
        end

        // between packets
        checkpoint_position.push_back(position);
        checkpoint_state.push_back(work);
        if (bytes - position < 2) begin
          break;
        end
        if (work.head >= packets.size()) begin
          stop = 1;
          break;
        end
        head = packets[work.head];
        difference = (head.tag - region.tag) & 15;
        if (difference == 0) begin
          available = longint'(bytes - position) + longint'(region.codewords - work.codeword - 1) * bytes;
          if (2 + head.length <= available) begin
            work.offset = 0;
          end else begin
            work.dropped_long++;
            work.head++;
          end
        end else if (difference < 8) begin
          work.closed = 1;
          stop = 2;
          break;
        end else begin
          work.discarded++;
          work.head++;
        end
      end
      final_state = work;
    endfunction

    // Check one codeword from the encoder port; returns an empty string when it matches.
    function string check_codeword(logic [ENC_BITS-1:0] words[$], logic [ENC_USER_BITS-1:0] user,
                                   bit timeout_legal);
      region_t region;
      int payload_count;
      int bytes;
      int word_count;
      byte unsigned actual[];
      byte unsigned expected[];
      logic [ENC_BITS-1:0] clear;
      logic [ENC_BITS-1:0] tail_mask;
      int stop;
      int mismatch;
      int chosen;
      bit zeros;
      packer_state_t final_state;
      int checkpoint_position[$];
      packer_state_t checkpoint_state[$];
      last_timeout = 0;
      last_close = 0;
      if (!has_region()) begin
        return "codeword with no accepted region";
      end
      region = regions[state.region];
      payload_count = payload_bits(region.short_block, region.rate);
      bytes = payload_count / 8;
      word_count = (payload_count + ENC_BITS - 1) / ENC_BITS;
      if (user !== encoder_user(region)) begin
        return $sformatf("tuser %02h, region tag %0d wants %02h", user, region.tag, encoder_user(region));
      end
      if (words.size() != word_count) begin
        return $sformatf("%0d words, region tag %0d wants %0d", words.size(), region.tag, word_count);
      end

      // descramble, and check the tail bits and the bits after K
      actual = new[bytes];
      for (int index = 0; index < word_count; index++) begin
        if ((words[index] & ~word_mask(index, payload_count)) != '0) begin
          return $sformatf("word %0d has bits after K: %016h", index, words[index]);
        end
        clear = words[index] ^ (scrambler_word(index) & word_mask(index, payload_count));
        tail_mask = word_mask(index, payload_count) & ~word_mask(index, 8 * bytes);
        if ((clear & tail_mask) != '0) begin
          return $sformatf("word %0d has nonzero bits between 8B and K: %016h", index, clear);
        end
        for (int lane = 0; lane < 8; lane++) begin
          if (8 * index + lane < bytes) begin
            actual[8 * index + lane] = clear[63 - 8 * lane -: 8];
          end
        end
      end

      // compare with greedy packing
      fill(state, bytes, expected, stop, final_state, checkpoint_position, checkpoint_state);
      mismatch = -1;
      for (int index = 0; index < bytes; index++) begin
        if (actual[index] != expected[index]) begin
          mismatch = index;
          break;
        end
      end
      if (mismatch < 0) begin
        if (stop == 1) begin
          last_timeout = 1;
        end
        if (stop == 2) begin
          last_close = 1;
        end
      end else begin
        // a timeout may have padded the codeword at an earlier packet boundary
        chosen = -1;
        for (int index = 0; index < checkpoint_position.size(); index++) begin
          if (checkpoint_position[index] <= mismatch) begin
            zeros = 1;
            for (int position = checkpoint_position[index]; position < bytes; position++) begin
              if (actual[position] != 8'h00) begin
                zeros = 0;
                break;
              end
            end
            if (zeros) begin
              chosen = index;
            end
          end
        end
        if (chosen < 0) begin
          return $sformatf("region tag %0d codeword %0d byte %0d of %0d: expected %02h, got %02h",
                           region.tag, state.codeword, mismatch, bytes, expected[mismatch], actual[mismatch]);
        end
        final_state = checkpoint_state[chosen];
        last_timeout = 1;
      end
      if (last_timeout) begin
        padded++;
        if (!timeout_legal) begin
          return $sformatf("region tag %0d codeword %0d padded while packets were due", region.tag, state.codeword);
        end
      end
      if (last_close && timeout_legal) begin
        padded_possible++;
      end

      // move to the next codeword
      state = final_state;
      state.codeword++;
      if (state.codeword == region.codewords) begin
        state.region++;
        state.codeword = 0;
        state.closed = 0;
      end
      checked++;
      while (state.head > 0) begin
        void'(packets.pop_front());
        state.head--;
      end
      return "";
    endfunction

    // Drops and discards, including those of the codeword in progress
    function void pending_counts(output int dropped_long, output int discarded);
      byte unsigned expected[];
      int stop;
      packer_state_t final_state;
      int checkpoint_position[$];
      packer_state_t checkpoint_state[$];
      region_t region;
      dropped_long = state.dropped_long;
      discarded = state.discarded;
      if (!has_region()) begin
        return;
      end
      region = regions[state.region];
      fill(state, codeword_bytes(region.short_block, region.rate), expected, stop, final_state,
           checkpoint_position, checkpoint_state);
      dropped_long = final_state.dropped_long;
      discarded = final_state.discarded;
    endfunction

    // Regions accepted and not yet finished
    function int open_regions();
      return regions.size() - state.region;
    endfunction
  endclass

endpackage
