// Checks the reference model against exact real-valued attention and on directed corner cases.
module model_check;
  /* verilator lint_off WIDTHEXPAND */
  import attn_model_pkg::*;

  // WORKLOAD
  localparam int PAIRS = 300;
  localparam int MAX_TILES_PER_BANK = 4;
  localparam int MAX_TOKENS = BANKS * MAX_TILES_PER_BANK * TOKENS;

  // ERROR BOUND
  // Each product is truncated by less than 2^-16, so a weight is off by a factor of at most
  // 2^(576 x 2^-16). The exp2 estimate adds the interpolation error of 2^x over steps of 1/32 and
  // 1.5 units of 2^-15. Every p is floored to 2^-15 in its own tile frame, while the exact sum of
  // 2^(s - M) is at least 2^(-1 - 576 x 2^-16). The FP32 steps add under 1e-6 for up to four
  // tiles per bank and the merge.
  localparam real LN2 = 0.6931471805599453;
  localparam real SCORE_FACTOR = 1.0061109;                // 2^(576 x 2^-16), rounded up
  localparam real SUM_FLOOR = 0.4969630;                   // 2^(-1 - 576 x 2^-16), rounded down
  localparam real STEP_FACTOR = 1.0218972;                 // 2^(1/32), rounded up
  localparam real TABLE_ERROR = LN2 * LN2 / 8192.0 * STEP_FACTOR + 1.5 / 32768.0;
  localparam real WEIGHT_ERROR = SCORE_FACTOR * (1.0 + TABLE_ERROR) - 1.0;
  localparam real FLOOR_ERROR = MAX_TOKENS / 32768.0 / SUM_FLOOR;
  localparam real ROUNDING_ERROR = 1.0e-6;
  localparam real BOUND_L = (1.0 + WEIGHT_ERROR + FLOOR_ERROR) * (1.0 + ROUNDING_ERROR) - 1.0;
  localparam real BOUND_OUTPUT = ((2.0 * WEIGHT_ERROR + 2.0 * FLOOR_ERROR)
                                  / (1.0 - WEIGHT_ERROR - FLOOR_ERROR) + 2.0 * ROUNDING_ERROR)
                                 / (1.0 - ROUNDING_ERROR);

  int failures = 0;

  // DIRECTED CHECKS
  function automatic void expect_equal(string what, longint got, longint want);
    if (got != want) begin
      $display("directed %s: got %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want);
      failures++;
    end
  endfunction

  function automatic void check_decoders();
    expect_equal("fp8 NaN code", fp8_integer(8'h7F), 245760);
    expect_equal("fp8 negative NaN code", fp8_integer(8'hFF), -245760);
    expect_equal("fp8 smallest subnormal", fp8_integer(8'h01), 1);
    expect_equal("fp8 largest subnormal", fp8_integer(8'h07), 7);
    expect_equal("fp8 smallest normal", fp8_integer(8'h08), 8);
    expect_equal("fp8 one", fp8_integer(8'h38), 512);
    expect_equal("fp8 negative zero", fp8_integer(8'h80), 0);
    expect_equal("bf16 zero exponent", longint'(decode_bf16(16'h807F).zero), 1);
  endfunction

  function automatic void check_products();
    operands_t query;
    operands_t key;

    expect_equal("fp8 product of ones", product_fp8(16'h3F80, 8'h38), 65536);
    expect_equal("bf16 product of ones", product_bf16(16'h3F80, 16'h3F80), 65536);
    expect_equal("bf16 zero exponent query", product_fp8(16'h0001, 8'h38), 0);
    expect_equal("bf16 zero exponent key", product_bf16(16'h3F80, 16'h807F), 0);
    expect_equal("fp8 zero key", product_fp8(16'h3F80, 8'h80), 0);
    expect_equal("fp8 subnormal key", product_fp8(16'h4780, 8'h01), 8388608);
    expect_equal("product under 2^-16", product_fp8(16'h3700, 8'h3C), 0);
    expect_equal("truncation toward zero", product_fp8(16'hB780, 8'h3C), -1);
    expect_equal("exact negative product", product_fp8(16'hB800, 8'h3C), -3);
    expect_equal("product clamp", product_fp8(16'h7F00, 8'h38), 2147483647);
    expect_equal("negative product clamp", product_bf16(16'hFF00, 16'h3F80), -2147483647);

    foreach (key[i]) key[i] = (i < VALUE_LENGTH) ? fp8_key_operand(8'h38) : bf16_key_operand(16'h3F80);
    foreach (query[i]) query[i] = query_operand(16'h7F00);
    expect_equal("score saturation high", score_token(query, key), 2147483647);
    foreach (query[i]) query[i] = query_operand(16'hFF00);
    expect_equal("score saturation low", score_token(query, key), -64'sd2147483648);
  endfunction

  function automatic void check_exp2();
    for (int i = 0; i <= 32; i++)
      expect_equal($sformatf("exp2 table entry %0d", i), EXP2_TABLE[i],
                   longint'($floor($pow(2.0, i / 32.0) * 32768.0 + 0.5)));
    expect_equal("exp2 at 0", exp2_weight(0), 32768);
    expect_equal("exp2 at -2^-16", exp2_weight(-1), 32767);
    expect_equal("exp2 at -0.5", exp2_weight(-32768), 23170);
    expect_equal("exp2 interpolated", exp2_weight(-65536 + 1024), 16563);
    expect_equal("exp2 at -15", exp2_weight(-(15 <<< 16)), 1);
    expect_equal("exp2 above -16", exp2_weight(-(16 <<< 16) + 1), 0);
    expect_equal("exp2 at -16", exp2_weight(-(16 <<< 16)), 0);
    expect_equal("exp2 below -16", exp2_weight(-(16 <<< 16) - 1), 0);
    expect_equal("exp2 far below", exp2_weight(-(64'sd1 <<< 33)), 0);
    for (int k = 0; k < 32; k++)
      expect_equal($sformatf("exp2 table point %0d", k), exp2_weight(-65536 + 2048 * k),
                   EXP2_TABLE[k] >> 1);
  endfunction

  function automatic void check_softmax();
    int score [TOKENS];
    int weight [TOKENS];
    head_state_t state;
    head_state_t next;
    int shift;
    bit overwrite;

    foreach (score[t]) score[t] = 32'sh7FFF_FFFF;
    state = '{m: 0, l: 32'd0, empty: 1'b1};
    softmax_tile(score, 16, 1'b1, state, next, weight, shift, overwrite);
    expect_equal("saturated scores m", next.m, 32768);
    expect_equal("saturated scores l", next.l, 32'h417F_FE00);
    expect_equal("saturated scores p", weight[15], 32767);

    foreach (score[t]) score[t] = 32'sh8000_0000;
    softmax_tile(score, 16, 1'b1, state, next, weight, shift, overwrite);
    expect_equal("lowest scores m", next.m, -32768);
    expect_equal("lowest scores l", next.l, 32'h4180_0000);

    foreach (score[t]) score[t] = 100 <<< 16;
    score[0] = 98304;
    score[1] = -147456;
    score[2] = 32768;
    state = '{m: 7, l: 32'h3F80_0000, empty: 1'b0};
    softmax_tile(score, 3, 1'b1, state, next, weight, shift, overwrite);
    expect_equal("partial tile m", next.m, 2);
    expect_equal("partial tile l", next.l, 32'h3F8E_7D00);
    expect_equal("partial tile p0", weight[0], 23170);
    expect_equal("partial tile p1", weight[1], 1722);
    expect_equal("partial tile p2", weight[2], 11585);
    expect_equal("partial tile padding", weight[3], 0);
    expect_equal("partial tile overwrite", longint'(overwrite), 1);

    state = next;
    score[0] = 4 <<< 16;
    softmax_tile(score, 1, 1'b0, state, next, weight, shift, overwrite);
    expect_equal("rescaled m", next.m, 4);
    expect_equal("rescaled shift", shift, 2);
    expect_equal("rescaled l", next.l, 32'h3FA3_9F40);

    state = '{m: 40, l: 32'h3F80_0000, empty: 1'b0};
    score[0] = 0;
    softmax_tile(score, 1, 1'b0, state, next, weight, shift, overwrite);
    expect_equal("d below -16 p", weight[0], 0);
    expect_equal("d below -16 l", next.l, 32'h3F80_0000);
    expect_equal("d below -16 m", next.m, 40);

    state = '{m: -32768, l: 32'h3F80_0000, empty: 1'b0};
    score[0] = 32'sh7FFF_FFFF;
    softmax_tile(score, 1, 1'b0, state, next, weight, shift, overwrite);
    expect_equal("shift clamp", shift, 255);
    expect_equal("shift clamp l", next.l, 32'h3F7F_FE00);
  endfunction

  function automatic void check_fsum();
    expect_equal("fsum overflow", fsum2(32'h7F7F_FFFF, 0, 32'h7F7F_FFFF), 32'h7F7F_FFFF);
    expect_equal("fsum negative overflow", fsum2(32'hFF7F_FFFF, 0, 32'hFF7F_FFFF), 32'hFF7F_FFFF);
    expect_equal("fsum overflow by rounding", fsum2(32'h7F7F_FFFF, 0, 32'h7300_0000), 32'h7F7F_FFFF);
    expect_equal("fsum underflow", fsum2(32'h0080_0001, 0, 32'h8080_0000), 32'h0000_0000);
    expect_equal("fsum negative underflow", fsum2(32'h8080_0001, 0, 32'h0080_0000), 32'h0000_0000);
    expect_equal("fsum cancellation", fsum2(32'h3F80_0000, 0, 32'hBF80_0000), 32'h0000_0000);
    expect_equal("fsum shift to zero", fsum2(32'h3F80_0000, 127, 32'h0000_0000), 32'h0000_0000);
    expect_equal("fsum shift to smallest", fsum2(32'h3F80_0000, 126, 32'h0000_0000), 32'h0080_0000);
    expect_equal("fsum tie to even down", fsum2(32'h3F80_0000, 0, 32'h3380_0000), 32'h3F80_0000);
    expect_equal("fsum tie to even up", fsum2(32'h3F80_0001, 0, 32'h3380_0000), 32'h3F80_0002);
    expect_equal("fsum no sticky bit", fsum2(32'h3F80_0000, 0, 32'h3380_0001), 32'h3F80_0000);
    expect_equal("fsum half ulp above", fsum2(32'h3F80_0000, 0, 32'h3400_0000), 32'h3F80_0001);
    expect_equal("fsum rounding carry", fsum2(32'h3FFF_FFFF, 0, 32'h3380_0000), 32'h4000_0000);
    expect_equal("convert tie down", fp32_round(1'b0, 64'h100_0001, -24), 32'h3F80_0000);
    expect_equal("convert tie up", fp32_round(1'b0, 64'h100_0003, -24), 32'h3F80_0002);
    expect_equal("convert tie even", fp32_round(1'b0, 64'h200_0002, -24), 32'h4000_0000);
    expect_equal("convert tie odd", fp32_round(1'b1, 64'h200_0006, -24), 32'hC000_0002);
  endfunction

  function automatic void check_accumulate();
    row_t old_row = '{default: 32'h3F80_0000};
    row_t new_row;
    int value [TOKENS][LANES];
    int weight [TOKENS];

    foreach (weight[t]) weight[t] = 32768;
    foreach (value[t, j]) value[t][j] = fp8_integer(8'h7F);
    accumulate_row(old_row, value, weight, 0, 1'b1, new_row);
    expect_equal("largest product sum", new_row[0], 32'h45F0_0000);

    foreach (weight[t]) weight[t] = 0;
    weight[0] = 16384;
    foreach (value[0][j]) value[0][j] = fp8_integer(j < 4 ? 8'h30 : 8'hB0);
    accumulate_row(old_row, value, weight, 1, 1'b0, new_row);
    expect_equal("rescaled row", new_row[0], 32'h3F40_0000);
    expect_equal("rescaled row negative", new_row[7], 32'h3E80_0000);
  endfunction

  function automatic void check_merge();
    head_state_t state [BANKS];
    bit member [BANKS] = '{1'b1, 1'b1, 1'b1, 1'b0};
    bit [31:0] value [BANKS] = '{default: 32'h3F80_0000};
    int shift [BANKS];
    int m;
    bit empty;
    attn_engine_model engine = new();
    attn_engine_model other = new();
    result_t beat;
    result_t other_beat;
    query_t query;
    tile_t tile;

    state[0] = '{m: 5, l: 32'h3F80_0000, empty: 1'b0};
    state[1] = '{m: 2, l: 32'h3F80_0000, empty: 1'b0};
    state[2] = '{m: -10, l: 32'h3F80_0000, empty: 1'b0};
    state[3] = '{m: 7, l: 32'h3F80_0000, empty: 1'b0};
    merge_scale(state, member, m, shift, empty);
    expect_equal("merge M", m, 5);
    expect_equal("merge shift", shift[2], 15);
    expect_equal("merge sum", merge_value(value, member, shift), 32'h3F90_0100);

    state[0].m = 32768;
    state[1].m = -32768;
    member = '{1'b1, 1'b1, 1'b0, 1'b0};
    merge_scale(state, member, m, shift, empty);
    expect_equal("merge shift clamp", shift[1], 255);
    expect_equal("merge flushed bank", merge_value(value, member, shift), 32'h3F80_0000);

    engine.finish(beat);
    expect_equal("empty pair head 0 flag", longint'(beat[64][65:64]), 1);
    expect_equal("empty pair head 1 flag", longint'(beat[129][65:64]), 3);
    expect_equal("empty pair L", longint'(beat[129][63:0]), 0);
    expect_equal("empty pair row", longint'(beat[70] != 256'd0), 0);

    foreach (query[w]) query[w] = {8{16'h3F80}};
    foreach (tile[w]) tile[w] = {8{8'h38}};
    engine.load_query(query);
    engine.apply_tile(2, tile, 0);
    engine.finish(beat);
    expect_equal("tile with no token", longint'(beat[64][64]), 1);

    engine.load_query(query);
    engine.apply_tile(0, tile, 5);
    engine.finish(beat);
    engine.apply_tile(1, tile, 31);
    engine.finish(beat);
    other.load_query(query);
    other.apply_tile(1, tile, 16);
    other.finish(other_beat);
    expect_equal("count 31 and bank left out", longint'(beat != other_beat), 0);
    expect_equal("bank state beat", longint'(beat[64][65:0]), longint'({2'b00, 17'd513, 32'h4100_2C00}));
  endfunction

  // RANDOM PAIRS
  class random_pairs;
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
    real fp8_real [256];
    real query_real [HEADS][KEY_LENGTH];
    real reference_l [HEADS];
    real reference_o [HEADS][VALUE_LENGTH];
    real value_max [VALUE_LENGTH];
    int token_count [HEADS];
    real worst_l = 0.0;
    real worst_output = 0.0;
    int tiles_applied = 0;
    int empty_heads = 0;
    int failures = 0;

    // RANDOM NUMBERS
    function longint unsigned random64();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return random_state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function real uniform();
      return (real'(random64() >> 11) + 0.5) / 9007199254740992.0;
    endfunction

    function int pick(int low, int high);
      return low + int'(random64() % 64'(high - low + 1));
    endfunction

    function real gaussian();
      return $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307179586 * uniform());
    endfunction

    function real magnitude(real value);
      return (value < 0.0) ? -value : value;
    endfunction

    // REAL TO CODES
    function bit [15:0] to_bf16(real value);
      bit [63:0] bits = $realtobits(value);
      int exponent = int'(bits[62:52]) - 1023 + 127;
      if (value == 0.0 || exponent < 1) return 16'd0;
      if (exponent > 254) exponent = 254;
      return {bits[63], exponent[7:0], bits[51:45]};
    endfunction

    function bit [7:0] to_fp8(real value);
      bit [63:0] bits = $realtobits(value);
      int exponent = int'(bits[62:52]) - 1023 + 7;
      int fraction;
      if (value == 0.0) return 8'd0;
      if (exponent > 15) return {bits[63], 7'h7F};
      if (exponent >= 1) return {bits[63], exponent[3:0], bits[51:49]};
      fraction = int'(magnitude(value) * 512.0);
      if (fraction > 7) fraction = 7;
      return {bits[63], 4'd0, fraction[2:0]};
    endfunction

    function void random_query(real scale, output query_t query);
      for (int h = 0; h < HEADS; h++)
        for (int i = 0; i < KEY_LENGTH; i++) begin
          bit [15:0] code = to_bf16(scale * gaussian());
          query[HEAD_QUERY_WORDS * h + i / 8][16 * (i % 8) +: 16] = code;
          query_real[h][i] = bf16_value(code);
        end
    endfunction

    // Offsets the head 0 scores of a tile through the rotary key, as a position bias would
    function void random_tile(real offset, int count, output tile_t tile);
      real rotary_norm = 0.0;
      for (int i = VALUE_LENGTH; i < KEY_LENGTH; i++) rotary_norm += query_real[0][i] * query_real[0][i];

      for (int t = 0; t < TOKENS; t++) begin
        bit [7:0] code [VALUE_LENGTH];
        bit [15:0] rotary [KEY_LENGTH - VALUE_LENGTH];
        bit padding = (t >= count);

        for (int e = 0; e < VALUE_LENGTH; e++) begin
          int kind = pick(0, 99);
          if (padding) code[e] = 8'(random64());
          else if (kind < 2) code[e] = {random64() % 2 != 0, 4'd0, 3'(random64() % 8)};
          else if (kind < 3) code[e] = 8'd0;
          else code[e] = to_fp8(gaussian());
          tile[TOKEN_WORDS * t + e / 8][8 * (e % 8) +: 8] = code[e];
        end

        for (int i = 0; i < KEY_LENGTH - VALUE_LENGTH; i++) begin
          real bias = (rotary_norm > 0.0) ? offset * query_real[0][VALUE_LENGTH + i] / rotary_norm : 0.0;
          rotary[i] = padding ? 16'(random64()) : to_bf16(bias + 0.3 * gaussian());
          tile[TOKEN_WORDS * t + 64 + i / 4][16 * (i % 4) +: 16] = rotary[i];
        end

        if (padding) continue;
        for (int h = 0; h < HEADS; h++) begin
          real score = 0.0;
          real weight;
          for (int e = 0; e < VALUE_LENGTH; e++) score += query_real[h][e] * fp8_real[code[e]];
          for (int i = 0; i < KEY_LENGTH - VALUE_LENGTH; i++)
            score += query_real[h][VALUE_LENGTH + i] * bf16_value(rotary[i]);
          weight = $pow(2.0, score);
          reference_l[h] += weight;
          for (int e = 0; e < VALUE_LENGTH; e++) reference_o[h][e] += weight * fp8_real[code[e]];
          token_count[h]++;
        end
        for (int e = 0; e < VALUE_LENGTH; e++)
          if (magnitude(fp8_real[code[e]]) > value_max[e]) value_max[e] = magnitude(fp8_real[code[e]]);
      end
    endfunction

    function void compare_pair(const ref result_t beat);
      for (int h = 0; h < HEADS; h++) begin
        bit [255:0] last = beat[HEAD_BEATS * h + ROWS];
        real l = fp32_value(last[31:0]);
        int m = int'(signed'(last[48:32]));
        real error;

        if (last[65] != h[0]) begin
          $display("pair head %0d: wrong head index", h);
          failures++;
        end

        if (token_count[h] == 0) begin
          empty_heads++;
          if (!last[64] || last[63:0] != 64'd0) begin
            $display("pair head %0d: no token, but empty flag %0d and L 0x%0h", h, last[64], last[31:0]);
            failures++;
          end
          continue;
        end

        if (last[64] || l <= 0.0) begin
          $display("pair head %0d: %0d tokens, but empty flag %0d and L 0x%0h", h, token_count[h],
                   last[64], last[31:0]);
          failures++;
          continue;
        end

        error = magnitude(l * power_of_two(m) - reference_l[h]) / reference_l[h];
        if (error > worst_l) worst_l = error;

        for (int e = 0; e < VALUE_LENGTH; e++) begin
          bit [31:0] word = beat[HEAD_BEATS * h + e / LANES][32 * (e % LANES) +: 32];
          if (value_max[e] == 0.0) begin
            if (word != 32'd0) begin
              $display("pair head %0d element %0d: all values zero, output 0x%0h", h, e, word);
              failures++;
            end
            continue;
          end
          error = magnitude(fp32_value(word) / l - reference_o[h][e] / reference_l[h]) / value_max[e];
          if (error > worst_output) worst_output = error;
        end
      end
    endfunction

    function void run();
      attn_engine_model engine = new();
      query_t query;
      tile_t tile;
      result_t beat;

      for (int code = 0; code < 256; code++) fp8_real[code] = fp8_value(8'(code));

      for (int pair = 0; pair < PAIRS; pair++) begin
        int tiles [BANKS];
        real spread = 1.0 + 7.0 * uniform();
        real offset_range = 15.0 * uniform();
        int reload = pick(0, 3) == 0 ? pick(1, 6) : -1;
        int issued = 0;

        foreach (reference_l[h]) reference_l[h] = 0.0;
        foreach (reference_o[h, e]) reference_o[h][e] = 0.0;
        foreach (value_max[e]) value_max[e] = 0.0;
        foreach (token_count[h]) token_count[h] = 0;
        foreach (tiles[b]) tiles[b] = (pair % 50 == 7) ? 0 : pick(0, MAX_TILES_PER_BANK);

        random_query(spread / 24.0, query);
        engine.load_query(query);

        for (int slot = 0; slot < MAX_TILES_PER_BANK; slot++)
          for (int b = 0; b < BANKS; b++) begin
            int count;
            int kind = pick(0, 19);
            if (slot >= tiles[b]) continue;
            if (issued++ == reload) begin
              random_query(spread / 24.0, query);
              engine.load_query(query);
            end
            count = (kind < 10) ? 16 : (kind < 18) ? pick(1, 15) : (kind < 19) ? 0 : pick(17, 31);
            random_tile(offset_range * (2.0 * uniform() - 1.0), count, tile);
            engine.apply_tile(b, tile, count);
            if (count > 0) tiles_applied++;
          end

        engine.finish(beat);
        compare_pair(beat);
      end
    endfunction
  endclass

  // MAIN
  random_pairs pairs;

  initial begin
    check_decoders();
    check_products();
    check_exp2();
    check_softmax();
    check_fsum();
    check_accumulate();
    check_merge();
    $display("directed cases: %0d failures", failures);

    pairs = new();
    pairs.run();
    failures += pairs.failures;
    $display("random pairs %0d, tiles %0d, heads without tokens %0d", PAIRS, pairs.tiles_applied,
             pairs.empty_heads);
    $display("largest relative error of L       %e (bound %e)", pairs.worst_l, BOUND_L);
    $display("largest relative error of output  %e (bound %e)", pairs.worst_output, BOUND_OUTPUT);

    if (pairs.worst_l > BOUND_L || pairs.worst_output > BOUND_OUTPUT) failures++;
    if (failures != 0) begin
      $display("MODEL FAIL");
      $fatal(1, "%0d failures", failures);
    end
    $display("MODEL PASS");
    $finish;
  end

endmodule
