# Bukhara-ATTN

Bukhara-ATTN is a latent-compressed decode attention engine for an inference accelerator. It computes absorbed-form attention for two query heads over a sequence of latent tokens (512 FP8 E4M3 values and a 64-value BF16 rotary key per token), split over four identical bank partitions (`attn_bank`) that keep partial softmax state. A central spine (`bukhara_attn`) feeds the banks, merges their results with an exponent-shift rescale and sends each head's unnormalized vector and softmax sum to the up-projection array. The block is implemented in ASAP7 at 900 MHz (1.111 ns), for sign-off at SS, 0.63 V, 100 C with 5% OCV, with 54 SRAM macros, memory BIST over APB and scan in both levels.

![Routed top level](runs/pictures/bukhara_attn_route.png)

The picture shows the routed top level (run 18): the four bank partitions, mirrored so that their pins face the 58 um spine, the two staging macros in the middle of the spine, and the merge, intake and output logic around them. The bank's own layout is in `runs/pictures/attn_bank_route.png`.

**Status: not signed off.** In run 18 both levels went through detailed routing, the ECO and final stages and GDS on the current flow, and `signoff run` judged each in every mode and corner. Detailed routing was ended after its eighth iteration at both levels, so the router's remaining markers (455 in the bank, 2,830 at the top) stand in the GDS as routing, drc and lvs misses. Each level's markers lie in one region: the bank's fill pin band and the top's channel beside the staging macros. The bank's setup misses by 158.0 ps in func and 428.9 ps in mbist, and the top's hold by 47.6 ps on the bank-to-merge paths. The run's figures come from commit `f474661` for the flow and `bb16038` for the RTL. Since then the fill's column selects are registered per column (global route -126.1 ps instead of -159.4 ps), the lanes' word selects elaborate in Icarus again, the bank's outline is fixed at 138.78 um, no scan chain of the spine ends in the APB block, and the four-state reset simulation models 20 ps of clock-to-output; none of these is in a routed database yet. `make signoff` has not been run from a clean checkout.

