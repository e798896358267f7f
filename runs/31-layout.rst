Run 31: both levels laid out with the BIST select timed, and two flow faults mended
===================================================================================

Run 31 built both levels from synthesis to GDS in a clean clone of ``ff462c5``, whose RTL and
constraints are those of the current commit. Two faults of the flow showed up on the way, and the
run took each mend at the stage that it changes: the ECO stage's reroute (``46033d2``), before the
bank reached it, and the top's clock tree (``fb27a59``), which was built again. Every stage of
both levels therefore ran on the flow scripts of ``fb27a59``.

The top's clock tree, global route and detailed route were built on the views of the bank's global
route (``TOP_TREE_VIEWS=grt``), so that they ran beside the bank's detailed route. The top's ECO,
final and GDS stages read the routed bank's views, as always:

.. code-block:: text

   make views-grt-attn_bank gds-attn_bank views-attn_bank NUM_CORES=12
   make build/bukhara_attn/5_2_route.odb TOP_TREE_VIEWS=grt NUM_CORES=12
   make gds-bukhara_attn TOP_TREE_VIEWS=grt NUM_CORES=12

.. code-block:: text

   attn_bank     place 417 s, cts 184 s (3,228 hold buffers, 42,050 cells), grt 2,191 s (0 overflow),
                 droute 10,191 s: 23435 6355 5922 857 325 184 114 63 47 41 12 12 1 1 0
                 eco 298 s (62 buffers removed, 25 resized, 74 hold buffers, 4 drivers sized up,
                 3 nets split), eco_route 2,130 s: 550 167 116 43 23 23 9 9 8 8 8 8 8 10 10 10 4 4 0
                 final 119 s, views 3 runs, GDS 62 s
   bukhara_attn  cts 723 s (19 spine delay buffers), grt 1,038 s (0 overflow),
                 droute 7,919 s: 22611 4263 4276 1062 411 95 14 14 0
                 eco (333 hold delay cells, 680 changed nets, 48 nets over 339 changed cells),
                 eco_route 3,524 s in four sessions, the last three at 1 marker throughout,
                 final and GDS

The short of run 30
-------------------

Run 30's bank sign-off found ``latent_wdata[271]`` shorted on M2 to
``u_fill/latent_wdata[152]$_DFF_P_``. Read from run 30's databases, the flop was an ``SDFHx1`` in
the detailed route and an ``SDFHx4`` after the ECO stage, at the same place. The net only passes
over the flop, with an M2 segment from 194.688 to 194.778 um at y = 104.868 um, inside the
larger cell's M2. The ECO stage had taken the wires off the nets whose pins changed, and the
flop's own nets were routed again, but this net kept its wires. Neither route session worked on
it, so neither reported the short.

``46033d2`` takes the wires off every net that comes within 0.04 um of a pin or obstruction of a
new, resized or moved cell on its own layer. On run 30's ECO database that test finds the shorted
net alone at no clearance, and 38 nets over 128 changed cells at 0.04 um. In this run's bank it
found 29 nets over 105 changed cells, which the ECO route took with the 273 changed nets.

The top's clock trim
--------------------

The top's first clock tree in this run left the banks' registers 335 ps after the spine's, and
its global route stopped on the banks' scan outputs:

.. code-block:: text

   round 0: registers 306.0 ps, bank registers +302.1 to +311.5 ps against them
   round 5: registers 306.0 ps, bank registers +327.8 to +338.6 ps against them
   bank trunk delay buffers 8, spine delay buffers 0
   Error: grt.tcl, 127 slack at global route too far off: setup -268.1 ps, hold 9.7 ps

The four bank pins were 9.4 ps apart. The trim rounded half a step of 18 ps up, so each round
put a delay buffer ahead of the earlier banks, which moved them 12 to 18 ps and left the spread
near 10 ps. The loop never reached the spine's delay. Since ``fb27a59`` a bank is trimmed only
when it is a whole step early:

