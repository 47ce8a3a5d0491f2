# BRX receiver strip

BRX is the receiver strip of an Argos-4-class beacon payload in IHP SG13G2. It takes four 8b/10b lanes from the ADC link PHY on recovered clocks, aligns them through elastic buffers and a deskew unit, splits the 20 MHz IF into 64 channels, detects and acquires bursts over 32 Doppler-rate hypotheses, demodulates PSK and GMSK in four contexts, decodes them with a shared 64-state Viterbi decoder, and sends message records to the payload data handler. The core runs at 120 MHz, with nine SRAM macros. It is delivered as one flat hard block.

![Layout of run eco-14, release 1.3: north SRAM row with the path memory at the west end, south row above the lane band, lane regions at their pin groups](runs/eco-14/layout_small.jpg)

**Release 1.3 (`89ca483`, layout eco-14) is the released block.** Release 1.4, the functional ECO of the acquisition's reject rule on eco-14 (`eco/`, `signoff/brx_eco.toml`, Floorplan, Functional ECO), is not signed off: its first layout, eco-15, misses setup at slow by 1.585 ns on the new comparison (runs/eco-15.rst). It has the RTL, floorplan and pins of release 1.2 and a clock network sized for power: 16.93 mW of 54.34 mW on the sign-off workload, against 38.02 mW of 75.70 mW in release 1.2. `make signoff` from a clean checkout gives SIGNOFF PASS with every own check (signoff-15), a second clean checkout builds the same layout and views (rebuild-4), and `--release` passes (release-3).

## Targets and results

