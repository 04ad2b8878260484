# Clock gate with its test enable low

# Move SCE of the vector register gate of the sweep engine from test_mode to
# bist_mode, which is 0 in shift. The gate then stops edges when its enable
# is low, and the scan_enable check must fail gates_in_shift at both
# corners.
set block [ord::get_db_block]
set gate [$block findInst sweep/ctrl/u_vec_gate/u_cell]
set port [$block findBTerm bist_mode]
if { $gate == "NULL" || $port == "NULL" || [$port getNet] == "NULL" } {
  error "clock_gate_test_enable_low.tcl: no gate sweep/ctrl/u_vec_gate/u_cell or no net on bist_mode"
}
set pin [$gate findITerm SCE]
$pin disconnect
$pin connect [$port getNet]
puts "clock_gate_test_enable_low.tcl: SCE of sweep/ctrl/u_vec_gate/u_cell on bist_mode"
