# Bukhara-ATTN

Bukhara-ATTN is a latent-compressed decode attention engine for an inference accelerator. It computes absorbed-form attention for two query heads over a sequence of latent tokens (512 FP8 E4M3 values and a 64-value BF16 rotary key per token), split over four identical bank partitions (`attn_bank`) that keep partial softmax state. A central spine (`bukhara_attn`) feeds the banks, merges their results with an exponent-shift rescale and sends each head's unnormalized vector and softmax sum to the up-projection array. The block is implemented in ASAP7 at 900 MHz (1.111 ns), for sign-off at SS, 0.63 V, 100 C with 5% OCV, with 54 SRAM macros, memory BIST over APB and scan in both levels.

![Routed top level](runs/pictures/bukhara_attn_route.png)

The picture shows the routed top level (run 21): the four bank partitions, mirrored so that their pins face the 64.8 um spine, the two staging macros in the middle of the spine, and the merge, intake and output logic around them. The bank's own layout is in `runs/pictures/attn_bank_route.png`.

**Status: not signed off.** Run 21 was one `make signoff` from a clean checkout of commit `23adcb9`: both levels from synthesis to GDS, `signoff run` on each in every mode and corner, and the own checks, in about three and a half hours at 12 threads. Both verdicts are SIGNOFF FAIL with 20 checks passing at each level. The bank's setup misses by 55.6 ps on 32 endpoints of the lanes' product path. The top meets setup (+1.7 ps) and func and mbist hold, and misses hold in shift by 0.7 ps on one endpoint. The router left 58 markers in the bank and 98 at the top, each beside one macro's read data pins, and they stand in the GDS as routing, drc and lvs misses. Slew misses at both levels, one bank clock pin over its slew limit and one unbounded scan path into the APB domain are the other misses. Every figure below comes from run 21 unless its row names another run. Commits after `23adcb9` change only the testbench (one more head pair in the extreme run), records and documents.