Figures are from signoff-15 (`make signoff` in a clean checkout of `90b65b0`, layout eco-14) and its own checks, unless the run column names another. Runs are told in `runs/`, indexed in `runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup in `func` | 120 MHz (8.333 ns) at 1.08 V, 125 C | +0.061 ns at slow (deskew queue; release 1.2: +0.008 ns), +2.273 ns at typical, +2.971 ns at fast | signoff-15 |
| Setup in `shift` | 40 ns | +17.269 ns at slow | signoff-15 |
| Hold, 50 ps uncertainty | 0 ns slack | +0.048 ns at fast, +0.087 ns at slow, +0.076 ns at typical in `func`; +0.048 ns at fast in `shift` | signoff-15 |
| Slew, capacitance, fanout, port buffers | Liberty limits; clock pins 150 ps at typical | no violation; clock pins at most 125 ps at typical | signoff-15 |
| Port skew, port delays, crossing bounds, exceptions | as specified | pass for every clock in both modes | signoff-15 |
| Routing, DRC, LVS, parasitics | no open net, no rule violation | no open net, 0 DRC markers, LVS clean, parasitics at every corner | signoff-15 |
| Core tree insertion and skew | 2.7 ns, 0.6 ns | 2.629 ns and 0.494 ns at slow, 1.064 ns and 0.173 ns at fast, extracted | signoff-15 (own checks) |
| Lane tree insertion and skew | 2.7 ns, 0.5 ns | at most 1.366 ns and 0.231 ns at slow, 0.563 ns and 0.091 ns at fast | signoff-15 (own checks) |
| Gray bus spread and slowest bit | 1.0 ns, 4.0 ns | at most 0.660 ns and 1.211 ns at slow, 0.269 ns and 0.488 ns at fast | signoff-15 (own checks) |
| Lane cells in their regions | every lane cell | every lane cell, antenna diodes included | signoff-15 (own checks) |
| Deskew latency, last marker to channelizer | 14 core cycles | at most 10 | signoff-15 (own checks) |
| Outline | 4,479.36 x 995.40 um, frozen | 4,479.36 x 995.40 um; 58.8% of the core | signoff-15 (own checks) |
| Power on the sign-off workload, typical corner | clock network at most 19.0 mW, half of release 1.2's; the total lower by at least as much | 1.3: clock network **16.93 mW** of **54.34 mW**; 1.2: 38.02 mW of 75.70 mW. Clock 21.09 mW lower, total 21.36 mW lower | signoff-15; power-1 |
| Clock cells | as few and as small as the targets allow | 1.3: 3,112 cells in 58,883 um2, 42 of them `sg13g2_buf_16`, no delay buffers or dummy loads; 1.2: 3,803 cells in 146,330 um2, 3,014 `sg13g2_buf_16`, 803 dummy loads | signoff-15; power-1 |
| Static IR drop | 3% a rail | 0.044% on VDD, 0.054% on VSS, fed only at the assumed TopMetal2 crossings | signoff-15 |
| Acquisition grid | 80,000 cycles | 58,792 | signoff-15 |
| False acquisitions | 1% of noise-only snapshots at the reset settings | 5 and 6 of 1,000, bound 18 at 99% confidence | model tests |
| Lane skew sweep, 0 to 8 characters at +100 and -100 ppm | bit-exact | all 18 points bit-exact | release-2 (bench, unchanged since) |
| Scan | eight chains, full scan | 12,376 scan flops in eight chains, 40 lockup latches; shift run passes on the final netlist | signoff-15 (own checks) |
| Size | about 31,000 instances in the plan, about 80,000 cells after trial synthesis | 86,022 cells after synthesis, buffers and ties aside (the size check allows 93,000), 93,069 in all | signoff-15 |
| Sign-off | SIGNOFF PASS and every own check | **SIGNOFF PASS**, 31 checks, the goal on `clock_power_mw` among them; every own check passes; `--release` passes | signoff-15, release-3 |

## Closed and open

Closed:

- Specification, interface, reference model, the whole RTL, and a self-checking testbench bit-exact against the model, with coverage, mutant bars and gate simulation.
- Constraints for `func` and `shift`; floorplan, power grid, scan, clock trees, routing, two ECO rounds and the mend step; GDS and hand-off views, all rebuilt by `make views`.
- Every target in the table, at every corner, in both modes.
- The clock network at 44.5% of release 1.2's power, with no trim step, delay buffers or dummy loads (Floorplan, Clock cells and power).
- Two clean checkouts build the same databases at the pinned thread counts (rebuild-2, rebuild-3, rebuild-4).
- Own checks for scan shift, four-state reset, Gray buses, clock trees, utilization and the floorplan, each shown to fail on a bad input.

Open:

- Design review C1, C5 and C6: the padding step delays two SRAM branches, pads lane 2's band with a chain 210 um outside its region (the latest core registers, 0.071 ns under the insertion limit), and clusters scan lockup latches with registers 210 um away, which only the mend step's four larger leaf buffers bring under the clock slew limit. Fixes in the clock scripts are left to the next change.
- Design review C7: the ECO rounds can read a net better than it is, since `repair_timing` leaves nets that it tried and kept unchanged with placement estimates in place of the extraction (probe-1: the path memory's `A_DIN[52]` read +0.10 ns of hold against -0.013 ns). The mend step and the sign-off catch such pins; the fix inside the round is left to the next change.
- The mend step picks its cells from each layout's extraction, while `[frozen]` `except` names the four leaf buffers that it sizes; a change of any flow input can change them.
- Setup at slow has only +0.061 ns of margin, on the deskew queue.
- The bench's runs take 80 to 126 s in all (release-3, signoff-15), over the 40 s that keeps gate simulation and mutants quick. Four mutants over all modules and two in control logic survive the draw; unit tests show all but the never-reset Viterbi branch register, whose value after reset never reaches a port (Verification, mutants).
- Release 1.3's false-acquisition rate of 1% holds only at the reset `RATE_STEP` and noise estimates of 32 or more. Release 1.4's rule holds it at every tested setting (Verification, Acquisition statistics), but its ECO layout eco-15 misses setup at slow by 1.585 ns (SIGNOFF FAIL, runs/eco-15.rst); `make eco_signoff` from a clean checkout, `--release` and a second checkout are not yet run.
- Design review R2: the acquisition pipes' radix-4 scaling wraps at full scale (unit grid `noise_clipped` fails, a listed miss). R11: no mid-grid reset test. Off-grid detection is later than release 1.3's (Verification, Known limits).
- The kit's extra DRC and density rules are not run, and the SRAMs are black boxes in DRC and LVS.
- The block is 2.8 times the plan's first estimate of about 31,000 instances.
- Release 1.2's commit was rebuilt only through the tree stage on the installed tools (rebuild-5); its routing, ECO rounds and sign-off were not run again.
- Repeatability is shown for two checkouts at a time on one machine kind. The GDS writer stamps dates and synthesis writes the checkout's path into `1_2_yosys.v`, so those are compared without them.

## Releases

Release 1.3 is commit `89ca483`, layout eco-14: the sized clock network of eco-13 and the mend step, which sizes up four leaf buffers and adds one delay cell. Runs: signoff-15 (clean checkout, `make signoff`), rebuild-4 (second checkout), release-3 (`--release`); the layout was first signed off in signoff-14. Its Liberty views and clock insertion differ from 1.2's; LEF, pins and pin order are unchanged, so a chip balanced against 1.2 must read 1.3's views again.

Release 1.2 is commit `1fe0337`, layout eco-11: signoff-12 and release-2, both SIGNOFF PASS, and rebuild-2. A checkout of `1fe0337` builds it with the flow of that commit; rebuild-5 ran that flow again through the tree stage, and its databases there equal the recorded ones.

Releases 1.1 (`c440c24`, eco-9) and 1.0 (`601fd4c`, eco-7, which missed the core tree's insertion) are replaced; an earlier naming of 1.0, `511663f`, is withdrawn.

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
