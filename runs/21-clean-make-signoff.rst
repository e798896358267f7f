Run 21: make signoff from a clean checkout, both levels to GDS and sign-off
===========================================================================

Commit ``23adcb9`` was cloned into an empty folder, and ``make signoff NUM_CORES=12
SIGNOFF_CORES=10`` ran in it. Against run 20 it carries the top's placement check that lets the scan_in
false path through, the clock gates balanced after the macro clock buffers, the ECO route's
iteration limit and the crossing entry for ``scan_in``. The run started at 16:38 and the top's
sign-off ended at 19:45. Both levels were built from synthesis to GDS by ``make`` alone, the
top's tree on this bank's own routed views, and ``signoff run`` judged each level in every mode
and corner. This is the first run whose figures ``make`` reproduces from the checkout.

.. code-block:: text

   attn_bank      SIGNOFF FAIL attn_bank (not signed off): 20 passed; failed: drc, clocks;
                  open: routing, lvs, slack, electrical
   bukhara_attn   SIGNOFF FAIL bukhara_attn (not signed off): 20 passed; failed: crossings,
                  electrical, constrained; open: routing, drc, lvs, slack, levels

Two of the failures are pending rows that are now met (the bank's drc row and the top's
crossings row), and the list no longer carries them. The new misses are in the pending list:
one bank clock pin at 63.2 ps slew at TT against 60 ps, 69 top slew pins in the result stage,
and a scan path from the main domain into the SI pin of an APB flop that has no bound in func
and mbist.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 21
   * - bank setup, func / mbist (SS)
     - -38.6 ps
     - -55.6 ps (``lane_score[3]`` to ``product5[3][15]``; -53.1 ps on ``u_acc/feed_value``)
   * - bank global-route setup
     - -71.3 ps
     - -51.4 ps
   * - bank hold (FF), IR
     - +4.4 ps, 0.262%
     - +6.5 ps, 0.261%
   * - bank markers, drc, lvs shorts
     - 108, 2, 7
     - 58, 0, 9
   * - bank slew pins (SS)
     - 127
     - 179
   * - top setup (SS)
     - +10.1 ps
     - +1.7 ps
   * - top hold
     - -14.4 ps (SS), -13.1 ps (FF)
     - met in func and mbist (+1.0 ps at FF); -0.7 ps at SS in shift on one endpoint
   * - top markers, drc, lvs shorts
     - 64, 17, 13
     - 98, 6, 11
   * - top slew pins, IR
     - 0, 1.074%
     - 69, 1.095%
   * - placed cells, bank / top
     - 38,294 / 45,696
     - 38,259 / 45,289

The bank's detailed route took 3,145 s at 12 threads (21.4 GB) and the top's 3,288 s
(23.9 GB). The markers are again beside one 64x256 macro's read data pins at each level: 49 of
the bank's 58 at x 60 to 80 um, y 80 to 100 um (``u_acc0``) and 97 of the top's 98 at x 270 to
280 um, y 140 to 160 um (``u_stage0``). These macros put a read data pin on every M4 track of
their west edge.

The top's hold miss of run 19 came from a tree balanced on run 18's bank. Balanced on this
bank's own views, the banks' registers sit 3.7 to 8.0 ps before the spine's at SS, and the
bank-to-merge paths meet hold.

The gate balance gained 20 ps at the bank's global route, but the detailed route took it back:
the routed bank misses by 55.6 ps, 17 ps more than run 19. The same lanes path stays worst, now
with the accumulator's feed path close behind it.

Own checks
----------

The own checks ran on this run's routed levels after both sign-off runs. Floorplan, four-state
reset, merge latency, scan shift through every chain of both levels and the scan enables passed;
the table below lists the rest.

.. code-block:: text

   mode   corner setup WNS   setup TNS   ends  hold WNS    hold TNS   ends verdict
   func   SS         -50.2     -2907.8    108       2.6         0.0      0 fail
   func   FF         118.5         0.0      0       1.0         0.0      0 pass
   shift  SS         425.1         0.0      0      -0.7        -0.7      1 fail
   shift  FF         674.4         0.0      0     -35.5       -65.9      2 fail
   mbist  SS         -50.2     -2907.8    108       2.6         0.0      0 fail
   mbist  FF         118.5         0.0      0       1.0         0.0      0 pass

   macro paths of attn_bank passed: 13 macros, worst 289.1 ps against 60 ps
   macro paths of bukhara_attn passed: 2 macros, worst 512.5 ps against 60 ps
   rail     bank %    top %  total %  total mV  limit %
   VDD       0.261    1.095    1.356      9.50      2.0
   VSS       0.184    1.051    1.235      8.65      2.0
   pass: SLVT 9236 of 38259 cells, 24.1%, limit 35.0%
   pass: SLVT 12344 of 45289 cells, 27.3%, limit 35.0%

The own checks finished at 20:10. ``make signoff`` ends with a failing step list (the bank's and the top's
sign-off and the own checks), as it must while any miss remains.

Not done in this run: the ECO repair (off), and any change from the trials of run 20 beyond the
gate balance.
