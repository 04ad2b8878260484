# Clock trunk and tree nets

namespace eval clock_tree {}

# Centre of an instance's box in dbu
proc clock_tree::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Place an instance with its centre at a point
proc clock_tree::place { inst point } {
  set master [$inst getMaster]
  $inst setLocation [expr { round([lindex $point 0] - [$master getWidth] / 2) }] \
    [expr { round([lindex $point 1] - [$master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
}

# Whether a point lies on a memory or its halo
proc clock_tree::blocked { point boxes } {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# Buffer a port's net along a path of points, one buffer every spacing or
# less. The first cell of the delay line is dont_touch, so its mark is
# lifted while its input moves to the last buffer.
proc clock_tree::trunk { block port points spacing master prefix } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 960 "No port $port for the clock trunk."
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] == 0 } {
    utl::error FLW 961 "Port $port drives nothing."
  }

  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr { $length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
  }
  set stages [expr { max(2, int(ceil($length / double($spacing))) + 1) }]
  set step [expr { $length / double($stages - 1) }]

  set previous $net
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set target [expr { $stage * $step }]
    set point [lindex $points end]
    set walked 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set leg [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
      if { $walked + $leg >= $target && $leg > 0 } {
        set part [expr { ($target - $walked) / double($leg) }]
        set point [list [expr { [lindex $from 0] + $part * ([lindex $to 0] - [lindex $from 0]) }] \
          [expr { [lindex $from 1] + $part * ([lindex $to 1] - [lindex $from 1]) }]]
        break
      }
      set walked [expr { $walked + $leg }]
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_$stage"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "${prefix}_$stage"]
    $previous setSigType CLOCK
    [$buffer findITerm X] connect $previous
    clock_tree::place $buffer $point
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $previous
    $inst setDoNotTouch $kept
  }
  puts [format "Clock trunk %s: %d buffers over %.0f um, driving %d pins" $port $stages \
    [expr { $length / double([$block getDbUnitsPerMicron]) }] [llength $loads]]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set gate_master sg13g2_slgcp_1

# Find the group roots
set roots {}
foreach group {0 1 2 3} {
  set root [$block findInst u_clock_ctrl/u_root$group/u_cell]
  if { $root == "NULL" || [[$root findITerm X] getNet] == "NULL" } {
    utl::error FLW 962 "No group root u_clock_ctrl/u_root$group/u_cell with an output net."
  }
  lappend roots $root
}

# Number of clusters for a set of loads: about 200 loads each, and no more
# than 600 um across (half perimeter of the box round their centres)
proc clock_tree::cluster_count { loads dbu } {
  set xs [lmap {iterm point} $loads { lindex $point 0 }]
  set ys [lmap {iterm point} $loads { lindex $point 1 }]
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  return [expr { max(1, int(ceil([dict size $loads] / 200.0)), int(ceil($span / 600.0))) }]
}

# Split loads (a dict of iterm and point) into clusters by location, with
# a few rounds of k-means from evenly spaced starting loads. Returns the
# clusters and their centres.
proc clock_tree::clusters { loads count } {
  set points [dict values $loads]
  set stride [expr { max(1, [llength $points] / $count) }]
  set centres {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend centres [lindex $points [expr { $index * $stride }]]
  }
  for { set round 0 } { $round < 20 } { incr round } {
    set members [lrepeat [llength $centres] {}]
    dict for {iterm point} $loads {
      lassign $point x y
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best [linsert [lindex $members $best] end $iterm]
    }
    set members [lmap cluster $members { if { [llength $cluster] == 0 } { continue } ; set cluster }]
    set centres [lmap cluster $members {
      set xs [lmap iterm $cluster { lindex [dict get $loads $iterm] 0 }]
      set ys [lmap iterm $cluster { lindex [dict get $loads $iterm] 1 }]
      list [expr { [::tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [::tcl::mathop::+ {*}$ys] / [llength $ys] }]
    }]
  }
  return [list $members $centres]
}

# Memory rows, as the centre heights of memories stacked less than 50 um
# apart
proc clock_tree::memory_rows { block dbu } {
  set spans {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set rows {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if { [llength $rows] && $low <= [lindex $rows end 1] + 50 * $dbu } {
      lset rows end 1 [expr { max($high, [lindex $rows end 1]) }]
    } else {
      lappend rows [list $low $high]
    }
  }
  return [lmap row $rows { expr { ([lindex $row 0] + [lindex $row 1]) / 2 } }]
}

# Split loads into clusters within each band between memory rows, so that
# no tree has sinks on both sides of a row. A gate copy whose registers lay
# above and below a memory row kept a 0.43 ns spread on the routed tree.
proc clock_tree::banded_clusters { loads dbu rows } {
  set bands [dict create]
  dict for {iterm point} $loads {
    set band 0
    foreach row $rows {
      if { [lindex $point 1] > $row } {
        incr band
      }
    }
    dict set bands $band $iterm $point
  }
  set members {}
  set centres {}
  foreach band [lsort -integer [dict keys $bands]] {
    set part [dict get $bands $band]
    lassign [clock_tree::clusters $part [clock_tree::cluster_count $part $dbu]] band_members band_centres
    lappend members {*}$band_members
    lappend centres {*}$band_centres
  }
  return [list $members $centres]
}

set memory_rows [clock_tree::memory_rows $block $dbu]
puts [format "Clock tree: memory rows at %s um" [join [lmap row $memory_rows { format %.0f [expr { $row / double($dbu) }] }] ", "]]

# Split each group's registers and lockup latches into local clusters, each
# on a leaf buffer at its centre. The input of each leaf buffer and clock
# gate is where its tree's insertion delay is padded.
set buffer_master [$db findMaster sg13g2_buf_8]
set tree_nets {}
foreach root $roots group {0 1 2 3} {
  set net [[$root findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] != $gate_master } {
      lappend loads $iterm [clock_tree::centre [$iterm getInst]]
    }
  }
  lassign [clock_tree::banded_clusters $loads $dbu $memory_rows] members centres
  set index 0
  foreach cluster $members centre $centres {
    set leaf [odb::dbInst_create $block $buffer_master clock_leaf${group}_$index]
    set leaf_net [odb::dbNet_create $block clock_leaf${group}_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    clock_tree::place $leaf $centre
    lappend tree_nets [$leaf_net getName]
    incr index
  }
  lappend tree_nets [$net getName]
  puts "Clock group $group: [dict size $loads] registers and latches on [llength $members] leaf buffers"
}

# Split widely spread clock gates the same way, with a copy of the gate on
# the same root and enables for each further cluster. A gate spread over the
# record column gave a tree 0.5 ns slower than any other.
set copies 0
foreach gate [$block getInsts] {
  if { [[$gate getMaster] getName] != $gate_master } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
      lappend loads $iterm [clock_tree::centre [$iterm getInst]]
    }
  }
  if { [dict size $loads] < 2 } {
    continue
  }
  lassign [clock_tree::banded_clusters $loads $dbu $memory_rows] members centres
  if { [llength $members] < 2 } {
    continue
  }
  clock_tree::place $gate [lindex $centres 0]
  foreach cluster [lrange $members 1 end] centre [lrange $centres 1 end] index [lsearch -all [lrange $centres 1 end] *] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part[expr { $index + 1 }]"]
    [$gate getModule] addInst $copy
    set copy_net [odb::dbNet_create $block "[$gated getName]_part[expr { $index + 1 }]"]
    $copy_net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $copy_net
    }
    clock_tree::place $copy $centre
    incr copies
  }
  puts "Clock gate [$gate getName]: [dict size $loads] registers in [llength $members] clusters"
}
puts "Clock tree: $copies clock gate copies added"

# Collect the gated nets and every sink for the centre of the tree
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $gate_master } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated == "NULL" } {
      continue
    }
    incr gates
    lappend tree_nets [$gated getName]
  }
}
set xs 0.0
set ys 0.0
set count 0
foreach name $tree_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] getName] != $gate_master &&
         ![string match clock_leaf* [$inst getName]] } {
      lassign [clock_tree::centre $inst] x y
      set xs [expr { $xs + $x }]
      set ys [expr { $ys + $y }]
      incr count
    }
  }
}
set centre [list [expr { $xs / $count }] [expr { $ys / $count }]]
puts [format "Clock tree: %d clock gates, %d sinks, centre at %.0f %.0f um" $gates $count \
  [expr { [lindex $centre 0] / $dbu }] [expr { [lindex $centre 1] / $dbu }]]

