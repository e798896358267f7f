Implementation flow
===================

Both levels are synthesized by OpenROAD-flow-scripts and then built by the project's own Tcl stages in
OpenROAD. The bank (``attn_bank``) is a hardened partition, and the top (``bukhara_attn``) places
one bank abstract four times around the spine. Every stage reads the database of the stage before
it from ``build/<level>/`` and saves its own, so a stage can be rerun alone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
   * - synthesis
     - ORFS with ``flow/<level>/config.mk``
     - ``1_2_yosys.v``
   * - outline and macros
     - ``flow/<level>/floorplan.tcl``
     - ``2_1_floorplan.odb``
   * - pins
     - ``flow/<level>/pins.tcl``
     - ``2_2_pins.odb``
   * - taps
     - ``flow/scripts/taps.tcl``
     - ``2_3_taps.odb``
   * - power grid
     - ``flow/<level>/pdn.tcl``
     - ``2_4_pdn.odb``
   * - scan swap
     - ``flow/scripts/scan_swap.tcl``
     - ``2_floorplan.odb``
   * - placement, scan stitching, repair
     - ``flow/scripts/place.tcl``, ``flow/scripts/scan_stitch.tcl``
     - ``3_1_global.odb``, ``3_2_scan.odb``, ``3_place.odb``
   * - bank abstract for the top's floorplan
     - ``flow/attn_bank/abstract.tcl``
     - ``attn_bank.lef``, ``attn_bank.lib``
   * - clock tree and repair
     - ``flow/<level>/cts.tcl``
     - ``4_1_tree.odb``, ``4_cts.odb`` (the top's ``4_2_func.odb``)
   * - top only: hold repair in shift
     - ``flow/bukhara_attn/shift_hold.tcl``
     - ``4_cts.odb``
   * - test-net buffer trees, global route and repair
     - ``flow/scripts/grt.tcl``
     - ``5_1_grt.odb``
   * - detailed route
     - ``flow/scripts/droute.tcl``
     - ``5_2_route.odb``
   * - routed repair (ECO)
     - ``flow/scripts/eco.tcl``, ``flow/scripts/cell_shapes.tcl``, the top's
       ``flow/bukhara_attn/eco_bank_hold.tcl`` and ``eco_shift.tcl`` (both run
       ``eco_hold.tcl``), ``flow/scripts/eco_route.tcl``
     - ``5_2_route.spef``, ``5_3_eco.odb``
   * - fill, netlist, parasitics and final timing
     - ``flow/scripts/final.tcl`` (the top's own ``flow/bukhara_attn/final.tcl``)
     - ``6_final.odb``, ``6_final.v``, ``6_final.spef``
   * - GDS and layout picture
     - ``flow/scripts/gds.tcl`` (the top's own ``flow/bukhara_attn/gds.tcl``), ``flow/scripts/picture.py``
     - ``6_final.def``, ``6_final.gds``, ``<level>_route.png``
   * - bank views from the routed database
     - ``flow/attn_bank/views.tcl``, ``flow/attn_bank/view_session.tcl``
     - ``attn_bank_final.lef``, ``attn_bank_final_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - bank hold offsets, for the top's hold ECO
     - ``flow/attn_bank/hold_offsets.tcl``, ``flow/attn_bank/view_session.tcl``
     - ``attn_bank_final_hold_offsets_SS.txt``, ``_FF.txt``

The make targets are ``synth-<level>``, ``floorplan-<level>``, ``place-<level>``,
``cts-<level>``, ``grt-<level>``, ``route-<level>`` (detailed route, ECO and final) and
``gds-<level>``, with ``synth``, ``floorplan`` and ``place`` for both levels, and
``views-attn_bank`` for the bank's views and ``hold-offsets-attn_bank`` for their hold offsets. Each stage ends in its database or view file, and a
file is built again only when the file before it is newer or the stage's own sources have
changed, so that a top target never repeats a bank stage. Sources are compared by content. A
checksum stamp for each stage (``build/stamps/<level>-<stage>.sha``) is rewritten only when the
checksums of its scripts or RTL change, so a new checkout beside a kept build folder repeats
only the stages whose sources differ. A level's settings (``config.mk``) and constraints are
sources of its floorplan stage, so a changed setting rebuilds the level from its floorplan: the
synthesis step of the flow scripts keeps its netlist when only a setting changes, and a changed
hold margin once failed to reach the clock tree that way (run 22). A missing source leaves a
stamp that can't be made, and make stops there. ``make signoff`` builds both levels to GDS, runs
``signoff run`` on each and then the project's own checks. It runs the testbench beside the
bank's flow and the bank's sign-off beside the top's flow.

The top reads the bank in two forms. Its floorplan and placement read the abstract of the placed
bank (``BANK_VIEWS=place``), and every stage from the clock tree on reads the routed bank's
views, abstract and layout (``BANK_VIEWS=final``). The top's tree was first balanced on timing
views of the bank's tree stage, whose clock came out 13 to 21 ps early against the routed bank,
so the banks' registers were late against the spine's. Both abstracts obstruct the bank's whole
outline on M1 to M5, so they are the same file but for their names.

``make ... TOP_TREE_VIEWS=grt`` lets the top's tree, global route and detailed route start
while the bank is still in detailed routing. They then read early views written from the bank's
global-route database with its global-route parasitics (``views-grt-attn_bank``, files
``attn_bank_grt_*.lib``), and only the ECO, final and GDS stages read the routed bank's views.
The default is the routed bank's views throughout, since a tree balanced on an estimate of the
bank's clock leaves the banks' registers off the spine's by the estimate's error.
``NUM_CORES`` (default 4) sets the threads of each run. ``check-floorplan-<level>`` runs
``scripts/check_floorplan.tcl`` on the placed database.

The stages from the clock tree on load the slow and the fast corner together (SS and FF
Liberty of the cells, and the fakerams' single typical view in both), so that setup is repaired
at SS and hold at FF in one session. The constraints derate the fakerams by 10% for that reason.

Synthesis keeps the hierarchy (``SYNTH_HIERARCHICAL = 1`` with a keep size of 0), so cells keep
their module's name and the cell count can be read per module from
``build/<level>/reports/synth_stat.txt``. The adder map is left empty and ABC maps for delay at
the slow corner, with LVT first, then RVT and SLVT. The platform's list of barred cells is
replaced on make's command line. It still bars scan flops and ``DFFHQx4``, which has no scan
twin, but it allows the ICG cells that ``clk_gate`` instantiates.

The top synthesizes the bank as a black box. The top's floorplan reads the abstract that the bank
flow writes from its placed database.

Bank floorplan
--------------

The bank is drawn in its own R0 frame, with the spine to the east. The macro sizes come from
the kit's LEF files, and ``floorplan.tcl`` reads them and the side that carries the pins, so the
same script serves if a macro view changes.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 10
     - 7,022
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1
     - 1,404
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112

Every macro has its signal pins on one vertical edge in M4, so a macro is only ever placed in
R0 or mirrored, never rotated. A channel that pins face is 14.04 um wide (260 sites), which keeps
rows long enough for taps after the 2 um row halo on each side.

From west to east the bank holds:

- ``u_query`` on the outer edge, pins facing east.
- The query channel of 14.04 um.
- ``u_acc0`` above and ``u_acc1`` below the bank's middle line, pins facing east into a channel
  of their own. The query channel opens through the 30 um gap between them into the center band.
- The accumulator channel of 14.04 um.
- Tile buffer 0 (``u_latent0..4``) in a row along the north edge and buffer 1 (``u_latent5..9``)
  along the south edge. In each row the first and second macros and the third and fourth face
  each other across a channel, backs abutted, and the fifth faces a channel that opens on the pin
  band. Every channel opens south or north into the center band, where the lanes sit.
- The pin band, 20 um wide and free of macros, which holds the 571 pins and their port registers.

The width follows from this row: 1.08 (core margin) + 16.72 + 14.04 + 33.25 + 14.04 +
5 x 16.72 + 3 x 14.04 + 20 + 1.08, rounded up to sites, gives 226.0 um. The height follows from the area:

   height = (macro area + cell area x growth) / 0.54 / width

where the cell area is the synthesized area after synthesis buffers are removed, and the growth
of 1.35 covers scan flops (the SDFH cell is 25% larger than DFFHQN), repair, the clock tree and
hold buffers. The utilization is the specification's 54% of the die area. The height never falls
below the macro stack (2 x 46.8 + 30 + 2.16 = 125.8 um). At placement the utilization is
therefore a few points under 54%, and ``check_floorplan.tcl`` allows 5 points for the tree and
hold repair.

The macros block M1 to M4, so nothing crosses the macro rows or the accumulator column on a
horizontal layer (M2 or M4). In the first floorplan the accumulators faced west into the query
channel, so their 1,042 pins and the query macro's 267 left the west end through the gap between
them. With a 14.04 um gap, 628 placed nets crossed it against about 495 horizontal tracks after
the router's 25% reserve. A 30 um gap (about 1,050 tracks) still overflowed by 38,267 after three
of the router's extra iterations, most of it at the gap, in the pocket south of ``u_acc1`` and
beside the south macro row, where the pins then were. The accumulators now face east into a
channel of their own, which opens north and south into the center band, and only the query
macro's traffic passes the gap. The bank is 14 um wider and, at the same utilization, 9 um
lower. Global routing then ends with no overflow.

Each accumulator's 256 read data pins stand on every M4 track over 12.3 um at the end next to the
accumulator gap. In run 21, 124 BIST comparators, 17 test muxes of ``u_acc0`` and 15 of ``u_query``
were placed within 7 um of ``u_acc0``'s pins, where the query macro's write wires also leave the
gap, and 49 of the router's 58 markers lay there. ``read_pin_keepout.tcl`` finds every
``fakeram7_64x256`` by its master, takes the extent of its ``rd_out`` pins and cuts the rows
``READ_PIN_KEEPOUT`` (6 um) deep in front of them and 1 um beyond their ends. No cell, tap or end
cap then takes the space where the pins' vias step off their tracks. A placement blockage
alone left the end caps that the tap stage puts at each row's end inside it. The top cuts its
rows the same way in front of both staging macros.

With the cut alone, run 22's bank route converged far more slowly than run 21's (329 markers
after fifteen iterations), with its markers moved to the mouth of the gap just below
``u_acc0``'s cut, where the read wires that turn round the macro's corner cross the query
macro's write wires. Without any cut, the split lane stage's global route kept 68 edges of
overflow at the same corners (run 23). ``READ_PIN_MOUTH`` extends the cut that many um past
the macro's corner at the pins' end, 8 um in the bank and 4.32 um at the top, where run 22's
top preview left its last 46 markers just below ``u_stage0``'s cut.

The corners beside the query macro and above and below the accumulators open only on the query
channel. Global placement filled them with drain and accumulator logic, whose wires then had to
leave through the query channel and the gap. Soft placement blockages keep global placement out
of these four corners (they stay soft because the corners hold taps), and the bank's global
placement is routability driven (``PLACE_ROUTABILITY``).

The first synthesis of the bank RTL gives 47,183 cells and 5,926 um2 (5,641 um2 once the
synthesis buffers are removed), well above the planned 26,000 cells and 4,000 um2. The outline
is then 212.0 x 167.4 um instead of about 210 x 140.

Once the top is floorplanned around the bank, the bank's height is fixed (``BANK_HEIGHT``,
138.78 um). The south banks are mirrored north to south, so a bank one row shorter would move
every pin of theirs against the top's routes. The floorplan stops if the macros need more.

Bank pins
---------

All 571 signal pins are on the east edge in M4, from 43.5 um above the south corner up to
135.2 um. The 256 ``part_data`` pins are four tracks apart (0.192 um), the 256 ``fill_data``
pins three (0.144 um) and the rest two (0.096 um). With the fill pins two tracks apart, 371 of
the 455 markers that detailed routing left in the bank lay among their port registers (run 18). That span faces the center band, since the south macro row (up to
43.1 um) blocks M2 and M4 and its pins would have to run north along the pin band first. Because the south banks are mirrored, the south end of every bank
lies at the die's middle, where the fill broadcast, the drain and the merge meet. The order from
the south is: ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``part_data``,
``part_valid``, the command outputs, ``clk``, the command inputs, ``fill_*``, ``rst_n`` and
``bist_*``. The scan pins come first, so that every bank's chains start and end near the middle
of the die; at the north end of the column the south banks' scan pins lay 290 um from the test
pins, and the top missed setup from ``scan_in`` by 111 ps (run 14). After global placement,
``place.tcl`` moves each ``part_data`` pin's port buffer, inverter and register beside the pin,
since a register on a two-pin path placed by wire length can lie anywhere between the
accumulators and the pin.

Bank port budgets
-----------------

Every bank input is registered at its pin and every output comes straight from a register, so
each boundary path is one register in the spine, a wire and one register in the bank. The period is split at the bank's pin from these figures (slow corner, 5% derate included):

- Period 1,111 ps less 33 ps of setup uncertainty leaves 1,078 ps.
- Clock to output of a DFFHQN at about 10 fF is 65 ps, and setup is 15 ps.
- In the spine each ``part_data`` term passes the merge's exponent subtract and zero test
  before its first register, about 70 ps.
- Inside the bank a port register sits within the 20 um pin band: port buffer and wire 35 ps.
- At the top the bank pins lie within 105 um of the die's middle line (channel half width 5.4,
  core margin 1.1 and the pins' top end at 98.3 um), and the spine is 58 um wide, so the longest
  wire from a spine register to a bank pin is about 160 um. On M6 and M7 (about 12 ohm/um and
  0.16 fF/um) with one buffer and two repeaters that is about 105 ps.
- The trees of the two levels are balanced at the top. They allow 100 ps of skew between the
  spine's registers and the bank's.

.. list-table::
   :header-rows: 1

   * - Direction
     - Outside the bank (ps)
     - Inside the bank (ps)
     - Spare (ps)
     - Budget at the pin (ps)
   * - input (``fill_*``, ``cmd_*``, ``bist_sel``, ``bist_start``, ``rst_n``)
     - 65 + 105 + 100 = 270
     - 35 + 15 = 50
     - 758
     - 600
   * - output (``part_*``, ``cmd_*_done``, ``bist_done``, ``bist_fail``)
     - 105 + 70 + 15 + 100 = 290
     - 65 + 35 = 100
     - 688
     - 600

The budget is the outside share plus about half of the spare, rounded to 600 ps both ways. The
bank then keeps about 430 ps of margin on inputs and 380 ps on outputs, and the top about 330 and
310 ps. The longest wires run from the pins' far end (104 um from the middle) to spine registers
beside the staging macros. The same 600 ps holds in mbist, which runs at the functional clock.

In shift the clock is 10 ns and the top's scan ports have 5 ns outside. The bank's scan pins lie
up to about 250 um of wire from the north edge, about 190 ps with repeaters, plus the 100 ps of skew,
so every bank port gets 5,500 ps in shift and the bank keeps 4,467 ps. The minimum delay is 0 in
every case, counted like the maximum from the mean clock arrival at the bank's registers.

These budgets stand as ``[[timing.port]]`` entries in ``signoff/attn_bank.toml``.

Top floorplan
-------------

The die is two bank columns around the 64.8 um spine: 2 x (2.16 + 226.0) + 64.8 = 521.2 um wide, and
2 x (2.16 + 138.8) + 10.8 = 292.7 um high. The north and south banks are 10.8 um apart (40 rows),
under the 12 um limit on plain channels. ``u_bank_nw`` is placed R0, ``u_bank_sw`` MX,
``u_bank_ne`` MY and ``u_bank_se`` R180, so every bank's pins face the spine and one abstract
serves all four. The die is larger than the first estimate of 470 x 300 um because the bank is.

The banks' pins lie between 49 and 104 um from the die's middle, above and below it. The merge
logic belongs there. The staging macros ``u_stage0`` and ``u_stage1`` sit inside that band, from
1.1 um to 47.9 um above and below the middle line. Each is mirrored (MY), with its pins facing a
20.5 um channel to the east banks and its back 11.1 um from the west banks, which have no pins
there. A staging macro beside a west bank's pins would block them on M2 to M4. Each macro's 256
read data pins stand on every M4 track over 12.3 um at its south end. With a 14 um channel all
2,830 markers that detailed routing left at the top lay in the channel beside those two groups
(run 18), so the channel was widened by 6.5 um and the spine with it. In run 21 the 98 markers
that were left lay in front of ``u_stage0``'s read pins alone, at the middle line, where the
merge, result and BIST logic and the root of the register tree meet. The rows in front of both
macros' read pins are cut back 6 um (see Bank floorplan).

With the staging macros at the middle and a 50 um spine, the spine's rows held the cells at
77.5% and detailed placement failed (DPL-0036) in the merge. At 58 um they were at 63% at global
placement.

The fill, descriptor, APB and test pins and the clock and reset pins are on the north edge, and
the result port on the south edge, all in M5 on a 0.192 um pitch centred on the spine.

The rows in the channels between the north and south banks cover only the spine. With rows the
whole width of the die the placer spread the merge lanes along the channels, up to 200 um from
the ``part_`` pins that feed them.

Top placement
-------------

The top has its own placement script (``flow/bukhara_attn/place.tcl``). Every port gets a buffer
first, because the resizer does not repair a net that a port drives. ``buffer_ports`` skips
``test_mode`` and ``scan_en``, which carry case analysis, so those two get one through
``insert_buffer``. Repair then puts repeaters on nets longer than 80 um. Only the staging macros
take the 50 ps early clock here, since the banks' macros are clocked inside the banks. After
placement ``flow/bukhara_attn/modes.tcl`` reports every mode.

The bank abstract is written from the bank's placed database, once for each corner in a session
of its own. At placement the bank's clock gates drive their flops without buffers, and
``write_timing_model`` recorded that as a clock tree path of 1.35 to 3.4 ns, which the top's
timer took off every arc. The arcs themselves are computed with an ideal clock, so the abstract
script drops the clock tree path groups from each view.

Clocking
--------

The clock enters each bank at ``clk`` in the middle of its pin span. At placement the clock is
ideal, and the timing report gives every macro clock pin a latency of -50 ps, which is the tree
plan below. This appears only in ``place.tcl``, never in the constraints.

Each macro input must hold for 50 ps, and a bank has 1,406 of them. The macros are therefore
clocked ahead of the registers around them, from one level up the register tree. ``cts.tcl``
builds the bank's tree in these steps:

- The macros' clock pins are taken off the net, and the tree builder builds the register tree
  alone from ``BUFx12f`` (LVT) with sink clustering. Clock wires are estimated as M5 (19 ohm/um)
  instead of the platform's 51 ohm/um, since the tree is routed high.
- Each macro gets a ``BUFx12f`` of its own beside its clock pin, fed from the free tree two
  levels above the registers nearest the macro. The macro then sees one buffer where those
  registers see two. A macro pin (25 fF) put straight on a tree net slowed that net, and every
  register below it, by up to 200 ps.
- The tree builder puts the 73 clock gates on a branch of their own and balances the gated
  registers against the free ones with delay buffers, about 18 ps each at SS. It misses by up to
  60 ps for some gates. Each gate is then moved up its delay chain, or given more delay buffers,
  until the mean latency of its registers is within half a step of the free registers' mean.
  This comes after the macro buffers, whose load made the free registers 16 ps later. Balanced
  before them, the gated registers that capture the lanes' products stayed 21 ps early, and the
  lanes' worst path at global route was 20 ps worse (run 20).
- The constraints are read again, so that the port budgets count from the built tree's mean
  arrival, and setup and hold are repaired with SS and FF loaded (``SETUP_MARGIN`` 10 ps,
  ``HOLD_MARGIN`` 12 ps in the bank, 10 ps at the top). Hold repair may use the platform's delay cells (``HB*xp67``), which the
  flow's list of barred cells otherwise excludes.

The top's ``cts.tcl`` builds the spine's register tree with the banks' and staging macros' clock
pins off the net, then:

- A trunk of ``BUFx12f`` buffers, one every ``CLOCK_TRUNK_SPACING``, runs from the clock port
  down the spine to the middle of the four bank clock pins, with a buffer beside each pin. The
  banks are mirrored, so the four pins lie symmetric about that point.
- The bank's registers see the clock at the pin's arrival plus the insertion delay that the
  bank's view gives (the mean of its min and max clock tree paths). The stage adds delay buffers
  ahead of a bank that is a whole buffer step early against the others, then ahead of the trunk,
  or ahead of the spine's tree when the banks are late, until the banks' registers are within
  half a buffer step of the spine's mean. A trim by half a step never ended in run 31: each
  buffer moved an early bank by 12 to 18 ps and left the four banks about 10 ps apart, so the
  spine got none of the 300 ps that the banks were late.
- Each staging macro gets a buffer of its own fed from the tree two levels above its nearest
  registers, moved up or given delay buffers until it leads them by about 50 ps.
- Setup and hold are repaired at SS and FF, as in the bank.

The tree builder times its branches with the constraints, which hold ``test_mode`` at 0 and so
cut clk's path through the APB clock mux. It then found no path to the APB registers (CTS-0179)
and put 20 delay buffers ahead of the mux, which clocked them 280 ps late in shift. The stage
lifts the case analysis on ``test_mode`` for the tree builder. In shift the APB registers share
the spine's chains with the main registers, and the functional constraints see those links as
crossings without a hold check, so ``shift_hold.tcl`` repairs hold once more with the shift
constraints (``SIGNOFF_MODE=shift``) before global routing. It works on placement estimates, and
with 10 ps the link from ``u_desc/entry[4]`` to ``u_apb/fail_map[33]`` came out 0.7 ps short at
SS after routing (run 21), so it keeps 25 ps (``SHIFT_HOLD_MARGIN``).

Routing
-------

``scan_en`` and ``test_mode`` are held by case analysis in every mode, so the timer finds them
constant and the resizer would leave them alone: in the bank ``scan_en`` reached all 4,826 scan
flops from one buffer at 45 ns slew. ``grt.tcl`` therefore notes each case analysis as the
constraints are read, lifts them, repairs design rules at placement estimates, which builds the
buffer trees of those nets, and sets the constants again before routing. The repair on the
global routes lifts them the same way.

``grt.tcl`` routes the bank globally on M2 to M5 with 15% of every layer kept free
(``ROUTING_ADJUSTMENT``; a fifth converged before repair and kept 65 edges of overflow after it,
run 16), and the clock nets on M4 and M5 only (``CLOCK_MIN_LAYER``): the tree was built
against M5 estimates, and on M2 and M3 the router's detours moved the clock arrivals by up to
100 ps. The top routes on M2 to M7, its clock on M4 to M7. At the top the merge's north-south wires
pass the staging macros in the 14 um channel beside their pins and on M5 to M7 above them, and
with a quarter of every layer kept free the global router left about 1,000 edges of overflow
there and stopped converging. With the denser grid of run 15 the top keeps nothing free on M5
to M7 (``UPPER_LAYER_ADJUSTMENT``), which are 5 to 7% used over the die. A 64 um spine with a
20 um channel, tried on an earlier netlist, still left 796 edges. Global routing must finish
without overflow, and the stage stops otherwise, after saving ``5_1_grt_failed.odb`` and the
congestion report.

Design rules are repaired on the global routes first, with an incremental route of the nets
that moved. The repair keeps 45% of the slew limit and 25% of the capacitance limit in hand
(``SLEW_MARGIN``, ``CAP_MARGIN``): with 25% and 15%, routed nets that it had passed reached 487 ps
in the bank and 367 ps at the top against 320 ps (run 21). Setup and hold at both corners are then repaired in ``GRT_REPAIR_ROUNDS`` rounds
(three at the top, one in the bank), each followed by legalization and a new global route of
the whole design, since the incremental router did not finish on the bank's moved nets. Hold is
repaired on global-route estimates (``HOLD_PARASITICS``). A new route also routes the clock nets
again, which once moved a staging macro's clock by enough to break hold at FF, so a last hold
repair on the final routes follows, with an incremental route that keeps the clock nets. The
stage fails unless the worst setup slack at SS and the worst hold slack at FF are both within
``ROUTE_SLACK_LIMIT`` of zero, because detailed routing (``droute.tcl``) takes most of the
flow's time. The top keeps 60 ps, about 5% of the period. The bank allows 170 ps, so that its
first full pass is routed with the setup miss that its global route still leaves (-159.4 ps
with the lane select copies, run 17).

Detailed routing ends with the iteration numbered ``DROUTE_END_ITERATION``, 64 unless a level
sets it. Both levels set 29. At the twelfth iteration run 21 still lost markers in every late
iteration of one to two minutes (the bank's last removed 68 of 126), so the cap only bounds the
run time. The router's remaining markers go into the GDS and stand as sign-off misses.

After detailed routing, ``eco.tcl`` renames the nets named like an instance, since the SPEF
reader takes such a net's nodes for the instance's pins and drops its parasitics, and extracts
the routed database in an OpenROAD session of its own (``extract.tcl``): ``extract_parasitics``
drops the detailed router's patches from the database in memory, and a database saved after it
gave a GDS without three M2 patches of the bank. The stage reports setup and hold at both
corners on the extracted parasitics. With ``ECO_REPAIR = 0`` it stops there and keeps the routed
database.

With ``ECO_REPAIR = 1`` the stage repairs the routed database and reroutes only what it changed:

* Every net within 10% of a slew or capacitance limit on the extracted parasitics is mended
  first. A driver whose own output slew is over a quarter of the limit is sized up within its
  threshold voltage, and a net with at most four loads whose wire gives over half of the limit
  gets a ``BUFx4f`` halfway between its driver and its loads, on a net named ``eco_split_net<n>``.
  A net with more loads is only sized up, because one buffer at the loads' centroid would carry
  the whole fanout: on run 28's top it left 109 of the 121 loads of ``u_stage0/_0471_`` at up to
  393 ps. The buffer's net needs a name of its own because ``insert_buffer`` numbers the buffer
  and the net alike, and a net named like a cell stopped Yosys on the netlist (run 28).
* ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` then run with 10%, 20 ps
  and 12 ps of margin. They estimate the nets that they change from placement, and every other
  net keeps its extracted parasitics. The resizer is told that the design is not routed, since
  with the incremental router started it stopped on a routed net (RSZ-0074) and without it
  crashed in ``makeBufferedNetGroute``.
* With ``ECO_SETUP_REPAIR = 0`` (the top) the setup repair is left out: the top's own extraction
  reads about 9 ps less than the sign-off's at the result port, and in run 27's trials the
  repair's rerouted ``u_result`` nets came back 14 to 19 ps worse than routed.
* With ``ECO_HOLD_REPAIR = endpoint`` (the top) the resizer's hold repair is left out: on run 25's
  top it reported no buffer but left 257 ``HB4xp67`` cells in the netlist (run 27).
* What hold the repair leaves under 5 ps is mended at the endpoint: a delay cell (``HB1xp67`` to
  ``HB4xp67``) in front of the data pin, grown one size at a time while the pin keeps 20 ps of
  setup at SS, and taken out again if even the smallest breaks that. ``repair_timing -hold``
  backs a buffer out when the driver's slew rises or the design's worst setup slack falls below
  zero anywhere, and a buffer's nets, estimated from placement beside extracted ones, trip the
  first test easily: on run 25's top it inserted nothing, and ``res_ready`` to
  ``u_result/read_pointer[5]`` stayed at -7.2 ps at FF with 65.8 ps of setup at SS.
* New and resized cells are legalized with every other cell locked. A change of threshold
  voltage alone keeps the cell in place and its nets' wires.
* Only the nets whose pins changed or moved lose their wires. ``global_route`` routes those
  alone, with no reserve for detailed routing, since the routed wires already take their tracks.
* A net that only passes over a new, resized or moved cell loses its wires as well where they
  come within 0.04 um of one of the cell's shapes on their own layer (pins and obstructions on
  M1 and M2, and the vias down to them). Run 30's ECO sized ``u_fill/latent_wdata[152]$_DFF_P_``
  from ``SDFHx1`` to ``SDFHx4``, whose M2 lay under the wire of ``latent_wdata[271]``. No route
  session worked on that net, so the short reached the GDS, and only the sign-off's routing and
  LVS checks found it. On run 30's ECO database the test takes 38 nets over 128 changed cells.
* At the top, ``eco_bank_hold.tcl`` then reads the functional constraints on the same parasitics
  and mends hold at the endpoints that a bank output drives, counted with the bank's hold
  offsets (see Bank views): a path through a bank output counts with its slack less that
  output's offset at the path's corner, and each endpoint under 5 ps on that count gets a delay
  cell, grown while it keeps 20 ps of setup at SS. The cell's nets and those over it lose their
  wires. In run 33, on run 32's routed top, 24 of the 4,592 endpoints within the largest offset
  of the target needed one, all ``u_merge`` term registers behind ``part_data``, and each took an
  ``HB1xp67``. The flat timing then read hold at SS +3.8 ps (-1.7 ps in run 32), on an endpoint
  that the count had put at 5 ps or more: the count is a few picoseconds from the flat timing,
  which stays the check.
* ``eco_shift.tcl`` then reads the constraints of shift on the same parasitics and
  mends the hold checks that shift alone has: the SI pins and the data pins of the registers
  behind ``u_apb_clk_mux``, which in shift take ``clk`` later on the tree than the placement
  estimate of ``shift_hold.tcl`` gave. Each gets a delay cell grown until hold reaches 5 ps at
  both corners, and the cell's nets and those over it lose their wires. Every other hold check of
  shift has the clocks of func, whose repair has already met it. Run 31's top came out of the
  flow with ``apb_paddr[4]`` to ``u_apb/apb_prdata[4]`` at -4.3 ps of hold at SS in shift, seen
  only by the sign-off.
* The detailed route runs in sessions of its own (``eco_route.tcl``), which the ``eco_route``
  stage starts once ``eco`` has ended. In each, every net that kept its wires is held as a
  special net, with a copy of its wires as special boxes, so the router routes around it but
  neither moves it nor routes the whole design again. A session ends with the iteration numbered
  ``ECO_DROUTE_END_ITERATION`` (15 at both levels). A net that a session routed stays free in
  every later one. Where markers remain, the nets named in them and the held nets whose guides
  come within 1 um of one are free in the next session, except the nets of paths within
  ``ECO_KEEP_SLACK`` of a setup miss at SS (50 ps at the top, none in the bank), which the router,
  blind to timing, could lengthen; a net whose pin had no access point
  (DRT-1231) is routed again without its wires; there are at most four sessions.

The first step is there because ``repair_design`` judges a net by its placement estimate, which a
routed detour leaves far short. On run 25's routed bank, ``latent_wdata[168]`` had 161 um of wire
between pins 70 um apart, and ``net5685`` and ``u_fill/net5400`` had 200 and 214 um for 106 and
122 um, mostly on M2 and M3 (5.3 to 6.2 kohm and 30 to 40 fF). Their loads saw 323 to 331 ps of
slew where the estimates read 99 to 122 ps. The two worst nets, at 407 and 371 ps, hung on INVx1
drivers whose own output was already at 381 and 349 ps.

The stage was measured on that bank in run 26. The last column is that run's stage, judged by
sign-off (electrical, slack, lvs, routing, drc and clocks), and the two before it were extracted
again in a separate session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - Estimated repair only
     - Extracted step, held wires unseen
     - Extracted step, held wires as boxes
   * - slew violators at SS, TT, FF
     - 12, 2, 1
     - 5, not measured, 1
     - 0, 0, 0
     - 0, 0, 0
   * - worst slew at SS (limit 320 ps)
     - 407.0 ps
     - 330.9 ps
     - 282.9 ps
     - 282.9 ps
   * - setup at SS
     - +4.1 ps
     - +19.8 ps
     - +19.9 ps
     - +8.3 ps
   * - hold at FF
     - +5.6 ps
     - +12.1 ps
     - +0.3 ps
     - +10.0 ps
   * - nets changed
     - 0
     - 91
     - 105
     - 107
   * - shorts in LVS
     - 0
     - not checked
     - 66
     - 0

The router reads only the special wiring of a special net. Held without the special boxes, the
nets were invisible to it: the run of the third column routed the changed nets with 8, 1, 1 and
0 markers, but sign-off found 768 shorts in the routing, 66 shorts in LVS and 11 DRC violations in
the 65 windows that it ran, all between new wires and held ones. With the boxes, the four
sessions of the second run ended with 29, 6, 5 and 0 markers (the first started at 315). Each
later session freed the held nets named in the last markers, 15, 21 and 23 of them, at the mouth
below ``u_acc0`` and beside the split nets near ``u_latent2`` and ``u_latent3``. The sessions took
29 minutes in all, and the router 9.8 GB at three threads. The repair's session must end before
them, since the pair reached 14 GB.

Run 26's sign-off still found 8 spacing violations that no session had reported: M3 of
``net7356`` against VDD's via stack at x 220.3 um, and M2 of ``u_query/_029_`` against
``u_latent3``'s obstruction. Both nets were new from the repair, so the first session routed
them, and the second held them as fixed shapes, since a session then freed only the held nets
named in markers. The router neither reports nor repairs a marker between two fixed shapes. Run
27 keeps every net that a session routed free in the later ones, reads the marker report's
escaped bus-bit names (two such nets had stayed held with their shorts), ends each session at
the fifteenth iteration, whose stubborn-tile passes took one session from 10 markers to 1, and
frees the held nets whose guides come within 1 um of a marker, which cleared the last one at
``u_latent4``'s corner. The bank's stages at 12 threads on run 25's routed bank, with the
committed scripts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (run 25)
     - After the ECO stage (run 27)
   * - slew violators at SS, TT, FF
     - 12, 2, 1
     - 0, 0, 0 (worst 282.9 ps at SS)
   * - setup at SS, hold at FF
     - +4.1 ps, +5.6 ps
     - +9.1 ps, +10.1 ps
   * - nets changed, cells added
     - 
     - 107, 47
   * - route sessions, markers
     - 
     - 315 to 7 (112 nets routed), then 7 to 0 (587 nets free); 733 s, 17.9 GB
   * - routing, drc, lvs in sign-off
     - pass
     - pass

The extracted step sized up 6 drivers (INVx1 to INVx5, for example) and split 6 nets, and
``repair_design`` then added 4 buffers and the hold repair 34 (35 in the last column). A resized driver's net loses its
wires, so the repair estimates it from placement. Timed on its old detour instead, the path from
``u_fill/latent_wdata[253]`` through the resized ``u_latent3/_329_`` to ``u_latent3/u_macro``
showed the hold repair about 12 ps more slack than the new route left, and ended at +0.3 ps at FF.

The kit's technology LEF has no antenna rules and the library has no diode, so there is nothing
to repair. ``check_antennas`` still runs after detailed routing. In ``final.tcl`` the rows are filled with
``FILLER`` and ``FILLERxp5`` cells of all three threshold voltages (the filler placer keeps each
implant, and stopped with DPL-0050 on LVT fillers alone), and only those, since decap cells placed after routing can break
spacing to the wires. ``final.tcl`` extracts the SPEF with OpenRCX and the platform's rules and
reports timing at both corners.

``gds.tcl`` writes the DEF and streams it with KLayout and the platform's layer table. The
``.lyt`` names its LEF files relative to the DEF, and a LEF that is not found only costs the GDS
its vias with a warning, so the ``.lyt`` is written beside the DEF, in a folder of its own
(``stream/``): KLayout also reads every LEF beside the DEF, and the bank's folder holds two
abstracts of the bank. The top's GDS takes in the bank's, so it is written after the bank's. The kit has no layout for the
fakerams, which stay empty cells in the GDS.

Bank views
----------

``views.tcl`` writes the LEF and one Liberty view per corner (SS, TT and FF) from the routed
database and its SPEF, each in an OpenROAD session of its own (``view_session.tcl``). With several corners loaded,
every view would get the slow corner's clock to output and hide hold misses at the top.
``write_timing_model`` also counts the clock port's driving cell into every arc, so the
constraints are read with ``set_driving_cell`` kept off ``clk`` in this stage.

Each output arc of a view comes from the timer's maximum analysis, with the maximum pin
capacitances and transitions along the bank's clock tree, and serves setup and hold alike. At SS
the arc of ``part_data[132]`` is 458.9 ps for a falling output, where the minimum analysis of the
same session gives 435.0 ps, so a top that reads the views sees hold at the bank's outputs about
24 ps too kindly. Only the flat timing shows the difference: run 32's top, whose ECO read the
views alone, missed hold there by 1.7 ps at SS.

``hold_offsets.tcl`` therefore writes, in the same session as each view (``view_session.tcl``,
one corner, the same constraints and parasitics), every output's arrival in the maximum analysis
less that in the minimum analysis, rising and falling and the larger, at SS and at FF. Derates
are taken off, since the arcs carry none and the top applies its own to them. On run 31's bank
the 281 outputs, all from registers, read 20.6 to 32.4 ps at SS (median 23.5) and 10.7 to 18.5 ps at
FF (median 11.5). The top's hold ECO adds them to its target (see the routed repair above). ``make handoff``
copies the files beside the views, since any top that reads the views needs them for hold.

BIST select
-----------

The BIST select of the test muxes changes within func, at an accepted START and at the end of a
run, so no mode holds it and every path through either leg of the muxes is timed in func and in
mbist. The select registers are the BIST run register in ``u_mbist`` for the two staging macros
and each bank's ``bist_select`` pin register for its 13 macros. At the two edges after a select
register changes, no macro behind it sees an enable on either leg (the cycle rule of the
Bukhara-ATTN specification, section Memory BIST, which also gives the one exception at a main
reset). The paths from each select register to its macros' pins therefore carry a multicycle
path of three cycles for setup, with the hold check at the launch edge. The bank's and the top's
constraints and the flat timing script set it outside shift. The path from the run register to
the banks' ``bist_sel`` pins keeps one cycle. ``make bist-select`` runs the testbench's three
BIST runs with a monitor bound into the design, which fails at any enable in those two edges
other than the exception, and when no select changes.

The macro path check (``make macro-paths``) asks its 60 ps margin of functional paths, so it holds
the select registers at their functional value itself.

Power grid
----------

In the bank, M1 and M2 carry the rails, and M5 straps 0.12 um wide run north to south on a
2.7 um pitch, VDD and VSS in pairs. The straps cross every macro, whose VDD and VSS are M4 bars
across its full width, and connect to them by M4 to M5 vias. The M5 straps are the bank's supply
pins. The bank's share of the static drop limit is 0.5%. On a 5.4 um pitch the bank read 0.815%
(run 14), nearly all of it in the single-cut via stacks from M5 down to the rails and along the
rails, under the lanes' clock buffers, so the pitch was halved.

At the top the spine has M5 straps on a 5.4 um pitch, M6 straps (0.576 um) on a 21.6 um pitch and
M7 straps (0.64 um) on a 10.8 um pitch. The merge's wires cross the spine on M5 to M7, and denser
straps there (M5 every 2.7 um, M6 and M7 of 1.088 um every 10.8 um) kept the global router from
converging. The deck allows M7 no wider than 0.64 um, and run 18's 1.088 um straps gave 312
M7.W.2 violations, so M7 now has straps of 0.64 um at half the pitch, with 18% more metal per um.
Over each bank a grid of its own adds M6 pairs every 2.7 um and M7 pairs every 2.7 um, which
reach the bank's M5 pins from M6. Few top signals cross a bank, so these layers can be given up there. The M6 pairs lie symmetric about the bank's horizontal centre line, so that the
mirrored banks meet the same pattern. M8 and M9 carry a mesh of 1.8 um straps with a VDD and a VSS
strap every 6.25 um. Neither layer carries a signal, and 2 um is the widest strap that the rules
allow. The top's share of the drop is 1.5%.

The mesh is fed at bumps, not at every strap. VDD and VSS bumps each lie on a 50 um grid, the VSS
grid offset by 25 um in both directions, and each bump is a 16 um pad over its rail's M9 strap.
The sign-off drop analysis takes as sources the points on that strap under each pad: ``make bumps``
runs ``scripts/bump_sources.tcl`` on the top's power grid and writes them, a point every 2 um
along the strap's centre line under each pad, for 60 VDD and 50 VSS bumps on the 514.4 x 292.7 um
die (540 and 450 points), into ``signoff/bukhara_attn.bumps.toml``, which the top's sign-off
configuration includes. The script fails when a rail has no M9 strap under a bump column.

The top's drop analysis loads every bank instance with the power that the bank's own sign-off
run measured. The top's limits give a power only to the staging macros (3 mW added to their
Liberty power), and the sign-off command takes a hardened block's power from the block's own
run, which measures ``u_bank_nw`` on the bench's workload. ``make signoff`` therefore judges the
bank before the top. The analysis takes a bank's current into each of its M5 pins at the pin's
middle. In run 21 each of the four banks drew 81.9 mW (72.2 mW in its 13 macros and 9.6 mW in
its logic), which is 327.5 mW of the 350.6 mW in the top's analysis, and the top read 1.095% on
VDD and 1.051% on VSS. The power of each bank instance is read from the top's IR script in the
sign-off output (``ir/VDD.tcl`` and ``ir/VSS.tcl``), where it equals the bank report's
``power_mw``. ``make ir-total`` adds the bank's own drop (0.261% and 0.184%), for 1.356% and
1.235% against 2%.

With the banks' power in the analysis, the earlier top grid (M6 and M7 of 0.288 and 0.544 um on
a 21.6 um pitch, M8 and M9 of 1.6 um every 25 um) read 11.8% of drop. The thin M5 strap (about
3.9 ohm/um) between a bank pin's middle and the nearest M6 pair gave most of what was left once
M8 and M9 were widened. The grid above was chosen from variants of the routed run-13 top, each
judged by ``signoff run --only ir`` (run 15).

Scan
----

The RTL has the scan ports, with ``scan_out`` tied low and ``scan_in`` unread. After the power
grid, ``scan_swap.tcl`` rebuilds each DFFHQN as the SDFH of the same drive and Vt under the same
name and ties its SE to ``scan_en``. After global placement ``scan_stitch.tcl`` orders the scan
flops by location and stitches them:

- The flops are split into bands of equal count across the scan ports' edge (eight in each
  bank, four at the spine).
- Each band is walked away from the ports along one half and back along the other, so a chain
  starts and ends at its ports.
- A chain takes a ``scan_in`` bit that drives nothing and a ``scan_out`` bit that is tied off.
  The last flop drives ``scan_out`` through a buffer.
- A chain never ends on a synchronizer's first stage (``SCAN_NO_END``). Such a flop trades
  places with the flop before it.

The chain lengths differ by one flop at most. The scan flops have QN only, so every chain
inverts at each stage. The bank's chains connect straight to the top's ``scan_in[31:0]`` and
``scan_out[31:0]``, and the spine's four chains take bits 32 to 35.

Checks
------

The place stage stops with a non-zero exit on any of these:

- a pattern in the constraints that matches nothing
- an unconstrained endpoint or an unclocked register (``check_setup``)
- an illegal placement (``check_placement``), or a macro that is not fixed, rotated, outside the
  die or overlapping another
- a supply pin that is not on its supply net, or a power grid that ``check_power_grid`` rejects

``scripts/check_floorplan.tcl`` holds the placed design and ``flow/<level>/config.mk`` to the
floorplan and scan targets:

- bank utilization between 49% and 54% of the die area at placement
- at least 14 um in front of every macro's pin edge, and between the accumulators
- a spine-facing band of at least 20 um without macros
- every bank signal pin on the spine-facing edge, and the bank's supply pins on M5
- routing up to M5 in the bank and M7 at the top
- macros in R0 or a mirror, the banks in their orientations, plain channels of at most 12 um
  between the north and south banks, the top's pins on their edges
- the chain count, every scan flop in exactly one chain, each chain within 10% of the mean, and
  no chain ending on a synchronizer's first stage
