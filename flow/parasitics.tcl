# Wire parasitics for the flow's estimates

# Scale the capacitance of every layer, via-free wire and clock wire estimate
# per corner as sign-off scales its extraction (1.12 slow, 0.88 fast, in the
# SPEF's *C_UNIT). Resistance stays nominal, as sign-off's R_UNIT does.
source $::env(PLATFORM_DIR)/setRC.tcl

set parasitics_stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set parasitics_text [read $parasitics_stream]
close $parasitics_stream
set parasitics_layers 0
set parasitics_wires 0
foreach {line kind resistance capacitance} [regexp -all -inline -line \
    {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $parasitics_text] {
  foreach corner {slow fast} unit {1.12 0.88} {
    set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance [expr { $capacitance * $unit }]
  }
  incr parasitics_wires
}
foreach {line layer resistance capacitance} [regexp -all -inline -line \
    {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $parasitics_text] {
  foreach corner {slow fast} unit {1.12 0.88} {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr { $capacitance * $unit }]
  }
  incr parasitics_layers
}
if { $parasitics_layers != 5 || $parasitics_wires != 2 } {
  utl::error FLW 940 "Parasitics: found $parasitics_layers layers and $parasitics_wires wire estimates in the kit's table, expected 5 and 2."
}
puts "Parasitics: capacitance of $parasitics_layers layers and $parasitics_wires wire estimates scaled by 1.12 slow and 0.88 fast"
