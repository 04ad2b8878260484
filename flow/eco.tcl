# Repair after detailed routing

# The round times the routed design on its own extraction, repairs design
# rules, setup and hold, places the new and resized cells and routes the
# whole design again. Two faults of the tools shape it (run r16):
# - repair_timing rebuffers a net along its global route. A database read
#   from a file has none, and global routing skips every net that has
#   wires, so every rebuffering failed (RSZ-0075 "makeBufferedNet failed",
#   1,001 times) and repair only resized cells. The round therefore removes
#   the wires once the extraction is read and routes the design globally
#   before repair.
# - detailed_route in a new session routes again every net that has guides,
#   and the routed database keeps the guides of 64,814 of its 64,819 nets.
#   Run on the routed wires, its first pass assigned tracks to all 440,000
#   guides and counted 458,109 violations against old wires whose minimum
#   area patches an extraction in the same session had dropped (see
#   eco_extract). With the extraction in a process of its own, the guides
#   cleared and only the changed nets routed (3,160 nets, congestion
#   allowed, run r15's route), detailed routing still stood at 945 Metal2
#   shorts and spacing faults after 16 passes and was stopped (run r17's
#   record). The whole design is therefore routed again on new guides.

# Extract a database in a process of its own and read the result for both
# corners. In the session that routes, extract_parasitics rewrites every
# wire into its own order and drops the patches that detailed routing adds
# for minimum area: on run r15's route, the 89,290 patch rectangles of the
# written DEF became 0. That was the cause of run r16's 19,668 minimum area
# faults, since this round extracted again after its second route and the
# fill stage wrote the rewritten wires. Sign-off scales the extracted
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one,
# through the SPEF's capacitance unit, and run r15 read setup 0.77 ns better
# without it. Each corner reads a copy with the same unit.
proc eco_extract { odb } {
  set spef $::env(RESULTS_DIR)/5_3_eco.spef
  set script $::env(RESULTS_DIR)/5_3_eco_extract.tcl
  set stream [open $script w]
  puts $stream "read_db $odb"
  puts $stream "set_thread_count $::env(NUM_CORES)"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $spef"
  close $stream
  file delete $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  if { ![file exists $spef] } {
    utl::error FLW 988 "Extraction of $odb wrote no $spef."
  }
  foreach corner {slow fast} unit {1.12 0.88} {
    set copy $::env(RESULTS_DIR)/5_3_eco_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $spef > $copy
    if { [catch { exec grep -c "^\\*C_UNIT $unit PF\$" $copy }] } {
      utl::error FLW 986 "No capacitance unit to scale in $spef."
    }
  }
  eco_read_extraction
}

proc eco_read_extraction { } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_$corner.spef
  }
}

# Scale the kit's layer capacitance for global routing estimates by the same
# factors, at each corner
proc eco_scale_layers { } {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $stream]
  close $stream
  set count 0
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $text] {
    foreach corner {slow fast} unit {1.12 0.88} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr { $capacitance * $unit }]
    }
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 987 "No layer resistance and capacitance in $::env(PLATFORM_DIR)/setRC.tcl."
  }
  puts "ECO: capacitance of $count layers scaled for global routing estimates"
}

# Print slack and design rule figures in a fixed form
proc eco_report { when } {
  foreach {scene delay check} {slow max setup fast min hold slow min hold fast max setup} {
    # Read each search's paths before the next one, which frees them
    set worst [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    if { [llength $worst] == 0 } {
      utl::error FLW 980 "No $check paths at the $scene corner."
    }
    set worst [get_property [lindex $worst 0] slack]
    set failing [dict create]
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if { $slack >= 0.0 } {
        continue
      }
      if { ![dict exists $failing $endpoint] || $slack < [dict get $failing $endpoint] } {
        dict set failing $endpoint $slack
      }
    }
    set total [::tcl::mathop::+ 0.0 {*}[dict values $failing]]
    puts [format "ECO %s %s %s: worst %.3f ns, tns %.3f ns, endpoints %d" $when $check $scene \
      $worst $total [dict size $failing]]
    flush stdout
  }

  # The fanout count crashes unless a fanout report ran first
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow \
    > $::env(REPORTS_DIR)/5_3_eco_${when}_drv.rpt
  puts [format "ECO %s design rules slow: slew %d, capacitance %d, fanout %d" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Pins of every signal and clock net, with their cells' masters and places
proc eco_net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set block [ord::get_db_block]
foreach name {ECO_HOLD_SLACK_MARGIN ECO_CELL_PAD_IN_SITES ECO_ROUTE_LAYERS_TCL ECO_ROUTE_ADJUST_TCL RCX_RULES
    MAX_REPAIR_ANTENNAS_ITER_DRT OPENROAD_EXE NUM_CORES} {
  if { ![env_var_exists_and_non_empty $name] } {
    utl::error FLW 981 "$name is not set. The route stage clears HOLD_SLACK_MARGIN, the placement\
      padding and the routing hooks, so the flow settings pass them under names of their own."
  }
}

# Timing before repair
puts "ECO: extracting the routed design"
eco_extract $::env(RESULTS_DIR)/5_2_route.odb
set_propagated_clock [all_clocks]
eco_report before

# Keep the clock tree
# Mark the clock nets dont_touch and bar the registers, latches and clock
# gates from resizing. Marking the cells themselves dont_touch is not
# possible, because repair then stops (RSZ-3006) at a clock gate's enable or
# a register's D pin that it has to buffer. The clock nets are compared after
# repair.
set clock_nets [lmap net [sta::find_all_clk_nets] { $net getName }]
set marked {}
foreach name $clock_nets {
  set net [$block findNet $name]
  if { ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend marked $net
  }
}
set_dont_use [get_lib_cells {*/sg13g2_*df* */sg13g2_dlh* */sg13g2_dll* */sg13g2_*lgcp*}]
puts "ECO: [llength $clock_nets] clock nets held, [llength $marked] marked dont_touch"

# Record the placement and pins before repair
set before [eco_net_pins]
set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}

# Place the new and resized cells, with every other cell locked
proc eco_legalize { block placed } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] && [dict get $placed $name] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: [llength $locked] cells locked, [expr { [llength [$block getInsts]] - [llength $locked] }] free"
  set_placement_padding -global -left $::env(ECO_CELL_PAD_IN_SITES) -right $::env(ECO_CELL_PAD_IN_SITES)
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Remove every signal wire
# The extraction read above stays on every net that repair leaves alone.
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets removed"