**RTL freeze:** the RTL is frozen at commit `3094a6a`. After it, an RTL change needs a reason from a report, a review or a failing test, named in its commit. Three changes have been made since: per-lane copies of the lanes' operand selects (`b509fbb`, global-route setup of run 17), registered fill column selects (`6c51cad`, the bank's worst path in runs 17 and 18) and the lanes' word selects in one block per lane (`b8786be`, the four-state reset simulation failed to elaborate).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS (bank) | 1.111 ns | func: worst slack -158.0 ps, 148 endpoints, `u_fill/start_column` to `latent_wdata`; mbist: -428.9 ps, 546 endpoints, the BIST data register to the accumulators' inputs | 18 |
| Main clock, setup at SS (top) | 1.111 ns | worst slack -127.7 ps in func and mbist (6 endpoints), from `scan_in[29]` to the south-east bank's scan input; output setup -3.5 ps at `scan_out[29]` | 18 |
| Hold | 8 ps uncertainty | bank met in every mode (+6.6 ps at FF); top -47.6 ps at SS and -40.5 ps at FF in every mode (up to 270 endpoints), the bank's part_ outputs into the merge, since the top's tree was balanced on the bank's early views; the shift-mode hold at the APB inputs is met | 18 |
| Sign-off, bank | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; routing, drc and lvs (the stopped detailed route) and slack fail, ir and record fail only on rows of signoff/pending that are now met and removed, clocks and electrical are open | 18 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; routing, drc and lvs (the stopped detailed route beside the staging macros, and 312 M7 width violations on the grid's 1.088 um M7 straps), slack, electrical, crossings (a scan chain ends on an APB register), levels (the bank fails) fail, and ir, macros and record fail only on rows of signoff/pending that are now met and removed | 18 |
| Cycles per head per tile x lanes | at most 17,408 | 4,352 x 4 = 17,408 | 18 (bench workload) |
| BIST run length | under 40,000 cycles | 5,185 | 18 (bench mbist) |
| Merge latency | at most 10 cycles | 9 cycles for every row | 18 (own check) |
| Bank utilization | 54% of die area | 56.1% on the routed 226.0 x 138.0 um outline | 18 |
| Channels between banks | at most 12 um | 10.8 um | 11 |
| SLVT share | at most 35% | bank 26.8%, top 26.7% of the routed cells | 18 (own check) |
| Scan chains | 8 per bank, 4 at the spine, within 10% | bank 8 of 606 to 607 flops, spine 4 of 1,452 to 1,453; a pattern shifts through every chain of both routed netlists | 18 (own check) |
| Port register skew | as the port budgets allow | bank 48.1 ps at SS; top 35.2 ps at SS | 18 |
| Macro clock lead | about 50 ps ahead of the registers | bank macros 0.3 to 63.6 ps ahead of the registers' mean at SS | 18 |
| Static IR drop | 2% for both levels together (0.5% bank, 1.5% top) | bank 0.394% VDD, 0.358% VSS; top 1.379% VDD, 1.234% VSS; together 1.773% and 1.591% | 18 |
| Macro path setup slack | 60 ps with BIST and scan | bank worst 208.0 ps over 13 macros, top worst 222.7 ps over the 2 staging macros (func, SS, sign-off SPEF) | 18 (own check) |
| Global route (the flow's own gate) | no overflow, setup and hold within 60 ps (top) or 170 ps (bank, first full pass) before detailed routing | bank: 0 overflow, -159.4 ps and +9.4 ps at FF (run 17), -126.1 ps with the registered fill selects (run 18, not routed); top: 0 overflow, -29.9 ps, hold -15.0 ps at FF on early bank views (run 16) | 17, 18, 16 |
| Flat timing | reported in every mode at SS and FF | setup -254.1 ps at SS in func (671 endpoints, `scan_in` into the south-east bank) and -428.9 ps in mbist; hold -72.1 ps at SS and -53.3 ps at FF in every mode (the south-east bank's part_ registers into the merge); every session fails | 18 (own check) |
| Cells | about 26,000 per bank, 16,000 spine | bank 37,912 and spine 46,036 placed after routing, about 198,000 in all | 18 |
| Testbench, coverage, mutants | pass, 90% lines and branches | 16 runs pass; lines 99.7%, branches 99.2% over the bank's code; mutants pass at both levels (90% and 100% of control mutants in the bank), with one survivor that no input found reaches (signoff/pending) | 18 |

## What is closed and what is open

Closed:

- Specification, interface and design review (doc/).
- Bit-exact reference model with its real-valued check (`make model-check`).
- RTL of both levels at full size (LANES = 4), frozen at `3094a6a`, with three changes since for reports and a failing test.
- Self-checking testbench, 16 runs, passing under `signoff`, with coverage above 90% and the mutant checks passing at both levels, one survivor listed (run 18). Gate-level simulation passes on the routed netlists of both levels (run 18).
- Constraints for the func, shift and mbist modes, and the flow from synthesis to GDS at both levels: floorplan, scan stitching, clock trees, global and detailed routing, fill, GDS and the bank's views for each corner.
- Both levels routed to GDS on the current flow and judged by `signoff run` in every mode and corner (run 18), with flat timing across both levels.
- Static IR drop: bank 0.394%, top 1.379%, 1.773% together against 2% (run 18).
- Macro paths keep at least 208.0 ps of setup slack in func, the scan chains shift every bit at both levels, and the SLVT share is 26.8% and 26.7% (run 18).
- The project's own checks: floorplan, SLVT share, merge latency, four-state reset, scan shift, flat timing, macro-path margin, total IR drop and the bump feed points, each seen to fail on a bad input (runs 04, 05, 08 and the commits that add them).

Open (each listed in signoff/pending with its figure):

- Detailed routing to zero markers. Run 18 ended it after eight iterations. The bank's 455 markers lie in its fill pin band, where 571 signal pins take 85 um of the 139 um edge, and the top's 2,830 lie in the 14 um channel between the staging macros and the east banks. The drc and lvs misses of both levels follow from them, apart from 312 M7 width violations at the top, where the grid's M7 straps are 1.088 um wide against a 0.64 um maximum.
- Bank setup: -158.0 ps in func (`u_fill/start_column`, now registered per column in the RTL, -126.1 ps at global route) and -428.9 ps in mbist, where one BIST data register drives the test muxes of every macro.
- Top hold on the bank-to-merge paths (-47.6 ps): the top's tree must be balanced on the routed bank's views. Setup on the scan-in paths to the south banks (-127.7 ps).
- A scan chain of the spine ended on an APB-domain register in run 18, which the crossing check reports in func and mbist. The stitching now ends no chain in the APB block, which a placement confirms, but it is not yet routed.
- Slew at both levels (bank 100 pins, top 239 pins over 320 ps at SS) and one register clock pin of the bank at 94.3 ps.
- Flat timing fails in every session (setup -254.1 ps, hold -72.1 ps).
- The bank's outline is now fixed at 138.78 um, on which the top is floorplanned; the routed bank of run 18 was 137.97 um tall, and the top's GDS placed it by the abstract that the top was routed on.
- The ECO stage's repair is off, the bank's macros lead their registers by 0.3 to 63.6 ps rather than about 50 ps, one mutant survives in the lanes' leading-zero count, and `make signoff` has not been run from a clean checkout.
- Cell counts above the plan's estimates: bank 37,912 against 26,000 and spine 46,036 against 16,000, of which the eight merge lanes are about 31,000.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which is the only judge of sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with read_slang), Verilator 5, Icarus Verilog 12 or later, KLayout, Python 3 and GNU make. The ASAP7 platform of OpenROAD-flow-scripts provides the cells and the fakeram macros; no kit file is kept here.

## Use

The test command is `bash .ci/run`. It runs the testbench with coverage and mutants, the bank's flow through placement with the floorplan and SLVT checks, and the early sign-off of both levels.

| Target | What it does |
|---|---|
| `make function` | testbench, coverage and mutants through `signoff` |
| `make model-check` | the reference model's own check |
| `make synth-attn_bank place-attn_bank` | the bank through placement in build/attn_bank |
| `make synth-bukhara_attn place-bukhara_attn` | the top through placement in build/bukhara_attn (needs the bank abstract) |
| `make cts-<level> grt-<level> route-<level> gds-<level>` | clock tree, global route, detailed route with ECO and final stage, and GDS of a level |
| `make cts-bukhara_attn TOP_TREE_VIEWS=grt` | the top's tree and routes on early views of the bank's global route, so that the top can start before the bank is routed |
| `make views-attn_bank` | the routed bank's LEF and its Liberty view at SS, TT and FF, each in a session of its own |
| `make signoff` | both levels from synthesis to GDS, `signoff run` on each, then the own checks; build/signoff/summary holds every verdict |
| `make signoff-attn_bank signoff-bukhara_attn` | `signoff run` on one level (the top's with the routed bank's views, abstract and GDS) |
| `make flat-timing` | flat timing of both levels in sta, every mode at SS and FF, from the sign-off runs' netlists and SPEF |
| `make macro-paths ir-total` | setup slack into and out of every macro against 60 ps, and both levels' IR drop added against 2% |
| `make bumps` | writes the top's bump feed points for the IR analysis (signoff/bukhara_attn.bumps.toml) |
| `make check-floorplan-attn_bank` | utilization, channels, pin sides, macro orientation, layers and chains |
| `make check-slvt-<level>` | SLVT share of the placed cells (`STAGE_DB=6_final.odb` for the routed ones) |
| `make merge-latency` | merge latency from the accumulator read to the result port |
| `make reset-x` | four-state reset simulation in Icarus |
| `make scan-shift` | scan shift simulation through every chain of the placed netlists (the routed ones under `make signoff`) |
| `make early-attn_bank early-bukhara_attn` | the early sign-off checks of the constraints and taps |

`build/` is where every result goes; it may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | the bit-exact reference model and its check |
| models/ | simulation models of the three SRAM macros |
| tb/ | the top-level testbench |
| tests/ | the project's own checks that `signoff` does not make |
| constraints/ | SDC of both levels, one file per level covering the three modes |
| flow/ | ORFS configuration and the project's Tcl stages |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | floorplan, SLVT, flat timing, macro-path and IR checks, and the bump feed points |
| doc/ | specification, interface, design review and flow notes |
| runs/ | the run table, run records and pictures |
