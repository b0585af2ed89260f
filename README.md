# dragontail-cdr

dragontail-cdr is the clock-recovery and time-interval-error (TIE) engine of one channel of an oscilloscope acquisition ASIC.
It takes sixteen 8-bit ADC samples per clk_in cycle, times every hysteresis-qualified edge to 1/64 sample, stores records of up to 4,096 edges in two ping-pong halves, runs a second-order golden PLL over each record on clk_div4 and streams one 16-bit TIE per edge over AXI4-Stream.
It is one flat block, `dragontail_cdr`, in ASAP7 at 1.125 GHz with 12 fakeram macros, built with OpenROAD-flow-scripts.

![final layout of release 2.1, r27](runs/r27_final.png)

Release 2.1 (tag `v2.1`) is signed off.
In r27 (runs/r27_release_2_1.rst), a clean checkout of commit 675ad72 with an empty build/, one uninterrupted `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` ran from synthesis to the last own check in 1 hour 26 minutes, and sign-off gave `SIGNOFF PASS dragontail_cdr: 28 passed` in the modes `func` and `shift` at SS, TT and FF, and the project's own checks after it gave `8 passed, 0 failed`.
`signoff run signoff/dragontail_cdr.toml --release` passed on r27's build, `make views views-check` passed on its final database, and signoff/pending is empty.
The tag `v2.1` is the commit that records r27; it differs from 675ad72 only in documents, records, runs/signoff.csv (r27's figures), the generator of the integration manual's clock and budget tables with its make target (`scripts/integration_tables.py`, `make integration-tables`), and its bad input in `make views-cases`, none of which the build runs.

## Releases

| release | tag, commit | content | run | state |
|---|---|---|---|---|
| 1.0 | `v1.0`, 8827ed1 | the first closure of the frozen RTL | r10, r11 | not signed off (runs/r10_closure.rst) |
| 1.1 | `v1.1`, afcbc7c | closure with the pinned outline, tree balancing and the hold ECO | r13, r14 | signed off |
| 1.2 | `v1.2`, 9e9a72a | APB access errors as a functional ECO on release 1.1's final database | r16 | signed off |
| 2.0 | `v2.0`, built at 485323e | new base layers: the access-error rule in the RTL, and 67 clusters of spare cells | r24 (r22 failed electrical at FF) | signed off |
| 2.1 | `v2.1`, built at 675ad72 | new layout: the TIE stream at full rate under back-pressure; scan_en timed in `shift`; skew judged in pclk too | r27 (r25 and r26 stopped in the ECO stage) | signed off |

## Release 2.1: the TIE stream at full rate under back-pressure

The RTL of release 2.1 is release 2.0's with one change in the TIE store, frozen at commit a42de1a (specification, RTL freeze).
The drain register now holds a row of 16 TIEs until the stream takes it, and the macros read a held row again, so the stream runs at one beat per clk_in cycle whenever tie_tready is held at 1, after a stall of any length, and a consumer that is ready in every k-th cycle takes a beat every k cycles (interface description, Handshake).
The bench run `backpressure` checks it: a stall of four cycles after a packet's second beat, then a full record drained with tie_tready at 1 in every second cycle; on release 2.0's RTL it fails, with a gap of 12 cycles before beat 8 and 3,065 cycles for the record's 1,025 beats.
The change puts a load enable on the 256 bits of the drain register, more than the 67 AOI22 cells of the spare clusters, so release 2.1 is a new layout with release 2.0's outline, floorplan, power grid, clock trunk and balancing, scan, spare clusters and ECO stage.

Two targets are judged now that were not before.
constraints/shift.sdc leaves scan_en free, so sign-off times its paths to the SE pins of the 6,588 scan flip-flops in `shift` at SS, TT and FF against the 40% port budget, together with both inputs of every scan flop at the shift clock; test_mode is static and is timed in neither mode.
The clock report judges the skew of every clock, pclk included, against 80 ps at SS and FF.
The ECO route runs again when the detailed router stops on a pin without an access point (DRT-1231), with that pin's net routed again too (implementation flow, ECO).

The patch finder `flow/eco_patch.py` and the place step of `flow/eco_functional.tcl` made release 1.2's functional ECO; they stay in the tree outside the build and CI, and run at tag `v1.2` (commit 9e9a72a), where `make signoff` rebuilds release 1.2.

| spare cells (own check, `make check-spares`) | target | measured | run, commit |
|---|---|---|---|
| clusters and cells | a regular grid over the strip and the channels, below 3% of the standard cells | 67 clusters of 18 cells, 1,206 in all, 2.18% of 55,232 standard cells | r27, 675ad72 |
| spread | every logic cell within 15 um of a complete cluster | farthest logic cell 13.10 um, farthest free site 13.20 um | r27, 675ad72 |
| ties, scan, dont_touch | every input on a tie of its cluster, none on a chain | 0 faults; 67 spare flops, none on a chain | r27, 675ad72 |
| unchanged since placement | none removed, moved or resized | 1,206 of 1,206 kept in name, master and place from `3_2_place_iop` to the final database | r27, 675ad72 |
| leakage at SS (`make spare-power`) | none | 11.8 uW of the block's 2,528 uW under default activity | r27, 675ad72 |

## Targets and measured results of release 2.1

Every figure is from r27's sign-off or own checks (commit 675ad72) unless the row says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, `func`, routed, SS / TT / FF | no violation | +8.5 / +137.6 / +173.6 ps | r27, 675ad72 |
| hold, `func`, routed, SS / TT / FF | no violation | +16.4 / +12.3 / +4.7 ps | r27, 675ad72 |
| hold, `shift`, routed, SS / TT / FF | no violation | +14.2 / +9.6 / +4.7 ps | r27, 675ad72 |
| setup, `shift`, scan_en to the SE pins included | no violation | +4,628.3 / +4,884.5 / +5,016.9 ps, each from scan_en | r27, 675ad72 |
| transition and capacitance at every pin (sign-off `electrical`) | Liberty limits (320 ps, 23.04 fF) | 13 of 13 items; worst transition 0.3106 ns at SS and 0.2821 ns at FF, worst capacitance 20.14 fF | r27, 675ad72 |
| clock insertion and skew in every clock (clock report, extracted) | 420 ps, 80 ps | insertion 345.6 ps at SS and 239.5 ps at FF; skew at SS clk_in 23.6, clk_div2 27.6, clk_div4 22.0 and pclk 4.9 ps, at FF 19.0, 25.1, 18.8 and 4.4 ps | r27, 675ad72 |
| crossing pairs (clock report) | 80 ps | within 27.7 ps at SS and 22.8 ps at FF over 14,661 pairs | r27, 675ad72 |
| crossing groups and port registers (clock report) | 25 / 20 ps, 25 ps | 0 of 14 groups over at SS and FF; port registers within 10.3 ps at SS and 7.8 ps at FF | r27, 675ad72 |
| clock-pin slew and the other clock items (sign-off `clocks`) | 60 ps at TT | 19 of 19 items pass, clock-pin slew 21.5 ps | r27, 675ad72 |
| placed instances | about 48,000 | 55,232 standard cells at the end, of which 3,826 hold buffers (3,805 from the hold sessions, 21 from the ECO stage) and 1,206 spare cells | r27, 675ad72 |
| die area and aspect (goals at RTL freeze) | 34,000 to 34,010 um2, 1.59 to 1.61 | 233.226 x 145.800 um = 34,004 um2, aspect 1.600 | r27, 675ad72 |
| utilization of the free core | 53% at freeze | 53.2% synthesized, 57.5% of the free core with 7,442 um2 of standard cells | r27, 675ad72 |
| SLVT share of instances | at most 28% | 11.8% (6,492 of 55,232 standard cells) | r27, 675ad72 |
| scan chains | 16, balanced, one clock each, no spare flop | 16 chains of 307 to 453 flip-flops, 6,588 in all, shifted clean through the final layout; the 67 spare flops are on none | r27, 675ad72 |
| routing (sign-off `routing`) | no marker | 6 of 6 items, 0 router violations, 342,245 um of wire | r27, 675ad72 |
| LVS and DRC (sign-off `lvs`, `drc`) | pass | lvs 7 of 7, drc 3 of 3 (0 markers beyond the stock classes) | r27, 675ad72 |
| static IR drop | 3% per rail | 1.61% (10.2 mV) on VDD and 1.61% (10.1 mV) on VSS | r27, 675ad72 |
| power at the SS workload | none | 92.5 mW, of which 76.7 mW the estimate of the 12 SRAM macros, 6.5 mW the clock network and 2.8 mW leakage | r27, 675ad72 |
| equivalence, crossings, gate-level simulation, structure, sdc, constrained, exceptions | pass | all pass on the final netlist, with the spare cells in it | r27, 675ad72 |
| final netlist against the RTL (sign-off `rtl`) | pass | passes: 108 of 108 outputs; 6,623 of 6,829 register next states proved, the others without a difference in 64 random runs of 20,000 cycles | r27, 675ad72 |
| capture rate at the peak against N, loop rate | at least 6 edges per clk_in cycle, at least 1.0 per clk_div4 cycle | 6.000 and 1.000 | sign-off `bench`, r27, 675ad72 |
| stream rate under back-pressure (interface description, Handshake) | one beat per cycle with tie_tready at 1; one every k cycles with it at 1 in every k-th | bench run `backpressure` passes: 59 beats in 59 cycles after a stall of four, and a full record's 1,025 beats at one in two cycles; it fails on release 2.0's RTL | sign-off `bench`, r27, 675ad72 |
| bench runs on the RTL | all pass | 14 of 14 items (10 runs) | sign-off `bench`, r27, 675ad72 |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30 with the edge-store entry bench, 29 of 30 (96.7%) by the design's own bench, 17 of 20 in control | sign-off `mutants`, r27, 675ad72 |
| coverage of lines and branches | 90% | 99.3% of lines, 99.0% of branches | sign-off `coverage`, r27, 675ad72 |
| four-state simulation: divided clocks rise with clk_in edge by edge, no control output unknown after reset | pass | pass on the RTL and on the final netlist | `scripts/four_state.sh`, r27, 675ad72 |
| scan shift through every chain | all chains | 16 of 16 chains on the final database | `scripts/scan_shift.sh`, r27, 675ad72 |
| hand-off views read back (`make views-check`) | all | 7 of 7 items; both Liberty models within 0.0 ps of the block's 542 derated port slacks; largest shift 54.2 ps at SS and 32.2 ps at FF | r27's database, 675ad72 |
| every own check on its bad input (`make check-cases`) | each fails | 24 of 24 cases fail their check, pclk_skewed among them (pclk skew 193.0 ps) | r27's placed database and tree, 675ad72 |
| every view read-back and the integration tables' generator on its bad input (`make views-cases`) | each fails | 5 of 5 cases fail their item | r27's views, run after r27 with the scripts of `v2.1` |
| latency from the qualifying word to the store write | at most 18 clk_in cycles | at most 16, asserted in every bench run | RTL assertions |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface description, design review, implementation flow, integration manual |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, the edge-store entry bench, the four-state and scan benches, and the macro simulation models |
| model/ | bit-exact reference model, its tests and the case generator |
| tests/cases/ | generated bench cases and the flow checks' bad inputs |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's SDC built on func |
| flow/ | OpenROAD-flow-scripts configuration, stage hooks, floorplan, spare cells, power grid, scan stitch, clock trunk and balancing, hold sessions, ECO stage, the functional-ECO scripts, hand-off views |
| scripts/ | CI and sign-off drivers, the floorplan, scan, spare-cell, final-layout and clock checks, and the simulations |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | table of runs, a record of each run that decided something, and runs/signoff.csv |

## Tools

The project needs the installed `signoff` command (version 1.6), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Icarus Verilog, Verilator, KLayout, Python 3.11 with pytest, and the ASAP7 kit of the flow.
Only a SIGNOFF PASS of `signoff run signoff/dragontail_cdr.toml` signs the block off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off lock, design, bench, mutants and coverage, the flow through global placement with its checks, sign-off's early checks on the placed database, the floorplan and scan check and the spare-cell check; it ends with a line `N passed, M failed` |
| `make signoff` | the flow to GDS, then `scripts/signoff.sh`: the sign-off command in both modes at both corners, the clock report and crossing summary, the final-layout check, the spare-cell check and the four-state and scan shift simulations of the final layout; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stage by stage under build/flow (implementation flow); a stage reruns when the content of its inputs changes |
| `make place-report`, `cts-report`, `grt-report`, `route-report` | timing of a stage at SS and FF, one corner a session; place-report also draws the placement with the spare clusters |
| `make check-spares` | the spare cells of SPARE_DB by kind and cluster, their mix, ties, scan and spread, and that none changed since their placement (`SPARE_FLAGS=--legalized` judges the logic cells' distance too) |
| `make spare-power` | the spare cells' leakage at SS against the block's (SPARE_DB) |
| `make hold-parasitics` | hold at FF of the APB registers' worst endpoints (HOLD_MODE, shift by default) on the ECO stage's database, with its extraction, without the parasitics of their paths and with the placement estimate there |
| `make clock-report` | insertion, skew, crossing pairs and groups and port registers at SS and FF, from the extraction read back as SPEF (CLOCK_DB, by default the final database) |
| `make crossing-skew`, `make crossing-summary` | the clock arrival difference of every crossing pair at SS and FF against 80 ps, with the clock reports or from the ones already written |
| `make views`, `make views-check`, `make views-cases` | the hand-off views from the final database (integration manual), their read-backs, and each read-back and the integration tables' generator on its bad input |
| `make integration-tables RUN=rNN` | the insertion table, both port-budget tables, the top's duties and the shift hold sentence of the integration manual, as RST, from the views and the clock reports of the build |
| `make check-final` | SLVT share, outline, utilization and instance count of the final database (FINAL_DB) |
| `make check-floorplan`, `make check-cases` | the floorplan and scan check, and every own check on its bad input under tests/cases/flow |
| `make layout-picture` | a picture of the final GDS |
| `make cases` | regenerates tests/cases from the reference model |
| `scripts/four_state.sh rtl` or `scripts/four_state.sh NETLIST or ODB` | the four-state reset simulation in Icarus |
| `scripts/scan_shift.sh [NETLIST or ODB] [STITCH_REPORT]` | shifts patterns through every scan chain |
| `make function` | sign-off's function checks alone |

build/ is a link to a folder under /var/cache on the machine that runs the flow, so a fresh checkout starts empty.

An earlier release is rebuilt from a clean checkout of its tag, with build/ linked to an empty folder of its own:

```
git clone REPOSITORY dragontail-1.2 && cd dragontail-1.2 && git checkout v1.2
mkdir -p /var/cache/dragontail/v1.2-build && ln -s /var/cache/dragontail/v1.2-build build
make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
```

At `v1.1` this builds release 1.1 and signs it off; at `v1.2` it builds release 1.1's stages, makes the release 1.2 ECO on its final database and signs the ECO'd layout off.

## Open items

signoff/pending is empty. What stays weak, as read from the runs:

- The ECO stage mends transition by swaps at SS and by resizing a net's driver in its hold sessions; a net whose wire alone sets the slew, which no stronger driver brings under the limit, stops the stage (FLW-0978), and splitting such a net is not written. r25 stopped so on a select of the stream's beat multiplexer with 66 loads at 392.9 ps (runs/r25_backpressure_trial.rst); in r26 and r27, built from commit a42de1a's RTL on, no net stopped the hold sessions.
- The ECO route's answer to DRT-1231, a route of the named pins' nets too, has been seen on one pin only (r27: the scan input of `u_apb_regs.cfg_ki[7]`, routed clean at the second attempt, which cost 12.8 minutes more); why the pin lost its access point was not found, and the stage time file labels the attempts `eco hold route $attempt`.
- test_mode is static by the interface and is timed in neither mode; a top that changes it during a test has no timing from the block.
- func setup at SS is +8.5 ps in r27, 13.1 ps less than release 2.0's, on the same pair of registers (the TIE store's drain count to the stream's row buffer, clk_div4 to clk_in), 23 cells with a select of 77 loads near its end (runs/r27_release_2_1.rst); the path was not restructured.
- An ECO route costs 15 to 25 minutes however few nets change (r24: 15.3 minutes for 146 nets alone on the machine), because the detailed router's first two passes go over every tile of the die (implementation flow, Route time of an ECO); the metal-only ECO will meet the same cost.
- A hold session that times nets whose pins changed since its SPEF was written reads them without parasitics, 1.8 to 12.5 ps pessimistic in r19's measurement; giving them the placement estimate (within 3.7 ps there) is left for the next ECO's hold sessions (implementation flow, Functional ECO).
- The patch finder proves each reused net by exhaustive simulation over at most 18 leaves, and its own screen after a patch is random simulation; only sign-off's equiv check proves the result.
- The ECO route's check for listed nets without guides has not yet been seen to fail.
- `make check-cases` runs in neither CI nor `make signoff`, so a bad input that no longer fails its check is found only when the cases are run by hand; r23's run found two such cases (runs/r23_eco_transition.rst), and on r27's databases all 24 failed as they must.
- The spare clusters lie on a regular grid, so one cluster serves from 5 to about 1,800 logic cells (r17); a change in the dense middle of the strip may need spares from two or three clusters.
- The spare flops' clocks are tied low, and the placement check, the hold sessions and the clock report leave them out by their names (`spare_c*_dff`), not by their ties.
- The Liberty models agree with the block exactly at the port constraints they were shifted to, and no check compares them at other port loads or input transitions.
- SRAM timing rests on typical-only views with a 10% derate (integration manual, SRAM models).

Three mutants survive the design's own bench in sign-off's mutant check, and none of them changes a port within the specification:

- the TIE store's `read_valid` stuck at 1 in its test for a free drain register changes nothing: it is 0 only before a record's first read, when the drain register is empty too, and after its last row, when no read is asked for,
- the clear of the APB decode flag matters only for a setup phase longer than one cycle, which the APB protocol does not allow,
- the clk_in side's wait for the snapshot request to be seen low after a reset only delays the next snapshot by one pclk cycle.

A fourth, the dropped flag of a stored entry (bit 29) stuck at 0, shows at no port, because the loop reads only the time field and the trailer's flag takes another path.
The edge-store entry bench (tb/edge_entries_tb.sv) compares every entry written into the edge store's macros with the model's and catches it; it is sign-off's extra bench, which counts for mutants and coverage but not at a release, and it reaches the macros by a bind, which the design check does not examine.
