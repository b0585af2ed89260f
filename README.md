# dragontail-cdr

dragontail-cdr is the clock-recovery and time-interval-error (TIE) engine of one channel of an oscilloscope acquisition ASIC.
It takes sixteen 8-bit ADC samples per clk_in cycle, times every hysteresis-qualified edge to 1/64 sample, stores records of up to 4,096 edges in two ping-pong halves, runs a second-order golden PLL over each record on clk_div4 and streams one 16-bit TIE per edge over AXI4-Stream.
It is one flat block, `dragontail_cdr`, in ASAP7 at 1.125 GHz with 12 fakeram macros, built with OpenROAD-flow-scripts.

![final layout of release 1.2](runs/r15_final.png)

Release 1.2 is **signed off**: in r16 (runs/r16_release_1_2.rst), a clean checkout of commit 3547aec whose release 1.1 stages `make final` had built first, `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` made the release 1.2 ECO on release 1.1's final database and gave SIGNOFF PASS for the ECO'd layout in the modes `func` and `shift` at SS, TT and FF, with 29 checks passed and the figures recorded in runs/signoff.csv, and the project's own checks after it pass (8 of 8).
r15 (runs/r15_eco_trial.rst), the same ECO in a working build, gave the same figures.
`signoff run signoff/dragontail_cdr_eco.toml --release` passed with 30 checks and the pending list empty, on r15's layout against r13's recorded figures and on r16's against its own (record 20 of 20), and release 1.2 is the commit tagged `v1.2`.
signoff/pending is empty.

## Release 1.2: APB access errors

From release 1.2 an APB read or write of an offset outside the register map (0x028 to 0xFFC) and a write to a read-only register complete with PSLVERR in the normal response cycle, and change nothing (doc/interface.rst, Access errors).
Release 1.1 completed both without an error.

The change is a functional ECO on release 1.1's final database, and rtl/, tb/ and release 1.1's flow stay as they were, so `make final` still rebuilds release 1.1.
The RTL and testbench changes are eco/rtl.patch and eco/tb.patch, which make applies to a copy under build/apb_error.
The copy is synthesised with the flow's own settings, and flow/eco_patch.py copies the one changed register input's fan-in cone into the routed database, reusing only nets proved equal, and removes the gates left without a load.
flow/eco_functional.tcl places the new cells with every other cell locked, adds hold buffers at FF and SS in both modes and routes only the changed nets (doc/flow.rst, Functional ECO).
signoff/dragontail_cdr_eco.toml judges the result with the same locked limits, a [frozen] table on release 1.1's final database and the ECO's own goals.

| ECO target | limit | measured | run, commit |
|---|---|---|---|
| cells added by the functional patch | at most 100 | 17 (`scripts/eco_budget.py`) | r16, 3547aec |
| cells removed by the functional patch | at most 50 | 5, the old next-state logic of `u_apb_regs.apb_pslverr`, listed under `except` | r16, 3547aec |
| cells added in all, with the hold buffers (sign-off `frozen`, `goals`) | at most 200 | 30: 17 of the patch and 13 hold buffers, all in `shift` at FF | r16, 3547aec |
| start cells moved | 0 | 0; [frozen] passes 7 of 7 items (ports, pins, pin order, outline, placement, clock tree) | r16, 3547aec |
| cells resized, nets routed again | recorded | 0 resized; 63 nets routed again by the ECO, sign-off counts 107 nets whose wires differ from release 1.1's | r16, 3547aec |
| clock report and crossing pairs of the ECO'd layout (own checks) | 420, 80, 80 ps; groups 25 / 20 ps | insertion 345.2 ps at SS and 243.8 ps at FF, skew 32.9 and 25.3 ps, 9,653 crossing pairs within 29.9 and 18.9 ps, 0 of 14 groups over, port registers within 9.6 ps | r16, 3547aec |
| SLVT share, outline and utilization of the ECO'd layout (own check) | at most 28% | 6,444 of 54,065 standard cells SLVT (11.9%), the same outline, 56.5% of the free core | r16, 3547aec |
| hand-off views of the ECO'd database read back (`make views-check`) | all | 7 of 7 items; both Liberty models within 0.0 ps of the block's 542 derated port slacks | r15's database, d44fb9d |
| new rule in the bench, and the bench on release 1.1's RTL | passes, and fails on 1.1 | `access_errors` passes on the patched RTL and the ECO'd netlist; on release 1.1's RTL it fails with `unmapped offset: write of 0x028 completed without PSLVERR` | runs/r15_eco_trial.rst |

