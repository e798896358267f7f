Run 02: first placements of the bank (LANES = 8)
================================================

The bank at LANES = 8 (47,183 cells) was floorplanned by script from the macro LEF sizes, given its pins on the east edge, swapped to scan flops, placed, stitched into eight chains and repaired, at 1.111 ns at SS with 5% derates, 33 ps setup uncertainty and ideal clocks. The outline came out at 212.0 x 167.4 um from the 54% utilization rule.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Change before it
   * - 1
     - -166.6
     - -18,837
     - none
   * - 2
     - -25.4
     - -136.9
     - synthesis buffers removed at the floorplan, setup repair added after placement
   * - 3
     - +3.3
     - 0
     - BIST select held constant per mode in the constraints

Placement 1 showed long serial buffer chains that synthesis had built on high-fanout nets. A path from a softmax token register crossed 13 buffers before its first logic gate::

   0.0    0.0 ^ u_softmax/exp_token[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  36.8   63.4 ^ u_softmax/exp_token[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
  29.4   97.1 ^ wire1192/Y (BUFx6f_ASAP7_75t_L)
  ...
  57.9  465.6 ^ u_softmax/load_slew1173/Y (BUFx6f_ASAP7_75t_L)

The floorplan stage now removes the synthesis buffers, and placement buffers the nets again from their real loads. The misses left in placement 2 all started at the bank's BIST select pin register, which drives the select of every one of the 1,406 test muxes. That register is constant within a mode (0 in func, 1 in mbist), so the constraints now set it by case analysis on the register's output, with the reason written beside it.

Placement 3 met setup (worst +3.3 ps, on a softmax zero flag) with 45,233 cells, 6,766 scan flops in chains of 845 and 846, and 52% utilization. Hold before the clock tree was -8.7 ps at SS; the fast corner was not run. Global routing was not run, so congestion is not known. This RTL was replaced by the LANES = 4 design (run 01), so these figures only judge the floorplan and the constraints.
