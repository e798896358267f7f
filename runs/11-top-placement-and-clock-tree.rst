Run 11: top placement on the 58 um spine and the top's clock tree
================================================================

The top was synthesized from commit 3094a6a's RTL (MAIN_ACTIVE stretch and status gating) and
placed around four copies of the placed bank's abstract (run 10), at six threads, on the
514.4 x 292.7 um die with a 58 um spine.

Placement
---------

The first placement held the BIST select at 0 in the flow's constraints, as the func mode does.
That makes the BIST controller's result logic constant, and the resizer left a 55-fanout NAND2
of it at 1.7 ns slew: mbist came out at -309.6 ps setup (TNS -8,153 ps) while func and shift
met. The flow's own stages now name no mode and leave the select free, and the second placement
met in all three modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - Worst setup slack at SS, func / shift / mbist (ps, ideal clocks)
     - +3.0 / +1,016.2 / -309.6
     - +4.5 / +1,015.9 / +4.5
   * - Utilization at global placement (spine rows)
     - 
     - 61.6%

Clock tree
----------

The tree was built on the bank's timing views with its clock tree (``BANK_VIEWS=cts``), which
give an insertion delay of 292.3 ps at SS and 185.8 ps at FF. The banks take the clock through a
trunk of four buffers over 173.9 um down the spine, and the spine's registers were moved later
by 13 delay buffers so that the banks' registers meet them.

.. list-table::
   :header-rows: 1

   * - Figure (after the tree and its repair)
     - Value
   * - Spine registers' mean latency, SS / FF
     - 497.0 / 314.9 ps (5,694 registers)
   * - Banks' registers against the spine's mean, SS
     - -1.0 to +3.8 ps
   * - Port register skew, SS / FF
     - 4.2 / 4.4 ps (302 port registers)
   * - Staging macros against the registers' mean, SS
     - -59.6 and -45.3 ps (planned -50 ps)
   * - Setup SS / hold FF
     - +13.0 / +4.0 ps
   * - Cells, taps included
     - 48,056, of them 664 hold buffers
