Run 15: power grid, port registers and the APB clock in shift
==============================================================

This pass started from run 14's sign-off and changed the floorplan, power grid and clock tree
of both levels before routing them again. Each change below names the report line that asked
for it.

Top power grid
--------------

``signoff run --only ir`` on run 13's routed top, with the new bump feed points (nine a pad),
read far more drop than run 14 had, because each bank's power now came into the analysis
(about 82 mW a bank; run 14's top run had ended before the bank's power was known):

.. code-block:: text

   fail drop/VSS: 12.597 % (at most 1.5), 88.2 mV at u_bank_sw (114.24, 71.562)
   fail drop/VDD: 11.842 % (at most 1.5), 82.9 mV at u_bank_se (400.026, 71.562)

The grid of that routed top was rebuilt in a scratch copy (``pdngen -ripup``, then the variant,
then ``scripts/bump_sources.tcl``), and ``signoff run --only ir`` ran on each variant with a copy
of the top's configuration that named the variant's database and feed points. The bank was still
run 13's placed abstract, with an M5 pin every 5.4 um.

.. list-table::
   :header-rows: 1

   * - Variant
     - Spine M5 pitch
     - M6 / M7 (um wide, pitch)
     - Over the banks
     - M8 / M9
     - Worst drop, bank pins (VDD / VSS)
     - Worst drop, spine cells
   * - v0 (run 13)
     - 10.8
     - 0.288 / 0.544, 21.6
     - no extra straps
     - 1.6 um every 25 um
     - 11.84% / 12.60%
     - about 5%
   * - v2
     - 5.4
     - 0.288 / 0.544, 21.6
     - M6 and M7 every 5.4
     - 1.6 um every 25 um
     - 4.95% / 5.26%
     - 2.9%
   * - v3
     - 2.7
     - 0.576 / 1.088, 10.8
     - M6 and M7 every 5.4
     - 1.6 um every 25 um
     - 3.92% / 4.07%
     - 1.2%
   * - v6
     - 2.7
     - 0.576 / 1.088, 10.8
     - M6 and M7 every 5.4
     - 1.8 um every 6.25 um
     - 2.75% / 2.77%
     - 0.56%
   * - v7
     - 2.7
     - 0.576 / 1.088, 10.8
     - M6 and M7 every 5.4, a pair near the bank's middle
     - 1.8 um every 6.25 um
     - 1.88% / 1.29%
     - 0.57%
   * - v8
     - 2.7
     - 0.576 / 1.088, 10.8
     - M6 and M7 every 2.7, a strap at the bank's middle
     - 1.8 um every 6.25 um
     - 0.84% / 1.50%
     - 0.56%
   * - v9
     - 5.4
     - 0.576 / 1.088, 21.6
     - as v7
     - 1.8 um every 6.25 um
     - 1.85% / 1.29%
     - 1.39%
   * - v10
     - 5.4
     - 0.576 / 1.088, 21.6
     - M6 every 2.7 (a pair across the middle), M7 every 5.4
     - 1.8 um every 6.25 um
     - 1.10% / 1.29%
     - 1.39% / 1.31% (ir passes)
   * - v11
     - 10.8
     - 0.288 / 0.544, 21.6
     - as v10
     - 1.8 um every 6.25 um
     - 1.10% / 1.29%
     - 2.98% / 2.86%

The currents showed where the rest of the bank's drop lay. Each of the bank's M5 pins takes
its share of the bank's current at its middle (the bank's centre line), and the M5 segments
from there to the nearest M6 pair carried 1.6 mA (v6) and 2.75 mA (v7) each. At 3.9 ohm/um
that short segment gave most of the drop. M8 and M9 carry no signal, so their straps were
widened to 1.8 um, below the deck's 2 um maximum (pdngen refuses 5 um with PDN-0107).

v8's spine (M5 every 2.7 um, M6 and M7 every 10.8 um) was taken into the flow first, and the
top's global route then ran 32 extra iterations without converging, as did a variant with M5
every 5.4 um (19 iterations when stopped); the merge's wires cross the spine on M5 to M7. The
grid taken into the flow is v10: the spine's M5 every 5.4 um and M6 and M7 every 21.6 um at the
wider straps, and over each bank M6 pairs every 2.7 um, placed symmetric about the bank's
horizontal centre line so that the mirrored banks meet the same pattern, and M7 pairs every
5.4 um. The bank's own M5 pitch is halved at the same time (below), which halves each pin's
current.

Bank power grid
---------------

Run 14's bank drop (0.815% VDD against the bank's 0.5%) was worst under the lanes' clock
buffers, fed through single-cut stacks from M5 down to the 18 nm rails. The M5 pitch went
from 5.4 to 2.7 um.

Bank scan and port pins
-----------------------

The top's setup miss of run 14 ran from ``scan_in`` on the north edge to the south banks'
``scan_in`` pins, which lay at the north end of the bank's pin column and so at the south edge
of the die, 290 um away:

