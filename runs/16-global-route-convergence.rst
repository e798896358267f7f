Run 16: global routing of both levels with run 15's changes
============================================================

Run 15 took both levels through the clock tree with the new power grids, pins and port
registers, and global routing then converged at neither level. This run found the cause at each
level from congestion maps, changed the flow, and took both levels on from the clock tree.

Congestion maps
---------------

A diagnostic global route on each level's tree database (five extra iterations at a time,
overflow allowed, ``-congestion_report_iter_step 5``) gave a congestion report, whose overflow
was summed over 20 um squares and over the nets named in each overflowing cell.

Top, run 15's flow (v10 grid, M5 to M7 with a tenth kept free), after five extra iterations:

.. code-block:: text

   Layer  Resource  Demand  Usage   Overflow
   M2      609111  146254  24.01%        11
   M3      758238  275703  36.36%        16
   M4      578533  131894  22.80%        25
   M5      668779  208581  31.19%        18
   M6     1044098   72612   6.95%       198
   M7     2278146  120578   5.29%        11
   x 280-300 y 100-120: 92    x 260-280 y 120-140: 78    x 280-300 y 80-100: 35
   nets: stage_rdata 195, stage_wdata 105, merged_data 21

The overflow lay in the 14 um channel between the staging macros' pins (x 272 um) and the east
banks' edge (x 286 um), and over the first 14 um of those banks, mostly on M6. Each staging
macro has 256 read and 256 write data pins on that edge. Over the banks the grid of run 15
takes 46% of M6 and 22% of M7 (pairs every 2.7 and 5.4 um), so the channel's wires had fewer
detours over the banks' edge. Variants from the same tree database, five extra iterations each:

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow after five extra iterations
     - Result
   * - run 15's flow (M6 over the banks 0.576 um, M5 to M7 a tenth free)
     - 279
     - over 36 without converging (run 15)
   * - M6 over the banks 0.288 um
     - 198
     - 
   * - M6 0.288 um and M7 0.544 um over the banks
     - 157
     - 
   * - run 15's grid, nothing kept free on M5 to M7
     - 13
     - converged after 13 extra iterations (8.5 minutes)

The grid stays as run 15 chose it (v10, 1.39% and 1.31% of drop on the scratch copy), and the
top's global route keeps nothing free on M5 to M7, which are 5 to 7% used over the die. The
thinner M6 over the banks read 1.60% (VSS) with a thinner M7 as well and so was not taken.

Bank, run 15's flow without timing-driven placement, after five extra iterations:

.. code-block:: text

   Layer  Resource  Demand  Usage   Overflow
   M2      523431  242923  46.41%      1354
   M3      650158  307254  47.26%       864
   M4      509262  172048  33.78%       172
   M5      465577   95620  20.54%       234
   x 140-160 y 80-100: 597    x 120-140 y 120-140: 385    x 140-160 y 100-120: 213
   nets: latent_rdata 1366, fill_data_q 1164, acc_rdata 1134, latent_wdata 977

The timing-driven flow's map was much the same (2,333 edges; 2,624 without), so timing-driven
placement was not the cause that run 15 suspected. The overflow lay in and at the mouths of the
channels between the latent macros and beside the accumulators, each of which takes the data
pins of one or two macros, and the placement picture showed those channels filled with logic.
The bank's floorplan now puts soft placement blockages over every channel between two macros
narrower than 20 um (eight channels). Variants, each from the floorplan:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result of global routing
   * - channels blocked, timing-driven placement
     - over 50 extra iterations without converging, then the router dropped a clock net's
       non-default rule (GRT-0273) and started again; stopped
   * - channels blocked, timing-driven, placement density 0.55
     - the same; stopped
   * - channels blocked, placement by wire length
     - 49 edges of overflow left after 50 (M4 35, M2 7, M5 7), GRT-0116
   * - as the last, with a fifth of each layer kept free in place of a quarter
     - converged after 21 extra iterations
   * - as the last but one, with 100 iterations allowed
     - over 57 without converging; stopped
   * - channels blocked, timing-driven, a fifth of each layer less 0.07 (0.18)
     - over 50 without converging, GRT-0273; stopped

With the channels blocked, the map after five iterations moved to the accumulators' read data
(``acc_rdata``, 2,250 of the named nets), which cross the upper half of the bank from the
accumulators at the west end to the lanes and the drain. The flow takes the converged variant:
channel blockages, placement by wire length (the ``part_`` registers are still moved to their
pins), and a fifth of each layer kept free. The placed bank of this flow is in
``runs/pictures/attn_bank_place_16.png``: the channels between the macros hold no logic, and
the lanes and accumulators fill the band between the two macro rows.

Repair at global route
----------------------

Both levels were then rebuilt from synthesis on an empty build folder, on this flow, with the
bank at eight threads. The bank's first global route converged again after 21 extra iterations
(8.5 minutes, 0 overflow, 41.8% of the tracks used). The repair rounds that follow it did not
finish:

.. code-block:: text

   setup repair, round 1:  WNS -164.0 -> -77.4 ps, 38 endpoints left (u_lanes/product5)
   hold repair, round 1:   963 endpoints, -89.7 ps (scan inputs), 5 buffers, 30 minutes
   incremental route after round 1: stopped after 78 minutes without finishing

