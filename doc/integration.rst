==============================
Bukhara-ATTN integration notes
==============================

Bukhara-ATTN is delivered as one hardened top level (``bukhara_attn``) that holds four copies of
one hardened bank partition (``attn_bank``) around a central spine. The chip integrator places
the top as a block, feeds its M9 mesh at the bump points, and connects its north and south edge
pins. These notes give what that takes: the bank placement, layers, power, clocks and resets,
port budgets and pin plan, and the figures that are estimates or still open.

Release 1.0 is signed off. Run 29, one ``make signoff`` from a clean checkout of the release,
gave SIGNOFF PASS from ``signoff run`` at each level, and every own check passed. Its routed
netlists and GDS equal those of run 28, from which the hand-off set was built, so the figures
below, which name run 28, hold for run 29 too. The current RTL mends two faults at the ports and
times the BIST select in func and mbist, so both levels were laid out again. Run 33, ``make
signoff`` on the current commit in a build folder that kept run 31's routed bank and run 32's top
routes, gave SIGNOFF PASS at both levels, and every own check passed, the flat timing included.
The bank views and hold offsets under ``handoff/`` are run 31's. The figures below that name run 28 are the
release's and were not measured again unless a later run is named.

Hand-off files
==============

``make handoff`` writes the hand-off set into ``build/handoff`` from the routed databases and
the sign-off outputs that ``make signoff`` leaves in ``build``. ``HANDOFF_FROM`` points it at
another run's build folder, ``HANDOFF_DIR`` moves the output, and each input has a variable of
its own (``handoff/handoff.mk``). The target stops when any input is missing.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``attn_bank.lef``
     - bank abstract, written from the routed bank by ``make views-attn_bank``
   * - ``attn_bank_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - bank timing views, one OpenROAD session per corner, from the extracted routed bank
   * - ``attn_bank_hold_offsets_SS.txt``, ``_FF.txt``
     - for each bank output, how much later the views time it than the bank's minimum analysis
       (ps), which a top that reads the views adds to its hold target at the endpoints the
       output drives (see Bank views and hold)
   * - ``budgets/attn_bank_<mode>.sdc``
     - the bank's port budgets at the four instances' pins, as the top sees them
   * - ``gds/bukhara_attn.gds``
     - the top's GDS with the bank's layout in all four instances, and ``gds/check.log``
   * - ``netlist/<level>.v``
     - gate-level netlists of both levels, as signed off
   * - ``spef/<level>_<corner>.spef``
     - parasitics of both levels at SS, TT and FF
   * - ``sdc/<level>_<mode>.sdc``
     - the constraints of each level in func, shift and mbist, as the sign-off read them at SS
   * - ``flat_timing/<mode>-<corner>.rpt``
     - flat timing of both levels in every mode at SS and FF, with ``summary.txt``

The bank's LEF and Liberty views and its hold offsets are also kept in the repository under
``handoff/``. Each begins with a comment line that names its target. ``make update-handoff-views``
copies them there from ``build/handoff``, and the bank's sign-off compares the committed files
with the copies that ``make signoff`` writes before it. The committed files are run 31's.

Note that the hand-off SDC files are in ns and fF, as the sign-off writes them, while the
constraints under ``constraints/`` are in ps. Their port delays carry a ``-reference_pin`` on a
register near the mean clock arrival at SS. The FF versions differ only in that register.

The GDS holds no layout for the 54 SRAM macros, because the kit has none for the fakeram
macros. Their cells (``fakeram_256x64``, ``fakeram_256x128`` and ``fakeram7_64x256``) stay
empty and must be filled by the memory views of the chip. The make step checks the GDS with
KLayout and fails if the bank cell is missing or empty, if the bank lacks shapes on any of M1
to M5 or has any on V5 to M9, if the top does not place it four times in R0, MX, MY and R180,
or if any cell other than the fakerams is empty. On run 28's GDS it reported:

.. code-block:: text

   attn_bank: (0,0;226.044,138.78) um, 1028674 instances
     M1 (19/0): 4401800 shapes
     M2 (20/0): 1209994 shapes
     M3 (30/0): 1108461 shapes
     M4 (40/0): 394120 shapes
     M5 (50/0): 115190 shapes
   bukhara_attn: 4 instances of attn_bank, orientations ['m0', 'm90', 'r0', 'r180']
   empty cells left as black boxes: fakeram7_64x256, fakeram_256x128, fakeram_256x64
   GDS CHECK PASS

The same check on the top's DEF streamed without the bank's GDS stopped with ``attn_bank is an
empty cell, its layout is not merged``.

Floorplan
=========

