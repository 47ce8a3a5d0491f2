# BRX receiver strip

BRX is the receiver strip of an Argos-4-class beacon payload in IHP SG13G2. It takes four 8b/10b lanes from the ADC link PHY on recovered clocks, aligns them through elastic buffers and a deskew unit, splits the 20 MHz IF into 64 channels, detects and acquires bursts over 32 Doppler-rate hypotheses, demodulates PSK and GMSK in four contexts, decodes them with a shared 64-state Viterbi decoder, and sends message records to the payload data handler. The core runs at 120 MHz, with nine SRAM macros. It is delivered as one flat hard block.

![Layout of run eco-13, release 1.3 before the mend step: north SRAM row with the path memory at the west end, south row above the lane band, lane regions at their pin groups](runs/eco-13/layout_small.jpg)

**Release 1.3, a clock network sized for power, passes `make signoff` (signoff-14) but is not yet released; release 1.2 (`1fe0337`, eco-11) remains the released block to integrate.** A clean checkout's `make signoff` of the sized tree (signoff-13, layout eco-13) passed every check and every own check but two: hold at fast at one SRAM data pin (-0.013 ns) and clock slew at typical on 16 pins of two leaf buffers (202 ps against 150 ps). The mend step now after the ECO rounds, which sizes up four leaf buffers and adds one delay cell, takes both on; its `make signoff` (signoff-14, on eco-14, the mended eco-13) gives **SIGNOFF PASS** with every own check passing: hold +0.048 ns at worst, clock pins at most 125 ps at typical, setup +0.061 ns at slow, clock network 16.93 mW of 54.34 mW. The `--release` run and a second clean checkout through the mend step were not run in this session, so 1.3 is not yet named as a release. On eco-13 the clock network takes 16.91 mW of 54.31 mW on the sign-off workload, against 38.02 mW of 75.70 mW in release 1.2 (power-1), in 3,112 clock cells and 58,846 um2 against 3,803 cells and 146,330 um2, and setup at slow has +0.061 ns against +0.008 ns.

## Targets and results

