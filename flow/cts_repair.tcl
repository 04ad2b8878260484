# Clock balance and timing repair after the tree

namespace eval clock_tree {}

# Latest arrival of the rising edge of clk at a pin at the slow corner, in ns
proc clock_tree::arrival { pin } {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ slow \S+ clk \^ } [$path tag]] } {
      set time [expr { [$path arrival] * 1e9 }]
      if { $latest == "" || $time > $latest } {
        set latest $time
      }
    }
  }
  $paths finish
  if { $latest == "" } {
    utl::error FLW 970 "No arrival of clk at [get_full_name $pin] at the slow corner."
  }
  return $latest
}

proc clock_tree::mean { values } {
  return [expr { [::tcl::mathop::+ 0.0 {*}$values] / [llength $values] }]
}

# Mean arrival below each first-level cell (clock gates and branch buffers)
# and the range over every sink
proc clock_tree::measure { cells } {
  sta::worst_slack_cmd max
  set means [dict create]
  set all {}
  dict for {name cell} $cells {
    set times [lmap pin [dict get $cell sinks] { clock_tree::arrival $pin }]
    dict set means $name [clock_tree::mean $times]
    lappend all {*}$times
  }
  return [list $means [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

set_propagated_clock [all_clocks]

# Release the clock control cells
foreach inst [[ord::get_db_block] getInsts] {
  if { ([string match u_clock_ctrl/* [$inst getName]] || [string match clock_root* [$inst getName]] ||
        [string match clock_gate_drive* [$inst getName]]) &&
       [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}

# Split the clock nets that the tree builder left with more than eight
# loads or with loads far from their driver, and repeat long clock wires
source [file join [file dirname [info script]] clock_nets.tcl]
for { set round 0 } { $round < 3 } { incr round } {
  if { [clock_nets::split {clk scan_clk} 8 60 150 600] == 0 } {
    break
  }
}
detailed_placement
estimate_parasitics -placement

# Find the cells whose outputs carry the leaf trees (the clock gates and the
# leaf buffers), the sinks of each and whether they are memory clock pins
set cells [dict create]
set firsts [concat [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] [get_cells clock_leaf*]]
foreach cell $firsts {
  set input ""
  set output ""
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin direction] == "output" } {
      set output $pin
    } elseif { [get_name $pin] in {CLK A} } {
      set input $pin
    }
  }
  set registers {}
  set memories {}
  foreach pin [get_fanout -from $output -flat -endpoints_only] {
    set sink [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if { [string match RM_IHPSG13_* $sink] } {
      lappend memories $pin
    } elseif { [string match sg13g2_*df* $sink] } {
      lappend registers $pin
    }
  }
  if { [llength $registers] && [llength $memories] } {
    utl::error FLW 971 "Clock cell [get_full_name $cell] drives registers and memories."
  }
  if { [llength $registers] + [llength $memories] == 0 } {
    continue
  }
  dict set cells [get_full_name $cell] [dict create input $input sinks [concat $registers $memories] \
    memory [expr { [llength $memories] > 0 }]]
}
puts "Clock tree: [dict size $cells] leaf tree drivers"

# Pad the input of each leaf tree driver with buffers until the mean
# arrival below it meets that of the latest register tree. Memory clock pins
# are scheduled 0.3 ns early, which gives the memories' inputs that much
# hold. The target stays fixed, and each round counts pads by the delay that
# one pad gave there.
set schedule 0.3
set pads 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [clock_tree::measure $cells] means earliest latest
puts [format "Clock tree built: sinks %.3f to %.3f ns" $earliest $latest]
foreach {name mean} [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 9] {
  puts [format "  latest before padding: %-40s %.3f ns" $name $mean]
}
set target [tcl::mathfunc::max {*}[lmap {name cell} $cells {
  if { [dict get $cell memory] } { continue }
  dict get $means $name
}]]
set pad_delay [dict create]
for { set round 0 } { $round < 6 } { incr round } {
  set added [dict create]
  dict for {name cell} $cells {
    set wanted [expr { [dict get $cell memory] ? $target - $schedule : $target }]
    set step [expr { [dict exists $pad_delay $name] ? [dict get $pad_delay $name] : 0.12 }]
    set count [expr { int(floor(($wanted - [dict get $means $name]) / $step + 0.5)) }]
    if { $count < 1 } {
      continue
    }
    set input [dict get $cell input]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $input]] getLocation] x y
    for { set index 0 } { $index < $count } { incr index } {
      insert_buffer -load_pins $input -buffer_cell sg13g2_buf_4 -location [list [expr { $x / double($dbu) }] \
        [expr { $y / double($dbu) }]] -buffer_name clock_pad$pads -net_name clock_pad$pads
      incr pads
    }
    dict set added $name $count
  }
  if { [dict size $added] == 0 } {
    break
  }
  set before $means
  estimate_parasitics -placement
  lassign [clock_tree::measure $cells] means earliest latest
  dict for {name count} $added {
    set gain [expr { ([dict get $means $name] - [dict get $before $name]) / $count }]
    if { $gain > 0.02 } {
      dict set pad_delay $name $gain
    }
  }
  puts [format "Clock tree round %d: %d pad buffers, target %.3f ns, sinks %.3f to %.3f ns" $round $pads $target \
    $earliest $latest]
}
dict for {name cell} $cells {
  puts [format "  %-48s %5d sinks, mean %.3f ns" $name [llength [dict get $cell sinks]] [dict get $means $name]]
}

# Keep the database before repair, for the hold buffer count
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Read the constraints again, so that the port budgets count from the mean
# arrival that the tree gives
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the new cells
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Give the trunk and branch nets, down to the clock gates and leaf buffers,
# the double width and spacing rule
set clock_rule [[ord::get_db_block] findNonDefaultRule clock_double]
if { $clock_rule == "NULL" } {
  utl::error FLW 972 "No clock_double rule; flow/cts.tcl defines it."
}
set ruled 0
foreach net [clock_nets::walk [ord::get_db_block] {clk scan_clk} 1] {
  $net setNonDefaultRule $clock_rule
  incr ruled
}
puts "Clock tree: $ruled trunk and branch nets on the clock_double rule"

# Keep net names apart from instance names for the netlists
source [file join [file dirname [info script]] rename_nets.tcl]