# Find the memories with their halos and the sweep channel between columns
# 2 and 3, which the trunks climb
set halo [expr { 15 * $dbu }]
set boxes {}
set column2_east 0
set column3_west 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  if { [regexp {(?:^|/)bank1/} [$inst getName]] } {
    set column2_east [$box xMax]
  }
  if { [regexp {(?:^|/)rec0/} [$inst getName]] } {
    set column3_west [$box xMin]
  }
}
if { $column2_east == 0 || $column3_west <= $column2_east } {
  utl::error FLW 963 "No sweep channel found between bank1 and rec0."
}
set channel_x [expr { ($column2_east + $column3_west) / 2 }]

# Put the roots where the farthest clock gate or leaf buffer is nearest,
# counting a quarter of the trunk's length, since a micron of trunk costs
# less delay than a micron of tree. The mean of the sinks would leave the
# record column's trees last.
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr { ([$clock_pin xMin] + [$clock_pin xMax]) / 2 }]
set pin_y [[$block getCoreArea] yMin]
set drivers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $gate_master || [string match clock_leaf* [$inst getName]] } {
    lappend drivers [clock_tree::centre $inst]
  }
}
set core [$block getCoreArea]
set best ""
set grid [expr { 50 * $dbu }]
for { set x [$core xMin] } { $x <= [$core xMax] } { incr x $grid } {
  for { set y [$core yMin] } { $y <= [$core yMax] } { incr y $grid } {
    set trunk [expr { abs($pin_x - $channel_x) + ($y - $pin_y) + abs($x - $channel_x) }]
    set longest 0
    foreach point $drivers {
      set longest [expr { max($longest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) }]
    }
    set cost [expr { $longest + 0.25 * $trunk }]
    if { $best == "" || $cost < [lindex $best 0] } {
      set best [list $cost [list $x $y] $longest]
    }
  }
}
set centre [lindex $best 1]
puts [format "Clock roots: farthest leaf tree driver %.0f um from %.0f %.0f um" [expr { [lindex $best 2] / $dbu }] \
  [expr { [lindex $centre 0] / $dbu }] [expr { [lindex $centre 1] / $dbu }]]

