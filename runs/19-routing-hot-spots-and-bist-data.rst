Run 19: routing hot spots, BIST data registers and the scan_in false path
=========================================================================

Run 18 left both levels' markers in one region each, the bank's setup short by 158.0 ps in
func and 428.9 ps in mbist, and the top's hold short by 47.6 ps. This run rebuilt the bank from
synthesis and the top from its floorplan at commit ``7555552`` (RTL ``60ffb95``), stage by stage
on one build folder, not as one ``make signoff`` from a clean checkout.

Changes
-------

- Bank RTL: one BIST data register per macro (13 copies of the 2-bit pattern) instead of one
  register driving about 640 test-mux inputs per bit.
- Bank pins: ``fill_data`` on every third M4 track (0.144 um) instead of every other. The 571
  pins now run from 43.5 to 135.2 um.
- Top floorplan: the staging macros' pin channel is 20.5 um (was 14 um), the spine 64.8 um.
- Top grid: M7 straps 0.64 um wide at half the pitch (the deck's M7 maximum).
- Top SDC: ``scan_in`` is a false path outside shift. ``scripts/check_scan_enable.tcl`` shows on
  each routed level that every SE pin and every bank's ``scan_en`` is held at 0 in func and
  mbist, and that ``scan_in`` reaches only SI and bank ``scan_in`` pins.
- The top's tree was balanced on run 18's routed bank timing views (insertion 335.7 ps at SS)
  with this bank's placed abstract, since the new bank was still routing. The ECO, final and GDS
  stages and sign-off read this bank's own routed views.
- Detailed routing ended after twelve iterations at both levels.

Results
-------

.. code-block:: text

   iteration        0       1      2     4     6    11   time
   bank        22,314   6,445  ...     462   ...   108   2 h 50 min, 7 threads
   top         23,038   4,639  4,254   ...   365    64   2 h 47 min, 8 threads

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - bank setup, func / mbist (SS)
     - -158.0 / -428.9 ps
     - -38.6 / -38.6 ps (``lane_score[3]`` to ``product5[3][15]``)
   * - bank hold (FF), IR
     - +6.6 ps, 0.394%
     - +4.4 ps, 0.262%
   * - bank markers, drc, lvs shorts
     - 455, 27, 64
     - 108, 2, 7
   * - top setup (SS)
     - -127.7 ps
     - +10.1 ps
   * - top hold (SS / FF)
     - -47.6 / -40.5 ps
     - -14.4 / -13.1 ps
   * - top markers, drc, lvs shorts
     - 2,830, 621, 116
     - 64, 17, 13
   * - top slew pins, IR
     - 239, 1.379%
     - 0, 1.074%
   * - total IR (VDD / VSS)
     - 1.773 / 1.591%
     - 1.336 / 1.201%
   * - flat timing, setup / hold
     - -254.1 / -72.1 ps
     - -33.4 / -41.5 ps

``signoff run``: bank SIGNOFF FAIL with 21 checks passing (slack and clocks fail on the
lanes path and on pending rows that are now met; routing, drc, lvs and electrical open). Top
SIGNOFF FAIL with 22 checks passing (slack on hold, electrical on pending rows that are now met;
crossings, routing, drc, lvs and levels open). The crossing check now takes the 32 ``scan_in``
bits into the banks for asynchronous inputs, since the SDC makes them a false path outside
shift; that row is new.

Own checks on the routed levels passed: macro paths (bank 231.2 ps, top 510.5 ps against 60 ps),
scan shift through every chain of both levels, scan enables held, SLVT 24.4% and 26.8%, merge
latency 9 cycles, four-state reset. The first flat timing run stopped in func and mbist on 36
first-flop SI endpoints that the false path leaves unconstrained; the script now lets exactly
one per ``scan_in`` port through and reports every session.

The remaining markers lie beside read data pins again: 90 of the bank's at u_acc0 (x 60 to
70 um, y 80 to 90 um) and 51 of the top's at u_stage0 (x 270 to 280 um, y 140 to 150 um).

ECO trial
---------

The ECO stage with its repair on (``ECO_REPAIR=1``) ran on a copy of the routed bank. It took
setup from -38.6 to +11.5 ps and hold at FF to +12.0 ps on its own estimates, with 142 cells and
550 changed nets. Its detailed route had 1,878 markers at 30% of the first pass when the process
was killed by the memory limit (exit 137) beside both levels' sign-off runs, so nothing of it is
in the routed bank. It was not tried again.
