# Macro placement

# Rows north to south with their orientation and the memory in each column.
# R0 puts a memory's pins on its south edge, MX on its north edge, so that
# each pin edge faces a logic band.
set rows {
  A R0 {bank0 bank1 rec0}
  B MX {bank2 bank3 rec1}
  C R0 {bank4 bank5 rec2}
  D MX {bank6 bank7 rec3}
  E R0 {live0 live1 {}}
}

# Channels across the core, west to east, and the gaps between rows whose
# backs face each other (B and C, D and E)
set west_channel 160.0
set column_gap 60.0
set sweep_channel 200.0
set back_gap 20.0
set halo 10.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]

# Find the memories by name
set memories [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {(?:^|/)(bank\d|live\d|rec\d)/} [$inst getName] -> slot] } {
    utl::error FLW 911 "Memory [$inst getName] has no place in the floorplan."
  }
  if { [dict exists $memories $slot] } {
    utl::error FLW 912 "Two memories claim slot $slot."
  }
  dict set memories $slot $inst
}
if { [dict size $memories] != 14 } {
  utl::error FLW 913 "Found [dict size $memories] memories, expected 14."
}

set sample [dict get $memories bank0]
set width [expr { [[$sample getMaster] getWidth] / double($dbu) }]
set height [expr { [[$sample getMaster] getHeight] / double($dbu) }]

# Column origins
set column_x [list \
  [expr { $core_x + $west_channel }] \
  [expr { $core_x + $west_channel + $width + $column_gap }] \
  [expr { $core_x + $west_channel + 2 * $width + $column_gap + $sweep_channel }]]

# Split what the rows leave of the core height into three equal logic bands
# (south band, band CD, band AB) and put row A against the north edge.
set band [expr { floor(($core_height - 5 * $height - 2 * $back_gap) / 3.0 * 100) / 100.0 }]
set row_y [dict create]
dict set row_y E [expr { $core_y + $band }]
dict set row_y D [expr { [dict get $row_y E] + $height + $back_gap }]
dict set row_y C [expr { [dict get $row_y D] + $height + $band }]
dict set row_y B [expr { [dict get $row_y C] + $height + $back_gap }]
dict set row_y A [expr { $core_y + $core_height - $height }]
puts [format "Logic bands %.2f um, memory rows at %s" $band $row_y]

# Place and fix each memory
foreach {row orientation slots} $rows {
  foreach slot $slots x $column_x {
    if { $slot == "" } {
      continue
    }
    set inst [dict get $memories $slot]
    set y [dict get $row_y $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "%-8s %-28s %9.2f %9.2f %s" $slot [$inst getName] $x $y $orientation]
  }
}

# Keep cells off a halo round each memory. In the 20 um gaps between backs
# this removes every row, so no cell is stranded there. The blockages tell
# the global placer the same.
cut_rows -halo_width_x $halo -halo_width_y $halo
dict for {slot inst} $memories {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr { [$box xMin] / double($dbu) - $halo }] [expr { [$box yMin] / double($dbu) - $halo }] \
    [expr { [$box xMax] / double($dbu) + $halo }] [expr { [$box yMax] / double($dbu) + $halo }]]
}

# Hold cells to 30% of the area in the channels between neighbouring
# memories of a row, to leave room for the routes that cross the macro rows
# vertically
set channel_density 30
foreach {row orientation slots} $rows {
  set row_memories [lmap slot $slots { if { $slot == "" } { continue } ; dict get $memories $slot }]
  foreach west [lrange $row_memories 0 end-1] east [lrange $row_memories 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set region [list [expr { [$west_box xMax] / double($dbu) + $halo }] [expr { [$west_box yMin] / double($dbu) - $halo }] \
      [expr { [$east_box xMin] / double($dbu) - $halo }] [expr { [$west_box yMax] / double($dbu) + $halo }]]
    create_blockage -region $region -max_density $channel_density
    puts [format "Channel blockage at %.0f%%: %.2f %.2f %.2f %.2f" $channel_density {*}$region]
  }
}
