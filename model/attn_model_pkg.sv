// Bit-exact reference model of the attention arithmetic, for the testbench and the model check.
package attn_model_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int HEADS = 2;
  localparam int BANKS = 4;
  localparam int TOKENS = 16;              // per tile
  localparam int KEY_LENGTH = 576;
  localparam int VALUE_LENGTH = 512;
  localparam int ROWS = VALUE_LENGTH / LANES;
  localparam int TOKEN_WORDS = 80;         // latent words of 64 bits per token
  localparam int TILE_WORDS = TOKENS * TOKEN_WORDS;
  localparam int TILE_BEATS = TILE_WORDS / 4;
  localparam int HEAD_QUERY_WORDS = 72;    // query words of 128 bits per head
  localparam int QUERY_WORDS = HEADS * HEAD_QUERY_WORDS;
  localparam int QUERY_BEATS = QUERY_WORDS / 2;
  localparam int HEAD_BEATS = ROWS + 1;
  localparam int RESULT_BEATS = HEADS * HEAD_BEATS;
  localparam int SHIFT_LIMIT = 255;

  localparam bit [31:0] FP32_MAX = 32'h7F7F_FFFF;

  // 2^(i/32) x 32768, rounded half up
  localparam int EXP2_TABLE [0:32] = '{
    32768, 33486, 34219, 34968, 35734, 36516, 37316, 38133,
    38968, 39821, 40693, 41584, 42495, 43425, 44376, 45348,
    46341, 47356, 48393, 49452, 50535, 51642, 52773, 53928,
    55109, 56316, 57549, 58809, 60097, 61413, 62757, 64132,
    65536
  };

  // TYPES
  typedef bit [63:0] tile_t [TILE_WORDS];          // word 80t + w, fill order
  typedef bit [127:0] query_t [QUERY_WORDS];       // word 72h + w
  typedef bit [31:0] row_t [LANES];
  typedef bit [255:0] result_t [RESULT_BEATS];

  typedef struct packed {
    int       m;                                   // integer log2 scale, -32768..32768
    bit [31:0] l;                                  // FP32
    bit       empty;
  } head_state_t;

  typedef struct packed {
    bit       sign;
    bit [7:0] exponent;
    bit [7:0] significand;                         // {1, f}
    bit       zero;
  } bf16_fields_t;

  typedef struct packed {
    bit       sign;
    bit [3:0] exponent;                            // max(E, 1)
    bit [3:0] significand;                         // {1, f} or {0, f}
  } fp8_fields_t;

  typedef struct packed {
    bit       sign;
    bit [7:0] significand;                         // 0 for a zero element
    int       scale;
  } operand_t;

  typedef operand_t operands_t [KEY_LENGTH];

  // DECODERS
  function automatic bf16_fields_t decode_bf16(bit [15:0] word);
    bf16_fields_t fields;
    fields.sign = word[15];
    fields.exponent = word[14:7];
    fields.significand = {1'b1, word[6:0]};
    fields.zero = (word[14:7] == 8'd0);
    return fields;
  endfunction

  function automatic fp8_fields_t decode_fp8(bit [7:0] code);
    fp8_fields_t fields;
    fields.sign = code[7];
    fields.exponent = (code[6:3] == 4'd0) ? 4'd1 : code[6:3];
    fields.significand = {code[6:3] != 4'd0, code[2:0]};
    return fields;
  endfunction

  // Integer form V with weight 2^-9
  function automatic int fp8_integer(bit [7:0] code);
    return key_integer(fp8_key_operand(code));
  endfunction

  // 2^exponent for -1022..1023
  function automatic real power_of_two(int exponent);
    bit [10:0] biased = 11'(exponent + 1023);
    return $bitstoreal({1'b0, biased, 52'd0});
  endfunction

  function automatic real bf16_value(bit [15:0] word);
    bf16_fields_t fields = decode_bf16(word);
    real magnitude;
    if (fields.zero) return 0.0;
    magnitude = real'(fields.significand) * power_of_two(int'(fields.exponent) - 134);
    return fields.sign ? -magnitude : magnitude;
  endfunction

  function automatic real fp8_value(bit [7:0] code);
    return real'(fp8_integer(code)) / 512.0;
  endfunction

  function automatic real fp32_value(bit [31:0] word);
    real magnitude;
    if (word[30:23] == 8'd0) return 0.0;
    magnitude = real'({1'b1, word[22:0]}) * power_of_two(int'(word[30:23]) - 150);
    return word[31] ? -magnitude : magnitude;
  endfunction

  // The verilator pragmas keep the hot functions out of line and the large loops rolled. Without
  // them the package takes minutes to build and a tile runs several times slower.

  // FP32 ROUNDING
  // Rounds magnitude x 2^exponent to 24 bits, to nearest, ties to even. Flushes to +0 below the
  // normal range and saturates to 0x7F7FFFFF with the sign above it.
  function automatic bit [31:0] fp32_round(bit negative, longint unsigned magnitude, int exponent);
    /* verilator no_inline_task */
    int top;
    int biased;
    longint unsigned kept;
    longint unsigned rest;
    longint unsigned half;

    if (magnitude == 0) return 32'd0;
    top = 0;
    for (int step = 32; step > 0; step = step / 2)
      if ((magnitude >> (top + step)) != 0) top += step;

    if (top > 23) begin
      kept = magnitude >> (top - 23);
      rest = magnitude & ((64'd1 << (top - 23)) - 1);
      half = 64'd1 << (top - 24);
      if (rest > half || (rest == half && kept[0])) kept++;
    end else begin
      kept = magnitude << (23 - top);
    end

    biased = exponent + top + 127;
    if (kept[24]) begin
      kept = kept >> 1;
      biased++;
    end

    if (biased < 1) return 32'd0;
    if (biased > 254) return {negative, FP32_MAX[30:0]};
    return {negative, biased[7:0], kept[22:0]};
  endfunction

  // FUSED SUM
  // FSUM of up to four terms, term i scaled by 2^-shift[i]. Unused terms are passed as 0.
  function automatic bit [31:0] fsum(bit [31:0] term [4], int shift [4]);
    /* verilator no_inline_task */
    bit live [4];
    int exponent [4];
    int largest = 0;
    bit any = 0;
    longint sum = 0;

    for (int i = 0; i < 4; i++) begin
      exponent[i] = int'(term[i][30:23]) - shift[i];
      live[i] = (term[i][30:23] != 8'd0) && (exponent[i] >= 1);
      if (live[i]) begin
        if (!any || exponent[i] > largest) largest = exponent[i];
        any = 1;
      end
    end
    if (!any) return 32'd0;

    for (int i = 0; i < 4; i++) begin
      longint aligned;
      int distance;
      if (!live[i]) continue;
      distance = largest - exponent[i];
      aligned = (distance >= 27) ? 0 : longint'({1'b1, term[i][22:0], 3'b000}) >>> distance;
      sum += term[i][31] ? -aligned : aligned;
    end

    if (sum == 0) return 32'd0;
    return fp32_round(sum < 0, longint'(sum < 0 ? -sum : sum), largest - 153);
  endfunction

  function automatic bit [31:0] fsum2(bit [31:0] scaled, int shift, bit [31:0] addend);
    bit [31:0] term [4] = '{scaled, addend, 32'd0, 32'd0};
    int shifts [4] = '{shift, 0, 0, 0};
    return fsum(term, shifts);
  endfunction

  // SCORE PASS
  // A product of a query and a key element is shifted by n = query scale + key scale
  function automatic operand_t query_operand(bit [15:0] word);
    bf16_fields_t fields = decode_bf16(word);
    operand_t operand;
    operand.sign = fields.sign;
    operand.significand = fields.zero ? 8'd0 : fields.significand;
    operand.scale = int'(fields.exponent) - 127;
    return operand;
  endfunction

  function automatic operand_t fp8_key_operand(bit [7:0] code);
    fp8_fields_t fields = decode_fp8(code);
    operand_t operand;
    operand.sign = fields.sign;
    operand.significand = {4'd0, fields.significand};
    operand.scale = int'(fields.exponent) - 1;
    return operand;
  endfunction

  function automatic operand_t bf16_key_operand(bit [15:0] word);
    bf16_fields_t fields = decode_bf16(word);
    operand_t operand;
    operand.sign = fields.sign;
    operand.significand = fields.zero ? 8'd0 : fields.significand;
    operand.scale = int'(fields.exponent) - 125;
    return operand;
  endfunction

  // Integer form V of an FP8 key operand
  function automatic int key_integer(operand_t key);
    int magnitude = int'(key.significand) << key.scale;
    return key.sign ? -magnitude : magnitude;
  endfunction

  // Product X at weight 2^-16, magnitude truncated and clamped to 2^31 - 1
  function automatic longint product(operand_t query, operand_t key);
    longint significand = 64'(query.significand) * 64'(key.significand);
    int shift = query.scale + key.scale;
    longint negative = {63'd0, query.sign ^ key.sign};
    longint magnitude;

    if (shift >= 0) magnitude = (significand == 0) ? 0 : significand << ((shift > 31) ? 31 : shift);
    else magnitude = significand >> ((shift < -63) ? 63 : -shift);
    if (magnitude > 64'sh7FFF_FFFF) magnitude = 64'sh7FFF_FFFF;

    // Negate without a branch, because the sign is random and a mispredicted branch costs more
    // than the product.
    return (magnitude ^ -negative) + negative;
  endfunction

  function automatic longint product_fp8(bit [15:0] query, bit [7:0] key);
    return product(query_operand(query), fp8_key_operand(key));
  endfunction

  function automatic longint product_bf16(bit [15:0] query, bit [15:0] key);
    return product(query_operand(query), bf16_key_operand(key));
  endfunction

  // Elements 0..575 of head h
  function automatic void query_operands(const ref query_t query, input int head,
                                         output operands_t operand);
    for (int w = 0; w < HEAD_QUERY_WORDS; w++)
      for (int e = 0; e < 8; e++)
        operand[8 * w + e] = query_operand(query[HEAD_QUERY_WORDS * head + w][16 * e +: 16]);
  endfunction

  // Key elements 0..575 of token t
  function automatic void key_operands(const ref tile_t tile, input int token, output operands_t operand);
    /* verilator unroll_disable */
    for (int w = 0; w < 64; w++)
      for (int e = 0; e < 8; e++)
        operand[8 * w + e] = fp8_key_operand(tile[TOKEN_WORDS * token + w][8 * e +: 8]);
    for (int w = 64; w < TOKEN_WORDS; w++)
      for (int e = 0; e < 4; e++)
        operand[4 * w + 256 + e] = bf16_key_operand(tile[TOKEN_WORDS * token + w][16 * e +: 16]);
  endfunction

  // Score s of one token, Q15.16
  function automatic int score_token(const ref operands_t query, const ref operands_t key);
    /* verilator no_inline_task */
    longint sum = 0;
    for (int i = 0; i < KEY_LENGTH; i++) sum += product(query[i], key[i]);
    if (sum > 64'sh7FFF_FFFF) return 32'sh7FFF_FFFF;
    if (sum < -64'sh8000_0000) return 32'sh8000_0000;
    return int'(sum);
  endfunction

  // SOFTMAX
  // Weight p (UQ1.15) of a token at distance d (Q.16, at most 0) below the running max
  function automatic int exp2_weight(longint d);
    /* verilator no_inline_task */
    longint n;
    int fraction;
    int index;
    int rest;
    int estimate;

    if (d < -(64'sd16 <<< 16)) return 0;
    n = d >>> 16;
    fraction = int'(d & 64'hFFFF);
    index = fraction >> 11;
    rest = fraction & 32'h7FF;
    estimate = EXP2_TABLE[index] + (((EXP2_TABLE[index + 1] - EXP2_TABLE[index]) * rest) >> 11);
    return estimate >> (-n);
  endfunction

  // Tile update of one head. shift is D and overwrite is (R or empty), both used by the
  // accumulate pass.
  function automatic void softmax_tile(input int score [TOKENS], input int count, input bit restart,
                                       input head_state_t state, output head_state_t next,
                                       output int weight [TOKENS], output int shift,
                                       output bit overwrite);
    /* verilator no_inline_task */
    int tile_max = score[0];
    int ceil_max;
    int total = 0;
    bit [31:0] tile_sum;

    for (int t = 1; t < count && t < TOKENS; t++)
      if (score[t] > tile_max) tile_max = score[t];
    ceil_max = int'((longint'(tile_max) + 64'sd65535) >>> 16);

    overwrite = restart || state.empty;
    next.m = (overwrite || ceil_max > state.m) ? ceil_max : state.m;
    shift = overwrite ? 0 : next.m - state.m;
    if (shift > SHIFT_LIMIT) shift = SHIFT_LIMIT;

    for (int t = 0; t < TOKENS; t++) begin
      weight[t] = (t < count) ? exp2_weight(longint'(score[t]) - (longint'(next.m) <<< 16)) : 0;
      total += weight[t];
    end

    tile_sum = fp32_round(1'b0, longint'(total), -15);
    next.l = overwrite ? tile_sum : fsum2(state.l, shift, tile_sum);
    next.empty = 1'b0;
  endfunction

  // ACCUMULATE PASS
  // Row update of one head. value[t][j] is the integer form V of element 8r + j of token t.
  function automatic void accumulate_row(input row_t old_row, input int value [TOKENS][LANES],
                                         input int weight [TOKENS], input int shift,
                                         input bit overwrite, output row_t new_row);
    /* verilator no_inline_task */
    for (int j = 0; j < LANES; j++) begin
      longint sum = 0;
      bit [31:0] converted;
      for (int t = 0; t < TOKENS; t++) sum += longint'(weight[t]) * longint'(value[t][j]);
      converted = fp32_round(sum < 0, longint'(sum < 0 ? -sum : sum), -24);
      new_row[j] = overwrite ? converted : fsum2(old_row[j], shift, converted);
    end
  endfunction

  // MERGE
  // Banks with member[b] = 1 take part. Returns M and the shift D of every member.
  function automatic void merge_scale(input head_state_t state [BANKS], input bit member [BANKS],
                                      output int m, output int shift [BANKS], output bit empty);
    empty = 1'b1;
    m = 0;
    foreach (state[b])
      if (member[b] && (empty || state[b].m > m)) begin
        m = state[b].m;
        empty = 1'b0;
      end
    foreach (state[b]) begin
      shift[b] = m - state[b].m;
      if (shift[b] > SHIFT_LIMIT) shift[b] = SHIFT_LIMIT;
    end
  endfunction

  function automatic bit [31:0] merge_value(bit [31:0] value [BANKS], bit member [BANKS],
                                            int shift [BANKS]);
    bit [31:0] term [4];
    foreach (term[b]) term[b] = member[b] ? value[b] : 32'd0;
    return fsum(term, shift);
  endfunction

  // Beat 64 of a head: L, M, empty flag and head index
  function automatic bit [255:0] state_beat(bit [31:0] l, int m, bit empty, bit head);
    bit [255:0] beat = '0;
    beat[31:0] = l;
    beat[48:32] = m[16:0];
    beat[64] = empty;
    beat[65] = head;
    return beat;
  endfunction

  // FILL BEATS
  function automatic void tile_from_beats(input bit [255:0] beat [TILE_BEATS], output tile_t tile);
    for (int b = 0; b < TILE_BEATS; b++)
      for (int j = 0; j < 4; j++)
        tile[4 * b + j] = beat[b][64 * j +: 64];
  endfunction

  function automatic void query_from_beats(input bit [255:0] beat [QUERY_BEATS], output query_t query);
    for (int b = 0; b < QUERY_BEATS; b++) begin
      query[2 * b] = beat[b][127:0];
      query[2 * b + 1] = beat[b][255:128];
    end
  endfunction

  // BANK STATE
  class attn_bank_model;
    head_state_t state [HEADS];
    row_t o [HEADS][ROWS];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (state[h]) state[h] = '{m: 0, l: 32'd0, empty: 1'b1};
      foreach (o[h, r]) o[h][r] = '{default: 32'd0};
    endfunction

    // count is the valid count C (1..16); a count of 0 leaves the state as it is
    function void apply_tile(const ref query_t query, const ref tile_t tile, input int count,
                             input bit restart);
      operands_t key [TOKENS];
      operands_t head_query;
      int value [ROWS][TOKENS][LANES];
      int score [TOKENS];
      int weight [TOKENS];
      head_state_t next;
      int shift;
      bit overwrite;
      row_t row;

      if (count <= 0) return;
      if (count > TOKENS) count = TOKENS;

      for (int t = 0; t < count; t++) key_operands(tile, t, key[t]);
      /* verilator unroll_disable */
      for (int r = 0; r < ROWS; r++)
        for (int t = 0; t < TOKENS; t++)
          for (int j = 0; j < LANES; j++)
            value[r][t][j] = (t < count) ? key_integer(key[t][LANES * r + j]) : 0;

      /* verilator unroll_disable */
      for (int h = 0; h < HEADS; h++) begin
        query_operands(query, h, head_query);
        for (int t = 0; t < TOKENS; t++) score[t] = (t < count) ? score_token(head_query, key[t]) : 0;

        softmax_tile(score, count, restart, state[h], next, weight, shift, overwrite);
        state[h] = next;

        /* verilator unroll_disable */
        for (int r = 0; r < ROWS; r++) begin
          accumulate_row(o[h][r], value[r], weight, shift, overwrite, row);
          o[h][r] = row;
        end
      end
    endfunction
  endclass

  // ENGINE
  // Four banks and the spine merge. Calls follow the descriptor order. A pair opens at the first
  // QUERY or TILE after reset or FINISH, and a bank restarts its head state at its first tile in it.
  class attn_engine_model;
    attn_bank_model bank [BANKS];
    bit taking_part [BANKS];
    query_t query;

    function new();
      foreach (bank[b]) bank[b] = new();
      reset();
    endfunction

    function void reset();
      foreach (bank[b]) bank[b].reset();
      foreach (taking_part[b]) taking_part[b] = 1'b0;
      foreach (query[w]) query[w] = '0;
    endfunction

    function void load_query(const ref query_t words);
      query = words;
    endfunction

    // count is the descriptor field C (0..31): 0 drops the tile, above 16 reads as 16
    function void apply_tile(input int bank_index, const ref tile_t tile, input int count);
      if (count == 0) return;
      bank[bank_index].apply_tile(query, tile, count, !taking_part[bank_index]);
      taking_part[bank_index] = 1'b1;
    endfunction

    // The 130 result beats of a FINISH. res_last is 1 on beats 64 and 129.
    function void finish(output result_t beat);
      head_state_t state [BANKS];
      bit member [BANKS];
      int shift [BANKS];
      bit [31:0] value [BANKS];
      bit [31:0] l;
      int m;
      bit empty;

      /* verilator unroll_disable */
      for (int h = 0; h < HEADS; h++) begin
        foreach (bank[b]) begin
          state[b] = bank[b].state[h];
          member[b] = taking_part[b] && !state[b].empty;
        end
        merge_scale(state, member, m, shift, empty);

        /* verilator unroll_disable */
        for (int r = 0; r < ROWS; r++) begin
          bit [255:0] row_beat = '0;
          for (int j = 0; j < LANES; j++) begin
            foreach (bank[b]) value[b] = bank[b].o[h][r][j];
            row_beat[32 * j +: 32] = empty ? 32'd0 : merge_value(value, member, shift);
          end
          beat[HEAD_BEATS * h + r] = row_beat;
        end

        foreach (bank[b]) value[b] = state[b].l;
        l = empty ? 32'd0 : merge_value(value, member, shift);
        beat[HEAD_BEATS * h + ROWS] = state_beat(l, m, empty, h[0]);
      end

      foreach (taking_part[b]) taking_part[b] = 1'b0;
    endfunction
  endclass

endpackage
