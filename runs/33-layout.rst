Run 33: the top's ECO with the bank's hold offsets, and make signoff on the current commit
=========================================================================================

Run 33 repeated the top's ECO stages, final stage and GDS on run 32's routed top, with the bank's
hold offsets of ``0b9741a``, and then ran ``make signoff`` on the result. It ran in the clone
of run 32, whose build folder holds run 31's routed bank and run 32's top. The bank's layout is
run 31's, unchanged:

.. code-block:: text

   make gds-bukhara_attn NUM_CORES=12     (hold offsets, eco, eco_bank_hold, eco_shift, eco_route,
                                           final, GDS)
   make signoff SIGNOFF_CORES=12 NUM_CORES=12

``0b9741a`` moved the session part of ``views.tcl`` into ``view_session.tcl``, which changes the
bank views' checksum stamp. The views were written again from that commit in a scratch folder,
from run 31's routed bank and SPEF, and the LEF and all three Liberty views came out equal to
run 31's byte for byte. The views' stamp was then dated back to its earlier date, so that make
kept the bank's views and the top's clock tree and routes. Every other stage that make ran or
kept is up to date with ``0b9741a`` by checksum.

.. code-block:: text

   attn_bank     hold_offsets 45 s (FF) and 50 s (SS): 281 outputs, all from registers
   bukhara_attn  eco 367 s (2 drivers sized up, no hold cell), eco_bank_hold 223 s (24 delay
                 cells, 51 nets to route), eco_shift 233 s (5 delay cells, 11 nets to route),
                 eco_route 535 s: 146 54 39 17 10 10 0, final 211 s, GDS 95 s
   make signoff  2 h 18 min from 11:13: function, the bank's sign-off and the top's flow side by
                 side, then the top's sign-off (67 min) and the own checks

The cause
---------

Run 32's flat timing missed hold at SS by 1.7 ps on three paths from ``u_bank_se``'s drain
registers to ``u_merge``'s term registers, which the top's sign-off on the bank's views read at
+22.8 ps. ``write_timing_model`` forms each bank output's arc from the maximum analysis, so the
views time hold from a bank output later than the bank's own minimum analysis does
(``runs/32-layout.rst``).

The mend
--------

``hold_offsets.tcl`` writes, in the same one-corner session as each view, every bank output's
arrival in the maximum analysis less that in the minimum analysis, with the derates off. On run
31's bank the 281 outputs read 20.6 to 32.4 ps at SS (median 23.5) and 10.7 to 18.5 ps at FF
(median 11.5); ``part_data[132]`` reads 25.6 ps rising and 26.0 ps falling at SS.

The top's ``eco_bank_hold`` stage reads the functional constraints on the routed parasitics,
counts each path through a bank output with its slack less the output's offset at that corner,
and puts a delay cell in front of each endpoint under 5 ps on that count. Of the 4,592 endpoints
within the largest offset of the target, 24 were under it, all ``u_merge`` term register inputs
behind ``part_data``. Each took one ``HB1xp67`` (21.7 to 28.9 ps after, and 799 ps or more of
setup at SS). The three flat misses of run 32 were among them:

.. code-block:: text

   endpoint                              counted before   after
   u_merge/g_lane[4].term[100]$_DFF_P_/D     -2.6 ps      23.5 ps     (flat in run 32: -1.7 ps)
   u_merge/g_lane[4].term[99]$_DFF_P_/D      -1.3 ps      26.3 ps     (flat in run 32: -0.5 ps)
   u_merge/g_lane[7].term[114]$_DFF_P_/D     +1.2 ps      26.2 ps     (flat in run 32: -1.5 ps)

The count is not exact. It gave ``g_lane[7].term[114]`` +1.2 ps where run 32's flat timing read
-1.5 ps, and it left ``g_lane[3].term[97]`` at 5 ps or more, which this run's flat timing reads
at +3.8 ps. The 5 ps target covers that difference here, and the flat timing remains the check.

Sign-off
--------

