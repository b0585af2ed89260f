# dragontail-cdr

dragontail-cdr is the clock-recovery and time-interval-error (TIE) engine of one channel of an oscilloscope acquisition ASIC.
It takes sixteen 8-bit ADC samples per clk_in cycle, times every hysteresis-qualified edge to 1/64 sample, stores records of up to 4,096 edges in two ping-pong halves, runs a second-order golden PLL over each record on clk_div4 and streams one 16-bit TIE per edge over AXI4-Stream.
It is one flat block, `dragontail_cdr`, in ASAP7 at 1.125 GHz with 12 fakeram macros, built with OpenROAD-flow-scripts.

![final layout](runs/r10_final.png)

The design is **not signed off**.
Release 1.0 is the layout of r10, the closure run from a clean checkout (runs/r10_closure.rst), whose sign-off in both modes at all three corners gave SIGNOFF FAIL with 23 checks passed.
Its final stage was run again as r11 from r10's routed database with the corrected ECO stage, which restored the router's patch wires.
Setup and hold are met in `func` and `shift` at SS, TT and FF (sign-off `slack`, 48 of 48 items).
The failures of r10 and what became of them follow, and signoff/pending holds those still open with their figures:

- electrical: the scan_en net is one unbuffered net of 6,607 SE pins, with a transition of 249.8 to 273.2 ns against 320 ps. The flow's constraints held scan_en at 0, as func does, so repair saw no slew on it. The flow's SDC now frees scan_en so that it is buffered as a tree (constraints/flow.sdc), but no run has built that yet, and scan shift of the released layout is not usable at speed.
- goals: the die is 233.064 x 145.800 um (33,981 um2) against 34,000 to 34,010 um2, because the floorplan took the outline from the synthesized cell area, 23 um2 smaller than at the freeze. The outline is now pinned to the freeze's 233.226 x 145.800 um (constraints and floorplan of commit 03c541c), but no run has built that yet.
- routing, drc and lvs failed in r10 on thousands of minimum-area, spacing and enclosure markers and 3 missing M2 wires, because the ECO stage wrote the routed database after extract_parasitics, which drops the detailed router's patch wires. In r11, with the swaps made on the routed database as written, routing (6 of 6 items) and lvs (7 of 7) pass and drc passes (3 of 3 items), so these three checks leave the pending list.
- The clock report finds 3 of 14 crossing groups over at SS and 1 at FF: the SRAMs of clk_div2 are clocked up to 21 ps after the clk_div2 mean, so the clk_div4 to clk_div2 group into the edge store has its means 28.8 ps apart against 20 ps.

