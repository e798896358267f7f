// Tile maximum, exp2 weights and running softmax state of both heads.
module bank_softmax (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        score_valid,
  input  logic        score_head,
  input  logic [3:0]  score_token,
  input  logic [31:0] score_value,
  input  logic [4:0]  tile_count,
  input  logic        tile_restart,
  input  logic        tile_wait,

  input  logic        weight_head,
  input  logic [3:0]  weight_token,
  output logic [15:0] weight,

  output logic [1:0]  head_ready,
  output logic [15:0] head_shift,         // D of head h at [8h+7:8h]
  output logic [1:0]  head_first,         // R or empty, the rows are written without reading
  output logic [33:0] head_m,
  output logic [63:0] head_l,
  output logic [1:0]  head_empty,

  output logic        sum_request,
  output logic        sum_head,
  output logic [20:0] sum_total,
  input  logic        sum_grant,
  input  logic        sum_result_valid,
  input  logic [31:0] sum_result
);

  // 2^(i/32) x 32768, rounded half up
  function automatic logic [16:0] exp2_entry(input int index);
    case (index)
      0:  return 17'd32768;
      1:  return 17'd33486;
      2:  return 17'd34219;
      3:  return 17'd34968;
      4:  return 17'd35734;
      5:  return 17'd36516;
      6:  return 17'd37316;
      7:  return 17'd38133;
      8:  return 17'd38968;
      9:  return 17'd39821;
      10: return 17'd40693;
      11: return 17'd41584;
      12: return 17'd42495;
      13: return 17'd43425;
      14: return 17'd44376;
      15: return 17'd45348;
      16: return 17'd46341;
      17: return 17'd47356;
      18: return 17'd48393;
      19: return 17'd49452;
      20: return 17'd50535;
      21: return 17'd51642;
      22: return 17'd52773;
      23: return 17'd53928;
      24: return 17'd55109;
      25: return 17'd56316;
      26: return 17'd57549;
      27: return 17'd58809;
      28: return 17'd60097;
      29: return 17'd61413;
      30: return 17'd62757;
      31: return 17'd64132;
      default: return 17'd65536;
    endcase
  endfunction

  // SCORE BUFFER
  // Head 1's weights replace its consumed scores in the low half of each entry. The next scores arrive
  // only after the accumulate pass of head 1 has read the weights.
  logic [31:0] score_buffer [16];
  logic        weight_store;
  logic [15:0] entry_low;
  logic        valid3;
  logic [3:0]  token3;
  logic [15:0] weight3;
  logic        compute_head;

  assign weight_store = valid3 && compute_head;
  assign entry_low = weight_store ? weight3 : score_value[15:0];

  for (genvar entry = 0; entry < 16; entry++) begin : g_score
    logic        entry_clock;
    logic [31:0] value;

    clk_gate u_gate (
      .clk         (clk),
      .enable      ((score_valid && score_token == 4'(entry))
                    || (weight_store && token3 == 4'(entry)) || !rst_n),
      .test_enable (test_mode),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {score_value[31:16], entry_low};
    end

    assign score_buffer[entry] = value;
  end

  // TILE MAXIMUM
  // Inverting the sign bits turns the signed compare into an unsigned one.
  logic [31:0] tile_maximum;
  logic [31:0] score_key;
  logic [31:0] maximum_key;

  assign score_key = {!score_value[31], score_value[30:0]};
  assign maximum_key = {!tile_maximum[31], tile_maximum[30:0]};

  always_ff @(posedge clk) begin
    if (score_valid) begin
      if (score_token == 4'd0) begin
        tile_maximum <= score_value;
      end else if ({1'b0, score_token} < tile_count && score_key > maximum_key) begin
        tile_maximum <= score_value;
      end
    end
  end

  // HEAD STATE
  logic [16:0] state_m [2];
  logic [31:0] state_l [2];
  logic [1:0]  state_empty;

  logic [16:0] pending_m [2];
  logic [7:0]  pending_shift [2];
  logic [1:0]  pending_first;
  logic [20:0] pending_total [2];
  logic [1:0]  commit_pending;

  // NEW MAXIMUM
  logic        ceiling_start;
  logic        shift_start;
  logic [16:0] ceiling;
  logic        first_new;
  logic [4:0]  count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ceiling_start <= 1'b0;
      shift_start <= 1'b0;
    end else begin
      ceiling_start <= score_valid && score_token == 4'd15;
      shift_start <= ceiling_start;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid && score_token == 4'd15) begin
      compute_head <= score_head;
    end
    if (ceiling_start) begin
      ceiling <= {tile_maximum[31], tile_maximum[31:16]} + 17'(tile_maximum[15:0] != 16'd0);
      first_new <= tile_restart || state_empty[compute_head];
      count <= tile_count;
    end
  end

  logic [17:0] rise;
  logic [16:0] maximum_new;
  logic [7:0]  shift_new;

  assign rise = {ceiling[16], ceiling} - {state_m[compute_head][16], state_m[compute_head]};

  always_comb begin
    if (first_new) begin
      maximum_new = ceiling;
      shift_new = 8'd0;
    end else if (rise[17] || rise == 18'd0) begin
      maximum_new = state_m[compute_head];
      shift_new = 8'd0;
    end else begin
      maximum_new = ceiling;
      shift_new = rise > 18'd255 ? 8'd255 : rise[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (shift_start) begin
      pending_m[compute_head] <= maximum_new;
      pending_shift[compute_head] <= shift_new;
      pending_first[compute_head] <= first_new;
    end
  end

  // EXP2 SEQUENCE
  logic       exp_active;
  logic [3:0] exp_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_active <= 1'b0;
      exp_token <= 4'd0;
    end else if (shift_start) begin
      exp_active <= 1'b1;
      exp_token <= 4'd0;
    end else if (exp_active) begin
      exp_active <= exp_token != 4'd15;
      exp_token <= exp_token + 4'd1;
    end
  end

  // DISTANCE BELOW THE MAXIMUM
  // d = s - (m << 16) keeps the low half of s, so only the upper half is subtracted.
  logic [31:0] exp_score;
  logic [17:0] distance_high;

  assign exp_score = score_buffer[exp_token];
  assign distance_high = {{2{exp_score[31]}}, exp_score[31:16]} - {pending_m[compute_head][16], pending_m[compute_head]};

  logic        valid1;
  logic [3:0]  token1;
  logic [15:0] fraction1;
  logic [4:0]  right_shift1;
  logic        zero1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= exp_active;
    end
  end

  always_ff @(posedge clk) begin
    token1 <= exp_token;
    fraction1 <= exp_score[15:0];
    right_shift1 <= 5'(-distance_high);
    zero1 <= {1'b0, exp_token} >= count || (distance_high[17] && !(&distance_high[16:4]));
  end

  // TABLE INTERPOLATION
  logic [16:0] table_base [32];
  logic [10:0] table_step [32];

  for (genvar index = 0; index < 32; index++) begin : g_table
    assign table_base[index] = exp2_entry(index);
    assign table_step[index] = 11'(exp2_entry(index + 1) - exp2_entry(index));
  end

  logic        valid2;
  logic [3:0]  token2;
  logic [16:0] base2;
  logic [10:0] slope2;
  logic [4:0]  right_shift2;
  logic        zero2;
  logic [21:0] slope_product;

  assign slope_product = table_step[fraction1[15:11]] * fraction1[10:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    token2 <= token1;
    base2 <= table_base[fraction1[15:11]];
    slope2 <= 11'(slope_product >> 11);
    right_shift2 <= right_shift1;
    zero2 <= zero1;
  end

  // WEIGHT
  logic [16:0] estimate;

  assign estimate = base2 + {6'd0, slope2};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    token3 <= token2;
    weight3 <= zero2 ? 16'd0 : 16'(estimate >> right_shift2);
  end

  // TILE SUM
  logic [20:0] total;
  logic [20:0] total_new;

  assign total_new = (token3 == 4'd0 ? 21'd0 : total) + {5'd0, weight3};

  always_ff @(posedge clk) begin
    if (valid3) begin
      total <= total_new;
    end
    if (valid3 && token3 == 4'd15) begin
      pending_total[compute_head] <= total_new;
    end
  end

  // WEIGHT BUFFER OF HEAD 0
  logic [15:0] weight_buffer [16];

  for (genvar entry = 0; entry < 16; entry++) begin : g_weight
    logic        entry_clock;
    logic [15:0] value;

    clk_gate u_gate (
      .clk         (clk),
      .enable      ((valid3 && !compute_head && token3 == 4'(entry)) || !rst_n),
      .test_enable (test_mode),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= weight3;
    end

    assign weight_buffer[entry] = value;
  end

  assign weight = weight_head ? score_buffer[weight_token][15:0] : weight_buffer[weight_token];

  // COMMIT
  // A restart tile overwrites the state and rows that an older pair's drain still reads, so a tile
  // marked to wait commits only after the mark clears.
  logic [1:0] commit_allowed;
  logic       commit_busy;
  logic       commit_head;

  assign commit_allowed[0] = commit_pending[0] && !tile_wait;
  assign commit_allowed[1] = !commit_pending[0] && commit_pending[1] && !tile_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 2'b00;
      commit_busy <= 1'b0;
      sum_request <= 1'b0;
      head_ready <= 2'b00;
      state_empty <= 2'b11;
      state_m[0] <= 17'd0;
      state_m[1] <= 17'd0;
      state_l[0] <= 32'd0;
      state_l[1] <= 32'd0;
    end else begin
      if (ceiling_start) begin
        head_ready[compute_head] <= 1'b0;
      end
      if (valid3 && token3 == 4'd15) begin
        commit_pending[compute_head] <= 1'b1;
      end

      if (!commit_busy && commit_allowed != 2'b00) begin
        commit_busy <= 1'b1;
        sum_request <= 1'b1;
      end
      if (sum_grant) begin
        sum_request <= 1'b0;
      end
      if (sum_result_valid) begin
        commit_busy <= 1'b0;
        commit_pending[commit_head] <= 1'b0;
        head_ready[commit_head] <= 1'b1;
        state_m[commit_head] <= pending_m[commit_head];
        state_l[commit_head] <= sum_result;
        state_empty[commit_head] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!commit_busy && commit_allowed != 2'b00) begin
      commit_head <= commit_allowed[1];
    end
  end

  assign sum_head = commit_head;
  assign sum_total = pending_total[commit_head];

  // OUTPUTS
  assign head_shift = {pending_shift[1], pending_shift[0]};
  assign head_first = pending_first;
  assign head_m = {state_m[1], state_m[0]};
  assign head_l = {state_l[1], state_l[0]};
  assign head_empty = state_empty;

endmodule
