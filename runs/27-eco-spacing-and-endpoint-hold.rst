Run 27: the ECO stage's hidden markers, and hold mended at the endpoint
=====================================================================

Run 26 left the ECO stage's repair off: on copies of run 25's routed bank it cleared every slew
violator, but the sign-off's routing check found 8 spacing violations that the router had not
reported. This run found their cause, fixed it, and added a hold repair at the endpoint for the
top's one miss. Trials ran on copies of run 25's routed databases, each in a build folder of its
own; the last one repeated the bank's stages at 12 threads, as ``make signoff`` runs them, so
that its views are the ones a clean run builds from the same routed bank.

Cause of the 8 violations
-------------------------

Each route session held every net that had wires when it started, and freed only the held nets
named in the last markers. A net that a session had routed itself (one new from the repair, with
no wires at the start) was neither held nor in the free list when its markers were read, so the
next session held it as fixed shapes. The router neither reports nor repairs a marker between two
fixed shapes, so ``net7356`` on M3 against VDD's via stack at x 220.3 um and ``u_query/_029_``
on M2 against ``u_latent3``'s obstruction stood unseen through the later sessions, and the last
one ended with 0 markers.

Fixes, each seen in a trial
---------------------------

.. list-table::
   :header-rows: 1

   * - Change in ``eco_route.tcl``
     - What the trial showed
   * - A net that a session routed stays free in every later session; a net named in a marker
       is freed whether it was held or not.
     - The violations became markers: four sessions to iteration 4 ended 315 → 29, 29 → 13,
       13 → 12, 12 → 11. Sign-off's routing check then named the same 11 (shorts, M2 and M3
       spacing) and nothing else.
   * - Marker names are read with the report's escapes removed (``acc_rdata\[98\]``).
     - Two bus-bit nets had been looked up by their escaped names, missed, and held; their two
       shorts (M2, M3) stayed in LVS. Now a name that the database does not have stops the stage.
   * - Sessions end at iteration 15 (``ECO_DROUTE_END_ITERATION``), not 4.
     - A session from the fourth one's 11 markers: 11, 11, 11, 10, 10, then 3, 3, 1 in the
       stubborn-tile iterations, and 1 to the fifteenth. Rerouting that net
       (``u_fill/_1683_``, M2 against ``u_latent4``'s obstruction at its corner) from scratch
       gave the same marker.
   * - The held nets whose guides come within 1 um of a marker are freed with its nets.
     - 89 nets free; the session ended at 0 markers.

Hold at the endpoint
--------------------

On run 25's top, ``repair_timing -hold`` inserted no buffer at global route nor in the ECO stage
(RSZ-0064), and ``res_ready`` to ``u_result/read_pointer[5]`` stayed at -7.2 ps at FF with the
current constraints, with 65.8 ps of setup at SS on the same pin. Its debug output showed
buffers inserted and backed out: the resizer backs a hold buffer out when the driver's slew rises
or the design's worst setup slack is below zero after it, and the top's worst setup slack was
-4.4 ps before the setup repair (the output ``res_data[79]``). The ECO stage now mends what the
repair leaves under 5 ps with a delay cell in front of the data pin, grown while the pin keeps
20 ps of setup at SS. On run 25's top (``eco`` stage at two threads):

.. code-block:: text

   endpoint hold: u_result/read_pointer[5]$_SDFF_PN0_/D HB1xp67_ASAP7_75t_R, hold 2.5 ps, setup 34.5 ps
   endpoint hold: u_result/read_pointer[2]$_SDFF_PN0_/D HB1xp67_ASAP7_75t_R, hold 7.0 ps, setup 33.6 ps
   endpoint hold: u_result/read_pointer[7]$_SDFF_PN0_/D HB1xp67_ASAP7_75t_R, hold 7.7 ps, setup 38.5 ps
   fast   hold  worst      2.5 ps  total        0.0 ps   (before: -7.2 ps)
   slow   setup worst      8.0 ps  total        0.0 ps   (before: -4.4 ps)

The bank's stage with the committed scripts
-------------------------------------------

``eco``, ``eco_route``, ``final``, ``gds`` and the three view stages on a copy of run 25's
``5_2_route.odb`` at 12 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (run 25)
     - After the ECO stage
   * - slew violators at SS, TT, FF
     - 12, 2, 1
     - 0, 0, 0 (worst 282.9 ps at SS, u_latent2/_172_/B)
   * - setup at SS, hold at FF (final stage, extracted)
     - +4.1 ps, +5.6 ps
     - +9.1 ps, +10.1 ps
   * - nets changed, cells added
     -
     - 107 nets, 47 cells (6 drivers sized up, 6 nets split)
   * - route sessions
     -
     - two: 315 → 7 markers by iteration 15 (112 nets routed), then 7 → 0 with 587 nets free;
       733 s in all
   * - sign-off (electrical, routing, drc, lvs, slack, clocks)
     - electrical open (slew)
     - routing, drc, lvs, slack and clocks pass; electrical fails only on the slew row of the
       pending list, which had nothing under it and is removed

The top's trial, and what it changed
------------------------------------

The ECO stage's first trial on run 25's top (resizer hold repair, every neighbour of a marker
freed) ran through the route, the final stage and sign-off's routing check:

- ``repair_timing -hold`` reported 0 buffers but left 257 ``HB4xp67`` cells in the netlist, each
  connected, so 533 nets changed where the repair's own moves touched about 20. The route
  sessions went 615 nets to 8 markers, then 1,310 nets free to 0.
- Setup at SS after the final extraction was -14.4 ps (10 endpoints, total -134.4 ps), on
  ``u_result/read_pointer[2]`` through ``u_result/wire9989`` to ``res_data[87]``. No cell of that
  path changed; the 48-pin net behind ``wire9989`` had been freed beside a marker, and the router
  brought it back with 194 ps of slew at ``u_result/_4600_/A1`` where run 25's route gave 135 ps
  (the path: +12.1 ps before, -14.4 ps after).

The top therefore mends hold at the endpoint alone (``ECO_HOLD_REPAIR = endpoint``) and keeps
the nets of every path within 50 ps of a setup miss at SS out of the neighbour freeing
(``ECO_KEEP_SLACK = 50``); a marker that names such a net still frees it. The ECO stage on the
same top then changed 21 nets and added 7 cells (four ``HB1xp67`` in front of
``u_result/read_pointer[2, 5, 7, 8]``), with hold +5.5 ps at FF and setup +11.8 ps at SS on the
repair's estimates, and 714 nets kept. The bank keeps the resizer's hold repair and frees every
neighbour, as measured above, so its views stand.

That second trial's route went 103 nets to 1 marker, then 201 free to 0, but setup after the
final extraction was -18.7 ps (10 endpoints), again from ``u_result/read_pointer[2]`` through
``wire9989`` to the result port (``res_data[73]``, 109.1 ps on the wire to ``u_result/_4645_``
where the routed top had 88.2 ps to its twin). The setup repair itself had taken those paths
on: the flow's own extraction reads the routed top at -4.4 ps (res_data[79]) where sign-off read
+4.9 ps on the same layout, so a repair to 20 ps of margin works on the result port's nets, and
their reroute lost more than the repair's estimates gained. The top now leaves setup as routed
(``ECO_SETUP_REPAIR = 0``); the bank keeps its setup repair, which took it from +4.1 to +9.1 ps.

The third trial, with the setup repair off, crashed OpenROAD (signal 11) in the endpoint
mending: the path ends that ``find_timing_paths`` returns dangle once a delay cell goes in. The
mending now keeps only the endpoints' names. The same trial then mended
``u_result/read_pointer[2, 5, 7, 8]`` with ``HB1xp67`` cells, changed 14 nets, and read +5.5 ps
of hold at FF. Its route ended at 0 markers in one session (12, then 1, then 0 by the
fifteenth iteration, 412 s at three threads), and the final extraction read setup -4.4 ps at SS
and hold +5.4 ps at FF, the routed top's own setup figure unchanged (sign-off had read +4.9 ps
setup on that layout).

Clean ``make signoff`` runs of the three commits before this last change were started and
stopped, after 8, 23 and 16 minutes, while the bank was still in its early stages, when each
trial's figure came in.

Not run
-------

The top's trial reran the ECO stage on run 25's top, which was built with the constraints of
that run, not the current ones; it shows that the endpoint mending works, not what the next
clean run's top will need. Its route (``eco_route`` at six threads,
sessions to iteration 15) routed 615 nets to 8 markers in the first session and ended at 0 in the
second, with 1,310 nets free.
