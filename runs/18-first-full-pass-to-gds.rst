Run 18: first full pass to GDS and sign-off
===========================================

Run 17 left both levels at their global routes, with detailed routing stopped after three and
four hours. This run ended detailed routing at a fixed iteration, took both levels through the
ECO, final and GDS stages, and ran ``signoff run`` on each in every mode and corner, with the
project's own checks beside them. The stages ran by hand through ``flow/stage.mk`` on one build
folder, at commit ``f474661`` (flow) and ``bb16038`` (RTL), not as one ``make signoff`` from a
clean checkout.

- The bank started from run 17's global route with the lane select copies (setup -159.4 ps at
  SS, hold +9.4 ps at FF), which is the RTL of commit ``bb16038``.
- The top started from its run 16 global route on the early views of the bank before the lane
  select copies (setup -29.9 ps, hold -15.0 ps at FF). Its bank abstract has the same signal
  pins as the routed bank's.

Detailed routing
----------------

``DROUTE_END_ITERATION = 7`` ends the router with the iteration numbered 7, the eighth. Both
levels ran side by side, the bank at nine threads and the top at six.

.. code-block:: text

   iteration        0       1      2      3      4      5      6      7   time
   bank        26,708   9,282  8,295  2,365  1,428    914    672    455   2 h 04 min
   top         25,182   8,743  8,304  4,199  3,456  3,170  2,978  2,830   2 h 58 min

The bank's last iterations took about four minutes each and removed about a third of the
markers each. At that rate it would have needed another half hour or so, an estimate that was
not tried. The top removed 5% an iteration in 13 minutes.

The router's report places the markers of both levels in one region each:

.. list-table::
   :header-rows: 1

   * - Level
     - Where the markers are
     - Cause
   * - bank
     - 371 of 455 at x 210 to 226 um, y 90 to 130 um
     - the pin band at the spine-facing edge, where the fill pins stand at 0.096 um pitch on
       M4 (104 pins in each 10 um from y 100 to 120 um) with their port registers and hold cells
   * - top
     - all 2,830 at x 271.3 to 282.2 um, y 100.9 to 157.8 um
     - the 14 um channel between the staging macros' pins (x 272.3 um) and the east banks'
       edge (x 286.3 um), which carries the merge's north-south wires and the staging data

A second global route of the bank with more of M2 and M3 kept free (0.6 of M2, 0.35 of M3,
0.15 above) kept overflow after 50 extra iterations, dropped the clock nets' non-default rules
and started another 50, and was stopped there. The bank has no room to keep M2 free in general,
so the fix is local: spread the fill pins along the edge. The 571 signal pins now take y 40 to
125 um of its 139 um, the part_ pins at 0.192 um pitch and the fill pins at 0.096 um.

The bank's routed database was also tried with the wires of the 248 nets named in the markers
destroyed and routed again in detailed routing alone. The incremental global route routed none
of them, and the first iteration already had 2,620 markers at 90%, so it was stopped.

Timing after routing
--------------------

The flow's own report at SS and FF on the extracted routes (``eco.tcl``, then ``final.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top, bank views of the global route
     - Top, routed bank's views
   * - Setup at SS
     - -158.0 ps (TNS -11,791 ps)
     - -36.6 ps
     - -111.3 ps (``scan_in[29]`` to ``u_bank_se``)
   * - Hold at FF
     - +6.6 ps
     - -22.2 ps
     - -40.5 ps (``u_bank_se`` to ``u_merge`` terms)

The bank's worst path is still ``u_fill/start_column[1]`` to ``latent_wdata`` (-158.0 ps). With
the routed bank's views the banks' registers are clocked 46.9 to 51.4 ps before the spine's mean
at SS and 2.8 to 7.0 ps before at FF, since the routed bank's insertion delay (335.7 ps at SS)
is shorter than that of the early views on which the top's tree was balanced (371.6 ps). The
part_ paths into the merge therefore miss hold.

Sign-off
--------

Bank (``make signoff-attn_bank``, 30 minutes at six jobs):

