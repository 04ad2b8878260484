# scan_enable and shift to capture timing check

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set corner [env_or SCAN_ENABLE_CORNER ""]
set verdict_name [expr { $corner == "" ? "check_scan_enable" : "check_scan_enable $corner" }]

proc stop { message } {
  puts "FAIL  setup: $message"
  puts "$::verdict_name: FAIL"
  exit 1
}

if { [info commands read_db] == "" } {
  stop "run this in openroad, which reads the database"
}

# Run each corner in a session of its own and collect the verdicts
if { $corner == "" } {
  set program [env_or OPENROAD_EXE [auto_execok openroad]]
  if { $program == "" } {
    stop "no openroad on PATH and OPENROAD_EXE is not set"
  }
  set script [file normalize [info script]]
  set verdicts [dict create]
  set summaries {}
  foreach corner {slow fast} {
    puts "Starting the $corner corner"
    flush stdout
    set ::env(SCAN_ENABLE_CORNER) $corner
    set channel [open "|[list {*}$program -no_init -no_splash -exit -threads [sta::thread_count] $script] 2>@1" r]
    while { [gets $channel line] >= 0 } {
      puts $line
      flush stdout
      if { [regexp "^check_scan_enable $corner: (PASS|FAIL)\$" $line -> verdict] } {
        dict set verdicts $corner $verdict
      }
      if { [string match "Result $corner *" $line] } {
        lappend summaries $line
      }
    }
    if { [catch { close $channel } message] } {
      dict set verdicts $corner FAIL
      puts "FAIL  $corner session: [lindex [split $message \n] end]"
    }
    if { ![dict exists $verdicts $corner] } {
      dict set verdicts $corner FAIL
      puts "FAIL  $corner session: no verdict"
    }
  }
  unset ::env(SCAN_ENABLE_CORNER)

  puts ""
  foreach line $summaries {
    puts $line
  }
  dict for {corner verdict} $verdicts {
    puts "$corner corner: $verdict"
  }
  if { [llength [lsearch -all -exact [dict values $verdicts] PASS]] != 2 } {
    puts "check_scan_enable: FAIL"
    exit 1
  }
  puts "check_scan_enable: PASS"
  exit 0
}

# Check the inputs of this corner
if { $corner ni {slow fast} } {
  stop "SCAN_ENABLE_CORNER must be slow or fast, not $corner"
}
set library_variable [string toupper $corner]_LIB_FILES
foreach variable [list SCAN_ENABLE_ODB SCAN_ENABLE_SDC $library_variable] {
  if { [env_or $variable ""] == "" } {
    stop "$variable is not set"
  }
}
set database $::env(SCAN_ENABLE_ODB)
set constraints $::env(SCAN_ENABLE_SDC)
set libraries $::env($library_variable)
set spef [env_or SCAN_ENABLE_SPEF_[string toupper $corner] ""]
set case [env_or SCAN_ENABLE_CASE ""]
set files [concat $database $constraints $libraries $spef $case]
if { $spef == "" } {
  if { [env_or PLATFORM_DIR ""] == "" } {
    stop "give SCAN_ENABLE_SPEF_[string toupper $corner], or PLATFORM_DIR for placement parasitics"
  }
  lappend files $::env(PLATFORM_DIR)/setRC.tcl
}
foreach file $files {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
}

# The tester changes scan_enable from 22.0 ns after the rising edge of
# scan_clk until 1 ns before the next one. A case file may move either end.
set margin_before_rise 1.0
set earliest_change 22.0

# Load the database at this corner
if { [catch {
  foreach library $libraries {
    read_liberty $library
  }
  puts "Reading $database"
  read_db $database
} message] } {
  stop $message
}
if { $case != "" } {
  puts "NOTE  applying $case, so the figures below are not those of the design"
  if { [catch { source $case } message] } {
    stop "$case: $message"
  }
}
foreach pin {u_clock_ctrl/u_select_latch1/D u_clock_ctrl/u_select_latch3/D u_clock_ctrl/u_select_open1/Y \
  u_clock_ctrl/u_select_open3/Y u_clock_ctrl/u_bypass3/u_cell/A0 u_clock_ctrl/u_bypass3/u_cell/A1} {
  if { [get_pins -quiet $pin] == "" } {
    stop "no pin $pin in the design"
  }
}
if { [get_ports -quiet scan_enable] == "" } {
  stop "no port scan_enable"
}

