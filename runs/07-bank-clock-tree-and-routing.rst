Run 07: bank clock tree and first global routes
===============================================

The bank's clock tree was built with ``flow/attn_bank/cts.tcl`` and tried to route with
``flow/scripts/route.tcl``, at SS and FF together, on copies of the LANES = 4 placement (run 03)
and on placements of changed floorplans. The tree and the repair work. Global routing did not
reach zero overflow on any floorplan that was tried, so detailed routing, the GDS, the routed
views and the sign-off run were not started.

Clock tree
----------

The first trees were built on the LANES = 8 placement. With the macro clock pins hung straight
on the register tree, five macros shared one tree net, which slowed that net and every register
below it. The macros came out 80 to 187 ps after the registers' mean instead of ahead of it, the
latest register was at 648 ps against a mean of 407 ps, and hold was -255 ps before repair. Each
macro now gets a ``BUFx12f`` of its own beside its pin, fed from two levels above the registers
nearest it.

The tree builder balances the 73 clock gates against the free registers in steps of whole delay
buffers (18 ps at SS) and missed by up to 60 ps. The script moves each gate along its delay chain
or adds delay buffers, which narrowed the registers' spread from 353 to 476 ps down to 369 to
457 ps on the LANES = 8 tree, and to 357 to 419 ps on LANES = 4.

Hold repair first used ``BUFx2`` alone with a 10 ps margin and inserted 5,231 buffers for 4,825
flops. Of the endpoints behind the hold buffers, 3,128 were scan inputs (SI), 1,364 data inputs
and 572 gates in front of the macros' test muxes. The chains are stitched by location, so a link
often joins two gated branches up to 60 ps apart, with only the flop's clock to output between
them. With the platform's delay cells (``HB*xp67``) allowed for hold repair and a 6 ps margin,
the count fell to 1,958.

.. list-table::
   :header-rows: 1

   * - Figure (LANES = 4, after the tree and repair)
     - 10 ps margin, BUFx2
     - 6 ps margin, delay cells
     - 6 ps margin, 30 um accumulator gap
   * - Hold buffers
     - 5,231
     - 1,958
     - 2,458
   * - Instances, taps included
     - 43,357
     - 40,084
     - 40,590
   * - Utilization
     - 55%
     - 54%
     - 55%
   * - Setup WNS at SS (ps)
     - +10.2
     - +9.3
     - +13.3
   * - Hold WNS at FF (ps)
     - -3.3
     - -3.8
     - -11.6
   * - Register latency at SS, min to max (ps)
     - 334 to 419
     - 334 to 419
     - 355 to 433
   * - Port registers against the mean, SS / FF (ps)
     - 13.7 / 8.6
     - 13.8 / 8.6
     - 9.7 / 7.5
   * - Macros against the registers' mean, SS (ps)
     - -39 to +6
     - -39 to +6
     - -46 to +18

Slack here is from placement parasitics after legalization. The small hold misses at FF are left
for the repair on global routes. The macros lead by less than the 50 ps planned: the north row,
``u_acc0`` and ``u_query`` share a tree net whose buffers drive long wires to them, and they come
out up to 26 ps after the mean at FF. Hold at their inputs was repaired with buffers instead.

Global routing
--------------

On M2 to M5 with the 25% reserve, global routing kept overflowing. The full run was stopped at
its 13th extra iteration, and runs with three extra iterations gave these totals::

   Total          2223444        767649           34.53%            15 / 20 / 38267

.. list-table::
   :header-rows: 1

   * - Floorplan and placement
     - Overflow after three extra iterations
     - Where
   * - run 03 floorplan, 14.2 um accumulator gap
     - 38,267
     - acc gap, query channel, south macro row
   * - 30 um accumulator gap
     - 36,186
     - south macro row, pocket south of ``u_acc1``
   * - and soft blockages in the four dead-end corners, routability-driven placement
     - 14,194
     - south macro row
   * - accumulators turned east across a new 14 um channel (226 x 139 um)
     - 19,839
     - south macro row
   * - 30 um gap and corner blockages, pins from 43.5 um instead of 4.8 um
     - 6,841
     - query channel
   * - accumulators turned east and pins from 43.5 um
     - 1,377
     - spread thinly

Most of the overflow lies on horizontal edges of zero capacity over the macros, which block M1
to M4. The nets are ``u_drain`` and ``part_data``. The ``part_`` pins sit at the south end of the
east edge (4.8 to 30 um), beside the south macro row, so the placer lays the drain logic out
along the south edge in the latent macros' pin channels, and its wires have no horizontal layer
there.

Moving the pins up so that they all face the center band (43.5 to 98.3 um) removed the south
row's overflow, and turning the accumulators east took their 1,550 pins out of the query channel.
Together they left 1,377 after three extra iterations. Both change the floorplan plan: the
accumulators need a channel of their own (the bank grows to 226.0 x 138.8 um), and the bank's
pins end up to 98 um from the die's middle at the top instead of 60 um, which lengthens the
spine-to-bank wires that the port budgets count on. Neither is in the flow yet. The 30 um gap,
the corner blockages and routability-driven placement are, although their effects were not
measured apart.

On that last floorplan the tree gave 1,840 hold buffers, +9.2 ps of setup slack at SS and
-1.5 ps of hold at FF, with the port registers within 16.4 ps of the mean. Its full global route
reached zero overflow after 19 extra iterations (about 30 s each), in 22 minutes. On the
global routes, setup at SS fell to -238 ps (315 endpoints, TNS -19.2 ns, worst at
``u_acc/u_fsum/zeros1[1]``) before repair, against +9.2 ps on placement parasitics. The run was
stopped during that repair when the time for this run ran out.

Not run: detailed routing, antenna check, fill, extraction, the GDS of a routed bank, the routed
views and ``signoff run --only timing,layout``. The GDS stage was run once on the database after
the tree, to check the stream-out and the picture.
