module bist_select_monitor (
  input logic        clk,
  input logic        rst_n_sync,

  // WRAPPER PINS, IN FAIL MAP ORDER
  // The select is taken at each wrapper's bist_sel pin, which is the select register's output, so a
  // select that reached a wrapper by any other path would be checked as that macro sees it.
  input logic [53:0] select,
  input logic [53:0] ce,
  input logic [53:0] bist_ce
);

  localparam int MACROS = 54;
  localparam int SELECTS = 5;
  localparam int QUIET_EDGES = 2;          // edges after a select change with no enable on either leg
  localparam int REPORT_LIMIT = 10;

  localparam string SELECT_NAME [SELECTS] = '{"u_mbist", "u_bank_nw", "u_bank_ne", "u_bank_sw", "u_bank_se"};
  localparam string BANK_MACRO [13] = '{"u_latent0", "u_latent1", "u_latent2", "u_latent3", "u_latent4",
                                        "u_latent5", "u_latent6", "u_latent7", "u_latent8", "u_latent9",
                                        "u_query", "u_acc0", "u_acc1"};

  function automatic int select_of(int macro);
    return macro < 52 ? 1 + macro / 13 : 0;
  endfunction

  function automatic string macro_name(int macro);
    if (macro >= 52) return $sformatf("u_stage%0d", macro - 52);
    return $sformatf("%s.%s", SELECT_NAME[select_of(macro)], BANK_MACRO[macro % 13]);
  endfunction

  // SAMPLING
  // The clocking block samples just before each rising edge, which is what the macros and flops take.
  clocking sample @(posedge clk);
    input rst_n_sync;
    input select;
    input ce;
    input bist_ce;
  endclocking

  // CHANGE RECORD
  // Two changes per macro are kept, the latest at slot 0, because a reset just after a start can
  // move a bank's select twice on consecutive edges.
  longint change_edge [MACROS][2];         // edge at which the select register took its new value
  bit     change_rise [MACROS][2];
  bit     change_cut [MACROS][2];          // fell at an edge that sampled the main reset low
  bit     enable_seen [MACROS];            // an enable has been timed since the latest change
  logic   previous_select [MACROS];
  logic   previous_reset = 1'bx;
  longint edge_index = 0;
  longint checked [MACROS];
  longint cuts [MACROS];
  longint fewest_after_rise [SELECTS];     // edges from a change to the next enable
  longint fewest_after_fall [SELECTS];
  longint violations = 0;
  longint allowed = 0;

  initial begin
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int slot = 0; slot < 2; slot++) begin
        change_edge[macro][slot] = -1;
        change_rise[macro][slot] = 1'b0;
        change_cut[macro][slot] = 1'b0;
      end
      enable_seen[macro] = 1'b1;
      previous_select[macro] = 1'bx;
      checked[macro] = 0;
      cuts[macro] = 0;
    end
    for (int group = 0; group < SELECTS; group++) begin
      fewest_after_rise[group] = -1;
      fewest_after_fall[group] = -1;
    end
  end

  always @(sample) begin
    automatic string  cut_text;
    automatic logic   now_select;
    automatic logic   functional_enable;
    automatic logic   bist_enable;
    automatic longint distance;
    automatic int     group;

    edge_index++;

    for (int macro = 0; macro < MACROS; macro++) begin
      now_select = sample.select[macro];
      functional_enable = sample.ce[macro];
      bist_enable = sample.bist_ce[macro];
      group = select_of(macro);

      // SELECT CHANGES
      // A change seen before this edge was taken by the select register at the edge before.
      if (!$isunknown(previous_select[macro]) && !$isunknown(now_select)
          && now_select != previous_select[macro]) begin
        change_edge[macro][1] = change_edge[macro][0];
        change_rise[macro][1] = change_rise[macro][0];
        change_cut[macro][1] = change_cut[macro][0];
        change_edge[macro][0] = edge_index - 1;
        change_rise[macro][0] = now_select;
        change_cut[macro][0] = !now_select && previous_reset !== 1'b1;
        enable_seen[macro] = 1'b0;
      end
      previous_select[macro] = now_select;

      // QUIET EDGES
      // A main reset reaches a bank's engine one edge after the bank's select register, so the last
      // operation of a run cut by the reset meets the falling select at the first edge, and its BIST
      // enable is allowed there alone. A cut run leaves the macros undefined, after a reset no macro word
      // is used before it is written again, and the engine's compare pipeline is already in reset.
      for (int slot = 0; slot < 2; slot++) begin
        distance = edge_index - change_edge[macro][slot];
        if (change_edge[macro][slot] >= 0 && distance >= 1 && distance <= QUIET_EDGES) begin
          if (functional_enable !== 1'b0 || bist_enable !== 1'b0) begin
            if (distance == 1 && change_cut[macro][slot] && functional_enable === 1'b0 && bist_enable === 1'b1) begin
              allowed++;
            end else begin
              violations++;
              if (violations <= REPORT_LIMIT) begin
                cut_text = "";
                if (change_cut[macro][slot]) cut_text = ", cut by a reset";
                $display("bist select: %s had ce %b bist_ce %b at edge %0d (%0.3f ns), %0d after its select %s%s",
                         macro_name(macro), functional_enable, bist_enable, edge_index, $realtime, distance,
                         change_rise[macro][slot] ? "rose" : "fell", cut_text);
              end
            end
          end
          if (distance == QUIET_EDGES) begin
            checked[macro]++;
            if (change_cut[macro][slot]) cuts[macro]++;
          end
        end
      end

      // EDGES TO THE NEXT ENABLE
      distance = edge_index - change_edge[macro][0];
      if (!enable_seen[macro] && (functional_enable === 1'b1 || bist_enable === 1'b1)
          && !(distance == 1 && change_cut[macro][0] && functional_enable !== 1'b1)) begin
        enable_seen[macro] = 1'b1;
        if (change_rise[macro][0] && (fewest_after_rise[group] < 0 || distance < fewest_after_rise[group])) begin
          fewest_after_rise[group] = distance;
        end
        if (!change_rise[macro][0] && (fewest_after_fall[group] < 0 || distance < fewest_after_fall[group])) begin
          fewest_after_fall[group] = distance;
        end
      end
    end

    previous_reset = sample.rst_n_sync;
  end

  // VERDICT
  function automatic string list_text(longint values [SELECTS]);
    string text;
    text = "";
    for (int group = 0; group < SELECTS; group++) begin
      if (group != 0) text = {text, ", "};
      if (values[group] < 0) text = {text, "none"};
      else text = {text, $sformatf("%0d", values[group])};
    end
    return text;
  endfunction

  // A $fatal in a final block leaves the exit status at 0 under this simulator, so the make target
  // also looks for the summary line and for a fatal message.
  final begin
    string line;
    longint group_checked [SELECTS];
    longint group_cuts [SELECTS];
    int unchecked;

    unchecked = 0;
    for (int group = 0; group < SELECTS; group++) begin
      group_checked[group] = -1;
      group_cuts[group] = -1;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (group_checked[select_of(macro)] < 0 || checked[macro] < group_checked[select_of(macro)]) begin
        group_checked[select_of(macro)] = checked[macro];
        group_cuts[select_of(macro)] = cuts[macro];
      end
      if (checked[macro] == 0) unchecked++;
    end

    // SUMMARY
    line = "bist select: changes checked";
    for (int group = 0; group < SELECTS; group++) begin
      line = {line, $sformatf(" %s %0d,", SELECT_NAME[group], group_checked[group])};
    end
    line = {line, " of them cut by a reset ", list_text(group_cuts)};
    line = {line, "; fewest edges to an enable after a rise ", list_text(fewest_after_rise)};
    line = {line, ", after a fall ", list_text(fewest_after_fall)};
    line = {line, $sformatf("; %0d violations, %0d BIST enables allowed at a reset cut", violations, allowed)};
    $display("%s", line);

    if (violations != 0) begin
      $fatal(1, "bist select: %0d enables within %0d edges of a select change", violations, QUIET_EDGES);
    end
    if (unchecked != 0) begin
      $fatal(1, "bist select: %0d of %0d macros saw no change of their select", unchecked, MACROS);
    end
  end

endmodule

bind bukhara_attn bist_select_monitor u_bist_select_monitor (
  .clk        (clk),
  .rst_n_sync (rst_n_sync),
  .select     ({u_stage1.bist_sel, u_stage0.bist_sel,
                u_bank_se.u_acc1.bist_sel, u_bank_se.u_acc0.bist_sel, u_bank_se.u_query.bist_sel,
                u_bank_se.u_latent9.bist_sel, u_bank_se.u_latent8.bist_sel, u_bank_se.u_latent7.bist_sel,
                u_bank_se.u_latent6.bist_sel, u_bank_se.u_latent5.bist_sel, u_bank_se.u_latent4.bist_sel,
                u_bank_se.u_latent3.bist_sel, u_bank_se.u_latent2.bist_sel, u_bank_se.u_latent1.bist_sel,
                u_bank_se.u_latent0.bist_sel,
                u_bank_sw.u_acc1.bist_sel, u_bank_sw.u_acc0.bist_sel, u_bank_sw.u_query.bist_sel,
                u_bank_sw.u_latent9.bist_sel, u_bank_sw.u_latent8.bist_sel, u_bank_sw.u_latent7.bist_sel,
                u_bank_sw.u_latent6.bist_sel, u_bank_sw.u_latent5.bist_sel, u_bank_sw.u_latent4.bist_sel,
                u_bank_sw.u_latent3.bist_sel, u_bank_sw.u_latent2.bist_sel, u_bank_sw.u_latent1.bist_sel,
                u_bank_sw.u_latent0.bist_sel,
                u_bank_ne.u_acc1.bist_sel, u_bank_ne.u_acc0.bist_sel, u_bank_ne.u_query.bist_sel,
                u_bank_ne.u_latent9.bist_sel, u_bank_ne.u_latent8.bist_sel, u_bank_ne.u_latent7.bist_sel,
                u_bank_ne.u_latent6.bist_sel, u_bank_ne.u_latent5.bist_sel, u_bank_ne.u_latent4.bist_sel,
                u_bank_ne.u_latent3.bist_sel, u_bank_ne.u_latent2.bist_sel, u_bank_ne.u_latent1.bist_sel,
                u_bank_ne.u_latent0.bist_sel,
                u_bank_nw.u_acc1.bist_sel, u_bank_nw.u_acc0.bist_sel, u_bank_nw.u_query.bist_sel,
                u_bank_nw.u_latent9.bist_sel, u_bank_nw.u_latent8.bist_sel, u_bank_nw.u_latent7.bist_sel,
                u_bank_nw.u_latent6.bist_sel, u_bank_nw.u_latent5.bist_sel, u_bank_nw.u_latent4.bist_sel,
                u_bank_nw.u_latent3.bist_sel, u_bank_nw.u_latent2.bist_sel, u_bank_nw.u_latent1.bist_sel,
                u_bank_nw.u_latent0.bist_sel}),
  .ce         ({u_stage1.ce, u_stage0.ce,
                u_bank_se.u_acc1.ce, u_bank_se.u_acc0.ce, u_bank_se.u_query.ce,
                u_bank_se.u_latent9.ce, u_bank_se.u_latent8.ce, u_bank_se.u_latent7.ce, u_bank_se.u_latent6.ce,
                u_bank_se.u_latent5.ce, u_bank_se.u_latent4.ce, u_bank_se.u_latent3.ce, u_bank_se.u_latent2.ce,
                u_bank_se.u_latent1.ce, u_bank_se.u_latent0.ce,
                u_bank_sw.u_acc1.ce, u_bank_sw.u_acc0.ce, u_bank_sw.u_query.ce,
                u_bank_sw.u_latent9.ce, u_bank_sw.u_latent8.ce, u_bank_sw.u_latent7.ce, u_bank_sw.u_latent6.ce,
                u_bank_sw.u_latent5.ce, u_bank_sw.u_latent4.ce, u_bank_sw.u_latent3.ce, u_bank_sw.u_latent2.ce,
                u_bank_sw.u_latent1.ce, u_bank_sw.u_latent0.ce,
                u_bank_ne.u_acc1.ce, u_bank_ne.u_acc0.ce, u_bank_ne.u_query.ce,
                u_bank_ne.u_latent9.ce, u_bank_ne.u_latent8.ce, u_bank_ne.u_latent7.ce, u_bank_ne.u_latent6.ce,
                u_bank_ne.u_latent5.ce, u_bank_ne.u_latent4.ce, u_bank_ne.u_latent3.ce, u_bank_ne.u_latent2.ce,
                u_bank_ne.u_latent1.ce, u_bank_ne.u_latent0.ce,
                u_bank_nw.u_acc1.ce, u_bank_nw.u_acc0.ce, u_bank_nw.u_query.ce,
                u_bank_nw.u_latent9.ce, u_bank_nw.u_latent8.ce, u_bank_nw.u_latent7.ce, u_bank_nw.u_latent6.ce,
                u_bank_nw.u_latent5.ce, u_bank_nw.u_latent4.ce, u_bank_nw.u_latent3.ce, u_bank_nw.u_latent2.ce,
                u_bank_nw.u_latent1.ce, u_bank_nw.u_latent0.ce}),
  .bist_ce    ({u_stage1.bist_ce, u_stage0.bist_ce,
                u_bank_se.u_acc1.bist_ce, u_bank_se.u_acc0.bist_ce, u_bank_se.u_query.bist_ce,
                u_bank_se.u_latent9.bist_ce, u_bank_se.u_latent8.bist_ce, u_bank_se.u_latent7.bist_ce,
                u_bank_se.u_latent6.bist_ce, u_bank_se.u_latent5.bist_ce, u_bank_se.u_latent4.bist_ce,
                u_bank_se.u_latent3.bist_ce, u_bank_se.u_latent2.bist_ce, u_bank_se.u_latent1.bist_ce,
                u_bank_se.u_latent0.bist_ce,
                u_bank_sw.u_acc1.bist_ce, u_bank_sw.u_acc0.bist_ce, u_bank_sw.u_query.bist_ce,
                u_bank_sw.u_latent9.bist_ce, u_bank_sw.u_latent8.bist_ce, u_bank_sw.u_latent7.bist_ce,
                u_bank_sw.u_latent6.bist_ce, u_bank_sw.u_latent5.bist_ce, u_bank_sw.u_latent4.bist_ce,
                u_bank_sw.u_latent3.bist_ce, u_bank_sw.u_latent2.bist_ce, u_bank_sw.u_latent1.bist_ce,
                u_bank_sw.u_latent0.bist_ce,
                u_bank_ne.u_acc1.bist_ce, u_bank_ne.u_acc0.bist_ce, u_bank_ne.u_query.bist_ce,
                u_bank_ne.u_latent9.bist_ce, u_bank_ne.u_latent8.bist_ce, u_bank_ne.u_latent7.bist_ce,
                u_bank_ne.u_latent6.bist_ce, u_bank_ne.u_latent5.bist_ce, u_bank_ne.u_latent4.bist_ce,
                u_bank_ne.u_latent3.bist_ce, u_bank_ne.u_latent2.bist_ce, u_bank_ne.u_latent1.bist_ce,
                u_bank_ne.u_latent0.bist_ce,
                u_bank_nw.u_acc1.bist_ce, u_bank_nw.u_acc0.bist_ce, u_bank_nw.u_query.bist_ce,
                u_bank_nw.u_latent9.bist_ce, u_bank_nw.u_latent8.bist_ce, u_bank_nw.u_latent7.bist_ce,
                u_bank_nw.u_latent6.bist_ce, u_bank_nw.u_latent5.bist_ce, u_bank_nw.u_latent4.bist_ce,
                u_bank_nw.u_latent3.bist_ce, u_bank_nw.u_latent2.bist_ce, u_bank_nw.u_latent1.bist_ce,
                u_bank_nw.u_latent0.bist_ce})
);
