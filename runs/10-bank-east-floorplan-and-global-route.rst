Run 10: bank on the east-facing floorplan, clock tree and global route
=====================================================================

The bank was built from synthesis through global routing on commit 3094a6a's RTL and flow, at
eight threads: the accumulators face east into a 14.04 um channel of their own, the pins run
from 43.5 to 98.3 um on the spine-facing edge and the bank is 226.0 x 138.8 um. Clock nets
are routed on M4 and M5 only, and the global-route stage repairs setup and hold twice, each
time with an incremental route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack at SS after placement (ideal clocks)
     - -8.5 ps (TNS -15.2 ps)
   * - Utilization after placement (floorplan check)
     - 51.7% of 31,370 um2
   * - SLVT share after placement
     - 29.7% (9,712 of 32,671 cells)
   * - Scan chains
     - 8 of 603 to 604 flops
   * - After the tree and its repair, setup SS / hold FF
     - +7.7 ps / +2.4 ps
   * - Cells after the tree, taps included
     - 40,179, of them 1,911 hold buffers
   * - Port register skew (SS / FF)
     - 24.3 ps / 15.0 ps
   * - Macro clock pins against the registers' mean at SS
     - -4.3 to -40.4 ps (planned -50 ps)
   * - Global route overflow
     - 0, after 28 extra iterations
   * - After the first repair round, setup SS / hold FF
     - -54.3 ps / -2.2 ps
   * - After the second round, setup SS / hold FF
     - -25.0 ps (TNS -233.2 ps) / +6.0 ps
   * - Stage time
     - 33.5 minutes

The same floorplan had overflowed on M2 to M5 in run 07's flow with the clock on every layer.
The two repair rounds leave the bank 25 ps short of setup at global-route estimates; before
this change a single round left it at -296.1 ps setup and -84.3 ps hold (run 07).

Detailed routing was started on this database and stopped: a check of the design rules at
placement estimates (``report_check_types -max_slew``) found ``scan_en`` driving all 4,826
scan flops from one buffer at 45 ns slew against the library's 320 ps. The constraints hold
scan_en, test_mode and the BIST select constant in every mode, so no repair had touched them.
The global-route stage now lifts those case analyses, repairs design rules and sets them
again before it routes (292 buffers in 26 nets), and the stage was run again from the tree.