The die is 521.208 x 292.680 um. The spine runs north to south in the middle, 64.8 um wide,
and the banks sit in two columns on either side with a 10.8 um channel between the north and
south banks. One abstract of 226.044 x 138.780 um serves all four banks. The east banks are the
west banks mirrored about the spine, and the south banks are the north banks mirrored about the
middle line, so every bank has its pins on the spine-facing edge.

.. list-table::
   :header-rows: 1
   :widths: 20 16 22 42

   * - Instance
     - Orientation
     - DEF placement (um)
     - Outline (um)
   * - u_bank_nw
     - R0 (N)
     - (2.160, 151.776)
     - x 2.160 to 228.204, y 151.776 to 290.556
   * - u_bank_sw
     - MX (FS)
     - (2.160, 2.172)
     - x 2.160 to 228.204, y 2.172 to 140.952
   * - u_bank_ne
     - MY (FN)
     - (293.004, 151.776)
     - x 293.004 to 519.048, y 151.776 to 290.556
   * - u_bank_se
     - R180 (S)
     - (293.004, 2.172)
     - x 293.004 to 519.048, y 2.172 to 140.952

The bank's 571 signal pins are on its east edge in M4, from 43.500 to 135.084 um above its south
edge in its own R0 frame. From the south they are ``test_mode``, ``scan_en``, ``scan_in``,
``scan_out``, ``part_data`` (45.2 to 94.2 um), ``part_valid``, ``cmd_score_done``,
``cmd_tile_done``, ``clk`` (94.668 um), the command inputs, ``fill_valid``, ``fill_query``,
``fill_data`` (96.7 to 133.4 um), ``rst_n`` and the ``bist_*`` pins. Because the south banks are
mirrored, the pins of all four banks lie between 49 and 140.5 um from the die's middle line
(146.34 um), and the clock pins of the north and south banks lie 100.1 um above and below it.

Layers
======

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Layer
     - Bank
     - Top
   * - M1, M2
     - rails, signals on M2
     - rails, signals on M2 in the spine
   * - M3, M4
     - signals, macro pins on M4, signal pins on M4
     - signals in the spine and the channels
   * - M5
     - signals, VDD and VSS straps, the supply pins
     - signals and straps in the spine, edge pins
   * - M6, M7
     - none
     - signals, clock (M4 to M7) and power straps, also over the banks
   * - M8, M9
     - none
     - power mesh only, fed at the bumps

The banks route on M1 to M5 and keep M6 and up free. The top routes signals up to M7 and may
cross a bank on M6 and M7. In run 25 the top used 23.3 mm of M6 and 45.9 mm of M7 in all, and
61 of its nets passed over a bank outline, with 1.6 mm of M7 and 0.35 mm of M6 inside the
outlines. They are mostly merge and scan nets within 13 um of the spine-facing edge, 37 of them
over ``u_bank_se``, and no net has more than 69 um of wire over one bank. Below M6 the top's
signal wires enter a bank outline only where they meet its M4 pins.

Power
=====

Each bank brings VDD and VSS as 83 M5 straps each, 0.12 um wide on a 2.7 um pitch in VDD and VSS
pairs, over the bank's full height (about 1.06 to 137.7 um). These straps are the bank's supply
pins. The macros' M4 supply bars connect to them by M4 to M5 vias.

The top's grid from the bottom up:

- M1 and M2 rails in the spine, and M5 straps of 0.12 um every 5.4 um there
- over the spine, M6 straps of 0.576 um every 21.6 um and M7 straps of 0.64 um every 10.8 um
- over each bank, M6 and M7 pairs every 2.7 um, which reach the bank's M5 pins. The M6 pairs are
  symmetric about the bank's horizontal centre line, so the mirrored banks meet the same pattern.
- M8 and M9, a mesh of 1.8 um straps with a VDD and a VSS strap every 6.25 um

The mesh is fed at bumps. VDD and VSS bumps each lie on a 50 um grid, the VSS grid offset by
25 um in both directions, and each bump is a 16 um pad over its rail's M9 strap. The sign-off
IR analysis takes the points on that strap under each pad as ideal sources: 540 points for 60
VDD bumps and 450 for 50 VSS bumps (``signoff/bukhara_attn.bumps.toml``, written by
``make bumps``).

The static drop limit of 2% per rail is split between the levels, because their drops add. At
the 0.7 V of the analysis the bank's 0.5% is 3.5 mV and the top's 1.5% is 10.5 mV. The bank is
analysed alone with ideal supplies on its M5 pins, and the top loads each bank with its full
power over those pins.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure (run 28, TT workload)
     - Bank
     - Top
     - Sum
     - Limit
   * - power
     - 82.4 mW
     - 352.9 mW
     -
     -
   * - current at 0.7 V
     - 118 mA
     - 504 mA
     -
     -
   * - VDD drop
     - 0.345%
     - 1.401%
     - 1.746%
     - 2%
   * - VSS drop
     - 0.313%
     - 1.175%
     - 1.488%
     - 2%

