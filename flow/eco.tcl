# Repair after detailed routing

# Extract in a separate process. In the routing session extract_parasitics
# rewrites every wire and drops the minimum-area patches of detailed
# routing. Each corner reads a copy with sign-off's capacitance scaling.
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
    read_spef -corner $corner $copy
  }
}

# Print slack and design rule figures in a fixed form
proc eco_report { when } {
  set met 1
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
    if { $worst < 0.0 } {
      set met 0
    }
    set total [::tcl::mathop::+ 0.0 {*}[dict values $failing]]
    puts [format "ECO %s %s %s: worst %.3f ns, tns %.3f ns, endpoints %d" $when $check $scene \
      $worst $total [dict size $failing]]
    flush stdout
  }

  # The fanout count crashes unless a fanout report ran first
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow \
    > $::env(REPORTS_DIR)/5_3_eco_[string map {" " _} $when]_drv.rpt
  puts [format "ECO %s design rules slow: slew %d, capacitance %d, fanout %d" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return $met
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

# Balance the clock tree on the routed extraction
# Take pads out of every register tree whose latest sink ends above the
# lower of the insertion limit and the earliest memory clock pin plus the
# skew limit, less a margin for routing again. Each tree keeps its first pad,
# which sits on the shared branch wire, so only short nets beside the driver
# are routed again. Memory trees keep their schedule.
proc eco_clock_balance { } {
  set block [ord::get_db_block]
  set insertion_limit 3.0
  set skew_limit 0.6
  set margin 0.05
  sta::worst_slack_cmd max

  set arrival_of { pin {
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
      utl::error FLW 973 "Clock balance: no arrival of clk at [get_full_name $pin] at the slow corner."
    }
    return $latest
  } }

  # Each tree driver with its sinks and the chain of pads ahead of it
  set trees {}
  set memory_earliest ""
  foreach cell [concat [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *] [get_cells -quiet clock_leaf*]] {
    set db_inst [sta::sta_to_db_inst $cell]
    set input [$db_inst findITerm [expr { [[$db_inst getMaster] getName] == "sg13g2_slgcp_1" ? "CLK" : "A" }]]
    set output [expr { [[$db_inst getMaster] getName] == "sg13g2_slgcp_1" ? [$db_inst findITerm GCLK] : [$db_inst findITerm X] }]
    set registers {}
    set memories {}
    foreach pin [get_fanout -from [get_pins [get_full_name $cell]/[[$output getMTerm] getName]] -flat -endpoints_only] {
      set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
      if { [string match RM_IHPSG13_* $master] } {
        lappend memories $pin
      } elseif { [string match sg13g2_*df* $master] } {
        lappend registers $pin
      }
    }
    if { [llength $memories] } {
      foreach pin $memories {
        set time [apply $arrival_of $pin]
        if { $memory_earliest == "" || $time < $memory_earliest } {
          set memory_earliest $time
        }
      }
      continue
    }
    if { [llength $registers] == 0 } {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $registers { apply $arrival_of $pin }]]
    # Pads from the driver back towards the branch
    set pads {}
    set load $input
    while { 1 } {
      set net [$load getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver == "" || ![string match *clock_pad* [[$driver getInst] getName]] } {
        break
      }
      lappend pads [$driver getInst]
      set load [[$driver getInst] findITerm A]
    }
    lappend trees [list [get_full_name $cell] $input $latest $pads]
  }
  if { $memory_earliest == "" } {
    utl::error FLW 974 "Clock balance: no memory clock pin found."
  }
  set bound [expr { min($insertion_limit, $memory_earliest + $skew_limit) - $margin }]
  puts [format "ECO clock balance: %d register trees, earliest memory clock pin %.3f ns, bound %.3f ns" \
    [llength $trees] $memory_earliest $bound]

  set changed {}
  set removed 0
  set short 0
  foreach tree [lsort -real -decreasing -index 2 $trees] {
    lassign $tree name input latest pads
    if { $latest <= $bound } {
      continue
    }
    set count [llength $pads]
    if { $count < 2 } {
      puts [format "ECO clock balance: %s ends at %.3f ns with %d pads, none to take out" $name $latest $count]
      incr short
      continue
    }
    # The delay of one pad on this tree, from the extraction
    set first_input [[lindex $pads end] findITerm A]
    set timer_pins {}
    foreach iterm [list $input $first_input] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { [llength $pin] != 1 } {
        utl::error FLW 978 "Clock balance: no timer pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
      }
      lappend timer_pins $pin
    }
    set chain [expr { [apply $arrival_of [lindex $timer_pins 0]] - [apply $arrival_of [lindex $timer_pins 1]] }]
    set step [expr { $chain / $count }]
    set wanted [expr { int(ceil(($latest - $bound) / $step)) }]
    set take [expr { min($wanted, $count - 1) }]
    if { $take < $wanted } {
      incr short
    }
    # Take the pads nearest the driver out, one at a time
    for { set index 0 } { $index < $take } { incr index } {
      set pad [lindex $pads $index]
      set in_net [[$pad findITerm A] getNet]
      set out_net [[$pad findITerm X] getNet]
      foreach net [list $in_net $out_net] {
        $net setDoNotTouch 0
      }
      foreach iterm [$out_net getITerms] {
        if { [$iterm isInputSignal] } {
          set inst [$iterm getInst]
          set kept [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $iterm disconnect
          $iterm connect $in_net
          $inst setDoNotTouch $kept
        }
      }
      $pad setDoNotTouch 0
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $out_net
      set wire [$in_net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      lappend changed [$in_net getName]
      incr removed
    }
    puts [format "ECO clock balance: %s ends at %.3f ns, %d of %d pads out (%.3f ns each), about %.3f ns now" \
      $name $latest $take $count $step [expr { $latest - $take * $step }]]
  }
  puts "ECO clock balance: $removed pads taken out, [llength [lsort -unique $changed]] nets to route again,\
    $short trees left above the bound"
  return [lsort -unique $changed]
}

