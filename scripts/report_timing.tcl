# Placed timing report

# Time one sign-off mode (TIMING_MODE, default func) with placement
# parasitics and ideal clocks
set mode [expr { [info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func" }]
set ::env(SIGNOFF_MODE) $mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "Mode $mode, [file tail $::env(TIMING_ODB)], placement parasitics, ideal clocks"

# Figures at each corner
proc failing_paths { corner delay } {
  return [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
}
foreach corner {slow fast} {
  set worst [dict create]
  set total 0.0
  foreach delay {max min} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    dict set worst $delay [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : "none" }]
  }
  set failing [failing_paths $corner max]
  foreach path $failing {
    set total [expr { $total + [get_property $path slack] }]
  }
  puts [format "%-5s setup WNS %s ns, TNS %.2f ns over %d endpoints, hold WNS %s ns" $corner \
    [dict get $worst max] $total [llength $failing] [dict get $worst min]]
}

# Unit of a pin: the first level of its instance path
proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [string first / $name] < 0 } {
    return "(port)"
  }
  return [lindex [split $name /] 0]
}

# Count the failing endpoints by unit at the slow corner
set counts [dict create]
foreach path [failing_paths slow max] {
  dict incr counts "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
}
puts "\nFailing endpoints at slow, by start and end unit"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "  %6d  %s" $count $key]
}

puts "\nWorst setup paths at slow"
report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 3
puts "\nWorst hold paths at fast"
report_checks -scenes fast -path_delay min -group_path_count 3 -sort_by_slack -digits 3
