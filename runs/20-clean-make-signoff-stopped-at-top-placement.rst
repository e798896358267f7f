Run 20: make signoff from a clean checkout, stopped at the top's placement check
==============================================================================

Commit ``1cfa77d`` was cloned into an empty folder, and ``make signoff NUM_CORES=12
SIGNOFF_CORES=10`` ran in it, the first whole run of the target since each stage became a file target.
The testbench ran beside the bank's flow, and the bank went from synthesis to its GDS and timing
views in 68 minutes. ``signoff run`` on the bank then gave SIGNOFF OPEN. The top's placement
stopped at its own check, so the top's later stages, its sign-off and the own checks did not run.

.. code-block:: text

   PLACE CHECKS FAILED
     timing setup:
   Warning: There are 36 unconstrained endpoints.
   make[1]: *** [flow/flow.mk:119: build/bukhara_attn/3_place.odb] Error 2

   function       SIGNOFF PARTIAL bukhara_attn (not signed off): 4 passed; not applicable: lock; ...
   attn_bank      SIGNOFF OPEN attn_bank (not signed off): 21 passed; open: routing, drc, lvs, slack, electrical; ...
   bukhara_attn   SIGNOFF FAIL bukhara_attn (not signed off): 6 passed; failed: gatesim, equiv, ... (no top database)

Cause and fix
-------------

Commit ``7ee6422`` made ``scan_in`` a false path outside shift. The first scan input of each
chain (the SI pins of the spine's four first flops and the banks' 32 ``scan_in`` pins) then has
no constrained path, and the top's placement check stops the flow on any unconstrained endpoint.
The top's placement had not been run again since that commit (run 19 ran its stages one by one),
and CI places only the bank, so the check had not met the false path. Commit ``23adcb9`` lets exactly one such endpoint per ``scan_in``
port through, as the flat timing script already did. On this run's placed top the check passes,
and with one more false path from ``fill_data[0]`` it fails on 37 endpoints.

Bank results
------------

Every bank figure equals run 19's, although that run routed at 7 threads and this one at 12:
global-route setup -71.3 ps and hold +10.6 ps at FF, 108 router markers after twelve iterations,
setup -38.6 ps on ``lane_score[3]`` to ``product5[3][15]``, hold +4.4 ps, 127 slew pins, 2 drc
and 7 lvs shorts beside ``u_acc0``, IR drop 0.262%, utilization 55.8% and 38,294 placed cells.

.. list-table::
   :header-rows: 1

   * - Stage (bank)
     - Time
     - Peak memory
   * - placement
     - 142 s
     - 1.6 GB
   * - clock tree
     - 120 s
     - 1.3 GB
   * - global route and repair
     - 725 s
     - 2.1 GB
   * - detailed route (12 threads)
     - 2,740 s
     - 21.0 GB
   * - ECO, final, GDS, views
     - 212 s
     - 2.3 GB
   * - ``signoff run`` (10 jobs)
     - 14 min
     -

The bank's mutant check passes at 90% of all mutants and 100% of control mutants, and names
three survivors that the pending list did not carry: an inverted clock into a softmax clock
gate (``rtl/clk_gate.sv``), bit 14 of the drained head maximum stuck at 0
(``rtl/bank_softmax.sv``) and bit 0 of the accumulator's token count stuck at 1 in its row-done
compare (``rtl/bank_acc.sv``).

The extreme run now ends with a head pair whose maxima lie a few steps from zero: in head 0
every bank scores below zero, so the merged maximum is -1, and in head 1 only sw ends above
zero. The stuck bit of the head maximum then fails on the state beat (``bits 63..32 0001bfff
(expected 0001ffff)``), and the bank's check catches 28 of 30 mutants. The other two were
traced in simulation and reach no port:

- The inverted gate clock loads score entry 14 at the falling edge inside its write cycle. Its
  data comes from flops that change only at rising edges, so the stored value is the same, and
  the entry is never read in the cycle it is written (score writes are 144 cycles apart, and
  the exp2 sequence reads it three cycles before head 1's weight store writes it). A sweep of 84
  main resets of one and three cycles across those windows gave port traces equal to the
  unmutated design's.
- The early row-done at token 14 pushes a partial row into the shared FP32 unit, which the
  full row overwrites one cycle later. Its only other effect is a sum request granted five
  cycles late, in one release cycle of the result port found by a sweep, and nothing reads
  head 1's state in those cycles.

Both stay listed in the pending list as weaknesses of the tests.

Trials on this run's bank
-------------------------

Each trial ran in a build folder of its own at three threads, beside the run.

- Clock gates balanced after the macro clock buffers. The balance had aimed at the free
  registers' mean before the 13 macro buffers joined the free tree, and their load made those
  registers 16 ps later (target 377.1 ps, then 393.0 ps at SS). The gate that clocks the lanes'
  products stayed 21 ps early against the free registers, and the lanes' worst path launches
  from a free register and lands on it. Balanced after the macro buffers, global-route setup
  went from -71.3 to -51.4 ps and TNS from -762 to -564 ps, with no overflow and hold at FF
  +12.0 ps. This is commit ``30d7e1e``.
- A second copy of ``lane_score`` for the factor select. Of the 56 loads of ``lane_score[0]``,
  six are factor muxes beside the query read registers (x about 21 um), 120 um from the
  register, and the path runs there and back. With a copy of its own for those muxes, the copy
  was still placed beside the lane (x 154 um) and drove them over an unbuffered wire of 214 ps,
  and setup at global route fell to -95.0 ps. The change was dropped.
- The ECO repair on a copy of this run's routed bank (``ECO_REPAIR=1``), now with its detailed
  route stopped at ``DROUTE_END_ITERATION`` (commit ``9aa30a6``). The repair gave the same
  estimates as in run 19 (setup +11.5 ps, hold +12.0 ps at FF, 77 slew pins repaired, 142 cells
  and 550 changed nets). Its incremental route left 4,976 markers after the first pass
  (24 minutes at three threads), 902 after the second and 774 after the third, against the
  first route's 108. It was stopped there to keep memory for run 21's detailed route, so the
  repair stays off.