Figures are from signoff-13 (`make signoff` in a clean checkout of `8b68847`, on eco-13, the layout of release 1.3 before the mend step) and its own checks, unless the run column names another; signoff-14 is the sign-off of the mended layout, eco-14, in the same checkout, which sizes up four leaf buffers and adds one delay cell. Runs are told in `runs/`, indexed in `runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup in `func` | 120 MHz (8.333 ns) at 1.08 V, 125 C | +0.061 ns at slow (deskew queue, `g_queue[2].count[1]` to `g_queue[2].first[2]`; release 1.2: +0.008 ns), +2.273 ns at typical, +2.972 ns at fast | signoff-13 |
| Setup in `shift` | 40 ns | +17.324 ns at slow | signoff-13 |
| Hold, 50 ps uncertainty | 0 ns slack | +0.048 ns at fast, +0.087 ns at slow, +0.076 ns at typical in `func`, +0.048 ns at fast in `shift`, after the mend step (signoff-13 on eco-13: -0.013 ns at the path memory's `A_DIN[52]`, a miss) | signoff-14 |
| Slew, capacitance, fanout, port buffers | Liberty limits; clock pins 150 ps at typical | no violation at any corner; clock pins at most 125 ps at typical after the mend step (signoff-13 on eco-13: 202.1 ps on 16 pins, a miss) | signoff-14 |
| Port skew, port delays, crossing bounds, exceptions | as specified | pass for every clock in both modes; sdc, constrained and exceptions pass | signoff-13 |
| Routing, DRC, LVS, parasitics | no open net, no rule violation | no open net, 0 DRC markers, LVS and whole parasitics at every corner | signoff-13 |
| Core tree insertion and skew | 2.7 ns, 0.6 ns | 2.629 ns and 0.493 ns at slow, 1.084 ns and 0.193 ns at fast, extracted (release 1.2: 2.642 ns and 0.355 ns at slow, after the trim step, which 1.3 does not have) | signoff-13 (own checks) |
| Lane tree insertion and skew | 2.7 ns, 0.5 ns | up to 1.332 ns and 0.231 ns at slow, 0.563 ns and 0.091 ns at fast, extracted | signoff-13 (own checks) |
| Gray bus spread and slowest bit | 1.0 ns, 4.0 ns | spread at the synchronizer at most 0.660 ns slow and 0.269 ns fast, slowest bit 1.211 ns slow and 0.488 ns fast, extracted | signoff-13 (own checks) |
| Lane cells in their regions | every lane cell | every lane cell, antenna diodes included, inside its region (floorplan check of the final database) | signoff-13 (own checks) |
| Deskew latency, last marker to channelizer | 14 core cycles | at most 10 | signoff-13 (`tests/unit/lane/run.sh`) |
| Outline | 4,479.36 x 995.40 um, frozen | 4,479.36 x 995.40 um, 4.500:1; 58.8% of the core | signoff-13 (own checks) |
| Power on the sign-off workload, typical corner | clock network at most 19.0 mW, half of release 1.2's; the total lower by at least as much | 1.3: clock network 16.91 mW of 54.31 mW in all; 1.2: 38.02 mW of 75.70 mW. The clock network is 21.11 mW lower and the total 21.39 mW lower | signoff-13, power-2; power-1 |
| Clock cells | as few and as small as the targets allow | 1.3: 3,112 cells in 58,846 um2: 42 `sg13g2_buf_16` (trunk, drops and taps), 1,348 `buf_8`, 1,256 `buf_4`, 339 `buf_2` (padding), 121 clock gates, 5 muxes, one `buf_1`; no delay buffers and no dummy loads; 1.2: 3,803 cells in 146,330 um2, 3,014 of them `sg13g2_buf_16`, 803 dummy loads | signoff-13, power-2; power-1 |
| Static IR drop | 3% a rail | 0.050% on VDD and 0.054% on VSS at 54.3 mW, fed only at the assumed TopMetal2 crossings | signoff-13 |
| Acquisition grid | 80,000 cycles | 58,792 | signoff-13 |
| False acquisitions | 1% of noise-only snapshots at the reset settings | 5 and 6 of 1,000, bound 18 at 99% confidence | model tests |
| Lane skew sweep, 0 to 8 characters at +100 and -100 ppm | bit-exact | all 18 points bit-exact (tables in the Lane skew sweep document) | release-2 (bench); the bench is unchanged since |
| Scan | eight chains, full scan | 12,376 scan flops in eight chains, 40 lockup latches; the shift run passes on the final netlist | signoff-13 (own checks) |
| Size | about 31,000 instances in the plan, corrected after trial synthesis to about 80,000 cells (synth-1) | 86,032 cells after synthesis (buffers and ties aside), 93,069 in all | signoff-13 |
| Sign-off | SIGNOFF PASS and every own check | signoff-13 on eco-13: SIGNOFF FAIL on slack and clocks as above. signoff-14 on eco-14: **SIGNOFF PASS**, 31 checks, among them the lock, rebuilt, bench, coverage, mutants, gatesim, equiv, rtl, frozen, routing, LVS, DRC, electrical, clocks, slack, power, IR and the goals (`clock_power_mw` 16.93 mW of 54.34 mW, at most 19.0); every own check passes. `--release` not run | signoff-13, signoff-14 |

## Closed and open

Closed:

- Specification, interface, reference model, the whole RTL at full size, and a self-checking testbench of twelve runs, bit-exact against the model, passing coverage, the mutant bars and gate simulation.
- Constraints for `func` and `shift`, the floorplan on the frozen outline, power grid, scan (eight chains with lockup latches), the planned core trunk and the lane trees, routing, two ECO rounds and a mend step on the routed database, GDS and the hand-off views, all rebuilt by `make views`.
- Setup and hold in both modes at every corner; slew, capacitance and fanout; port skews; every lane cell in its region.
- Clock trees within their insertion and skew limits. Since release 1.3 they are sized for power and need no trim of the routed tree (Floorplan, Clock cells and power).
- The flow repeats itself from a clean checkout at its pinned thread counts (repeat-1, rebuild-2, rebuild-3).
- Own checks for scan shift, four-state reset, Gray buses, clock trees, utilization and the floorplan, each shown to fail on a bad input.

Open, each with its best figure:

- Release 1.3 is not yet released. signoff-13 fails hold at fast (-0.013 ns at the path memory's `A_DIN[52]`) and clock slew at typical (202 ps on 16 pins); the mend step takes both on, and signoff-14 gives SIGNOFF PASS on eco-14; `--release` and the second checkout through the mend step are still to run before 1.3 is named.
- Design review C1, C5, C6 and C7 (clock plan of release 1.3): the padding step delays two SRAM branches and pads lane 2's band with a chain outside its region, so that the band's registers are the latest of the core tree after routing (2.629 ns at slow on eco-13, 0.19 ns over the tree stage's figure); the tree builder clusters scan lockup latches with registers 210 um away, which only the mend step's larger leaf buffers bring under the typical clock slew limit; and the second ECO round reported a hold endpoint as repaired that it had not touched. Each is covered by a sign-off or own check, and the fixes of the clock scripts are left to the next change.
- The mend step picks its cells from each layout's extraction, while `[frozen]` `except` names the leaf buffers that it sizes; a change of any flow input can change them, and the frozen check then names them.
- Setup at slow holds with +0.061 ns in `func` (deskew queue), against +0.008 ns in release 1.2.
- The bench takes 97 (signoff-13) s beside the other checks, over the 40 s that keeps gate simulation and mutants quick. Four mutants over all modules and two in control logic survive the draw; unit tests show all but the never-reset Viterbi branch register.
- The reject rule holds the false-acquisition rate of 1% only at the reset `RATE_STEP` of 16 and noise estimates of 32 or more (Verification, Known limits).
- The kit's extra DRC rules and its density rules are not run (`[decks]`), and the SRAM macros are black boxes in DRC and LVS.
- The block is 2.8 times the plan's first estimate of about 31,000 instances; the specification gives the corrected size.
- Repeatability is shown for two checkouts at a time on one machine kind at the flow's pinned thread counts (rebuild-2, rebuild-3). The GDS writer stamps dates, and synthesis writes the checkout's path into `1_2_yosys.v`, so those are compared without them.

## Releases

Release 1.3 is the sized clock network with the mend step, layout eco-14 (the mend step on eco-13). It is not yet released: signoff-13 failed two checks on the layout before the mend step, the mend step takes both on, and signoff-14 gives SIGNOFF PASS on eco-14 with every own check; `--release` and the second checkout through the mend step are still to run before 1.3 is named. Its Liberty views differ from 1.2's; LEF, pins and pin order are unchanged. `runs/signoff-13.rst`, `runs/signoff-14.rst` and `runs/rebuild-3.rst` have the figures.

Release 1.2 is commit `1fe0337`, the layout of run eco-11. Its `make signoff` run is signoff-12 and its release run release-2, both SIGNOFF PASS with every own check passing, and rebuild-2 rebuilt its layout from a second clean checkout. A checkout of `1fe0337` builds it with the flow of that commit, which this release does not change.

Release 1.1 (`c440c24`, eco-9, signoff-10 and release-1) and release 1.0 (`601fd4c`, eco-7, signoff-9, which missed the core tree's insertion) are replaced. An earlier naming of release 1.0, commit `511663f`, is withdrawn.

## Building and testing

The project needs the installed `signoff` command (the sign-off tool, not part of this repository), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | Result |
|---|---|
| `sh .ci/run` | The test command: sign-off of lock, design, bench, coverage and mutants, the model tests, the four-state reset run on the RTL, the flow through placement, the early sign-off of the placed database and the floorplan check |
| `python3 -m unittest discover model/tests` | Tests of the reference model |
| `python3 scripts/gen_cases.py` | Regenerates the bench cases in `tests/cases` from the reference model |
| `bash tests/unit/UNIT/run.sh` | Unit testbench of `lane`, `chan`, `edet`, `acq`, `demod` or `ctrl` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Flow stages into `build/`, each restarted only when the content of its inputs changes; `make final` gives the routed `6_final.odb`, `6_final.gds` and `6_final.v` in the flow variant `base` |
| `make eco` | Two ECO rounds on the routed database (`flow/eco.tcl`), each from the sign-off extraction of its input (through `signoff run ... --only parasitics`): repair in both modes, routing of the changed nets, and rerouting of any net with a non-default rule left in pieces (`flow/eco_ndr.tcl`). The first writes the flow variant `eco_1`, the second the signed-off layout in the variant `eco` |
| `make mend` | The mend step on the second round's layout: its sign-off extraction, the clock buffers over 0.14 ns of clock slew at typical and the data pins under 0.01 ns of hold at fast (`flow/eco_mend_find.tcl`, one session a corner and mode), sized up or given a delay cell and routed again (`flow/eco_mend.tcl`) in the variant `eco_mend`, the signed-off layout |
| `make views` | Hand-over views of the `eco_mend` layout in `build/views/`: GDS, LEF, slow and fast Liberty (each written in a session of its own), netlist, slow and fast SPEF, a plain SDC for each mode and corner, pin order; each SDC is read in OpenSTA alone |
| `make signoff` | Every stage to the views, then the whole sign-off with `--record` and the own checks (`scripts/own_checks.sh`) beside it, one result line each |
| `signoff run signoff/brx.toml` | Full sign-off of the routed block |
| `sh scripts/compare_builds.sh BUILD BUILD` | Compares the result files of two build folders, stage by stage |
| `python3 scripts/gds_compare.py GDS GDS` | Compares two GDS files record by record, header dates aside |
| `sh scripts/repeat_step.sh WORK STEP INPUTS [make arguments]` | Runs one flow step again from a copy of saved results and prints the MD5 of its output database |
| `sh tests/scan/run.sh [NETLIST]` | Scan shift through the eight chains of a stitched netlist in Verilator, or with four-state values in Icarus under `SIMULATOR=icarus` |
| `sh tests/xprop/run.sh [NETLIST]` | Four-state simulation in Icarus, on the RTL or a gate netlist, in which no control output may be unknown after reset |
| `env BRX_ODB=... BRX_SDC=flow/brx_func.sdc BRX_CORNER=slow\|fast BRX_SPEF=... openroad -exit -no_init -no_splash scripts/report_gray_buses.tcl` | Slowest bit and bit-to-bit spread of the eight Gray pointer buses at one corner |
| `env BRX_ODB=... BRX_SDC=... BRX_CORNER=... [BRX_SPEF=...] [BRX_CLOCK_LAYER=Metal4] openroad -exit -no_init -no_splash scripts/report_clock_trees.tcl` | Insertion and skew of the core and lane trees at one corner, from extracted parasitics or, before routing, with clock wires estimated on one layer |
| `env BRX_ODB=... openroad -exit -no_init -no_splash scripts/clock_power_estimate.tcl` | Clock cells by master, their area and a default-activity power estimate, at any stage |
| `python3 scripts/clock_power.py POWER_DIR NETLIST [--out FILE]` | Power and area of the core, lane and scan clock networks by tree, level and master, from the power check's `instances.tsv` and the final netlist |
| `env BRX_ODB=... openroad -exit -no_init -no_splash scripts/report_utilization.tcl` | Outline, areas, utilization and cell counts |
| `env BRX_ODB=... openroad -exit -no_init -no_splash scripts/check_floorplan.tcl` | Floorplan check: outline, macro rows, keep-outs, lane band, lane regions and every lane cell inside its region, pins, supply pins |
| `env BRX_ODB=... BRX_OUT=signoff/brx.power.toml openroad -exit -no_init -no_splash scripts/power_feeds.tcl` | Writes the IR drop feed points at the assumed TopMetal2 crossings from a final database |
| `python3 scripts/skew_sweep.py build/signoff/brx/bench` | The lane skew sweep tables from the bench logs of a sign-off run |
| `python3 scripts/worst_paths.py build/signoff/brx RUN DEST` | The worst setup and hold path of each mode and corner from a sign-off run's timing reports, as kept under `runs/` |

`build/` may be a link to a cache folder.

## Documents

The specification (`doc/spec.rst`) with its unit sections, the interface (`doc/interface.rst`), the floorplan (`doc/floorplan.rst`), the integration notes (`doc/integration.rst`), the design review (`doc/design_review.rst`), the reference model and cases (`doc/verification.rst`), the testbench (`doc/testbench.rst`) and the lane skew sweep (`doc/skew_sweep.rst`). Run records are in `runs/`, indexed in `runs/index.rst`; the sign-off runs of each release are told there.