# Count the scan flops and the clock gates in the database. The constraints
# run at global level and set variables of their own (scan_flops among them),
# so the names here must stay apart from theirs.
set block [ord::get_db_block]
set scan_flop_names [dict create]
set clock_gates 0
set spare_flops 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" && [$inst findITerm SCE] != "NULL" } {
    # Leave out the spare flops, whose clock a tie cell holds low
    set clock_net [[$inst findITerm CLK] getNet]
    set tied 0
    if { $clock_net != "NULL" } {
      foreach iterm [$clock_net getITerms] {
        if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
          set tied 1
        }
      }
    }
    if { $tied && [string match spare_* [$inst getName]] } {
      incr spare_flops
      continue
    }
    dict set scan_flop_names [$inst getName] 1
  } elseif { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    incr clock_gates
  }
}
puts "[dict size $scan_flop_names] scan flops and $clock_gates clock gates in the database ($spare_flops spare flops left out)"
if { [dict size $scan_flop_names] == 0 } {
  stop "no scan flop in the database"
}

# Tell a built clock tree from the bare group roots
set tree 0
foreach group {0 1 2 3} {
  set root [get_pins -quiet u_clock_ctrl/u_root$group/u_cell/X]
  if { $root == "" } {
    stop "no group root u_clock_ctrl/u_root$group/u_cell"
  }
  foreach inst [get_fanout -from $root -flat -only_cells -levels 1] {
    set cell [get_lib_cells -of_objects $inst]
    if { $cell != "" && ([$cell is_buffer] || [$cell is_inverter]) } {
      set tree 1
    }
  }
}

# Read the shift mode constraints, for the group clocks scan_g0 to scan_g3
set ::env(SIGNOFF_MODE) shift
if { $tree } {
  set ::clock_tree_built 1
}
if { [catch { read_sdc $constraints } message] } {
  stop "$constraints: $message"
}
foreach clock {scan_clk scan_g0 scan_g1 scan_g2 scan_g3} {
  if { [get_clocks -quiet $clock] == "" } {
    stop "the constraints define no clock $clock"
  }
}

# Parasitics
if { [catch {
  if { $spef != "" } {
    puts "Reading $spef"
    read_spef $spef
    set extraction "extracted parasitics from [file tail $spef]"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set extraction "placement parasitics (estimate)"
  }
} message] } {
  stop $message
}

# Find the clock gates that would stop an edge in shift
# The constraints cut every clock gate's GATE in shift. That holds only for a
# gate whose SCE is 1 there, or whose GATE is held at 0.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
if { [llength $clock_gates] == 0 } {
  stop "no clock gate"
}
set gates_open 0
set gates_closed 0
set gates_free {}
foreach gate $clock_gates {
  set test_enable [sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "lib_pin_name == SCE"]]
  set enable [sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]]
  if { $test_enable == "1" } {
    incr gates_open
  } elseif { $enable == "0" } {
    incr gates_closed
  } else {
    lappend gates_free "[get_full_name $gate] (SCE $test_enable, GATE $enable)"
  }
}

# Free scan_enable and the two bypass selects, which the constraints hold by
# case analysis. With free selects groups 1 and 3 take their undelayed edge
# as the earliest and their delayed edge as the latest arrival.
if { [catch {
  unset_case_analysis [get_ports scan_enable]
  unset_case_analysis [get_pins u_clock_ctrl/u_select_latch1/Q]
  unset_case_analysis [get_pins u_clock_ctrl/u_select_latch3/Q]
} message] } {
  stop $message
}

# Take each select latch's closing edge from the undelayed input of its NOR.
# The delayed input only ever opens the latch, but as a clock path it would
# make the latest closing edge D late, which the hold check would then use.
set_disable_timing -from B -to Y [get_cells u_clock_ctrl/u_select_open1]
set_disable_timing -from B -to Y [get_cells u_clock_ctrl/u_select_open3]

