# Scan chain check

set failures 0
set passes 0

proc report { verdict name value {target ""} } {
  global failures passes
  if { $verdict } {
    incr passes
    puts [format "PASS  %-24s %s" $name $value]
  } else {
    incr failures
    puts [format "FAIL  %-24s %s   (target: %s)" $name $value $target]
  }
}

# Run one check, counting an error inside it as a failure
proc check { name body } {
  if { [catch { uplevel 1 $body } message] } {
    report 0 $name "could not be evaluated: $message" "a value"
  }
}

# Spread of a list of counts against their mean, in percent
proc spread { counts } {
  set mean [expr { double([::tcl::mathop::+ {*}$counts]) / [llength $counts] }]
  return [expr { 100.0 * ([tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]) / $mean }]
}

foreach variable {CHECK_ODB CHECK_CHAINS SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    puts "FAIL  setup: $variable is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_CHAINS) $::env(PLATFORM_DIR)/setRC.tcl {*}$::env(SLOW_LIB_FILES) {*}$::env(FAST_LIB_FILES)] {
  if { ![file readable $file] } {
    puts "FAIL  setup: cannot read $file"
    exit 1
  }
}

# Load the database at both corners
puts "Reading $::env(CHECK_ODB)"
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Sort the cells: registers, spare flops, latches and what passes a signal
# unchanged. A spare flop is one named spare_* with every input tied low and
# no net on its output. Once a change uses it, it counts as a register.
proc is_spare_flop { inst } {
  if { ![string match spare_* [$inst getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
    if { [$iterm isInputSignal] && [tie_master $iterm] != "sg13g2_tielo" } {
      return 0
    }
  }
  return 1
}
proc tie_master { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
    return ""
  }
  return [[[[$net getFirstOutput] getInst] getMaster] getName]
}
set registers [dict create]
set spare_flops [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [is_spare_flop $inst] } {
    dict set spare_flops [$inst getName] $inst
  } else {
    dict set registers [$inst getName] $inst
  }
}
set latches [dict create]
foreach cell [all_registers -cells -level_sensitive] {
  set inst [sta::sta_to_db_inst $cell]
  dict set latches [$inst getName] $inst
}
set buffer_masters [dict create]
foreach lib_cell [get_lib_cells */*] {
  if { [$lib_cell is_buffer] } {
    dict set buffer_masters [get_name $lib_cell] 1
  }
}
proc is_buffer { inst } {
  global buffer_masters
  return [dict exists $buffer_masters [[$inst getMaster] getName]]
}
puts "[dict size $registers] registers, [dict size $latches] latches, [dict size $spare_flops] spare flops"

# Find the group roots
set roots [dict create]
foreach group {0 1 2 3} {
  set root [$block findInst u_clock_ctrl/u_root$group/u_cell]
  if { $root == "NULL" || [[$root findITerm X] getNet] == "NULL" } {
    puts "FAIL  setup: no group root u_clock_ctrl/u_root$group/u_cell"
    exit 1
  }
  dict set roots [[$root findITerm X] getNet] $group
}

# Trace a clock net back through buffers and clock gates to a group root
set traced_clocks [dict create]
proc clock_group { net } {
  global roots traced_clocks
  set path {}
  set group ""
  while { $group == "" } {
    if { $net == "NULL" } {
      error "an unconnected clock pin"
    }
    if { [dict exists $traced_clocks $net] } {
      set group [dict get $traced_clocks $net]
      break
    }
    if { [dict exists $roots $net] } {
      set group [dict get $roots $net]
      break
    }
    lappend path $net
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [llength $path] > 64 } {
      error "[$net getName] reaches no group root"
    }
    set source [$driver getInst]
    if { [[$source getMaster] getName] == "sg13g2_slgcp_1" } {
      set net [[$source findITerm CLK] getNet]
    } elseif { [is_buffer $source] } {
      set net [[$source getFirstInput] getNet]
    } else {
      error "[$net getName] is driven by [$source getName] ([[$source getMaster] getName])"
    }
  }
  foreach visited $path {
    dict set traced_clocks $visited $group
  }
  return $group
}

# Trace a net forward through buffers to the scan stages that it feeds: a
# scan flop's SCD, a latch's D or a scan_out port
proc scan_loads { net } {
  global registers latches
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if { [string match {scan_out\[*\]} [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [dict exists $registers [$inst getName]] && $pin == "SCD" } {
        lappend found [list register [$inst getName]]
      } elseif { [dict exists $latches [$inst getName]] && $pin == "D" } {
        lappend found [list lockup [$inst getName]]
      } elseif { [is_buffer $inst] } {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# Scan flops and scan enable
puts "\nScan flops"
set scan_enable [[$block findBTerm scan_enable] getNet]
check scan_flops {
  set plain {}
  foreach {name inst} $registers {
    if { [$inst findITerm SCD] == "NULL" || [$inst findITerm SCE] == "NULL" } {
      lappend plain "$name ([[$inst getMaster] getName])"
    }
  }
  report [expr { [dict size $registers] > 0 && [llength $plain] == 0 }] scan_flops \
    "[dict size $registers] registers, [llength $plain] not scan flops [lrange $plain 0 3]" "every register a scan flop"
}
check scan_enable {
  set enable_nets [dict create $scan_enable 1]
  set open {}
  foreach {name inst} $registers {
    set net [[$inst findITerm SCE] getNet]
    set path {}
    while { $net != "NULL" && ![dict exists $enable_nets $net] && [llength $path] < 64 } {
      lappend path $net
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
        set net "NULL"
        break
      }
      set net [[[$driver getInst] getFirstInput] getNet]
    }
    if { $net == "NULL" || ![dict exists $enable_nets $net] } {
      lappend open $name
      continue
    }
    foreach visited $path {
      dict set enable_nets $visited 1
    }
  }
  report [expr { [llength $open] == 0 }] scan_enable "[llength $open] SCE pins not fed from scan_enable [lrange $open 0 3]" 0
}

# Groups of the registers, from their clocks
puts "\nGroups"
set group [dict create]
check register_groups {
  set untraced {}
  foreach {name inst} $registers {
    if { [catch { dict set group $name [clock_group [[$inst findITerm CLK] getNet]] } message] } {
      lappend untraced "$name: $message"
    }
  }
  report [expr { [llength $untraced] == 0 }] register_groups "[llength $untraced] registers on no group root [lrange $untraced 0 2]" 0
}
set group_sizes [lmap g {0 1 2 3} { dict size [dict filter $group value $g] }]
check group_balance {
  set quarter [expr { [dict size $registers] / 4.0 }]
  set largest [expr { 100.0 * [tcl::mathfunc::max {*}$group_sizes] / $quarter - 100.0 }]
  report [expr { [spread $group_sizes] <= 2.0 && $largest <= 2.0 }] group_balance \
    [format "registers %s, spread %.2f%%, largest %.2f%% over a quarter" $group_sizes [spread $group_sizes] $largest] \
    "within 2%"
}

# Trace the chains
puts "\nChains"
set chains [dict create]
set on_chain [dict create]
for { set chain 0 } { $chain < 16 } { incr chain } {
  check chain_$chain {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if { $input == "NULL" } {
      error "no port scan_in\[$chain\]"
    }
    set cells {}
    set net [$input getNet]
    set limit [expr { [dict size $registers] + [dict size $latches] + 1 }]
    while { 1 } {
      set loads [scan_loads $net]
      if { [llength $loads] != 1 } {
        error "[$net getName] feeds [llength $loads] scan stages after [llength $cells] cells: [lrange $loads 0 3]"
      }
      lassign [lindex $loads 0] kind name
      if { $kind == "port" } {
        if { $name != "scan_out\[$chain\]" } {
          error "ends on port $name"
        }
        break
      }
      if { [dict exists $on_chain $name] } {
        error "$name is met twice"
      }
      dict set on_chain $name $chain
      lappend cells [list $kind $name]
      if { [llength $cells] > $limit } {
        error "does not end"
      }
      set inst [expr { $kind == "register" ? [dict get $registers $name] : [dict get $latches $name] }]
      set net [[$inst findITerm Q] getNet]
      if { $net == "NULL" } {
        error "$name has no output net"
      }
    }
    dict set chains $chain $cells
  }
}
check chain_count {
  report [expr { [dict size $chains] == 16 }] chain_count "[dict size $chains] chains traced from scan_in to scan_out" 16
}
check registers_on_chains {
  set missing {}
  foreach name [dict keys $registers] {
    if { ![dict exists $on_chain $name] } {
      lappend missing $name
    }
  }
  report [expr { [llength $missing] == 0 }] registers_on_chains \
    "[expr { [dict size $registers] - [llength $missing] }] of [dict size $registers] on a chain, missing [lrange $missing 0 3]" \
    "every register on exactly one chain"
}
check spare_flops {
  set chained [lmap name [dict keys $spare_flops] { expr { [dict exists $on_chain $name] ? $name : [continue] } }]
  report [expr { [llength $chained] == 0 }] spare_flops \
    "[dict size $spare_flops] spare flops out of the chains on purpose (inputs tied low, Q open), [llength $chained] on a chain" \
    "no spare flop on a chain"
}

# Group, length and ends of each chain. The constraints time the ports of
# chains 0 to 7 on the rising edge of scan_clk and those of chains 8 to 15
# on the falling edge, so their ends must lie in group 0 and group 2.
set chain_group [dict create]
set chain_length [dict create]
set first_stage u_clock_ctrl/u_reset_sync/u_stage1
if { ![dict exists $registers $first_stage] } {
  report 0 first_stage "no register $first_stage" "the reset synchronizer's first stage"
}
dict for {chain cells} $chains {
  check chain_$chain {
    set members {}
    set counts {0 0 0 0}
    foreach cell $cells {
      lassign $cell kind name
      if { $kind == "register" } {
        lappend members $name
        lset counts [dict get $group $name] [expr { [lindex $counts [dict get $group $name]] + 1 }]
      }
    }
    dict set chain_length $chain [llength $members]
    set major [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]
    dict set chain_group $chain $major
    set head [lindex $members 0]
    set tail [lindex $members end]
    set ends [list [dict get $group $head] [dict get $group $tail]]
    set end_group [expr { $chain < 8 ? 0 : 2 }]
    set verdict [expr { $ends == [list $end_group $end_group] && $head != $first_stage && $tail != $first_stage }]
    report $verdict chain_$chain [format "group %d, %d registers, %d lockups, ends in groups %s" $major \
      [llength $members] [expr { [llength $cells] - [llength $members] }] $ends] \
      "both ends in group $end_group, not on $first_stage"
  }
}
check chains_per_group {
  set per_group [lmap g {0 1 2 3} { dict size [dict filter $chain_group value $g] }]
  report [expr { $per_group == {4 4 4 4} }] chains_per_group "chains per group $per_group" "4 4 4 4"
}
check chain_balance {
  set lengths [dict values $chain_length]
  report [expr { [spread $lengths] <= 2.0 }] chain_balance \
    [format "lengths %d to %d, spread %.2f%%" [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [spread $lengths]] \
    "within 2%"
}

# Crossings and lockups. A crossing is allowed between groups 0 and 1, 2
# and 3, or 1 and 2, through exactly one latch that is open while the
# launching group's clock is low and whose reset is tied high.
puts "\nCrossings"
set crossing_types [dict create]
set lockup_crossings {}
check crossings {
  set bad {}
  set count 0
  dict for {chain cells} $chains {
    set launch ""
    set between {}
    foreach cell $cells {
      lassign $cell kind name
      if { $kind == "lockup" } {
        lappend between $name
        continue
      }
      set capture [dict get $group $name]
      if { $launch != "" } {
        set from [dict get $group $launch]
        if { $from != $capture } {
          incr count
          dict incr crossing_types "$from $capture"
          set pair [lsort -integer [list $from $capture]]
          if { $pair ni {{0 1} {2 3} {1 2}} } {
            lappend bad "chain $chain $launch -> $name: groups $from to $capture are not allowed"
          }
          if { [llength $between] != 1 } {
            lappend bad "chain $chain $launch -> $name: groups $from to $capture with [llength $between] lockups"
          } else {
            set latch [dict get $latches [lindex $between 0]]
            set enable [$latch findITerm GATE_N]
            set reset [$latch findITerm RESET_B]
            if { $enable == "NULL" || $reset == "NULL" } {
              lappend bad "chain $chain [lindex $between 0]: [[$latch getMaster] getName] is no low-transparent latch with a reset"
            } elseif { [catch { clock_group [$enable getNet] } latch_group] || $latch_group != $from } {
              lappend bad "chain $chain [lindex $between 0]: clocked by $latch_group, not by launching group $from"
            } elseif { [tie_master $reset] != "sg13g2_tiehi" } {
              lappend bad "chain $chain [lindex $between 0]: reset not tied high"
            } else {
              lappend lockup_crossings [list $launch [lindex $between 0] $name $from $capture]
            }
          }
        } elseif { [llength $between] > 0 } {
          lappend bad "chain $chain $launch -> $name: [llength $between] lockups inside group $from"
        }
      }
      set launch $name
      set between {}
    }
  }
  foreach item $bad {
    puts "      $item"
  }
  report [expr { [llength $bad] == 0 }] crossings "$count crossings ([dict keys $crossing_types]), [llength $bad] faults" \
    "allowed groups, one lockup on the launching clock"
}

# Memories and the registers of their own unit that drive their pins
puts "\nMemories"
check memory_groups {
  set bad {}
  set memories 0
  set shared [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    incr memories
    set clock_groups {}
    set pending {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      if { [string match *CLK [[$iterm getMTerm] getName]] } {
        lappend clock_groups [clock_group [$iterm getNet]]
      } else {
        lappend pending [$iterm getNet]
      }
    }
    set clock_groups [lsort -unique $clock_groups]
    if { [llength $clock_groups] != 1 } {
      lappend bad "[$inst getName] clocked from groups $clock_groups"
      continue
    }
    set unit [join [lrange [split [$inst getName] /] 0 end-2] /]
    set seen [dict create]
    set drivers 0
    while { [llength $pending] > 0 } {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if { [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set source [$driver getInst]
      set name [$source getName]
      if { [dict exists $registers $name] } {
        if { [string match $unit/* $name] } {
          incr drivers
          if { [dict get $group $name] != $clock_groups } {
            lappend bad "[$inst getName] (group $clock_groups) driven by $name (group [dict get $group $name])"
          }
        } else {
          dict set shared $name 1
        }
        continue
      }
      if { [[$source getMaster] isBlock] || [dict exists $latches $name] } {
        continue
      }
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK" && [$iterm getNet] != "NULL" } {
          lappend pending [$iterm getNet]
        }
      }
    }
    puts [format "      %-26s group %s, %d driving registers of %s" [$inst getName] $clock_groups $drivers $unit]
  }
  foreach item [lrange $bad 0 9] {
    puts "      $item"
  }
  report [expr { $memories == 14 && [llength $bad] == 0 }] memory_groups \
    "$memories memories, [llength $bad] in another group than their clock or their unit's driving registers" \
    "each memory and its driving registers in one group"
  puts "NOTE  [dict size $shared] registers outside a memory's unit drive memory pins (dispatch and sweep\
    control serve several groups) and are not held to one group"
}

# Set up the shift mode at both corners
puts "\nShift timing"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
create_clock -name scan_clk -period 25.0 -waveform {0.0 12.5} [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_pins u_clock_ctrl/u_select_latch1/Q]
set_case_analysis 1 [get_pins u_clock_ctrl/u_select_latch3/Q]
set_propagated_clock [get_clocks scan_clk]
sta::worst_slack_cmd max

# Arrival of scan_clk's edge at a pin at each corner, in ns from the rising
# edge at the port
proc arrival { pin edge } {
  set found [dict create]
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) } [$path tag] -> corner] } {
      dict set found $corner [expr { [$path arrival] * 1e9 }]
    }
  }
  $paths finish
  foreach corner {slow fast} {
    if { ![dict exists $found $corner] } {
      error "no arrival of scan_clk at $pin at the $corner corner"
    }
  }
  return $found
}

# Before the tree is built, a root net drives its whole group unbuffered and
# the register pins have no meaningful latency. The edges are then taken at
# the root mux inputs, and the windows with ideal clocks.
set tree 0
foreach net [dict keys $roots] {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
      set tree 1
    }
  }
}
puts "Edges [expr { $tree ? "at the register pins, through the tree" : "at the group roots, no tree yet" }]"

# Measure each group's edge: its mean at the registers, or at the root
set group_edge [dict create]
check group_offsets {
  foreach g {0 1 2 3} {
    if { $tree } {
      set sums {slow 0.0 fast 0.0}
      set members [dict keys [dict filter $group value $g]]
      foreach name $members {
        dict for {corner time} [arrival $name/CLK rise] {
          dict set sums $corner [expr { [dict get $sums $corner] + $time }]
        }
      }
      dict for {corner sum} $sums {
        dict set group_edge $corner $g [expr { $sum / [llength $members] }]
      }
    } else {
      dict for {corner time} [arrival u_clock_ctrl/u_root$g/u_cell/A1 rise] {
        dict set group_edge $corner $g $time
      }
    }
  }
  foreach corner {slow fast} {
    set times [lmap g {0 1 2 3} { dict get $group_edge $corner $g }]
    set offsets [lmap time $times { expr { $time - [lindex $times 0] } }]
    set sorted [lsort -real $offsets]
    set gaps [lmap earlier $sorted later [concat [lrange $sorted 1 end] [expr { [lindex $sorted 0] + 25.0 }]] {
      expr { $later - $earlier }
    }]
    set gap [tcl::mathfunc::min {*}$gaps]
    report [expr { $gap >= 2.0 }] group_edges_$corner \
      [format "groups 0 to 3 at %.2f %.2f %.2f %.2f ns after group 0, D = %.2f ns, closest edges %.2f ns apart" \
      {*}$offsets [lindex $offsets 1] $gap] "at least 2.0 ns apart"
  }
}

# Hold each crossing's capturing edge clear of the latch's opening, half a
# period after the launching edge. On one side the capture takes the bit
# that the latch holds, on the other the bit that it passes, so a crossing
# whose edges move across it between corners changes the chain's length.
check crossing_edges {
  set worst ""
  set closest [dict create]
  foreach crossing $lockup_crossings {
    lassign $crossing launch latch capture from to
    if { $tree } {
      set opens [arrival $latch/GATE_N fall]
      set captures [arrival $capture/CLK rise]
    } else {
      set opens [dict create]
      set captures [dict create]
      foreach corner {slow fast} {
        dict set opens $corner [expr { [dict get $group_edge $corner $from] + 12.5 }]
        dict set captures $corner [dict get $group_edge $corner $to]
      }
    }
    foreach corner {slow fast} {
      set after [expr { fmod([dict get $captures $corner] - [dict get $opens $corner] + 50.0, 25.0) }]
      set margin [expr { min($after, 25.0 - $after) }]
      set key "$from $to $corner"
      if { ![dict exists $closest $key] || $margin < [lindex [dict get $closest $key] 0] } {
        dict set closest $key [list $margin $latch]
      }
      if { $worst == "" || $margin < $worst } {
        set worst $margin
      }
    }
  }
  if { $worst == "" } {
    error "no crossings with a lockup"
  }
  dict for {key value} $closest {
    lassign $key from to corner
    puts [format "      groups %d to %d, %s: capture %.2f ns from the latch opening (%s)" $from $to $corner {*}$value]
  }
  report [expr { $worst >= 2.0 }] crossing_edges [format "closest %.2f ns" $worst] "at least 2.0 ns"
}

# Give each scan port a zero delay against the edge of its chain's ends
if { !$tree } {
  unset_propagated_clock [get_clocks scan_clk]
}
set edges [dict create]
dict for {chain cells} $chains {
  set head [lindex $cells 0 1]
  set edge [expr { [dict get $group $head] == 0 ? "rise" : "fall" }]
  dict set edges $chain $edge
  set fall [expr { $edge == "fall" ? "-clock_fall" : "" }]
  set_input_delay 0.0 -clock scan_clk {*}$fall [get_ports "scan_in\[$chain\]"]
  set_output_delay 0.0 -clock scan_clk {*}$fall [get_ports "scan_out\[$chain\]"]
}

# Window of each chain common to both corners, from the mean clock arrival
# at the registers of its ends' group (the edge itself before the tree).
# scan_in may change from the hold slack before that edge to the setup
# slack after it, and scan_out holds from the period less the setup slack
# to the period plus the hold slack. The scan ports' budget of 12 ns asks
# that scan_in may change from 0 to 12 ns and scan_out be steady from 13 to
# 25 ns after the edge.
proc slack { corner delay from to } {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner]
  if { [llength $ends] == 0 } {
    error "no $delay path from [get_full_name $from] at $corner"
  }
  return [expr { [[lindex $ends 0] slack] * 1e9 }]
}
dict for {chain cells} $chains {
  check window_$chain {
    set head [get_pins "[lindex $cells 0 1]/SCD"]
    set tail [get_pins "[lindex $cells end 1]/CLK"]
    set input [get_ports "scan_in\[$chain\]"]
    set output [get_ports "scan_out\[$chain\]"]
    set end_group [expr { [dict get $edges $chain] == "rise" ? 0 : 2 }]
    set change_from {}
    set change_to {}
    set steady_from {}
    set steady_to {}
    foreach corner {slow fast} {
      set edge_time [expr { $end_group == 0 ? 0.0 : 12.5 }]
      set latency [expr { $tree ? [dict get $group_edge $corner $end_group] - $edge_time : 0.0 }]
      lappend change_from [expr { -[slack $corner min $input $head] - $latency }]
      lappend change_to [expr { [slack $corner max $input $head] - $latency }]
      lappend steady_from [expr { 25.0 - [slack $corner max $tail $output] - $latency }]
      lappend steady_to [expr { 25.0 + [slack $corner min $tail $output] - $latency }]
    }
    set in_from [tcl::mathfunc::max {*}$change_from]
    set in_to [tcl::mathfunc::min {*}$change_to]
    set out_from [tcl::mathfunc::max {*}$steady_from]
    set out_to [tcl::mathfunc::min {*}$steady_to]
    report [expr { $in_from <= 0.0 && $in_to >= 12.0 && $out_from <= 13.0 && $out_to >= 25.0 }] window_$chain \
      [format "%s edge: scan_in may change %.2f to %.2f ns, scan_out steady %.2f to %.2f ns" \
      [dict get $edges $chain] $in_from $in_to $out_from $out_to] "change 0 to 12 ns, steady 13 to 25 ns"
  }
}

# Compare the hand-off description with the database
puts "\nDescription"
check description {
  set file [open $::env(CHECK_CHAINS)]
  set described [dict create]
  set described_groups [dict create]
  set described_edges [dict create]
  set line_number 0
  while { [gets $file line] >= 0 } {
    incr line_number
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { [regexp {^cell (\d+) (\d+) (register|lockup) (\d) (\S+)$} $line -> chain position kind cell_group name] } {
      dict lappend described $chain [list $kind $name $cell_group]
    } elseif { [regexp {^chain (\d+) group (\d) scan_in \S+ scan_out \S+ edge (rise|fall) } $line -> chain g edge] } {
      dict set described_edges $chain $edge
    } elseif { [regexp {^group (\d) root (\S+) .* registers (\d+) } $line -> g root size] } {
      dict set described_groups $g [list $root $size]
    } else {
      close $file
      error "line $line_number not understood: $line"
    }
  }
  close $file
  set differences {}
  dict for {chain cells} $chains {
    set traced [lmap cell $cells { list {*}$cell [expr { [lindex $cell 0] == "register" ?
      [dict get $group [lindex $cell 1]] : [clock_group [[[dict get $latches [lindex $cell 1]] findITerm GATE_N] getNet]] }] }]
    if { ![dict exists $described $chain] || [dict get $described $chain] != $traced } {
      lappend differences "chain $chain cells"
    }
    if { ![dict exists $described_edges $chain] || [dict get $described_edges $chain] != [dict get $edges $chain] } {
      lappend differences "chain $chain edge"
    }
  }
  foreach g {0 1 2 3} {
    if { ![dict exists $described_groups $g] ||
         [dict get $described_groups $g] != [list u_clock_ctrl/u_root$g/u_cell [lindex $group_sizes $g]] } {
      lappend differences "group $g"
    }
  }
  report [expr { [llength $differences] == 0 && [dict size $described] == 16 }] description \
    "$::env(CHECK_CHAINS): [dict size $described] chains, differences: [expr { $differences == {} ? "none" : $differences }]" \
    "the database's chains and groups"
}

# Verdict
puts "\ncheck_chains: $passes passed, $failures failed"
if { $failures > 0 } {
  exit 1
}
