# Clock tree segments

proc stop { message } {
  puts "FAIL  $message"
  puts "clock_segments: FAIL"
  exit 1
}

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# Check the inputs
foreach variable {CLOCK_ODB CLOCK_SDC SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR LAYER_PARASITICS_FILE} {
  if { [env_or $variable ""] == "" } {
    stop "setup: $variable is not set"
  }
}
set spef [env_or CLOCK_SPEF ""]
set estimate [env_or CLOCK_ESTIMATE ""]
if { ($spef == "") == ($estimate == "") } {
  stop "setup: give exactly one of CLOCK_SPEF and CLOCK_ESTIMATE (placement or global_routing)"
}
if { $estimate ni {"" placement global_routing} } {
  stop "setup: CLOCK_ESTIMATE is $estimate, not placement or global_routing"
}
foreach file [concat $::env(CLOCK_ODB) $::env(CLOCK_SDC) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $spef \
  $::env(LAYER_PARASITICS_FILE)] {
  if { ![file readable $file] } {
    stop "setup: cannot read $file"
  }
}

# Load the database in functional mode. The estimates take the project's
# scaling of capacitance, which sets both corners, so the fast corner is
# defined for them too.
if { [catch {
  if { $spef != "" } {
    define_corners slow
  } else {
    define_corners slow fast
    foreach lib $::env(FAST_LIB_FILES) {
      read_liberty -corner fast $lib
    }
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  puts "clock_segments: reading $::env(CLOCK_ODB)"
  read_db $::env(CLOCK_ODB)
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
} message] } {
  stop "setup: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the parasitics. The global routing estimate reads the route guides
# that the database keeps, so a database without them is refused.
if { $estimate == "global_routing" } {
  set guided 0
  foreach net [$block getNets] {
    if { [llength [$net getGuides]] } {
      incr guided
    }
  }
  if { $guided == 0 } {
    stop "setup: no global route in $::env(CLOCK_ODB), no net has route guides"
  }
}
if { [catch {
  if { $spef != "" } {
    puts "clock_segments: reading $spef"
    read_spef -corner slow $spef
    set parasitics "extracted, $spef"
  } else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -$estimate
    set parasitics "$estimate estimate with the flow's corner scaling"
  }
} message] } {
  stop "setup: $message"
}

# Tree walk
proc is_sink { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 1
  }
  set name [$master getName]
  return [expr { [string match sg13g2_*df* $name] || [string match sg13g2_dl* $name] && ![string match sg13g2_dlygate* $name] }]
}

proc is_register { inst } {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Clock-carrying loads of a net: every input but antenna diodes, clock gate
# enables and mux selects
proc clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match sg13g2_antenna* $master] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { [string match sg13g2_slgcp* $master] && $pin != "CLK" } {
      continue
    }
    if { [string match sg13g2_mux2* $master] && $pin ni {A0 A1} } {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  stop "walk: [$inst getName] drives no net"
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  stop "walk: [$inst getName] has no output"
}

proc is_first { iterm } {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if { [[$inst getMaster] getName] == "sg13g2_slgcp_1" } {
    return [expr { $pin == "CLK" }]
  }
  return [regexp {^clock_leaf\d+_\d+$} [$inst getName]]
}

# Find the trunk: the chain of buffers from the clk pin to the group muxes
set clock_bterm [$block findBTerm clk]
if { $clock_bterm == "NULL" || [$clock_bterm getNet] == "NULL" } {
  stop "trunk: no clk port with a net"
}
set net [$clock_bterm getNet]
set trunk_nets [list $net]
set trunk_buffers {}
while { 1 } {
  set loads [clock_loads $net]
  if { [llength $loads] != 1 || [string match u_clock_ctrl/u_root* [[[lindex $loads 0] getInst] getName]] } {
    break
  }
  set inst [[lindex $loads 0] getInst]
  lappend trunk_buffers $inst
  set net [output_net $inst]
  lappend trunk_nets $net
}
set trunk_end $net
if { [llength $trunk_buffers] == 0 } {
  stop "trunk: clk drives [llength [clock_loads $trunk_end]] loads and no trunk buffer"
}