# Earliest or latest arrival of one scan_clk edge at a pin, in ns from the
# rising edge at the port
proc clock_arrival { pin transition clock_edge bound } {
  set found ""
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator $transition $bound]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ \S+ scan_clk (\S) \(clock prop\)} [$path tag] -> edge] && $edge == $clock_edge } {
      set time [expr { [$path arrival] * 1e9 }]
      if { $found == "" || ($bound == "min" && $time < $found) || ($bound == "max" && $time > $found) } {
        set found $time
      }
    }
  }
  $paths finish
  if { $found == "" } {
    error "no $bound arrival of the scan_clk $clock_edge edge at $pin"
  }
  return $found
}

# Propagate the clocks. Without a tree the group clocks stay ideal below
# their roots and start at the latency measured to each root's scan input,
# because a root output without its tree would carry a whole group.
set_propagated_clock [get_clocks scan_clk]
if { $tree } {
  set_propagated_clock [all_clocks]
  set clocking "propagated clocks through the clock tree"
} else {
  set clocking "ideal clocks below the group roots, no clock tree yet (estimate)"
}
sta::worst_slack_cmd max
if { [catch {
  set delayed [clock_arrival u_clock_ctrl/u_bypass3/u_cell/A1 rise v min]
  set undelayed [clock_arrival u_clock_ctrl/u_bypass3/u_cell/A0 rise v min]
  set step [expr { $delayed - $undelayed }]
  if { !$tree } {
    set latencies {}
    foreach group {0 1 2 3} clock_edge {^ ^ v v} edge_time {0.0 0.0 12.5 12.5} {
      set pin u_clock_ctrl/u_root$group/u_cell/A1
      lappend latencies [expr { [clock_arrival $pin rise $clock_edge min] - $edge_time }] \
        [expr { [clock_arrival $pin rise $clock_edge max] - $edge_time }]
    }
    foreach group {0 1 2 3} {early late} $latencies {
      set_clock_latency -source -min $early [get_clocks scan_g$group]
      set_clock_latency -source -max $late [get_clocks scan_g$group]
      puts [format "  scan_g%d latency to the root input: %.3f to %.3f ns" $group $early $late]
    }
  }
} message] } {
  stop $message
}
puts [format "Stagger step D at the port: %.3f ns (earliest falling edge at u_bypass3 A1 less A0)" $step]

# Constrain the window at the port. Both ends refer to the falling edge of
# scan_clk, so that setup pairs the latest change with the next edge of
# every group and hold pairs the earliest with the edges of the same cycle.
set latest [expr { 25.0 - $margin_before_rise }]
set earliest $earliest_change
if { $latest <= $earliest } {
  stop [format "the window is empty: latest change %.3f ns, earliest %.3f ns" $latest $earliest]
}
if { $earliest <= 12.5 + $step } {
  stop [format "the window opens at %.3f ns, before the group 3 edge at the port (%.3f ns)" $earliest [expr { 12.5 + $step }]]
}
set_input_delay -clock scan_clk -clock_fall -max [expr { $latest - 12.5 }] [get_ports scan_enable]
set_input_delay -clock scan_clk -clock_fall -min [expr { $earliest - 12.5 }] [get_ports scan_enable]
puts [format "Window at the port: changes from %.3f ns to %.3f ns after the rising edge of scan_clk (group 3 edge at the port %.3f ns)" \
  $earliest $latest [expr { 12.5 + $step }]]
puts "$corner corner, shift mode constraints with scan_enable and the bypass selects free, $clocking, $extraction"

# Margin of a latch to its closing edge. Timing reports the slack at a
# transparent latch as zero and passes the borrowed time on, so take the
# closing margin from the borrowing figures. A change that arrives before
# the latch opens is judged against the opening edge, which is earlier.
proc closing_slack { pin slack } {
  sta::with_output_to_variable text [list report_checks -from [get_ports scan_enable] -to $pin -path_delay max \
    -format full -digits 4]
  if { ![regexp -line {^\s*-?[0-9.]+\s+slack } $text] } {
    error "no setup report for [get_full_name $pin]"
  }
  if { [string first "time borrowed from endpoint" $text] < 0 } {
    return $slack
  }
  if { ![regexp -line {^\s*max time borrow\s+(-?[0-9.]+)} $text -> most] ||
       ![regexp -line {^\s*actual time borrow\s+(-?[0-9.]+)} $text -> used] } {
    error "no borrowing figures in the report of [get_full_name $pin]"
  }
  return [expr { $slack + $most - $used }]
}

