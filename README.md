# BRX receiver strip

BRX is the receiver strip of an Argos-4-class beacon payload in IHP SG13G2. It takes four 8b/10b lanes from the ADC link PHY on recovered clocks, aligns them through elastic buffers and a deskew unit, splits the 20 MHz IF into 64 channels, detects and acquires bursts over 32 Doppler-rate hypotheses, demodulates PSK and GMSK in four contexts, decodes them with a shared 64-state Viterbi decoder, and sends message records to the payload data handler. The core runs at 120 MHz, with nine SRAM macros.

![Layout of run eco-11, release 1.2: north SRAM row with the path memory at the west end, south row above the lane band, lane regions at their pin groups](runs/eco-11/layout_small.jpg)

**Release 1.2 is commit `1fe0337`, layout eco-11, signed off and rebuilt from clean checkouts.** `make signoff` in a clean checkout gave SIGNOFF PASS with every own check passing (signoff-12), and `signoff run signoff/brx.toml --release` on that layout gave SIGNOFF PASS (release-2). A second clean checkout built the same databases, DEF, netlists and GDS (header dates aside) through both ECO rounds (rebuild-2), so the layout follows from the commit. Detailed placement had followed the heap layout of the session, through an order by object handle in the region script, and no longer does (repeat-1). Both ECO rounds now trim the core tree's late delay buffers, which brings its insertion to 2.642 ns at the slow corner against 2.7 ns.

## Targets and results

Figures are from signoff-12 (`make signoff` in a clean checkout of `8ac42ac`, with the views and `[frozen]` list of `c48735a`, recorded in `runs/signoff.csv` at `1fe0337`) and from the own checks of the same run, unless the run column names another. Every stage of that run has the inputs of HEAD's flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup in `func` | 120 MHz (8.333 ns) at 1.08 V, 125 C | +0.008 ns at slow (deskew queue, `g_queue[1].count[0]` to `g_queue[2].first[0]`), +1.691 ns at typical, +2.507 ns at fast | signoff-12 |
| Setup in `shift` | 40 ns | +17.266 ns at slow | signoff-12 |
| Hold, 50 ps uncertainty | 0 ns slack | +0.047 ns at fast, +0.088 ns at typical, +0.085 ns at slow in `func`; +0.047, +0.055 and +0.083 ns in `shift` | signoff-12 |
| Slew, capacitance, fanout, port buffers | Liberty limits | no violation at any corner | signoff-12 |
| Port skew | 0.5 ns, 1.2 ns for `scan_clk` | pass for every clock in both modes | signoff-12 |
| Port delays, crossing bounds, exceptions | as specified | sdc, constrained and exceptions pass | signoff-12 |
| Routing, LVS, parasitics | no open net, no rule violation | no open net, no marker, whole parasitics at every corner | signoff-12 |
| Core tree insertion and skew | 2.7 ns, 0.6 ns | 2.642 ns and 0.355 ns at slow, 1.181 ns and 0.175 ns at fast, extracted, with seven of the tree builder's delay buffers taken out in the two ECO rounds (release 1.1: 2.673 ns; release 1.0: 2.777 ns, a miss) | signoff-12 (own checks) |
| Lane tree insertion and skew | 2.7 ns, 0.5 ns | up to 1.699 ns and 0.345 ns at slow, 0.711 ns and 0.143 ns at fast, extracted | signoff-12 (own checks) |
| Gray bus spread and slowest bit | 1.0 ns, 4.0 ns | spread at the synchronizer at most 0.578 ns slow and 0.238 ns fast, slowest bit 1.748 ns slow and 0.720 ns fast, extracted | signoff-12 (own checks) |
| Lane cells in their regions | every lane cell | every lane cell, antenna diodes included, inside its region (floorplan check of the final database) | signoff-12 (own checks) |
| Deskew latency, last marker to channelizer | 14 core cycles | at most 10: 9 in the sweep runs, 10 in the long run at -100 ppm | signoff-12 (`tests/unit/lane/run.sh`) |
| Outline | 4,479.36 x 995.40 um, frozen | 4,479.36 x 995.40 um (4,458,755 um2), 4.500:1; 60.8% of the core after the ECO rounds | signoff-12 (own checks) |
| Static IR drop | 3% a rail | 0.081% (0.97 mV) on VDD and 0.065% on VSS at 75.7 mW, fed only at the assumed TopMetal2 crossings (300 and 297 points) | release-2 |
| Acquisition grid | 80,000 cycles | 58,792 | signoff-12 |
| False acquisitions | 1% of noise-only snapshots at the reset settings | 5 and 6 of 1,000, bound 18 at 99% confidence | model tests |
| Lane skew sweep, 0 to 8 characters at +100 and -100 ppm | bit-exact | all 18 points bit-exact, in six runs with one lane at each point; the 8-character point at 8.04 characters at both offsets; `scripts/skew_sweep.py` on release-2's bench logs gives the tables of the Lane skew sweep document, no point missed | release-2 (bench) |
| Scan | eight chains, full scan | 12,376 scan flops in eight chains of 1,547, 40 lockup latches; the shift run passes on the final netlist | signoff-12 (own checks) |
| Size | about 31,000 instances in the plan, corrected after trial synthesis to about 80,000 cells after synthesis (synth-1) and 1.41 mm2 of cells with the scan flops (place-5) | 86,032 (buffers and ties aside), 93,069 in all cells after synthesis; 110,045 placed cells after the ECO rounds, fill aside; 1.75 mm2 of cells | signoff-12 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, among them rebuilt, bench, coverage, mutants (26 of 30, 18 of 20), gatesim, equiv, rtl, frozen, routing, LVS, DRC (0 markers), slack, electrical, clocks, power (75.7 mW) and IR; lock not applicable outside the project's place; levels, faults and record not applicable. `--release` on the same layout: SIGNOFF PASS, 32 checks, lock and record among them | signoff-12, release-2 |