# Move the centre off the memories, to the nearest free point above or below
set step [expr { 5 * $dbu }]
for { set offset 0 } { $offset < 400 * $dbu } { incr offset $step } {
  set up [list [lindex $centre 0] [expr { [lindex $centre 1] + $offset }]]
  set down [list [lindex $centre 0] [expr { [lindex $centre 1] - $offset }]]
  if { ![clock_tree::blocked $up $boxes] } {
    set centre $up
    break
  }
  if { ![clock_tree::blocked $down $boxes] } {
    set centre $down
    break
  }
}
if { [clock_tree::blocked $centre $boxes] } {
  utl::error FLW 964 "No free place for the group roots near the centre of the tree."
}

# Take the emptiest 40 um square within 200 um of that point, so that the
# clock control cells are legalized close together
set bin [expr { 40 * $dbu }]
set reach 5
set used [dict create]
lassign $centre centre_x centre_y
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [clock_tree::centre $inst] x y
  set column [expr { int(floor(($x - $centre_x) / double($bin) + 0.5)) }]
  set row [expr { int(floor(($y - $centre_y) / double($bin) + 0.5)) }]
  if { abs($column) <= $reach && abs($row) <= $reach } {
    set master [$inst getMaster]
    dict incr used "$column $row" [expr { [$master getWidth] * [$master getHeight] }]
  }
}
set best ""
for { set column -$reach } { $column <= $reach } { incr column } {
  for { set row -$reach } { $row <= $reach } { incr row } {
    set point [list [expr { $centre_x + $column * $bin }] [expr { $centre_y + $row * $bin }]]
    set corners [list [lmap value $point { expr { $value - $bin / 2 } }] [lmap value $point { expr { $value + $bin / 2 } }] \
      [list [expr { [lindex $point 0] - $bin / 2 }] [expr { [lindex $point 1] + $bin / 2 }]] \
      [list [expr { [lindex $point 0] + $bin / 2 }] [expr { [lindex $point 1] - $bin / 2 }]]]
    if { [llength [lmap corner $corners { if { [clock_tree::blocked $corner $boxes] } { set corner } else { continue } }]] } {
      continue
    }
    set area [expr { [dict exists $used "$column $row"] ? [dict get $used "$column $row"] : 0 }]
    set cost [expr { $area / double($bin * $bin) + 0.1 * (abs($column) + abs($row)) }]
    if { $best == "" || $cost < [lindex $best 0] } {
      set best [list $cost $point [expr { 100.0 * $area / double($bin * $bin) }]]
    }
  }
}
if { $best == "" } {
  utl::error FLW 966 "No square free of memories near the centre of the tree."
}
set centre [lindex $best 1]
puts [format "Clock roots: square at %.0f %.0f um, %.0f%% used" [expr { [lindex $centre 0] / $dbu }] \
  [expr { [lindex $centre 1] / $dbu }] [lindex $best 2]]

