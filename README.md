# BRX receiver strip

BRX is the receiver strip of an Argos-4-class beacon payload in IHP SG13G2. It takes four 8b/10b lanes from the ADC link PHY on recovered clocks, aligns them through elastic buffers and a deskew unit, splits the 20 MHz IF into 64 channels, detects and acquires bursts over 32 Doppler-rate hypotheses, demodulates PSK and GMSK in four contexts, decodes them with a shared 64-state Viterbi decoder, and sends message records to the payload data handler. The core runs at 120 MHz, with nine SRAM macros.

![Layout of run eco-3, the layout that HEAD rebuilds: north SRAM row with the path memory at the west end, south row above the lane band, lane regions at their pin groups](runs/eco-3/layout_small.jpg)

**BRX is not signed off.** The layout that HEAD rebuilds (runs route-5 and eco-3, flow inputs of commit `53bc1cc`) had its whole sign-off run as signoff-4, which ended in SIGNOFF FAIL. Release 1.0 stays the layout of commit `511663f` (runs route-4 and eco-2, signoff-3), also not signed off; its figures are in `runs/signoff-3.rst`.

signoff-4 passes the bench, coverage, mutants, gate simulation of the final netlist, equivalence, the rtl check, crossings, constraints, the port skews, power and IR drop. It fails on four open nets of the planned core trunk (routing, parasitics, LVS), setup at slow on 3 deskew endpoints (-0.126 ns), hold at one SRAM data pin (-0.091 ns at slow), slew on the constant `test_mode` and `scan_en` distributions and one SRAM address pin, and one pin over the capacitance limit. Each open item is listed below with its best figure and in `signoff/pending`.

## Targets and results

