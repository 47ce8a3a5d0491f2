# BRX receiver strip

BRX is the receiver strip of an Argos-4-class beacon payload in IHP SG13G2. It takes four 8b/10b lanes from the ADC link PHY on recovered clocks, aligns them through elastic buffers and a deskew unit, splits the 20 MHz IF into 64 channels, detects and acquires bursts over 32 Doppler-rate hypotheses, demodulates PSK and GMSK in four contexts, decodes them with a shared 64-state Viterbi decoder, and sends message records to the payload data handler. The core runs at 120 MHz, with nine SRAM macros.

![Layout of run eco-9, release 1.1: north SRAM row with the path memory at the west end, south row above the lane band, lane regions at their pin groups](runs/eco-9/layout_small.jpg)

**Release 1.1 is commit `c440c24`, layout eco-9, signed off.** `make signoff` gave SIGNOFF PASS with every own check passing (signoff-10), and `signoff run signoff/brx.toml --release` on the same layout gave SIGNOFF PASS (release-1). The first ECO round now takes six of the tree builder's delay buffers out of the core tree, which brings its insertion to 2.673 ns at the slow corner, under the 2.7 ns that release 1.0 (`601fd4c`, eco-7, 2.777 ns) missed. The layout was built from route-7, the routed database of a clean checkout's `make signoff` (signoff-8), and not from a clean checkout of its own; see The sign-off runs of release 1.1.

## Targets and results

