# units stay modules, so that the floorplan finds their cells by name, and
# the add-compare-select unit stays one block of logic
foreach unit {brx_lane brx_deskew brx_chan brx_edet brx_acq brx_demod brx_vit brx_vit_acs brx_ctrl} {
  if {[string trim [tee -q -s result.string select -list "$unit\$*"]] eq ""} {
    error "no module $unit to keep"
  }
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# the complex multiplier stays a module of its own, so that constants at its
# inputs in one instance do not reach its registers: in the dechirp rotators
# they made the top bit of the saved sum constant, synthesis removed those
# four registers (saved_real[27] and saved_imag[27] of both pipes), and the
# rtl check could not match them, since the RTL's copies start from any value
if {[string trim [tee -q -s result.string select -list "brx_acq_rotator*"]] eq ""} {
  error "no module brx_acq_rotator to keep"
}
setattr -mod -set keep_hierarchy 1 "brx_acq_rotator*"
