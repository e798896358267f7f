=========================
Bukhara-ATTN test pin map
=========================

Bukhara-ATTN is tested through 36 scan chains and five memory BIST engines. The chains run through the four bank instances (eight each) and the spine (four). Every flop of the design is a scan flop (SDFH), stitched by the flow after placement. The BIST engines test all 54 SRAM macros in parallel and are started and read over APB. This note gives the test team the pins, the chains and the fail map, as they stand in the routed netlists.

Test pins
=========

The test pins sit on the north edge with the APB port. Three modes are defined. In func the engine does its work, in shift every chain shifts on clk, and in mbist the BIST engines drive the macros.

.. list-table::
   :header-rows: 1
   :widths: 18 7 25 25 25

   * - Pin
     - Dir
     - func
     - shift
     - mbist
   * - test_mode
     - in
     - 0
     - 1
     - 0
   * - scan_en
     - in
     - 0
     - 1
     - 0
   * - scan_in[35:0]
     - in
     - not used
     - chain inputs, sampled at the rising edge of clk
     - not used
   * - scan_out[35:0]
     - out
     - no meaning
     - chain outputs, launched at the rising edge of clk
     - no meaning
   * - clk
     - in
     - 1.111 ns
     - 10 ns (100 MHz)
     - 1.111 ns
   * - apb_clk
     - in
     - 10 ns
     - not used, clk clocks the APB domain
     - 10 ns, for the APB accesses
   * - rst_n
     - in
     - low for at least 8 cycles of clk, then high
     - low while test_mode changes
     - as in func
   * - apb_rst_n
     - in
     - low for at least 4 cycles of apb_clk, then high
     - low while test_mode changes
     - as in func

test_mode opens every clock gate and switches the APB domain clock from apb_clk to clk at the clock mux u_apb_clk_mux. A single clock therefore shifts every chain. test_mode may change only while both resets are low, to avoid a glitch on the APB domain clock. Shifting does not depend on the resets, because no flop has an asynchronous reset and scan_en selects the SI pin of every flop. The shift simulation holds both resets low throughout, and they may stay low for the whole scan test. Each clock must run while its reset is low.

In shift, test_mode, scan_en, scan_in and scan_out are timed with 5 ns of input and output delay against clk. Outside shift every scan enable is held at 0, so scan_in carries nothing there and is only bounded to one period from the pin, like an asynchronous input. The port timing is given in the Bukhara-ATTN interface, section Port timing.

Scan
====

Shift
-----

The shift sequence is:

1. Hold rst_n and apb_rst_n low with clk running, and set test_mode to 1.
2. Set scan_en to 1 and run clk at 10 ns. Each rising edge moves every chain by one flop.
3. To leave shift, hold both resets low again and set scan_en and test_mode to 0.

In run 28 the longest chain has 1,453 flops, so a full load or unload takes 1,453 cycles (14.5 us). The bank chains have 633 flops each. Each level's chains are within 10% of that level's mean, but the spine's chains are more than twice as long as the banks' and set the shift time.

The SDFH flop has only a QN output, and each flop inverts the shifted bit. A chain with an odd number of flops delivers the inverted input pattern at its scan_out, and the parity column below gives this for every chain. Positions in the tables are counted from scan_in, with flop 1 driven by scan_in.

test_mode does not gate the macro inputs. They come from registers that shift with the chains. The macros can therefore be written during shift, and their contents must be taken as lost after a scan test.

Chains
------

Chain n runs from scan_in[n] to scan_out[n]. Chains 0 to 31 pass through the banks, eight to a bank instance, and connect straight to the bank's own scan pins. Chains 32 to 35 are the spine's own.

.. include:: tables/scan_chains.rst

Clock domains
-------------

The bank chains are in the clk domain only. In run 28 the 117 flops of the APB domain lie in chains 32 and 33, mixed by location with the clk flops near the north edge, where the spine's chains start and end. In shift both domains are clocked from clk, the APB domain through u_apb_clk_mux. The two domains still have separate clock trees, and every change of domain along a chain is a hold path between the trees. The flow repairs these paths with the shift constraints before global routing, and in run 28 shift hold is met on every path of the top at SS and FF (worst +7.2 ps at FF), in the top's sign-off and in the flat timing across both levels.

.. include:: tables/apb_positions.rst

Not covered
-----------

Capture (test_mode at 1, scan_en at 0) is not one of the three modes. It is neither constrained nor simulated, and no ATPG patterns have been generated. The shift simulation of ``make scan-shift`` shifts a pattern through the bank's eight chains in the bank netlist and through the spine's four chains in the top netlist. The bank chains at the top are traced in the netlist but not simulated there.

