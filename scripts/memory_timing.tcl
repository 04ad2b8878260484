# Memory timing against the clock schedule

proc stop { message } {
  puts "FAIL  $message"
  puts "memory_timing: FAIL"
  exit 1
}

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# Check the inputs
foreach variable {MEMORY_ODB MEMORY_SDC MEMORY_SPEF_SLOW MEMORY_SPEF_FAST SLOW_LIB_FILES FAST_LIB_FILES} {
  if { [env_or $variable ""] == "" } {
    stop "setup: $variable is not set"
  }
}
set mode [env_or MEMORY_MODE func]
if { $mode ni {func bist} } {
  stop "setup: MEMORY_MODE is $mode, not func or bist"
}
set spef(slow) $::env(MEMORY_SPEF_SLOW)
set spef(fast) $::env(MEMORY_SPEF_FAST)
foreach file [concat $::env(MEMORY_ODB) $::env(MEMORY_SDC) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $spef(slow) \
  $spef(fast)] {
  if { ![file readable $file] } {
    stop "setup: cannot read $file"
  }
}

# Load the database with both extractions
if { [catch {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  puts "memory_timing: reading $::env(MEMORY_ODB)"
  read_db $::env(MEMORY_ODB)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(MEMORY_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    puts "memory_timing: reading $spef($corner)"
    read_spef -corner $corner $spef($corner)
  }
} message] } {
  stop "setup: $message"
}

# Group the memory pins by function, both ports together
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
if { [llength $memories] != 14 } {
  stop "setup: found [llength $memories] memories, not 14"
}
set classes [dict create]
foreach pin [get_pins -of_objects $memories] {
  set name [get_property $pin lib_pin_name]
  if { [string match *CLK $name] } {
    continue
  }
  regsub {^[AB]_} $name "" class
  regsub {\[\d+\]$} $class "" class
  dict lappend classes $class $pin
}
if { ![dict exists $classes DOUT] } {
  stop "setup: no DOUT pins on the memories"
}

# Latest or earliest arrival of clk at a pin at one corner, in ns
proc arrival { pin corner min_max } {
  set found ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $min_max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp "^\\S+ $corner \\S+ clk \\^ " [$path tag]] } {
        set time [expr { [$path arrival] * 1e9 }]
        if { $found == "" || ($min_max == "max" ? $time > $found : $time < $found) } {
          set found $time
        }
      }
    }
    $paths finish
  }
  if { $found == "" } {
    stop "timer: no arrival of clk at [get_full_name $pin] at the $corner corner"
  }
  return $found
}

proc mean { values } {
  return [expr { [::tcl::mathop::+ 0.0 {*}$values] / [llength $values] }]
}

# Worst slack and the range of the library's need over the endpoints of
# the paths to or through some pins, in ns
proc checks { option pins corner min_max } {
  set ends [find_timing_paths $option $pins -path_delay $min_max -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return {}
  }
  set worst ""
  set needs {}
  foreach end $ends {
    set slack [expr { [$end slack] * 1e9 }]
    lappend needs [expr { [$end margin] * 1e9 }]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
      set where [get_full_name [$end pin]]
    }
  }
  return [list [llength $ends] $worst [tcl::mathfunc::min {*}$needs] [tcl::mathfunc::max {*}$needs] $where]
}

# Whether a pin belongs to a spare flop, which stays unclocked until a
# metal change uses it
proc spare_flop_pin { pin } {
  return [expr { [string match spare_* [get_name [get_cells -of_objects $pin]]] &&
                 [sta::pin_sim_logic_value [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]] in {0 1} }]
}

# Measure the clock schedule at both corners
sta::worst_slack_cmd max
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { ![spare_flop_pin $pin] && ![string match RM_IHPSG13_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]] } {
    lappend registers $pin
  }
}
set clocks [get_pins -of_objects $memories -filter "direction == input && lib_pin_name =~ *CLK"]
if { [llength $clocks] != 56 } {
  stop "setup: found [llength $clocks] memory clock pins, not 56"
}
puts ""
puts "Memory timing in mode $mode on $::env(MEMORY_ODB)"
puts "Extraction: slow $spef(slow), fast $spef(fast)"
puts ""
foreach corner {slow fast} min_max {max min} {
  set register_mean [mean [lmap pin $registers { arrival $pin $corner $min_max }]]
  set memory_times [lmap pin $clocks { arrival $pin $corner $min_max }]
  puts [format "Clock at the %s corner (%s arrivals): registers' mean %.3f ns, memory clock pins %.3f to %.3f ns,\
    mean %.3f ns, %.3f ns ahead" $corner [expr { $min_max == "max" ? "late" : "early" }] $register_mean \
    [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times] [mean $memory_times] \
    [expr { $register_mean - [mean $memory_times] }]]
}

# Clock to output of the memories as timed
puts ""
foreach corner {slow fast} min_max {max min} {
  set delays {}
  foreach memory $memories {
    foreach port {A B} {
      set clock [get_pins [get_full_name $memory]/${port}_CLK]
      set start [arrival $clock $corner $min_max]
      foreach pin [get_pins [get_full_name $memory]/${port}_DOUT*] {
        lappend delays [expr { [arrival $pin $corner $min_max] - $start }]
      }
    }
  }
  puts [format "Clock to DOUT at the %s corner (%s): %.3f to %.3f ns over %d pins" $corner \
    [expr { $min_max == "max" ? "latest" : "earliest" }] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
    [llength $delays]]
}

# Paths into and out of the memories
puts ""
puts [format "%-24s %-5s %-6s %6s %8s %15s  %s" pins corner check ends slack "library need" "worst endpoint"]
set worst [dict create]
foreach corner {slow fast} {
  foreach check {setup hold} min_max {max min} {
    dict for {class pins} $classes {
      if { $class == "DOUT" } {
        set result [checks -through $pins $corner $min_max]
        set label "out of the memories"
        set key "$corner out $check"
      } else {
        set result [checks -to $pins $corner $min_max]
        set label "into $class"
        set key "$corner in $check"
      }
      if { [llength $result] == 0 } {
        continue
      }
      lassign $result count slack low high where
      puts [format "%-24s %-5s %-6s %6d %8.3f %6.3f to %6.3f  %s" $label $corner $check $count $slack $low $high $where]
      if { ![dict exists $worst $key] || $slack < [dict get $worst $key] } {
        dict set worst $key $slack
      }
    }
  }
}

# Room to move the memory clock pins at each corner. An earlier memory
# clock takes from the setup slack into the memories and from the hold
# slack out of them, and gives as much to the other two.
puts ""
foreach corner {slow fast} {
  foreach key {"in setup" "in hold" "out setup" "out hold"} {
    if { ![dict exists $worst "$corner $key"] } {
      stop "timer: no $key check on the memories at the $corner corner"
    }
  }
  set into_setup [dict get $worst "$corner in setup"]
  set into_hold [dict get $worst "$corner in hold"]
  set out_setup [dict get $worst "$corner out setup"]
  set out_hold [dict get $worst "$corner out hold"]
  puts [format "%s corner: worst slack into the memories %.3f setup, %.3f hold; out of them %.3f setup, %.3f hold;\
    the memory clock pins can move up to %.3f ns earlier or %.3f ns later (ns of this corner, negative: already\
    failing)" $corner $into_setup $into_hold $out_setup $out_hold [expr { min($into_setup, $out_hold) }] \
    [expr { min($into_hold, $out_setup) }]]
}
puts "memory_timing: PASS"
