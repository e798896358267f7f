Run 01: first synthesis of the bank and the choice of LANES
===========================================================

The bank was synthesized with ORFS (hierarchical, LVT first, RVT and SLVT allowed, empty adder map, ``-noabc`` in the generic pass, slow corner) to count cells before fixing LANES. The plan expects about 26,000 cells per bank and allows LANES = 4 or 8.

The first netlist at LANES = 8 had 47,183 cells (5,926 um2). bank_lanes alone had 21,952. Its two passes had separate multipliers and shifters, so one pair of 8x4 multipliers and one shifter per lane is now shared between the score and the value products, and two pipeline stages were merged. LANES then became a package constant (attn_pkg) so that both values could be synthesized from the same RTL.

.. list-table::
   :header-rows: 1

   * - Module
     - LANES = 4
     - LANES = 8
     - LANES = 8, first netlist
   * - bank_lanes
     - 10,427
     - 16,943
     - 21,952
   * - bank_softmax
     - 5,953
     - 6,028
     - 6,678
   * - bank_fill
     - 4,069
     - 4,093
     - 4,093
   * - bank_fsum
     - 3,002
     - 3,002
     - 3,256
   * - bank_acc
     - 2,656
     - 3,015
     - 3,015
   * - bank_bist and mbist_engine
     - 2,277
     - 2,277
     - 2,074
   * - bank_drain
     - 1,607
     - 1,607
     - 1,720
   * - wrappers, clock gates, pin registers
     - 4,151
     - 4,192
     - about 4,400
   * - Total
     - 34,142
     - 41,157
     - 47,183

LANES = 4 comes nearest 26,000 (8,142 over, against 15,157 at LANES = 8), so the design is built with LANES = 4. A tile of two heads then takes 8,704 cycles instead of 4,352 and the fill port load falls from 29% to 15%. The locked goal on head_tile_cycles x lanes (17,408) holds at both values.

The counts vary by about 300 cells between runs of the same RTL, because ABC does not place its cuts identically. Both totals are well above the plan's estimate. About one cell in seven is the inverter behind a flop, since the ASAP7 flops used here have QN only. Function was not cut to approach the estimate.

Not checked here: timing of the LANES = 4 netlist, which the placement runs judge.
