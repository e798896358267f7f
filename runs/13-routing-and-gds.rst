Run 13: both levels routed to GDS
=================================

Both levels were taken from run 10's bank and run 12's top through detailed routing, the ECO
stage, fill and GDS, on the flow of the commit that adds this record. The bank's global route
was run again with the test-net trees (292 buffers in 26 nets).

Each stage ran by hand through ``flow/stage.mk`` on the same build folder, at eight threads for
the bank and six for the top, not as one ``make signoff`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank (attn_bank)
     - Top (bukhara_attn)
   * - Global route, overflow / stage time
     - 0 after 27 extra iterations / 37.5 min
     - 0 after 10 extra iterations / 10.0 min
   * - Setup SS / hold FF after the global-route repair
     - -53.3 / +6.0 ps
     - +10.0 / +6.0 ps
   * - Detailed route: time, router violations left
     - 142 min, 2 (M4 spacing at one pin of ``u_acc1``)
     - 126 min, 0
   * - Antenna violations (``check_antennas``)
     - 0
     - 0
   * - Setup at SS, extracted (worst / total)
     - -37.9 / -231.0 ps
     - -108.4 / -720.5 ps
   * - Hold at FF, extracted (worst / total)
     - -6.9 / -14.8 ps
     - +0.9 / 0 ps
   * - Setup at FF / hold at SS
     - +123.5 / +10.9 ps
     - +119.6 / +16.5 ps
   * - Cells, fill and taps left out
     - 37,091
     - 44,624 (spine)
   * - SLVT share (``check-slvt`` on the final database)
     - 28.7%
     - 27.4%
   * - Register latency at SS: mean, spread, port skew
     - 328.4 ps, 286.8 to 406.2 ps, 15.8 ps
     - 491.6 ps, 472.5 to 514.4 ps, 4.4 ps
   * - Macro clock pins against the registers' mean at SS
     - -6.1 to -50.5 ps (planned -50 ps)
     - 

The top's figures use the routed bank's views (``BANK_VIEWS=final``). Their insertion delay is
305.0 ps at SS and 207.2 ps at FF, against 292.3 and 185.8 ps in the views with the clock tree
on which the top's tree was balanced, so the banks' registers come out 10.7 to 17.7 ps (SS)
and 26.9 to 33.2 ps (FF) after the spine's mean, not within 8 ps as at the tree.

The bank's worst setup paths run from ``u_lanes/part[4]`` through 23 levels of the lane
multiplier into ``product5``. The top's worst are the func-mode paths from ``scan_in`` ports
to the banks' ``scan_in`` pins: the 555 ps port budget, then about 260 ps of buffers and wire
from the north edge to the south banks.

The ECO stage did not repair: with the incremental router started, ``repair_timing`` stopped
with RSZ-0074 on ``u_lanes/_01572_`` (a route that reaches one of its two pins), also after a
fresh global route in the same session; without the incremental router it crashed in
``makeBufferedNetGroute``, also with buffer removal skipped and the guides cleared. The stage
therefore kept the routed databases (``ECO_REPAIR = 0``).

Three faults of the flow were found and fixed on the way, each seen in this run: the filler
placer stopped with DPL-0050 on LVT fillers alone; a GDS written after ``extract_parasitics``
in the same session lacked three M2 patches of the bank (found by ``signoff``'s lvs
``gds/wires``), so extraction now runs in a session of its own; and KLayout read both bank
abstracts beside the bank's DEF (``Duplicate MACRO name``), so the GDS stage streams from a
folder of its own.