# Find the group muxes on the trunk's end
set roots {}
foreach group {0 1 2 3} {
  set root [$block findInst u_clock_ctrl/u_root$group/u_cell]
  if { $root == "NULL" } {
    stop "root: no group mux u_clock_ctrl/u_root$group/u_cell"
  }
  if { [[$root findITerm A0] getNet] != $trunk_end } {
    stop "root: A0 of u_clock_ctrl/u_root$group/u_cell is not on the trunk's end [$trunk_end getName]"
  }
  lappend roots $root
}
if { [llength [clock_loads $trunk_end]] != 4 } {
  stop "trunk: its end [$trunk_end getName] drives [llength [clock_loads $trunk_end]] loads, not the four group muxes"
}

# Walk each group branch to its clock gates and leaf buffers, keeping the
# cells on the way
set firsts [dict create]
proc branch { net path group } {
  global firsts
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if { [is_first $iterm] } {
      if { [dict exists $firsts [$inst getName]] } {
        stop "branch: [$inst getName] is reached twice"
      }
      dict set firsts [$inst getName] [dict create inst $inst input $iterm group $group path $path]
    } elseif { [is_sink $inst] } {
      stop "branch: group $group reaches [$inst getName] ahead of any clock gate or leaf buffer"
    } else {
      branch [output_net $inst] [linsert $path end $inst] $group
    }
  }
}
foreach root $roots group {0 1 2 3} {
  branch [output_net $root] {} $group
}
if { [dict size $firsts] == 0 } {
  stop "branch: no clock gate or leaf buffer below the group muxes"
}

# Walk the tree below each clock gate and leaf buffer to its sinks
proc subtree { net } {
  set nets {}
  set cells {}
  set sinks {}
  set queue [list $net]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if { [is_sink $inst] } {
        lappend sinks $iterm
      } else {
        lappend cells $inst
        lappend queue [output_net $inst]
      }
    }
  }
  return [list $nets $cells $sinks]
}

# Split each path into the branch and the trailing pads, and class the
# cells by what they drive
set owner [dict create]
dict for {name first} $firsts {
  set inst [dict get $first inst]
  set path [dict get $first path]
  set split [llength $path]
  while { $split > 0 && [string match *clock_pad* [[lindex $path [expr { $split - 1 }]] getName]] } {
    incr split -1
  }
  set pads [lrange $path $split end]
  set start [expr { [llength $pads] ? [[lindex $pads 0] findITerm A] : [dict get $first input] }]
  lassign [subtree [output_net $inst]] nets cells sinks
  set registers [lmap iterm $sinks { if { [is_register [$iterm getInst]] } { set iterm } else { continue } }]
  set memories [lmap iterm $sinks { if { [[[$iterm getInst] getMaster] isBlock] } { set iterm } else { continue } }]
  if { [llength $registers] && [llength $memories] } {
    stop "tree: $name drives registers and memories"
  }
  if { [llength $memories] } {
    set kind memory
  } elseif { [[$inst getMaster] getName] == "sg13g2_slgcp_1" } {
    set kind gate
  } else {
    set kind leaf
  }
  dict set firsts $name branch [lrange $path 0 [expr { $split - 1 }]]
  dict set firsts $name pads $pads
  dict set firsts $name start $start
  dict set firsts $name output [output_iterm $inst]
  dict set firsts $name kind $kind
  dict set firsts $name nets $nets
  dict set firsts $name cells $cells
  dict set firsts $name sinks [concat $registers $memories]
  foreach iterm [concat $registers $memories] {
    dict set owner $iterm $name
  }
}

# Timer pin of a database pin
proc pin { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    stop "timer: no pin $name"
  }
  return $pin
}

# Latest arrival of the rising edge of clk at a pin at the slow corner, in ns
set arrivals [dict create]
proc arrival { object } {
  global arrivals
  if { [dict exists $arrivals $object] } {
    return [dict get $arrivals $object]
  }
  set pin $object
  if { [string match *dbITerm* $object] } {
    set pin [pin $object]
  }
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
    stop "timer: no arrival of clk at [get_full_name $pin]"
  }
  dict set arrivals $object $latest
  return $latest
}

