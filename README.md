# Bukhara-ATTN

Bukhara-ATTN is a latent-compressed decode attention engine for an inference accelerator. It computes absorbed-form attention for two query heads over a sequence of latent tokens (512 FP8 E4M3 values and a 64-value BF16 rotary key per token), split over four identical bank partitions (`attn_bank`) that keep partial softmax state. A central spine (`bukhara_attn`) feeds the banks, merges their results with an exponent-shift rescale and sends each head's unnormalized vector and softmax sum to the up-projection array. The block is implemented in ASAP7 at 900 MHz (1.111 ns), for sign-off at SS, 0.63 V, 100 C with 5% OCV, with 54 SRAM macros, memory BIST over APB and scan in both levels.

![Routed top level](runs/pictures/bukhara_attn_route.png)

The picture shows the routed top level of run 33: the four bank outlines with their 52 macros, mirrored so that their pins face the 64.8 um spine, the spine's units with the two staging macros at its middle, and the top's M6 and M7 routes. The spine is repeated at 1.6x on the right. The bank's own layout is in `runs/pictures/attn_bank_route.png`.

**Status: signed off on the current RTL, constraints and flow, in a kept build folder.** Run 33, `make signoff` on commit `0b9741a`, gave SIGNOFF PASS at both levels (29 checks each) and every own check passed, the flat timing in every mode at SS and FF included. Its bank is run 31's routed bank and its top is run 32's routes after the top's ECO stages of `0b9741a`, which add the bank's hold offsets to the hold targets of the endpoints that bank outputs drive. `make signoff` has not been run from a clean checkout of the current commit; run 29 did that for release 1.0 (`cee2239`). The records are `runs/33-layout.rst`, `runs/32-layout.rst`, `runs/31-layout.rst` and `runs/29-signoff.rst`.

**Release 1.0** is tagged `v1.0`. It holds the layouts and sign-off of run 28, run 28's bank views under handoff/, and `make handoff`, which built the whole hand-off set from run 28's files. On the current commit, handoff/ holds run 31's bank views and their hold offsets.