**RTL freeze:** the RTL is frozen at commit `3094a6a`. After it, an RTL change needs a reason from a report, a review or a failing test, named in its commit. Four changes have been made since: per-lane copies of the lanes' operand selects (`b509fbb`, global-route setup of run 17), registered fill column selects (`6c51cad`, the bank's worst path in runs 17 and 18), the lanes' word selects in one block per lane (`b8786be`, the four-state reset simulation failed to elaborate) and one BIST data register per bank macro (`60ffb95`, mbist setup -428.9 ps in run 18).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS (bank) | 1.111 ns | -55.6 ps in func and mbist, 32 endpoints, `u_lanes/lane_score` to `product5`, and -53.1 ps on `u_acc/feed_value` | 21 |
| Main clock, setup at SS (top) | 1.111 ns | +1.7 ps; `scan_in` is a false path outside shift, with the scan-enable check as its reason | 21 |
| Hold | 8 ps uncertainty | bank met (+6.5 ps at FF); top met in func and mbist (+1.0 ps at FF), -0.7 ps at SS in shift on one scan path | 21 |
| Sign-off, bank | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; clocks fails on one clock pin (63.2 ps at TT against 60 ps), drc only on a pending row that is now met; routing, lvs, slack and electrical open | 21 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; electrical (69 slew pins) and constrained (a scan path into the APB domain) fail, crossings only on a pending row that is now met; routing, drc, lvs, slack and levels open | 21 |
| Cycles per head per tile x lanes | at most 17,408 | 4,352 x 4 = 17,408 | 18 (bench workload) |
| BIST run length | under 40,000 cycles | 5,185 | 18 (bench mbist) |
| Merge latency | at most 10 cycles | 9 cycles for every row | 18 (own check) |
| Bank utilization | 54% of die area | 55.8% on the routed 226.0 x 138.8 um outline | 21 |
| Channels between banks | at most 12 um | 10.8 um | 11 |
| SLVT share | at most 35% | bank 24.1%, top 27.3% of the routed cells | 21 (own check) |
| Scan chains | 8 per bank, 4 at the spine, within 10% | bank 8 of 613 to 614 flops, spine 4 of 1,452 to 1,453; a pattern shifts through every chain of both routed netlists | 21 (own check) |
| Port register skew | as the port budgets allow | bank 29.0 ps; top 22.4 ps | 21 |
| Macro clock lead | about 50 ps ahead of the registers | bank macros 65.6 ps to 2.0 ps ahead of the registers' mean at SS | 21 |
| Static IR drop | 2% for both levels together (0.5% bank, 1.5% top) | bank 0.261% VDD, 0.184% VSS; top 1.095% VDD, 1.051% VSS; together 1.356% and 1.235% | 21 |
| Macro path setup slack | 60 ps with BIST and scan | bank worst 289.1 ps over 13 macros, top worst 512.5 ps over the 2 staging macros | 21 (own check) |
| Global route (the flow's own gate) | no overflow, setup and hold within 60 ps (top) or 170 ps (bank) before detailed routing | bank: 0 overflow, -51.4 ps and +12.0 ps at FF; top: 0 overflow, -2.2 ps and +6.2 ps at FF | 21 |
| Flat timing | reported in every mode at SS and FF | func and mbist: setup -50.2 ps at SS (108 endpoints), hold met; shift: hold -0.7 ps at SS and -35.5 ps at FF (2 endpoints); func and mbist at FF pass | 21 (own check) |
| Cells | about 26,000 per bank, 16,000 spine | bank 38,259 and top 45,289 placed after routing | 21 |
| Testbench, coverage, mutants | pass, 90% lines and branches | 16 runs pass; lines 99.7%, branches 99.2% over the bank's code; mutants pass at both levels (93% and 100% of control mutants in the bank with the added head pair), with three survivors listed in signoff/pending | 21, bank mutants after run 20 |

## What is closed and what is open

Closed:

- Specification, interface and design review (doc/).
- Bit-exact reference model with its real-valued check (`make model-check`).
- RTL of both levels at full size (LANES = 4), frozen at `3094a6a`, with four changes since for reports and a failing test.
- Self-checking testbench, 16 runs, passing under `signoff`, with coverage above 90% and the mutant checks passing at both levels. Gate-level simulation passes on the routed netlists of both levels (run 21).
- Constraints for the func, shift and mbist modes, and the flow from synthesis to GDS at both levels: floorplan, scan stitching, clock trees, global and detailed routing, fill, GDS and the bank's views for each corner. Stage sources are compared by checksum, so a new checkout beside a kept build folder repeats only the stages that changed.
- `make signoff` from a clean checkout builds both levels to GDS, runs `signoff run` on each in every mode and corner, and runs the own checks (run 21, about three and a half hours at 12 threads). Run 20 had stopped at the top's placement check, which now lets the `scan_in` false path through.
- Top setup (+1.7 ps) and func and mbist hold at the top are met, now that the top's tree is balanced on the routed bank's own views. The crossing check accepts `scan_in` outside shift, with the scan-enable check as its reason.
- Static IR drop: bank 0.261%, top 1.095%, 1.356% together against 2% (run 21).
- Macro paths keep at least 289.1 ps of setup slack in func, the scan chains shift every bit at both levels, the scan enables are held, the merge latency is 9 cycles, the four-state reset passes and the SLVT share is 24.1% and 27.3% (run 21).
- The project's own checks: floorplan, SLVT share, merge latency, four-state reset, scan shift, flat timing, macro-path margin, total IR drop, the bump feed points and the scan enables, each seen to fail on a bad input (runs 04, 05, 08 and the commits that add them).

Open (each listed in signoff/pending with its figure):

- Detailed routing to zero markers: 58 in the bank beside u_acc0's read data pins and 98 at the top beside u_stage0's, after twelve iterations. The drc (0 and 6) and lvs (9 and 11 shorts) misses follow from them.
- Bank setup -55.6 ps on the lanes' product path, and slew at both levels (179 bank pins and 69 top pins at SS). The ECO repair fixes setup and slew on its own estimates, but its incremental route left 774 markers after three iterations against the first route's 108 (run 20), so it stays off.
- One bank clock pin at 63.2 ps slew at TT against 60 ps, and the top's hold in shift, -0.7 ps on one scan path.
- A scan path from the main domain into the SI pin of an APB flop has no bound in func and mbist.
- Flat timing fails in four of six sessions (setup -50.2 ps at SS in func and mbist, hold -35.5 ps at FF in shift), the macro clock lead is off plan, three mutants survive that no input found reaches, and cell counts are above the plan's estimates.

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