set block [ord::get_db_block]
foreach name {ECO_ROUNDS ECO_CAP_MARGIN ECO_NEAR_CAP_FRACTION ECO_OPEN_NETS_SCRIPT ECO_HOLD_SLACK_MARGIN ECO_CELL_PAD_IN_SITES ECO_ROUTE_LAYERS_TCL ECO_ROUTE_ADJUST_TCL RCX_RULES
    MAX_REPAIR_ANTENNAS_ITER_DRT OPENROAD_EXE NUM_CORES} {
  if { ![env_var_exists_and_non_empty $name] } {
    utl::error FLW 981 "$name is not set. The route stage clears HOLD_SLACK_MARGIN, the placement\
      padding and the routing hooks, so the flow settings pass them under names of their own."
  }
}

# Fraction of the row area within a distance of a point that cells cover
proc eco_row_fill { block point reach } {
  lassign $point x y
  set x0 [expr { $x - $reach }]
  set y0 [expr { $y - $reach }]
  set x1 [expr { $x + $reach }]
  set y1 [expr { $y + $reach }]
  set covered 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set width [expr { min($x1, [$box xMax]) - max($x0, [$box xMin]) }]
    set height [expr { min($y1, [$box yMax]) - max($y0, [$box yMin]) }]
    if { $width > 0 && $height > 0 } {
      set covered [expr { $covered + double($width) * $height }]
    }
  }
  return [expr { min(100.0, 100.0 * $covered / (4.0 * $reach * $reach)) }]
}