# Check that the walk found every sink that the timer clocks
# Whether a pin belongs to a spare flop, which stays unclocked until a
# metal change uses it
proc spare_flop_pin { pin } {
  return [expr { [string match spare_* [get_name [get_cells -of_objects $pin]]] &&
                 [sta::pin_sim_logic_value [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]] in {0 1} }]
}

set timed 0
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [spare_flop_pin $pin] } {
    incr spares
  } elseif { ![string match RM_IHPSG13_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]] } {
    incr timed
  }
}
set registers [dict keys [dict filter $owner script {iterm name} { is_register [$iterm getInst] }]]
set memories [dict keys [dict filter $owner script {iterm name} { [[$iterm getInst] getMaster] isBlock }]]
puts "clock_segments: [llength $trunk_buffers] trunk buffers, [dict size $firsts] clock gates and leaf buffers,\
  [llength $registers] registers and [llength $memories] memory clock pins below them, $spares unclocked spare flops left out"
if { [llength $registers] != $timed } {
  stop "tree: the walk found [llength $registers] register clock pins, the timer has $timed"
}
if { [llength $memories] != 56 } {
  stop "tree: the walk found [llength $memories] memory clock pins, not 56 (14 memories with four each)"
}

# Measure every sink
sta::worst_slack_cmd max
set port [sta::get_port_pin [get_ports clk]]
set sink_times [dict create]
foreach iterm [concat $registers $memories] {
  dict set sink_times $iterm [arrival $iterm]
}
set sorted [lsort -real -stride 2 -index 1 $sink_times]
set earliest [lindex $sorted 0]
set latest [lindex $sorted end-1]

# Wire of a net: length by layer from its routed wire, else from its
# global route guides, and the half perimeter of its pins, all in um
set lengths [dict create]
proc net_length { net } {
  global lengths dbu
  if { [dict exists $lengths $net] } {
    return [dict get $lengths $net]
  }
  set layers [dict create]
  set source none
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set source wire
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $shape] } {
        set box [$shape cget -shape]
        if { ![$box isVia] } {
          dict incr layers [[$shape cget -layer] getName] [expr { abs([$box getDX] - [$box getDY]) }]
        }
      }
    }
  } elseif { [llength [$net getGuides]] } {
    set source guide
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr layers [[$guide getLayer] getName] [expr { abs([$box dx] - [$box dy]) }]
    }
  }
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set hpwl [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  set layers [dict map {layer length} $layers { expr { $length / double($dbu) } }]
  set result [dict create source $source layers $layers hpwl $hpwl pins [llength $xs]]
  dict set lengths $net $result
  return $result
}

proc layer_length { layers layer } {
  return [expr { [dict exists $layers $layer] ? [dict get $layers $layer] : 0.0 }]
}

# Wire columns of a list of nets
proc wire_columns { nets } {
  set routed 0.0
  set hpwl 0.0
  set layers [dict create]
  set missing 0
  foreach net [lsort -unique $nets] {
    set length [net_length $net]
    set hpwl [expr { $hpwl + [dict get $length hpwl] }]
    if { [dict get $length source] == "none" } {
      incr missing
      continue
    }
    dict for {layer value} [dict get $length layers] {
      set routed [expr { $routed + $value }]
      dict set layers $layer [expr { [layer_length $layers $layer] + $value }]
    }
  }
  set count [llength [lsort -unique $nets]]
  if { $count == 0 } {
    return [format "%5s %8s %8s %5s  %s" - - - - -]
  }
  if { $missing == $count } {
    return [format "%5d %8s %8.0f %5s  %s" $count n/a $hpwl n/a n/a]
  }
  set shares {}
  foreach layer [lsort [dict keys $layers]] {
    set share [expr { 100.0 * [dict get $layers $layer] / max($routed, 1e-9) }]
    if { $share >= 0.5 } {
      lappend shares [format "%s %.0f%%" [string map {Metal M} $layer] $share]
    }
  }
  set note [expr { $missing ? " ($missing nets without wires)" : "" }]
  return [format "%5d %8.0f %8.0f %5.2f  %s%s" $count $routed $hpwl [expr { $routed / max($hpwl, 1e-9) }] \
    [join $shares ", "] $note]
}

