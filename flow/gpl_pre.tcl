# Global placement timing view

# Take the delays off the ports that connect to nothing yet, for the placer
# only. A port with a delay and no load times at minus its arrival (-24.5 ns
# on scan_in[8] to [15], whose chains are stitched after global placement,
# and -3.3 ns on unused lane inputs). The placer scales its net weights from
# the worst net, so that figure left the real worst nets with a fraction of
# the weight. The stage's constraints file keeps the delays.
set block [ord::get_db_block]
set clocks [all_clocks]
set unloaded {}
foreach port [get_ports *] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if { $net != "NULL" && [llength [$net getITerms]] > 0 } {
    continue
  }
  lappend unloaded [get_full_name $port]
  foreach clock $clocks {
    if { [get_property $port direction] == "input" } {
      unset_input_delay -clock $clock $port
      unset_input_delay -clock $clock -clock_fall $port
    } else {
      unset_output_delay -clock $clock $port
      unset_output_delay -clock $clock -clock_fall $port
    }
  }
}
puts "Global placement: delays taken off [llength $unloaded] ports that connect to nothing yet: $unloaded"