# Place the new and resized cells, with every other cell locked, and
# return the cells that were free
proc eco_legalize { block placed } {
  set locked {}
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] && [dict get $placed $name] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif { [$inst getPlacementStatus] == "PLACED" } {
      lappend free [list $inst {*}[$inst getLocation]]
    }
  }
  puts "ECO: [llength $locked] cells locked, [llength $free] free, the others fixed"
  # Note where cells could not stay: on a memory or its halo, in a
  # placement blockage, or among standard cells
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr { 10 * $dbu }]
  set areas {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend areas [list memory [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
        [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set kind [expr { [$blockage getMaxDensity] > 0 ? "partial_blockage" : "blockage" }]
    lappend areas [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Remove the channel blockages for good. The detailed placer treats their
  # 30% as a full blockage, so a buffer that repair put on a net crossing a
  # memory row went to the channel's end, up to 300 um away (run r22), where
  # it no longer did its repair. Global placement, which they were for, is
  # over, and put back they would make the buffers placed in them illegal.
  set channels 0
  foreach blockage [$block getBlockages] {
    if { [$blockage getMaxDensity] > 0 } {
      odb::dbBlockage_destroy $blockage
      incr channels
    }
  }
  if { $channels } {
    puts "ECO: $channels channel blockages removed"
  }
  set_placement_padding -global -left $::env(ECO_CELL_PAD_IN_SITES) -right $::env(ECO_CELL_PAD_IN_SITES)
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # How far legalization moved the free cells
  set moves {}
  foreach entry $free {
    lassign $entry inst x y
    lassign [$inst getLocation] x1 y1
    lappend moves [list [expr { double(abs($x1 - $x) + abs($y1 - $y)) / $dbu }] [$inst getName] [list $x $y]]
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  set causes [dict create memory 0 blockage 0 partial_blockage 0 cells 0]
  set largest [dict create]
  set far_moves {}
  foreach move $moves {
    lassign $move distance name from
    if { $distance <= 20.0 } {
      break
    }
    lassign $from x y
    set cause cells
    foreach area $areas {
      lassign $area kind x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set cause $kind
        break
      }
    }
    dict incr causes $cause
    if { ![dict exists $largest $cause] } {
      dict set largest $cause $distance
    }
    lappend far_moves [list $distance $name $from $cause]
  }

  if { [llength $moves] } {
    puts [format "ECO legalization: largest move %.1f um (%s), %d of %d free cells moved more than 20 um" \
      {*}[lrange [lindex $moves 0] 0 1] [llength $far_moves] [llength $moves]]
    puts "ECO legalization: far moves from a memory or its halo [dict get $causes memory],\
      a full blockage [dict get $causes blockage], a partial blockage [dict get $causes partial_blockage],\
      standard cell rows [dict get $causes cells]; largest [join [lmap {cause distance} $largest { format "%s %.1f um" $cause $distance }] ", "]"
    foreach move [lrange $far_moves 0 4] {
      lassign $move distance name from cause
      lassign [[$block findInst $name] getLocation] x1 y1
      puts [format "ECO legalization: moved %.1f um (%s) from %.1f %.1f (%s) to %.1f %.1f um, cells fill %.0f%% of the rows within 20 um of its start" \
        $distance $name {*}[lmap value $from { expr { $value / double($dbu) } }] $cause \
        {*}[lmap value [list $x1 $y1] { expr { $value / double($dbu) } }] \
        [eco_row_fill $block $from [expr { 20 * $dbu }]]]
    }
  }
  return [lmap entry $free { lindex $entry 0 }]
}

# Estimate the nets of legalized cells again, except clock nets
# Repair updates estimates only while it runs, so cells that legalization
# moves keep the estimates of their old places.
proc eco_estimate_nets { insts clock_nets } {
  set names {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set names [$net getName] 1
      }
    }
  }
  set count 0
  foreach name [dict keys $names] {
    if { $name in $clock_nets } {
      continue
    }
    est::estimate_parasitic_net [get_nets $name]
    incr count
  }
  # The timer ignores new estimates until its delays are invalidated
  sta::delays_invalid
  puts "ECO: estimates of $count nets of legalized cells made again"
}

# Repair the nets whose drivers are constant
# repair_design skips a driver that a tie cell holds constant, even when its
# net breaks the slew limit, so those nets are found from the tie cells and
# repaired by name.
proc eco_repair_constant_nets { } {
  set ties [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_tie*" *]
  set frontier [get_nets -quiet -of_objects [get_pins -quiet -of_objects $ties -filter "direction == output"]]
  set seen [dict create]
  set constant {}
  while { [llength $frontier] } {
    set next {}
    foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $frontier -filter "direction == input"]] {
      if { [dict exists $seen [get_full_name $cell]] } {
        continue
      }
      dict set seen [get_full_name $cell] 1
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if { [sta::pin_sim_logic_value $pin] in {0 1} } {
          set net [get_nets -quiet -of_objects $pin]
          if { [llength $net] } {
            lappend constant $net
            lappend next $net
          }
        }
      }
    }
    set frontier $next
  }
  set changed 0
  foreach net $constant {
    set pins [llength [get_pins -quiet -of_objects $net]]
    rsz::repair_net_cmd $net 0 10 10
    if { [llength [get_pins -quiet -of_objects $net]] != $pins } {
      incr changed
    }
  }
  puts "ECO: [llength $constant] nets with constant drivers, $changed of them buffered"
}

# Output capacitance limits of the standard cells at the slow corner, from
# their Liberty: the lowest max_capacitance of a cell's pins, or the
# library's default where the cell gives none
proc eco_cap_limits { } {
  set files [lsearch -all -inline $::env(SLOW_LIB_FILES) *sg13g2_stdcell_*]
  if { [llength $files] != 1 } {
    utl::error FLW 969 "Capacitance limits: [llength $files] standard cell Liberty files in SLOW_LIB_FILES, expected 1."
  }
  set stream [open [lindex $files 0]]
  set default ""
  set unit ""
  set cell ""
  set own [dict create]
  set cells {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)} $line -> unit] } {
      continue
    }
    if { [regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> default] } {
      continue
    }
    if { [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell] } {
      lappend cells $cell
      continue
    }
    if { $cell != "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> value] } {
      if { ![dict exists $own $cell] || $value < [dict get $own $cell] } {
        dict set own $cell $value
      }
    }
  }
  close $stream
  if { [string tolower $unit] != "pf" || $default == "" || [llength $cells] < 10 } {
    utl::error FLW 968 "Capacitance limits: unit '$unit', default '$default', [llength $cells] cells read; expected pf, a default and the cells."
  }
  set limits [dict create]
  foreach cell $cells {
    dict set limits $cell [expr { [dict exists $own $cell] ? [dict get $own $cell] : $default }]
  }
  return $limits
}