# Time every endpoint that scan_enable reaches
proc endpoint_kind { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set name [$inst getName]
  set terminal [[$iterm getMTerm] getName]
  if { $terminal == "SCE" && [dict exists $::scan_flop_names $name] } {
    return [list flop $name]
  }
  if { $terminal == "D" && [string match u_clock_ctrl/u_select_latch? $name] } {
    return [list latch $name]
  }
  if { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    return [list gate $name]
  }
  return [list other $name]
}

set results [dict create]
foreach check {setup hold} delay {max min} {
  puts "Timing $check from scan_enable"
  flush stdout
  if { [catch {
    set ends [find_timing_paths -from [get_ports scan_enable] -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1]
  } message] } {
    stop $message
  }

  # Copy each end out first, since a report deletes the ends of the search
  set records {}
  foreach end $ends {
    set pin [$end pin]
    set latch [expr { $check == "setup" && [$end is_latch_check] }]
    lappend records [list $pin [expr { [$end slack] * 1e9 }] [get_name [$end target_clk]] $latch \
      [expr { [$end data_arrival_time] * 1e9 }]]
  }

  set kinds [dict create flop 0 latch 0 gate 0 other 0]
  set timed [dict create]
  set worst ""
  set group_worst [dict create]
  set group_count [dict create]
  set group_arrival [dict create]
  foreach record $records {
    lassign $record pin slack group latch arrival
    lassign [endpoint_kind $pin] kind name
    if { $latch && [catch { set slack [closing_slack $pin $slack] } message] } {
      stop $message
    }
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      stop "no $check slack at [get_full_name $pin]"
    }
    dict incr kinds $kind
    dict set timed $name 1
    if { $kind == "latch" } {
      set group [string map {u_select_ ""} [file tail $name]]
    } elseif { $kind != "flop" } {
      set group ${kind}_$group
    }
    dict incr group_count $group
    if { ![dict exists $group_arrival $group] ||
         ($check == "setup" && $arrival > [dict get $group_arrival $group]) ||
         ($check == "hold" && $arrival < [dict get $group_arrival $group]) } {
      dict set group_arrival $group $arrival
    }
    if { ![dict exists $group_worst $group] || $slack < [lindex [dict get $group_worst $group] 0] } {
      dict set group_worst $group [list $slack [get_full_name $pin]]
    }
    if { $worst == "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  set missing [dict keys [dict filter $scan_flop_names script {name value} { expr { ![dict exists $timed $name] } }]]
  dict set results $check [dict create worst $worst count [llength $records] kinds $kinds missing $missing \
    groups $group_worst group_counts $group_count arrivals $group_arrival]
}

# Report the figures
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

report [expr { $gates_free == {} }] gates_in_shift [format "%d open on SCE, %d closed on GATE, %d free of %d" \
  $gates_open $gates_closed [llength $gates_free] [llength $clock_gates]] "none free"
foreach name [lrange $gates_free 0 4] {
  puts "      free: $name"
}

foreach check {setup hold} {
  set result [dict get $results $check]
  set kinds [dict get $result kinds]
  set missing [dict get $result missing]
  puts ""
  puts [format "%s: %d endpoints (%d scan flop enables, %d select latches, %d clock gates, %d others)" $check \
    [dict get $result count] [dict get $kinds flop] [dict get $kinds latch] [dict get $kinds gate] [dict get $kinds other]]
  set flops_timed [expr { [dict size $scan_flop_names] - [llength $missing] }]
  report [expr { $flops_timed == [dict size $scan_flop_names] && [dict get $result count] >= $flops_timed &&
                 [dict get $kinds latch] == 2 }] ${check}_endpoints \
    [format "%d of %d scan flops and %d of 2 select latches timed" $flops_timed [dict size $scan_flop_names] \
      [dict get $kinds latch]] "every scan flop's SCE and both latches"
  foreach name [lrange $missing 0 4] {
    puts "      not timed: $name/SCE"
  }
  set worst [dict get $result worst]
  if { $worst == "" } {
    report 0 ${check}_paths "none from scan_enable" "a timed path to every scan flop"
    continue
  }
  foreach group [lsort [dict keys [dict get $result groups]]] {
    lassign [dict get $result groups $group] slack pin
    set count [dict get $result group_counts $group]
    report [expr { $slack >= 0.0 }] ${check}_$group [format "%.3f ns at %s (%d endpoint%s)" $slack $pin \
      $count [expr { $count == 1 ? "" : "s" }]] "at least 0"
  }
  puts [format "Worst %s slack %.3f ns at %s" $check {*}$worst]
}

# Show when scan_enable reaches each group
puts ""
puts "scan_enable at the enable pins, earliest to latest, in ns after the rising edge of scan_clk:"
set setup_arrivals [dict get $results setup arrivals]
set hold_arrivals [dict get $results hold arrivals]
foreach group [lsort [dict keys $setup_arrivals]] {
  if { [dict exists $hold_arrivals $group] } {
    puts [format "  %-14s %.3f to %.3f" $group [dict get $hold_arrivals $group] [dict get $setup_arrivals $group]]
  }
}
puts ""

# Give the window that the design meets
set setup_worst [lindex [dict get $results setup worst] 0]
set hold_worst [lindex [dict get $results hold worst] 0]
if { $setup_worst != "" && $hold_worst != "" } {
  set first [expr { $earliest - $hold_worst }]
  set last [expr { $latest + $setup_worst }]
  if { $first < $last } {
    set window [format "window met from %.3f to %.3f ns after the rising edge" $first $last]
  } else {
    set window "no window met"
  }
  puts [format "Result %s: D %.3f ns, setup %.3f ns, hold %.3f ns, %d setup and %d hold endpoints, %s" $corner \
    $step $setup_worst $hold_worst [dict get $results setup count] [dict get $results hold count] $window]
}

# Whether a pin belongs to a spare flop, which stays unclocked until a
# metal change uses it
proc spare_flop_pin { pin } {
  return [expr { [string match spare_* [get_name [get_cells -of_objects $pin]]] &&
                 [sta::pin_sim_logic_value [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]] in {0 1} }]
}

# Shift to capture transition
# Groups 1 and 3 launch the last shift on their delayed edges, and every
# group captures on its undelayed edge after a period with scan_clk low.
# Neither sign-off mode times this, because shift cuts the D inputs and
# capture has no delay. Groups 1 and 3 capture here on clocks of their own
# that carry the undelayed source latency.
puts "Timing the shift to capture transition"
flush stdout
set data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] \
  -filter "lib_pin_name == D"]
set enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] \
  -filter "lib_pin_name == GATE"]
if { [llength $data_pins] == 0 } {
  stop "no D pin of a scan flop"
}

# Arrival of a group clock edge at a pin, earliest or latest, in ns from the
# start of the cycle
proc group_arrival { pin group mark bound } {
  set found ""
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator [expr { $mark == "^" ? "rise" : "fall" }] $bound]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ \S+ (\S+) (\S) \(clock prop\)} [$path tag] -> clock edge] &&
         $clock == "scan_g$group" && $edge == $mark } {
      set time [expr { [$path arrival] * 1e9 }]
      if { $found == "" || ($bound == "min" && $time < $found) || ($bound == "max" && $time > $found) } {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

# Measure the undelayed source latency of groups 1 and 3 at their roots
set undelayed_latency [dict create]
if { [catch {
  set_case_analysis 0 [get_pins u_clock_ctrl/u_select_latch1/Q]
  set_case_analysis 0 [get_pins u_clock_ctrl/u_select_latch3/Q]
  sta::worst_slack_cmd max
  foreach group {1 3} {
    set clock [sta::find_clock scan_g$group]
    foreach transition {rise fall} mark {^ v} {
      foreach bound {min max} {
        set time [group_arrival u_clock_ctrl/u_root$group/u_cell/X $group $mark $bound]
        if { $time == "" } {
          error "no $bound arrival of scan_g$group $mark at its root"
        }
        dict set undelayed_latency $group $transition $bound [expr { $time - [$clock time $transition] * 1e9 }]
      }
    }
    puts [format "  scan_g%d undelayed source latency at the root: %.3f to %.3f ns" $group \
      [dict get $undelayed_latency $group rise min] [dict get $undelayed_latency $group rise max]]
  }
} message] } {
  stop $message
}

# Measure the group edges at the scan flops in shift
if { [catch {
  set_case_analysis 1 [get_pins u_clock_ctrl/u_select_latch1/Q]
  set_case_analysis 1 [get_pins u_clock_ctrl/u_select_latch3/Q]
  sta::worst_slack_cmd max
  set clock_pins [lmap pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] \
    -filter "lib_pin_name == CLK"] { if { [spare_flop_pin $pin] } { continue } ; set pin }]
  set edges [dict create]
  foreach pin $clock_pins {
    foreach group {0 1 2 3} {
      set early [group_arrival $pin $group ^ min]
      if { $early == "" } {
        continue
      }
      set late [group_arrival $pin $group ^ max]
      if { ![dict exists $edges $group] } {
        dict set edges $group [list $early $late 0]
      }
      lassign [dict get $edges $group] first last count
      dict set edges $group [list [expr { min($first, $early) }] [expr { max($last, $late) }] [incr count]]
      break
    }
  }
} message] } {
  stop $message
}
puts "Group edges at the scan flops in shift, earliest to latest, in ns after the rising edge of scan_clk:"
set edge_count 0
foreach group {0 1 2 3} {
  if { ![dict exists $edges $group] } {
    stop "no scan flop clocked by scan_g$group"
  }
  lassign [dict get $edges $group] first last count
  incr edge_count $count
  puts [format "  scan_g%d %8.3f to %.3f (%d flops)" $group $first $last $count]
}
if { $edge_count != [llength $clock_pins] } {
  stop "[expr { [llength $clock_pins] - $edge_count }] scan flops have no group clock edge"
}

