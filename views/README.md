# Hand-over views

`make views` writes the hand-over views of the final layout (the flow variant `eco_mend`, after the mend step) into `build/views/`. The LEF, the Liberty files and the pin order are also kept in this folder, and the sign-off's `rebuilt` check compares them with the ones that `make views` leaves in the flow's `eco_mend` results. The committed files are those of the layout that `make views` builds at this commit, whose mend step pads the SRAM clock pins back to the registers (Floorplan, SRAM clock padding). `make signoff` on it gives SIGNOFF PASS and every own check passes (run signoff-20); it is not a release, and `--release` has not run on it. Its LEF and pin order are release 1.4's byte for byte, and its Liberty files differ from release 1.4's. Each release's views are those at its commit: release 1.4's (layout eco-16) are at `164bd9c`, where `make views` in a clean checkout wrote the same four files byte for byte (signoff-17). eco-16's LEF differs from release 1.3's only in its obstruction rectangle, and its pins and pin order are unchanged. The GDS, the netlist, the SPEF and the SDC files are not committed, and the sign-off does not compare them.

| File | Content | Written by | Committed |
|---|---|---|---|
| `brx.gds` | routed layout, SRAM macros included | the flow's GDS stage (`6_final.gds`) | no |
| `brx.lef` | abstract LEF | `flow/views.tcl`, slow session | yes |
| `brx_slow.lib` | timing model at 1.08 V, 125 C | `flow/views.tcl`, slow session | yes |
| `brx_fast.lib` | timing model at 1.32 V, -40 C | `flow/views.tcl`, fast session | yes |
| `brx.v` | netlist with the antenna diodes, without fill and decap cells | `flow/views.tcl`, slow session | no |
| `brx_slow.spef`, `brx_fast.spef` | sign-off extraction of the final layout at each corner | `signoff run signoff/brx.toml --only parasitics` | no |
| `brx_func_slow.sdc`, `brx_func_fast.sdc` | constraints of `func`, port delays as numbers | `flow/views_sdc.tcl` | no |
| `brx_shift_slow.sdc`, `brx_shift_fast.sdc` | constraints of `shift`, port delays as numbers | `flow/views_sdc.tcl` | no |
| `brx_pins.csv` | signal pins of the north and south edges, west to east | `flow/views.tcl`, slow session | yes |

Each OpenROAD session loads one corner alone, because with several corners loaded the fast timing model would get the slow corner's clock-to-output times. The timing models are written in functional mode from the extracted parasitics of their corner, without the constraints' driving cells, and they carry the block's clock insertion. The flow's own `6_final.v` leaves out the antenna diodes, which the SPEF counts as loads, so the netlist is written again with only the cells that have no signal pin left out.

## Constraints

The project's constraints (`flow/brx_func.sdc` with `flow/brx_scan_ports.sdc` for `func`, `flow/brx_shift.sdc` for `shift`) count the port budgets from the mean clock arrival at the block's registers. They get it from a helper of the sign-off tool, which gives each delay a reference pin on the register nearest that mean. That needs the helper and the extracted tree, so the hand-over SDC carries numbers instead.

`flow/views_sdc.tcl` loads the final database and the corner's SPEF, reads the mode's constraints as sign-off does and writes them with `write_sdc` (`brx_MODE_CORNER_signoff.sdc` in the `eco_mend` results). In the copy that is handed over, every delay with a reference pin is given as a plain delay on the same clock. The pin's clock arrival is added to an input delay and taken from an output delay, the latest arrival for `-max` and the earliest for `-min`, which is how OpenSTA times a delay against a reference pin. The arrivals differ between the corners (on the eco-1 layout 2.88 ns early and 3.19 ns late at the slow corner in `func`, 1.26 ns and 1.40 ns at the fast corner), so there is one SDC for each mode and corner, and it holds for this layout only. The other constraints are those of `write_sdc` unchanged.

## Read test

`make views` then reads each SDC in a plain OpenSTA session (`sta`, `flow/views_read.tcl`) with the folder's netlist, the corner's Liberty and SPEF, and no environment but `PATH`. It fails, and `make views` with it, when any of these holds:

- The SDC still sources a file, or names a reference pin, one of the helper's procedures or `/opt/signoff`.
- Reading the SDC or the SPEF gives a warning or an error, or the helper's namespace exists afterwards.
- A port's external delay differs by more than 0.01 ps from the one in the sign-off form, or is found in one session only.

The external delay is the time on the `input external delay` or `output external delay` line of the worst path through the port at `-max` and at `-min`. It counts from the clock edge, so it is the same for a delay with a reference pin and for its plain form. The reference values are those of the sign-off form on the layout, written by `flow/views_sdc.tcl` (`brx_MODE_CORNER_ports.txt` in the `eco_mend` results). Only these port delays are compared. The plain session does not time the block against the sign-off's slack.

On the eco-1 layout every port delay of the four SDC files equalled the sign-off form's (314 in `func` and 276 in `shift` at each corner, at most 1e-6 ns apart). The test was seen to fail on one SDC with an input delay moved by 10 ps, on one with a `-min` input delay left out, on one that names a port the block does not have, on the sign-off form, on `flow/brx_func.sdc` itself, and with the flow's `6_final.v` as the netlist, which left 20,211 warnings on reading the SPEF.
