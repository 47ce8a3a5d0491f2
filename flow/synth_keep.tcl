# units stay modules, so that the floorplan finds their cells by name, and
# the add-compare-select unit stays one block of logic
foreach unit {brx_lane brx_deskew brx_chan brx_edet brx_acq brx_demod brx_vit brx_vit_acs brx_ctrl} {
  if {[string trim [tee -q -s result.string select -list "$unit\$*"]] eq ""} {
    error "no module $unit to keep"
  }
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
