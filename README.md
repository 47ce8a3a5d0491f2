# BRX receiver strip

BRX is the receiver strip of an Argos-4-class beacon payload in IHP SG13G2. It takes four 8b/10b lanes from the ADC link PHY on recovered clocks, aligns them through elastic buffers and a deskew unit, splits the 20 MHz IF into 64 channels, detects and acquires bursts over 32 Doppler-rate hypotheses, demodulates PSK and GMSK in four contexts, decodes them with a shared 64-state Viterbi decoder, and sends message records to the payload data handler. The core runs at 120 MHz, with nine SRAM macros. It is delivered as one flat hard block.

![Layout of run eco-16: north SRAM row with the path memory at the west end, south row above the lane band, lane regions at their pin groups](runs/eco-16/layout_small.jpg)

**Release 1.4 is commit `164bd9c`, layout eco-16.** It carries the reject rule for acquisition results (Specification, False acquisitions) and the mends of four RTL faults that release 1.3 has (Design review, F1 to F4). It keeps release 1.3's registers, record fields, outline, pins, pin order and floorplan, and its layout, timing models and clock insertion are new. `make signoff` in a clean checkout of `7ef3993`, whose stage inputs are the release's, built every stage from an empty folder and gave SIGNOFF PASS with 31 checks, and every own check passes but the listed core tree skew over every sink (signoff-17). Its databases and views are byte for byte those of the project's checkout, apart from dates and the checkout path. `--release` on that build at the release's commit gives SIGNOFF PASS with 32 checks (release-6).

Two targets are missed on their full measure and listed: the false-acquisition rate on noise-only snapshots formed by the channelizer, and, in release 1.4, the core tree's skew over every sink, since its SRAM clock pins are early. The flow's mend step now pads the SRAM clock pins back to the registers and gives the SRAM inputs delay cells for hold at every corner (Floorplan, SRAM clock padding). The layout that `make signoff` builds at this commit meets the skew limit, 0.452 ns at slow, and every own check passes on it. In its first sign-off (signoff-19) every check passed but `rtl`, whose proof from its first read of the RTL ran past its time-out beside the other checks; with the configuration's `patience` at 16, `make signoff` then gave SIGNOFF PASS with 31 checks and every own check (signoff-20). That layout is not a release, and the figures below are release 1.4's unless a row names signoff-19 or signoff-20.

The functional ECO of the reject rule on release 1.3's layout (eco-15, runs/eco-15.rst) missed setup at slow by 1.585 ns, because the cone's gates stood at minimum size on routed wire, and the RTL is laid out anew instead. Its scripts, patch, configuration and views (`eco/`, `flow/eco_func_*.tcl`, `flow/eco_modes.tcl`, `scripts/frozen_except.py`, `scripts/spef_drop_nets.py`, `signoff/brx_eco.toml`, `signoff/brx_eco.frozen.toml`) stay in the tree, outside the build and CI, and run at commit `e638687`, where `make eco_signoff` builds and signs off eco-15.

## Targets and results

