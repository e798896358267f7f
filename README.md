# Bukhara-ATTN

Bukhara-ATTN is a latent-compressed decode attention engine for an inference accelerator. It computes absorbed-form attention for two query heads over a sequence of latent tokens (512 FP8 E4M3 values and a 64-value BF16 rotary key per token), split over four identical bank partitions (`attn_bank`) that keep partial softmax state. A central spine (`bukhara_attn`) feeds the banks, merges their results with an exponent-shift rescale and sends each head's unnormalized vector and softmax sum to the up-projection array. The block is implemented in ASAP7 at 900 MHz (1.111 ns), for sign-off at SS, 0.63 V, 100 C with 5% OCV, with 54 SRAM macros, memory BIST over APB and scan in both levels.

![Placed bank partition](runs/pictures/attn_bank_place.png)

The picture shows the placed bank at LANES = 4 (run 09): the 13 macros drawn from their LEF sizes, tile buffer 0 along the north edge, buffer 1 along the south edge, the query and accumulator macros at the outer end and the pins on the spine-facing (east) edge.

**Status: not signed off.** The design is built through placement at both levels. The bank's clock tree stage runs, but its global route still overflows on the committed floorplan, so no routed database, GDS or full `signoff run` exists yet. The placement figures below come from commit `cf16d55` (run 09), whose flow and RTL are unchanged since; the others name their run.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS (bank) | 1.111 ns | worst slack -14.1 ps after placement (TNS -50.2 ps), ideal clocks | 09 |
| Main clock, setup at SS (top) | 1.111 ns | worst slack +9.0 ps after placement (func and mbist), ideal clocks | 09 |
| Hold at FF | 8 ps uncertainty | not run (needs the clock tree) | |
| Cycles per head per tile x lanes | at most 17,408 | 4,352 x 4 = 17,408 | bench workload |
| BIST run length | under 40,000 cycles | 5,185 | bench mbist |
| Merge latency | at most 10 cycles | 9 cycles for every row | 05 (merge latency check) |
| Bank utilization | 54% of die area | 52.0% after placement (212 x 148 um) | 09 |
| Channels between banks | at most 12 um | 10.82 um | 09 |
| SLVT share | at most 35% | bank 29.2%, top 26.1% after placement | 09 |
| Scan chains | 8 per bank, 4 at the spine, within 10% | bank 8 of 603 to 604 flops, spine 4 of 1,451 to 1,452, every chain shifted intact | 06, 08, 09 |
| Static IR drop | 2% per rail (0.5% bank, 1.5% top) | not run | |
| Macro path setup slack | 60 ps with BIST and scan | not run (needs the clock tree) | |
| Cells | about 26,000 per bank, 16,000 spine | bank 34,142 and spine 42,214 after synthesis, about 179,000 in all | 01, 06 |
| Testbench, coverage, mutants | pass | 11 runs pass; lines 99.1%, branches 98.0%; mutants 30 of 30 and 19 of 20, one survivor | 05 |

## What is closed and what is open

Closed:

- Specification, interface and design review (doc/).
- Bit-exact reference model with its real-valued check (`make model-check`).
- RTL of both levels at full size, with LANES = 4 chosen from the first synthesis (run 01).
- Self-checking testbench, 11 runs, passing under `signoff`, with coverage and mutants.
- Constraints for the func, shift and mbist modes, and the flow through placement on the designed floorplan at both levels (bank -14.1 ps, top +9.0 ps, within 5% of the period).
- The project's own checks: floorplan, SLVT share, merge latency, four-state reset and scan shift, each seen to fail on a bad input (runs 04, 05, 08).

Open (each listed in signoff/pending with its figure):

- Bank routing: global routing on M2 to M5 overflows with the committed floorplan (run 07). A floorplan with the accumulators turned east and the bank pins moved toward the center band routed globally without overflow but is not in the flow yet, since it changes the plan's floorplan and the bank port budgets.
- Clock trees (the bank's macros came out -46 to +18 ps against the registers, not 50 ps ahead), hold repair after routing, GDS, the routed bank abstract and views.
- Full `signoff run` at both levels, flat timing, static IR drop and the macro-path margin.
- The scan shift and four-state reset simulations on the routed netlists (both pass on the placed and synthesized ones).
- One mutant survivor that the ports cannot show (run 05).
- Cell counts above the plan's estimates: bank 34,142 against 26,000 and spine 42,214 against 16,000, of which the eight merge lanes are about 31,000.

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
| `make check-floorplan-attn_bank` | utilization, channels, pin sides, macro orientation, layers and chains |
| `make check-slvt-attn_bank` | SLVT share of the placed cells |
| `make merge-latency` | merge latency from the accumulator read to the result port |
| `make reset-x` | four-state reset simulation in Icarus |
| `make scan-shift` | scan shift simulation through every chain of the placed netlists |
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
| scripts/ | floorplan and SLVT checks |
| doc/ | specification, interface, design review and flow notes |
| runs/ | the run table, run records and pictures |
