# BRX receiver strip

BRX is the receiver strip of an Argos-4-class beacon payload in IHP SG13G2. It takes four 8b/10b lanes from the ADC link PHY on recovered clocks, aligns them through elastic buffers and a deskew unit, splits the 20 MHz IF into 64 channels, detects and acquires bursts over 32 Doppler-rate hypotheses, demodulates PSK and GMSK in four contexts, decodes them with a shared 64-state Viterbi decoder, and sends message records to the payload data handler. The core runs at 120 MHz, with nine SRAM macros.

![Layout of release 1.0 (run eco-2): north SRAM row with the path memory at the west end, south row above the lane band, lane regions at their pin groups](runs/route-4/layout_small.jpg)

Release 1.0 is the layout that commit `511663f` rebuilds (runs route-4 and eco-2). **It is not signed off.** Its whole sign-off run, signoff-3, ended in SIGNOFF FAIL. The bench, coverage, mutants, gate simulation, equivalence with the synthesized netlist, crossings, the layout checks, DRC and LVS pass. What fails is setup at the slow corner, slew at eight pins, the skew at two clocks' port registers, the rtl check on 64 registers, and two items that runs after signoff-3 settle (constrained in signoff-3a, IR drop in signoff-3b). The core tree and the outline miss their targets too. Each open item is listed below with its best figure.

The layout that HEAD rebuilds is newer than release 1.0 (runs route-5 and eco-3). It takes the frozen outline, the planned core tree, synthesis that keeps the dechirp rotators' registers, diodes of lane nets back in their lanes, stronger drivers for SRAM inputs and a split of nets over the fanout limit. Its ECO round met setup (+0.022 ns) and hold (+0.031 ns) in its own extracted timing, with 39 hold buffers instead of 855. The table below gives release 1.0's figures until a whole sign-off run of the new layout is recorded.

## Targets and results