Figures are those of eco-16 in signoff-17 (`make signoff` in a clean checkout of `7ef3993`) and its own checks, unless the run column names another. Runs are told in `runs/`, indexed in `runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup in `func` | 120 MHz (8.333 ns) at 1.08 V, 125 C | +0.235 ns at slow, +2.051 ns at typical, +2.835 ns at fast | signoff-17 |
| Setup in `shift` | 40 ns | +16.992 ns at slow | signoff-17 |
| Hold, 50 ps uncertainty | 0 ns slack | +0.052 ns at fast, +0.114 ns at slow, +0.095 ns at typical in `func`; +0.052 ns at fast in `shift`. The layout at this commit: +0.008 ns at fast, +0.049 ns at slow, +0.028 ns at typical in both modes, at an SRAM input | signoff-17; signoff-19 |
| Slew, capacitance, fanout, port buffers | Liberty limits; clock pins 150 ps at typical | no violation; clock pins at most 140.7 ps at typical | signoff-17 |
| Port skew, port delays, crossing bounds, exceptions | as specified | pass for every clock in both modes | signoff-17 |
| Routing, DRC, LVS, parasitics | no open net, no rule violation | no open net, 0 DRC markers, LVS clean, parasitics at every corner | signoff-17 |
| Core tree insertion and skew, over every sink | 2.7 ns, 0.6 ns | **skew missed in release 1.4**: 1.249 ns at slow over every sink (1.390 to 2.639 ns), 0.494 ns at fast (0.593 to 1.087 ns). The registers alone are within 0.453 ns at slow and 0.177 ns at fast; the SRAM clock pins are early. The layout at this commit meets it: 2.186 to 2.638 ns at slow, skew 0.452 ns, SRAM clock pins at 2.409 to 2.554 ns; 0.177 ns at fast | signoff-17 (own checks); signoff-19 (own checks) |
| Lane tree insertion and skew | 2.7 ns, 0.5 ns | at most 1.428 ns and 0.285 ns at slow, 0.570 ns and 0.101 ns at fast | signoff-17 (own checks) |
| Gray bus spread and slowest bit | 1.0 ns, 4.0 ns | at most 0.628 ns and 1.291 ns at slow, 0.269 ns and 0.519 ns at fast | signoff-17 (own checks) |
| Lane cells in their regions | every lane cell | every lane cell, antenna diodes included | signoff-17 (own checks) |
| Deskew latency, last marker to channelizer | 14 core cycles | at most 10 | signoff-17 (own checks) |
| Outline | 4,479.36 x 995.40 um, frozen | 4,479.36 x 995.40 um; 59.0% of the core | signoff-17 |
| Power on the sign-off workload, typical corner | clock network at most 19.0 mW, half of release 1.2's 38.02 mW; the total lower than release 1.2's 75.70 mW by at least as much | clock network **16.62 mW** of **54.12 mW**, so the clock is 21.40 mW and the total 21.58 mW lower than release 1.2's | signoff-17; power-1 |
| Clock cells | as few and as small as the targets allow | 3,051 cells in 58,177 um2, 42 of them `sg13g2_buf_16`, no delay buffers or dummy loads (release 1.2: 3,803 cells in 146,330 um2); the core tree's 2,569 cells take 15.95 mW | signoff-17 (`scripts/clock_power.py`); power-1 |
| Static IR drop | 3% a rail | 0.051% on VDD, 0.045% on VSS, fed only at the assumed TopMetal2 crossings | signoff-17 |
| Acquisition grid | 80,000 cycles | 58,792 | signoff-17 |
| False acquisitions | 1% of noise-only snapshots at every `RATE_STEP` and noise level | **missed** on snapshots formed by the channelizer from white ADC noise: 26% to 31% at the reset `RATE_STEP` of 16 from 123 LSB at the ADC, up to 100% at 1, 2, 5 and 65,535, 8% at 40 (Specification, False acquisitions). On white snapshots, which the model tests draw, at most 2 of 1,000 at every setting of the statistics grid | model-1; model tests |
| Detection | a burst on the grid accepted in 40 of 40 snapshots from 800 LSB, noise 1,000 LSB, reset `RATE_STEP` | 40 of 40 from 375 to 400 LSB at every `RATE_STEP` of the statistics grid, from 375 LSB at the reset step | model tests |
| Lane skew sweep, 0 to 8 characters at +100 and -100 ppm | bit-exact | all 18 points bit-exact | signoff-17 (bench) |
| Scan | eight chains, full scan | 12,375 scan flops in eight chains, 34 lockup latches; the shift run passes on the final netlist | signoff-17 (own checks) |
| Size | about 31,000 instances in the plan, about 80,000 cells after trial synthesis | `logic_cells` 86,351 (the size check allows 93,000), 93,486 cells in all in the synthesized netlist | signoff-17 |
| Sign-off | SIGNOFF PASS and every own check | **SIGNOFF PASS**, 31 checks, the goal on `clock_power_mw` among them; every own check passes but the core tree's skew over every sink; `--release` passes with 32 checks. The layout at this commit: **SIGNOFF PASS**, 31 checks, and every own check passes; `--release` has not run on it | signoff-17; release-6; signoff-20 |

## Closed and open

Closed:

- Specification, interface, reference model, the whole RTL, and a self-checking testbench bit-exact against the model, with coverage, mutant bars and gate simulation.
- Constraints for `func` and `shift`; floorplan, power grid, scan, clock trees, routing, two ECO rounds and the mend step; GDS and hand-off views, all rebuilt by `make views`.
- eco-16: every target in the table but the two missed ones, at every corner, in both modes, with the clock network at 43.7% of release 1.2's power and no trim step, delay buffers or dummy loads (Floorplan, Clock cells and power).
- Release 1.4 (eco-16): `make signoff` from a clean checkout gives SIGNOFF PASS (signoff-17), and the release step on that build gives SIGNOFF PASS with 32 checks, nothing pending (release-6).
- The core tree's skew over every sink: the mend step pads the SRAM clock pins back to the registers and finds hold at every corner, and `make signoff` on the layout that it builds gives SIGNOFF PASS with 31 checks and every own check, `clock_trees_slow` among them at 0.452 ns (signoff-20).
- The channelizer resumes after every loss of alignment at the first frame start after alignment returns (F1, F2), the radix-4 butterfly covers full scale (F3, R2), and the allocation assertion states what the logic needs (F4). Each has a test that fails on the RTL before its mend: channelizer unit cases `last_group` and `quick_realign`, the extra bench `realign_quick`, acquisition grids `butterfly_full_scale` and `noise_clipped`, demodulator case `after_tick` (Testbench, Unit testbenches).
- Own checks for scan shift, four-state reset, Gray buses, clock trees, utilization and the floorplan, each shown to fail on a bad input. The floorplan check, which CI runs on the placed database, also holds full scan and eight chains, and CI runs its bad-input test (`tests/floorplan/run.sh`) and the six unit testbenches.

Open:

- False acquisitions: the reject rule misses 1% on noise-only snapshots formed by the channelizer at most settings, 26% to 31% at the reset `RATE_STEP` (model-1). The model tests draw white snapshots and pass. A rule that meets the rate needs a reference taken where the peak lies (Specification, False acquisitions).
- Core tree skew over every sink in release 1.4: 1.249 ns at slow against 0.6 ns, because its SRAM clock pins are early; `make signoff` on release 1.4's flow ends with status 2 on the own check `clock_trees_slow`. The flow at this commit pads the SRAM clock pins and meets it (0.452 ns, signoff-19 and signoff-20), but no release carries that layout yet.
- Hold at the SRAM inputs of the layout at this commit is met with little to spare at fast: +0.008 ns at `A_ADDR[7]` of `u_edet/u_snapshot_b`, which the mend step's sessions did not name, since on their estimate it stood above the margin of 0.07 ns and routing took more from it; 25 SRAM inputs are under 0.05 ns at fast (signoff-19).
- PSK bursts within about 18 bins (2.7 kHz) of a channel edge are not decoded at any level, and GMSK bursts beyond 80 bins from the centre can be reported with status 0 and a wrong payload (Demodulator, Burst format, model-2).
- Design review C1, C5 and C6: the padding step delays two SRAM branches, pads lane 2's band with a chain 210 um outside its region, and clusters scan lockup latches with registers 210 um away, which only the mend step's larger leaf buffers bring under the clock slew limit. Fixes in the clock scripts are left to the next change.
- Design review C7: the ECO rounds can read a net better than it is, since `repair_timing` leaves nets that it tried and kept unchanged with placement estimates in place of the extraction (probe-1). The mend step and the sign-off catch such pins.
- The bench's runs took 191 s in all in signoff-17, over the 40 s that keeps gate simulation and mutants quick. Survivors of the mutant draw are answered by unit tests but for the never-reset Viterbi branch register (Verification, mutants).
- The model differs from the block on the cycle of a channel release, on `STATUS` bits 0 and 1 and `CAPTURE` during the alignment sequence, and on a reset of all four lanes in one cycle (Verification, Known limits). Off-grid detection is later than release 1.3's. R11: no test resets the core in the middle of a grid.
- The kit's extra DRC and density rules are not run, and the SRAMs are black boxes in DRC and LVS.
- The block is 2.8 times the plan's first estimate of about 31,000 instances.
- Repeatability is shown for two checkouts at a time on one machine kind. The GDS writer stamps dates and synthesis writes the checkout's path into `1_2_yosys.v`, so those are compared without them.

## Releases

Release 1.4 is commit `164bd9c`, layout eco-16, the layout of the tree's RTL. Runs: signoff-17 (clean checkout of `7ef3993`, `make signoff` in two sittings), release-6 (`--release`). Against release 1.3 it changes the decision behind burst status 5 and mends the faults F1 to F4; no register, register field, record field or reset value changes, and its views, timing models and clock insertion are new.

Release 1.3 is commit `89ca483`, layout eco-14, with a clock network sized for power against release 1.2. Runs: signoff-15 (clean checkout, `make signoff`), rebuild-4 (second checkout), release-3 (`--release`). It has the RTL faults F1 to F3 of the design review: after a loss of alignment just after a frame's last group its channelizer stops until a core reset, a quick realignment late in a time frame costs one more frame, and a snapshot near full scale can move the reported bin and hypothesis. Release 1.4 mends them and replaces it.

Release 1.2 is commit `1fe0337`, layout eco-11: signoff-12 and release-2, both SIGNOFF PASS, and rebuild-2. A checkout of `1fe0337` builds it with the flow of that commit. rebuild-5 ran that flow again through the tree stage on the installed tools, and its databases there equal the recorded ones; its routing, ECO rounds and sign-off were not run again.

Releases 1.1 (`c440c24`, eco-9) and 1.0 (`601fd4c`, eco-7, which missed the core tree's insertion) are replaced; an earlier naming of 1.0, `511663f`, is withdrawn.

## Building and testing

The project needs the installed `signoff` command (the sign-off tool, not part of this repository), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | Result |
|---|---|
| `sh .ci/run` | The test command: sign-off of lock, design, bench, coverage and mutants, the model tests, the six unit testbenches, the four-state reset run on the RTL, the flow through placement, the early sign-off of the placed database, the floorplan check and its bad-input test |
| `python3 -m unittest discover model/tests` | Tests of the reference model |
| `python3 scripts/gen_cases.py` | Regenerates the bench cases in `tests/cases` from the reference model |
| `bash tests/unit/UNIT/run.sh` | Unit testbench of `lane`, `chan`, `edet`, `acq`, `demod` or `ctrl` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Flow stages into `build/`, each restarted only when the content of its inputs changes; `make final` gives the routed `6_final.odb`, `6_final.gds` and `6_final.v` in the flow variant `base` |
| `make eco` | Two ECO rounds on the routed database (`flow/eco.tcl`), each from the sign-off extraction of its input (through `signoff run ... --only parasitics`): repair in both modes, routing of the changed nets, and rerouting of any net with a non-default rule left in pieces (`flow/eco_ndr.tcl`). The first writes the flow variant `eco_1`, the second the signed-off layout in the variant `eco` |
| `make mend` | The mend step on the second round's layout: its sign-off extraction, the chains of `sg13g2_buf_2` that bring the SRAM clock pins to within 0.40 ns of the latest core register at slow, the clock buffers over 0.14 ns of clock slew at typical, the clock buffers whose registers arrive after 2.65 ns at slow, on each path under 0.05 ns of setup at slow the cell with the longest stage delay that has a larger size, and the data pins under the hold margin at slow, typical and fast in both modes, 0.01 ns at a register and 0.20, 0.12 and 0.07 ns at an SRAM input (`flow/eco_mend_find.tcl`, one session a corner and mode, each with the chains and sizes of the sessions before it), put in, sized up or given one or two delay cells and routed again (`flow/eco_mend.tcl`) in the variant `eco_mend`, the signed-off layout |
| `make views` | Hand-over views of the `eco_mend` layout in `build/views/`: GDS, LEF, slow and fast Liberty (each written in a session of its own), netlist, slow and fast SPEF, a plain SDC for each mode and corner, pin order; each SDC is read in OpenSTA alone |
| `make signoff` | Every stage to the views, then the whole sign-off with `--record` and the own checks (`scripts/own_checks.sh`) beside it, one result line each |
| `signoff run signoff/brx.toml` | Full sign-off of the routed block |
| `signoff run signoff/brx.toml --release -j 12` | The release step on a built checkout: every check, the lock and the figures of `runs/signoff.csv`, with nothing pending |
| `sh scripts/compare_builds.sh BUILD BUILD` | Compares the result files of two build folders, stage by stage |
| `python3 scripts/gds_compare.py GDS GDS` | Compares two GDS files record by record, header dates aside |
| `sh scripts/repeat_step.sh WORK STEP INPUTS [make arguments]` | Runs one flow step again from a copy of saved results and prints the MD5 of its output database |
| `sh tests/scan/run.sh [NETLIST]` | Scan shift through the eight chains of a stitched netlist in Verilator, or with four-state values in Icarus under `SIMULATOR=icarus` |
| `sh tests/xprop/run.sh [NETLIST]` | Four-state simulation in Icarus, on the RTL or a gate netlist, in which no control output may be unknown after reset |
| `env BRX_ODB=... BRX_SDC=flow/brx_func.sdc BRX_CORNER=slow\|fast BRX_SPEF=... openroad -exit -no_init -no_splash scripts/report_gray_buses.tcl` | Slowest bit and bit-to-bit spread of the eight Gray pointer buses at one corner |
| `env BRX_ODB=... BRX_SDC=... BRX_CORNER=... [BRX_SPEF=...] [BRX_CLOCK_LAYER=Metal4] openroad -exit -no_init -no_splash scripts/report_clock_trees.tcl` | Insertion and skew of the core tree over every sink (registers alone and SRAM pins beside it) and of the lane trees at one corner, from extracted parasitics or, before routing, with clock wires estimated on one layer |
| `env BRX_ODB=... BRX_SDC="flow/brx_func.sdc flow/brx_scan_ports.sdc" BRX_CORNER=slow\|fast [BRX_SPEF=...] [BRX_MEND_LIST=...] openroad -exit -no_init -no_splash scripts/report_sram_paths.tcl` | For each SRAM: the cell that drives its clock pins, the worst read and write slack (setup at slow, hold at fast), its inputs under 0.01 ns and the arrival of its clock pins, with the SRAM clock chains of a mend list put in where one is given |
| `env BRX_ODB=... openroad -exit -no_init -no_splash scripts/clock_power_estimate.tcl` | Clock cells by master, their area and a default-activity power estimate, at any stage |
| `python3 scripts/clock_power.py POWER_DIR NETLIST [--out FILE]` | Power and area of the core, lane and scan clock networks by tree, level and master, from the power check's `instances.tsv` and the flow's final netlist `6_final.v`. It stops on the views' `brx.v`, whose antenna diodes sit on clock nets and are neither clock cells nor sinks |
| `env BRX_ODB=... openroad -exit -no_init -no_splash scripts/report_utilization.tcl` | Outline, areas, utilization and cell counts |
| `env BRX_ODB=... openroad -exit -no_init -no_splash scripts/check_floorplan.tcl` | Floorplan check: outline, macro rows, keep-outs, lane band, lane regions and every lane cell inside its region, pins, supply pins, every flop a scan flop, eight chains in the flow's settings and eight scan port pairs |
| `sh tests/floorplan/run.sh [PLACED_ODB]` | The floorplan check on the placed database, on a copy with one plain flop and on flow settings with seven chains; passes only when the two bad inputs fail |
| `env BRX_ODB=... BRX_OUT=signoff/brx.power.toml openroad -exit -no_init -no_splash scripts/power_feeds.tcl` | Writes the IR drop feed points at the assumed TopMetal2 crossings from a final database |
| `python3 scripts/skew_sweep.py build/signoff/brx/bench` | The lane skew sweep tables from the bench logs of a sign-off run |
| `python3 scripts/measure_noise_acquisitions.py [--short]` | False acquisitions of the reject rule on noise-only snapshots formed by the channelizer model (run model-1) |
| `python3 scripts/measure_decode_offsets.py [--short]` | Bursts decoded by offset from the channel centre, end to end in the model (run model-2) |
| `python3 scripts/worst_paths.py build/signoff/brx RUN DEST` | The worst setup and hold path of each mode and corner from a sign-off run's timing reports, as kept under `runs/` |

`build/` may be a link to a cache folder.

## Documents

The specification (`doc/spec.rst`) with its unit sections, the interface (`doc/interface.rst`), the floorplan (`doc/floorplan.rst`), the integration notes (`doc/integration.rst`), the design review (`doc/design_review.rst`), the reference model and cases (`doc/verification.rst`), the testbench (`doc/testbench.rst`) and the lane skew sweep (`doc/skew_sweep.rst`). Run records are in `runs/`, indexed in `runs/index.rst`; the sign-off runs of each release are told there.
