// Merge of the four banks' drained rows and head states into one result beat per cycle.
module spine_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       member_flags,     // banks that took a tile in the drained pair

  // BANK DRAIN
  input  logic [3:0]       part_valid,
  input  logic [3:0][255:0] part_data,

  output logic             drain_returned,   // the last read of the drain is in the input register

  // MERGED BEATS
  output logic             merged_valid,
  output logic             merged_last,
  output logic [255:0]     merged_data
);

  localparam int LANES = 8;
  localparam int SUM_STAGES = 5;             // register stages of spine_fsum4
  localparam logic [6:0] INDEX_LAST = 7'd65;

  // INPUT REGISTERS
  // The part_ buses come about 100 um from the bank pins and are registered at the merge. The
  // exponent of every term is lowered by its bank's shift on the way in, because that cycle holds
  // only wire and the first sum stage is the tightest. The state fields lie in fraction bits and
  // pass unchanged.
  logic [3:0][7:0]   shift;
  logic              input_valid;
  logic [3:0][255:0] input_data;
  logic [3:0][7:0]   input_live;             // per bank and lane: scaled exponent is 1 or more
  logic [3:0][255:0] scaled_data;
  logic [3:0][7:0]   scaled_live;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [8:0] exponent;
        exponent = {1'b0, part_data[b][32 * lane + 23 +: 8]} - {1'b0, shift[b]};
        scaled_live[b][lane] = !exponent[8] && exponent[7:0] != 8'd0;
        scaled_data[b][32 * lane +: 32] = {part_data[b][32 * lane + 31], exponent[7:0],
                                           part_data[b][32 * lane +: 23]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= &part_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= scaled_data;
    input_live <= scaled_live;
  end

  // BEAT POSITION
  // Per head the drain returns the head state, rows 0..63 and the head state again (index 0..65).
  logic       input_head;
  logic [6:0] input_index;
  logic       is_state;
  logic       is_row;
  logic       is_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_head <= 1'b0;
      input_index <= '0;
    end else if (input_valid) begin
      if (input_index == INDEX_LAST) begin
        input_head <= !input_head;
        input_index <= '0;
      end else begin
        input_index <= input_index + 7'd1;
      end
    end
  end

  assign is_state = input_valid && input_index == 7'd0;
  assign is_last = input_valid && input_index == INDEX_LAST;
  assign is_row = input_valid && !is_state && !is_last;
  assign drain_returned = is_last && input_head;

  // MERGE SCALE
  // M is the largest running max among the banks taking part, 0 when none does. Every pair of
  // banks is compared at once.
  logic [3:0]         member;
  logic signed [16:0] bank_max [4];
  logic [3:0][3:0]    beats;                 // beats[i][j]: bank i wins over bank j
  logic [3:0]         winner;
  logic [16:0]        head_max;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_max[b] = input_data[b][48:32];
      member[b] = member_flags[b] && !input_data[b][64];
    end

    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        beats[i][j] = !member[j] || ((i < j) ? bank_max[i] >= bank_max[j] : bank_max[i] > bank_max[j]);
      end
    end

    head_max = '0;
    for (int i = 0; i < 4; i++) begin
      winner[i] = member[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          winner[i] = winner[i] && beats[i][j];
        end
      end
      head_max = head_max | (winner[i] ? bank_max[i] : 17'd0);
    end
  end

  logic [3:0]         scale_member;
  logic signed [16:0] scale_bank_max [4];
  logic signed [16:0] scale_max;

  always_ff @(posedge clk) begin
    if (is_state) begin
      scale_member <= member;
      scale_bank_max <= bank_max;
      scale_max <= head_max;
    end
  end

  // The shifts follow the scale one cycle later and are applied to the part_ bus ahead of the
  // input register, which is why the drain leaves two cycles free between the head state and row 0.
  logic [3:0][17:0] difference;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      difference[b] = {scale_max[16], scale_max} - {scale_bank_max[b][16], scale_bank_max[b]};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      shift[b] <= (difference[b] > 18'd255) ? 8'd255 : difference[b][7:0];
    end
  end

  // LAST BEAT FIELDS
  logic [18:0] last_fields;                  // head, empty, M

  always_ff @(posedge clk) begin
    if (is_last) begin
      last_fields <= {input_head, scale_member == 4'd0, scale_max};
    end
  end

  // LANES
  // The L beat sums lane 0 only (l of each bank), so the other lanes give +0 and leave room for
  // M, the empty flag and the head index.
  logic [LANES-1:0][31:0] lane_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0][31:0] term;
    logic [3:0]       live;

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        term[b] = input_data[b][32 * lane +: 32];
        live[b] = input_live[b][lane] && scale_member[b] && (lane == 0 || !is_last);
      end
    end

    spine_fsum4 u_fsum (
      .clk  (clk),
      .term (term),
      .live (live),
      .sum  (lane_sum[lane])
    );
  end

  // BEAT TAGS
  logic [SUM_STAGES-1:0] stage_valid;
  logic [SUM_STAGES-1:0] stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[SUM_STAGES-2:0], is_row || is_last};
      stage_last <= {stage_last[SUM_STAGES-2:0], is_last};
    end
  end

  assign merged_valid = stage_valid[SUM_STAGES-1];
  assign merged_last = stage_last[SUM_STAGES-1];
  assign merged_data = lane_sum | (merged_last ? {190'd0, last_fields[18:17], 15'd0, last_fields[16:0], 32'd0} : '0);

endmodule