# Delays of the segments on the path to one sink, by row
proc path_delays { sink } {
  global firsts owner trunk_buffers port
  set name [dict get $owner $sink]
  set first [dict get $firsts $name]
  set group [dict get $first group]
  set root [[ord::get_db_block] findInst u_clock_ctrl/u_root$group/u_cell]
  set delays [dict create]
  set ends [concat [lmap buffer $trunk_buffers { $buffer findITerm A }] [$root findITerm A0]]
  dict set delays "clk port" [arrival $port]
  dict set delays "trunk" [expr { [arrival [$root findITerm A0]] - [arrival $port] }]
  dict set delays "  clk pin wire" [expr { [arrival [lindex $ends 0]] - [arrival $port] }]
  foreach buffer $trunk_buffers from [lrange $ends 0 end-1] to [lrange $ends 1 end] {
    dict set delays "  [$buffer getName]" [expr { [arrival $to] - [arrival $from] }]
  }
  dict set delays "root mux g$group" [expr { [arrival [$root findITerm X]] - [arrival [$root findITerm A0]] }]
  dict set delays "branch g$group" [expr { [arrival [dict get $first start]] - [arrival [$root findITerm X]] }]
  dict set delays "pads g$group" [expr { [arrival [dict get $first input]] - [arrival [dict get $first start]] }]
  set kind [dict get $first kind]
  dict set delays "$kind cells" [expr { [arrival [dict get $first output]] - [arrival [dict get $first input]] }]
  dict set delays "$kind trees" [expr { [arrival $sink] - [arrival [dict get $first output]] }]
  dict set delays "all sinks" [arrival $sink]
  return $delays
}
set latest_path [path_delays $latest]
set earliest_path [path_delays $earliest]

# One row of the table
proc row { label values cells nets } {
  global latest_path earliest_path
  if { [llength $values] == 0 } {
    stop "segment: $label has no instance"
  }
  set mean [expr { [::tcl::mathop::+ 0.0 {*}$values] / [llength $values] }]
  set on_latest -
  set on_earliest -
  if { [dict exists $latest_path $label] } {
    set on_latest [format %.3f [dict get $latest_path $label]]
  }
  if { [dict exists $earliest_path $label] } {
    set on_earliest [format %.3f [dict get $earliest_path $label]]
  }
  puts [format "%-26s %5d %5d %6.3f %6.3f %6.3f %7s %7s %s" $label [llength $values] $cells \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $on_latest $on_earliest [wire_columns $nets]]
}

# Print the table
puts ""
puts "Clock tree segments of clk, functional mode, slow corner, late arrivals of the rising edge"
puts "Database: $::env(CLOCK_ODB)"
puts "Parasitics: $parasitics"
puts "Delays in ns per instance of the segment (min, mean, max) and on the paths to the latest and the earliest"
puts "sink. Wire in um: routed length from the detailed route, else from the global route guides (gcell centre to"
puts "centre), and the half perimeter of each net's pins (a lower bound of its Steiner length above three pins)."
puts ""
puts [format "%-26s %5s %5s %6s %6s %6s %7s %7s %5s %8s %8s %5s  %s" segment pins cells min mean max latest \
  earliest nets wire hpwl ratio layers]

# Port and trunk
set ends [concat [lmap buffer $trunk_buffers { $buffer findITerm A }] [lmap root $roots { $root findITerm A0 }]]
row "clk port" [list [arrival $port]] 0 {}
row "trunk" [lmap root $roots { expr { [arrival [$root findITerm A0]] - [arrival $port] } }] \
  [llength $trunk_buffers] $trunk_nets
row "  clk pin wire" [list [expr { [arrival [lindex $ends 0]] - [arrival $port] }]] 0 [lrange $trunk_nets 0 0]
set stage 0
foreach buffer $trunk_buffers {
  incr stage
  set from [$buffer findITerm A]
  set to [expr { $stage < [llength $trunk_buffers] ? [lrange $ends $stage $stage] : [lrange $ends $stage end] }]
  row "  [$buffer getName]" [lmap end $to { expr { [arrival $end] - [arrival $from] } }] 1 [list [output_net $buffer]]
}