.. code-block:: text

   function       SIGNOFF PARTIAL bukhara_attn (not signed off): 5 passed; not run: ... (the
                  testbench, coverage and mutant checks only, as make signoff runs them)
   attn_bank      SIGNOFF PASS attn_bank: 29 passed; not applicable: frozen, antenna, levels,
                  faults, record
   bukhara_attn   SIGNOFF PASS bukhara_attn: 29 passed; not applicable: frozen, antenna,
                  rebuilt, faults, record
   steps          function 0, signoff-attn_bank 0, flow 0, signoff-bukhara_attn 0, own-checks 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank (run 31's layout)
     - Top
   * - setup at SS, sign-off
     - +14.9 ps
     - +1.1 ps (``u_merge/input_index[2]`` to ``u_merge/g_lane[2].u_fsum/exponent_largest[4]``)
   * - hold, sign-off
     - +11.3 ps
     - +6.1 ps at SS in shift, +6.3 ps at FF, +26.6 ps at SS in func (+22.8 ps in run 32)
   * - flow's final timing (own extraction)
     -
     - setup -3.7 ps at SS (the result port, as in run 32), hold +6.2 ps at FF
   * - power at TT, IR drop
     - 82.6 mW, 0.363% VDD
     - 353.7 mW, 1.312% VDD, 1.219% VSS
   * - clock pin slew at TT
     - 40.8 ps
     - 33.2 ps
   * - coverage, mutants
     - lines 99.7%, branches 99.3%; 93.3%, control 100%
     - lines 99.0%, branches 97.9%; 96.7%, control 100%
   * - cells, routed
     - 40,016
     - 46,826 (24 more than run 32)

Flat timing
-----------

.. code-block:: text

   mode   corner setup WNS   setup TNS   ends  hold WNS    hold TNS   ends verdict
   func   SS        1.1         0.0      0       3.8         0.0      0 pass
   func   FF      128.3         0.0      0       6.3         0.0      0 pass
   shift  SS      431.2         0.0      0       3.8         0.0      0 pass
   shift  FF      691.0         0.0      0       6.3         0.0      0 pass
   mbist  SS        1.1         0.0      0       3.8         0.0      0 pass
   mbist  FF      128.3         0.0      0       6.3         0.0      0 pass

   worst hold at SS  u_bank_se/u_drain/part_data[97] to u_merge/g_lane[3].term[97]   +3.8 ps
                     u_bank_se/u_drain/part_data[255] to u_merge/g_lane[7].term[127] +5.2 ps
                     u_bank_nw/u_drain/part_data[161] to u_merge/g_lane[5].term[1]   +5.5 ps

Own checks
----------

.. code-block:: text

   floorplan      attn_bank: utilization 52.2% of 31,370 um2, 8 chains of 633
                  bukhara_attn: channels 10.82 um, 4 chains of 1,453
   slvt           attn_bank 23.1% (9,228 of 40,016), bukhara_attn 26.9% (12,607 of 46,826)
   reset-x        0 unknown values in all three runs
   merge-latency  FIGURE merge_latency_cycles 9
   bist-select    0 violations in all three runs
   scan-shift     8 and 36 chains traced complete, SCAN SHIFT PASS at both levels, tables equal
   scan-enable    PASS at both levels in func and mbist
   flat-timing    pass in every mode at SS and FF, as above
   macro-paths    attn_bank worst 206.8 ps over 13 macros, bukhara_attn 518.9 ps over 2
   ir-total       VDD 0.363 + 1.312 = 1.675%, VSS 0.329 + 1.219 = 1.548% (at most 2.0%)

What was not run
----------------

- ``make signoff`` ran in a kept build folder, not from a clean checkout: the bank's layout is
  run 31's and the top's clock tree and routes are run 32's, both from the same RTL, constraints
  and flow scripts as ``0b9741a`` but for the views' session split above.
- After the run, ``make handoff`` ran on its files at ``84f7fdd``, which puts the hold offsets
  beside the views: the budget read-back passed in all three modes and the GDS check passed.
  ``make update-handoff-views`` then left the committed views unchanged (run 31's) and added the
  hold offsets, and the bank's sign-off, which now compares those too, was run again (below).

The bank's sign-off again
-------------------------

``make signoff-attn_bank SIGNOFF_CORES=12`` at ``654cca1``, with the hold offsets committed under
handoff/ and compared by the sign-off's ``rebuilt`` check, on the same bank files:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed (the LEF, three Liberty views and two hold offset files)
   SIGNOFF PASS attn_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal those of the bank's sign-off in ``make signoff`` above.
