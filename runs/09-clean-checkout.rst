Run 09: both levels from a clean checkout
=========================================

Commit cf16d55 was cloned into an empty folder, ``bash .ci/run`` ran with an empty HOME, and then ``make place-bukhara_attn check-floorplan-bukhara_attn check-slvt-bukhara_attn`` ran on the same checkout, at four threads a run. This run is the source of the placement figures in the README. The later commits change only tests, documents and records, not the flow or the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank (attn_bank)
     - Top (bukhara_attn)
   * - Outline (um)
     - 212.0 x 148.0
     - 478.3 x 311.0
   * - Cells after placement, no taps
     - 33,239
     - 43,830 (spine)
   * - Utilization after placement
     - 52.0% of the die
     - 60% of the spine's rows
   * - Worst setup slack at SS, func (ps)
     - -14.1 (TNS -50.2)
     - +9.0 (TNS 0)
   * - mbist and shift (ps)
     - 
     - +9.0 and +1,009.9
   * - Worst hold slack at SS before the tree (ps)
     - -9.2
     - +21.4
   * - SLVT share
     - 29.2%
     - 26.1%
   * - Scan chains
     - 8 of 603 to 604
     - 4 of 1,451 to 1,452
   * - Channel between the north and south banks (um)
     - 
     - 10.82

The bank's floorplan now has the 30 um gap between the accumulators, the blocked corners beside the query macro and routability-driven placement (run 07). That costs 14.6 ps of setup against run 03 (+0.5 ps), and leaves 14.1 ps of the 55 ps that the target allows at this stage. The top's abstract came from this bank, and the top met setup in every mode. Both floorplan checks and both SLVT checks passed.

CI's steps all passed: lock, design, bench (15 of 15), coverage (3 of 3) and mutants (2 of 2) through ``signoff``, the bank through placement with its floorplan and SLVT checks, and the early sign-off of the placed bank (lock, placement, exceptions, constrained, sdc) and of the synthesized top (lock, exceptions, constrained, sdc). The whole of ``.ci/run`` took about 20 minutes.

Not run here: the clock trees, routing and everything after them.
