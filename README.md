# BRX receiver strip

BRX is the receiver strip of an Argos-4-class beacon payload in IHP SG13G2. It takes four 8b/10b lanes from the ADC link PHY on recovered clocks, aligns them through elastic buffers and a deskew unit, splits the 20 MHz IF into 64 channels, detects and acquires bursts over 32 Doppler-rate hypotheses, demodulates PSK and GMSK in four contexts, decodes them with a shared 64-state Viterbi decoder, and sends message records to the payload data handler. The core runs at 120 MHz, with nine SRAM macros.

![Routed BRX, run route-1: north SRAM row with the path memory at the west end, south row above the lane band, lane regions at their pin groups](runs/route-1/layout.jpg)

The design is not signed off. The RTL is frozen at the full design, and the layout has been taken through scan stitching, clock trees, global routing with no overflow and detailed routing with no violations (run route-1). Global routing went without timing repair, so the routed block misses setup and hold, and the sign-off run of the routed block was only partly made.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at 1.08 V, 125 C | setup -2.81 ns in `func` at slow, 236 endpoints, extracted (miss) | route-1 |
| Hold, 50 ps at both corners | 0 ns slack | -0.49 ns slow and -0.32 ns fast in `func`, -0.50 and -0.39 ns in `shift`, extracted (miss) | route-1 |
| Uncertainty, port delays, crossing bounds | as specified | in the constraints; early sign-off passes sdc, constrained and exceptions | place-5 early sign-off |
| Core tree insertion and skew | 2.7 ns, 0.6 ns | 4.14 ns and 1.47 ns slow, 2.29 ns and 0.93 ns fast, placement parasitics (miss) | cts-2 |
| Lane tree insertion and skew | 2.7 ns, 0.5 ns | up to 2.04 ns and 0.15 to 0.49 ns slow, up to 0.99 ns and 0.07 to 0.30 ns fast, placement parasitics | cts-2 |
| Gray bus spread and slowest bit | 1.0 ns, 4.0 ns | at most 0.24 ns and 0.52 ns slow, 0.13 ns and 0.22 ns fast, placement parasitics on the clock-tree database; not measured on the routed block | cts-2 |
| Deskew latency, last marker to channelizer | 14 core cycles | 9 to 10 | `tests/unit/lane/run.sh` |
| Outline | 4.5:1 at 53% | 4,479.36 x 995.40 um (4,458,755 um2), 53.0% starting utilization with scan flops; 59.7% of the core after routing | place-5, route-1 |
| Static IR drop | 3% a rail | not analysed | |
| Acquisition grid | 80,000 cycles | 58,792 | bench run `workload` |
| Lane skew sweep, 0 to 8 characters at +100 and -100 ppm | bit-exact | bit-exact in four runs that cover every skew difference | bench runs `sweep_*` |
| Scan | eight chains, full scan | 12,417 scan flops in eight chains of 1,552 or 1,553, 36 lockup latches; the shift run passes on the final netlist | cts-2, route-1 |
| Size | about 31,000 instances | 81,705 cells after synthesis, buffers and ties aside; 105,428 instances after routing, fill aside | signoff-1, route-1 |
| Sign-off | SIGNOFF PASS | lock, design, size, bench, coverage (98.1% of lines, 97.0% of branches) and mutants (26 of 30, and 18 of 20 in control logic) pass; on the routed block placement, grid, antenna, structure, parasitics and corners pass, slack, electrical and crossings fail, and the rest was not finished | signoff-1, route-1 |

## Closed and open

Closed:

- Specification, interface and review table, a bit-exact reference model and its tests, and the whole RTL at full size with two acquisition pipes. The RTL is frozen (see the specification's budgets for the outline).
- Self-checking testbench of ten runs, all bit-exact against the model, with 98.1% line and 97.0% branch coverage, passing the mutant bars (signoff-1).
- Unit testbenches of every unit, each shown to fail on a bad input, among them the deskew latency check.
- Constraints for `func` and `shift`, the designed floorplan, pins, power grid, scan replacement and placement, scan stitching by location with lockup latches, clock trees, global routing with no overflow, and detailed routing with no violations and no antenna violation, rebuilt by `make final`.
- Own checks for scan shift, four-state reset, Gray buses, clock trees and utilization, each shown to fail on a bad input.

Open:

- Timing repair of the routed block. Global routing went without repair because incremental routing stalled on overflow, so setup misses by 2.81 ns and hold by 0.50 ns, with slew and capacitance misses on long channelizer nets. The scripted ECO stage that should take these up is not written.
- The rest of the sign-off run of the routed block, among them gate simulation of the final netlist, equivalence, power, IR drop, DRC and LVS.
- Crossings: bit 4 of each lane's write pointer needs naming in its crossing entry, and stitching must not pass from a synchronizer's first stage into a lockup latch.
- The core clock tree misses its insertion and skew limits (cts-2), and the Gray bus and tree reports have not been made with extracted parasitics.
- The abstract LEF and the Liberty views for integration.
- The block is 2.6 times the planned size of about 31,000 instances (see synth-1), so its die is larger than the plan's 3.8 by 0.84 mm (4.48 by 1.00 mm).
- The bench takes 206 s, over the 40 s that keeps gate simulation and mutants quick, and four mutants over all modules and two in control logic survive (signoff-1, listed in the verification chapter).
- Open sign-off items are listed in `signoff/pending`, one row for each failing check or item.

## Building and testing

The project needs the installed `signoff` command (the sign-off tool, not part of this repository), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | Result |
|---|---|
| `sh .ci/run` | The test command: sign-off of lock, design, bench and mutants, the model tests, the four-state reset run on the RTL, the flow through placement, the early sign-off of the placed database and the floorplan check |
| `python3 -m unittest discover model/tests` | Tests of the reference model |
| `python3 scripts/gen_cases.py` | Regenerates the bench cases in `tests/cases` from the reference model |
| `bash tests/unit/UNIT/run.sh` | Unit testbench of `lane`, `chan`, `edet`, `acq`, `demod` or `ctrl` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Flow stages into `build/`, each restarted only when the content of its inputs changes; `make final` gives `6_final.odb`, `6_final.gds` and `6_final.v` |
| `signoff run signoff/brx.toml` | Full sign-off of the routed block |
| `sh tests/scan/run.sh [NETLIST]` | Scan shift through the eight chains of a stitched netlist (default `build/orfs/results/ihp-sg13g2/brx/base/6_final.v`, with `scan_chains.txt` beside it) in Verilator, or with four-state values in Icarus under `SIMULATOR=icarus` |
| `sh tests/xprop/run.sh [NETLIST]` | Four-state simulation in Icarus, on the RTL or a gate netlist, in which no control output may be unknown after reset |
| `env BRX_ODB=... BRX_SDC=flow/brx_func.sdc BRX_CORNER=slow\|fast [BRX_SPEF=...] openroad -exit -no_init -no_splash scripts/report_gray_buses.tcl` | Slowest bit and bit-to-bit spread of the eight Gray pointer buses at one corner |
| `env BRX_ODB=... BRX_SDC=... BRX_CORNER=... [BRX_SPEF=...] openroad -exit -no_init -no_splash scripts/report_clock_trees.tcl` | Insertion and skew of the core and lane trees at one corner |
| `env BRX_ODB=... openroad -exit -no_init -no_splash scripts/report_utilization.tcl` | Outline, areas, utilization and cell counts |

`build/` may be a link to a cache folder. BRX is one flat block, so flat timing across a hierarchy does not apply.

## Documents

The specification (`doc/spec.rst`) with its unit sections, the interface (`doc/interface.rst`), the floorplan (`doc/floorplan.rst`), the integration notes (`doc/integration.rst`), the design review (`doc/design_review.rst`), the reference model and cases (`doc/verification.rst`) and the testbench (`doc/testbench.rst`). Run records are in `runs/`.