The top's power includes the four banks (329.8 mW), so the spine itself draws about 23 mW. The
workload is the testbench's sustained run at 1.111 ns in func mode. The SRAM macros draw only
what their typical-only views and the specification's 3 mW per macro give, so the power,
current and drop figures are estimates.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Period
     - Use
   * - clk
     - 1.111 ns in func and mbist, 10 ns in shift
     - every register but the APB domain, all four banks
   * - apb_clk
     - 10 ns
     - APB slave and register file, asynchronous to clk, unused in test mode

Both clocks enter at the north edge. At the top a trunk of ``BUFx12f`` buffers runs down the
spine to the middle of the four bank clock pins, with a buffer beside each pin, and the spine's
tree is balanced against the banks' registers through the insertion delay that the bank's views
give. In run 28 the banks' registers sit 23.6 to 36.3 ps after the spine's mean arrival at SS.
At SS the banks' port registers are within 33.9 ps of their mean arrival by the sign-off's clock
check, and the top's within 29.3 ps. In test mode (``test_mode`` = 1) the APB domain is clocked from clk, so one shift clock
serves all 36 chains. ``test_mode`` may change only while both resets are low.

Each reset is active low, asynchronous at its pin and taken by a two-stage synchronizer in its
own domain. Every flop has a synchronous reset. The banks get a reset registered in the spine on
their ``rst_n`` pin, which is therefore synchronous to clk. rst_n must be low for at least 8
cycles of clk and apb_rst_n for at least 4 cycles of the APB domain clock, with the clock
running.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - What is seen at the ports
   * - rst_n
     - fill_ready, desc_ready and res_valid fall to 0 shortly after rst_n falls, and transfers
       still in flight are lost with the rest of the main state. The ports accept transfers again
       a few cycles after rst_n rises. A result cut by the reset is not finished, and a BIST run
       is aborted. APB keeps working. STATUS reads MAIN_ACTIVE = 0 with the main-domain bits 0,
       and the fail map reads 0.
   * - apb_rst_n
     - APB accesses are ignored (apb_prdata = 0, apb_pslverr = 0, no effect) from shortly after
       apb_rst_n falls until shortly after it rises. The register file and MBIST_REFUSED are
       cleared. Fill, descriptor and result traffic goes on, and a BIST run completes.

The edges at which each reset takes hold and ends are counted in the Bukhara-ATTN interface,
section Resets and modes at the ports.

Port budgets
============

Top
---

The top's budgets are the specification's. Every delay counts from the mean clock arrival at
the port registers, so the insertion delay of the top's tree does not reduce them. Every input
is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. The smallest delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Clock
     - func and mbist (ns)
     - shift (ns)
   * - fill_valid, fill_ready, fill_data
     - clk
     - 0.5
     - 5.0
   * - desc_valid, desc_ready, desc_data
     - clk
     - 0.444
     - 5.0
   * - res_valid, res_ready, res_last, res_data
     - clk
     - 0.722
     - 5.0
   * - apb_*
     - APB domain clock
     - 5.0
     - 5.0
   * - test_mode, scan_en, scan_out
     - clk
     - 0.555
     - 5.0
   * - scan_in
     - clk
     - 1.111 max delay from the pin, no hold check
     - 5.0
   * - rst_n, apb_rst_n
     - own domain
     - 1.111 max delay, no hold check
     - 1.111

Outside shift scan_in is only bounded, like an asynchronous input, because every scan enable is
then held low, which ``make scan-enable`` shows on the layout. The result port leaves 389 ps after its 722 ps, and
356 ps after the setup uncertainty, for the south-edge flop, one 2:1 select and the wire.

Bank
----

Every bank input is registered at its pin and every output comes from a register, so a boundary
path is a spine register, a wire and a bank register. The Bukhara-ATTN implementation flow,
section Bank port budgets, splits the 1,078 ps left after the setup uncertainty at the bank's pin
and gives every bank port 600 ps outside the bank in func and mbist, and 5,500 ps in shift. The
bank's constraints set them (``constraints/attn_bank.sdc``), and ``signoff/attn_bank.toml`` holds
them as the bank's port limits.

The top sees the rest. ``handoff/bank_budgets.tcl`` reads the bank's constraints as signed off in
each mode, turns a bank input's budget into an output delay at each instance's pin, and a bank
output's budget into an input delay, both against the top's own reference register. It then
reads the result on the routed top with the top's constraints, and stops on any message.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bank pins at the top
     - Bank budget (ps)
     - Top delay (ps)
     - Top path (ps)
   * - inputs, func and mbist
     - 600
     - 478 output delay
     - 600
   * - outputs, func and mbist
     - 600
     - 478 input delay
     - 600
   * - all, shift
     - 5,500
     - 4,467
     - 5,500

