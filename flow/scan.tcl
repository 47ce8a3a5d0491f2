# scan flops
# every flop becomes its scan twin here, ahead of the power grid, on which
# scan_replace fails; the chains are stitched by location after placement,
# so the scan inputs and enables stay open until then
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan: $scan_flops scan flops"
