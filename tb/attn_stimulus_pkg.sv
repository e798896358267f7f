package attn_stimulus_pkg;

  import attn_model_pkg::*;

  // DESCRIPTORS
  localparam int OPCODE_QUERY = 1;
  localparam int OPCODE_TILE = 2;
  localparam int OPCODE_FINISH = 3;

  // TILE DATA STYLES
  localparam int PAD_HIGH = 0;             // padding tokens align with the query and score far above the rest
  localparam int PAD_RANDOM = 1;

  localparam int EXTREME_RANDOM = 0;
  localparam int EXTREME_HIGH = 1;
  localparam int EXTREME_LOW = 2;
  localparam int EXTREME_TINY = 3;
  localparam int EXTREME_NAN = 4;

  localparam int QUERY_BEAT = -2;

  // QUEUE ENTRIES
  typedef struct packed {
    logic [63:0] data;
    int gap;                               // idle cycles before the item is offered
  } descriptor_item_t;

  typedef struct packed {
    logic [255:0] data;
    int gap;
    int tile;                              // tile number on a first beat, QUERY_BEAT on a query beat, else -1
  } fill_item_t;

  typedef struct packed {
    logic [255:0] data;
    logic last;
    int pair;
    int beat;
  } expected_beat_t;

  // RANDOM VALUES
  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // Descriptors, fill beats and expected result beats in port order, with the model kept in step
  class stimulus_plan;

    descriptor_item_t descriptors [$];
    fill_item_t beats [$];
    expected_beat_t results [$];
    attn_engine_model engine;

    query_t query;                         // queries of the next QUERY
    tile_t tile;                           // latent words of the next TILE
    int pairs;
    int tiles_in_pair [BANKS];

    // every tile sent, for the throughput figure
    int tile_bank [$];
    int tile_pair [$];
    int tile_index [$];
    longint tile_accept [$];
    int tile_wait [$];

    function new();
      engine = new();
      pairs = 0;
      tiles_in_pair = '{default: 0};
    endfunction

    // After a main reset nothing in flight survives and every bank is empty
    function void flush();
      descriptors.delete();
      beats.delete();
      results.delete();
      tiles_in_pair = '{default: 0};
      engine.reset();
    endfunction

    // SENDING
    // Ignored descriptor bits carry random values
    function logic [63:0] descriptor(int opcode, int bank, int count);
      logic [63:0] word;
      word = {$urandom, $urandom};
      word[63:60] = 4'(opcode);
      if (opcode == OPCODE_TILE) begin
        word[17:16] = 2'(bank);
        word[4:0] = 5'(count);
      end
      return word;
    endfunction

    function void send_descriptor(logic [63:0] word, int gap);
      descriptor_item_t item;
      item.data = word;
      item.gap = gap;
      descriptors.push_back(item);
    endfunction

    function void send_query();
      fill_item_t item;
      send_descriptor(descriptor(OPCODE_QUERY, 0, 0), 0);
      for (int b = 0; b < QUERY_BEATS; b++) begin
        item.data = {query[2 * b + 1], query[2 * b]};
        item.gap = 0;
        item.tile = QUERY_BEAT;
        beats.push_back(item);
      end
      engine.load_query(query);
    endfunction

    // beat_gap_max spaces the beats out at random, and pause holds the stream in the middle of the tile
    function void send_tile(int bank, int count, int beat_gap_max = 0, int pause = 0);
      fill_item_t item;
      send_descriptor(descriptor(OPCODE_TILE, bank, count), 0);
      tile_bank.push_back(bank);
      tile_pair.push_back(pairs);
      tile_index.push_back(tiles_in_pair[bank]);
      tile_accept.push_back(-1);
      tile_wait.push_back(0);
      tiles_in_pair[bank]++;
      for (int b = 0; b < TILE_BEATS; b++) begin
        item.data = {tile[4 * b + 3], tile[4 * b + 2], tile[4 * b + 1], tile[4 * b]};
        item.gap = (beat_gap_max > 0) ? pick(0, beat_gap_max) : 0;
        if (b == TILE_BEATS / 2) item.gap += pause;
        item.tile = (b == 0) ? tile_bank.size() - 1 : -1;
        beats.push_back(item);
      end
      engine.apply_tile(bank, tile, count);
    endfunction

    function void send_finish();
      result_t result;
      expected_beat_t item;
      send_descriptor(descriptor(OPCODE_FINISH, 0, 0), 0);
      engine.finish(result);
      for (int i = 0; i < RESULT_BEATS; i++) begin
        item.data = result[i];
        item.last = (i % HEAD_BEATS) == ROWS;
        item.pair = pairs;
        item.beat = i;
        results.push_back(item);
      end
      pairs++;
      tiles_in_pair = '{default: 0};
    endfunction

    // Opcodes 0 and 4..15 are dropped by the engine
    function void send_illegal(int opcode);
      send_descriptor(descriptor(opcode, pick(0, 3), pick(0, 31)), 0);
    endfunction

    // QUERIES
    local function logic [15:0] extreme_bf16();
      int exponent;
      case ($urandom_range(9))
        0: exponent = 0;
        1: exponent = 255;
        2: exponent = 254;
        3: exponent = pick(1, 20);
        4: exponent = pick(100, 117);
        default: exponent = pick(118, 136);
      endcase
      return {1'($urandom), 8'(exponent), 7'($urandom)};
    endfunction

    // Head 1 is head 0 with every fourth sign flipped, so that the two heads score differently
    function void make_query(bit extreme);
      logic [15:0] element [KEY_LENGTH];
      logic [15:0] value;
      for (int i = 0; i < KEY_LENGTH; i++)
        element[i] = extreme ? extreme_bf16() : {1'($urandom), 8'(pick(121, 124)), 7'($urandom)};
      for (int h = 0; h < HEADS; h++)
        for (int i = 0; i < KEY_LENGTH; i++) begin
          value = element[i];
          if (h == 1) begin
            value[6:0] = 7'($urandom);
            if (i % 4 == 1) value[15] = ~value[15];
          end
          query[HEAD_QUERY_WORDS * h + i / 8][16 * (i % 8) +: 16] = value;
        end
    endfunction

    // Zero elements of either sign only, so that every valid token scores 0
    function void make_zero_query();
      for (int w = 0; w < QUERY_WORDS; w++)
        for (int e = 0; e < 8; e++)
          query[w][16 * e +: 16] = {1'($urandom), 8'd0, 7'($urandom)};
    endfunction

    // Head h scores rotary key element h alone, with a weight of 1.0
    function void make_rotary_query();
      make_zero_query();
      query[VALUE_LENGTH / 8][15:0] = 16'h3F80;
      query[HEAD_QUERY_WORDS + VALUE_LENGTH / 8][31:16] = 16'h3F80;
    endfunction

    local function bit query_sign(int index);
      return query[index / 8][16 * (index % 8) + 15];
    endfunction

    // Query exponent of element i in head h for make_clamp_query, 140 to 159
    local function int clamp_exponent(int head, int index);
      return 140 + (index / 4 + 3 * head) % 20;
    endfunction

    // Large exponents only, so that small FP8 keys give products near the 2^31 clamp
    function void make_clamp_query();
      for (int h = 0; h < HEADS; h++)
        for (int i = 0; i < KEY_LENGTH; i++)
          query[HEAD_QUERY_WORDS * h + i / 8][16 * (i % 8) +: 16] = {1'($urandom), 8'(clamp_exponent(h, i)),
                                                                     7'($urandom)};
    endfunction

    // TILES
    // Valid tokens score about 120 x center, give or take 25, so centers within +-0.25 keep scores near +-40
    function void make_tile(int count, real center, int padding);
      bit pad;
      real bias;
      int agree;
      logic [7:0] key;
      logic [15:0] rotary;
      for (int t = 0; t < TOKENS; t++) begin
        pad = t >= count;
        bias = center + (real'($urandom_range(1000)) / 1000.0 - 0.5) * 0.3;
        agree = int'((1.0 + bias) * 500.0);
        for (int i = 0; i < VALUE_LENGTH; i++) begin
          if (pad && padding == PAD_HIGH) key = {query_sign(i), 4'd15, 3'd6};
          else key = {query_sign(i) ^ (int'($urandom_range(999)) >= agree), 4'(pick(5, 9)), 3'($urandom)};
          tile[TOKEN_WORDS * t + i / 8][8 * (i % 8) +: 8] = key;
        end
        for (int i = 0; i < KEY_LENGTH - VALUE_LENGTH; i++) begin
          if (pad && padding == PAD_HIGH) rotary = {query_sign(VALUE_LENGTH + i), 8'd134, 7'h7F};
          else rotary = {query_sign(VALUE_LENGTH + i) ^ (int'($urandom_range(999)) >= agree), 8'(pick(125, 129)),
                         7'($urandom)};
          tile[TOKEN_WORDS * t + 64 + i / 4][16 * (i % 4) +: 16] = rotary;
        end
      end
    endfunction

    function void make_extreme_tile(int style);
      logic [7:0] key;
      logic [15:0] rotary;
      for (int t = 0; t < TOKENS; t++) begin
        for (int i = 0; i < VALUE_LENGTH; i++) begin
          case (style)
            EXTREME_HIGH: key = {query_sign(i), 4'(pick(13, 15)), 3'($urandom)};
            EXTREME_LOW: key = {~query_sign(i), 4'(pick(13, 15)), 3'($urandom)};
            EXTREME_TINY: key = {1'($urandom), 4'(pick(0, 1)), 3'($urandom)};
            EXTREME_NAN: key = {1'($urandom), 7'h7F};
            default: key = 8'($urandom);
          endcase
          tile[TOKEN_WORDS * t + i / 8][8 * (i % 8) +: 8] = key;
        end
        for (int i = 0; i < KEY_LENGTH - VALUE_LENGTH; i++) begin
          case (style)
            EXTREME_HIGH: rotary = {query_sign(VALUE_LENGTH + i), 8'(pick(200, 255)), 7'($urandom)};
            EXTREME_LOW: rotary = {~query_sign(VALUE_LENGTH + i), 8'(pick(200, 255)), 7'($urandom)};
            EXTREME_TINY: rotary = {1'($urandom), 8'(pick(0, 3)), 7'($urandom)};
            EXTREME_NAN: rotary = {1'($urandom), 8'd255, 7'h7F};
            default: rotary = 16'($urandom);
          endcase
          tile[TOKEN_WORDS * t + 64 + i / 4][16 * (i % 4) +: 16] = rotary;
        end
      end
    endfunction

    // Tile for make_rotary_query. In a head where it is high, a tile scores 104 to 112 with token 0 at
    // exactly 112, so that every high bank ends at m = 112. Elsewhere it scores within +-1, and the merge
    // shifts its values down by 111 or 112 to biased exponents of about 15. Value elements in zero_mask
    // are +0 or -0 in every valid token.
    function void make_masked_tile(bit high [HEADS], bit zero_mask [VALUE_LENGTH], int count);
      logic [15:0] key;
      for (int t = 0; t < TOKENS; t++) begin
        for (int i = 0; i < VALUE_LENGTH; i++)
          tile[TOKEN_WORDS * t + i / 8][8 * (i % 8) +: 8] = (zero_mask[i] && t < count) ? {1'($urandom), 7'd0} :
                                                              {1'($urandom), 4'(pick(2, 8)), 3'($urandom)};
        for (int i = 0; i < KEY_LENGTH - VALUE_LENGTH; i++)
          tile[TOKEN_WORDS * t + 64 + i / 4][16 * (i % 4) +: 16] = 16'($urandom);
        for (int h = 0; h < HEADS; h++) begin
          if (!high[h]) key = {1'($urandom), 8'(pick(118, 126)), 7'($urandom)};
          else if (t == 0) key = {1'b0, 8'd133, 7'h60};
          else key = {1'b0, 8'd133, 7'(pick(80, 96))};
          tile[TOKEN_WORDS * t + 64][16 * h +: 16] = key;
        end
      end
    endfunction

    // Tile for make_rotary_query. Valid tokens of head h score with the sign below[h] and a magnitude
    // from 2^(e - 127) up to 2^(e - 126), e = level[h], so that m lands a few steps from zero. Padding
    // tokens score 112 in both heads.
    function void make_level_tile(bit below [HEADS], int level [HEADS], int count);
      for (int t = 0; t < TOKENS; t++) begin
        for (int i = 0; i < VALUE_LENGTH; i++)
          tile[TOKEN_WORDS * t + i / 8][8 * (i % 8) +: 8] = {1'($urandom), 4'(pick(2, 8)), 3'($urandom)};
        for (int i = 0; i < KEY_LENGTH - VALUE_LENGTH; i++)
          tile[TOKEN_WORDS * t + 64 + i / 4][16 * (i % 4) +: 16] = 16'($urandom);
        for (int h = 0; h < HEADS; h++)
          tile[TOKEN_WORDS * t + 64][16 * h +: 16] = (t < count) ? {below[h], 8'(level[h]), 7'($urandom)} :
                                                                   {1'b0, 8'd133, 7'h60};
      end
    endfunction

    // Tile for make_clamp_query with one non-zero key element per token, so that each score is a single
    // product. Tokens 0 to 7 hold the smallest subnormal (Mk = 1) with the query's sign in every lane,
    // against head 0 exponents of 143 to 147 (146 to 150 in head 1). Their P has its leading one at bit 7
    // and P << n lies between 2^23 and 2^31, so they must not clamp. Tokens 8 to 15 hold other small codes
    // against exponents of 144 to 152, which fall on both sides of the clamp.
    function void make_clamp_tile();
      int exponent;
      int index;
      logic [6:0] code;
      for (int t = 0; t < TOKENS; t++) begin
        for (int w = 0; w < 64; w++)
          for (int e = 0; e < 8; e++)
            tile[TOKEN_WORDS * t + w][8 * e +: 8] = {1'($urandom), 7'd0};
        for (int w = 64; w < TOKEN_WORDS; w++)
          for (int e = 0; e < 4; e++)
            tile[TOKEN_WORDS * t + w][16 * e +: 16] = {1'($urandom), 8'd0, 7'($urandom)};

        if (t < 8) begin
          code = 7'h01;
          exponent = pick(143, 147);
        end else begin
          code = 7'(pick(2, 15));
          exponent = pick(144, 152);
        end
        index = 4 * (exponent - 140 + 20 * pick(0, 5)) + t % 4;
        tile[TOKEN_WORDS * t + index / 8][8 * (index % 8) +: 8] = {(t < 8) ? query_sign(index) : 1'($urandom), code};
      end
    endfunction

    // Raises every non-zero exponent by steps, so that the scores grow about 2^steps times
    function void scale_tile(int steps);
      int exponent;
      for (int w = 0; w < TILE_WORDS; w++)
        if (w % TOKEN_WORDS < 64) begin
          for (int e = 0; e < 8; e++) begin
            exponent = int'(tile[w][8 * e + 3 +: 4]);
            if (exponent != 0) exponent = (exponent + steps > 15) ? 15 : exponent + steps;
            tile[w][8 * e + 3 +: 4] = 4'(exponent);
          end
        end else begin
          for (int e = 0; e < 4; e++) begin
            exponent = int'(tile[w][16 * e + 7 +: 8]);
            if (exponent != 0) exponent = (exponent + steps > 255) ? 255 : exponent + steps;
            tile[w][16 * e + 7 +: 8] = 8'(exponent);
          end
        end
    endfunction

    function real random_center();
      return real'(pick(-25, 25)) / 100.0;
    endfunction

    // PAIRS
    // Every bank gets tiles_per_bank full tiles
    function void send_full_pair(int tiles_per_bank);
      make_query(1'b0);
      send_query();
      for (int k = 0; k < tiles_per_bank; k++)
        for (int bank = 0; bank < BANKS; bank++) begin
          make_tile(16, random_center(), PAD_HIGH);
          send_tile(bank, 16);
        end
      send_finish();
    endfunction

    // Random tiles over random banks, some of them partial
    function void send_random_pair(int tiles, int short_percent);
      int count;
      make_query(1'b0);
      send_query();
      for (int k = 0; k < tiles; k++) begin
        count = chance(short_percent) ? pick(1, 15) : 16;
        make_tile(count, random_center(), chance(50) ? PAD_HIGH : PAD_RANDOM);
        send_tile(pick(0, BANKS - 1), count);
      end
      send_finish();
    endfunction

  endclass

endpackage
