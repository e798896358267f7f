# Bukhara-ATTN

Bukhara-ATTN is a latent-compressed decode attention engine for an inference accelerator. It computes absorbed-form attention for two query heads over a sequence of latent tokens (512 FP8 E4M3 values and a 64-value BF16 rotary key per token), split over four identical bank partitions (`attn_bank`) that keep partial softmax state. A central spine (`bukhara_attn`) feeds the banks, merges their results with an exponent-shift rescale and sends each head's unnormalized vector and softmax sum to the up-projection array. The block is implemented in ASAP7 at 900 MHz (1.111 ns), for sign-off at SS, 0.63 V, 100 C with 5% OCV, with 54 SRAM macros, memory BIST over APB and scan in both levels.

![Routed top level](runs/pictures/bukhara_attn_route.png)

The picture shows the routed top level (run 19): the four bank partitions, mirrored so that their pins face the 64.8 um spine, the two staging macros in the middle of the spine, and the merge, intake and output logic around them. The bank's own layout is in `runs/pictures/attn_bank_route.png`.

**Status: not signed off.** In run 19 both levels went through detailed routing (twelve iterations), the ECO and final stages and GDS, and `signoff run` judged each in every mode and corner. The bank's setup misses by 38.6 ps on 32 endpoints of the lanes' product path, and the top's hold by 14.4 ps on 11 to 23 bank-to-merge endpoints. The router left 108 markers in the bank and 64 at the top, each beside one macro's read data pins, and they stand in the GDS as routing, drc and lvs misses. The figures come from commit `7555552` (flow) with the RTL of `60ffb95`, run stage by stage on one build folder; the top's tree read run 18's routed bank timing views. `make signoff` has not been run from a clean checkout.