.. code-block:: text

   SIGNOFF FAIL attn_bank (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack,
   record; open: clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -158.0 ps at SS in func (148 endpoints); -428.9 ps in mbist at SS (546 endpoints)
       and -159.3 ps at TT, from ``u_bist/u_engine/op_data[0]`` to ``u_acc1``'s data inputs;
       output setup -66.0 ps at ``bist_fail[10]``; hold met in every mode (+6.6 ps at FF)
   * - routing, lvs, drc
     - 459 router markers and 105 shorts; lvs 64 shorts; drc 27 violations in the 65 windows
       that the deck ran, such as (220.67, 105.95) um in the pin band
   * - electrical, clocks
     - 100 pins over the 320 ps slew limit at SS; one register clock pin at 94.3 ps at TT
   * - ir
     - 0.394% (2.76 mV) against the bank's 0.5%, so the pending row goes
   * - record
     - the first row of the bank in runs/signoff.csv, so the pending row goes

Passed: lock, size, structure, design, equiv, placement, grid, crossings, parasitics, corners,
bench, rtl, coverage, exceptions, constrained, sdc, macros, power, gatesim, mutants. Figures:
37,912 placed cells, 56.1% utilization, 528,372 um of wire, 81.7 mW, of which 72.2 mW is
counted as macro power.

Top (``make signoff-bukhara_attn`` with the routed bank's Liberty views and GDS, and the bank
abstract that the top was routed on, which has the routed bank's signal pins):

.. code-block:: text

   SIGNOFF FAIL bukhara_attn (not signed off): 20 passed; failed: crossings, macros, routing,
   ir, drc, slack, electrical, levels, record; open: lvs

The run took 77 minutes at twelve jobs, and drc ended last, at 4,170 s. Failed items:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -127.7 ps at SS in func and mbist (6 endpoints, ``scan_in[29]`` to
       ``u_bank_se/scan_in[5]``); output setup -3.5 ps at ``scan_out[29]``; hold -47.6 ps at SS
       and -40.5 ps at FF in every mode (up to 270 endpoints, ``u_bank_se/part_data[146]`` to
       the merge terms). The shift-mode hold at the APB inputs of run 14 (-217.8 ps) is met.
   * - routing, lvs, drc
     - 2,830 router markers and 743 shorts, such as ``stage_rdata[368]`` to
       ``stage_rdata[372]`` at (274.4, 103.6) um in the staging channel; lvs 116 shorts; drc 621
       violations in 312 of the 1,560 windows: 309 of M4 to M7 and V4 to V6 spacing in the
       staging channel, and 312 of M7.W.2 (M7 wider than 640 nm, such as (287.25, 72.91) um)
       on the grid's M7 straps, which are 1.088 um wide
   * - electrical
     - 239 pins over the 320 ps slew limit at SS, worst 0.82 ns at ``u_stage1/_1005_/A2`` in
       the staging channel; one or two pins over the capacitance limit (48.8 fF at
       ``u_result/_4169_/Y``)
   * - crossings
     - ``u_apb.write_desc_error_bit`` (apb_clk) ends the chain at ``scan_out[32]``, which func
       and mbist time against clk
   * - levels
     - the bank's run says FAIL
   * - ir, macros, record
     - met: 1.379% (9.65 mV) against the top's 1.5%, no difference in the bank abstract named on
       the command line, and the top's first row in runs/signoff.csv; the three pending rows go

Passed: lock, placement, size, structure, design, equiv, bench, coverage, rtl, grid,
parasitics, corners, power, gatesim, exceptions, constrained, clocks, sdc, mutants, goals.
Figures: 46,036 placed spine cells, 161,690 cells in signoff's count over both levels
(``all_levels_cells``), 560,315 um of wire, 349.7 mW of which 337.7 mW is counted as macro power.
``make ir-total`` adds the levels' drops: VDD 0.394% + 1.379% = 1.773% and VSS 0.358% +
1.234% = 1.591%, against 2%.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (``make check-floorplan-<level>``)
     - pass at both levels
   * - SLVT share (``make check-slvt-<level> STAGE_DB=6_final.odb``)
     - bank 26.8% (10,149 of 37,912 cells), top 26.7% (12,285 of 46,036)
   * - merge latency (``make merge-latency``)
     - 9 cycles
   * - scan shift (``make scan-shift`` on both routed databases)
     - pass: 8 bank chains of 606 to 607 flops and 4 spine chains of 1,452 to 1,453, every bit
       through every chain
   * - four-state reset (``make reset-x`` on both routed netlists)
     - 0 unknown values at the control outputs, but the run failed: the FINISH after reset gave
       127 result beats where 130 were expected. With 20 ps of clock-to-output in the flop
       models, as the scan shift uses, both runs give all 130 and RESET X PASS. The run with the
       bank RTL did not elaborate in Icarus (``rtl/bank_lanes.sv:153``, since the lane select
       copies). With the word selects per lane and the 20 ps flop models, ``make reset-x`` on
       the routed netlists and the merged bank RTL passes all three runs (216, 216 and 185 main
       cycles, 0 unknown values)
   * - macro-path margin (``make macro-paths``, func at SS on the sign-off SPEF)
     - pass: bank worst 208.0 ps over 13 macros, top 222.7 ps over the 2 staging macros
   * - flat timing (``make flat-timing``, both levels' sign-off netlists and SPEF)
     - fail in every session, see below

.. code-block:: text

   mode   corner setup WNS   setup TNS   ends  hold WNS    hold TNS   ends
   func   SS     -254.1    -45506.5    671     -72.1     -8542.9    332
   func   FF       44.9         0.0      0     -53.3     -7210.7    404
   shift  SS      403.6         0.0      0     -72.1     -8837.0    361
   shift  FF      660.5         0.0      0     -53.3     -7219.7    405
   mbist  SS     -428.9   -332018.8   2263     -72.1     -8542.9    332
   mbist  FF        3.4         0.0      0     -53.3     -7218.4    405

The worst flat setup paths run from ``scan_in[29]`` through the south-east bank's scan input
to ``u_softmax`` registers (-254.1 ps), then the banks' ``start_column`` paths (-153 ps).
The worst hold paths are the south-east bank's ``u_drain/part_data`` registers into the merge
terms (-72.1 ps at SS, -53.3 ps at FF), worse than the top's own timing on the bank's views
(-47.6 and -40.5 ps).

RTL changes that these runs call for
------------------------------------

Two changes were made on a branch and are merged after this run, so the figures above are
from the RTL before them:

- The fill's column selects are decoded a cycle ahead into registers at each column (ten
  2-bit word selects, one for each 32-bit half, ten write flags and five carries), so that
  ``u_fill/start_column`` no longer fans out over the ten latent macros. Results are the same at
  every port in every cycle (16 of 16 bench runs, and 400,000 random cycles against the old
  module). The bank's global-route stage on that RTL ended at -126.1 ps instead of -159.4 ps,
  with ``u_lanes/lane_score[1]`` to ``product5`` now the worst path and the fill paths at
  -101.2 ps (``fill_data[49]`` to its port register).
- The lanes' word selects are built in one block per lane, because Icarus takes no variable
  index into the packed ``lane_column_a``, and ``make reset-x`` stopped at
  ``rtl/bank_lanes.sv:153`` on the bank RTL since the lane select copies.

Flow changes after this run
---------------------------

- The bank's outline is fixed at 138.78 um (``BANK_HEIGHT``). From the area, the bank with the
  lane select copies came out 137.97 um tall. The south banks are mirrored north to south, so
  with that bank's own abstract every one of their pins would sit 0.81 um off the top's
  routes. The top's GDS of this run
  was therefore written with the abstract that the top was routed on, whose signal pins are the
  same as the routed bank's, and the routed bank's GDS placed by it.
- ``make reset-x`` gives flop outputs 20 ps in the cell models, as the scan shift does.

Next work
---------

- Bank pin band: spread the fill pins over the free length of the edge, so that the router
  has room at their port registers.
- Top staging channel: give the staging macros' pins a wider channel, away from the east banks'
  edge, or place the macros where the merge wires don't pass their pins.
- BIST data in the bank: one register (``u_bist/u_engine/op_data``) drives the test muxes of all
  thirteen macros; it needs a copy near each macro group, as the fill selects now have.
- The top's tree on the routed bank's views, and the spine's chains ended on clk-domain flops.
- The top grid's M7 straps must be at most 0.64 um wide, and the top's drop (1.379% of its
  1.5%) judged again with them.

Not run or not finished
-----------------------

- ``make signoff`` from a clean checkout.
- A detailed route to zero markers at either level, and with it a clean drc and lvs.
- The ECO stage's repair (``ECO_REPAIR = 0``).