# Capture clocks of groups 1 and 3. The constraints give every clock the
# same uncertainty, so the new ones take it too.
if { [catch {
  foreach group {1 3} waveform {{0.0 12.5} {12.5 25.0}} {
    set name scan_g${group}_capture
    create_clock -name $name -period 25.0 -waveform $waveform -add [get_pins u_clock_ctrl/u_root$group/u_cell/X]
    foreach transition {rise fall} {
      foreach bound {min max} {
        set_clock_latency -source -$transition -$bound [dict get $undelayed_latency $group $transition $bound] \
          [get_clocks $name]
      }
    }
    set_clock_uncertainty -setup 0.25 [get_clocks $name]
    set_clock_uncertainty -hold 0.05 [get_clocks $name]
  }
  set_propagated_clock [all_clocks]
  set_false_path -from [get_clocks {scan_g1_capture scan_g3_capture}]
  set_false_path -to [get_clocks {scan_g1 scan_g3}]
  unset_path_exceptions -to $data_pins

  # Take the capture edges one period late, since the tester keeps scan_clk
  # low for a whole period after the last shift cycle
  set_multicycle_path -setup 2 -from [get_clocks {scan_g1 scan_g3}] -to $data_pins
  set_multicycle_path -hold 1 -from [get_clocks {scan_g1 scan_g3}] -to $data_pins
} message] } {
  stop $message
}