# Drivers whose extracted load is within a fraction of their limit
# Repair runs on placement estimates, which put long routed nets far below
# their extraction: on run r25's second round the net of a collar register
# (sweep/rec/g_collar[3].collar/dout_b[6]) read 0.104 pF estimated and
# 0.304 pF extracted, so no capacitance margin in repair_design reaches it.
# This list is taken on the round's extraction, before repair. Clock nets
# and macro pins are left out.
proc eco_near_cap_limit { fraction clock_nets when } {
  set limits [eco_cap_limits]
  set floor [expr { $fraction * [tcl::mathfunc::min {*}[dict values $limits]] }]
  set report $::env(REPORTS_DIR)/5_3_eco_[string map {" " _} $when]_near_cap.rpt
  set_max_capacitance $floor [current_design]
  report_check_types -max_capacitance -violators -scenes slow -digits 4 > $report
  set listed [sta::max_capacitance_violation_count]
  # A limit far above every cell's leaves the cells' own limits in force
  set_max_capacitance 1000 [current_design]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set near {}
  set parsed 0
  foreach {line name limit cap slack} [regexp -all -inline -line \
      {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)\s*$} $text] {
    incr parsed
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { ![dict exists $limits $master] } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] != 1 || [[sta::sta_to_db_net $net] getName] in $clock_nets } {
      continue
    }
    if { $cap > $fraction * [dict get $limits $master] } {
      lappend near [list $name $cap [dict get $limits $master] [[sta::sta_to_db_net $net] getName]]
    }
  }
  if { $parsed != $listed } {
    utl::error FLW 967 "Capacitance: $listed pins over [format %.3f $floor] pF counted, $parsed parsed from $report."
  }
  puts [format "ECO %s: %d driver pins over %.0f%% of their capacitance limit on the extraction" \
    $when [llength $near] [expr { 100 * $fraction }]]
  return $near
}

# Put a strong buffer right after each driver of the list whose net is as
# the extraction saw it, so that the long routed net hangs on the buffer's
# limit (1.2 pF for sg13g2_buf_4) and the driver sees a short one. Pass a
# runs before repair, so that repair leaves those nets alone (run r25's
# second round rebuffered fanout40927/X on its estimate and the route came
# out at 0.32 pF again); pass b runs after timing repair, which judges the
# nets on their estimates and may take a buffer out again.
proc eco_buffer_near_limit { near fraction before round pass } {
  set limits [eco_cap_limits]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inserted 0
  set kept 0
  foreach entry $near {
    lassign $entry name cap limit net_then
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      incr kept
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isDoNotTouch] || ![dict exists $before $net_then] } {
      if { $pass == "a" } {
        puts "ECO round $round: $name left to repair: its net is [expr { $net == "NULL" ? "gone" : [$net isDoNotTouch] ? "don't touch" : "not in the record" }]"
      }
      incr kept
      continue
    }
    # The pins must be those of the extraction (under any net name, since
    # taking a buffer out may keep either net), and the limit of the driver
    # as it is now must still be within reach of the extracted load
    set loads_then [lsort [lmap item [dict get $before $net_then] { lrange $item 0 1 }]]
    set loads_now {}
    foreach other [$net getITerms] {
      lappend loads_now [list [[$other getInst] getName] [[$other getMTerm] getName]]
    }
    set master [[$iterm getInst] getMaster]
    if { $loads_then ne [lsort $loads_now] || ![dict exists $limits [$master getName]]
         || $cap <= $fraction * [dict get $limits [$master getName]] } {
      # In the second pass a changed net is the buffer of the first
      if { $pass == "a" } {
        puts "ECO round $round: $name left to repair: [expr { $loads_then ne [lsort $loads_now] ? "its pins changed" : "its driver is now [$master getName]" }]"
      }
      incr kept
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name eco_cap_buf_r$round$pass -net_name eco_cap_net_r$round$pass]
    set db_buffer [sta::sta_to_db_inst $buffer]
    if { [[$iterm getNet] getName] == [$net getName] || [[$db_buffer findITerm X] getNet] != $net } {
      utl::error FLW 966 "Capacitance buffer on [$net getName]: the driver $name does not drive it through the buffer."
    }
    puts [format "ECO round %d: %s drove %.3f pF of %.3f, now through %s (sg13g2_buf_4)" \
      $round $name $cap $limit [$db_buffer getName]]
    incr inserted
  }
  puts "ECO round $round pass $pass: $inserted capacitance buffers inserted, $kept drivers left as they are"
}