**RTL freeze:** the RTL is frozen at commit `3094a6a`. After it, an RTL change needs a reason from a report, a review or a failing test, named in its commit. Four changes have been made since: per-lane copies of the lanes' operand selects (`b509fbb`, global-route setup of run 17), registered fill column selects (`6c51cad`, the bank's worst path in runs 17 and 18), the lanes' word selects in one block per lane (`b8786be`, the four-state reset simulation failed to elaborate) and one BIST data register per bank macro (`60ffb95`, mbist setup -428.9 ps in run 18).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS (bank) | 1.111 ns | -38.6 ps in func and mbist, 32 endpoints, `u_lanes/lane_score` to `product5` | 19 |
| Main clock, setup at SS (top) | 1.111 ns | +10.1 ps; `scan_in` is a false path outside shift, with the scan-enable check as its reason | 19 |
| Hold | 8 ps uncertainty | bank met (+4.4 ps at FF); top -14.4 ps at SS and -13.1 ps at FF (10 to 23 endpoints, bank part_ outputs into the merge) | 19 |
| Sign-off, bank | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; slack fails, clocks fails only on a pending row that is now met; routing, drc, lvs and electrical open | 19 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; slack (hold) fails, electrical fails only on pending rows that are now met; crossings (scan_in into the banks), routing, drc, lvs and levels open | 19 |
| Cycles per head per tile x lanes | at most 17,408 | 4,352 x 4 = 17,408 | 18 (bench workload) |
| BIST run length | under 40,000 cycles | 5,185 | 18 (bench mbist) |
| Merge latency | at most 10 cycles | 9 cycles for every row | 18 (own check) |
| Bank utilization | 54% of die area | 55.8% on the routed 226.0 x 138.8 um outline | 19 |
| Channels between banks | at most 12 um | 10.8 um | 11 |
| SLVT share | at most 35% | bank 24.4%, top 26.8% of the routed cells | 19 (own check) |
| Scan chains | 8 per bank, 4 at the spine, within 10% | bank 8 of 613 to 614 flops, spine 4 of 1,452 to 1,453; a pattern shifts through every chain of both routed netlists | 19 (own check) |
| Port register skew | as the port budgets allow | bank 39.7 ps; top 24.2 ps | 19 |
| Macro clock lead | about 50 ps ahead of the registers | bank macros 59.1 ps ahead to 3.1 ps behind the registers' mean at SS | 19 |
| Static IR drop | 2% for both levels together (0.5% bank, 1.5% top) | bank 0.262% VDD, 0.183% VSS; top 1.074% VDD, 1.018% VSS; together 1.336% and 1.201% | 19 |
| Macro path setup slack | 60 ps with BIST and scan | bank worst 231.2 ps over 13 macros, top worst 510.5 ps over the 2 staging macros | 19 (own check) |
| Global route (the flow's own gate) | no overflow, setup and hold within 60 ps (top) or 170 ps (bank) before detailed routing | bank: 0 overflow, -71.3 ps and +10.6 ps at FF; top: 0 overflow, -9.5 ps and +10.0 ps at FF | 19 |
| Flat timing | reported in every mode at SS and FF | setup -33.4 ps at SS in func and mbist (120 endpoints); hold -41.5 ps at SS and -25.7 ps at FF in every mode; every session fails | 19 (own check) |
| Cells | about 26,000 per bank, 16,000 spine | bank 38,294 and top 45,696 placed after routing | 19 |
| Testbench, coverage, mutants | pass, 90% lines and branches | 16 runs pass; lines 99.7%, branches 99.2% over the bank's code; mutants pass at both levels (90% and 100% of control mutants in the bank), with one survivor that no input found reaches (signoff/pending) | 19 |

## What is closed and what is open

Closed:

- Specification, interface and design review (doc/).
- Bit-exact reference model with its real-valued check (`make model-check`).
- RTL of both levels at full size (LANES = 4), frozen at `3094a6a`, with four changes since for reports and a failing test.
- Self-checking testbench, 16 runs, passing under `signoff`, with coverage above 90% and the mutant checks passing at both levels, one survivor listed (run 19). Gate-level simulation passes on the routed netlists of both levels (run 19).
- Constraints for the func, shift and mbist modes, and the flow from synthesis to GDS at both levels: floorplan, scan stitching, clock trees, global and detailed routing, fill, GDS and the bank's views for each corner.
- Both levels routed to GDS and judged by `signoff run` in every mode and corner (run 19), with flat timing across both levels. The mbist setup miss, the top's setup, slew and capacitance misses, the bank's output setup and clock slew, and the top's M7 width violations are gone.
- Static IR drop: bank 0.262%, top 1.074%, 1.336% together against 2% (run 19).
- Macro paths keep at least 231.2 ps of setup slack in func, the scan chains shift every bit at both levels, and the SLVT share is 24.4% and 26.8% (run 19).
- The project's own checks: floorplan, SLVT share, merge latency, four-state reset, scan shift, flat timing, macro-path margin, total IR drop, the bump feed points and the scan enables, each seen to fail on a bad input (runs 04, 05, 08 and the commits that add them).

Open (each listed in signoff/pending with its figure):

- Detailed routing to zero markers: 108 in the bank beside u_acc0's read data pins and 64 at the top beside u_stage0's, after twelve iterations. The drc (2 and 17) and lvs (7 and 13 shorts) misses follow from them.
- Bank setup -38.6 ps on the lanes' product path, and slew (127 pins at SS). An ECO repair on a copy took setup to +11.5 ps with 142 cells, but its detailed route was stopped by the memory limit, so the ECO repair stays off.
- Top hold -14.4 ps on the bank-to-merge paths; the tree was balanced on run 18's routed bank views, not on this bank's.
- The crossing check takes the 32 `scan_in` bits into the banks for asynchronous inputs since `scan_in` became a false path outside shift.
- Flat timing fails in every session (setup -33.4 ps, hold -41.5 ps), the macro clock lead is off plan, one mutant survives in the lanes' leading-zero count, and cell counts are above the plan's estimates.
- `make signoff` has not been run from a clean checkout. Its targets are now file targets, so that it builds each stage of both levels once.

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
| `make scan-enable` | shows that every scan enable is held low in func and mbist, the reason for the `scan_in` false path |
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