Figures are from signoff-3 (`make signoff` at commit `511663f`, recorded in `runs/signoff.csv`) on the layout of eco-2, and from the own checks of that run, unless the run column names another. The layout's flow inputs are those of commit `7697abd`, and no input of a stage up to the ECO round has changed since.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup in `func` | 120 MHz (8.333 ns) at 1.08 V, 125 C | -1.784 ns at slow on 43 endpoints, all on the lanes' elastic buffer reads (entry to `head_data`), a crossing bounded at 4.0 ns, where the ECO round put hold cells for `shift` (miss). +0.53 ns at typical, met at fast | signoff-3 |
| Setup in `shift` | 40 ns | +16.19 ns at slow | signoff-3 |
| Hold, 50 ps uncertainty | 0 ns slack | met in both modes at every corner, worst +0.006 ns at fast. Also met in signoff-3a, without the hold cut on the lane data ports | signoff-3, signoff-3a |
| Slew, capacitance, fanout, port buffers | Liberty limits | 8 pins over the slew limit at slow, up to 0.814 ns against 0.595 ns, all on data inputs of the channelizer's delay line (miss). Capacitance, fanout and port buffers pass, `scan_in` buffers included | signoff-3 |
| Port skew | 0.5 ns, 1.2 ns for `scan_clk` | `core_clk` 0.612 ns (3 of 182 port registers), `scan_clk` 1.306 ns (20 of 223, lane capture registers) at slow (miss). The lane clocks pass | signoff-3 |
| Port delays, crossing bounds, exceptions | as specified | sdc and exceptions pass. constrained failed in signoff-3 on a hold cut at the lane data ports in `shift`, and passes in signoff-3a without it | signoff-3, signoff-3a |
| Core tree insertion and skew | 2.7 ns, 0.6 ns | 3.733 ns and 1.201 ns at slow (miss), 1.623 ns and 0.544 ns at fast, extracted. The planned trunk reads 2.97 ns and 0.38 ns at the tree stage and is not in the flow yet | eco-2, cts-3 |
| Lane tree insertion and skew | 2.7 ns, 0.5 ns | up to 1.575 ns and 0.256 ns at slow, 0.669 ns and 0.116 ns at fast, extracted | eco-2 |
| Gray bus spread and slowest bit | 1.0 ns, 4.0 ns | spread at the synchronizer at most 0.644 ns slow and 0.264 ns fast, slowest bit 3.925 ns slow and 1.560 ns fast, extracted | eco-2 |
| Lane cells in their regions | every lane cell | every tree buffer, hold cell, repair buffer and lockup latch is inside its region; 7 antenna diodes are not, one of them 203.7 um from lane 2's region (miss) | eco-2 |
| Deskew latency, last marker to channelizer | 14 core cycles | 9 | eco-2 (`tests/unit/lane/run.sh`) |
| Outline | 4,479.36 x 995.40 um, frozen | 4,476.96 x 994.98 um (4,454,486 um2, inside the locked 4,450,000 to 4,460,000), 4.500:1; 60.1% of the core after the ECO round (miss against the frozen figures) | signoff-3, eco-2 |
| Static IR drop | 3% a rail | 0.112% (1.35 mV) on VDD and 0.078% on VSS at 70.0 mW, fed only at the assumed TopMetal2 crossings (300 and 298 points) | signoff-3b |
| Acquisition grid | 80,000 cycles | 58,792 | signoff-3 |
| False acquisitions | 1% of noise-only snapshots at the reset settings | 5 and 6 of 1,000, bound 18 at 99% confidence | model tests |
| Lane skew sweep, 0 to 8 characters at +100 and -100 ppm | bit-exact | all 18 points bit-exact, in six runs | bench (Lane skew sweep) |
| Scan | eight chains, full scan | 12,372 scan flops in four chains of 1,546 and four of 1,547, 34 lockup latches; the shift run passes on the final netlist | eco-2, signoff-3 |
| Size | about 31,000 instances | 81,651 (buffers and ties aside, route-4), 93,926 in all cells after synthesis; 106,352 instances after the ECO round, fill aside | signoff-3, eco-2 |
| Sign-off | SIGNOFF PASS | FAIL: slack, electrical, clocks, constrained and rtl fail and ir stopped with an error; the other 25 checks pass, among them bench, coverage, mutants, gatesim on the final netlist, equiv, crossings, frozen, power, DRC and LVS | signoff-3 |

## Closed and open

Closed:

