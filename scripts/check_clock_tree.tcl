# Clock tree check

set failures 0

proc report { verdict name value {target ""} } {
  global failures
  if { $verdict } {
    puts [format "PASS  %-18s %s" $name $value]
  } else {
    incr failures
    puts [format "FAIL  %-18s %s   (target: %s)" $name $value $target]
  }
}

proc stop { message } {
  puts "FAIL  setup: $message"
  puts "check_clock_tree: FAIL"
  exit 1
}

# Find the database, the Liberty of the slow corner and the constraints
foreach variable {CLOCK_ODB CLOCK_SDC SLOW_LIB_FILES PLATFORM_DIR} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    stop "$variable is not set"
  }
}
set spef [expr { [info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "" }]
set case [expr { [info exists ::env(CLOCK_CASE)] ? $::env(CLOCK_CASE) : "" }]
foreach file [concat $::env(CLOCK_ODB) $::env(CLOCK_SDC) $::env(SLOW_LIB_FILES) $spef $case \
  $::env(PLATFORM_DIR)/setRC.tcl] {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
}

# Load the database at the slow corner in functional mode
if { [catch {
  define_corners slow
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  puts "Reading $::env(CLOCK_ODB)"
  read_db $::env(CLOCK_ODB)
  if { $case != "" } {
    puts "NOTE  applying $case, so the figures below are not those of the design"
    source $case
  }
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  if { $spef != "" } {
    puts "Reading $spef"
    read_spef -corner slow $spef
    set parasitics "extracted parasitics"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement parasitics (estimate)"
  }
} message] } {
  stop $message
}

# Latest arrival of the rising edge of clk at a pin, in ns
proc arrival { pin } {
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
    error "no arrival of clk at [get_full_name $pin]"
  }
  return $latest
}

proc mean { values } {
  return [expr { [::tcl::mathop::+ 0.0 {*}$values] / [llength $values] }]
}

# Collect the sinks: every edge-triggered register and the clock pins of
# every memory. The memories' Liberty models them as registers too, so
# their pins are taken out of the first list.
# Whether a pin belongs to a spare flop, which stays unclocked until a
# metal change uses it
proc spare_flop_pin { pin } {
  return [expr { [string match spare_* [get_name [get_cells -of_objects $pin]]] &&
                 [sta::pin_sim_logic_value [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]] in {0 1} }]
}

set registers {}
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [spare_flop_pin $pin] } {
    incr spares
  } elseif { ![string match RM_IHPSG13_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]] } {
    lappend registers $pin
  }
}
set memories {}
foreach inst [get_cells -hierarchical *] {
  if { [string match RM_IHPSG13_* [get_name [get_lib_cells -of_objects $inst]]] } {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if { [string match *CLK [get_name $pin]] } {
        lappend memories $pin
      }
    }
  }
}
puts "Functional mode, slow corner, late arrivals of the rising edge of clk, $parasitics"
puts "Sinks: [llength $registers] register clock pins, [llength $memories] memory clock pins ($spares unclocked spare flops left out)"
if { [llength $registers] == 0 || [llength $memories] != 56 } {
  stop "expected registers and 56 memory clock pins (14 memories with four each)"
}

# Measure every sink
sta::worst_slack_cmd max
if { [catch {
  set register_times [lmap pin $registers { arrival $pin }]
  set memory_times [lmap pin $memories { arrival $pin }]
} message] } {
  stop $message
}

# Means by group root, for the balance between shift groups
foreach group {0 1 2 3} {
  set root [get_pins -quiet u_clock_ctrl/u_root$group/u_cell/X]
  if { $root == "" } {
    stop "no group root u_clock_ctrl/u_root$group/u_cell"
  }
  set members [dict create]
  set pending [list $root]
  while { [llength $pending] } {
    set pending [lassign $pending from]
    foreach pin [get_fanout -from $from -flat -endpoints_only] {
      set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
      if { [string match sg13g2_*lgcp* $cell] } {
        lappend pending [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      } elseif { [string match sg13g2_*df* $cell] } {
        dict set members [get_full_name $pin] 1
      }
    }
  }
  set times {}
  foreach pin $registers time $register_times {
    if { [dict exists $members [get_full_name $pin]] } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    stop "group root $group reaches no register"
  }
  puts [format "  group %d: %5d registers, %.3f to %.3f ns, mean %.3f ns" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}

# Report and judge the figures
set all [concat $register_times $memory_times]
set latest [tcl::mathfunc::max {*}$all]
set earliest [tcl::mathfunc::min {*}$all]
set register_mean [mean $register_times]
set memory_mean [mean $memory_times]
puts [format "Registers: %.3f to %.3f ns, mean %.3f ns" [tcl::mathfunc::min {*}$register_times] \
  [tcl::mathfunc::max {*}$register_times] $register_mean]
puts [format "Memory clock pins: %.3f to %.3f ns, mean %.3f ns, %.3f ns ahead of the registers' mean (plan: about 0.3)" \
  [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times] $memory_mean \
  [expr { $register_mean - $memory_mean }]]
report [expr { $latest <= 3.0 }] insertion [format "%.3f ns" $latest] "at most 3.0 ns"
report [expr { $latest - $earliest <= 0.6 }] skew [format "%.3f ns" [expr { $latest - $earliest }]] "at most 0.6 ns"

if { $failures } {
  puts "check_clock_tree: FAIL"
  exit 1
}
puts "check_clock_tree: PASS"
