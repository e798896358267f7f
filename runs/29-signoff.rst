Run 29: one clean sign-off run of the release
=============================================

One ``make signoff NUM_CORES=12 SIGNOFF_CORES=10`` from a clean checkout of ``cee2239`` (the
release of run 28, tagged ``v1.0``), with an empty build folder, from 17:52 to 22:10. It ran
every stage of both levels from synthesis to GDS, ECO stages included, the testbench, coverage
and mutants, ``signoff run`` on each level and the own checks, with no stage run by hand. Both
levels gave SIGNOFF PASS and every own check passed.

Run 28 had built both levels through detailed routing from ``793efae`` and the stages from the ECO
stage on again after two fixes. This run confirms its layouts in one pass. Both routed netlists
are equal byte for byte to run 28's, and both GDS files are equal to run 28's in every record but
the library and structure dates. Every marker count of the detailed routes and the ECO routes
repeated run 28's. Each level's sign-off report equals run 28's in every verdict, note and figure,
and differs only in run times and in the checksums of its inputs (the synthesized netlists name
their source folder, and the databases and GDS files carry dates).
The mutant checks kept the same three survivors as before (bank 93%, top 97%), each listed in
signoff/pending.

.. code-block:: text

   attn_bank     detailed route 23136 6367 5843 849 198 83 39 22 22 2 2 0, GDS at 19:45
                 SIGNOFF PASS attn_bank: 28 passed; not applicable: lock, frozen, antenna,
                 levels, faults, record
   bukhara_attn  detailed route 22114 4317 3881 598 317 111 37 34 29 29 17 14 5 5 0
                 ECO route 180 58 43 42 42 13 13 8 8 1 1 0, GDS at 21:07
                 SIGNOFF PASS bukhara_attn: 28 passed; not applicable: lock, frozen, antenna,
                 rebuilt, faults, record
   steps         function 0, signoff-attn_bank 0, flow 0, signoff-bukhara_attn 0, own-checks 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - setup at SS, sign-off
     - +9.1 ps
     - +7.0 ps
   * - hold at FF, sign-off
     - +10.1 ps
     - +7.2 ps
   * - power on the workload at TT
     - 82.4 mW
     - 352.9 mW
   * - die area
     - 31,370 um2
     - 152,547 um2
   * - timed endpoints
     - 35,598
     - 40,863

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - every mode passes at SS and FF: setup +7.0 ps (func, mbist at SS), hold +7.2 ps (FF), shift
       +414.7 ps and +7.2 ps
   * - floorplan
     - pass at both levels, bank utilization 52.1%, channels 10.82 um
   * - SLVT share
     - bank 20.4% (8,118 of 39,737), top 27.2% (12,380 of 45,595)
   * - merge latency
     - 9 cycles
   * - four-state reset
     - pass, 0 unknown values on the routed netlists (both resets together, main first) and the
       bank's RTL
   * - scan shift and the test tables
     - every chain shifts at both levels (bank 8 of 633 flops, spine 4 of 1,452 to 1,453), and
       the committed test tables equal the ones written from the routed netlists
   * - scan enables
     - held at 0 in func and mbist at both levels
   * - macro paths
     - bank 255.8 ps over 13 macros, top 515.7 ps over 2, against 60 ps
   * - IR drop, both levels
     - 1.746% VDD, 1.488% VSS against 2% (bank 0.345% and 0.313%, top 1.401% and 1.175%)

Not run here: ``make handoff``. Its inputs are the routed databases and netlists, which equal run
28's, from which the committed hand-off views and the release were built.
