# Repair after detailed routing

# The round times the routed design on its own extraction, scaled as
# sign-off scales it, repairs design rules, setup and hold with the clock
# nets held, places only the new and resized cells, routes the changed nets
# globally while every other net keeps its global route, and then routes
# the whole design again in detail along those guides.
#
# Extraction runs in a process of its own, on the routed database as the
# route stage wrote it. In the session that routes, extract_parasitics
# rewrites every wire into its own order and drops the patches that
# detailed routing adds for minimum area: on run r15's route, 89,290 patch
# rectangles in the written DEF became 0. That was the cause of the
# minimum area faults of run r16 (its round extracted again after its
# second route, 19,668 faults in sign-off's routing check), and, in the
# round tried on run r15, of the non-orthogonal wires that stopped detailed
# routing (DRT-1010) and of the 458,109 violations that it counted against
# the old wires.
#
# Repair rebuffers along Steiner trees: a database read from a file has no
# global routes, and with global routing parasitics every rebuffering failed
# on run r15 (RSZ-0075). Nets that repair leaves alone keep the extraction.
#
# Three ways of routing after repair were tried on run r17's route. A new
# global route of the whole design and a detailed route of everything
# (run r17's record) met hold but left setup at -0.932 ns, because other
# nets came out longer on their new global routes. Routing only the
# changed nets among the kept wires stood at 485 Metal2 shorts after 14
# passes, and ripping up the nets of those shorts and routing them again
# left 524. The round therefore keeps every unchanged net's guides, which
# global routing leaves alone, and routes all nets again in detail along
# them: on run r17's route that gave the same setup after routing as
# sign-off read (-0.328 ns), hold met, and no routing fault.
#
# The round runs up to ECO_ROUNDS times, each on the extraction of the
# database that the round before wrote, and stops early when setup and hold
# are met at both corners with no antenna net. One round on run r17's route
# left -0.280 ns over 12 endpoints and one antenna net (run r18); a second
# round on that result, run in a stage of its own at four threads, left
# -0.145 ns over 2 endpoints, hold met and no antenna net, on its own
# extraction.

# Extract a database in a process of its own and read the result for both
# corners. Sign-off scales the extracted capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one, through the SPEF's capacitance unit,
# and each corner reads a copy with the same unit.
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
# The tree's pads (flow/cts_repair.tcl) match each clock gate and leaf
# buffer tree to the latest one on placement estimates. The routed trees
# drift from those: on run r21's sign-off extraction one gate copy whose
# tree crosses a memory row reached 3.034 ns with three pads ahead of it,
# eight more trees ended above 2.83 ns, and the memory clock pins started at
# 2.231 ns, so the insertion delay missed 3.0 ns and the skew 0.6 ns. This
# step reads the latest register sink below each register tree on the
# extraction and takes pads out of the trees that end above the bound: the
# skew limit above the earliest memory clock pin, or the insertion limit,
# whichever is lower, less a margin for routing them again. A tree keeps its
# first pad, whose input net is the shared branch wire; the pads after it
# are private nets beside the tree's driver, so only those short nets are
# routed again. Memory trees keep their schedule. Returns the names of the
# nets whose wires were removed.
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
foreach name {ECO_ROUNDS ECO_HOLD_SLACK_MARGIN ECO_CELL_PAD_IN_SITES ECO_ROUTE_LAYERS_TCL ECO_ROUTE_ADJUST_TCL RCX_RULES
    MAX_REPAIR_ANTENNAS_ITER_DRT OPENROAD_EXE NUM_CORES} {
  if { ![env_var_exists_and_non_empty $name] } {
    utl::error FLW 981 "$name is not set. The route stage clears HOLD_SLACK_MARGIN, the placement\
      padding and the routing hooks, so the flow settings pass them under names of their own."
  }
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
  set_placement_padding -global -left $::env(ECO_CELL_PAD_IN_SITES) -right $::env(ECO_CELL_PAD_IN_SITES)
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # How far legalization moved the free cells
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moves {}
  foreach entry $free {
    lassign $entry inst x y
    lassign [$inst getLocation] x1 y1
    lappend moves [list [expr { double(abs($x1 - $x) + abs($y1 - $y)) / $dbu }] [$inst getName] [list $x $y]]
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  set far 0
  foreach move $moves {
    if { [lindex $move 0] > 20.0 } {
      incr far
    }
  }
  if { [llength $moves] } {
    puts [format "ECO legalization: largest move %.1f um (%s), %d of %d free cells moved more than 20 um" \
      {*}[lrange [lindex $moves 0] 0 1] $far [llength $moves]]
    foreach move [lrange $moves 1 4] {
      puts [format "ECO legalization: moved %.1f um (%s)" {*}[lrange $move 0 1]]
    }
  }

  # Say where the far moves started: on a memory or its halo, in a
  # placement blockage, or among standard cells
  set memories {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      set halo [expr { 10 * $dbu }]
      lappend memories [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
        [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
  }
  set causes [dict create memory 0 blockage 0 partial_blockage 0 cells 0]
  foreach move $moves {
    if { [lindex $move 0] <= 20.0 } {
      break
    }
    lassign [lindex $move 2] x y
    set cause cells
    foreach box $memories {
      lassign $box x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set cause memory
        break
      }
    }
    if { $cause == "cells" } {
      foreach box $blockages {
        lassign $box x0 y0 x1 y1 density
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          set cause [expr { $density > 0 ? "partial_blockage" : "blockage" }]
          break
        }
      }
    }
    dict incr causes $cause
  }
  puts "ECO legalization: far moves from a memory or its halo [dict get $causes memory],\
    a full blockage [dict get $causes blockage], a partial blockage [dict get $causes partial_blockage],\
    standard cell rows [dict get $causes cells]"
  return [lmap entry $free { lindex $entry 0 }]
}

# Estimate again the nets of the given cells, except clock nets
# Repair keeps its estimates up to date only while it runs: cells that
# legalization moves afterwards keep the estimates of their places before.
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
  # The timer does not see new estimates until its delays are invalidated
  # (seen on run r19's placed database: a load pin's slew stayed at 0.298 ns
  # after its cell moved 300 um and its net was estimated again, and read
  # 0.663 ns, as a full estimate gives, once the delays were invalidated)
  sta::delays_invalid
  puts "ECO: estimates of $count nets of legalized cells made again"
}

