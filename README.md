# dragontail-cdr

dragontail-cdr is the clock-recovery and time-interval-error (TIE) engine of one channel of an oscilloscope acquisition ASIC.
It takes sixteen 8-bit ADC samples per clk_in cycle, times every hysteresis-qualified edge to 1/64 sample, stores records of up to 4,096 edges in two ping-pong halves, runs a second-order golden PLL over each record on clk_div4 and streams one 16-bit TIE per edge over AXI4-Stream.
It is one flat block, `dragontail_cdr`, in ASAP7 at 1.125 GHz with 12 fakeram macros, built with OpenROAD-flow-scripts.

![final layout](runs/r08_final.png)

The design is **not signed off**.
The RTL is frozen at commit 9dcbbcc (doc/specification.rst, RTL freeze), and one `make signoff` from a clean checkout (r08) has taken it through clock trees, routing and GDS and run the sign-off command in both modes at both corners.
Every check that did not pass stands in signoff/pending with its figure.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, `func`, routed, SS / TT / FF | no violation | -8.0 ps at SS on 2 endpoints (clk_div4 to clk_in transfer into `u_axis_out.buffer`) | r08, 3520bb1 |
| hold, `func`, routed, SS / TT / FF | no violation | met at SS and TT, -11.5 ps at FF on 3 endpoints (macro address inputs) | r08, 3520bb1 |
| hold, `shift`, routed, SS / TT / FF | no violation | -68.9 / -66.8 / -69.6 ps on 95 to 122 endpoints, and output hold to -35.0 ps on up to 30 APB read-data ports | r08, 3520bb1 |
| setup, `shift` | no violation | +4.9 ns at SS | r08, 769a377 |
| insertion, skew, crossing pairs (clock report, extracted) | 420, 80, 80 ps | 250.7, 30.6 and 30.0 ps at SS, but the report reads clk_in 87 ps earlier than sign-off (225.0 against 312.3 ps mean), so these are not relied on; sign-off's clock latency is 317.5 ps | r08, 3520bb1 |
| crossing groups, port registers (clock report) | 25 / 20 ps, 25 ps | 1 of 14 groups over at SS (25.0 ps launch spread), port registers within 6.7 ps | r08, 3520bb1 |
| clock-pin slew at TT (sign-off `clocks`) | 60 ps | 55.5 ps, check passes | r08, 3520bb1 |
| placed instances | about 48,000 | 48,349 standard cells before the tree, 58,361 after the tree and 8,780 hold buffers | r07 9dcbbcc, r08 769a377 |
| die area (goal at RTL freeze) | 34,004 um2 | 233.226 x 145.800 um = 34,004 um2 | r08, 769a377 |
| utilization of the free core at freeze | 53% | 52.9% synthesized, 58.9% after the tree and repair | r08, 769a377 |
| SLVT share of instances | at most 28% | 10.0% (5,807 of 58,361 standard cells) | r08, 769a377 |
| scan chains | 16, balanced, one clock each | 7 clk_in of 434 or 435, 6 clk_div2 of 389 or 390, 2 clk_div4 of 461 or 462, 1 pclk of 307 flops | r08, 769a377 |
| routing (sign-off `routing`) | no marker | 2 M4 spacing markers at the TIE store's pin edges; no open or short | r08, 769a377 |
| static IR drop | 3% per rail | 1.54% (9.7 mV) at 92.9 mW | r08, 3520bb1 |
| DRC, LVS, grid, macros, placement | pass | all pass (DRC on 72 of 360 windows; LVS traces metal to pins, with no device extraction in this kit; the kit has no antenna rules) | r08, 3520bb1 |
| equivalence, crossings, gate-level simulation, structure | pass | all pass on the final netlist | r08, 3520bb1 |
| final netlist against the RTL (sign-off `rtl`) | pass | 4 of 108 outputs and 693 of 6,679 registers differ over random cycles, not yet analysed | r08, 3520bb1 |
| capture rate at the peak against N | at least N (6) edges per clk_in cycle | 6.000 | sign-off `bench`, r08, 3520bb1 |
| loop rate | at least 1.0 edges per clk_div4 cycle | 1.000 | sign-off `bench`, r08, 3520bb1 |
| bench runs on the RTL | all pass | 12 of 12 items | sign-off `bench`, r08, 3520bb1 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 17 of 20 (85%) | sign-off `mutants`, r08, 3520bb1 |
| coverage of lines and branches, in CI | 90% | 99.3% of lines, 98.8% of branches | sign-off `coverage`, r08, 3520bb1 |
| four-state simulation: divided clocks rise with clk_in, no control output unknown after reset | pass | pass on the RTL and on the final netlist | `scripts/four_state.sh`, r08, 3520bb1 |
| scan shift through every chain | all chains | 16 of 16 chains on the final database | `scripts/scan_shift.sh`, r08, 3520bb1 |
| latency from the qualifying word to the store write | at most 18 clk_in cycles | at most 16, asserted in every bench run | RTL assertions, 9dcbbcc |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface description, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, the four-state and scan benches, and the macro simulation models |
| model/ | bit-exact reference model, its tests and the case generator |
| tests/cases/ | generated bench cases and the flow checks' bad inputs |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's own SDC |
| flow/ | OpenROAD-flow-scripts configuration, stage hooks, floorplan, power grid, scan stitch, clock trunk and balancing, hold repair |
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
| `make signoff` | the whole flow to GDS, then `scripts/signoff.sh`: the sign-off command in both modes at both corners, the clock report, the final-layout check and the four-state and scan shift simulations of the final layout; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stage by stage under build/flow; a stage reruns when the content of its inputs changes |
| `make place-report`, `cts-report`, `grt-report`, `route-report` | timing of a stage at SS and FF, one corner a session |
| `make clock-report` | insertion, skew, crossing pairs and groups and port registers at SS and FF (CLOCK_DB, by default the final database) |
| `make check-final` | SLVT share, outline, utilization and instance count of the final database (FINAL_DB) |
| `make check-floorplan`, `make check-cases` | the floorplan and scan check, and every own check on its bad input under tests/cases/flow |
| `make layout-picture` | a picture of the final GDS |
| `make cases` | regenerates tests/cases from the reference model |
| `scripts/four_state.sh rtl` or `scripts/four_state.sh NETLIST or ODB` | the four-state reset simulation in Icarus |
| `scripts/scan_shift.sh [NETLIST or ODB] [STITCH_REPORT]` | shifts patterns through every scan chain |
| `make function` | sign-off's function checks alone |