**RTL freeze:** the RTL is frozen at commit `3094a6a`. After it, an RTL change needs a reason from a report, a review or a failing test, named in its commit. Seven changes have been made since: per-lane copies of the lanes' operand selects (`b509fbb`, global-route setup of run 17), registered fill column selects (`6c51cad`, the bank's worst path in runs 17 and 18), the lanes' word selects in one block per lane (`b8786be`, the four-state reset simulation failed to elaborate), one BIST data register per bank macro (`60ffb95`, mbist setup -428.9 ps in run 18), a stage of its own for the lanes' multipliers and a feed without select or negation (`bf9ac53`, run 21's sign-off report: -55.6 ps and -53.1 ps), the feed's leading zero count as a tree (`435e36e`, the feed path at run 22's clock tree), and two mends found at the ports (`a7bc3c0`): a QUERY restart that lost the query pointer to the upper word of the previous QUERY's last beat, and a DESC_ERROR clear that acted after a main reset. Each has a phase of the testbench that failed before the mend.

## Targets and results

Figures marked 33 come from run 33, `make signoff` on commit `0b9741a`, whose bank is run 31's routed bank and whose top is run 32's routes after run 33's ECO stages. Figures marked 31 or 32 alone come from the flow's own reports of the run that built that layout (run 31's bank, run 32's top routes), which run 33 kept.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 33 (bank of 31) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, reading the bank through its views | 33 |
| Main clock, setup at SS | 1.111 ns | bank +14.9 ps, top +1.1 ps, in func and mbist; flat +1.1 ps | 33 |
| Hold | 8 ps uncertainty | bank +11.3 ps at FF, top +6.3 ps at FF and +6.1 ps at SS in shift, on the bank's views; flat +3.8 ps at SS and +6.3 ps at FF | 33 |
| Slew and capacitance | 320 ps, Liberty limits | met at both levels in every mode and corner; worst slew 0.285 ns (bank) and 0.284 ns (top) at SS | 33 |
| Clock pin slew | 60 ps at TT | bank 40.8 ps, top 33.2 ps | 33 |
| Router markers, drc, lvs | none | 0 at both levels after the ECO route; drc, lvs and routing pass | 31, 33 |
| Cycles per head per tile x lanes | at most 17,408 | 4,352 x 4 = 17,408 | 33 (bench workload) |
| BIST run length | under 40,000 cycles | 5,185 | 33 (bench mbist) |
| Merge latency | at most 10 cycles | 9 cycles for every row | 33 (own check) |
| Bank utilization | 54% of die area | 52.2% of the routed 226.0 x 138.8 um outline, macros and cells | 33 (own check, bank of 31) |
| Channels between banks | at most 12 um | 10.8 um | 33 (own check) |
| SLVT share | at most 35% | bank 23.1% (9,228 of 40,016), top 26.9% (12,607 of 46,826) of the routed cells | 33 (own check) |
| Scan chains | 8 per bank, 4 at the spine, within 10% | bank 8 of 633 flops, spine 4 of 1,453; a pattern shifts through every chain of both routed netlists | 33 (own check) |
| Port register skew | as the port budgets allow (at most 55.6 ps in func and mbist) | bank 39.0 ps, top 18.6 ps at SS (sign-off's clocks check) | 33 |
| Macro clock lead | what the tree gives, with hold met at FF (specification, Macro hold) | bank macros from 67.7 ps ahead of the registers' mean to 2.6 ps after it at SS (the flow's final clock report); bank hold at FF +11.3 ps | 31, 33 |
| Static IR drop | 2% for both levels together (0.5% bank, 1.5% top) | bank 0.363% VDD, 0.329% VSS; top 1.312% VDD, 1.219% VSS; together 1.675% VDD and 1.548% VSS | 33 (own check) |
| Macro path setup slack | 60 ps with BIST and scan | bank worst 206.8 ps over 13 macros, top worst 518.9 ps over the 2 staging macros | 33 (own check) |
| Flat timing | met in every mode at SS and FF | met: setup +1.1 ps at SS (func, mbist), shift setup +431.2 ps; hold +3.8 ps at SS (`u_bank_se/u_drain/part_data[97]` to `u_merge/g_lane[3].term[97]`, every mode) and +6.3 ps at FF | 33 (own check) |
| Global route (the flow's own gate) | no overflow, setup and hold within 60 ps (top) or 170 ps (bank) before detailed routing | bank: 0 overflow, -24.3 ps and +12.0 ps at FF; top: 0 overflow, +8.7 ps and +9.1 ps at FF | 31, 32 |
| Cells | planned size corrected with LANES at its minimum of 4 (specification, Bank area): about 38,300 per bank and 45,300 in the spine, 198,000 in all | bank 40,016 and top 46,826 routed, 206,890 in all; the table by unit in the specification is run 28's | 31, 33 |
| Testbench, coverage, mutants | pass, 90% lines and branches | 16 runs pass; lines 99.7% and branches 99.3% over the bank's code, 99.0% and 97.9% over both levels; mutants 93.3% (bank) and 96.7% (top), control mutants 100%, with three survivors listed in signoff/pending. Gate-level simulation passes on the routed netlists of both levels | 33 |

The macro paths, the power, the IR drop and the macro clock lead rest on the typical-only fakeram views and are estimates.

## What is closed and what is open

Closed:

- Sign-off of both levels and every own check in run 29, one `make signoff` from a clean checkout of release 1.0, as above.
- Sign-off of the current RTL, constraints and flow in run 33, `make signoff` on `0b9741a` in a kept build folder: SIGNOFF PASS at both levels (29 checks each) and every own check passed (floorplan, SLVT share, merge latency, BIST select, four-state reset, scan shift with its tables, scan enables, flat timing in every mode at SS and FF, macro paths, total IR drop). The bank's layout is run 31's, whose views are committed under handoff/. After the hold offsets joined the committed hand-off files (`84f7fdd`), the bank's sign-off ran again at `654cca1` and gave SIGNOFF PASS (29 checks).
- The RTL mends of `a7bc3c0`, with the testbench phases that failed before them (back_to_back and reset_main), and the BIST select's multicycle paths with `make bist-select`.
- Specification, interface, design review, flow notes, integration notes and the test pin map (doc/). The specification states the corrected planned size with tables of cells by unit (run 28), and the macro clock lead as what the routed bank's tree gives.
- Bit-exact reference model with its real-valued check (`make model-check`).
- RTL of both levels at full size (LANES = 4), frozen at `3094a6a`, with seven changes since for reports and failing tests.
- Self-checking testbench, 16 runs, passing under `signoff`, with coverage above 90% and the mutant checks passing at both levels, and gate-level simulation on the routed netlists.
- Constraints for the func, shift and mbist modes, and the flow from synthesis to GDS at both levels: floorplan, scan stitching, clock trees, global and detailed routing, the ECO stage on the routed databases, fill, GDS and the bank's views for each corner. Stage sources are compared by checksum, so a new checkout beside a kept build folder repeats only the stages that changed.
- The ECO stage repairs slew, capacitance and hold on the extracted routing and reroutes only the changed nets, and the nets whose wires lie on a new, resized or moved cell's shapes (`46033d2`, the cause of run 30's short). In run 31's bank that was 273 changed nets and 29 nets over 105 changed cells, routed to zero markers. At the top, two more ECO stages mend hold on the routed parasitics: `eco_bank_hold` at the endpoints that bank outputs drive, counting each bank output's hold offset (`0b9741a`, for run 32's flat hold miss), and `eco_shift` at the checks that shift alone has (`fec1209`, for run 31's top sign-off miss in shift).
- The bank's hold offsets: the views time hold from each bank output by the maximum analysis, and `make hold-offsets-attn_bank` writes, for each output at SS and FF, how much later that is than the bank's minimum analysis (20.6 to 32.4 ps at SS on run 31's bank). They go with the views into build/handoff and, by `make update-handoff-views`, into handoff/, where the bank's sign-off compares them with the built ones (`84f7fdd`).
- `make handoff` writes the bank's LEF and Liberty, its port budgets, the assembled GDS with a check that every bank instance holds the bank's layout, both netlists, SPEF at every corner, an SDC per mode and the flat timing reports (built from run 28's files, and again from run 33's). The bank's views and hold offsets are committed under handoff/ and compared with the built ones by `signoff run`.
- The scan chain and fail-map tables of the test pin map are generated from the routed netlists (`make test-tables`), and `make scan-shift` fails when they differ from the netlists.
- The project's own checks: floorplan, SLVT share, merge latency, the BIST select's cycle rule, four-state reset, scan shift with its tables, flat timing, macro-path margin, total IR drop, the bump feed points and the scan enables, each seen to fail on a bad input (runs 04, 05, 08, 22 and the commits that add them).
- Timing exceptions: every one has its reason beside it in the constraints. The BIST select is timed in func and mbist, with a multicycle path of three cycles from each select register to its macros that `make bist-select` holds to the specification's cycle rule (section Memory BIST).

Open:

- `make signoff` from a clean checkout has not been run on the current commit. Run 33 ran it in a build folder that kept run 31's bank and run 32's top routes. Those were built by the same RTL, constraints and flow scripts as the current commit, but for the split of the views' session into `view_session.tcl`, whose views came out byte-equal to run 31's; whether a clean build gives the same layouts was not tried.
- Three mutants survive that no input found reaches. Each stands in signoff/pending with its reason, and the design was not changed for them.
- The SRAM macros have typical-only timing views and no layout, so macro timing, power and IR figures are estimates, and DRC and LVS treat the macros as black boxes.
- The top's ECO counts a bank output's hold offset exactly as the bank's own analysis gives it, but the flat timing differs from that count by a few picoseconds: run 33's ECO left `u_merge/g_lane[3].term[97]` at 5 ps or more on its count, and the flat timing reads +3.8 ps there. The 5 ps target covers it in this run, and the flat timing is the check.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which is the only judge of sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with read_slang), Verilator 5, Icarus Verilog 12 or later, KLayout, Python 3 and GNU make. The ASAP7 platform of OpenROAD-flow-scripts provides the cells and the fakeram macros; no kit file is kept here.

## Use

The test command is `bash .ci/run`. It runs the testbench with coverage and mutants, the BIST select monitor, the bank's flow through placement with the floorplan and SLVT checks, and the early sign-off of both levels.

| Target | What it does |
|---|---|
| `make function` | testbench, coverage and mutants through `signoff` |
| `make model-check` | the reference model's own check |
| `make synth-attn_bank place-attn_bank` | the bank through placement in build/attn_bank |
| `make synth-bukhara_attn place-bukhara_attn` | the top through placement in build/bukhara_attn (needs the bank abstract) |
| `make cts-<level> grt-<level> route-<level> gds-<level>` | clock tree, global route, detailed route with ECO and final stage, and GDS of a level |
| `make cts-bukhara_attn TOP_TREE_VIEWS=grt` | the top's tree and routes on early views of the bank's global route, so that the top can start before the bank is routed |
| `make views-attn_bank` | the routed bank's LEF and its Liberty view at SS, TT and FF, each in a session of its own |
| `make hold-offsets-attn_bank` | each bank output's hold offset at SS and FF: how much later the views time it than the bank's minimum analysis |
| `make signoff` | both levels from synthesis to GDS, `signoff run` on each, then the own checks; build/signoff/summary holds every verdict |
| `make signoff-attn_bank signoff-bukhara_attn` | `signoff run` on one level (the top's with the routed bank's views, abstract and GDS) |
| `make flat-timing` | flat timing of both levels in sta, every mode at SS and FF, from the sign-off runs' netlists and SPEF, with the port budgets counted from the registers that the top's sign-off chose |
| `make scan-enable` | shows that every scan enable is held low in func and mbist, the reason for the bound on `scan_in` outside shift |
| `make macro-paths ir-total` | setup slack into and out of every macro against 60 ps, and both levels' IR drop added against 2% |
| `make bumps` | writes the top's bump feed points for the IR analysis (signoff/bukhara_attn.bumps.toml) |
| `make check-floorplan-attn_bank` | utilization, channels, pin sides, macro orientation, layers and chains |
| `make check-slvt-<level>` | SLVT share of the placed cells (`STAGE_DB=6_final.odb` for the routed ones) |
| `make merge-latency` | merge latency from the accumulator read to the result port |
| `make bist-select` | the testbench's BIST runs with a monitor of the BIST select's cycle rule, the ground of its multicycle paths |
| `make reset-x` | four-state reset simulation in Icarus |
| `make scan-shift` | scan shift simulation through every chain of the placed netlists (the routed ones under `make signoff`), and the test pin map's tables held to them |
| `make test-tables` | writes the chain and fail-map tables of doc/test.rst from the netlists |
| `make handoff` | the hand-off set in build/handoff after `make signoff`; `make update-handoff-views` copies the bank's views and hold offsets into handoff/ |
| `make cell-tables RUN=<n>` | the specification's tables of cells by unit, from a whole run |
| `make picture-route-<level>` | redraws the routed layout picture in runs/pictures |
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
| doc/ | specification, interface, design review, flow notes, integration notes and the test pin map |
| handoff/ | the hand-off make steps and the committed bank views and hold offsets |
| runs/ | the run table, run records and pictures |
