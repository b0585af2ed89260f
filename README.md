# dragontail-cdr

dragontail-cdr is the clock-recovery and time-interval-error (TIE) engine of one channel of an oscilloscope acquisition ASIC.
It takes sixteen 8-bit ADC samples per clk_in cycle, times every hysteresis-qualified edge to 1/64 sample, stores records of up to 4,096 edges in two ping-pong halves, runs a second-order golden PLL over each record on clk_div4 and streams one 16-bit TIE per edge over AXI4-Stream.
It is one flat block, `dragontail_cdr`, in ASAP7 at 1.125 GHz with 12 fakeram macros, built with OpenROAD-flow-scripts.

![final layout of release 2.0, r24](runs/r24_final.png)

Release 2.0 (tag `v2.0`) is signed off.
In r24 (runs/r24_release_2_0.rst), a clean checkout of commit 485323e with an empty build/, one uninterrupted `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` ran from synthesis to the last own check in 1 hour 27 minutes, and sign-off gave `SIGNOFF PASS dragontail_cdr: 28 passed` in the modes `func` and `shift` at SS, TT and FF, and the project's own checks after it gave `8 passed, 0 failed`.
`signoff run signoff/dragontail_cdr.toml --release` passed on r24's build, `make views views-check` passed on its final database, and signoff/pending is empty.
The tag `v2.0` is the commit that records r24; it differs from 485323e only in documents, records, runs/signoff.csv (r24's figures) and the flow checks' cases (scripts/check_cases.sh and two bad inputs under tests/cases/flow), none of which the build reads.

## Releases

| release | tag, commit | content | run | state |
|---|---|---|---|---|
| 1.0 | `v1.0`, 8827ed1 | the first closure of the frozen RTL | r10, r11 | not signed off (runs/r10_closure.rst) |
| 1.1 | `v1.1`, afcbc7c | closure with the pinned outline, tree balancing and the hold ECO | r13, r14 | signed off |
| 1.2 | `v1.2`, 9e9a72a | APB access errors as a functional ECO on release 1.1's final database | r16 | signed off |
| 2.0 | `v2.0`, built at 485323e | new base layers: the access-error rule in the RTL, and 67 clusters of spare cells | r24 (r22 failed electrical at FF) | signed off |

## Release 2.0: spare cells and the access-error rule in the RTL

The RTL of release 2.0 is release 1.1's with release 1.2's access-error rule merged in (doc/interface.rst, Access errors), frozen at commit 8b87de4 (doc/specification.rst, RTL freeze).
Its base layers carry 67 clusters of 18 spare cells, so that the next change can be made in the metal layers alone (doc/flow.rst, Spare cells).
The outline, floorplan, power grid, clock trunk and balancing, scan and hold sessions are release 1.1's, and the locked limits are unchanged.
The tree step now moves a register that the tree builder hangs on a branch net to a leaf net, and the ECO stage mends hold at FF and SS in both modes instead of func at FF alone (runs/r19_shift_hold_and_group.rst) and gives the driver of a net still over the transition limit a stronger cell (runs/r23_eco_transition.rst).

| spare cells (own check, `make check-spares`) | target | measured | run, commit |
|---|---|---|---|
| clusters and cells | a regular grid over the strip and the channels, below 3% of the standard cells | 67 clusters of 18 cells, 1,206 in all, 2.20% of 54,798 standard cells | r24, 485323e |
| spread | every logic cell within 15 um of a complete cluster | farthest logic cell 13.37 um, farthest free site 13.20 um | r24, 485323e |
| ties, scan, dont_touch | every input on a tie of its cluster, none on a chain | 0 faults; 67 spare flops, none on a chain | r24, 485323e |
| unchanged since placement | none removed, moved or resized | 1,206 of 1,206 kept in name, master and place from `3_2_place_iop` to the final database | r24, 485323e |
| leakage at SS (`make spare-power`) | none | 11.8 uW of the block's 2,522 uW under default activity | r24, 485323e |

## Targets and measured results of release 2.0

Every figure is from r24's sign-off or own checks (commit 485323e) unless the row says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, `func`, routed, SS / TT / FF | no violation | +21.6 / +133.2 / +194.2 ps | r24, 485323e |
| hold, `func`, routed, SS / TT / FF | no violation | +22.5 / +15.3 / +6.0 ps | r24, 485323e |
| hold, `shift`, routed, SS / TT / FF | no violation | +16.2 / +10.3 / +5.2 ps | r24, 485323e |
| setup, `shift` | no violation | +5,049.0 ps at SS | r24, 485323e |
| transition and capacitance at every pin (sign-off `electrical`) | Liberty limits (320 ps, 23.04 fF) | 13 of 13 items; worst transition 0.3081 ns at SS and 0.3107 ns at FF, worst capacitance 18.97 fF | r24, 485323e |
| clock insertion, skew and crossing pairs (clock report, extracted) | 420, 80, 80 ps | insertion 334.5 ps at SS and 231.8 ps at FF, skew 27.5 and 25.4 ps, crossing pairs within 22.7 and 25.5 ps over 9,653 pairs | r24, 485323e |
| crossing groups and port registers (clock report) | 25 / 20 ps, 25 ps | 0 of 14 groups over at SS and FF, worst spreads 9.9 ps and means 16.9 ps apart; port registers within 6.9 ps at SS and 5.8 ps at FF | r24, 485323e |
| clock-pin slew and the other clock items (sign-off `clocks`) | 60 ps at TT | 19 of 19 items pass, clock-pin slew 24.4 ps | r24, 485323e |
| placed instances | about 48,000 | 54,798 standard cells at the end, of which 4,013 hold buffers (3,939 from the hold sessions, 74 from the ECO stage) and 1,206 spare cells | r24, 485323e |
| die area and aspect (goals at RTL freeze) | 34,000 to 34,010 um2, 1.59 to 1.61 | 233.226 x 145.800 um = 34,004 um2, aspect 1.600 | r24, 485323e |
| utilization of the free core | 53% at freeze | 52.8% synthesized, 57.2% of the free core with 7,398 um2 of standard cells | r24, 485323e |
| SLVT share of instances | at most 28% | 11.6% (6,352 of 54,798 standard cells) | r24, 485323e |
| scan chains | 16, balanced, one clock each, no spare flop | 16 chains, 6,606 flip-flops, shifted clean; the 67 spare flops are on none | r24, 485323e |
| routing (sign-off `routing`) | no marker | 6 of 6 items, 0 router violations, 342,195 um of wire | r24, 485323e |
| LVS and DRC (sign-off `lvs`, `drc`) | pass | lvs 7 of 7, drc 3 of 3 (0 markers beyond the stock classes) | r24, 485323e |
| static IR drop | 3% per rail | 1.68% (10.6 mV) on VDD and 1.55% (9.75 mV) on VSS | r24, 485323e |
| power at the SS workload | none | 92.4 mW, of which 76.7 mW the estimate of the 12 SRAM macros, 6.4 mW the clock network and 2.8 mW leakage; the spares leak 11.8 uW (`make spare-power`, default activity) | r24, 485323e |
| equivalence, crossings, gate-level simulation, structure, sdc, constrained, exceptions | pass | all pass on the final netlist, with the spare cells in it | r24, 485323e |
| final netlist against the RTL (sign-off `rtl`) | pass | passes: 108 of 108 outputs; 6,812 of 6,847 register next states proved, the others without a difference in 64 random runs of 20,000 cycles | r24, 485323e |
| capture rate at the peak against N, loop rate | at least 6 edges per clk_in cycle, at least 1.0 per clk_div4 cycle | 6.000 and 1.000 | sign-off `bench`, r24, 485323e |
| bench runs on the RTL, `access_errors` among them | all pass | 13 of 13 items | sign-off `bench`, r24, 485323e |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30 with the edge-store entry bench, 29 of 30 (96.7%) by the design's own bench at `--release`, 17 of 20 in control | sign-off `mutants`, r24, 485323e |
| coverage of lines and branches | 90% | 99.3% of lines, 98.8% of branches | sign-off `coverage`, r24, 485323e |
| four-state simulation: divided clocks rise with clk_in edge by edge, no control output unknown after reset | pass | pass on the RTL and on the final netlist | `scripts/four_state.sh`, r24, 485323e |
| scan shift through every chain | all chains | 16 of 16 chains on the final database | `scripts/scan_shift.sh`, r24, 485323e |
| hand-off views read back (`make views-check`) | all | 7 of 7 items; both Liberty models within 0.0 ps of the block's 542 derated port slacks; largest shift 56.3 ps at SS and 33.4 ps at FF | r24's database, 485323e |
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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stage by stage under build/flow (doc/flow.rst); a stage reruns when the content of its inputs changes |
| `make place-report`, `cts-report`, `grt-report`, `route-report` | timing of a stage at SS and FF, one corner a session; place-report also draws the placement with the spare clusters |
| `make check-spares` | the spare cells of SPARE_DB by kind and cluster, their mix, ties, scan and spread, and that none changed since their placement (`SPARE_FLAGS=--legalized` judges the logic cells' distance too) |
| `make spare-power` | the spare cells' leakage at SS against the block's (SPARE_DB) |
| `make hold-parasitics` | hold at FF of the APB registers' worst endpoints (HOLD_MODE, shift by default) on the ECO stage's database, with its extraction, without the parasitics of their paths and with the placement estimate there |
| `make clock-report` | insertion, skew, crossing pairs and groups and port registers at SS and FF, from the extraction read back as SPEF (CLOCK_DB, by default the final database) |
| `make crossing-skew`, `make crossing-summary` | the clock arrival difference of every crossing pair at SS and FF against 80 ps, with the clock reports or from the ones already written |
| `make views`, `make views-check`, `make views-cases` | the hand-off views from the final database (doc/integration.rst), their read-backs, and each read-back on its bad input |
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

- The ECO stage mends transition by swaps at SS and by resizing a net's driver in its hold sessions; a net whose wire alone sets the slew, which no stronger driver brings under the limit, stops the stage (FLW-0978), and splitting such a net is not written.
- An ECO route costs 15 to 25 minutes however few nets change (r24: 15.3 minutes for 146 nets alone on the machine), because the detailed router's first two passes go over every tile of the die (doc/flow.rst, Route time of an ECO); the metal-only ECO will meet the same cost.
- A hold session that times nets whose pins changed since its SPEF was written reads them without parasitics, 1.8 to 12.5 ps pessimistic in r19's measurement; giving them the placement estimate (within 3.7 ps there) is left for the next ECO's hold sessions (doc/flow.rst, Functional ECO).
- The patch finder proves each reused net by exhaustive simulation over at most 18 leaves, and its own screen after a patch is random simulation; only sign-off's equiv check proves the result.
- The ECO route's check for listed nets without guides has not yet been seen to fail.
- `make check-cases` runs in neither CI nor `make signoff`, so a bad input that no longer fails its check is found only when the cases are run by hand; r23's run found two such cases (runs/r23_eco_transition.rst).
- The spare clusters lie on a regular grid, so one cluster serves from 5 to about 1,800 logic cells (r17); a change in the dense middle of the strip may need spares from two or three clusters.
- The spare flops' clocks are tied low, and the placement check, the hold sessions and the clock report leave them out by their names (`spare_c*_dff`), not by their ties.
- The Liberty models agree with the block exactly at the port constraints they were shifted to, and no check compares them at other port loads or input transitions.
- SRAM timing rests on typical-only views with a 10% derate (doc/integration.rst, SRAM models).

Three mutants survive the design's own bench in sign-off's mutant check, and none of them changes a port within the specification:

- the load enable of the edge store's read register only skips loads in cycles in which the loop does not sample it,
- the clear of the APB decode flag matters only for a setup phase longer than one cycle, which the APB protocol does not allow,
- the clk_in side's wait for the snapshot request to be seen low after a reset only delays the next snapshot by one pclk cycle.

A fourth, the dropped flag of a stored entry (bit 29) stuck at 0, shows at no port, because the loop reads only the time field and the trailer's flag takes another path.
The edge-store entry bench (tb/edge_entries_tb.sv) compares every entry written into the edge store's macros with the model's and catches it; it is sign-off's extra bench, which counts for mutants and coverage but not at a release, and it reaches the macros by a bind, which the design check does not examine.
