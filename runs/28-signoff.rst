Run 28: sign-off with the ECO stage at both levels
==================================================

One ``make signoff NUM_CORES=12 SIGNOFF_CORES=10`` from a clean checkout of ``793efae`` (run
27's ECO stage on, the bank's views of run 27 committed), started at 11:57. The sign-off found
two faults of the ECO stage, one at each level. Each was fixed at its cause and the stages after
it were run again in the same build folder, so the figures below come from three commits:

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - How it was run
   * - both levels through detailed routing, the testbench, coverage and mutants
     - ``793efae``
     - ``make signoff`` from the clean checkout, stopped at 13:49 when the top's route had ended
   * - the bank's ECO, final, GDS and view stages, and its sign-off
     - ``e0688bb``
     - ``make signoff`` again in the same folder; the stage checksums repeated only these bank
       stages, then the top from its clock tree (the views' dates had moved), to GDS at 15:01
   * - the top's ECO, final and GDS stages, its sign-off and the own checks
     - ``c7847ae``
     - the top's stage commands (``flow/stage.mk``, as ``make`` calls them), ``make
       signoff-bukhara_attn`` and ``make own-checks``, from 15:39

The stages repeat exactly at a pinned thread count. The bank's detailed route gave run 25's
marker counts iteration by iteration, its views came out byte for byte equal to the committed
ones, and the top's clock tree, global route and detailed route gave the same figures in both
passes of this run. The bank's ECO stage with ``c7847ae`` makes the same six splits and changes
the same 107 nets as with ``e0688bb`` (its log differs only in run times), so a clean run of
``c7847ae`` builds the same bank.

Fault 1: a net named like its buffer
------------------------------------

The bank's first sign-off stopped in seven checks on the routed netlist:

.. code-block:: text

   ERROR rtl  ... final.v:42616: ERROR: Cannot add cell `\eco_split7347' because a signal with
              the same name was already created at final.v:40456
   FAIL  parasitics  fail SS: 6 of 41007 loaded nets have no or partial parasitics (unrouted or
              open?): u_query/eco_split7345, u_fill/eco_split7346, eco_split7347, ...

``insert_buffer`` gives the split buffer and its new net the same number, and the ECO stage had
named both ``eco_split``. Verilog keeps nets and instances in one name space, so Yosys refused
the netlist (rtl, structure, crossings, equiv, power, ir and gatesim), and the parasitics check
missed exactly those six nets. The nets are now ``eco_split_net<n>`` (``e0688bb``). Run 27's
bank replica had run only the routing, drc, lvs, slack, clocks and electrical checks, so the
fault was not seen there.

Fault 2: a 121-load net split with one BUFx4f
---------------------------------------------

The top's first sign-off failed ``electrical`` only:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
         fail slew/func/SS: 109 pins over; worst u_stage0/_1099_/A1 0.3933 ns (at most 0.32)
         fail slew/func/TT: 32 pins over ...   fail slew/func/FF: 25 pins over ...

Every pin over is a load of ``u_stage0/_0471_``, an INVx8 net with 121 loads across the staging
macro's write data selects. The flow's extraction read 297 ps at its loads, inside the ECO
stage's 10% margin, so the stage sized the driver to INVx13 and split the net with a
``BUFx4f`` at the loads' centroid. That buffer then drove all 121 loads alone. A split is a
repeater on a wire, so it is now made only on nets with at most four loads, and a net with more
is only sized up (``c7847ae``). Every split in the bank has one or two loads.

The bank
--------

.. code-block:: text

   detailed route, markers after each iteration (12 threads), as in run 25
   23136 6367 5843 849 198 83 39 22 22 2 2 0                      2,666 s
   ECO stage: 10 nets within 10% of a limit, 6 drivers sized up, 6 nets split,
              107 nets changed, 47 cells added
   ECO route: 315 45 40 29 29 10 10 8 8 8 8 7 7 7 7 (112 nets), then 7 7 7 1 1 0 (587 free)
   attn_bank   SIGNOFF PASS attn_bank: 28 passed; not applicable: lock, frozen, antenna,
               levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 28
   * - setup at SS, sign-off
     - +4.1 ps
     - +9.1 ps
   * - hold at FF, sign-off
     - +5.6 ps
     - +10.1 ps
   * - slew pins over 320 ps at SS, worst
     - 12, 0.407 ns
     - 0, 0.283 ns at ``u_latent2/_172_/B``
   * - clock pin slew at TT
     - met
     - 41.3 ps against 60 ps
   * - port register skew at SS
     - 34.3 ps
     - 33.9 ps against 55.6 ps
   * - static IR drop, VDD and VSS
     - 0.346%, 0.314%
     - 0.345%, 0.313% against 0.5%
   * - power on the workload at TT
     - 82.5 mW
     - 82.4 mW (72.2 mW in the macros)
   * - router markers, drc, lvs, routing
     - 0, pass
     - 0, pass

The top
-------

.. code-block:: text

   detailed route, markers after each iteration (12 threads), the same in both passes
   22114 4317 3881 598 317 111 37 34 29 29 17 14 5 5 0
   ECO stage: 3 nets within 10% of a limit, 3 drivers sized up, 0 nets split; endpoint hold
              delay cells in front of u_result/read_pointer[2, 5, 6, 7, 8]; 16 nets changed,
              5 cells added
   ECO route: 180 58 43 42 42 13 13 8 8 1 1 0 (98 nets, one session)
   bukhara_attn SIGNOFF PASS bukhara_attn: 28 passed; not applicable: lock, frozen, antenna,
                rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 28, first ECO
     - Run 28
   * - setup at SS, sign-off
     - +4.9 ps
     - passed
     - +7.0 ps (``u_merge/g_lane[5].u_fsum``)
   * - hold at FF, sign-off
     - -1.3 ps (``res_ready``)
     - passed
     - +7.2 ps
   * - slew pins over 320 ps at SS
     - 0
     - 109 (0.393 ns)
     - 0, worst 0.285 ns at ``u_stage0/_1015_/A2``
   * - port register skew at SS
     - 30.4 ps
     -
     - 29.3 ps
   * - static IR drop, VDD and VSS
     - 1.399%, 1.176%
     -
     - 1.401%, 1.175% against 1.5%
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS

The flow's own extraction read the final top at +0.8 ps setup at SS and +5.4 ps hold at FF, where
sign-off read +7.0 and +7.2 ps.

Own checks
----------

.. code-block:: text

   mode   corner setup WNS   setup TNS   ends  hold WNS    hold TNS   ends verdict
   func   SS        7.0         0.0      0      25.7         0.0      0 pass
   func   FF      117.1         0.0      0       7.2         0.0      0 pass
   shift  SS      414.7         0.0      0       8.5         0.0      0 pass
   shift  FF      680.6         0.0      0       7.2         0.0      0 pass
   mbist  SS        7.0         0.0      0      25.7         0.0      0 pass
   mbist  FF      117.1         0.0      0       7.2         0.0      0 pass

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - pass at both levels, bank utilization 52.1%, channels 10.82 um
   * - SLVT share
     - bank 20.4% (8,118 of 39,737), top 27.2% (12,380 of 45,595)
   * - merge latency
     - 9 cycles, 384 rows
   * - four-state reset
     - pass, 0 unknown values on the routed netlists and the bank's RTL
   * - scan shift
     - every chain shifts at both levels (bank 8 of 633 flops, spine 4 of 1,452 to 1,453)
   * - scan enables
     - held at 0 in func and mbist at both levels
   * - macro paths
     - bank 255.8 ps, top 515.7 ps against 60 ps
   * - IR drop, both levels
     - 1.746% VDD, 1.488% VSS against 2%
   * - flat timing
     - every mode passes at SS and FF

``make own-checks`` first failed in ``scan-shift-tables`` alone, on ``Only in doc/tables:
cells_attn_bank.rst`` and ``cells_bukhara_attn.rst``: the comparison of the test tables with
the netlists also saw the cell tables that ``make cell-tables`` keeps in the same folder. Every
chain and fail-map table matched. The comparison now leaves the cell tables out, and ``make
scan-shift`` on run 28's routed databases then passed.

After the run
-------------

``make handoff`` built the whole hand-off set from run 28's files, and its GDS check passed. The
cell tables were written again (``make cell-tables RUN=28``), and ``make test-tables`` left the
committed chain and fail-map tables unchanged. runs/signoff.csv holds the figures that the two
sign-off runs recorded.

Not run
-------

No single ``make signoff`` from a clean checkout of ``c7847ae`` or later has been run. The
sign-off's lock check read nothing, because the run's checkout had no lock folder beside it.
