// Fused sum of four FP32 terms whose exponents are already scaled down, in five stages.
module spine_fsum4 (
  input  logic             clk,
  input  logic [3:0][31:0] term,           // exponent field holds the scaled exponent
  input  logic [3:0]       live,           // the scaled exponent is 1 or more and the term is used
  output logic [31:0]      sum
);

  // LARGEST EXPONENT
  // Every pair is compared at once, which is shallower than a tree of maxima.
  logic [3:0][7:0]  masked;
  logic [3:0][3:0]  beats;                    // beats[i][j]: term i wins over term j
  logic [3:0]       winner;
  logic [7:0]       largest;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      masked[b] = live[b] ? term[b][30:23] : 8'd0;
    end

    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        beats[i][j] = (i < j) ? masked[i] >= masked[j] : masked[i] > masked[j];
      end
    end

    largest = '0;
    for (int i = 0; i < 4; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          winner[i] = winner[i] && beats[i][j];
        end
      end
      largest = largest | (winner[i] ? masked[i] : 8'd0);
    end
  end

  logic [3:0]       exponent_live;
  logic [3:0]       exponent_sign;
  logic [3:0][22:0] exponent_fraction;
  logic [3:0][7:0]  exponent_scaled;
  logic [7:0]       exponent_largest;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      exponent_live[b] <= live[b];
      exponent_sign[b] <= term[b][31];
      exponent_fraction[b] <= term[b][22:0];
      exponent_scaled[b] <= term[b][30:23];
    end
    exponent_largest <= largest;
  end

  // ALIGN AND COMPRESS
  // A term is shifted right with three guard bits and no sticky bit. Negative terms enter the
  // carry-save tree inverted, and their +1 goes into the free low bits of the carry vectors.
  logic [3:0][7:0]  distance;
  logic [3:0]       contributes;
  logic [3:0][26:0] aligned;
  logic [3:0][29:0] addend;
  logic [3:0]       negate;
  logic [29:0]      first_sum;
  logic [29:0]      first_carry;
  logic [29:0]      second_sum;
  logic [29:0]      second_carry;
  logic [29:0]      third_sum;
  logic [29:0]      third_carry;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      distance[b] = exponent_largest - exponent_scaled[b];
      contributes[b] = exponent_live[b] && distance[b] < 8'd27;
      aligned[b] = {1'b1, exponent_fraction[b], 3'b000} >> distance[b][4:0];
      negate[b] = contributes[b] && exponent_sign[b];
      addend[b] = contributes[b] ? ({3'b000, aligned[b]} ^ {30{negate[b]}}) : 30'd0;
    end

    first_sum = addend[0] ^ addend[1] ^ addend[2];
    first_carry = {(addend[0][28:0] & addend[1][28:0]) | (addend[0][28:0] & addend[2][28:0])
                   | (addend[1][28:0] & addend[2][28:0]), negate[0]};

    second_sum = first_sum ^ first_carry ^ addend[3];
    second_carry = {(first_sum[28:0] & first_carry[28:0]) | (first_sum[28:0] & addend[3][28:0])
                    | (first_carry[28:0] & addend[3][28:0]), negate[1]};

    third_sum = second_sum ^ second_carry ^ {29'd0, negate[2]};
    third_carry = {second_sum[28:1] & second_carry[28:1],
                   (second_sum[0] & second_carry[0]) | ((second_sum[0] | second_carry[0]) & negate[2]),
                   negate[3]};
  end

  logic [29:0] vector_sum;
  logic [29:0] vector_carry;
  logic [7:0]  vector_largest;

  always_ff @(posedge clk) begin
    vector_sum <= third_sum;
    vector_carry <= third_carry;
    vector_largest <= exponent_largest;
  end

  // CARRY PROPAGATE
  // The sum and the sum less one are formed side by side, so the next stage gets the magnitude of
  // a negative sum from -x = ~(x - 1) without a second adder in series. One carry-save level adds
  // the -1.
  logic [29:0] total;
  logic [28:0] less_sum;
  logic [28:0] less_carry;
  logic [28:0] total_less;

  always_comb begin
    total = vector_sum + vector_carry;
    less_sum = ~(vector_sum[28:0] ^ vector_carry[28:0]);
    less_carry = {vector_sum[27:0] | vector_carry[27:0], 1'b0};
    total_less = less_sum + less_carry;
  end

  logic [29:0] carried_total;
  logic [28:0] carried_less;
  logic [7:0]  carried_largest;

  always_ff @(posedge clk) begin
    carried_total <= total;
    carried_less <= total_less;
    carried_largest <= vector_largest;
  end

  // NORMALIZE
  // A tree counts the leading zeros of the magnitude, which is then shifted so that its leading
  // one lands in bit 28. Three ones below the magnitude end the count at 29 for a zero sum.
  logic [28:0]      magnitude;
  logic [31:0]      padded;
  logic [15:0]      pair_valid;
  logic [15:0]      pair_zeros;
  logic [7:0]       quad_valid;
  logic [7:0][1:0]  quad_zeros;
  logic [3:0]       octet_valid;
  logic [3:0][2:0]  octet_zeros;
  logic             half_valid;
  logic [1:0][3:0]  half_zeros;
  logic [4:0]       leading_zeros;
  logic [28:0]      shifted;

  always_comb begin
    magnitude = carried_total[29] ? ~carried_less : carried_total[28:0];
    padded = {magnitude, 3'b111};

    for (int group = 0; group < 16; group++) begin
      pair_valid[group] = padded[2 * group + 1] || padded[2 * group];
      pair_zeros[group] = !padded[2 * group + 1];
    end
    for (int group = 0; group < 8; group++) begin
      quad_valid[group] = pair_valid[2 * group + 1] || pair_valid[2 * group];
      quad_zeros[group] = pair_valid[2 * group + 1] ? {1'b0, pair_zeros[2 * group + 1]}
                                                    : {1'b1, pair_zeros[2 * group]};
    end
    for (int group = 0; group < 4; group++) begin
      octet_valid[group] = quad_valid[2 * group + 1] || quad_valid[2 * group];
      octet_zeros[group] = quad_valid[2 * group + 1] ? {1'b0, quad_zeros[2 * group + 1]}
                                                     : {1'b1, quad_zeros[2 * group]};
    end
    half_valid = octet_valid[3] || octet_valid[2];
    for (int group = 0; group < 2; group++) begin
      half_zeros[group] = octet_valid[2 * group + 1] ? {1'b0, octet_zeros[2 * group + 1]}
                                                     : {1'b1, octet_zeros[2 * group]};
    end
    leading_zeros = half_valid ? {1'b0, half_zeros[1]} : {1'b1, half_zeros[0]};

    shifted = magnitude << leading_zeros;
  end

  logic [28:0] normal;
  logic [4:0]  normal_zeros;
  logic        normal_negative;
  logic [7:0]  normal_largest;

  always_ff @(posedge clk) begin
    normal <= shifted;
    normal_zeros <= leading_zeros;
    normal_negative <= carried_total[29];
    normal_largest <= carried_largest;
  end

  // ROUND
  // The carry out of rounding is known from the fraction bits alone, so both exponents and their
  // range checks are formed beside the incrementer and the carry only selects.
  logic        round_up;
  logic        carry;
  logic [22:0] fraction;
  logic [9:0]  exponent_base;
  logic [9:0]  exponent_next;
  logic [7:0]  exponent_out;
  logic        underflow;
  logic        overflow;

  always_comb begin
    round_up = normal[4] && (normal[5] || normal[3:0] != 4'd0);
    carry = round_up && normal[27:5] == 23'h7F_FFFF;
    fraction = normal[27:5] + {22'd0, round_up};

    exponent_base = {2'b00, normal_largest} + 10'd2 - {5'd0, normal_zeros};
    exponent_next = exponent_base + 10'd1;
    exponent_out = carry ? exponent_next[7:0] : exponent_base[7:0];
    underflow = carry ? (exponent_next[9] || exponent_next == 10'd0) : (exponent_base[9] || exponent_base == 10'd0);
    overflow = carry ? (!exponent_next[9] && exponent_next > 10'd254) : (!exponent_base[9] && exponent_base > 10'd254);
  end

  always_ff @(posedge clk) begin
    if (!normal[28] || underflow) begin
      sum <= 32'd0;
    end else if (overflow) begin
      sum <= {normal_negative, 31'h7F7F_FFFF};
    end else begin
      sum <= {normal_negative, exponent_out, fraction};
    end
  end

endmodule