Memory BIST
===========

Five engines run March C- twice over every macro, with a solid and then a checkerboard background. They are bank_bist in each bank for its 13 macros and spine_bist for the two staging macros. A run destroys the memory contents. It is therefore accepted only while the engine is idle, and the first head pair after BIST must begin with a QUERY.

Registers
---------

The run is started and read over APB (32-bit registers, byte addresses on apb_paddr[11:0]). The full register map is in the Bukhara-ATTN interface, section APB registers.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Address
     - Register
     - Bits
     - Use
   * - 0x004
     - STATUS
     - 0
     - MAIN_ACTIVE, the main domain is out of reset
   * -
     -
     - 1
     - ENGINE_BUSY, the engine is not idle
   * -
     -
     - 2
     - MBIST_BUSY, a run is in progress
   * -
     -
     - 3
     - MBIST_DONE, a run has ended
   * -
     -
     - 4
     - MBIST_REFUSED, a START was refused or dropped
   * -
     -
     - 5
     - MBIST_FAIL, some bit of the fail map is 1
   * - 0x008
     - MBIST_CTRL
     - 0
     - write 1 to start a run
   * - 0x00C
     - STATUS_CLEAR
     - 4
     - write 1 to clear MBIST_REFUSED
   * - 0x010
     - MBIST_FAIL0
     - 31:0
     - fail map bits 31:0
   * - 0x014
     - MBIST_FAIL1
     - 21:0
     - fail map bits 53:32

Sequence
--------

The pins are set as for mbist in the table above. A run then goes as follows:

1. Reset both domains and release the resets.
2. Poll STATUS until MAIN_ACTIVE is 1 and ENGINE_BUSY is 0. MAIN_ACTIVE rises 32 cycles of clk after the main domain leaves reset.
3. Write 0x1 to MBIST_CTRL.
4. Poll STATUS until MBIST_BUSY or MBIST_REFUSED is 1. Until then STATUS can still show the MBIST_DONE of an earlier run. On MBIST_REFUSED, write 0x10 to STATUS_CLEAR and start again at step 2.
5. Poll STATUS until MBIST_DONE is 1.
6. If MBIST_FAIL is 1, read MBIST_FAIL0 and MBIST_FAIL1. Every bit at 1 names a failed macro in the fail map below.

desc_ready and fill_ready stay 0 for the whole run. The fail map reads 0 while MBIST_DONE is 0 and is held until the next accepted start. A main reset aborts a run.

In the testbench's mbist run, a clean run took 5,185 cycles of clk from the START write to the STATUS read that showed MBIST_DONE (run 28), against the specification's limit of 40,000. A test program should poll STATUS rather than wait a fixed time.

Fail map
--------

Map bit 13k + j belongs to macro j of bank k, with the banks in the order u_bank_nw, u_bank_ne, u_bank_sw, u_bank_se and the macros in the order u_latent0 to u_latent9, u_query, u_acc0, u_acc1. Bits 52 and 53 belong to the staging macros. The instance names are those of the routed netlists. Each level is flattened there, and u_latent0/u_macro is a single instance inside u_bank_nw.

.. include:: tables/fail_map.rst

How the tables are made
=======================

The three tables above are generated by ``scripts/test_tables.py`` from the routed netlists of both levels. ``make test-tables`` writes the netlists from the routed databases and the tables into doc/tables. The committed tables were written from run 25's netlists, and ``make test-tables`` on run 28's gave the same tables.

- The chains are traced from each scan_out back through buffers, inverters and scan flops to a scan_in, with the code of the scan shift check. The clock of every flop is followed back through the clock tree and the clock gates to clk or to u_apb_clk_mux.
- The map bit of each macro is traced, not assumed. The script finds the flop that drives each mbist_fail net of the top and follows each macro's read data forward, one flop stage at a time, until it meets one of those flops. The scan links into SI pins are left out, since scan_en is 0 in mbist. Every macro meets exactly one map flop, after three stages (the engine's compare register, its sticky fail bit and the map register), and every map flop is met by exactly one macro. The script fails on any other outcome, on a macro of the netlists that has no bit, and on any bit that differs from the order given above.
- The register bit follows from spine_apb, which returns map bits 31:0 in MBIST_FAIL0 and bits 53:32 in MBIST_FAIL1[21:0]. It is not traced.

``make scan-shift`` generates the tables again from the netlists that it shifts and fails on any difference from doc/tables. A table that no longer matches the layout therefore fails the own checks, which run scan-shift on the routed databases. The tables do not depend on the stage, and run 21's placed and routed databases gave the same tables.
