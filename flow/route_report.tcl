# Repair after antenna repair

# Repair design rules and timing once more, since the jumpers and diodes of
# antenna repair load the paths (run r13)
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair the antennas of the nets that changed
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
global_connect

# Timing after global routing

# Print the worst slack of each corner and the worst paths, on the global
# routing parasitics, so that a run can be judged before detailed routing.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  foreach delay {max min} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    set worst [expr { [llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none" }]
    set failing [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $failing {
      set total [expr { $total + [get_property $path slack] }]
    }
    puts [format "Global route %-4s %s: worst slack %s ns, %.2f ns over %d endpoints" $corner \
      [expr { $delay == "max" ? "setup" : "hold" }] $worst $total [llength $failing]]
  }
}
report_checks -scenes slow -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} -digits 3
report_checks -scenes fast -path_delay min -group_path_count 3 -sort_by_slack -digits 3
