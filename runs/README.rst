Runs
====

One row per run that decided something. Slack is in ps at SS with 5% OCV and 33 ps setup uncertainty, and before the clock tree it is ideal-clock slack. A record of each run is in the file named by its number.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - 01
     - bank
     - synthesis (LANES 8, then 4 and 8)
     - 
     - 
     - 
     - 
     - 
     - 5,926 (first)
     - 47,183, then 34,142 / 41,157
   * - 02
     - bank, LANES 8
     - placement (three runs)
     - -166.6, -25.4, +3.3
     - -18,837, -136.9, 0
     - -8.7 (SS, ideal)
     - not run
     - not run
     - 35,489 die
     - 45,233
   * - 03
     - bank, LANES 4
     - placement
     - +0.5
     - 0
     - -8.8 (SS, ideal)
     - not run
     - not run
     - 31,376 die
     - 32,836
   * - 04
     - own checks
     - bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 05
     - RTL
     - testbench, coverage, mutants, own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 06
     - top, LANES 4
     - placement (four runs)
     - -4.6 (func, mbist), +1,015.2 (shift)
     - -4.6
     - 20.9 (SS, ideal)
     - not run
     - not run
     - 148,770 die
     - 43,916 spine
   * - 07
     - bank, LANES 4
     - clock tree, global routing (overflow)
     - +13.3 (SS, after the tree)
     - 0
     - -11.6 (FF, after the tree)
     - 38,267 on the committed floorplan; 0 on a changed one (not in the flow)
     - not run
     - 31,376 die
     - 40,590 with 2,458 hold buffers
   * - 08
     - both
     - scan shift simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 09
     - both, clean checkout
     - placement
     - bank -14.1, top +9.0
     - bank -50.2, top 0
     - bank -9.2, top +21.4 (SS, ideal)
     - not run
     - not run
     - 31,376 and 148,770 die
     - 33,239 and 43,830
   * - 10
     - bank, east-facing floorplan
     - global routing
     - -8.5 (placement), -25.0 (global route)
     - -233.2 (global route)
     - +6.0 (FF, global route)
     - 0
     - not run
     - 31,370 die
     - 40,179 with 1,911 hold buffers
   * - 11
     - top, 58 um spine
     - placement and clock tree
     - +4.5 (all modes, placement), +13.0 (tree)
     - 0
     - +4.0 (FF, tree)
     - not run
     - not run
     - 150,562 die
     - 48,056 with 664 hold buffers
   * - 12
     - top
     - global routing
     - +10.0
     - 0
     - +6.0 (FF)
     - 0 with 10% of M5 to M7 kept free; 970 with 25%
     - not run
     - 150,562 die
     - 
   * - 13
     - both
     - detailed routing, fill, GDS
     - bank -37.9, top -108.4 (extracted)
     - bank -231.0, top -720.5
     - bank -6.9, top +0.9 (FF)
     - 0
     - bank 2, top 0 (router)
     - 31,370 and 150,562 die
     - 37,091 and 44,624
   * - 14
     - both
     - sign-off
     - see the record
     - 
     - 
     - 
     - 
     - 
     - 
   * - 15
     - both
     - power-grid variants (routed run-13 top), placement, clock tree, global routing
     - see the record
     - 
     - 
     - see the record
     - 
     - 
     - 
   * - 16
     - both
     - rebuilt from synthesis; global routing with repair rounds
     - bank -77.4 (repair), top -29.9 (global route)
     - bank -1,373.2 (repair), top -253.4
     - bank +12.0 (repair), top -46.2, then -15.0 after the last hold repair (FF)
     - bank 0 before repair, 65 after it at a fifth kept free; top 0
     - not run
     - 31,370 and 150,562 die
     - 39,502 and 45,677 placed at global route, taps included
   * - 17
     - both
     - bank global route on the committed flow and with the lane select copies; detailed routing of both levels, not finished
     - bank -108.1, then -159.4 with the lane select copies (global route)
     - bank -3,016.9, then -7,721.0
     - bank +11.9, then +9.4 (FF)
     - 0 at both bank routes
     - top 2,678 after 9 iterations, bank 628 after 14 (both stopped)
     - 
     - bank 40,577 after the tree stage with the lane select copies
   * - 18
     - both
     - detailed routing (eight iterations), fill, GDS, sign-off in every mode and corner, own checks
     - bank -158.0 (func), -428.9 (mbist); top -127.7; flat -254.1
     - bank -11,791 (flow report); top -322
     - bank +6.6 (FF); top -47.6 (SS), -40.5 (FF); flat -72.1
     - 0 at both global routes
     - router: bank 455, top 2,830; deck: bank 27, top 621
     - 31,187 (bank, 137.97 um tall) and 150,572 die
     - 37,912 and 46,036 placed
   * - 19
     - bank, top
     - GDS and sign-off, both levels
     - bank -38.6, top +10.1
     - bank -670, top 0
     - bank +4.4, top -14.4 (FF -13.1)
     - 0 at global route
     - markers 108 / 64, drc 2 / 17
     - bank 31,370 die
     - 38,294 / 45,696
   * - 20
     - bank, top
     - make signoff from a clean checkout: bank to GDS and sign-off (OPEN); top stopped at its placement check
     - bank -38.6 (trial: global route -51.4 with the gates balanced after the macro buffers)
     - bank -670
     - bank +4.4
     - 0 at global route
     - markers 108, drc 2 (bank)
     - bank 31,370 die
     - 38,294 (bank)
   * - 21
     - bank, top
     - make signoff from a clean checkout: both levels to GDS, sign-off in every mode and corner, own checks
     - bank -55.6, top +1.7; flat -50.2
     - bank -901, top 0
     - bank +6.5 (FF); top +1.0 (FF), -0.7 in shift; flat -35.5 (shift, FF)
     - 0 at both global routes
     - markers 58 / 98, drc 0 / 6
     - bank 31,370 die, top 152,547 die
     - 38,259 / 45,289
   * - 22
     - bank, top
     - closure by class, stage by stage: bank to detailed route (stopped after 15 iterations), top to detailed route on the bank's early views; no sign-off
     - global route: bank -17.2, top +9.5
     - global route: bank -17.2, top 0
     - global route: bank +10.5 (FF), top -1.8 (FF)
     - 0 at both global routes
     - markers: bank 329 after 15 iterations (stopped), top 46 after 12
     - bank 31,370 die
     - 40,025 / 45,704 at global route
   * - 23
     - bank
     - global route, stopped (no cut rows)
     - 
     - 
     - 
     - 68 edges at the accumulator gap's mouth
     - not run
     - 
     - 
   * - 24
     - bank, two previews
     - detailed route, cut off in its first iterations
     - global route: +1.6 (margins 25/15), +7.0 (45/25)
     - 
     - global route: +11.9, +12.0 (FF)
     - 0 at both
     - markers after the first iteration: 22,751 and 23,136
     - 
     - 
   * - 25
     - bank, top
     - sign-off, one ``make signoff`` from a clean checkout; both levels routed to zero markers
     - bank +4.1, top +4.9
     - 0 at both
     - bank +5.6 (FF), top -1.9 (FF, shift)
     - 0 at both global routes
     - 0 at both levels; drc and lvs pass
     - bank 31,370 die, top 152,547 die
     - 39,690 / 45,590
   * - 26
     - bank
     - ECO stage on copies of run 25's routed bank
     - +8.3
     - 0
     - +10.0 (FF)
     - 
     - 0 router markers; 8 spacing violations in the routing check
     - 
     - 
   * - 27
     - bank, top
     - ECO stage on copies of run 25's routed levels; the bank's at 12 threads with the committed scripts
     - bank +9.1
     - 0
     - bank +10.1 (FF); top trial +2.5 (FF) at the ECO stage
     - 
     - bank 0 router markers; routing, drc and lvs pass
     - 
     - 
   * - 28
     - bank, top
     - sign-off: ``make signoff`` from a clean checkout through both routes, the ECO stages again after two fixes; SIGNOFF PASS at both levels
     - bank +9.1, top +7.0
     - 0 at both
     - bank +10.1 (FF), top +7.2 (FF)
     - 0 at both global routes
     - 0 at both levels; drc and lvs pass
     - bank 31,370 die, top 152,547 die
     - 39,737 / 45,595
   * - 29
     - bank, top
     - sign-off: one ``make signoff`` from a clean checkout of the release, no stage run by hand; SIGNOFF PASS at both levels and every own check, layouts equal to run 28's
     - bank +9.1, top +7.0
     - 0 at both
     - bank +10.1 (FF), top +7.2 (FF)
     - 0 at both global routes
     - 0 at both levels; drc and lvs pass
     - bank 31,370 die, top 152,547 die
     - 39,737 / 45,595
   * - 30
     - bank (top stopped at its clock tree)
     - GDS and views of the bank with the RTL mends and the timed BIST select; the constraints' walk to the select register stopped at a hold delay cell (mended in ``ff462c5``), so the layout is not signed off
     - bank -19.6 (grt), +20.8 after the ECO stage (flow's extraction)
     - 0 after the ECO stage
     - bank +12.0 (FF)
     - 0 at the bank's global route
     - bank 0 router markers after the ECO route
     - bank 31,370 die
     - 40,148 (bank, routed)
   * - 31
     - bank and top
     - bank to GDS, views and SIGNOFF PASS (29 checks); top to GDS with one router marker left, not signed off; two flow faults mended on the way (ECO reroute over changed cells ``46033d2``, the top's clock trim ``fb27a59``)
     - bank -24.3 (grt), +14.9 (sign-off); top +6.2 (grt), +4.3 after the ECO route (flow's extraction)
     - 0 (bank sign-off)
     - bank +11.3 (FF, sign-off); top +2.1 (FF, flow's extraction after the ECO route)
     - 0 at both levels' global route
     - bank 0; top 1 router marker after the ECO route
     - bank 31,370 die
     - 40,016 (bank, routed)
   * - 32
     - top (on run 31's bank)
     - top from its clock tree to GDS on the routed bank's views, with the new shift hold ECO stage (``fec1209``); SIGNOFF PASS (29 checks); own checks pass except flat timing, which misses hold at SS by 1.7 ps on three bank-to-spine paths
     - top +8.7 (grt), +1.1 (sign-off); flat +1.1
     - 0 (sign-off and flat)
     - top +6.3 (FF, sign-off), +22.8 (SS, sign-off); flat -1.7 (SS), +6.3 (FF)
     - 0 at the top's global route
     - 0 router markers after the ECO route; drc, lvs and routing pass
     - top 152,547 die
     - 46,802 (top, routed)
   * - 33
     - top
     - top's ECO again on run 32's routes with the bank's hold offsets (``0b9741a``: 24 delay cells at bank-driven term inputs), then ``make signoff`` on the current commit in a kept build folder: SIGNOFF PASS at both levels (29 checks each), every own check passes, flat timing included
     - top +1.1 (sign-off); flat +1.1
     - 0 (sign-off and flat)
     - top +6.1 (SS shift), +6.3 (FF), +26.6 (SS func); flat +3.8 (SS), +6.3 (FF)
     - 0 (ECO global route)
     - 0 router markers after the ECO route; drc, lvs and routing pass
     - top 152,547 die
     - 46,826 (top, routed)
