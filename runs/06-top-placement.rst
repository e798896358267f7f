Run 06: top placement with the bank abstract
============================================

The top (bukhara_attn, LANES = 4 banks) was synthesized with the bank as a black box, floorplanned with one bank abstract placed R0 (u_bank_nw), MX (u_bank_sw), MY (u_bank_ne) and R180 (u_bank_se), and placed at 1.111 ns. The die is 478.3 x 311.0 um, with the banks at 212.0 x 148.0 um and 10.82 um channels between the north and south banks.

.. list-table::
   :header-rows: 1

   * - Placement
     - Change before it
     - func WNS / TNS (ps)
     - mbist WNS (ps)
     - shift WNS (ps)
   * - scratch
     - old abstract, no port buffers
     - -1,484.5 / -907,485
     - 
     - 
   * - 1
     - abstract without the clock tree paths, port buffers and repeaters
     - +3.0 / 0
     - +3.0
     - +1,016.0
   * - 2
     - placement blockages in the bank channels, density 0.72
     - stopped at the placement check (taps in blocked rows)
     - 
     - 
   * - 3
     - rows in the bank channels shortened to the spine instead
     - -1.1 / -1.1
     - -1.1
     - +1,015.2
   * - 4
     - repair with 10 ps setup margin (committed flow)
     - -4.6 / -4.6
     - -4.6
     - +1,015.2

The first miss had two causes. The bank abstract, written from the placed bank whose clock gates drive their flops without buffers, recorded a clock tree path of 1.35 to 3.4 ns on clk, and the top's timer took it off every bank arc. Timing the final placement with that old abstract still gives -1,182.4 ps at ``scan_in[23]`` to ``u_bank_sw/scan_in[7]``. The arcs are computed with an ideal clock, so the abstract script now drops the clock tree path groups, and it writes a slow, a typical and a fast view, each in a session of its own. The other cause was the ports: the resizer does not repair a net driven by a port, so every port now gets a buffer, and repair puts repeaters on nets over 80 um (2,118 buffers on 1,697 nets).

At density 0.60 the merge lanes spread into the channels between the north and south banks, up to 200 um from the pins that feed them. The rows in those channels now cover only the spine.

The worst path left is the reset gating of res_valid::

   0.0    0.0 ^ u_rst_sync/q$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
  38.2   64.2 ^ u_rst_sync/q$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
  23.7  239.6 v u_result/place4667/Y (BUFx12f_ASAP7_75t_SL)
  21.8  312.3 v u_result/_7390_/Y (OA211x2_ASAP7_75t_SL)
  15.6  360.6 v res_valid (out)
                -4.6   slack (VIOLATED)

The synchronized main reset leaves one flop and crosses the spine to the south edge, which costs about 260 ps of the port's 356 ps. The next slowest paths are the south banks' scan outputs to the north edge (+25 to +49 ps under the 555 ps budget that func gives the scan ports) and one merge lane (+35.7 ps). A copy of the reset flop at the south edge, fed from the same first synchronizer stage and used only for the port gating, would remove the first one; that change is not made yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spine cells after placement (no taps)
     - 43,916 (u_merge 31,113, u_result 4,695, port buffers and repeaters 2,485)
   * - Spine cells after synthesis
     - 42,214 (2,771 of them synthesis buffers, removed at the floorplan)
   * - Standard cell area of the spine
     - 6,237 um2, 60% of the spine's placeable rows
   * - Spine scan chains
     - 4 of 1,451 to 1,452 flops
   * - Staging macro paths (func)
     - into +216 ps, out of +469 ps

The early sign-off on the placed top, with the bank's three placed views given through [vars], passed lock, placement, exceptions, constrained and sdc over 40,823 endpoints. With one bank view for all corners it had failed sdc:derate ("typical view only"), which is why the abstract writes three.

Open: the slack is ideal-clock slack, before the clock trees and routing. The abstract is written in func mode, so mbist times the banks with their func arcs. Hold, routability, SLVT share and IR drop at the top were not measured.