# Time every path from groups 1 and 3 into a D pin or a clock gate enable.
# Group 1 into groups 2 and 3 is shown but not judged: their capture edge
# follows the undelayed capture edge of group 1, which relaunches the data.
set transition_records {}
foreach launch {1 3} {
  foreach check {setup hold} delay {max min} {
    if { [catch {
      set ends [find_timing_paths -from [get_clocks scan_g$launch] -to [concat $data_pins $enable_pins] \
        -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    } message] } {
      stop $message
    }
    foreach end $ends {
      set clock [get_name [$end target_clk]]
      if { ![regexp {^scan_g([0-3])(_capture)?$} $clock -> capture suffix] ||
           ($capture in {1 3} && $suffix == "") } {
        stop "unexpected capture clock $clock at [get_full_name [$end pin]]"
      }
      lappend transition_records [list $check $launch $capture [expr { [$end slack] * 1e9 }] [$end pin]]
    }
  }
}

# Sum up each pair of groups
puts ""
puts [format "Shift to capture, D %.3f ns: %d paths from groups 1 and 3" $step [llength $transition_records]]
set judged_count 0
set transition_worst [dict create setup "" hold ""]
set transition_failing [dict create setup 0 hold 0]
set transition_ends [dict create setup {} hold {}]
foreach check {setup hold} {
  foreach launch {3 1} {
    foreach capture {0 1 2 3} {
      set slacks {}
      foreach record $transition_records {
        lassign $record record_check record_launch record_capture slack pin
        if { $record_check == $check && $record_launch == $launch && $record_capture == $capture } {
          lappend slacks [list $slack $pin]
        }
      }
      if { $slacks == {} } {
        puts [format "      %s g%d to g%d: no path" $check $launch $capture]
        continue
      }
      set slacks [lsort -real -index 0 $slacks]
      set failing [llength [lsearch -all -regexp $slacks {^-}]]
      lassign [lindex $slacks 0] slack pin
      set text [format "%.3f ns at %s (%d endpoints, %d failing" $slack [get_full_name $pin] [llength $slacks] $failing]
      if { $check == "hold" } {
        append text ")"
      } elseif { ($launch == 3 && $capture in {0 1}) || ($launch == 1 && $capture in {2 3}) } {
        append text ", 37.5 ns less D)"
      } else {
        append text ", 50 ns less D)"
      }
      if { $launch == 1 && $capture in {2 3} } {
        puts [format "INFO  %-18s %s, not judged" ${check}_g${launch}_g${capture} $text]
        continue
      }
      incr judged_count [llength $slacks]
      dict incr transition_failing $check $failing
      dict set transition_ends $check [concat [dict get $transition_ends $check] \
        [lmap item $slacks { list {*}$item $launch }]]
      report [expr { $slack >= 0.0 }] ${check}_g${launch}_g${capture} $text "at least 0"
    }
  }
  set ends [lsort -real -index 0 [dict get $transition_ends $check]]
  dict set transition_worst $check [lindex $ends 0 0]

  # Show the five worst judged paths
  if { $ends != {} } {
    puts "Five worst $check paths of the transition:"
    foreach item [lrange $ends 0 4] {
      lassign $item slack pin launch
      if { [catch {
        sta::with_output_to_variable text [list report_checks -from [get_clocks scan_g$launch] -to $pin \
          -path_delay [expr { $check == "setup" ? "max" : "min" }] -format summary -digits 3]
      } message] } {
        stop $message
      }
      set lines [lsearch -all -inline -regexp [split $text \n] {-?[0-9]+\.[0-9]+\s*(\(VIOLATED\)|\(MET\))?\s*$}]
      if { $lines == {} } {
        stop "no summary line for [get_full_name $pin]"
      }
      puts "  [string trim [lindex $lines end]]"
    }
  }
}
if { $judged_count == 0 } {
  report 0 transition_paths "none from groups 1 and 3 into a D pin" "timed paths"
}

# Give the worst setup path in full
set worst_setup [lindex [lsort -real -index 0 [dict get $transition_ends setup]] 0]
if { $worst_setup != {} } {
  lassign $worst_setup slack pin launch
  puts ""
  puts "Worst setup path of the transition:"
  report_checks -from [get_clocks scan_g$launch] -to $pin -path_delay max -format full_clock_expanded -digits 3
}
set figures {}
foreach check {setup hold} {
  set slack [dict get $transition_worst $check]
  lappend figures [format "%s %s ns with %d failing endpoints" $check \
    [expr { $slack == "" ? "none" : [format %.3f $slack] }] [dict get $transition_failing $check]]
}
puts "Result $corner transition: [join $figures {, }]"

if { $failures } {
  puts "$verdict_name: FAIL"
  exit 1
}
puts "$verdict_name: PASS"