Figures are from signoff-4 (the sign-off run of `make signoff` on eco-3, recorded in `runs/signoff.csv`) and from the own checks of the same run, unless the run column names another. Where a figure rests on nets that the routing check finds open, it says so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup in `func` | 120 MHz (8.333 ns) at 1.08 V, 125 C | -0.126 ns at slow on 3 deskew queue endpoints (miss); the elastic buffer reads now meet their 4.0 ns crossing bound (-1.784 ns in signoff-3). +1.867 ns at typical, +2.709 ns at fast | signoff-4 |
| Setup in `shift` | 40 ns | +17.297 ns at slow | signoff-4 |
| Hold, 50 ps uncertainty | 0 ns slack | -0.091 ns at slow, -0.045 ns at typical, -0.025 ns at fast in both modes, at one SRAM data pin (pipe 0 work RAM `B_DIN[30]`, hold time 1.01 ns at slow) (miss); every other endpoint met | signoff-4 |
| Slew, capacitance, fanout, port buffers | Liberty limits | slew: 24 pins at slow, 23 on the `test_mode` and `scan_en` distributions up to 2.81 ns against 2.51 ns and one SRAM address pin at 0.81 ns against 0.595 ns (miss); capacitance: one pin at 306.9 fF against 300 fF (miss); fanout and port buffers pass | signoff-4 |
| Port skew | 0.5 ns, 1.2 ns for `scan_clk` | pass for every clock in both modes (`core_clk` 0.612 ns and `scan_clk` 1.306 ns in signoff-3) | signoff-4 |
| Port delays, crossing bounds, exceptions | as specified | sdc, constrained and exceptions pass | signoff-4 |
| Routing | no open net, no rule violation | 4 nets of the core trunk open, 7 minimum-area markers on two of them (miss); the router itself reported 0 violations | signoff-4 |
| Core tree insertion and skew | 2.7 ns, 0.6 ns | 2.733 ns and 0.524 ns at slow (miss), 1.227 ns and 0.257 ns at fast, extracted; four trunk nets are open and lack part of their parasitics, so these figures are low by an amount not measured | eco-3 (own checks of signoff-4) |
| Lane tree insertion and skew | 2.7 ns, 0.5 ns | up to 1.677 ns and 0.351 ns at slow, 0.703 ns and 0.144 ns at fast, extracted | eco-3 |
| Gray bus spread and slowest bit | 1.0 ns, 4.0 ns | spread at the synchronizer at most 0.633 ns slow and 0.267 ns fast, slowest bit 1.690 ns slow and 0.701 ns fast, extracted | eco-3 |
| Lane cells in their regions | every lane cell | every lane cell, antenna diodes included, inside its region (floorplan check of the final database) | eco-3 |
| Deskew latency, last marker to channelizer | 14 core cycles | 9 | eco-3 (`tests/unit/lane/run.sh`) |
| Outline | 4,479.36 x 995.40 um, frozen | 4,479.36 x 995.40 um (4,458,755 um2), 4.500:1; 60.8% of the core after the ECO round | eco-3 |
| Static IR drop | 3% a rail | 0.081% (0.97 mV) on VDD and 0.066% on VSS at 75.8 mW, fed only at the assumed TopMetal2 crossings (300 and 297 points) | signoff-4 |
| Acquisition grid | 80,000 cycles | 58,792 | signoff-4 |
| False acquisitions | 1% of noise-only snapshots at the reset settings | 5 and 6 of 1,000, bound 18 at 99% confidence | model tests |
| Lane skew sweep, 0 to 8 characters at +100 and -100 ppm | bit-exact | all 18 points bit-exact, in six runs (signoff-3's bench logs; the bench and RTL are unchanged) | bench (Lane skew sweep) |
| Scan | eight chains, full scan | 12,376 scan flops in eight chains, 40 lockup latches; the shift run passes on the final netlist | eco-3 |
| Size | about 31,000 instances | 86,022 (buffers and ties aside), 93,069 in all cells after synthesis; 110,015 placed cells after the ECO round | signoff-4 |
| Sign-off | SIGNOFF PASS | FAIL: routing, lvs, parasitics (four open trunk nets), slack, electrical, clocks and rtl (stale pending rows for items that now pass) and rebuilt (no views yet, passes in signoff-4a); 23 checks pass, among them bench, coverage (98.1% lines, 97.0% branches), mutants (26 of 30, 18 of 20), gatesim, equiv, crossings, frozen, power, IR and DRC (0 markers) | signoff-4 |

## Closed and open

Closed:

- Specification, interface and review table, a bit-exact reference model and its tests, and the whole RTL at full size with two acquisition pipes. The RTL is frozen (see the specification's budgets for the outline).
- Self-checking testbench of twelve runs, all bit-exact against the model, passing coverage and the mutant bars, and gate simulation of the final netlist (signoff-4).
- Unit testbenches of every unit, each shown to fail on a bad input, among them the deskew latency check and unit tests that show five of the six surviving mutants.
- Constraints for `func` and `shift`, the designed floorplan on the frozen outline, pins, power grid, scan replacement and placement, scan stitching by location with lockup latches and a buffer behind every `scan_in` port, the planned core trunk and the lane trees, repair at global routing, detailed routing, an ECO round on the routed database, GDS and the hand-off views, all rebuilt by `make views`. `make signoff` adds the whole sign-off run and the own checks.
- Lane regions: every lane cell, the router's antenna diodes included, stands in its lane's region (route-5 and eco-3; 7 diodes outside in eco-2).
- The elastic buffer reads meet their crossing bound: with the planned core tree the core and lane registers are close in `shift`, and the ECO round needed 39 hold buffers instead of 855 (eco-3; -1.784 ns on 43 endpoints in signoff-3).
- Port skew of `core_clk` and `scan_clk` (signoff-4).
- The rtl check matches every register of the final netlist to the RTL: synthesis keeps the rotators as modules, so the four registers that it had removed stay (signoff-4; 64 registers differed in signoff-3). This costs 4,381 cells and 39,564 um2 in acquisition, and constant nets in the rotators that the ECO round splits for the fanout limit.
- The outline is the frozen 4,479.36 x 995.40 um (route-5).
- Hand-off views in `build/views/`, with a plain SDC for each mode and corner that reads in OpenSTA alone. LEF, Liberty and pin order are also in `views/`, compared with the built ones by the rebuilt check (signoff-4a).
- Integration notes, with the power feed model and the share of the IR limit left to the chip.
- Own checks for scan shift, four-state reset, Gray buses (spread measured at the synchronizer), clock trees, utilization and the floorplan, each shown to fail on a bad input.

Open, each with its best figure:

- **Four open nets in the core trunk** (`core_trunk_1_0_net`, `core_trunk_1_1_net`, `core_trunk_3_6_net`, `delaynet_102_core_clk`), found by the routing check of signoff-4, with 7 minimum-area markers on two of them. They carry the trunk's non-default rule; the router reported no violation. The cause is not found. Their parasitics are partial, so every core clock figure of eco-3 leaves part of their delay out. LVS finds the same four nets open.
- **Setup in `func` at slow, -0.126 ns on 3 deskew queue endpoints**, whose nets the ECO round could not rebuffer (`RSZ-0075`).
- **Hold at one SRAM data pin, -0.091 ns at slow.** The RAM's clock branch runs ahead by design, its hold time is 1.01 ns at slow, and the ECO round's own timing read the path as met.
- **Slew on the `test_mode` and `scan_en` distributions, up to 2.81 ns against 2.51 ns, and at one SRAM address pin, 0.81 ns against 0.595 ns.** Both ports are constant in each mode, so repair skips their buffers.
- **Capacitance at `u_peak.magnitude[14]`, 306.9 fF against 300 fF.**
- **Core tree insertion, 2.733 ns at slow against 2.7 ns**, on parasitics that lack part of four trunk nets. Two attempts are recorded (cts-3 in the flow, cts-4 rejected).
- The block is 2.6 times the planned size of about 31,000 instances (see synth-1), so its die is larger than the plan's 3.8 by 0.84 mm.
- The bench takes 186 s, over the 40 s that keeps gate simulation and mutants quick. Four mutants over all modules and two in control logic survived signoff-3's draw; unit tests show all but the never-reset Viterbi branch register.
- The reject rule holds the false-acquisition rate of 1% only at the reset `RATE_STEP` of 16 and noise estimates of 32 or more. At the cases' settings it rejects almost no noise-only snapshot (Verification, Known limits).
- The kit's extra DRC rules and its density rules are not run (`[decks]`).
- `signoff/pending` lists every item that signoff-4 failed, each with its cause.

## The sign-off run of HEAD's layout

signoff-4 is `make signoff`'s sign-off run on eco-3, with `--record`, started at commit `53bc1cc` as soon as the ECO round had ended and beside `make views`, to fit the session; the own checks ran after the views. The rebuilt check therefore found no built views and stopped with an error. After the views were built and committed, a run of the rebuilt check alone passed (signoff-4a). The build folder began empty at `57a2b62`; the ECO round ran at `53bc1cc`. No stage input has changed since. The run was not made from a fresh clone, and `signoff run --release` was not run, because items are open.

| Part of `make signoff` | Result |
|---|---|
| `signoff run signoff/brx.toml --record` | FAIL: routing, lvs and parasitics (four open trunk nets), slack, electrical, clocks and rtl (stale pending rows), rebuilt (error, no views yet); 23 pass |
| Gray buses, slow and fast | pass |
| Clock trees, slow | FAIL (core tree, 2.733 ns) |
| Clock trees, fast | pass |
| Utilization and outline | pass |
| Floorplan check, final database | pass |
| Scan shift, eight chains, final netlist | pass |
| Four-state run, final netlist | pass |
| Deskew latency unit run | pass |

## Release 1.0

Release 1.0 is commit `511663f`, the layout of runs route-4 and eco-2. `make signoff` was run once at that commit (signoff-3) in a checkout whose build folder began empty for route-4 (commit `7697abd`). It ended in SIGNOFF FAIL: setup -1.784 ns at slow on 43 elastic buffer reads, slew at eight delay line inputs, port skew of `core_clk` (0.612 ns) and `scan_clk` (1.306 ns), 64 registers in the rtl check, the constrained check (settled in signoff-3a) and an IR feed list for an older outline (settled in signoff-3b, 0.112% on VDD). The run was not made from a fresh clone, and `signoff run --release` was not run. Release 1.0 is not signed off. `runs/signoff-3.rst` has its figures.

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
