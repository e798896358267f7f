Run 03: bank placement at LANES = 4
===================================

The LANES = 4 bank (34,142 cells after synthesis) went through the same floorplan, scan and placement stages as run 02, with the BIST-select case analysis and the buffer removal from that run. The outline follows from the area: 212.0 x 148.0 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02 (LANES = 8)
     - Run 03 (LANES = 4)
   * - Cells after placement (no taps)
     - 45,233
     - 32,836
   * - Outline (um)
     - 212.0 x 167.4
     - 212.0 x 148.0
   * - Utilization after placement
     - 52%
     - 51.8%
   * - Worst setup slack at SS (ps)
     - +3.3
     - +0.5
   * - TNS (ps)
     - 0
     - 0
   * - Worst hold slack at SS before the tree (ps)
     - -8.7
     - -8.8
   * - SLVT share
     - 24%
     - 29.8%
   * - Scan chains
     - 8 of 845 to 846
     - 8 of 603 to 604

Global placement left 255 endpoints at -516 ps, all in the value accumulators of bank_lanes (``u_lanes/row_accumulator[2][38]`` the worst). Repair after placement closed them::

   worst slack max 0.5
   tns max 0.0
   Design area 16245 um^2 53% utilization.
   place checks passed

The floorplan check passed (every channel at 14.06 um or more, the query channel opening between the accumulators across 14.21 um, the spine-facing band free of macros over 35.12 um, all signal pins on the east edge, routing M2 to M5, supply pins on M5, chains within 10%). The early sign-off on this database passed lock, placement (taps), sdc, constrained and exceptions, with 34,161 timed endpoints.

Open: the slack is ideal-clock slack, before the tree, hold repair and routing, so the margin of 0.5 ps is thin. Hold at FF, congestion and the macro-path margin were not measured.