# Gather the group roots and the scan clock cells that feed them at the
# centre. The delay line keeps its dont_touch mark, since only its place
# changes.
set control {}
foreach name {u_root0 u_root1 u_root2 u_root3 u_bypass1 u_bypass3} {
  lappend control [$block findInst u_clock_ctrl/$name/u_cell]
}
foreach name {u_invert_scan u_invert_delayed u_select_open1 u_select_open3 u_select_latch1 u_select_latch3} {
  lappend control [$block findInst u_clock_ctrl/$name]
}
foreach inst [$block getInsts] {
  if { [string match u_clock_ctrl/u_delay/* [$inst getName]] } {
    lappend control $inst
  }
}
if { "NULL" in $control || [llength $control] != 23 } {
  utl::error FLW 965 "Found [llength $control] of the 23 clock control cells to move."
}
set row_height [expr { 3.78 * $dbu }]
set index 0
foreach inst $control {
  set column [expr { $index % 6 }]
  set row [expr { $index / 6 }]
  clock_tree::place $inst [list [expr { [lindex $centre 0] + ($column - 3) * 6 * $dbu }] \
    [expr { [lindex $centre 1] + ($row - 2) * $row_height }]]
  incr index
}

# Fix the clock control cells, since the tree builder moves a clock net's
# driver to the middle of its loads
foreach inst $control {
  $inst setPlacementStatus FIRM
}
puts [format "Clock roots placed at %.0f %.0f um" [expr { [lindex $centre 0] / $dbu }] [expr { [lindex $centre 1] / $dbu }]]

# Run the trunks of clk and scan_clk from their pins along the south band,
# up the sweep channel and along the band to the roots. On Metal4 and Metal5
# at double width and spacing, 1,400 um of trunk is about 0.5 kohm and
# 0.2 pF, so one 16x buffer drives it.
set trunk_master [$db findMaster sg13g2_buf_16]
set spacing [expr { 1500 * $dbu }]
foreach port {clk scan_clk} prefix {clock_trunk scan_trunk} {
  set bterm [$block findBTerm $port]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set start [list [expr { ([$pin xMin] + [$pin xMax]) / 2 }] [expr { [[$block getCoreArea] yMin] + 10 * $dbu }]]
  set points [list $start [list $channel_x [lindex $start 1]] [list $channel_x [lindex $centre 1]] $centre]
  clock_tree::trunk $block $port $points $spacing $trunk_master $prefix
}

# Connect the supplies of the new cells
global_connect

# Define the rule of the trunk and branch nets, double width and spacing on
# Metal4 and Metal5, which halves their resistance and their coupling
create_ndr -name clock_double -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# Estimate clock wires on Metal4 and Metal5, the clock layers of global
# routing, instead of the kit's clock estimate (near Metal2's resistance).
# Capacitance is scaled per corner as sign-off scales it (parasitics.tcl).
set clock_rc_stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set clock_rc_text [read $clock_rc_stream]
close $clock_rc_stream
set clock_r {}
set clock_c {}
foreach layer {Metal4 Metal5} {
  if { ![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)\$" $clock_rc_text -> r c] } {
    utl::error FLW 966 "No resistance and capacitance of $layer in the kit's layer table."
  }
  lappend clock_r $r
  lappend clock_c $c
}
foreach corner {slow fast} unit {1.12 0.88} {
  set_wire_rc -clock -corner $corner -resistance [expr { ([lindex $clock_r 0] + [lindex $clock_r 1]) / 2.0 }] \
    -capacitance [expr { ([lindex $clock_c 0] + [lindex $clock_c 1]) / 2.0 * $unit }]
}
puts [format "Clock wires estimated on Metal4 and Metal5: %.3g kohm/um, %.3g pF/um before scaling" \
  [expr { ([lindex $clock_r 0] + [lindex $clock_r 1]) / 2.0 }] [expr { ([lindex $clock_c 0] + [lindex $clock_c 1]) / 2.0 }]]

# Drive each root net from a 16x buffer beside its mux, because the group
# muxes (mux2_2) are slow into a long wire
set root_master [$db findMaster sg13g2_buf_16]
foreach root $roots group {0 1 2 3} {
  set net [[$root findITerm X] getNet]
  set buffer [odb::dbInst_create $block $root_master clock_root$group]
  set root_net [odb::dbNet_create $block clock_root$group]
  $root_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $root_net
  lassign [clock_tree::centre $root] x y
  clock_tree::place $buffer [list [expr { $x + 12 * $dbu }] $y]
  $buffer setPlacementStatus FIRM
  set tree_nets [lmap name $tree_nets { expr { $name eq [$net getName] ? [$root_net getName] : $name } }]
}

# Drive each register clock gate's tree from a 16x buffer beside the gate,
# since slgcp_1 is the kit's only clock gate size
set drive_count 0
foreach gate [$block getInsts] {
  if { [[$gate getMaster] getName] != $gate_master } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set loads [lmap iterm [$gated getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] == 0 || [lsearch -exact [lmap iterm $loads { [[$iterm getInst] getMaster] isBlock }] 1] >= 0 } {
    continue
  }
  set buffer [odb::dbInst_create $block $root_master clock_gate_drive$drive_count]
  set drive_net [odb::dbNet_create $block clock_gate_drive$drive_count]
  $drive_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $drive_net
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $drive_net
  lassign [clock_tree::centre $gate] x y
  clock_tree::place $buffer [list [expr { $x + 12 * $dbu }] $y]
  $buffer setPlacementStatus FIRM
  set tree_nets [lmap name $tree_nets { expr { $name eq [$gated getName] ? [$drive_net getName] : $name } }]
  incr drive_count
}
puts "Clock tree: $drive_count clock gates drive their trees through a 16x buffer"
global_connect

# Build the tree below the roots: the root nets, the leaf nets and every
# gated net. The builder splits its net list on spaces and takes each name
# as the database spells it, escapes included. Dummy loads are left out,
# because a dangling dummy load has no arrival for the stagger check.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none -dont_use_dummy_load]
puts "Clock tree: [llength $tree_nets] nets for the tree builder"
