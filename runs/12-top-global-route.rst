Run 12: the top's global route beside the staging macros
========================================================

The top's global route (``flow/scripts/grt.tcl``, six threads) ran on the tree of run 11.

With a quarter of every layer's tracks kept free, as in the bank, the router entered its extra
iterations and had not removed the overflow after 23 of them (about 40 minutes), each slower
than the one before; it was stopped. A trial of two extra iterations on the same database
(``global_route -allow_congestion``) located the overflow:

.. list-table::
   :header-rows: 1

   * - Trial, two extra iterations
     - Overflow (edges)
     - Where
   * - 58 um spine, 25% kept free on M2 to M7
     - 970
     - x 260 to 310 um, y 120 to 140 um: the 14 um channel beside the south staging macro's
       pins, and M7 over the south-east bank's corner next to it
   * - 64 um spine, 20 um staging channel, 25% on M2 to M7
     - 796
     - the same place, now in the wider channel
   * - 58 um spine, 25% on M2 to M4 and 10% on M5 to M7
     - 55
     - 
   * - 58 um spine, 15% on M2 to M7
     - 355
     - 

The nets there are the merge's north-south wires: the staging macros take 33 of the spine's
58 um and block M1 to M4, so those wires pass in the channel beside their pins or on M5 to M7
above them, and the macros' 521 pins each sit on the channel's side in y 0 to 35 um of the
macro. The top's flow now keeps a tenth of M5 to M7 free (``UPPER_LAYER_ADJUSTMENT``).

.. list-table::
   :header-rows: 1

   * - Figure (10% on M5 to M7)
     - Value
   * - Buffers of the test-net trees (scan_en, test_mode)
     - 99 in 2 nets
   * - Overflow
     - 0, after 10 extra iterations
   * - After each repair round, setup SS / hold FF
     - +10.0 / +6.0 ps
   * - Stage time
     - 10.0 minutes