A backtrace showed the hold repair in ``updateDirtyRoutes`` and pin access for every buffer
that it inserted, and the incremental route in maze routing of the nets that the legalizer
had moved. The repair rounds now route the whole design again after legalization, which takes
about ten minutes on the bank, and ``HOLD_PARASITICS`` selects the estimates that the hold
repair reads. Variants from the same tree database, one repair round each:

.. list-table::
   :header-rows: 1

   * - Variant
     - Hold repair
     - Global route after the round
   * - a fifth kept free, hold on placement estimates
     - 1,931 endpoints, 390 delay cells
     - 42 edges of overflow after 50 extra iterations (M4 32), GRT-0116
   * - 0.15 kept free, hold on placement estimates
     - 390 delay cells
     - converged in 9 minutes; setup -157.7 ps at SS, hold -37.9 ps at FF
   * - a fifth kept free, hold on global-route estimates
     - 963 endpoints (-89.7 ps), 5 buffers
     - 65 edges of overflow after 50 extra iterations (M4 40, M2 12, M5 11), GRT-0116
   * - 0.15 kept free, hold on global-route estimates
     - 
     - not finished: the first attempt stopped on STA-0341, since the stage script was edited
       while the run was reading it, and the second had not ended when this record was written

On placement estimates the hold repair saw twice the endpoints of the global-route estimates and
put 390 delay cells into the bank, among them on the macros' address inputs and on ``fill_data``.
After the new route the worst setup path ran from ``fill_data[83]`` through two of them
(``HB4xp67``, 512 ps together at 422 ps of slew), so the hold repair stays on global-route
estimates (``HOLD_PARASITICS = global_routing``) and its 30 minutes are accepted.

With a fifth kept free, the overflow after the round lay at the bank's east edge, x 200 to
226 um and y 100 to 140 um, where the 256 ``fill_data`` pins enter. The nets named there were
``fill_data`` (59), ``fill_data_q`` (25) and ``bist_fail``, with the input buffers that the
design-rule repair had added. The repaired bank routes 5% more wire than the tree database
(653,888 against 621,411 um), and the new route of a fifth had no room left in that band. The
bank now keeps 0.15 of each layer free, and runs one repair round, since a round takes about an
hour (setup repair 20 minutes, hold repair 30, a new global route 10). That combination, with
hold on global-route estimates, has not yet finished a run.

Setup after the round stays short in the lane multiplier: -77.4 ps at SS with 38 endpoints
(``u_lanes/product5``), beyond the 60 ps at which detailed routing starts. The bank was not
routed in detail in this run.

Top
---

The top was rebuilt on the same flow through placement and its three mode checks. Its tree and
global route were built on early views of the bank (``TOP_TREE_VIEWS=grt``), written from the
database of the first bank variant above (a fifth kept free, hold on placement estimates),
whose global route was run again in the view's session with its overflow allowed. The routed
bank's views did not exist yet.

.. code-block:: text

   bank insertion delay in the early views: 371.6 ps (SS), 265.3 ps (FF)
   top registers at SS: mean 611.1 ps, 597.5 to 625.6 ps, port skew 2.3 ps
   banks' registers against the spine's mean: -10.8 to -15.7 ps (SS), +28.0 to +32.5 ps (FF)
   staging macros ahead of the spine's registers: 45.2 and 59.6 ps (SS)

The top's first global route converged after 11 extra iterations (6 minutes, 0 overflow, M6
5.4% and M7 4.4% used). Each repair round then routed it again in 5 to 7 minutes:

.. list-table::
   :header-rows: 1

   * - After
     - Setup at SS
     - Hold at FF
   * - repair round 1
     - -33.8 ps (total -361.9)
     - +8.8 ps
   * - repair round 2
     - -34.4 ps (total -72.1)
     - +7.7 ps
   * - repair round 3
     - -29.9 ps (total -253.4)
     - -46.2 ps (total -3,532.4)

The worst setup endpoints are the func-mode paths from the ``scan_in`` ports into the south
banks' ``scan_in`` pins, as in run 13.

The third round's new route broke hold at FF on the inputs of the staging macro ``u_stage1``:

.. code-block:: text

   100.1  464.7 ^ u_stage1/u_stage1_clock8816/Y (BUFx12f_ASAP7_75t_L)
     3.4  468.1 ^ u_stage1/u_macro/clk (fakeram7_64x256)
    50.0  489.0   library hold time
        -442.9   data arrival time
         -46.2   slack (VIOLATED)

The macro's own clock buffer took 100 ps, so the new route had given its net a long detour.
A new global route also routes the clock nets again, and so it can move the clock arrivals that
the hold repair of the same round relied on. This is a weakness of the flow as it stands: the
last round should keep the clock nets' routes, or end with a hold repair on the final routes.
The stage now ends with a hold repair on the final routes and an incremental route that keeps
the clock nets. The top's global route was run again from the same tree database on that flow
(commit ``317f190``, six threads). Rounds 1 to 3 gave the same figures as above, and the last
hold repair then took hold at FF from -46.2 ps (276 endpoints) to -15.0 ps (total -52.6 ps)
with 3 buffers. It stopped with RSZ-0064 on ``u_result/read_pointer[6]``, behind ``res_ready``,
so the hold miss at the top's global route is not closed. Setup stays at -29.9 ps at SS. The
top was not routed in detail.

Not run
-------

Detailed routing, GDS and sign-off of either level on this flow; the bank's views from a routed
database; the top's tree on the routed bank's views. The figures of runs 13 and 14 remain the
last sign-off figures.
