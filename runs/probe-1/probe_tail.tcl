# probe: the path memory's A_DIN[52] through hold repair
set ::probe_pin [get_pins {u_demod/u_vit/u_path_memory.g_256x64.u_macro/A_DIN[52]}]
set ::probe_nets [list [get_nets -of_objects $::probe_pin] \
  [get_nets -of_objects [get_pins {u_demod/u_vit/u_path_memory.g_256x64.u_macro/A_CLK}]]]
proc ::probe {title} {
  puts "probe: $title"
  report_checks -path_delay min -through $::probe_pin -corner fast -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 4
  foreach net $::probe_nets {
    set name [get_full_name $net]
    puts "probe: net $name"
    report_net -corner fast -digits 5 [string map {[ \\[ ] \\]} $name]
  }
}
::probe "before repair_timing"
repair_timing_helper
::probe "after repair_timing"
::eco_read_spef
::probe "after repair_timing, extracted parasitics read again"