# Group muxes, branches and pads
foreach root $roots group {0 1 2 3} {
  row "root mux g$group" [list [expr { [arrival [$root findITerm X]] - [arrival [$root findITerm A0]] }]] 1 {}
}
foreach root $roots group {0 1 2 3} {
  set members [dict filter $firsts script {name first} { expr { [dict get $first group] == $group } }]
  set branch_cells [dict create]
  set branch_nets [list [output_net $root]]
  set pad_nets {}
  set pad_count 0
  dict for {name first} $members {
    foreach inst [dict get $first branch] {
      dict set branch_cells $inst 1
      lappend branch_nets [output_net $inst]
    }
    foreach inst [dict get $first pads] {
      lappend pad_nets [output_net $inst]
      incr pad_count
    }
  }
  set from [arrival [$root findITerm X]]
  row "branch g$group" [lmap {name first} $members { expr { [arrival [dict get $first start]] - $from } }] \
    [dict size $branch_cells] $branch_nets
  row "pads g$group" [lmap {name first} $members { expr { [arrival [dict get $first input]] - [arrival [dict get $first start]] } }] \
    $pad_count $pad_nets
}

# Clock gates, leaf buffers and their trees
foreach kind {gate leaf memory} {
  set members [dict filter $firsts script {name first} { expr { [dict get $first kind] == $kind } }]
  set cells 0
  set nets {}
  set tree_delays {}
  set spreads {}
  dict for {name first} $members {
    incr cells [llength [dict get $first cells]]
    lappend nets {*}[dict get $first nets]
    set from [arrival [dict get $first output]]
    set times [lmap sink [dict get $first sinks] { expr { [arrival $sink] - $from } }]
    if { [llength $times] == 0 } {
      puts "Note: $kind $name has no register or memory sink"
      continue
    }
    lappend tree_delays {*}$times
    lappend spreads [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]
  }
  row "$kind cells" [lmap {name first} $members { expr { [arrival [dict get $first output]] - [arrival [dict get $first input]] } }] \
    [dict size $members] {}
  row "$kind trees" $tree_delays $cells $nets
  row "$kind tree spread" $spreads 0 {}
}

# Sinks
row "registers" [lmap iterm $registers { dict get $sink_times $iterm }] 0 {}
row "memory clock pins" [lmap iterm $memories { dict get $sink_times $iterm }] 0 {}
row "all sinks" [dict values $sink_times] 0 {}
puts ""
puts "Rows: gate cells are the clock gates of registers, leaf cells the leaf buffers (clock_leaf*), memory cells"
puts "the memory clock gates; each trees row runs from their outputs to the sinks. Rows indented under the trunk"
puts "are its stages (buffer and the wire to the next input). A tree spread is the latest less the earliest"
puts "sink of one tree, one value per tree. Wire columns count each net once per row."
set register_times [lmap iterm $registers { dict get $sink_times $iterm }]
set memory_times [lmap iterm $memories { dict get $sink_times $iterm }]
set register_mean [expr { [::tcl::mathop::+ 0.0 {*}$register_times] / [llength $register_times] }]
set memory_mean [expr { [::tcl::mathop::+ 0.0 {*}$memory_times] / [llength $memory_times] }]
foreach label {"Latest sink:  " "Earliest sink:"} sink [list $latest $earliest] {
  set name [dict get $owner $sink]
  set times [lmap iterm [dict get $firsts $name sinks] { dict get $sink_times $iterm }]
  puts [format "%s %s/%s %.3f ns, under %s with %d sinks from %.3f to %.3f ns, mean %.3f ns" $label \
    [[$sink getInst] getName] [[$sink getMTerm] getName] [dict get $sink_times $sink] $name [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr { [::tcl::mathop::+ 0.0 {*}$times] / [llength $times] }]]
}
puts [format "Insertion %.3f ns, skew %.3f ns, memory clock pins %.3f ns ahead of the registers' mean" \
  [dict get $sink_times $latest] [expr { [dict get $sink_times $latest] - [dict get $sink_times $earliest] }] \
  [expr { $register_mean - $memory_mean }]]

