Run 32: the top laid out again on the routed bank's views, signed off, and short in flat hold
============================================================================================

Run 32 built the top again from its clock tree, on run 31's routed bank and with the default
``TOP_TREE_VIEWS=final``, in a clone of ``e037114`` beside a copy of run 31's build folder. Its
detailed route found run 31's top sign-off fault (below), so the ECO stages of ``fec1209`` were
taken in before the top's ECO stage began. The bank is run 31's, unchanged:

.. code-block:: text

   make gds-bukhara_attn NUM_CORES=12          (clock tree, shift hold, global and detailed route)
   make gds-bukhara_attn NUM_CORES=12          (at fec1209: eco, eco_shift, eco_route, final, GDS)
   make signoff-bukhara_attn SIGNOFF_CORES=12
   make test-tables
   make -k own-checks NUM_CORES=8

``fec1209`` moved two procedures of ``eco.tcl`` into ``cell_shapes.tcl`` without changing what
the bank's ECO stage does. To keep run 31's signed-off bank, its stage stamp was dated back
after make had written the new checksums, so that make did not repeat the bank's ECO route.

.. code-block:: text

   bukhara_attn  cts 542 s (17 spine delay buffers, bank registers -7.9 to +1.3 ps against the
                 spine's at SS), shift hold 76 s (89 cells), grt 945 s (0 overflow),
                 droute 5,848 s: 23572 4228 4089 601 193 94 31 26 26 0
                 eco 392 s (2 drivers sized up, no hold cell), eco_shift 208 s (5 delay cells),
                 eco_route 426 s: 135 52 39 18 11 11 0, final and GDS

Hold in shift after the route
-----------------------------

Run 31's top sign-off, which ran at the start of this run on that top's GDS, failed one item:

.. code-block:: text

   FAIL  slack  53 of 54 items passed
         fail hold/shift/SS: -0.004262 ns (at least 0), apb_paddr[4] to u_apb/apb_prdata[4]$_SDFF_PN0_/D;
         2 of 13297 endpoints miss, by 0.007044 ns in all

In shift the APB registers take ``clk`` through ``u_apb_clk_mux``. Only ``shift_hold.tcl`` repairs
hold in shift, on placement estimates (+11.1 ps at SS there), and the ECO stage times func alone.
``fec1209`` adds the top's ``eco_shift`` stage: it reads the shift constraints on the routed
parasitics and mends the SI pins and the data pins of the registers behind the mux below 5 ps.
The constraints must be read after the parasitics, since they take the port budgets from the
register nearest the mean clock arrival. Read first, as the other stages read them, they named
another register, and on run 31's ECO database the path read +5.1 ps. Read after, it read
-4.0 ps, close to the sign-off's -4.3 ps, and the stage mended it with three more endpoints.
In this run the stage found five endpoints between 3.9 and 4.3 ps and mended each with an
``HB1xp67`` (22 to 27 ps after). The sign-off's hold in shift is +6.1 ps at SS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
   * - global route, setup at SS and hold at FF (flow's estimate)
     - +8.7 ps, +9.1 ps, 0 overflow
   * - before the ECO stage (flow's extraction)
     - -3.7 ps (``u_result/read_pointer[7]`` to ``res_data[237]``), +6.2 ps
   * - after the ECO route (flow's extraction)
     - -3.7 ps, +6.2 ps
   * - router markers after the ECO route
     - 0
   * - sign-off, setup at SS
     - +1.1 ps (``u_merge/input_index[2]`` to ``u_merge/g_lane[2].u_fsum/exponent_largest[4]``),
       result port +7.0 ps
   * - sign-off, hold
     - +6.3 ps at FF, +6.1 ps at SS in shift, +22.8 ps at SS in func
   * - port register skew, clock pin slew
     - 18.6 ps at SS (at most 55.6), 33.2 ps at TT (at most 60)
   * - IR drop at the top
     - VDD 1.312%, VSS 1.219% (at most 1.5% each)
   * - SLVT share (own check)
     - 26.9% (12,607 of 46,802)

Sign-off
--------

``make signoff-bukhara_attn SIGNOFF_CORES=12`` on the top's GDS, with run 31's bank views, took
60 minutes:

.. code-block:: text

   SIGNOFF PASS bukhara_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.001148 hold_slack_ns=0.006123 power_mw=353.7 timed_endpoints=40887
            exceptions=12 excepted_endpoints=2798 multicycles=5

Run 31's bank sign-off (SIGNOFF PASS, 29 checks) stands for the bank, whose layout this run did
not change.

Flat hold at SS
---------------

The flat timing misses hold at SS in every mode, on three paths from ``u_bank_se``'s drain
registers to the merge lanes' term registers:

.. code-block:: text

   mode   corner setup WNS   setup TNS   ends  hold WNS    hold TNS   ends verdict
   func   SS        1.1         0.0      0      -1.7        -3.8      3 fail
   func   FF      128.3         0.0      0       6.3         0.0      0 pass
   shift  SS      430.9         0.0      0      -1.7        -3.8      3 fail
   shift  FF      691.0         0.0      0       6.3         0.0      0 pass
   mbist  SS        1.1         0.0      0      -1.7        -3.8      3 fail
   mbist  FF      128.3         0.0      0       6.3         0.0      0 pass

   u_bank_se/u_drain/part_data[132] to u_merge/g_lane[4].term[100]  -1.7 ps
   u_bank_se/u_drain/part_data[242] to u_merge/g_lane[7].term[114]  -1.5 ps
   u_bank_se/u_drain/part_data[131] to u_merge/g_lane[4].term[99]   -0.5 ps

The sign-off, which reads the bank through its views, puts the same endpoint ``term[99]`` at
+22.8 ps. Over all 956 term register inputs, the top timed on the views reads hold at SS a median
23.0 ps (at most 30.6 ps) better than the flat netlists do, and 20 of them are under 5 ps flat,
none on the views. The flow's ECO stage works on the views, so it saw nothing to mend.

For ``part_data[132]`` the view's falling clock-to-output arc is 458.9 ps at the 3.6 fF that
the pin drives. The flat netlist reaches the same pin 418.8 ps after the bank's clock pin with the
5% early derate, and about 441 ps without derates. Trial views at SS were written in a scratch
folder. With the derates removed or set to 0.8 and 1.2, and with the sign-off's own extraction of
the bank in place of the flow's, the arc came out the same to the last digit, and with 100 ps of
transition at the clock port it rose by 9 ps. In the same session without derates, at 3.6 fF on
the pin, the timer gives:

.. code-block:: text

   min  clk ^ ... u_drain/part_data[132]$_SDFF_PP0_/CLK 332.6  QN ^ 399.6  _1423_/Y v 434.5  out 435.0
   max  clk ^ ... u_drain/part_data[132]$_SDFF_PP0_/CLK 352.2  QN v 422.8  _1423_/Y ^ 466.0  out 466.5

The two analyses differ, with no derate, by the minimum against the maximum pin capacitances and
transitions along the bank's clock tree and the launching register (21.2 against 22.2 fF at the
clock port, 48.6 against 56.7 ps at the clock gate's output). ``write_timing_model`` has no choice
of analysis, and its single arc follows the maximum one: 458.9 ps for a falling output, where the
minimum analysis gives 435.0 ps. The top then times hold from the bank with the late arc and only
its own 5% early derate, so each bank output reads hold about 24 ps too kindly at SS, which is the
23.0 ps median found above. Over all 256 ``part_data`` outputs of that session, at 3.6 fF each,
the earlier of the two transitions reaches the pin 22.5 to 26.5 ps later in the maximum analysis
than in the minimum one (median 23.5 ps). Setup through the same arcs is right.

The views therefore serve setup, and hold at the bank's outputs needs the difference between the
two analyses. A mend in the flow is for ``views.tcl`` to write, for each output and corner, the
minimum analysis's arrival beside the arc, and for the top's ECO stage to raise the hold target
of every endpoint that a bank output drives by that difference. A top built that way mends the
20 term register inputs that are under 5 ps in the flat timing.

Own checks
----------

``make -k own-checks`` on this run's files, after ``make test-tables``:

.. code-block:: text

   floorplan      attn_bank: utilization 52.2% of 31,370 um2, 8 chains of 633
                  bukhara_attn: channels 10.82 um, 4 chains of 1,453, layers M2 to M7
   slvt           attn_bank 23.1% (9,228 of 40,016), bukhara_attn 26.9% (12,607 of 46,802)
   reset-x        0 unknown values in all three runs (routed netlists together, bank RTL, main first)
   merge-latency  FIGURE merge_latency_cycles 9
   bist-select    0 violations in all three runs
   scan-shift     8 and 36 chains traced complete, SCAN SHIFT PASS at both levels, tables equal
   scan-enable    PASS at both levels in func and mbist
   flat-timing    func, shift and mbist fail at SS (hold -1.7 ps), pass at FF
   macro-paths    attn_bank worst 206.8 ps over 13 macros, bukhara_attn 518.9 ps over 2
   ir-total       VDD 0.363 + 1.312 = 1.675%, VSS 0.329 + 1.219 = 1.548% (at most 2.0%)

What failed or was not run
--------------------------

- Flat timing, hold at SS, as above. The design is not signed off, and the miss stands in
  ``signoff/pending`` with its figure and cause. The mend described above was not made in this
  run.
- The chain and fail-map tables changed with run 31's placement of the top (the spine's chains
  now hold 1,453 flops each, and the APB positions moved), and were written again from this
  run's routed netlists.
- ``make signoff`` from a clean checkout was not run on this commit.
