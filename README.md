# dragontail-cdr

dragontail-cdr is the clock-recovery and time-interval-error (TIE) engine of one channel of an oscilloscope acquisition ASIC.
It takes sixteen 8-bit ADC samples per clk_in cycle, times every hysteresis-qualified edge to 1/64 sample, stores records of up to 4,096 edges in two ping-pong halves, runs a second-order golden PLL over each record on clk_div4 and streams one 16-bit TIE per edge over AXI4-Stream.
It is one flat block, `dragontail_cdr`, in ASAP7 at 1.125 GHz with 12 fakeram macros, built with OpenROAD-flow-scripts.

![placed layout](runs/r05_place.png)

The design is **not signed off**.
It has been taken through detailed placement, with a trial of the tool's own clock trees and global route (r04): the project's clock trunk and balancing, hold repair, detailed routing and a whole sign-off run are still to come.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_in setup at SS, placed, ideal clocks | WNS no worse than about -45 ps | -4.4 ps (TNS -4.8 ps, 2 endpoints) | r05, 148829e |
| clk_div2 / clk_div4 / pclk setup at SS, placed | no worse than about 5% of the period | +634.7 / -16.2 / +2,151.0 ps | r05, 148829e |
| placed instances (standard cells, no taps) | about 48,000 | 47,105 before the tree (52,256 with taps and macros) | r05, 148829e |
| utilization of the core that macros and halos leave free | 53% | 52.9% synthesized, 52.7% placed | r05, 148829e |
| outline | 1.6:1, long side east-west | 231.9 x 145.0 um die, 227.6 x 140.7 um core | r05, 148829e |
| SLVT share of instances | at most 28% | 11.5% of standard cells, placed | r05, 148829e |
| scan chains | 16, balanced | 16 chains of 409 to 410 flops | r05, 148829e |
| capture rate at the peak against N | at least N (6) edges per clk_in cycle | 6.000 | bench `workload`, a48fe88 |
| loop rate | at least 1.0 edges per clk_div4 cycle | 1.000 | bench `workload`, a48fe88 |
| bench runs on the RTL | all pass | 8 of 8 | sign-off `bench`, a48fe88 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | sign-off `mutants`, a48fe88 |
| coverage of lines and branches | 90% | 99.3% of lines, 98.7% of branches | sign-off `coverage`, a48fe88 |
| four-state simulation: divided clocks rise with clk_in, no control output unknown after reset | pass | pass on the RTL and on the synthesized netlist | `scripts/four_state.sh`, 4f21481 |
| scan shift through every chain | all chains | 16 of 16 chains (409 and 410 flops) on the stitched, globally placed netlist | `scripts/scan_shift.sh`, ac49dbe |
| latency from the qualifying word to the store write | at most 18 clk_in cycles | at most 16, asserted in every bench run | RTL assertions, a48fe88 |
| insertion, skew, arrival difference at crossings | 420, 80, 80 ps | trial tree only: insertion 430 / 508 / 470 ps (clk_in, clk_div2, clk_div4 at SS), skew up to 168 ps, crossings not measured | r04, 4f21481 |
| static IR drop | 3% per rail | not measured | |
| setup and hold, both modes, both corners, routed | no violation | not run | |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface description, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the macro simulation models |
| model/ | bit-exact reference model, its tests and the case generator |
| tests/cases/ | generated bench cases and the flow checks' bad inputs |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's own SDC |
| flow/ | OpenROAD-flow-scripts configuration, hooks, floorplan and power grid |
| scripts/ | CI driver and the floorplan and scan check |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (version 1.6), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3.11 with pytest, and the ASAP7 kit of the flow.
Only a SIGNOFF PASS of `signoff run signoff/dragontail_cdr.toml` signs the block off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off lock, design, bench, mutants and coverage, the flow through global placement with its checks, sign-off's early checks on the placed database, and the floorplan and scan check; it ends with a line `N passed, M failed` |
| `make synth`, `make floorplan`, `make place` | the flow to a placed database under build/flow |
| `make place-report` | placed timing at SS and FF and the layout picture |
| `make cases` | regenerates tests/cases from the reference model |
| `scripts/four_state.sh rtl` or `scripts/four_state.sh NETLIST` | the four-state reset simulation in Icarus |
| `scripts/scan_shift.sh [NETLIST or ODB]` | shifts patterns through every scan chain of a placed netlist |
| `make function` | sign-off's function checks alone |

build/ is a link to a folder under /var/cache on the machine that runs the flow, so a fresh checkout starts empty.

## Open items

Every open item stands in signoff/pending with its figure.
The main ones are the clock trees and their balancing, hold repair, routing, the power grid's drop, the whole sign-off run in both modes at both corners, the project's clock report, and the four-state and scan shift simulations on the final netlist.
Sign-off's crossings check passes every synchroniser and reset on the synthesized netlist; the final netlist, on which it is judged, does not exist yet.

Four mutants survive sign-off's mutant check, and none of them changes a port within the specification:

- the dropped flag of a stored entry (bit 29) is never read, because the loop reads only the time field and the trailer's flag takes another path,
- the load enable of the edge store's read register only skips loads in cycles in which the loop does not sample it,
- the clear of the APB decode flag matters only for a setup phase longer than one cycle, which the APB protocol does not allow,
- the clk_in side's wait for the snapshot request to be seen low after a reset only delays the next snapshot by one pclk cycle.