.. code-block:: text

   round 0: registers 306.0 ps, bank registers +302.1 to +311.5 ps against them
   round 1: registers 559.0 ps, bank registers +22.7 to +32.0 ps against them
   round 2: registers 590.4 ps, bank registers -8.7 to +0.6 ps against them
   bank trunk delay buffers 0, spine delay buffers 19

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - global route, setup at SS and hold at FF (flow's estimate)
     - -24.3 ps, +12.0 ps, 0 overflow
     - +6.2 ps, -3.8 ps, 0 overflow
   * - before the ECO stage (flow's extraction, final views at the top)
     - -56.5 ps, +3.6 ps
     - +4.3 ps, -14.8 ps
   * - after the ECO stage's repair (flow's extraction)
     - +20.5 ps, +12.0 ps
     - +4.3 ps, +2.7 ps
   * - after the ECO route (flow's extraction)
     - +17.6 ps, +11.3 ps
     - +4.3 ps, +2.1 ps
   * - router markers after the ECO route
     - 0
     - 1
   * - utilization of the 31,370 um2 outline (own check)
     - 52.2%
     - 
   * - SLVT share (own check)
     - 23.1% (9,228 of 40,016)
     - 

The bank's setup misses before the ECO stage were all at the ``fill_data`` pin registers
(-56.5 ps at ``fill_data[72]``), which its setup repair met.

The top's tree was balanced on the bank's global-route views, whose insertion delay (356.4 ps at
SS) differs from the routed bank's. Read with the routed views in the ECO stage, hold at FF was
-14.8 ps, and the stage put 333 hold delay cells at the endpoints, 317 of them at the merge
lanes' term registers and 14 at ``u_merge/bank_max``. Run 29, with its tree on the routed views, needed 5 cells. The one
endpoint left under the 5 ps target is ``u_result/read_pointer[8]`` at +2.7 ps, where no delay
cell fits its setup.

The top's ECO route went from 5 markers to 1 in its second session and kept that one through
the third and fourth. The top's final database and GDS carry it:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_bank_ne net:part_data\[268\]
       bbox = (292.9910, 177.5340) - (293.0040, 177.5520) on Layer M2

``part_data[268]`` now runs from the pin ``part_data[12]`` of ``u_bank_ne``, on the bank's west
edge at x = 293.004 um, to the hold delay cell ``eco_hold_32910605`` 17 to 24 um south of it
(the marker stood at y = 184.40 um after the second session and at 177.53 um after the fourth). The M2
enclosure next to the pin comes within 13 nm of the bank's M2 obstruction. A route with far fewer
ECO cells, on a tree balanced to the routed views, is the way out that follows from the cause:
the top is to be built again from its clock tree with ``TOP_TREE_VIEWS=final``.

Bank sign-off
-------------

``make handoff-views update-handoff-views`` and ``make signoff-attn_bank SIGNOFF_CORES=8`` ran on
the routed bank (27 minutes):

.. code-block:: text

   SIGNOFF PASS attn_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
   slack    setup/func/SS 0.014906 ns, fill_data[173] to fill_data_q[173]$_DFF_P_/D
            hold/func/FF 0.011282 ns, fill_data_q[197]$_DFF_P_/QN to fill_data_q[210]$_DFF_P_/SI
   clocks   port_skew/func/SS 0.039004 ns (at most 0.05555); slew/func/TT 40.812 ps (at most 60)
   routing  0 violations, 0 shorts; lvs 7 of 7 items passed
   figures  power_mw=82.649 timed_endpoints=35604 exceptions=4 excepted_endpoints=5624 multicycles=5

The exceptions check now finds paths for both multicycle paths of the BIST select, and the
slack check times the select tree in three cycles. The mutant check kept the same survivors.

Own checks run on this layout: the bank's floorplan (utilization 52.2%, 8 chains of 633 flops),
SLVT share (23.1%), scan shift through the routed bank's eight chains, merge latency (9 cycles)
and the BIST select monitor. Not run: the top's sign-off, flat timing, the macro path check, the
IR total of both levels, the four-state reset simulation on the routed netlists, the top's scan
shift with the test tables, and the scan enable check. The top's final database and GDS were
written at the end of the session, with the marker above, and were not signed off.