# Route globally, so that repair can rebuffer along the routes
set_max_transition 1.5 [current_design]
source $::env(ECO_ROUTE_LAYERS_TCL)
source $::env(ECO_ROUTE_ADJUST_TCL)
# Access points first, as the global route stage has them. With 30
# iterations and no access points, 10 overflows were left on Metal2, Metal3
# and Metal5 (run r16). Congestion is not allowed: with -allow_congestion
# the antenna repair's routes marked the guides congested, and the
# detailed route after it stopped (DRT-0352) with the first route done.
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
log_cmd global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt \
  -verbose
# Read the extraction again, which the global route replaced with its own
# estimates (setup -4.254 ns against -3.739 ns on run r16). Repair estimates
# only the nets that it changes.
eco_scale_layers
est::set_parasitics_src global_routing
eco_read_extraction
eco_report routed_globally

# Repair design rules, then timing
# Margins of 10% on slew and capacitance and 0.1 ns on setup leave room for
# the new routes. The transition bound of global routing holds here too,
# since the kit's 2.5 ns lets small cells drive long wires. Repair runs
# outside incremental routing, as in the global route stage: inside it,
# repair_timing stopped with GRT-0228 (edge usage 65535). The new cells are
# placed before each incremental route: left where repair put them, they
# piled up in the sweep engine and the route stayed in maze routing for
# over ten minutes.
log_cmd repair_design -slew_margin 10 -cap_margin 10 -verbose
global_route -start_incremental
eco_legalize $block $placed
global_route -end_incremental
log_cmd repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
global_route -start_incremental
eco_legalize $block $placed
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion_repaired.rpt

# Release the clock nets
foreach net $marked {
  $net setDoNotTouch 0
}

# Check that the clock nets kept their pins
set after [eco_net_pins]
set changed 0
set touched_clocks {}
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    incr changed
    if { $name in $clock_nets } {
      lappend touched_clocks $name
    }
  }
}
puts "ECO: $changed nets changed or added"
if { [llength $touched_clocks] } {
  utl::error FLW 982 "Repair changed [llength $touched_clocks] clock nets, first [lindex $touched_clocks 0]."
}
eco_report repaired

# Route with the stage's own arguments
set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
file delete $drc_report
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]
log_cmd detailed_route {*}$route_args

# Repair antennas
set rounds 1
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
global_connect
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log]
puts "ECO antennas: $antennas nets after $rounds rounds"

# Timing after repair
puts "ECO: extracting the repaired design"
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_routed.odb
eco_extract $::env(RESULTS_DIR)/5_3_eco_routed.odb
eco_report after
report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
  -digits 3 > $::env(REPORTS_DIR)/5_3_eco_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3 \
  > $::env(REPORTS_DIR)/5_3_eco_hold.rpt

# Judge the routing
# The report is read rather than the router's count, because a stale or
# missing report must not pass.
if { ![file exists $drc_report] } {
  puts "eco: FAIL"
  utl::error FLW 983 "Detailed routing wrote no report at $drc_report."
}
set stream [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "ECO detailed route: $violations violations"
set routed [design_is_routed -verbose]
puts "ECO routed: [expr { $routed ? "yes" : "no" }]"
# Unrouted nets stop the flow. Routing faults are reported and left to the
# sign-off run's routing and DRC checks, so that a nearly clean ECO still
# reaches GDS and sign-off.
if { !$routed } {
  puts "eco: FAIL"
  utl::error FLW 984 "Detailed routing after repair left unrouted nets and $violations violations."
}
if { $violations > 0 } {
  utl::warn FLW 985 "Detailed routing after repair left $violations violations, see $drc_report."
  puts "eco: FAIL, $violations routing violations"
} else {
  puts "eco: PASS"
}