Figures are from signoff-10 (the sign-off run of `make signoff` on eco-9 at commit `db4144c`, recorded in `runs/signoff.csv` at `c440c24`; release-1 at `c440c24` gave the same) and from the own checks of the same run, unless the run column names another. The stages up to route-7 were built from a clean checkout of commit `3eec7bc` (signoff-8), whose inputs to those stages HEAD keeps, and the ECO rounds and views at commit `246b386`, whose flow HEAD keeps but for a comment (signoff-11 repeated them at HEAD's flow, byte for byte).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup in `func` | 120 MHz (8.333 ns) at 1.08 V, 125 C | +0.084 ns at slow (deskew queue, `g_queue[1].count[0]` to `g_queue[2].first[1]`), +1.699 ns at typical, +2.512 ns at fast | signoff-10 |
| Setup in `shift` | 40 ns | +17.290 ns at slow | signoff-10 |
| Hold, 50 ps uncertainty | 0 ns slack | +0.047 ns at fast, +0.120 ns at typical, +0.146 ns at slow in `func`; +0.047, +0.063 and +0.095 ns in `shift` | signoff-10 |
| Slew, capacitance, fanout, port buffers | Liberty limits | no violation at any corner | signoff-10 |
| Port skew | 0.5 ns, 1.2 ns for `scan_clk` | pass for every clock in both modes (at most 0.076 ns for `core_clk`, 0.527 ns for `scan_clk`) | signoff-10 |
| Port delays, crossing bounds, exceptions | as specified | sdc, constrained and exceptions pass | signoff-10 |
| Routing, LVS, parasitics | no open net, no rule violation | no open net, no marker, whole parasitics at every corner | signoff-10 |
| Core tree insertion and skew | 2.7 ns, 0.6 ns | 2.673 ns and 0.397 ns at slow, 1.197 ns and 0.195 ns at fast, extracted, with six of the tree builder's delay buffers taken out in the first ECO round (release 1.0: 2.777 ns, a miss) | signoff-10 (own checks) |
| Lane tree insertion and skew | 2.7 ns, 0.5 ns | up to 1.682 ns and 0.350 ns at slow, 0.704 ns and 0.144 ns at fast, extracted | signoff-10 (own checks) |
| Gray bus spread and slowest bit | 1.0 ns, 4.0 ns | spread at the synchronizer at most 0.612 ns slow and 0.248 ns fast, slowest bit 1.772 ns slow and 0.727 ns fast, extracted | signoff-10 (own checks) |
| Lane cells in their regions | every lane cell | every lane cell, antenna diodes included, inside its region (floorplan check of the final database) | signoff-10 (own checks) |
| Deskew latency, last marker to channelizer | 14 core cycles | at most 10: 9 in the sweep runs, 10 in the long run at -100 ppm | signoff-10 (`tests/unit/lane/run.sh`) |
| Outline | 4,479.36 x 995.40 um, frozen | 4,479.36 x 995.40 um (4,458,755 um2), 4.500:1; 60.8% of the core after the ECO rounds | signoff-10 (own checks) |
| Static IR drop | 3% a rail | 0.081% (0.97 mV) on VDD and 0.066% on VSS at 75.7 mW, fed only at the assumed TopMetal2 crossings (300 and 297 points) | signoff-10 |
| Acquisition grid | 80,000 cycles | 58,792 | signoff-10 |
| False acquisitions | 1% of noise-only snapshots at the reset settings | 5 and 6 of 1,000, bound 18 at 99% confidence | model tests |
| Lane skew sweep, 0 to 8 characters at +100 and -100 ppm | bit-exact | all 18 points bit-exact, in six runs with one lane at each point; the 8-character point at 8.04 characters at both offsets, in the bench check run on commit `281510b` | signoff-10 (bench) |
| Scan | eight chains, full scan | 12,376 scan flops in eight chains of 1,547, 40 lockup latches; the shift run passes on the final netlist | signoff-10 (own checks) |
| Size | about 31,000 instances | 86,022 (buffers and ties aside), 93,069 in all cells after synthesis; 110,038 placed cells after the ECO rounds, fill aside | signoff-10 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 31 checks pass, among them bench, coverage (98.1% lines, 97.0% branches), mutants (26 of 30, 18 of 20), gatesim, equiv, rtl, frozen, routing, LVS, DRC (0 markers), slack, electrical, clocks, power (75.7 mW), IR and rebuilt; levels, faults and record not applicable. `--release` on the same layout: SIGNOFF PASS | signoff-10, release-1 |

## Closed and open

Closed:

- Specification, interface and review table, a bit-exact reference model and its tests, and the whole RTL at full size with two acquisition pipes. The RTL is frozen (see the specification's budgets for the outline).
- Self-checking testbench of twelve runs, all bit-exact against the model and passing coverage and the mutant bars at commit `281510b`. Gate simulation of the final netlist passed in signoff-10, with `sweep_plus` and `sweep_minus_3` in place of `sweep_plus_4` and `sweep_minus_4`, and has not been run with the two new runs.
- Unit testbenches of every unit, each shown to fail on a bad input, among them the deskew latency check and unit tests that show five of the six surviving mutants.
- Constraints for `func` and `shift`, the designed floorplan on the frozen outline, pins, power grid, scan replacement and placement, scan stitching by location with lockup latches and a buffer behind every `scan_in` port, the planned core trunk and the lane trees, repair at global routing, detailed routing, two ECO rounds on the routed database, GDS and the hand-off views, all rebuilt by `make views`. `make signoff` adds the whole sign-off run and the own checks.
- Setup and hold in both modes at every corner. The last misses, on deskew queue paths, were closed by the second ECO round, which starts from the extraction of the first's layout (eco-5; -0.055 ns in signoff-5, -0.126 ns in signoff-4).
- Slew, capacitance and fanout at every corner: repair now times the nets that it makes on placement estimates, and a driver over its capacitance limit gets a buffer halfway to its loads (eco-4).
- The core trunk is whole. The ECO round's incremental routing breaks nets with the trunk's non-default rule, and the round now finds and routes them again (review table, L12; six nets in eco-4, five in eco-5, none left).
- Lane regions: every lane cell, the router's antenna diodes included, stands in its lane's region.
- The elastic buffer reads meet their crossing bound, and the port skews of `core_clk` and `scan_clk` pass.
- The rtl check matches every register of the final netlist to the RTL, and equivalence passes.
- The outline is the frozen 4,479.36 x 995.40 um.
- Core tree insertion: 2.673 ns and 0.397 ns at slow, extracted, on eco-9 (signoff-10), against 2.7 ns and 0.6 ns. The planned trunk (cts-3) is in the flow from route-5; the tree builder then pads the branches with delay buffers sized on the tree stage's wire estimate, and after routing some branches came out up to 0.077 ns over the limit (2.777 ns on eco-7). Three attempts at the tree stage missed it (cts-3, cts-4, cts-5). The fourth, tried by hand in trim-1 and in the flow from `246b386`, takes the lowest delay buffer above each group of registers that arrive after 2.65 ns out in the first ECO round, picked by `flow/eco_trim.tcl` from the sign-off extraction; `[frozen]` lists the six buffers and the six buffers that they drove under `except`.
- Hand-off views in `build/views/`, with a plain SDC for each mode and corner that reads in OpenSTA alone. LEF, Liberty and pin order are also in `views/`, compared with the built ones by the rebuilt check (signoff-10; views of eco-9).
- Integration notes, with the power feed model and the share of the IR limit left to the chip.
- Own checks for scan shift, four-state reset, Gray buses (spread measured at the synchronizer), clock trees, utilization and the floorplan, each shown to fail on a bad input.

Open, each with its best figure:

- The trim step picks its buffers from the routed layout's arrivals, while `[frozen]` lists them by name. A rebuild whose routed layout differs (see the item on repeatability below) may pick other buffers, and frozen then fails until `except` names them. A clean checkout of `f5e345c` routed as route-6 did, not as route-7, and the step picked the same six buffers there, the last two within 0.012 ns of its 2.65 ns threshold (rebuild-1).
- The block is 2.6 times the planned size of about 31,000 instances (see synth-1), so its die is larger than the plan's 3.8 by 0.84 mm.
- The bench takes 95 s in signoff-10 and 80 s in release-1, beside the other checks (69 s in signoff-9), over the 40 s that keeps gate simulation and mutants quick. Four mutants over all modules and two in control logic survive the draw; unit tests show all but the never-reset Viterbi branch register.
- The reject rule holds the false-acquisition rate of 1% only at the reset `RATE_STEP` of 16 and noise estimates of 32 or more. At the cases' settings it rejects almost no noise-only snapshot (Verification, Known limits).
- The kit's extra DRC rules and its density rules are not run (`[decks]`), and the SRAM macros are black boxes in DRC and LVS.
- The flow does not always repeat itself at a fixed thread count. From a byte-identical placement database, detailed placement legalized route-7 (signoff-8) with 287,000.7 um of displacement and route-6 with 286,998.7 um, and four more runs of that step gave route-6's figure; the cause was not found. Detailed routing then gave 756,565 vias in route-5 and route-7 and 756,412 in route-6. The layouts differ in the last digits of slack, power and wire, but the port timing of the Liberty views moves by up to 4%, past the rebuilt check's 1%, so a rebuild may need its views committed again (signoff-8). The ECO rounds and the views did repeat byte for byte (signoff-11). A clean checkout of `f5e345c` (rebuild-1) repeated synthesis and global placement byte for byte, but its detailed placement gave route-6's 286,998.7 um, and its routing route-6's 756,412 vias, so `make signoff` from a clean checkout of HEAD builds another layout than release 1.1's eco-9; that run was not made.

## The sign-off runs of release 1.1

The stages up to route-7 come from signoff-8: `git clone` at commit `3eec7bc`, `build` a link to an empty folder, then `make signoff` in one piece, 3 h 55 min (its ECO rounds eco-6 and eco-7 gave release 1.0). A copy of that build folder then ran `make views` at commit `246b386`, which adds the trim step and changes no input of the stages before the ECO rounds: the two ECO rounds (eco-8 with the trim, eco-9) and the views, 74 min. eco-9's Liberty views were committed (`db4144c`), and `make signoff` at that commit on the same build found every stage up to date and ran the sign-off with `--record` and the own checks (signoff-10, 31 min). `signoff run signoff/brx.toml --release -j 12` at `c440c24` on the same build then gave SIGNOFF PASS (release-1). At commit `30d6aff`, which changed a comment in an input of the ECO rounds, `make signoff` in a fresh clone on a copy of that build ran the ECO rounds, views, sign-off and own checks again (signoff-11, 1 h 45 min): the same six buffers came out, the databases, netlist and views were byte for byte eco-9's, and it gave SIGNOFF PASS with every own check passing.

| Part of `make signoff` | signoff-9 (release 1.0, eco-7) | signoff-10 (release 1.1, eco-9) |
|---|---|---|
| `signoff run signoff/brx.toml --record` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| Gray buses, slow and fast | pass | pass |
| Clock trees, slow | FAIL (core tree, 2.777 ns) | pass (core tree 2.673 ns) |
| Clock trees, fast | pass | pass |
| Utilization and outline | pass | pass |
| Floorplan check, final database | pass | pass |
| Scan shift, eight chains, final netlist | pass | pass |
| Four-state run, final netlist | pass | pass |
| Deskew latency unit run | pass | pass |

## Releases

Release 1.1 is commit `c440c24`, the layout of run eco-9, with the Liberty views of `db4144c`. Its `make signoff` run is signoff-10 and its release run is release-1, both SIGNOFF PASS, with every own check passing. `runs/signoff-10.rst` and `runs/release-1.rst` have the figures.

Release 1.0, commit `601fd4c` (eco-7, signoff-9), missed the core tree's insertion at slow (2.777 ns against 2.7 ns) and is replaced by release 1.1; its pin places, LEF and pin order are unchanged in 1.1, and its Liberty views differ. An earlier naming of release 1.0, commit `511663f` (runs route-4 and eco-2, signoff-3: SIGNOFF FAIL on an older outline), is withdrawn.

## Building and testing

The project needs the installed `signoff` command (the sign-off tool, not part of this repository), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | Result |
|---|---|
| `sh .ci/run` | The test command: sign-off of lock, design, bench, coverage and mutants, the model tests, the four-state reset run on the RTL, the flow through placement, the early sign-off of the placed database and the floorplan check |
| `python3 -m unittest discover model/tests` | Tests of the reference model |
| `python3 scripts/gen_cases.py` | Regenerates the bench cases in `tests/cases` from the reference model |
| `bash tests/unit/UNIT/run.sh` | Unit testbench of `lane`, `chan`, `edet`, `acq`, `demod` or `ctrl` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Flow stages into `build/`, each restarted only when the content of its inputs changes; `make final` gives the routed `6_final.odb`, `6_final.gds` and `6_final.v` in the flow variant `base` |
| `make eco` | Two ECO rounds on the routed database (`flow/eco.tcl`), each from the sign-off extraction of its input (through `signoff run ... --only parasitics`): repair in both modes, routing of the changed nets, and rerouting of any net with a non-default rule left in pieces (`flow/eco_ndr.tcl`). Each round also takes the core tree's late delay buffers out, as `flow/eco_trim.tcl` picks them from its input's extraction at slow. The first writes the flow variant `eco_1`, the second the signed-off layout in the variant `eco` |
| `make views` | Hand-over views of the `eco` layout in `build/views/`: GDS, LEF, slow and fast Liberty, netlist, slow and fast SPEF, a plain SDC for each mode and corner, pin order; each SDC is read in OpenSTA alone |
| `make signoff` | Every stage to the views, then a check that `[frozen]` `except` names the trim steps' picks (`scripts/trim_check.py`, which stops the run and names the picks when it does not), the core tree's groups of each ECO round against the signed-off layout (`scripts/trim_moves.py`), the whole sign-off with `--record`, and the own checks (`scripts/own_checks.sh`), one result line each |
| `sh scripts/repeat_step.sh WORK STEP INPUTS [make arguments]` | Runs one flow step again from a copy of saved results and prints the MD5 of its output database |
| `sh scripts/compare_builds.sh BUILD BUILD` | Compares the result files of two build folders, stage by stage |
| `python3 scripts/gds_compare.py GDS GDS` | Compares two GDS files record by record, header dates aside |
| `signoff run signoff/brx.toml` | Full sign-off of the routed block |
| `sh tests/scan/run.sh [NETLIST]` | Scan shift through the eight chains of a stitched netlist (default `build/orfs/results/ihp-sg13g2/brx/base/6_final.v`, with `scan_chains.txt` beside it) in Verilator, or with four-state values in Icarus under `SIMULATOR=icarus` |
| `sh tests/xprop/run.sh [NETLIST]` | Four-state simulation in Icarus, on the RTL or a gate netlist, in which no control output may be unknown after reset |
| `env BRX_ODB=... BRX_SDC=flow/brx_func.sdc BRX_CORNER=slow\|fast BRX_SPEF=... openroad -exit -no_init -no_splash scripts/report_gray_buses.tcl` | Slowest bit and bit-to-bit spread of the eight Gray pointer buses at one corner, from extracted parasitics |
| `env BRX_ODB=... BRX_SDC=... BRX_CORNER=... [BRX_SPEF=...] openroad -exit -no_init -no_splash scripts/report_clock_trees.tcl` | Insertion and skew of the core and lane trees at one corner |
| `env BRX_ODB=... openroad -exit -no_init -no_splash scripts/report_utilization.tcl` | Outline, areas, utilization and cell counts |
| `env BRX_ODB=... openroad -exit -no_init -no_splash scripts/check_floorplan.tcl` | Floorplan check: outline, macro rows, keep-outs, lane band, lane regions and every lane cell inside its region, pins, supply pins |
| `env BRX_ODB=... BRX_OUT=signoff/brx.power.toml openroad -exit -no_init -no_splash scripts/power_feeds.tcl` | Writes the IR drop feed points at the assumed TopMetal2 crossings from a final database |
| `python3 scripts/skew_sweep.py build/signoff/brx/bench` | The lane skew sweep tables from the bench logs of a sign-off run |
| `python3 scripts/worst_paths.py build/signoff/brx RUN DEST` | The worst setup and hold path of each mode and corner from a sign-off run's timing reports, as kept under `runs/` |

`build/` may be a link to a cache folder. BRX is one flat block, so flat timing across a hierarchy does not apply.

## Documents

The specification (`doc/spec.rst`) with its unit sections, the interface (`doc/interface.rst`), the floorplan (`doc/floorplan.rst`), the integration notes (`doc/integration.rst`), the design review (`doc/design_review.rst`), the reference model and cases (`doc/verification.rst`), the testbench (`doc/testbench.rst`) and the lane skew sweep (`doc/skew_sweep.rst`). Run records are in `runs/`.