Timing of the ECO'd layout from sign-off, and release 1.1's (r13, r14) before it:

| mode, check | release 1.1, SS / TT / FF | release 1.2, SS / TT / FF | run, commit |
|---|---|---|---|
| func, setup | +16.1 / +146.5 / +197.9 ps | +15.5 / +146.5 / +197.7 ps | r16, 3547aec |
| func, hold | +20.1 / +13.7 / +5.4 ps | +16.5 / +13.5 / +5.4 ps | r16, 3547aec |
| shift, setup | +4,939.3 ps at SS | +4,949.8 ps at SS | r16, 3547aec |
| shift, hold | +6.6 / +4.2 / +1.8 ps | +16.7 / +10.5 / +5.4 ps | r16, 3547aec |

Sign-off of the ECO'd layout (r16, commit 3547aec) passed 29 checks with none open, and r15's 30 with its record check: equiv (6,618 registers' next states proved equal to the patched copy's netlist), rtl, gatesim (18 of 18 runs, `access_errors` among them), bench (13 of 13), crossings, structure, electrical, routing (0 router violations), drc, lvs, frozen, goals and record.
Its other figures are within 0.1% of release 1.1's: 54,065 standard cells of 7,310.8 um2, 336,768 um of wire, 92.4 mW, IR drop 1.48%, the same die of 34,004 um2.
Mutants reached 30 of 30 with the edge-store entry bench (96.7% by the design's own bench) and 17 of 20 in control, and coverage 99.3% of lines and 98.8% of branches, on the patched design.

## Release 1.1

Release 1.1 (tag `v1.1`) was signed off: `make signoff-1.1` gives SIGNOFF PASS in the modes `func` and `shift` at SS, TT and FF, with 28 checks passed, and the project's own checks after it pass (7 of 7).
That is run r13 (runs/r13_eco_hold.rst): r12, a clean checkout built with `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from commit 8827ed1 and, from the clock tree on, commit d4790e2 (runs/r12_closure.rst), whose routed database went through the ECO stage of commit 7e66725 and then the final stage and sign-off.
r14 (runs/r14_release_1_1_confirmed.rst) then built a clean checkout of commit afcbc7c without interruption by `make signoff NUM_CORES=8` in 3 hours 3 minutes: SIGNOFF PASS with 29 checks passed and the record at 20 of 20 figures, the own checks 7 of 7, and every figure of the table below equal to r13's.
Its database is r13's 6_final.odb, which is the start of the release 1.2 ECO.
`signoff run signoff/dragontail_cdr.toml --release` on r13's layout gave SIGNOFF PASS with 29 checks passed, with the pending list empty: once at commit 781ebc6, whose runs/signoff.csv still held r10's figures, and again at commit 85f0eab with r13's, its record check finding all 20 recorded figures within their tolerances both times.

Release 1.0 (tag `v1.0`) was the layout of r10 and was not signed off; its failures and their fixes are in runs/r10_closure.rst and runs/r12_closure.rst.
The RTL is frozen at commit 9dcbbcc (doc/specification.rst, RTL freeze), and release 1.2 changes it only by a patch in eco/.

## Targets and measured results of release 1.1

Every figure is from r13's sign-off (commit 7e66725 for the ECO stage, d4790e2 for the clock tree and route) unless the row says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, `func`, routed, SS / TT / FF | no violation | +16.1 / +146.5 / +197.9 ps | r13, 7e66725 |
| hold, `func`, routed, SS / TT / FF | no violation | +20.1 / +13.7 / +5.4 ps | r13, 7e66725 |
| hold, `shift`, routed, SS / TT / FF | no violation | +6.6 / +4.2 / +1.8 ps | r13, 7e66725 |
| setup, `shift` | no violation | +4,939.3 ps at SS | r13, 7e66725 |
| transition and capacitance at every pin (sign-off `electrical`) | Liberty limits (320 ps) | 13 of 13 items; worst transition 313.6 ps at SS; scan_en is a buffer tree of 8 levels with at most 62 loads a net (r12 placement) | r13, 7e66725 |
| clock insertion, skew and crossing pairs (clock report, extracted) | 420, 80, 80 ps | insertion 345.6 ps at SS and 243.8 ps at FF, skew 32.5 and 25.3 ps, crossing pairs within 29.3 and 18.7 ps over 9,653 pairs (runs/r13_crossing_skew.txt) | r13, 7e66725 |
| crossing groups and port registers (clock report) | 25 / 20 ps, 25 ps | 0 of 14 groups over at SS and FF, means at most 10.5 ps apart (SS); port registers within 9.6 ps; r10 had 3 groups over, 28.8 ps apart | r13, 7e66725 |
| SRAM clock arrival against its leaf's registers | none (feeds the groups above) | -0.1 to +2.5 ps at SS in the placement estimate, with a buffer of its own for each SRAM; r10 had the clk_div2 SRAMs up to 21 ps after the clk_div2 mean (extracted) | r12, d4790e2 |
| clk_div4 sink spread | 80 ps | 23.2 ps at SS and 24.0 ps at FF, extracted; r08 had 96.0 ps at SS | r13, 7e66725 |
| clock-pin slew and the other clock items (sign-off `clocks`) | 60 ps at TT | 19 of 19 items pass, clock-pin slew 32.3 ps | r13, 7e66725 |
| placed instances | about 48,000 | 54,040 standard cells at the end, of which 4,318 hold buffers from the hold sessions and 22 from the ECO stage (r08: 58,341 with 8,780) | r13, 7e66725 |
| die area and aspect (goals at RTL freeze) | 34,000 to 34,010 um2, 1.59 to 1.61 | 233.226 x 145.800 um = 34,004 um2, aspect 1.600 | r13, 7e66725 |
| utilization of the free core | 53% at freeze | 52.8% synthesized, 56.5% of the free core with 7,309 um2 of standard cells | r13, 7e66725 |
| SLVT share of instances | at most 28% | 11.9% (6,441 of 54,040 standard cells) | r13, 7e66725 |
| scan chains | 16, balanced, one clock each | 7 clk_in of 434 or 435, 6 clk_div2 of 389 or 390, 2 clk_div4 of 461 or 462, 1 pclk of 307 flops | r13, 7e66725 |
| routing (sign-off `routing`) | no marker | 6 of 6 items, 0 router violations, 336,681 um of wire | r13, 7e66725 |
| LVS (sign-off `lvs`) | pass | 7 of 7 items | r13, 7e66725 |
| static IR drop | 3% per rail | 1.47% (9.25 mV) on VDD and 1.48% (9.32 mV) on VSS at 92.4 mW | r13, 7e66725 |
| power at the SS workload | none | 92.4 mW, of which the 12 SRAM macros are an estimate (see doc/integration.rst, Power) | r13, 7e66725 |
| DRC, grid, macros, placement, parasitics, corners | pass | all pass; the deck ran on 72 of 360 windows | r13, 7e66725 |
| equivalence, crossings, gate-level simulation, structure, sdc, constrained, exceptions | pass | all pass on the final netlist | r13, 7e66725 |
| final netlist against the RTL (sign-off `rtl`) | pass | passes: 108 of 108 outputs; 6,611 of 6,847 register next states proved, the others (dividers and multipliers) without a difference in 64 random runs of 20,000 cycles | r13, 7e66725 |
| capture rate at the peak against N | at least N (6) edges per clk_in cycle | 6.000 | sign-off `bench`, r13, 7e66725 |
| loop rate | at least 1.0 edges per clk_div4 cycle | 1.000 | sign-off `bench`, r13, 7e66725 |
| bench runs on the RTL | all pass | 12 of 12 items | sign-off `bench`, r13, 7e66725 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 17 of 20 (85%) | sign-off `mutants`, r13, 7e66725 |
| coverage of lines and branches, in CI | 90% | 99.3% of lines, 98.8% of branches | sign-off `coverage`, r13, 7e66725 |
| four-state simulation: divided clocks rise with clk_in edge by edge, no control output unknown after reset | pass | pass on the RTL and on the final netlist: 649 clk_in edges after reset, 326 clk_div2 and 164 clk_div4 edges, each in the time step of a clk_in edge from the first divided edge (clk_in edge 2) on, 5 control outputs never unknown in 673 samples | `scripts/four_state.sh`, r13, 7e66725 |
| scan shift through every chain | all chains | 16 of 16 chains, 6,606 flip-flops, on the final database | `scripts/scan_shift.sh`, r13, 7e66725 |
| hand-off views read back (`make views-check`) | all | 7 of 7 items: LEF, netlist, SPEF and SDC of both modes at SS and FF, and the late and early Liberty models within 0.0 ps of the block's 542 derated port slacks, under the constraints the models were shifted to (doc/integration.rst, Timing models) | r13's database, c1f9855 |
| latency from the qualifying word to the store write | at most 18 clk_in cycles | at most 16, asserted in every bench run | RTL assertions, 9dcbbcc |

Four-state simulation of the final netlist (zero delay, Icarus, r13):

| clock | edges after reset | first divided edge | clk_in edges checked |
|---|---|---|---|
| clk_in | 649 | | |
| clk_div2 | 326 | 36.852 ns, clk_in edge 2 | 646 |
| clk_div4 | 164 | 36.852 ns, clk_in edge 2 | 646 |

Outputs checked: tie_tvalid, tie_tlast, tie_tkeep, apb_pready and apb_pslverr, in 673 samples after reset, 0 unknown.
The simulation has no cell delays (`scripts/four_state.sh`, r13, 7e66725), and the RTL gives the same figures.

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

- An ECO route costs about 50 minutes (52 minutes in r15 for 63 nets), because the detailed router's first passes go over the whole die however few nets changed.
- The patch finder proves each reused net by exhaustive simulation over at most 18 leaves; a wider cone is copied gate by gate, so a larger change than this one can cost more cells than a tool that proves equivalence symbolically would.
- Its own screen after the patch is random simulation, which missed the wrong patch of r15's first try; only sign-off's equiv check proves the result.
- The ECO route's check for listed nets without guides, added after r15's first try, has not yet been seen to fail, and twelve of the 13 hold buffers went to APB register inputs that the hold session read below 5 ps most likely because the nets the patch touched lose their parasitics there (not confirmed).
- The Liberty models agree with the block exactly at the port constraints they were shifted to, and no check compares them at other port loads or input transitions.
- SRAM timing rests on typical-only views with a 10% derate (doc/integration.rst, SRAM models).

Three mutants survive the design's own bench in sign-off's mutant check, and none of them changes a port within the specification:

- the load enable of the edge store's read register only skips loads in cycles in which the loop does not sample it,
- the clear of the APB decode flag matters only for a setup phase longer than one cycle, which the APB protocol does not allow,
- the clk_in side's wait for the snapshot request to be seen low after a reset only delays the next snapshot by one pclk cycle.

A fourth, the dropped flag of a stored entry (bit 29) stuck at 0, shows at no port, because the loop reads only the time field and the trailer's flag takes another path.
The edge-store entry bench (tb/edge_entries_tb.sv) compares every entry written into the edge store's macros with the model's and catches it; it is sign-off's extra bench, which counts for mutants and coverage but not at a release, and it reaches the macros by a bind, which the design check does not examine.