# Nets whose extraction leaves a pin apart from the rest
# Run r25's route gave spare_sweep_rec_6_tielo1_net wires that detailed
# routing and the routing check took as connected, while its extraction
# joined only seven of its nine pins, and sign-off's parasitics check failed
# on it. In the next round such a tie net is split (eco_split_open_ties) and
# any other open net is routed again from new guides.
proc eco_open_nets { round } {
  set spef $::env(RESULTS_DIR)/5_3_eco.spef
  set log $::env(REPORTS_DIR)/5_3_eco_open_round$round.txt
  file delete $log
  set status 0
  if { [catch { exec python3 $::env(ECO_OPEN_NETS_SCRIPT) $spef > $log 2>@ stderr } message options] } {
    set code [lindex [dict get $options -errorcode] 0]
    if { $code != "CHILDSTATUS" || [lindex [dict get $options -errorcode] 2] != 1 } {
      utl::error FLW 965 "Open nets: $::env(ECO_OPEN_NETS_SCRIPT) failed on $spef ($message)."
    }
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  if { ![regexp -line {^spef-open: (\d+) nets open of (\d+)$} $text -> count total] } {
    utl::error FLW 964 "Open nets: no summary line in $log."
  }
  set names [lmap {line name} [regexp -all -inline -line {^spef-open: open (\S+) } $text] { set name }]
  if { [llength $names] != $count } {
    utl::error FLW 963 "Open nets: $count counted, [llength $names] listed in $log."
  }
  set open [dict create]
  foreach name $names {
    dict set open $name {}
  }
  foreach {line name inst pin} [regexp -all -inline -line {^spef-open: apart (\S+) (\S+) (\S+)$} $text] {
    if { ![dict exists $open $name] } {
      utl::error FLW 961 "Open nets: pin $inst $pin listed apart on $name, which is not listed open, in $log."
    }
    dict lappend open $name [list $inst $pin]
  }
  puts "ECO round $round extraction: $count of $total nets open[expr { $count ? ": [join [lrange $names 0 9] { }]" : "" }]"
  return $open
}

# Give the pins that the last extraction left apart on a tie net a tie cell
# of their own beside them, since the same guides gave the same open route
# again (spare_sweep_rec_6_tielo1_net in run r25's third round and in the
# first round on its route after). A spare cluster's new tie takes the
# cluster's next free tie name. Other open nets are returned, to be routed
# again from new guides.
proc eco_split_open_ties { block open round } {
  set again {}
  set split 0
  dict for {name apart} $open {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 962 "Open net $name of the extraction is not in the database."
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] || [llength $apart] == 0 } {
      lappend again $name
      continue
    }
    set iterms {}
    foreach pair $apart {
      lassign $pair inst_name pin
      set inst [$block findInst $inst_name]
      if { $inst == "NULL" || [$inst findITerm $pin] == "NULL" || [[$inst findITerm $pin] getNet] != $net } {
        utl::error FLW 960 "Open net $name: no pin $inst_name/$pin on it."
      }
      lappend iterms [$inst findITerm $pin]
    }
    set tie_inst [$driver getInst]
    set tie_name ""
    if { [regexp {^(spare_.+_\d+_tie(lo|hi))\d$} [$tie_inst getName] -> prefix] } {
      for { set digit 0 } { $digit <= 9 } { incr digit } {
        if { [$block findInst $prefix$digit] == "NULL" && [$block findNet $prefix${digit}_net] == "NULL" } {
          set tie_name $prefix$digit
          break
        }
      }
    } else {
      set tie_name eco_tie_r${round}_[expr { $split + 1 }]
    }
    if { $tie_name == "" } {
      utl::error FLW 959 "Open net $name: no free tie name beside [$tie_inst getName]."
    }
    set tie [odb::dbInst_create $block [$tie_inst getMaster] $tie_name]
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${tie_name}_net]
    [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $tie_net
      $inst setDoNotTouch $kept
    }
    $net setDoNotTouch $held
    $tie_net setDoNotTouch $held
    # Marked dont_touch like the cluster's other tie cells once the supply
    # pins are connected, since global_connect skips a dont_touch cell
    lappend ::eco_new_ties [list $tie [$tie_inst isDoNotTouch]]
    puts "ECO round $round: [llength $iterms] pins apart on $name moved to a new tie cell $tie_name"
    incr split
  }
  puts "ECO round $round: $split open tie nets split, [llength $again] open nets to route again"
  return $again
}

# Take out the chains of single-load repeaters on the failing setup paths of
# the extraction: every buffer whose input comes from a buffer, whose output
# drives one pin, and which lies within 30 um of both. Repair on placement
# estimates laid such chains of
# eight to twelve buf_1 or buf_2 within 50 um of each other on the sweep_ctrl
# vec_pair paths, 0.11 to 0.2 ns a stage once routed (run r31, round 2).
proc eco_remove_chains { round } {
  set block [ord::get_db_block]
  set reach [expr { 30 * [$block getDbUnitsPerMicron] }]
  set chain [dict create]
  foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set previous "NULL"
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" } {
        set previous "NULL"
        continue
      }
      set inst [$iterm getInst]
      set net [$iterm getNet]
      set buffer [string match sg13g2_buf_* [[$inst getMaster] getName]]
      if { $buffer && $previous ne "NULL" && ![$inst isDoNotTouch] && $net ne "NULL" && ![$net isDoNotTouch] &&
           [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0 } {
        # A repeater that bridges a distance stays
        set load [lindex [lmap other [$net getITerms] { expr { [$other getInst] eq $inst ? [continue] : [$other getInst] } }] 0]
        lassign [$inst getLocation] x y
        lassign [$previous getLocation] previous_x previous_y
        lassign [$load getLocation] load_x load_y
        if { abs($x - $previous_x) + abs($y - $previous_y) <= $reach && abs($x - $load_x) + abs($y - $load_y) <= $reach } {
          dict set chain [$inst getName] [get_cells -of_objects $pin]
        }
      }
      set previous [expr { $buffer ? $inst : "NULL" }]
    }
  }

  # remove_buffers with no instance takes out every buffer, so the list is
  # made of the path's own objects and the count is checked
  if { [dict size $chain] } {
    set count [llength [$block getInsts]]
    remove_buffers {*}[dict values $chain]
    if { [llength [$block getInsts]] != $count - [dict size $chain] } {
      utl::error FLW 975 "Taking out [dict size $chain] chained repeaters removed [expr { $count - [llength [$block getInsts]] }] cells."
    }
  }
  puts "ECO round $round: [dict size $chain] chained repeaters within 30 um of their neighbours taken out of the failing setup paths"
}