# Segment of every clock net
set net_segment [dict create]
foreach net $trunk_nets {
  dict set net_segment $net trunk
}
foreach root $roots group {0 1 2 3} {
  dict set net_segment [output_net $root] "branch g$group"
}
dict for {name first} $firsts {
  set group [dict get $first group]
  foreach inst [dict get $first branch] {
    dict set net_segment [output_net $inst] "branch g$group"
  }
  foreach inst [dict get $first pads] {
    dict set net_segment [output_net $inst] "pads g$group"
  }
  foreach net [dict get $first nets] {
    dict set net_segment $net "[dict get $first kind] trees"
  }
}

# Wire and layers of one net for the listings
proc net_columns { net } {
  set length [net_length $net]
  if { [dict get $length source] == "none" } {
    return [format "%8s %8.1f %5s  %s" n/a [dict get $length hpwl] n/a n/a]
  }
  set layers [dict get $length layers]
  set routed [::tcl::mathop::+ 0.0 {*}[dict values $layers]]
  set shares [lmap layer [lsort [dict keys $layers]] {
    if { [dict get $layers $layer] < 0.5 } {
      continue
    }
    format "%s %.0f" [string map {Metal M} $layer] [dict get $layers $layer]
  }]
  return [format "%8.1f %8.1f %5.2f  %s" $routed [dict get $length hpwl] [expr { $routed / max([dict get $length hpwl], 1.0) }] \
    [join $shares ", "]]
}

# List the path from the clk port to one sink, cell by cell: the arrival
# at the cell's input, the cell's delay, the delay of the net after it and
# that net's wire
proc list_path { title sink } {
  global net_segment port
  set stages {}
  set load $sink
  while { 1 } {
    set net [$load getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      set stages [linsert $stages 0 [list "" "" $net $load]]
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [dict exists $net_segment [$iterm getNet]] } {
        set input $iterm
      }
    }
    if { $input == "" } {
      stop "path: [[$driver getInst] getName] has no input on the clock tree"
    }
    set stages [linsert $stages 0 [list $input $driver $net $load]]
    set load $input
  }
  puts ""
  puts "$title: [[$sink getInst] getName]/[[$sink getMTerm] getName]"
  puts [format "  %-52s %-15s %7s %6s %6s  %-9s %8s %8s %5s  %s" cell master arrival cell net segment wire hpwl ratio \
    "layers (um)"]
  foreach stage $stages {
    lassign $stage input driver net load
    if { $input == "" } {
      set name "clk (port)"
      set master -
      set at [arrival $port]
      set cell 0.0
      set out $at
    } else {
      set name [[$input getInst] getName]
      set master [[[$input getInst] getMaster] getName]
      set at [arrival $input]
      set out [arrival $driver]
      set cell [expr { $out - $at }]
    }
    puts [format "  %-52s %-15s %7.3f %6.3f %6.3f  %-9s %s" $name $master $at $cell [expr { [arrival $load] - $out }] \
      [dict get $net_segment $net] [net_columns $net]]
  }
  puts [format "  %-52s %-15s %7.3f" "[[$sink getInst] getName]/[[$sink getMTerm] getName]" \
    [[[$sink getInst] getMaster] getName] [arrival $sink]]
}
list_path "Path to the latest sink" $latest
list_path "Path to the earliest sink" $earliest

