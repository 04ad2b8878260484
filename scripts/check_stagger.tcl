# Shift clock stagger check

set failures 0

proc report { verdict name value {target ""} } {
  global failures
  if { $verdict } {
    puts [format "PASS  %-14s %s" $name $value]
  } else {
    incr failures
    puts [format "FAIL  %-14s %s   (target: %s)" $name $value $target]
  }
}

proc stop { message } {
  puts "FAIL  setup: $message"
  puts "check_stagger: FAIL"
  exit 1
}

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# Find the design and the Liberty of both corners
set netlist [env_or STAGGER_NETLIST ""]
set database [env_or STAGGER_ODB ""]
if { ($netlist == "") == ($database == "") } {
  stop "set exactly one of STAGGER_NETLIST (run in sta) and STAGGER_ODB (run in openroad)"
}
if { $database != "" && [info commands read_db] == "" } {
  stop "STAGGER_ODB needs openroad"
}
if { $netlist != "" && [info commands ord::get_db_block] != "" } {
  stop "STAGGER_NETLIST needs sta, since openroad reads no netlist without its LEF"
}
if { [info exists ::env(PDK_ROOT)] } {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
} else {
  set kit ""
}
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set libs(slow) [env_or SLOW_LIB_FILES [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]]
set libs(fast) [env_or FAST_LIB_FILES [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]]
set spef(slow) [env_or STAGGER_SPEF_SLOW ""]
set spef(fast) [env_or STAGGER_SPEF_FAST ""]
if { ($spef(slow) == "") != ($spef(fast) == "") } {
  stop "give a SPEF for both corners or for none"
}
set case [env_or STAGGER_CASE ""]
foreach file [concat $netlist $database $libs(slow) $libs(fast) $spef(slow) $spef(fast) $case] {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
}

# Load the design at both corners
if { [info commands set_thread_count] != "" } {
  set_thread_count 1
}
define_corners slow fast
if { [catch {
  foreach corner {slow fast} {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  if { $database != "" } {
    puts "Reading $database"
    read_db $database
  } else {
    puts "Reading $netlist"
    read_verilog $netlist
    link_design fac_slice
  }
} message] } {
  stop $message
}
foreach pin {u_clock_ctrl/u_root0/u_cell/A1 u_clock_ctrl/u_bypass1/u_cell/A0 u_clock_ctrl/u_bypass1/u_cell/A1 \
  u_clock_ctrl/u_select_latch1/Q u_clock_ctrl/u_select_latch3/Q} {
  if { [get_pins -quiet $pin] == "" } {
    stop "no pin $pin in the design"
  }
}
if { $case != "" } {
  puts "NOTE  applying $case, so the figures below are not those of the design"
  if { [catch { source $case } message] } {
    stop "$case: $message"
  }
}

# Parasitics
if { $spef(slow) != "" } {
  foreach corner {slow fast} {
    puts "Reading $spef($corner) for the $corner corner"
    if { [catch { read_spef -corner $corner $spef($corner) } message] } {
      stop $message
    }
  }
  set extraction "SPEF parasitics"
} elseif { $database != "" && [env_or PLATFORM_DIR ""] != "" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set extraction "placement parasitics (estimate)"
} else {
  set extraction "pin loads only, no parasitics (estimate)"
}

# Set up the shift mode: delayed groups 1 and 3, the constraints' driver and derates
create_clock -name scan_clk -period 25.0 -waveform {0.0 12.5} [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_pins u_clock_ctrl/u_select_latch1/Q]
set_case_analysis 1 [get_pins u_clock_ctrl/u_select_latch3/Q]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports scan_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_propagated_clock [get_clocks scan_clk]
sta::worst_slack_cmd max

# Earliest and latest arrival of one scan_clk edge at a pin, in ns from the
# rising edge at the port, for each corner
proc arrival { pin pin_edge clock_edge } {
  set found [dict create]
  set vertex [lindex [[get_pins $pin] vertices] 0]
  foreach bound {min max} {
    set paths [$vertex path_iterator $pin_edge $bound]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ scan_clk (\S) } [$path tag] -> corner edge] && $edge == $clock_edge } {
        dict set found $corner $bound [expr { [$path arrival] * 1e9 }]
      }
    }
    $paths finish
  }
  foreach corner {slow fast} {
    foreach bound {min max} {
      if { ![dict exists $found $corner $bound] } {
        error "no $bound arrival of the scan_clk $clock_edge edge at $pin at the $corner corner"
      }
    }
  }
  return $found
}

# Groups 0 and 1 take the rising edge of scan_clk, 2 and 3 the falling edge
set source_edge {0 ^ 1 ^ 2 v 3 v}
set source_time {0 0.0 1 0.0 2 12.5 3 12.5}

