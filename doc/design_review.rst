==========================
Bukhara-ATTN design review
==========================

Before design work the plan of the engine, which is now the Bukhara-ATTN specification, was reviewed against the requirements alone. The reviewers had no part in the plan. They worked concrete cases through it, recomputed its budgets and reported only faults that they could show with a failing case. R1 to R9 came from that review. R10 to R14 were found afterwards by reading the plan against the requirements, and nothing was run for them. The plan was changed for every finding, and the specification holds the fixed version.

The last column names the testbench run (workload, mbist, reset_main, reset_apb, backpressure, partial, extreme, back_to_back, bist_traffic, merge_latency, registers) or the flow run that covers the case. None of these runs had been made when the plan was fixed. A later change of the architecture is reviewed in the same way and added here. R15 and R16 were found while the RTL was built and tested, and changed the plan's interlock and reset rules. R17 came from the bank's global routing. Its fix, the new bank floorplan and the top floorplan that follows from it, was then reviewed in the same way, against the requirements and the changed plan alone, which gave R18 to R20.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The drain read row r of both heads in one cycle. The port takes one row per cycle, so the rows of head 1 waited in staging and reached the port about 75 cycles after their accumulator read, against the limit of 10. It also needed 512 part bits per bank (over 800 pins) and a 16-lane merge of nearly 30,000 spine cells.
     - The drain reads one head at a time over one 256-bit part_data bus per bank. The merge has eight lanes, each aligning four terms to the largest exponent, adding and rounding once, as the fused sum defines.
     - merge_latency (beats of a head in consecutive cycles with res_ready at 1) with the merge latency check, which measures every row from the accumulator read to the port against 10 cycles, and the spine cell count of the top synthesis run
   * - R2
     - high
     - With res_ready low for two cycles, rows 3 and 4 went to staging and row 5 went straight to the output stage, so rows left out of order. Keeping the order would have needed a read and a write of one single-port staging macro in the same cycle.
     - Reads are issued against a registered count of free places. Rows in flight go to staging, the later rows of that head follow them, and staging is read empty before the reads resume. No staging macro is read and written in one cycle.
     - backpressure (random res_ready during drains, order and values checked against the model)
   * - R3
     - high
     - The beats of QUERY B arrived while banks still ran score passes of pair A. They met the score reads on the single-port query memory, replaced the queries of pair A, and reset m and l before FINISH A had drained them.
     - Query beats of the next pair wait until every bank has finished the score passes of the tiles before the QUERY. Each bank starts the new state at its first tile of the new pair and keeps the old state until it is drained.
     - back_to_back (head pairs with no gap in the descriptors)
   * - R4
     - high
     - FINISH came after a TILE for sw whose beats still arrived slowly. Every bank was idle, so the drain merged pair A without that tile. Under long back-pressure FINISH B could also merge into staging that still held unsent rows of pair A.
     - The drain starts when every tile announced before the FINISH has ended both accumulate passes and the previous result has left the engine. A bank's first tile of a new pair waits until the bank has been drained.
     - back_to_back (slow fill of the last tile before FINISH), backpressure (res_ready held low across a whole pair)
   * - R5
     - medium
     - A tile of 3 tokens was padded with stale data that scored +40 against valid scores of -20. m became 40, every valid p_t vanished, L was 0 and the up-projection would divide by zero.
     - The tile maximum covers only the tokens below the valid count, like p_t. A tile with no valid token changes no state.
     - partial (partial tiles with large padding values, and a bank with no token)
   * - R6
     - medium
     - BIST started over APB between tiles of an open pair overwrote the queries and accumulators. A QUERY accepted during BIST was written through test muxes that selected BIST and was lost.
     - BIST starts only when the engine is idle. The main domain checks and starts in one cycle, holds desc_ready and fill_ready low until BIST ends, and sets MBIST_REFUSED on a refused start.
     - bist_traffic (start during traffic refused with the status bit set, traffic offered during BIST not accepted)
   * - R7
     - medium
     - A clock gate whose enable flop started at 0 passed no edge during reset, so the synchronous reset never reached the flops behind it. Their random state could commit a write to a random accumulator row in gate-level simulation.
     - The enable of every clock gate includes its domain's synchronized reset.
     - gate-level simulation of the routed netlists from random and all-ones starts in the sign-off's gatesim check (run 28, both levels). The four-state reset simulation checks the control outputs after reset but does not show this case, because no flop behind a clock gate in this RTL has a reset of its own
   * - R8
     - medium
     - The 13 macros did not fit the 190 x 150 um bank as arranged. The query macro (84 um) did not fit the 66 um band, and two outer columns left 0.4 um for the pin-side band.
     - A script places the macros from their LEF sizes, with the query macro and the accumulators in two outer columns. The first outline is about 210 x 140 um and the die about 470 x 300 um. The outline is fixed at RTL freeze from the placed area.
     - floorplan run with the layout picture, and the floorplan check in CI (utilization, channels, pin sides)
   * - R9
     - medium
     - Each bank has 1,406 macro inputs that must hold for 50 ps at every corner. At about five buffers each that is some 7,000 cells per bank, which the cell and area budgets left out.
     - The macros are clocked about 50 ps ahead of their registers from one level up the tree, which the macro paths can afford. The outline is sized from the area after hold repair.
     - clock tree run (hold buffers per bank, hold slack at FF, the 60 ps macro-path margin)
   * - R10
     - high
     - The drain read the rows before the head state that carries m, so the align stage of the merge had no exponents unless it held 256 rows. With nw at m = 10, ne at m = 4 and o = 1.0 in each, the merged value must be 1 + 2^-6.
     - The drain reads the head state first. The spine holds the exponent differences and the empty flags, then reads rows 0 to 63 and sends L, merged with the same differences, on the last beat.
     - workload and backpressure, which compare every beat with the model
   * - R11
     - high
     - A bank that got no tile in a pair kept the previous pair's m, l and rows with its empty flag clear, so FINISH merged stale vectors. Pair A used all four banks and pair B sent one tile to nw. A first tile with C = 0 did the same.
     - The spine keeps a participation flag per pair and bank, set by a TILE with C above 0, and merges only the flagged banks. The first such TILE restarts the bank's state and overwrites its rows. A TILE with C = 0 is consumed and dropped.
     - partial (a single-tile pair after a four-bank pair, a tile with C = 0)
   * - R12
     - medium
     - The 389 ps of the result port seemed to be spent by the clock insertion delay of the south-edge flops.
     - No change of the design. Port budgets count from the mean clock arrival at the registers, so the insertion delay cancels and only the skew of the output flops against the mean counts. The output flops and the replicated read pointer are kept within the port-register skew limit.
     - port-register skew report of the clock tree run, and sign-off timing (clocks and slack) in every mode (run 28: port registers within 33.9 ps in the bank and 29.3 ps at the top at SS, slack met in every mode)
   * - R13
     - medium
     - The top IR analysis had no current for the four banks, because the top's power table named only the staging macros.
     - The top IR run loads each bank with its full power over its M5 supply pins. The sign-off command takes a hardened block's power from the block's own run (13 macros at their Liberty power plus 3 mW each, and the logic on the bench workload). The bank and top drops are added and held to 2%.
     - top IR run and the combined-drop check (make ir-total) of run 21. Each of the four bank instances drew 81.9 mW (72.2 mW in macros, 9.6 mW in logic), 327.5 of the top's 350.6 mW. The top read 1.095% on VDD and 1.051% on VSS, and with the bank's own drop 1.356% and 1.235% against 2%
   * - R14
     - medium
     - BIST could start while result rows were still in the merge pipeline after the drain's last read. It took over u_stage1, and the last rows and res_last were lost.
     - A start is accepted only when the drain, the merge pipeline, staging and the output stage are empty and the res_last beat of head 1 has been accepted.
     - bist_traffic (BIST requested right after FINISH with rows in flight)
   * - R15
     - high
     - The drain hold held every restart tile while any drain was pending. A pair with one tile per bank sent its FINISH while its restart tiles were still in their score passes. The drain waited for those tiles and their softmax waited for the hold, so the engine stopped.
     - The hold is one level from FINISH to the drain's last state read, and a bank samples it with each restart TILE command. Only a tile that arrives with the hold high waits, and its mark clears at the first cycle the hold is low. The hold falls for at least one cycle between two drains.
     - workload, partial and back_to_back (every pair ends with a FINISH behind its own restart tiles), and the bank's own interlock cases in the same runs
   * - R16
     - medium
     - fill_ready, desc_ready and res_valid came from flops that the synchronized reset cleared one edge late. A beat could be taken at the third edge that sampled rst_n low, when the logic behind the port was already in reset, and was lost.
     - The three port signals are gated by the synchronized reset, so they fall in the same cycle as the logic enters reset.
     - reset_main (main reset during fill, during result output and during BIST)
   * - R17
     - high
     - The accumulators faced west into the query channel, so their 1,042 pins and the query macro's 267 left the bank's west end through the 30 um gap between them, and the part_ pins sat beside the south macro row. Global routing on M2 to M5 overflowed by 38,267 after three extra iterations.
     - The accumulators face east into a channel of their own, and the bank pins move to 43.5 to 98.3 um, facing the center band. The bank becomes 226.0 x 138.8 um at the same utilization, and the port budgets are derived again for the new pin span (600 ps each way stands).
     - bank global route and detailed route run (overflow, setup and hold on the global routes), floorplan check in CI
   * - R18
     - medium
     - With both accumulators mirrored (MY), u_acc1 put 512 of its 521 pins into the part of its channel beside u_latent5, which is closed at one end for 35.5 um. About 100% of the vertical tracks there were needed, and setup fell to -238 ps at u_acc/u_fsum on the global routes.
     - u_acc1 is placed R180, so its pins face the center band like u_acc0's.
     - bank global route run (overflow and setup on the global routes)
   * - R19
     - medium
     - With the new pin span the staging macros, 70 um from the die's middle, stood with their backs 2.7 um from the west banks' pins and would block them on M2 to M4. At the middle the merge logic has only the rows beside the pin spans, about 5,000 um2 for 4,076 um2 of merge, and north and south part_data bits are 98 to 147 um apart.
     - The staging macros move to the die's middle, below the pins, and the floorplan script stops if a staging macro reaches the banks' lowest pin. Merge timing is judged on the placed top.
     - top placement run on the new floorplan (merge lane slack, utilization)
   * - R20
     - low
     - The bank port budget for part_ outputs left out the merge's exponent subtract and zero test ahead of the spine's first register (about 70 ps).
     - The derivation counts it. The top's margin on bank outputs falls from about 380 to 310 ps, and the 600 ps budget stands.
     - top timing against the bank views in func and mbist, and flat timing