The RTL is frozen at commit 9dcbbcc (doc/specification.rst, RTL freeze).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`.
It is **not signed off**: the closure run r10 (`make signoff` from a clean checkout, commits eed2223 to de5481f) ended SIGNOFF FAIL with 23 checks passed and routing, drc, lvs, electrical and goals failed, and r11 passed routing, drc and lvs on the same layout with its patch wires restored.
The release database is r11's 6_final.odb; `signoff run --release` was not run, since nothing may be open for it.
The flow of the release commit holds the fixes for electrical and goals, which no run has built yet.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, `func`, routed, SS / TT / FF | no violation | +13.2 / +164.7 / +213.2 ps | r10, de5481f |
| hold, `func`, routed, SS / TT / FF | no violation | +6.5 / +6.3 / +2.6 ps | r10, de5481f |
| hold, `shift`, routed, SS / TT / FF | no violation | +7.3 / +3.3 / +1.4 ps | r10, de5481f |
| setup, `shift` | no violation | +4,989.0 ps at SS | r10, de5481f |
| transition at every pin (sign-off `electrical`) | Liberty limits (320 ps at the SE pins) | 6,607 SE pins on the unbuffered scan_en net at 249.8 ns (SS) to 273.2 ns (FF); every other pin within its limit | r10, de5481f |
| clock insertion, skew and crossing pairs (clock report, extracted) | 420, 80, 80 ps | insertion 351.7 ps at SS (an SRAM of clk_div2) and 241.2 ps at FF, skew 36.3 and 27.2 ps, crossing pairs within 41.4 and 30.4 ps over 9,653 pairs (runs/r10_crossing_skew.txt) | r10, de5481f |
| crossing groups and port registers (clock report) | 25 / 20 ps, 25 ps | 3 of 14 groups over at SS and 1 at FF: clk_div4 to clk_div2 u_loop>u_edge_store has its means 28.8 ps apart at SS, because the SRAMs of clk_div2 are clocked up to 21 ps after the clk_div2 mean; port registers within 9.8 ps | r10, de5481f |
| clk_div4 sink spread | 80 ps | 30.3 ps at SS in the placement estimate, 26.9 ps extracted; r08 had 119.5 and 96.0 ps | r10, de5481f |
| clock-pin slew and the other clock items (sign-off `clocks`) | 60 ps at TT | 19 of 19 items pass | r10, de5481f |
| placed instances | about 48,000 | 48,215 standard cells placed, 49,430 after the tree and 54,249 after 4,812 hold buffers (r08: 48,349, 49,561 and 58,341 with 8,780) | r10, de5481f |
| die area and aspect (goals at RTL freeze) | 34,000 to 34,010 um2, 1.59 to 1.61 | 233.064 x 145.800 um = 33,981 um2 (missed) and 1.599, because the floorplan took the outline from the synthesized area, 23 um2 smaller than at the freeze; the outline is now pinned to 233.226 x 145.800 um (commit 03c541c, not yet run) | r10, de5481f |
| utilization of the free core | 53% at freeze | 52.9% synthesized, 56.7% of the free core with 54,275 standard cells (7,319 um2) | r10, de5481f |
| SLVT share of instances | at most 28% | 11.8% (6,425 of 54,275 standard cells) | r10, de5481f |
| scan chains | 16, balanced, one clock each | 7 clk_in of 434 or 435, 6 clk_div2 of 389 or 390, 2 clk_div4 of 461 or 462, 1 pclk of 307 flops | r10, de5481f |
| routing (sign-off `routing`) | no marker | r10: the router ended with 0 violations, but the ECO stage lost its patch wires (15,916 M2 minimum-area and 5,143 corner-spacing markers); r11: 6 of 6 items pass, no marker | r10 de5481f, r11 1f81569 |
| LVS (sign-off `lvs`) | pass | r10: 6 of 7 items, 3 M2 patch wires missing from the GDS; r11: 7 of 7 items pass | r10 de5481f, r11 1f81569 |
| static IR drop | 3% per rail | 1.62% (10.2 mV) on VDD and 1.48% (9.3 mV) on VSS at 92.4 mW | r10, de5481f |
| power at the SS workload | none | 92.4 mW, of which the 12 SRAM macros are an estimate (see doc/integration.rst, Power) | r10, de5481f |
| DRC, grid, macros, placement, parasitics, corners | pass | grid, macros, placement, parasitics and corners pass; DRC failed in r10 on the lost patch wires (21,268 V1 enclosure markers); r11: DRC passes, 3 of 3 items | r10 de5481f, r11 1f81569 |
| equivalence, crossings, gate-level simulation, structure, sdc, constrained, exceptions | pass | all pass on the final netlist | r10, de5481f |
| final netlist against the RTL (sign-off `rtl`) | pass | passes: 108 of 108 outputs, every register paired; 232 of 21,627 compare points (dividers and multipliers) rest on 20,000 random cycles | r10, de5481f |
| capture rate at the peak against N | at least N (6) edges per clk_in cycle | 6.000 | sign-off `bench`, r10, de5481f |
| loop rate | at least 1.0 edges per clk_div4 cycle | 1.000 | sign-off `bench`, r10, de5481f |
| bench runs on the RTL | all pass | 12 of 12 items | sign-off `bench`, r10, de5481f |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 17 of 20 (85%) | sign-off `mutants`, r10, de5481f |
| coverage of lines and branches, in CI | 90% | 99.3% of lines, 98.8% of branches | sign-off `coverage`, r10, de5481f |
| four-state simulation: divided clocks rise with clk_in edge by edge, no control output unknown after reset | pass | pass on the RTL and on the final netlist: 649 clk_in edges after reset, 326 clk_div2 and 164 clk_div4 edges, each in the time step of a clk_in edge from the first divided edge (clk_in edge 2) on, 5 control outputs never unknown in 673 samples | `scripts/four_state.sh`, r10, de5481f |
| scan shift through every chain | all chains | 16 of 16 chains, 6,606 flip-flops, on the final database | `scripts/scan_shift.sh`, r10, de5481f |
| hand-off views read back (`make views-check`) | all | LEF, netlist, SPEF and SDC of both modes at SS and FF pass; the Liberty models fail on 533 port figures at each corner (output hold reads 38.2 to 49.0 ps high at SS and 21.5 to 29.6 ps at FF), because write_timing_model leaves out the derates and gives one clock-to-output arc for setup and hold | r10, de5481f |
| latency from the qualifying word to the store write | at most 18 clk_in cycles | at most 16, asserted in every bench run | RTL assertions, 9dcbbcc |

Four-state simulation of the final netlist (zero delay, Icarus, r10):

| clock | edges after reset | first divided edge | clk_in edges checked |
|---|---|---|---|
| clk_in | 649 | | |
| clk_div2 | 326 | 36.852 ns, clk_in edge 2 | 646 |
| clk_div4 | 164 | 36.852 ns, clk_in edge 2 | 646 |

Outputs checked: tie_tvalid, tie_tlast, tie_tkeep, apb_pready and apb_pslverr, in 673 samples after reset, 0 unknown.
The simulation has no cell delays (`scripts/four_state.sh`, r10, de5481f), and the RTL gives the same figures.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface description, design review, implementation flow, integration manual |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, the four-state and scan benches, and the macro simulation models |
| model/ | bit-exact reference model, its tests and the case generator |
| tests/cases/ | generated bench cases and the flow checks' bad inputs |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's SDC built on func |
| flow/ | OpenROAD-flow-scripts configuration, stage hooks, floorplan, power grid, scan stitch, clock trunk and balancing, hold sessions, ECO stage, hand-off views |
| scripts/ | CI and sign-off drivers, the floorplan, scan, final-layout and clock checks, and the simulations |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | table of runs, a record of each run that decided something, and runs/signoff.csv |

## Tools

The project needs the installed `signoff` command (version 1.6), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Icarus Verilog, Verilator, KLayout, Python 3.11 with pytest, and the ASAP7 kit of the flow.
Only a SIGNOFF PASS of `signoff run signoff/dragontail_cdr.toml` signs the block off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off lock, design, bench, mutants and coverage, the flow through global placement with its checks, sign-off's early checks on the placed database, and the floorplan and scan check; it ends with a line `N passed, M failed` |
| `make signoff` | the whole flow to GDS, then `scripts/signoff.sh`: the sign-off command in both modes at both corners, the clock report and crossing summary, the final-layout check and the four-state and scan shift simulations of the final layout; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stage by stage under build/flow (doc/flow.rst); a stage reruns when the content of its inputs changes |
| `make place-report`, `cts-report`, `grt-report`, `route-report` | timing of a stage at SS and FF, one corner a session |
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
On 8 threads the flow took about 3 hours from a clean checkout to GDS in r10, two of them in detailed routing and its antenna checks, and sign-off about 35 minutes more.

## Open items

Every open item stands in signoff/pending with its figure, and runs/r10_closure.rst gives the causes found.

- The hand-off Liberty models miss the block's own port timing (doc/integration.rst, Timing models), so the engines are timed flat at the top.
- The ECO stage mends setup by Vt swaps only. Hold buffers added on the routed database need an incremental route, and that route did not converge (575,979 violations at 30% of the first pass in r09), so hold after routing rests on the margins of the flow's hold sessions (10 ps, and 30 ps at the SRAM inputs).
- The electrical and goals items above, whose fixes to the flow's inputs have not been through a run, and the clock report's crossing groups, for which no fix has been made.

Four mutants survive sign-off's mutant check, and none of them changes a port within the specification:

- the dropped flag of a stored entry (bit 29) is never read, because the loop reads only the time field and the trailer's flag takes another path,
- the load enable of the edge store's read register only skips loads in cycles in which the loop does not sample it,
- the clear of the APB decode flag matters only for a setup phase longer than one cycle, which the APB protocol does not allow,
- the clk_in side's wait for the snapshot request to be seen low after a reset only delays the next snapshot by one pclk cycle.