# Sort what each root clocks into registers and other clock pins, through
# buffers, inverters and clock gates. Lockup latches are not counted, nor
# the antenna diodes that routing hangs on clock nets, since a diode's input
# clocks nothing. The memory clock gates are held off in the scan modes, so
# no memory clock pin is reached.
set tree 0
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set members [dict create]
set member_counts [dict create]
foreach g {0 1 2 3} {
  set root [get_pins u_clock_ctrl/u_root$g/u_cell/X]
  foreach inst [get_fanout -from $root -flat -only_cells -levels 1] {
    set cell [get_lib_cells -of_objects $inst]
    if { $cell != "" && ([$cell is_buffer] || [$cell is_inverter]) } {
      set tree 1
    }
  }
  set counts {register 0 other 0 latch 0 gate 0 diode 0}
  set pins {}
  set pending [list $root]
  while { [llength $pending] } {
    set pending [lassign $pending from]
    foreach pin [get_fanout -from $from -flat -endpoints_only] {
      set name [get_full_name $pin]
      if { $name == [get_full_name $from] } {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell_name [get_name [get_lib_cells -of_objects $inst]]
      if { [string match sg13g2_*lgcp* $cell_name] } {
        dict incr counts gate
        lappend pending [get_pins -of_objects $inst -filter "direction == output"]
      } elseif { [dict exists $registers $name] } {
        dict incr counts register
        lappend pins $name
      } elseif { [string match sg13g2_dl* $cell_name] } {
        dict incr counts latch
      } elseif { [string match sg13g2_antenna* $cell_name] } {
        dict incr counts diode
      } else {
        dict incr counts other
        lappend pins $name
      }
    }
  }
  dict set members $g $pins
  dict set member_counts $g $counts
}
set at [env_or STAGGER_AT [expr { $tree ? "registers" : "roots" }]]
if { $at ni {roots registers} } {
  stop "STAGGER_AT must be roots or registers, not $at"
}

puts "Shift mode, scan_clk 25 ns with its falling edge at 12.5 ns, OCV derates 0.95 and 1.05, $extraction"
if { $at == "registers" } {
  puts "Edges at the clock pins that each group root reaches, through [expr { $tree ? "the clock tree" : "the unbuffered root nets" }]"
} else {
  puts "Edges at the scan inputs (A1) of the group root muxes, since no group root drives a clock tree yet"
  puts "NOTE  without a tree each root output carries its whole group unbuffered, so its insertion is shown but not judged"
}
dict for {g counts} $member_counts {
  puts [format "  group %d root clocks %d registers and %d other clock pins, through %d clock gates (%d latches and %d antenna diodes not counted)" \
    $g [dict get $counts register] [dict get $counts other] [dict get $counts gate] [dict get $counts latch] \
    [dict get $counts diode]]
}

# Measure each group's edge, earliest and latest
set edges [dict create]
set insertion [dict create]
set delay_line [dict create]
if { [catch {
  foreach g {0 1 2 3} {
    set clock_edge [dict get $source_edge $g]
    dict set insertion $g [arrival u_clock_ctrl/u_root$g/u_cell/X rise $clock_edge]
    if { $at == "roots" } {
      set found [arrival u_clock_ctrl/u_root$g/u_cell/A1 rise $clock_edge]
    } else {
      set pins [dict get $members $g]
      if { [llength $pins] == 0 } {
        error "group $g root reaches no register"
      }
      set found [dict create]
      foreach pin $pins {
        dict for {corner bounds} [arrival $pin rise $clock_edge] {
          set early [dict get $bounds min]
          set late [dict get $bounds max]
          if { [dict exists $found $corner] } {
            set early [expr { min($early, [dict get $found $corner min]) }]
            set late [expr { max($late, [dict get $found $corner max]) }]
          }
          dict set found $corner [dict create min $early max $late]
        }
      }
    }
    dict set edges $g $found
  }
  foreach edge {rise fall} clock_edge {^ v} {
    set input [arrival u_clock_ctrl/u_bypass1/u_cell/A0 $edge $clock_edge]
    set output [arrival u_clock_ctrl/u_bypass1/u_cell/A1 $edge $clock_edge]
    foreach corner {slow fast} {
      dict set delay_line $corner $edge \
        [expr { [dict get $output $corner max] - [dict get $input $corner max] }]
    }
  }
} message] } {
  stop $message
}

# Report the figures and hold neighbouring edges 2.0 ns apart at each corner
foreach corner {slow fast} {
  puts ""
  set line "$corner  insertion to the root outputs:"
  foreach g {0 1 2 3} {
    set time [expr { [dict get $insertion $g $corner max] - [dict get $source_time $g] }]
    append line [format "%s group %d %.3f" [expr { $g ? "," : "" }] $g $time]
  }
  puts "$line ns"
  puts [format "$corner  u_delay chain alone: %.3f ns rising, %.3f ns falling" \
    [dict get $delay_line $corner rise] [dict get $delay_line $corner fall]]
  set early [lmap g {0 1 2 3} { dict get $edges $g $corner min }]
  set late [lmap g {0 1 2 3} { dict get $edges $g $corner max }]
  puts [format "$corner  edges, earliest to latest: group 0 %.3f-%.3f, group 1 %.3f-%.3f, group 2 %.3f-%.3f, group 3 %.3f-%.3f ns" \
    {*}[concat {*}[lmap a $early b $late { list $a $b }]]]
  set step1 [expr { [lindex $late 1] - [lindex $late 0] }]
  set step3 [expr { [lindex $late 3] - [lindex $late 2] }]
  puts [format "$corner  D = %.3f ns (group 1 after group 0), %.3f ns (group 3 after group 2)" $step1 $step3]
  puts [format "$corner  offsets from group 0: 0, %.3f, %.3f, %.3f ns" \
    $step1 [expr { [lindex $late 2] - [lindex $late 0] }] [expr { [lindex $late 3] - [lindex $late 0] }]]

  # Each gap runs from the latest arrival of one edge to the earliest of the next
  foreach from {0 1 2 3} to {1 2 3 0} rule {D {12.5 - D} D {25 - (12.5 + D)}} {
    set later [lindex $early $to]
    if { $to == 0 } {
      set later [expr { $later + 25.0 }]
    }
    set gap [expr { $later - [lindex $late $from] }]
    report [expr { $gap >= 2.0 }] gap_$from${to}_$corner \
      [format "%.3f ns from group %d to group %d, %s" $gap $from $to $rule] "at least 2.0 ns"
  }
}

puts ""
if { $failures } {
  puts "check_stagger: FAIL, $failures of 8 gaps below 2.0 ns"
  exit 1
}
puts "check_stagger: PASS"