# The rounds
if { ![string is integer -strict $::env(ECO_ROUNDS)] || $::env(ECO_ROUNDS) < 1 } {
  utl::error FLW 979 "ECO_ROUNDS is $::env(ECO_ROUNDS), not a count of one or more."
}
set eco_input $::env(RESULTS_DIR)/5_2_route.odb
set open_nets [dict create]
# A round after the last mends only the nets that the last extraction left
# open, with no repair. In run r31 the third round left a spare tie net open,
# which failed sign-off's parasitics check.
for { set eco_round 1 } { $eco_round <= $::env(ECO_ROUNDS) ||
      ($eco_round == $::env(ECO_ROUNDS) + 1 && [dict size $open_nets] > 0) } { incr eco_round } {
  set mend_only [expr { $eco_round > $::env(ECO_ROUNDS) }]
  if { $mend_only } {
    puts "ECO round $eco_round: [dict size $open_nets] nets open after the last round, mended with no repair"
  }
  # Time the round's input before repair
  puts "ECO round $eco_round: extracting $eco_input"
  # Estimate every net from the second round on, or repair refuses to start
  # on the nets that the round before left marked out of date (EST-0104).
  # The extraction then replaces the estimates.
  if { $eco_round > 1 } {
    estimate_parasitics -placement
  }
  eco_extract $eco_input
  set_propagated_clock [all_clocks]
  eco_report "round $eco_round before"
  # Setup and hold on this extraction, before anything changes
  set setup_before [get_property [lindex [find_timing_paths -scenes slow -path_delay max -group_path_count 1 \
    -sort_by_slack] 0] slack]
  set hold_before [expr { min(
    [get_property [lindex [find_timing_paths -scenes fast -path_delay min -group_path_count 1 -sort_by_slack] 0] slack],
    [get_property [lindex [find_timing_paths -scenes slow -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]) }]

  # Balance the clock tree in the first round only
  # Its changed nets are timed without wire until they are routed again,
  # because an estimate of them crashes the estimator. In a second round they
  # leave the estimator inconsistent and repair stops with EST-0104.
  set clock_eco_nets {}
  if { $eco_round == 1 && !$mend_only } {
    set clock_eco_nets [eco_clock_balance]
    sta::delays_invalid
    if { [llength $clock_eco_nets] } {
      eco_report "round $eco_round clock balanced"
    }
  }

  # Drivers near their capacitance limit on this extraction
  set near {}
  if { !$mend_only } {
    set near [eco_near_cap_limit $::env(ECO_NEAR_CAP_FRACTION) [lmap net [sta::find_all_clk_nets] { $net getName }] "round $eco_round before"]
  }

  # Keep the clock tree
  # Mark the clock nets dont_touch and bar the sequential cells from resizing.
  # Marking the cells dont_touch instead makes repair stop with RSZ-3006
  # where it must buffer an enable or a D pin.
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

  # Repair design rules, then timing
  # Repair runs on placement parasitics outside incremental global routing.
  # A database read from a file has no global routes, so rebuffering fails
  # on global routing parasitics (RSZ-0075), and incremental global routing
  # stopped repair with GRT-0703 and GRT-0228.
  source $::env(ECO_ROUTE_LAYERS_TCL)
  est::set_parasitics_src placement
  if { !$mend_only } {
    # Buffer the drivers near their limit on the extraction first, so that
    # repair works around the buffers, and again after timing repair where
    # it took one out
    eco_buffer_near_limit $near $::env(ECO_NEAR_CAP_FRACTION) $before $eco_round a
    # Design repair sizes its buffers on placement estimates, and each round's
    # own buffers were the ones that came out over their limit or slow once
    # routed (fanout42001, a buf_2 at 0.67 pF of 0.6, and a buf_2 on the
    # clock gating check out_valid at -0.585 ns, in the third round of trial
    # e2 on run r25's route). So design repair runs in the first round, and
    # in a later one only after timing repair, with the two smallest buffers
    # barred; a later round otherwise mends only what its extraction shows.
    # Delay cells are barred from design and setup repair too. In run r30 the
    # design repair of the first two rounds built fanout trees of
    # sg13g2_dlygate4sd3_1 (0.83 ns a stage, four stages on the worst path of
    # round 2), and the first round's setup repair laid chains of up to 12
    # sg13g2_buf_1 rebuffers on the sweep_ctrl paths, so the rounds diverged
    # from -0.807 ns to -1.351 ns. Hold repair keeps the delay cells.
    set small_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
    set setup_barred [get_lib_cells {*/sg13g2_buf_1 */sg13g2_dlygate*}]
    set repair_timing_ran 0
    if { $eco_round == 1 } {
      set_dont_use $small_buffers
      # Leave more capacitance margin than slew margin. With 10%, the second
      # round aimed fanout40927/X at 270 fF and its route came out at 317 fF,
      # one of two drivers over the limit in run r24.
      log_cmd repair_design -slew_margin 10 -cap_margin $::env(ECO_CAP_MARGIN) -verbose
      unset_dont_use $small_buffers
    } else {
      puts "ECO round $eco_round: no design repair before timing repair, the extraction's drivers near their limit are buffered"
    }
    eco_repair_constant_nets
    # Leave hold from scan_enable to scripts/check_scan_enable.tcl, which times
    # the pin with the real stagger step. With the flow's early bound on the
    # pin, hold repair put a 1.34 ns delay cell in front of every SCE (run r17).
    set_false_path -hold -from [get_ports scan_enable]
    # The setup margin covers the gap between the estimates of the changed nets
    # and their detailed routes. At 0.15 ns the sweep paths still came out 0.33
    # to 0.48 ns worse after routing.
    # After the first round, repair setup only where the extraction misses it.
    # A second round that met setup on its extraction still repaired 1,704
    # endpoints within the margin, legalization put one of its rebuffers far
    # from its net (0.418 ns on scan_enable), and setup read -0.133 ns once
    # routed (a trial on run r25's route); run r25's third round went the
    # same way to -0.152 ns.
    # From the second round on, setup repair sizes, swaps and removes but adds
    # no buffer, since its buffers came out slower once routed (run r31: round
    # 2 took the worst path from -0.462 ns to -0.774 ns through a new chain).
    if { $eco_round == 1 || $setup_before < 0.0 } {
      set_dont_use $setup_barred
      if { $setup_before < 0.0 } {
        eco_remove_chains $eco_round
      }
      if { $eco_round == 1 } {
        log_cmd repair_timing -setup -setup_margin 0.4 -repair_tns 100 -verbose
      } else {
        log_cmd repair_timing -setup -setup_margin 0.4 -repair_tns 100 -skip_buffering -verbose
      }
      unset_dont_use $setup_barred
      set repair_timing_ran 1
    } else {
      puts [format "ECO round %d: setup met on the extraction (%.3f ns), no setup repair" $eco_round $setup_before]
    }
    # Hold the same way: trial e3's second round met hold on its extraction
    # (+0.020 ns) and its hold repair still put 35 buffers on estimates
    if { $eco_round == 1 || $hold_before < 0.0 } {
      log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
      set repair_timing_ran 1
    } else {
      puts [format "ECO round %d: hold met on the extraction (%.3f ns), no hold repair" $eco_round $hold_before]
    }
    eco_buffer_near_limit $near $::env(ECO_NEAR_CAP_FRACTION) $before $eco_round b
    set free [eco_legalize $block $placed]
    # Estimate and repair again where legalization moved cells far from where
    # repair saw them, and legalize only the cells that this adds
    eco_estimate_nets $free $clock_nets
    if { $eco_round == 1 || $repair_timing_ran } {
      set placed_again [dict create]
      foreach inst [$block getInsts] {
        if { [$inst getPlacementStatus] == "PLACED" } {
          dict set placed_again [$inst getName] [[$inst getMaster] getName]
        }
      }
      set_dont_use $small_buffers
      log_cmd repair_design -slew_margin 10 -cap_margin $::env(ECO_CAP_MARGIN) -verbose
      unset_dont_use $small_buffers
      set free [eco_legalize $block $placed_again]
      eco_estimate_nets $free $clock_nets
    }
  }

  # Mend the nets that the last round's extraction left open, after every
  # repair: with a tie cell made before them, buffer insertion and repair
  # stopped with EST-0104 (inconsistent parasitics state) in a trial on run
  # r25's route, even with both tie nets estimated again. The new tie cells
  # are then legalized alone.
  set placed_ties [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      dict set placed_ties [$inst getName] [[$inst getMaster] getName]
    }
  }
  set ::eco_new_ties {}
  set open_again [eco_split_open_ties $block $open_nets $eco_round]
  if { [llength $open_again] < [dict size $open_nets] } {
    eco_legalize $block $placed_ties
  }
  global_connect
  foreach entry $::eco_new_ties {
    lassign $entry tie held
    foreach supply {VDD VSS} {
      if { [$tie findITerm $supply] == "NULL" || [[$tie findITerm $supply] getNet] == "NULL" } {
        utl::error FLW 958 "New tie cell [$tie getName] has no $supply connection."
      }
    }
    $tie setDoNotTouch $held
  }

  # Remove the wires of every net whose pins changed or moved
  set after [eco_net_pins]
  set changed 0
  set changed_nets {}
  set removed 0
  set touched_clocks {}
  dict for {name pins} $after {
    if { [dict exists $before $name] && [dict get $before $name] eq $pins } {
      continue
    }
    incr changed
    lappend changed_nets [$block findNet $name]
    if { $name in $clock_nets } {
      lappend touched_clocks $name
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  foreach name [concat $clock_eco_nets $open_again] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      if { $name in $open_again } {
        utl::error FLW 962 "Open net $name of the extraction is not in the database."
      }
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
    if { [lsearch -exact $changed_nets $net] < 0 } {
      lappend changed_nets $net
      incr changed
    }
  }
  puts "ECO: $changed nets changed or added (with [llength $clock_eco_nets] of the clock balance and [llength $open_again] open in the extraction routed again), wires of $removed removed"
  if { [llength $touched_clocks] } {
    utl::error FLW 982 "Repair changed [llength $touched_clocks] clock nets, first [lindex $touched_clocks 0]."
  }
  foreach net $marked {
    $net setDoNotTouch 0
  }

  eco_report "round $eco_round repaired"

  # Route the changed nets globally
  # Global routing skips every net that has wires and keeps its guides. The
  # layer adjustments are cleared, since the kept wires already count as used.
  foreach net $changed_nets {
    $net clearGuides
  }
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.0
  }
  if { [catch { log_cmd global_route -congestion_iterations 50 \
      -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion_round$eco_round.rpt } message] } {
    utl::warn FLW 992 "Global routing of the changed nets overflowed ($message); routed again with congestion allowed."
    log_cmd global_route -congestion_iterations 50 -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion_round$eco_round.rpt
  }
  set unguided 0
  foreach net $changed_nets {
    if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr unguided
    }
  }
  if { $unguided > 0 } {
    utl::error FLW 989 "$unguided of the $changed changed nets have no guides."
  }

  # Route every net again in detail, along its guides
  # A new session cannot move kept wires, so routing only the changed nets
  # among them leaves shorts on Metal2 (run r17). Every signal wire is
  # removed, and each unchanged net is routed along its own guides.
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
  puts "ECO: wires of $destroyed more nets removed"

  # Route with the stage's own arguments
  set drc_report $::env(REPORTS_DIR)/5_3_eco_drc_round$eco_round.rpt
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
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas_round$eco_round.log]
  puts "ECO round $eco_round antennas: $antennas nets after $rounds rounds"

  # Time the result on its own extraction
  set eco_input $::env(RESULTS_DIR)/5_3_eco_round$eco_round.odb
  orfs_write_db $eco_input
  eco_extract $eco_input
  set open_nets [eco_open_nets $eco_round]
  set met [eco_report "round $eco_round after"]
  report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 3 > $::env(REPORTS_DIR)/5_3_eco_setup_round$eco_round.rpt
  report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3 \
    > $::env(REPORTS_DIR)/5_3_eco_hold_round$eco_round.rpt

  # Judge the routing from the report, since a stale or missing report must
  # not pass
  if { ![file exists $drc_report] } {
    puts "eco: FAIL"
    utl::error FLW 983 "Detailed routing wrote no report at $drc_report."
  }
  set stream [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  puts "ECO round $eco_round detailed route: $violations violations"
  set routed [design_is_routed -verbose]
  puts "ECO round $eco_round routed: [expr { $routed ? "yes" : "no" }]"
  # Stop on unrouted nets only. Routing faults are left to sign-off's routing
  # and DRC checks, so a nearly clean result still reaches GDS.
  if { !$routed } {
    puts "eco: FAIL"
    utl::error FLW 984 "Detailed routing after repair left unrouted nets and $violations violations."
  }
  if { $violations > 0 } {
    utl::warn FLW 985 "Detailed routing after repair left $violations violations, see $drc_report."
    puts "eco: FAIL, $violations routing violations in round $eco_round"
  } else {
    puts "eco: PASS, round $eco_round routed with no violation"
  }
  # Go on while a capacitance limit is broken too. Run r23 stopped after a
  # first round that met timing with three drivers over their limit, which
  # sign-off's electrical check then failed.
  set capacitance [sta::max_capacitance_violation_count]
  if { $met && $capacitance == 0 && $antennas == 0 && $violations == 0 && [dict size $open_nets] == 0 } {
    puts "ECO: setup and hold met with no capacitance miss, no antenna net and no open extraction after round $eco_round, no further round"
    break
  }
  if { $mend_only && [dict size $open_nets] > 0 } {
    puts "ECO: [dict size $open_nets] nets open in the extraction after the last round"
  }
  if { $eco_round >= $::env(ECO_ROUNDS) && $capacitance > 0 } {
    puts "ECO: $capacitance pins over their capacitance limit after the last round"
  }
}