- Specification, interface and review table, a bit-exact reference model and its tests, and the whole RTL at full size with two acquisition pipes. The RTL is frozen (see the specification's budgets for the outline).
- Self-checking testbench of twelve runs, all bit-exact against the model, passing coverage and the mutant bars, and gate simulation of the final netlist (signoff-3).
- Unit testbenches of every unit, each shown to fail on a bad input, among them the deskew latency check and unit tests that show five of the six surviving mutants.
- Constraints for `func` and `shift`, the designed floorplan, pins, power grid, scan replacement and placement, scan stitching by location with lockup latches and a buffer behind every `scan_in` port, clock trees, repair at global routing, detailed routing, an ECO round on the routed database, GDS and the hand-off views, all rebuilt by `make views`. `make signoff` adds the whole sign-off run and the own checks.
- Lane regions: the tree stage and every later legalization keep each lane's tree, hold and repair cells and its lockup latches in the lane's region, and lane 2's tree now meets its limits (eco-1: 4.12 ns and 2.47 ns at slow).
- The channelizer no longer straddles the FFT buffer: the lane band under the south row is open to the lanes alone (route-4).
- The sine tables' output registers keep their RTL names, because synthesis keeps memory read-port registers (`-nordff`), and `[[retimed]]` is gone. The rtl check matches them in signoff-3 (446 registers unmatched in signoff-2).
- DRC and LVS of the GDS, the grid, antennas, routing, macros, power, crossings, equivalence with the synthesized netlist and the frozen-logic check of the ECO round (signoff-3).
- Hand-off views in `build/views/`, with a plain SDC for each mode and corner that reads in OpenSTA alone. LEF, Liberty and pin order are also in `views/`, compared with the built ones by the sign-off's rebuilt check.
- Integration notes, with the power feed model and the share of the IR limit left to the chip.
- Own checks for scan shift, four-state reset, Gray buses (spread measured at the synchronizer), clock trees, utilization and the floorplan, each shown to fail on a bad input.

Open, each with its best figure:

- **Setup in `func` at slow, -1.784 ns on 43 endpoints.** In `shift` every tree runs on `scan_clk`, and the lanes' elastic buffer paths from the lane trees (about 1.3 ns) into the core tree (about 3.5 ns) then need hold. The ECO round's hold cells on them break the 4.0 ns crossing bound in `func`. The fix is in the ECO round's constraints and in the core tree, and needs another pass (eco-2).
- **Core tree, 3.733 ns and 1.201 ns at slow, extracted.** It is the tree builder's tree. The planned trunk (`flow/core_tree.tcl`, run cts-3) reads 2.97 ns and 0.38 ns at the tree stage, still over the 2.7 ns insertion limit, and is not sourced by the flow. This is the first of the attempts that the review table asks for.
- **Port skew, `core_clk` 0.612 ns and `scan_clk` 1.306 ns at slow.** Both follow from the core tree.
- **Slew at eight data inputs of the channelizer's delay line, up to 0.814 ns against 0.595 ns.** The ECO round's repair reported them and left them.
- **rtl, 64 registers.** They differ from the RTL through four registers that synthesis removed, `saved_real[27]` and `saved_imag[27]` of both dechirp rotators. Equivalence with the synthesized netlist passes. Synthesis must keep them, which changes the layout and is left for the next pass.
- **Outline, 4,476.96 x 994.98 um against the frozen 4,479.36 x 995.40 um.** `flow/outline.tcl` still sizes the die from the synthesized cell area, and synthesis with `-nordff` gave a slightly smaller netlist, so every pin stands up to 2.4 um from its frozen place. The area stays inside the locked goal.
- **Antenna diodes outside the lane regions**, seven, one 203.7 um from lane 2's region (floorplan check of eco-2).
- **Whole sign-off run of HEAD.** signoff-3 ran at `511663f`. Since then the hold cut on the lane data ports in `shift` was taken out (signoff-3a: constrained passes, slack as before) and the IR feed list was regenerated for the moved outline (signoff-3b: ir passes). Neither change reaches a stage before the hand-off views, so the layout is the same (only the handed-over `shift` SDC loses the hold cut), but no whole run has seen them together.
- The block is 2.6 times the planned size of about 31,000 instances (see synth-1), so its die is larger than the plan's 3.8 by 0.84 mm.
- The bench takes 179 s, over the 40 s that keeps gate simulation and mutants quick. Four mutants over all modules and two in control logic survive the sign-off draw; unit tests show all but the never-reset Viterbi branch register.
- The reject rule holds the false-acquisition rate of 1% only at the reset `RATE_STEP` of 16 and noise estimates of 32 or more. At the cases' settings it rejects almost no noise-only snapshot (Verification, Known limits).
- The kit's extra DRC rules and its density rules are not run (`[decks]`).
- `signoff/pending` lists every item that signoff-3 failed, each with its cause.

## Release 1.0

Release 1.0 is commit `511663f`. `make signoff` was run once at commit `511663f` in a checkout whose build folder began empty for route-4 (commit `7697abd`), and the stamps of every stage matched, so it ran the sign-off and the own checks without building again. The flow inputs have not changed since `7697abd`. The run was not made from a fresh clone, and `signoff run --release` was not run, because items are open. The release is not signed off.

| Part of `make signoff` | Result |
|---|---|
| `signoff run signoff/brx.toml --record` | FAIL: slack, electrical, clocks, constrained and rtl fail and ir stopped with an error; the other 25 checks pass, among them bench, coverage, mutants, gatesim on the final netlist, equiv, crossings, frozen, power, DRC and LVS |
| Gray buses, slow and fast | pass |
| Clock trees, slow | FAIL (core tree) |
| Clock trees, fast | pass |
| Utilization and outline | pass |
| Floorplan check, final database | FAIL (7 antenna diodes) |
| Scan shift, eight chains, final netlist | pass |
| Four-state run, final netlist | pass |
| Deskew latency unit run | pass |

## Building and testing

The project needs the installed `signoff` command (the sign-off tool, not part of this repository), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | Result |
|---|---|
| `sh .ci/run` | The test command: sign-off of lock, design, bench, coverage and mutants, the model tests, the four-state reset run on the RTL, the flow through placement, the early sign-off of the placed database and the floorplan check |
| `python3 -m unittest discover model/tests` | Tests of the reference model |
| `python3 scripts/gen_cases.py` | Regenerates the bench cases in `tests/cases` from the reference model |
| `bash tests/unit/UNIT/run.sh` | Unit testbench of `lane`, `chan`, `edet`, `acq`, `demod` or `ctrl` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Flow stages into `build/`, each restarted only when the content of its inputs changes; `make final` gives the routed `6_final.odb`, `6_final.gds` and `6_final.v` in the flow variant `base` |
| `make eco` | The ECO round on the routed database (`flow/eco.tcl`): the sign-off extraction of `base` (through `signoff run ... --only parasitics`), repair in both modes, routing of the changed nets, and the signed-off layout in the flow variant `eco` |
| `make views` | Hand-over views of the `eco` layout in `build/views/`: GDS, LEF, slow and fast Liberty, netlist, slow and fast SPEF, a plain SDC for each mode and corner, pin order; each SDC is read in OpenSTA alone |
| `make signoff` | Every stage to the views, the whole sign-off with `--record`, then the own checks (`scripts/own_checks.sh`), one result line each |
| `signoff run signoff/brx.toml` | Full sign-off of the routed block |
| `sh tests/scan/run.sh [NETLIST]` | Scan shift through the eight chains of a stitched netlist (default `build/orfs/results/ihp-sg13g2/brx/base/6_final.v`, with `scan_chains.txt` beside it) in Verilator, or with four-state values in Icarus under `SIMULATOR=icarus` |
| `sh tests/xprop/run.sh [NETLIST]` | Four-state simulation in Icarus, on the RTL or a gate netlist, in which no control output may be unknown after reset |
| `env BRX_ODB=... BRX_SDC=flow/brx_func.sdc BRX_CORNER=slow\|fast BRX_SPEF=... openroad -exit -no_init -no_splash scripts/report_gray_buses.tcl` | Slowest bit and bit-to-bit spread of the eight Gray pointer buses at one corner, from extracted parasitics |
| `env BRX_ODB=... BRX_SDC=... BRX_CORNER=... [BRX_SPEF=...] openroad -exit -no_init -no_splash scripts/report_clock_trees.tcl` | Insertion and skew of the core and lane trees at one corner |
| `env BRX_ODB=... openroad -exit -no_init -no_splash scripts/report_utilization.tcl` | Outline, areas, utilization and cell counts |
| `env BRX_ODB=... openroad -exit -no_init -no_splash scripts/check_floorplan.tcl` | Floorplan check: outline, macro rows, keep-outs, lane band, lane regions and every lane cell inside its region, pins, supply pins |
| `env BRX_ODB=... BRX_OUT=signoff/brx.power.toml openroad -exit -no_init -no_splash scripts/power_feeds.tcl` | Writes the IR drop feed points at the assumed TopMetal2 crossings from a final database |
| `python3 scripts/skew_sweep.py build/signoff/brx/bench` | The lane skew sweep tables from the bench logs of a sign-off run |

`build/` may be a link to a cache folder. BRX is one flat block, so flat timing across a hierarchy does not apply.

## Documents

The specification (`doc/spec.rst`) with its unit sections, the interface (`doc/interface.rst`), the floorplan (`doc/floorplan.rst`), the integration notes (`doc/integration.rst`), the design review (`doc/design_review.rst`), the reference model and cases (`doc/verification.rst`), the testbench (`doc/testbench.rst`) and the lane skew sweep (`doc/skew_sweep.rst`). Run records are in `runs/`.