build/ is a link to a folder under /var/cache on the machine that runs the flow, so a fresh checkout starts empty.
On 8 threads the flow took 132 minutes from a clean checkout to GDS in r08, 94 of them in detailed routing, and sign-off about 35 minutes more.

## Open items

Every open item stands in signoff/pending with its figure, and runs/r08_first_full_pass.rst gives the causes found.

- Hold in `shift`: the APB registers' tree carries clk_in through the APB clock mux and arrives well before the clk_in tree, so 95 to 122 transfers into clk_in synchroniser stages and up to 30 APB read-data outputs miss hold by up to 69.6 ps; the flow's constraints keep pclk apart from clk_in and no stage repaired them.
- Setup: -8.0 ps at SS on the clk_div4 to clk_in transfer into `u_axis_out.buffer`, behind a clk_div4 branch over the TIE store whose leaf buffers lie 50 to 90 um from their driver.
- Hold in `func` at FF: -11.5 ps on 3 macro address inputs.
- Routing: 2 M4 spacing markers at the pin edges of the TIE store's macros.
- Sign-off's rtl check finds the final netlist different from the RTL at 4 outputs and 693 registers; the equivalence of the final and synthesized netlists passes, and synthesis merges equal registers and re-encodes u_loop's state, which has not been ruled in or out as the cause.
- The clock report reads arrivals about 87 ps below sign-off's, for a cause not yet found, and one crossing group sits at 25.0 ps against 25 ps.

Four mutants survive sign-off's mutant check, and none of them changes a port within the specification:

- the dropped flag of a stored entry (bit 29) is never read, because the loop reads only the time field and the trailer's flag takes another path,
- the load enable of the edge store's read register only skips loads in cycles in which the loop does not sample it,
- the clear of the APB decode flag matters only for a setup phase longer than one cycle, which the APB protocol does not allow,
- the clk_in side's wait for the snapshot request to be seen low after a reset only delays the next snapshot by one pclk cycle.
