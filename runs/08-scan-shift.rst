Run 08: scan shift simulation on the placed netlists
====================================================

``make scan-shift`` writes the netlist of each placed database, traces every chain from its scan_out back through buffers, inverters and scan flops, and shifts a pseudo-random pattern through all chains at once in Verilator (test_mode and scan_en at 1, clk at 10 ns, both resets held low, the APB domain clocked from clk through the clock mux). A chain passes only if its pattern first appears exactly at the stitched length, with no mismatch, and inverted when the traced inversion count is odd.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Stitched length
     - Flops and inversions in the netlist
     - Measured length
     - Result
   * - bank
     - scan_out[0..6]
     - 603
     - 603 / 603
     - 603
     - pass, 0 of 668 bits wrong
   * - bank
     - scan_out[7]
     - 604
     - 604 / 604
     - 604
     - pass
   * - top
     - scan_out[32..34]
     - 1,451
     - 1,451 / 1,451
     - 1,451
     - pass, 0 of 1,516 bits wrong
   * - top
     - scan_out[35]
     - 1,452
     - 1,452 / 1,452
     - 1,452
     - pass
   * - top
     - scan_out[0..31]
     - 603 / 604
     - traced into the right bank
     - not simulated
     - traced only

Only buffers lie between the flops, so the chains of odd length come out inverted. A scratch copy of the bank with two scan inputs swapped and one chain cut from scan_in[6] failed with ``SCAN SHIFT FAIL 3 of 8 chains`` (two chains ``pattern not found``, one ``no output``), while the other five passed.

Weak points: the banks are not simulated inside the top (linking the four bank netlists made Verilator's model too large), so the top's 32 bank chains are checked by tracing only. The cell models' flop and latch outputs carry a 20 ps delay, without which the clock gates and the clock mux race at zero delay. Verilator is two-state, so the measured length comes from matching the pattern. The databases are placed, not routed, and capture mode is not tested.