The top delay is the period less the 33 ps setup uncertainty less the bank's budget, and the
minimum delay is 0 on both sides.

The derivation assumes bank pins within 105 um of the die's middle line. In the routed bank the
``fill_data`` pins above 99.6 um in the bank's frame, ``rst_n`` and the ``bist_*`` pins lie
farther, up to 140.5 um from it. The flat timing of run 28 meets setup and hold in every mode
at SS and FF (worst +7.0 ps setup at SS and +7.2 ps hold at FF, inside the spine), so every
path into and out of a bank meets its budget.

Bank views and hold
-------------------

Each bank view holds one clock-to-output arc per output, which serves setup and hold alike.
``write_timing_model`` forms it from the timer's maximum analysis, with the maximum pin
capacitances and transitions along the bank's clock tree, so a top that reads the views times
hold from every bank output later than the bank's own minimum analysis does. Over the 281
outputs of run 31's bank, the difference is 20.6 to 32.4 ps at SS (median 23.5) and 10.7 to
18.5 ps at FF (median 11.5). Setup through the views is right.

``make hold-offsets-attn_bank`` writes each output's difference at SS and FF, from the same
session as the view (``build/attn_bank/attn_bank_final_hold_offsets_<corner>.txt``). The files go
with the views into ``build/handoff`` and under ``handoff/``, where the bank's sign-off compares
them with the built ones. A top that reads the views must add an output's figure to the hold
target of every endpoint that the output drives, or time those paths flat. This project's top flow does the first in its ``eco_bank_hold`` stage, and its flat timing
checks the result.

Edge pins
=========

All 742 top pins are on M5 at a 0.192 um pitch, centred on the spine. Each is 0.024 x 0.240 um
on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - x (um)
     - Pins in order from the west
   * - north
     - 214.236 to 306.780
     - apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0],
       apb_pwdata[31:0], apb_prdata[31:0], apb_pready, apb_pslverr, desc_valid, desc_ready,
       desc_data[63:0], fill_valid, fill_ready, fill_data[255:0], clk, rst_n, test_mode,
       scan_en, scan_in[35:0], scan_out[35:0] (483 pins, each bus from bit 0)
   * - south
     - 235.740 to 285.276
     - res_valid, res_ready, res_last, res_data[255:0] (259 pins, from bit 0)

The scan pins map to the chains as in the Bukhara-ATTN interface, section Scan chains: bits 8k to
8k + 7 serve bank k (nw, ne, sw, se) and bits 32 to 35 the spine.

Estimates
=========

The fakeram views are typical only and carry no layout. These figures rest on them and are
estimates:

- every macro arc, which the constraints derate by 10% instead of 5% (240 ps for the 218 ps
  access)
- the macro path slack, at least 255.8 ps in the bank and 515.7 ps at the top against 60 ps
- the macro clock lead, from 70.6 to 8.4 ps ahead of the registers' mean in the bank at SS
- the power, currents and IR drops above, with 3 mW for each macro
- DRC and LVS, which treat the 54 macros as black boxes

The bank's views time its ports from and to the port registers, and the top's setup and hold
read the bank through them. Paths inside the bank are left out of the top's own sign-off and are
seen only in the flat timing.

Open items
==========

Run 29 gave SIGNOFF PASS at both levels, 28 checks each, and every own check passed on its
files (flat timing in every mode at SS and FF, macro paths, IR drop of both levels, SLVT share,
scan shift, merge latency, four-state reset, floorplan and scan enables). These items remain:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - sign-off of the current RTL
     - run 33 gave SIGNOFF PASS at both levels and passed every own check in a kept build folder;
       ``make signoff`` from a clean checkout of the current commit was not run. ``make handoff``
       ran on run 33's files (budget read-back in all three modes and the GDS check passed).
   * - bank views and hold
     - the views time hold from each bank output by the maximum analysis (see Bank views and
       hold). The hold offsets correct for it; the top's ECO counted them, and run 33's flat
       timing reads hold at SS +3.8 ps on a path that the count put at 5 ps or more, so the
       count is a few picoseconds from the flat timing.
   * - mutants
     - three survivors in the bank, each with its reason in ``signoff/pending``. A leading-zero
       count bit in ``bank_lanes`` is reached by no input found (run 17), and an inverted gate
       clock in ``u_softmax`` and a stuck row-done bit in ``u_acc`` change nothing that is read
       (run 20).
   * - estimates
     - macro timing, power and IR drop rest on the typical-only fakeram views, as listed above.

What was run for these notes: ``make handoff`` on run 28's files, with its GDS check and the
budget read-back in all three modes. The top's wire over the banks was measured on run 25's
routed database and was not measured again.