# Repair the nets whose drivers are constant, by name
# repair_design passes over a driver whose output a tie cell holds constant,
# even when its net breaks the slew limit: on run r19 three such nets, 580 um
# long, kept transitions of up to 4.3 ns at sign-off. The nets are found by
# walking forward from the tie cells through every constant output.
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

# The rounds
if { ![string is integer -strict $::env(ECO_ROUNDS)] || $::env(ECO_ROUNDS) < 1 } {
  utl::error FLW 979 "ECO_ROUNDS is $::env(ECO_ROUNDS), not a count of one or more."
}
set eco_input $::env(RESULTS_DIR)/5_2_route.odb
for { set eco_round 1 } { $eco_round <= $::env(ECO_ROUNDS) } { incr eco_round } {
  # Timing before repair, on the routed database that this stage read or
  # that the round before wrote
  puts "ECO round $eco_round: extracting $eco_input"
  # A round leaves nets whose estimates are marked out of date (the
  # antenna diodes, the legalized cells), and repair then refuses to start
  # (EST-0104, in the second round on run r19's route). A placement
  # estimate of every net clears that mark; the extraction read next
  # replaces it on every net, as the report before repair shows (it equals
  # the round before's report after).
  if { $eco_round > 1 } {
    estimate_parasitics -placement
  }
  eco_extract $eco_input
  set_propagated_clock [all_clocks]
  eco_report "round $eco_round before"

  # Balance the clock tree on the first round's extraction, before the
  # repair reads it. The nets that it changed are a few microns long,
  # beside their tree's driver, and are timed without wire until they are
  # routed again (an estimate of them here stopped with a segmentation fault
  # in the estimator's cut resistance, on run r21's route). It runs in the
  # first round only: in the second, after the placement estimate above,
  # the changed nets left the estimator's state inconsistent and repair
  # stopped (EST-0104), seen on a trial on run r21's route, where the first
  # round had taken insertion and skew to 2.786 and 0.571 ns on its own
  # extraction and the second would have taken out one more pad.
  set clock_eco_nets {}
  if { $eco_round == 1 } {
    set clock_eco_nets [eco_clock_balance]
    sta::delays_invalid
    if { [llength $clock_eco_nets] } {
      eco_report "round $eco_round clock balanced"
    }
  }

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

  # Repair design rules, then timing. Margins of 10% on slew and capacitance
  # and 0.1 ns on setup leave room for the new routes. The transition bound of
  # global routing holds here too, since the kit's 2.5 ns lets small cells
  # drive long wires. Repair runs outside incremental global routing: inside
  # it, repair_timing stopped with GRT-0703 (no segment at a pin) on run r15's
  # route, and with GRT-0228 (edge usage 65535) in the round of run r16.
  source $::env(ECO_ROUTE_LAYERS_TCL)
  est::set_parasitics_src placement
  log_cmd repair_design -slew_margin 10 -cap_margin 10 -verbose
  eco_repair_constant_nets
  # Hold from scan_enable is left to scripts/check_scan_enable.tcl, which
  # times the pin's window with the real stagger step at both corners and
  # passed hold on run r17. The flow's constraints give the pin an earliest
  # change 2.0 ns after the falling edge because they bypass the step, and
  # with that, hold repair here put a 1.34 ns delay cell at the pin, in front
  # of every scan flop's SCE, and setup from the pin fell from -0.062 to
  # -0.346 ns (run r17's route).
  set_false_path -hold -from [get_ports scan_enable]
  # The margin covers the difference between the estimates that repair reads
  # on the changed nets and their detailed routes: with 0.15 ns, the sweep
  # paths came out 0.33 to 0.48 ns worse after routing than repair had them.
  log_cmd repair_timing -setup -setup_margin 0.4 -repair_tns 100 -verbose
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
  set free [eco_legalize $block $placed]
  # Legalization can move a cell far from where repair put or found it,
  # which repair did not see. Its nets are estimated again where it stands,
  # and design rules are repaired once more on those estimates, with only
  # the cells that this adds left free in a second legalization.
  eco_estimate_nets $free $clock_nets
  set placed_again [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      dict set placed_again [$inst getName] [[$inst getMaster] getName]
    }
  }
  log_cmd repair_design -slew_margin 10 -cap_margin 10 -verbose
  set free [eco_legalize $block $placed_again]
  eco_estimate_nets $free $clock_nets
  global_connect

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
  foreach name $clock_eco_nets {
    set net [$block findNet $name]
    if { $net != "NULL" && [lsearch -exact $changed_nets $net] < 0 } {
      lappend changed_nets $net
      incr changed
    }
  }
  puts "ECO: $changed nets changed or added (with [llength $clock_eco_nets] of the clock balance), wires of $removed removed"
  if { [llength $touched_clocks] } {
    utl::error FLW 982 "Repair changed [llength $touched_clocks] clock nets, first [lindex $touched_clocks 0]."
  }
  foreach net $marked {
    $net setDoNotTouch 0
  }

  eco_report "round $eco_round repaired"

  # Route the changed nets globally, and keep the global routes of the others
  # The routed database keeps the guides of every net. Global routing skips
  # every net that has wires and leaves its guides as they are (seen on run
  # r17's route), so it routes here only the changed nets, whose wires were
  # removed above. Global routing counts the kept wires as used, so the layer
  # adjustments that stand for detailed routing's losses are left out.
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
  # Detailed routing in a new session cannot move kept wires: with only the
  # changed nets routed among them, it stood at 485 Metal2 shorts after 14
  # passes on run r17's route, mostly where a new or resized cell lay under a
  # kept wire, and ripping up the nets named in the shorts and routing them
  # again left 524. Every signal wire is therefore removed and the whole design
  # routed again in detail, each unchanged net along its own guides, so that
  # its route stays close to the one whose extraction repair read.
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

  # Timing after repair, on an extraction of the routed result made in a
  # process of its own
  set eco_input $::env(RESULTS_DIR)/5_3_eco_round$eco_round.odb
  orfs_write_db $eco_input
  eco_extract $eco_input
  set met [eco_report "round $eco_round after"]
  report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 3 > $::env(REPORTS_DIR)/5_3_eco_setup_round$eco_round.rpt
  report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3 \
    > $::env(REPORTS_DIR)/5_3_eco_hold_round$eco_round.rpt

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
  puts "ECO round $eco_round detailed route: $violations violations"
  set routed [design_is_routed -verbose]
  puts "ECO round $eco_round routed: [expr { $routed ? "yes" : "no" }]"
  # Unrouted nets stop the flow. Routing faults are reported and left to the
  # sign-off run's routing and DRC checks, so that a nearly clean ECO still
  # reaches GDS and sign-off.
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
  if { $met && $antennas == 0 && $violations == 0 } {
    puts "ECO: setup and hold met with no antenna net after round $eco_round, no further round"
    break
  }
}