.. code-block:: text

   -0.1114   slack (VIOLATED)   scan_in[26] -> u_bank_se/scan_in[2]

The test pins now come first in the column, at the bank's south end, which mirroring puts at
the middle of the die for all four banks.

Bank port registers
-------------------

The first global route of this pass reported:

.. code-block:: text

   final | 6 | 908 | 298 | 11 | 223 | +0.2% | -144.454 | -3484.7 | -3479.9 | 48 | part_data[23]

The drain's 256 ``part_data`` registers sat anywhere between the accumulators at the outer end
and the pins (x from 29 to 223 um), and ``u_drain/_2627_``, which drives ``part_data[23]``, at
x = 31 um. Placement of the bank was by wire length only, and a register on a two-pin path has
the same wire length anywhere along it. Global placement is now timing-driven, and the cells
from each ``part_data`` pin back to its register (port buffer, inverter, register) are moved
beside the pin after global placement. The registers then lay at x = 214 to 223 um. A fence
region for them made the global placer diverge (GPL-0305, GPL-0307) and was dropped.

APB clock in shift
------------------

Run 14's shift-mode hold miss at the APB inputs (-217.8 ps at SS) came from the clock tree:

.. code-block:: text

   [WARNING CTS-0179] No paths found for pin u_apb/write_start_bit$_DFFE_PP_/CLK.
   [INFO CTS-0036]  inserted 20 delay buffers

With test_mode held at 0 the tree builder found no path from clk through the APB clock mux and
put 20 delay buffers ahead of it, 280 ps after the other registers. With the case analysis lifted
for the tree it inserted 7, and the APB inputs then met hold in shift by 53.3 ps at FF and
81.9 ps at SS at the tree stage. The chain links between the APB registers and the main
registers then missed hold in shift by up to 42.4 ps at FF (114 endpoints), which the flow's
functional constraints see as crossings without a hold check. A new stage after the tree
(``shift_hold.tcl``) repairs hold with the shift constraints: 140 buffers, then +9.0 ps at FF
and +15.1 ps at SS.

Margins at global route
-----------------------

The routed and extracted bank had 766 pins over the slew limit that the global routes had not
shown, and hold 6.9 ps short at FF after a 6 ps margin. ``repair_design`` at global route now
takes a 25% slew and 15% capacitance margin, the bank's hold margin is 12 ps and the top's
10 ps, and a third repair round follows the hold buffers' legalization, which cost the lanes
120 ps of setup in run 13.

Global routing
--------------

Neither level reached a converged global route with these changes in this pass. The global
router's extra iterations run one thread, so variants ran side by side in scratch folders.

.. list-table::
   :header-rows: 1

   * - Level and variant
     - Changes against run 13
     - Extra iterations
   * - top, v10 grid (the flow)
     - all of the above
     - over 36 without converging when stopped
   * - top, v8 grid (first try)
     - spine M5 every 2.7 um, M6 and M7 every 10.8 um
     - over 32 without converging when stopped
   * - top, run 13's grid (topc)
     - new bank abstract, tree and repair changes, old grid
     - 18, no overflow (9.6 minutes)
   * - top, spine M5 every 10.8 um, M6 and M7 every 10.8 um, bank grid as v10 (topd)
     - v12's grid
     - over 24 without converging when this record was written
   * - bank, first try
     - M5 every 2.7 um, scan pins first, no timing-driven placement, no port move
     - about 30, no overflow (15.6 minutes)
   * - bank, part_ pins on every track, port move, timing-driven
     - 
     - 50 without converging; the router then dropped the clock's non-default rule
       (GRT-0273) and started again
   * - bank, part_ pins on every other track, port move, timing-driven (the flow)
     - 
     - 50 without converging, GRT-0273, and a third start
   * - bank, as the flow without the port move (banka)
     - 
     - 50 without converging
   * - bank, as the flow with M5 every 5.4 um (bankb)
     - 
     - 50 without converging, GRT-0273
   * - bank, as the flow without timing-driven placement (banke)
     - 
     - over 16 and still running when this record was written

The top converges with run 13's grid and with none of the denser ones tried, including topd,
whose spine M5 is run 13's. So the spine's M5 straps are not the only cause: the wider M6 and M7
straps and the banks' own M6 and M7 pairs (which take 40% of M6 and 33% of M7 over the die)
count as well, although M6 and M7 were only 4% used in run 13. The grid must be chosen again
from the congestion map of a converged run. A spine with M5 every 10.8 um and wide M6 and M7
every 10.8 um read 1.74% of drop (v12), and with M6 and M7 every 21.6 um 2.78% (v13), both over
the 1.5% share. Every bank variant with
timing-driven placement failed to converge, with or without the port move and at either M5
pitch, while the one without it converged, so timing-driven placement is the first suspect
there.

What is left for the next pass: a grid that both converges and meets the drop limit at the top,
chosen from the congestion map; the cause of the bank's non-convergence (banke separates the
timing-driven placement from the rest); then routing, the ECO and the full sign-off of both
levels. Run 14's figures stand until then.
