Run 05: testbench, coverage and mutants
=======================================

``signoff run signoff/bukhara_attn.toml --only lock,design,bench,coverage,mutants`` on the RTL at LANES = 4, with the testbench's eleven runs (31.6 s together in Verilator).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - bench
     - 15 of 15 items, every run ends with BENCH PASS
   * - figures
     - lanes 4, head_tile_cycles 4,352, bist_cycles 5,185, merge_first_beat_cycles 19, merge_beat_gap_cycles 1, merge_head_gap_cycles 4
   * - coverage
     - lines 99.1% (1,299 of 1,311), branches 98.0% (481 of 491)
   * - mutants, all modules
     - 30 of 30 caught (one more proved equivalent)
   * - mutants, control logic
     - 19 of 20 caught

The first mutant run left three survivors. Two were observable at the ports and got better tests:

- ``rtl/spine_merge.sv:40``, a zero merge term read as live. It only shows when the bank holding M delivers exact zeros while the others lie about 111 exponent steps below, so extreme now builds such a pair for both heads.
- ``rtl/bukhara_attn.sv:96``, ``start_seen`` stuck at 0, which lets a descriptor in during the cycle the BIST start is decided. bist_traffic now repeats 40 STARTs against random descriptors with a FINISH offered near the decision cycle and checks that no FINISH is taken during an accepted run. On a hand-mutated copy it failed with ``descriptor 3 accepted in cycle 66566, during the BIST run of the START written in cycle 66561``.

One survivor remains and is listed as a weakness of the tests:

- ``rtl/sram_256x64.sv:18``, the macro's ``ce_in`` stuck at 1 in bank ne. The macro is then read in every cycle. No output depends on read data outside the cycles the design asks for, so the bench cannot see it, and the tool's set-aside analysis for idle RAM pins did not finish on a design of this size.

Coverage leaves out 12 lines. The saturation branches of the fused sums (bank_fsum and spine_fsum4) cannot be reached from the formats' ranges, and two paths of the START handshake in spine_apb need a START written in the cycles while its acknowledge returns, which the bench did not hit.

Merge latency check (``make merge-latency``, a monitor bound into the unchanged testbench): 9 cycles for every one of 384 rows, from the accumulator read of the drain to the transfer at the result port, against the limit of 10. With its limit set to 8 in a scratch copy it stopped at ``row 0 of head 0 took 9 cycles from the accumulator read to the result port, limit 8``.

Four-state reset simulation (``make reset-x``, Icarus, zero delay, every flop starting unknown): it first failed when rst_n was released before the APB reset had acted, which the interface allows. The APB request flops were not yet reset, so ``start_pulse`` and the BIST controller became unknown. The main domain now ignores both request lines until it sees apb_rst_n high through its own synchronizer. After the fix the three runs pass (synthesized netlists with both resets released together, bank RTL with the top netlist, and the netlists with rst_n first), with 0 unknown control outputs over 185 to 216 cycles. A scratch netlist with the descriptor queue's reset tied off made ``desc_ready`` unknown from 3.3 ns, so the check fails on a bad input.

Not run here: gate-level simulation (gatesim), which needs the final netlist.
