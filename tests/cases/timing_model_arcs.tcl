# clock-to-output arrival of every output at 4 fF, rise and fall
create_clock -name clk -period 300 [get_ports clk]
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]
set_output_delay 0 -clock clk [all_outputs]
foreach port [get_ports -filter "direction == output" *] {
  foreach edge {rise fall} {
    set paths [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1]
    if {[llength $paths]} {
      puts "arc [get_full_name $port] $edge [format %.3f [expr {300 - [get_property [lindex $paths 0] slack]}]]"
    }
  }
}
