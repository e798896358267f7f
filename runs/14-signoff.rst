Run 14: sign-off of the routed levels
=====================================

``signoff run`` ran on the routed bank (``make signoff-attn_bank``, eight jobs) and then on
the routed top with the routed bank's views, abstract and GDS (``make signoff-bukhara_attn``,
six jobs), on run 13's databases, in every mode (func, shift, mbist) at every corner. The
project's own checks ran beside them on the same databases.

Bank (attn_bank)
----------------

Passed: lock, size, structure, design, crossings, grid, lvs, equiv, placement, parasitics,
corners, bench, coverage, power, exceptions, constrained, sdc, rtl. Not applicable: antenna
(the kit has no antenna rules), rebuilt, frozen.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -37.9 ps at SS in func and mbist (13 of 11,106 endpoints, TNS -231 ps); hold
       -6.9 ps at FF in every mode (8 endpoints, TNS -14.8 ps)
   * - electrical
     - 766 pins over the 320 ps slew limit at SS, 45 at TT, 77 at FF, in every mode; worst
       0.70 ns at ``u_acc0/_0697_/A2``; most in u_fill (238) and u_drain (166)
   * - clocks
     - 4 register clock pins over 60 ps slew at TT, worst 244.4 ps at ``u_bist/mismatch[125]``
   * - ir
     - VDD 0.815%, VSS 0.751% against the bank's 0.5%, fed over its 42 M5 pins
   * - gatesim
     - every run failed at cycle 1: with the flops started random, the bench counted a
       result beat taken while the power-on reset was still low. The bench now ignores
       beats before the power-on reset has ended; gate-level simulation has not been
       run again since
   * - routing
     - the router's 2 markers, M4 spacing and end-of-line spacing at one pin of ``u_acc1``
       (R180) at (65.1, 40.7) um
   * - record
     - runs/signoff.csv has no row for the bank yet (no run with ``--record``)
   * - mutants
     - pass (lines 99.7%, branches 99.2% over the bank's code)

Verdict: SIGNOFF FAIL, 21 checks passed. Figures: 37,091 placed cells, 55.2% utilization,
453,423 um of wire, 81.7 mW at the workload's power, 72.2 mW of it counted as macro power.

The first bank run of this pass, on a GDS written after ``extract_parasitics`` in the same
session, failed lvs ``gds/wires`` on three M2 wires missing from the GDS; the GDS was written
again from a database saved before extraction, and lvs passed.

Top (bukhara_attn)
------------------

Passed: lock, placement, size, design, grid, equiv, bench, parasitics, corners,
coverage, power, routing (no router marker, no open or short on a signal net), rtl. Not
applicable: antenna, rebuilt, frozen.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -111.4 ps at SS in func and mbist (14 endpoints, TNS -711 ps), all from
       ``scan_in`` ports to the south banks' ``scan_in`` pins; output setup -5.6 ps at 6 result
       outputs; hold -0.016 ps at FF (``res_ready``); in shift, hold -217.8 ps (SS), -158.0 ps
       (TT) and -127.7 ps (FF) at 137 APB registers, fed from the APB ports while clocked
       through the APB clock mux behind the tree's mean
   * - electrical
     - 28 pins over 320 ps slew at SS and 33 at FF in every mode, worst 0.397 ns
   * - ir
     - VDD 3.94%, VSS 3.60% against the top's 1.5%, at the spine's clock leaves near
       (231.6, 210.3) um, with one feed point per bump; each pad now feeds its strap at 9 points
   * - lvs
     - one short: VSS into ``u_bank_se``. The top was routed on the placed bank's abstract,
       whose obstructions end 0.9 um inside the bank's top and bottom edges
   * - macros
     - ``lef/attn_bank``: 11 differences between the routed bank's abstract and the placed
       one that the top's layout was made with (the obstructions' extent)
   * - structure
     - ``apb_pready`` constant and 82 unused APB write and descriptor bits unread; now listed
       under allow with the interface's reasons
   * - crossings
     - the BIST select's crossing is held by case analysis in func and mbist and matched
       nothing; the entry is removed
   * - gatesim
     - every run failed: the workload and others on a result beat taken at cycle 1 before the
       power-on reset had ended (the bench bug above); the mbist and reset runs with MBIST_FAIL
       clear in STATUS where the bench expected a fail map (``00000009`` against
       ``08000000000000`` in the mbist run). The second is not understood yet.

Also passed: exceptions, constrained, clocks, sdc, mutants. The run had not ended when this
record was written: drc, levels and record were still to come.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``make reset-x`` on both routed netlists, and the top's routed
       netlist with the bank's RTL)
     - pass: 216, 216 and 185 main cycles checked, 0 unknown values at the control outputs
   * - merge latency (``make merge-latency``)
     - 9 cycles
   * - SLVT share (``make check-slvt-<level> STAGE_DB=6_final.odb``)
     - bank 28.7%, top 27.4%
   * - macro-path margin (``make macro-paths`` on the final databases and the sign-off SPEF at SS)
     - pass: bank 13 macros, worst 401.0 ps; top 2 staging macros, worst 525.7 ps, against 60 ps
   * - flat timing (``make flat-timing``, both levels' sign-off netlists and SPEF, one session
       per mode and corner)
     - func and mbist: setup -146.2 ps at SS (TNS -1,835 ps, 56 endpoints, all from ``scan_in``
       ports into the south banks' first scan flops), +126.8 ps at FF; hold +1.7 ps at SS,
       -6.2 ps at FF (18 endpoints). shift: setup met (+484.6 ps at SS); hold -220.3 ps at SS
       (137 endpoints) and -124.4 ps at FF (154), the APB inputs. Every session fails