# Clock wire by layer, the nets on Metal2 and Metal3 and the largest detours
set clock_nets [dict keys $net_segment]
set sources [lsort -unique [lmap net $clock_nets { dict get [net_length $net] source }]]
puts ""
if { $sources == "none" } {
  puts "Clock wire by layer, nets on Metal2 and Metal3 and detours: not available, no clock net has a wire or a guide"
} else {
  set names [lmap source $sources { dict get {wire "detailed route" guide "global route guides" none "none (some nets)"} $source }]
  set totals [dict create]
  set rows {}
  set lower 0
  foreach net $clock_nets {
    set length [net_length $net]
    if { [dict get $length source] == "none" } {
      continue
    }
    set layers [dict get $length layers]
    set routed [::tcl::mathop::+ 0.0 {*}[dict values $layers]]
    dict for {layer value} $layers {
      dict set totals $layer [expr { [layer_length $totals $layer] + $value }]
    }
    set low [expr { [layer_length $layers Metal2] + [layer_length $layers Metal3] }]
    if { $low > 0.8 * $routed } {
      incr lower
    }
    lappend rows [list $net $low $routed [expr { $routed / max([dict get $length hpwl], 1.0) }] [dict get $length hpwl]]
  }
  set all [::tcl::mathop::+ 0.0 {*}[dict values $totals]]
  set shares [lmap layer [lsort [dict keys $totals]] {
    if { [dict get $totals $layer] < 0.5 } {
      continue
    }
    format "%s %.0f um (%.0f%%)" $layer [dict get $totals $layer] [expr { 100.0 * [dict get $totals $layer] / $all }]
  }]
  puts "Clock wire by layer, from the [join $names { and }], [llength $rows] nets, [format %.0f $all] um: [join $shares {, }]"
  puts "Clock nets with more than 80% of their wire on Metal2 and Metal3: $lower of [llength $rows]"

  set long [lsort -real -decreasing -index 1 [lmap row $rows { if { [lindex $row 1] >= 300.0 } { set row } else { continue } }]]
  puts ""
  puts "Clock nets with 300 um or more on Metal2 and Metal3 ([llength $long]):"
  puts [format "  %-60s %4s  %-13s %8s %8s %5s  %s" net pins segment wire hpwl ratio "layers (um)"]
  foreach row $long {
    set net [lindex $row 0]
    puts [format "  %-60s %4d  %-13s %s" [$net getName] [dict get [net_length $net] pins] [dict get $net_segment $net] \
      [net_columns $net]]
  }

  set long [lmap row $rows { if { [lindex $row 4] >= 50.0 } { set row } else { continue } }]
  puts ""
  puts "The 20 clock nets with the largest ratio of wire to half perimeter (half perimeter 50 um or more):"
  puts [format "  %-60s %4s  %-13s %8s %8s %5s  %s" net pins segment wire hpwl ratio "layers (um)"]
  foreach row [lrange [lsort -real -decreasing -index 3 $long] 0 19] {
    set net [lindex $row 0]
    puts [format "  %-60s %4d  %-13s %s" [$net getName] [dict get [net_length $net] pins] [dict get $net_segment $net] \
      [net_columns $net]]
  }
}
# Every clock gate and leaf buffer tree, by its latest sink: where it sits,
# its pads, the arrival at its input and the range of its sinks. The trees
# that set the insertion delay and the skew head and end the list.
set tree_rows {}
dict for {name first} $firsts {
  set times [lmap sink [dict get $first sinks] { dict get $sink_times $sink }]
  lassign [[dict get $first inst] getLocation] x y
  lappend tree_rows [list $name [dict get $first group] [dict get $first kind] [llength [dict get $first pads]] \
    [llength $times] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [arrival [dict get $first input]] \
    [tcl::mathfunc::min {*}$times] [expr { [::tcl::mathop::+ 0.0 {*}$times] / [llength $times] }] \
    [tcl::mathfunc::max {*}$times]]
}
set tree_rows [lsort -real -decreasing -index 10 $tree_rows]
puts ""
puts "Clock gate and leaf buffer trees by latest sink ([llength $tree_rows] trees; the 15 latest, then the 10 with the"
puts "earliest sinks):"
puts [format "  %-46s %5s %-6s %4s %5s %7s %7s %7s %6s %6s %6s %6s" tree group kind pads sinks x y input min mean max spread]
set shown [concat [lrange $tree_rows 0 14] [lrange [lsort -real -increasing -index 8 $tree_rows] 0 9]]
foreach row $shown index [lsearch -all $shown *] {
  if { $index == 15 } {
    puts "  ..."
  }
  lassign $row name group kind pads sinks x y input min mean max
  puts [format "  %-46s %5d %-6s %4d %5d %7.0f %7.0f %7.3f %6.3f %6.3f %6.3f %6.3f" $name $group $kind $pads $sinks \
    $x $y $input $min $mean $max [expr { $max - $min }]]
}
puts "clock_segments: PASS"
