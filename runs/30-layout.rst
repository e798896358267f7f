Run 30: the bank laid out again after the RTL mends and the timed BIST select
============================================================================

Run 30 built the bank from synthesis to GDS and its views, with ``make gds-bukhara_attn
NUM_CORES=12`` in a clean clone of ``d9334f5``, whose RTL, constraints and flow scripts equal
``4a55731`` on main. It is the first layout with the two RTL mends of ``a7bc3c0`` and with the
BIST select timed in func and mbist. The top's flow was stopped at its clock tree, because the
run showed a fault in the new constraints (below), and the bank's sign-off was run on the routed
bank to see the rest of its checks. Its layout is not the one to sign off. Run 31 builds both
levels again from ``ff462c5``.

.. code-block:: text

   attn_bank  place 334 s, cts 208 s (3,228 hold buffers, 42,050 cells), grt 2,287 s (0 overflow),
              droute 7,336 s: 22343 6124 5251 869 346 113 54 43 43 12 9 9 9 9 9 10 6 6 6 1 0
              eco 388 s (51 buffers removed, 11 inserted, 32 resized, 29 hold buffers),
              eco_route 2,520 s: 674 162 115 31 26 26 8 8 7 7 7 7 7 7 7 7 3 3 0 0
              final 178 s, views 3 x about 90 s, GDS 67 s

Findings
--------

The routed bank holds a hold delay cell (``HB1xp67``) between the ``bist_sel`` port and the
``bist_select`` pin register. The port's hold check now stands, since the select is no longer
held by case analysis, and the hold repair at the clock tree met it with a delay cell. The walk
in the bank's constraints, which passed only buffers and inverters, stopped at that cell, so from
the clock tree on the multicycle paths started from a cell that is not a register and matched
nothing. The flow then timed the select tree in one cycle, which it met, and the macro path
check stopped:

.. code-block:: text

   FAIL: attn_bank: no single output of the BIST select register hold4265

``ff462c5`` passes ``HB*`` cells in every walk (both levels' constraints, the flat timing script
and the macro path check) and makes the bank's constraints stop when the walk ends at a cell that
is not a register. Read on run 30's routed bank, the walk then reaches ``bist_select$_DFF_P_`` and
the exception covers all 1,406 macro pins, with setup required at 3,250 ps and 80.0 ps of hold
slack at the launch edge. Because the change is to the constraints, every stage from synthesis is
built again in run 31, so that ``make`` gives that layout from the committed files.

Figures of the routed bank
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 29
   * - global route, setup at SS and hold at FF (flow's estimate)
     - -19.6 ps, +12.0 ps, 0 overflow
     - +7.0 ps, +12.0 ps, 0 overflow
   * - after the ECO stage, setup at SS and hold at FF (flow's extraction)
     - +20.8 ps, +12.0 ps
     - 
   * - router markers after the ECO route
     - 0
     - 0
   * - utilization of the 31,370 um2 outline
     - 52.2%
     - 52.1%
   * - SLVT share
     - 23.0% (9,251 of 40,148)
     - 20.4% (8,118 of 39,737)

The global route's setup misses were at the ``fill_data`` pin registers (-19.6 ps), in
``u_acc`` (-14.1 ps) and in ``u_lanes`` (-11.8 ps); the ECO stage's setup repair met them. The
bank's detailed route took 2 hours, and its ECO route 42 minutes over two sessions.

The function checks ran on ``e2ce544`` (``make function``): design, bench (twelve runs), coverage
and mutants pass, with the same mutant survivor in the top's draw as before.

Bank sign-off on this layout
----------------------------

``make signoff-attn_bank`` ran on this layout (with run 30's views committed for the compare in
``99cbf69``, and release 1.0's restored in ``97b1774``). Its checks up to the bench:

.. code-block:: text

   PASS  lock, rebuilt, size, structure, placement, design, equiv, crossings, grid, parasitics,
         electrical, corners, coverage, bench
   FAIL  slack   setup/func/SS: -0.029433 ns (at least 0), bist_select$_DFF_P_/QN to
                 u_acc1/u_macro/wd_in[114]; 9 of 11587 endpoints miss, by 0.148 ns in all
                 (the same in mbist)
   FAIL  lvs     1 shorts: latent_wdata[271] to the inside of u_fill/latent_wdata[152]$_DFF_P_

The setup misses are the select tree timed in one cycle, as the walk left it: with the mended
walk these paths have three cycles. The short is a fault of the routed layout between a latent
write data net and a flop of ``u_fill``, which neither the detailed route nor the ECO route
reported as a marker. Its cause, an ECO resize under a wire that kept its route, was found afterwards on this run's
databases and is described in ``runs/31-layout.rst``.
The run was stopped before its gatesim, mutants, power, IR, DRC and the remaining checks had
finished, so they were not seen.

Not run: the top's flow past its clock tree, the top's sign-off and the own checks of the top.
