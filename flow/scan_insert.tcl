# Scan insertion after global placement

set scan_dir [file dirname [info script]]
source [file join $scan_dir sweep_gather.tcl]
source [file join $scan_dir scan_groups.tcl]
source [file join $scan_dir scan_chains.tcl]
source [file join $scan_dir memory_buffers.tcl]

# Connect the supplies of the new cells
global_connect

# Spare cells, outside the chains
source [file join $scan_dir spare_cells.tcl]