## Closed and open

Closed:

- Specification, interface and review table, a bit-exact reference model and its tests, and the whole RTL at full size with two acquisition pipes. The RTL is frozen (see the specification's budgets for the outline).
- Self-checking testbench of twelve runs, all bit-exact against the model, passing coverage and the mutant bars, and gate simulation of the final netlist (signoff-12, with `sweep_plus_4` and `sweep_minus_4`, whose last lanes arrive 8.04 characters after the earliest).
- Unit testbenches of every unit, each shown to fail on a bad input, among them the deskew latency check and unit tests that show five of the six surviving mutants.
- Constraints for `func` and `shift`, the designed floorplan on the frozen outline, pins, power grid, scan replacement and placement, scan stitching by location with lockup latches and a buffer behind every `scan_in` port, the planned core trunk and the lane trees, repair at global routing, detailed routing, two ECO rounds on the routed database, GDS and the hand-off views, all rebuilt by `make views`. `make signoff` adds the whole sign-off run and the own checks.
- Setup and hold in both modes at every corner. The last misses, on deskew queue paths, were closed by the second ECO round, which starts from the extraction of the first's layout (eco-5; -0.055 ns in signoff-5, -0.126 ns in signoff-4).
- Slew, capacitance and fanout at every corner: repair now times the nets that it makes on placement estimates, and a driver over its capacitance limit gets a buffer halfway to its loads (eco-4).
- The core trunk is whole. The ECO round's incremental routing breaks nets with the trunk's non-default rule, and the round now finds and routes them again (review table, L12; six nets in eco-4, five in eco-5, none left).
- Lane regions: every lane cell, the router's antenna diodes included, stands in its lane's region.
- The elastic buffer reads meet their crossing bound, and the port skews of `core_clk` and `scan_clk` pass.
- The rtl check matches every register of the final netlist to the RTL, and equivalence passes.
- The outline is the frozen 4,479.36 x 995.40 um.
- Core tree insertion: 2.642 ns and 0.355 ns at slow, extracted, on eco-11 (signoff-12), against 2.7 ns and 0.6 ns. The planned trunk (cts-3) is in the flow from route-5; the tree builder then pads the branches with delay buffers sized on the tree stage's wire estimate, and after routing some branches come out up to 0.1 ns over the limit (2.797 ns before the ECO rounds in signoff-12). Three attempts at the tree stage missed it (cts-3, cts-4, cts-5). Each ECO round now takes the lowest delay buffer above each group of registers that arrive after 2.65 ns out, picked by `flow/eco_trim.tcl` from the sign-off extraction of its input: six in the first round and one more in the second on a group that one buffer did not bring under. The 0.05 ns margin is derived in the floorplan document (Stage count and insertion) from the rises that the recorded runs show, at most 0.027 ns. `make signoff` stops with the picks named when `[frozen]` `except` does not list them (seen in signoff-12 before `c48735a`).
- Hand-off views in `build/views/`, with a plain SDC for each mode and corner that reads in OpenSTA alone. LEF, Liberty and pin order are also in `views/`, compared with the built ones by the rebuilt check (signoff-12; views of eco-11).
- Integration notes, with the power feed model and the share of the IR limit left to the chip.
- The flow repeats itself from a clean checkout. `flow/regions.tcl` had ordered the SRAM read-register groups by object handle, so detailed placement followed the session's heap layout (environment size, address-space randomization); they are sorted by name since `d5b4daf` (repeat-1: one database under five conditions, three before). The tree stage and global routing repeated under the same conditions. Two clean checkouts of `8ac42ac` at paths of different length, built side by side, gave the same databases, DEF and netlists from synthesis through both ECO rounds, and GDS files equal but for header dates (signoff-12, rebuild-2).
- Own checks for scan shift, four-state reset, Gray buses (spread measured at the synchronizer), clock trees, utilization and the floorplan, each shown to fail on a bad input.

Open, each with its best figure:

- The trim steps pick their buffers from each layout's arrivals, while `[frozen]` lists them by name, so a change of any flow input can change the picks; `make signoff` then stops and names them, and `except` must be brought up to date. In signoff-12 the last pick of the first round lay 0.009 ns over the threshold and the next group 0.001 ns under it. Both clean builds picked the same buffers.
- The block is 2.8 times the plan's first estimate of about 31,000 instances (86,032 cells after synthesis, buffers and ties aside): trial synthesis corrected that to about 80,000 cells and 1.41 mm2 (synth-1, place-5), and the specification now gives the corrected size. The die is larger than the plan's 3.8 by 0.84 mm.
- The bench takes 85 s in signoff-12 (95 s in signoff-10), beside the other checks, over the 40 s that keeps gate simulation and mutants quick. Four mutants over all modules and two in control logic survive the draw; unit tests show all but the never-reset Viterbi branch register.
- The reject rule holds the false-acquisition rate of 1% only at the reset `RATE_STEP` of 16 and noise estimates of 32 or more. At the cases' settings it rejects almost no noise-only snapshot (Verification, Known limits).
- The kit's extra DRC rules and its density rules are not run (`[decks]`), and the SRAM macros are black boxes in DRC and LVS.
- Setup at slow holds with +0.008 ns in `func` on eco-11 (deskew queue), against +0.084 ns on eco-9. The second round's trim moved 297 registers' clock earlier and repair recovered the flow's estimate to +0.055 ns only.
- Repeatability is shown for two checkouts on one machine kind at the flow's pinned thread counts. Detailed routing's probe from one database was stopped before its end (repeat-1), and the GDS writer stamps dates, so GDS files are compared with `scripts/gds_compare.py`, not byte for byte.

## The sign-off runs of release 1.2

`git clone` at commit `8ac42ac`, `build` a link to an empty folder, then `make signoff` in one piece (signoff-12, from 14:21). A second clone of the same commit, at a path six characters longer and with its own build folder, ran `make final` and then `make eco` beside it (rebuild-2), on the same 15-core machine at the flow's pinned thread counts, with other probes and a CI run beside them for part of the time. signoff-12 stopped after the views at 17:41, as designed, because the second ECO round had picked `delaybuf_63_core_clk`, which `[frozen]` `except` did not name. Commit `c48735a` added it and committed the Liberty views of this layout (eco-11), which differed from eco-9's; LEF and pin order were equal. No input of any stage changed, so `make signoff` at that commit in the same checkout ran only the trim check, the group tables, the sign-off with `--record` and the own checks (17:42 to 18:18): SIGNOFF PASS, 30 checks, lock not applicable outside the project's place, and every own check passing. `signoff run signoff/brx.toml --release -j 12` at `1fe0337`, which adds the record, on the same build gave SIGNOFF PASS (release-2).

rebuild-2's result files equal signoff-12's byte for byte through both ECO rounds, GDS aside, whose records are equal but for 503 header dates (`scripts/compare_builds.sh`, `scripts/gds_compare.py`). Its trim steps picked the same buffers with the same arrivals. rebuild-2 was a checkout of `8ac42ac`, not of `1fe0337`. The commits between them change only views, documents, records, tests of the bench and `signoff/brx.toml`, which no stage reads, so both commits give every stage the same key.

| Part of `make signoff` | signoff-10 (release 1.1, eco-9) | signoff-12 (release 1.2, eco-11) |
|---|---|---|
| Trim check against `[frozen]` `except` | not in the flow | FAIL before `c48735a` (picks named), then pass |
| `signoff run signoff/brx.toml --record` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks, lock not applicable |
| Gray buses, slow and fast | pass | pass |
| Clock trees, slow | pass (core tree 2.673 ns) | pass (core tree 2.642 ns) |
| Clock trees, fast | pass | pass |
| Utilization and outline | pass | pass |
| Floorplan check, final database | pass | pass |
| Scan shift, eight chains, final netlist | pass | pass |
| Four-state run, final netlist | pass | pass |
| Deskew latency unit run | pass | pass |

## Releases

Release 1.2 is commit `1fe0337`, the layout of run eco-11, with the Liberty views of `c48735a`. Its `make signoff` run is signoff-12 and its release run is release-2, both SIGNOFF PASS, with every own check passing, and rebuild-2 rebuilt its layout from a second clean checkout. `runs/signoff-12.rst`, `runs/release-2.rst` and `runs/rebuild-2.rst` have the figures.

Release 1.1, commit `c440c24` (eco-9, signoff-10 and release-1), passed sign-off on a layout built from a copy of an earlier build, and a clean checkout of its commit builds another layout whose views differ from its own. It is replaced by release 1.2; pins, LEF and pin order are unchanged, and the Liberty views differ.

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
| `python3 scripts/clock_power.py POWER_DIR NETLIST [--out FILE]` | Power and area of the core, lane and scan clock networks by tree, level and master, traced through the netlist from the clock muxes, with the sink counts, from the power check's `instances.tsv`, and the check's own clock figure beside the total |
| `env BRX_ODB=... openroad -exit -no_init -no_splash scripts/report_utilization.tcl` | Outline, areas, utilization and cell counts |
| `env BRX_ODB=... openroad -exit -no_init -no_splash scripts/check_floorplan.tcl` | Floorplan check: outline, macro rows, keep-outs, lane band, lane regions and every lane cell inside its region, pins, supply pins |
| `env BRX_ODB=... BRX_OUT=signoff/brx.power.toml openroad -exit -no_init -no_splash scripts/power_feeds.tcl` | Writes the IR drop feed points at the assumed TopMetal2 crossings from a final database |
| `python3 scripts/skew_sweep.py build/signoff/brx/bench` | The lane skew sweep tables from the bench logs of a sign-off run |
| `python3 scripts/worst_paths.py build/signoff/brx RUN DEST` | The worst setup and hold path of each mode and corner from a sign-off run's timing reports, as kept under `runs/` |

`build/` may be a link to a cache folder. BRX is one flat block, so flat timing across a hierarchy does not apply.

## Documents

The specification (`doc/spec.rst`) with its unit sections, the interface (`doc/interface.rst`), the floorplan (`doc/floorplan.rst`), the integration notes (`doc/integration.rst`), the design review (`doc/design_review.rst`), the reference model and cases (`doc/verification.rst`), the testbench (`doc/testbench.rst`) and the lane skew sweep (`doc/skew_sweep.rst`). Run records are in `runs/`.
