# Gather the sweep control's pipeline before a second global placement

# Move the class, rank and selection stages of sweep_ctrl into band CD
# beside the sweep channel, in their order in x and y, and place the design
# again. The placer spreads that pipeline over all three logic bands, and
# its nets then detour round the memory rows. A fence region cannot be used
# with the memories in the core (GPL-0302, then GPL-0305). The step buffer
# stays beside the memories that fill it.

set gather_block [ord::get_db_block]
set gather_dbu [$gather_block getDbUnitsPerMicron]

# Give each tied input a tie cell of its own beside it. A tie shared with
# the gathered cells would draw its other loads into band CD, away from
# their other nets, and repair skips drivers that a tie holds constant.
set gather_ties 0
foreach inst [$gather_block getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_tie* [$master getName]] } {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] { if { [$iterm isOutputSignal] } { set iterm } else { continue } }] 0]
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  foreach load [lrange $loads 1 end] {
    set tie [odb::dbInst_create $gather_block $master "tie_split_$gather_ties"]
    set tie_net [odb::dbNet_create $gather_block "tie_split_$gather_ties"]
    $load disconnect
    $load connect $tie_net
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    lassign [$load getAvgXY] ok x y
    $tie setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $tie setPlacementStatus PLACED
    incr gather_ties
  }
}
puts "Gather: $gather_ties tie cells added, one for each further tied input"

# Estimate every net again, so that the new tie nets have estimates and
# timing-driven placement does not stop on them (EST-0104)
estimate_parasitics -placement

proc gather_box { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 930 "Gather: no memory $name."
  }
  return [$inst getBBox]
}

# Band CD lies between row D (bank7, pins north) and row C (bank5, pins
# south), less the memories' halo.
set gather_halo 10.0
set gather_south [expr { [[gather_box bank7/u_sram/u_macro] yMax] / double($gather_dbu) + $gather_halo }]
set gather_north [expr { [[gather_box bank5/u_sram/u_macro] yMin] / double($gather_dbu) - $gather_halo }]

# The cells and their area
set gather_cells {}
set gather_area 0.0
foreach inst [$gather_block getInsts] {
  set name [$inst getName]
  if { ![string match sweep/ctrl/* $name] || [string match sweep/ctrl/g_head* $name] \
      || [string match sweep/ctrl/g_slot* $name] || [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  lappend gather_cells [list $inst [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  set master [$inst getMaster]
  set gather_area [expr { $gather_area + [$master getWidth] * double([$master getHeight]) / $gather_dbu / $gather_dbu }]
}
set gather_count [llength $gather_cells]
if { $gather_count < 1000 } {
  utl::error FLW 931 "Gather: only $gather_count sweep control cells found."
}

# A box filled to half by the cells, centred on the west edge of the sweep
# channel (the east edge of bank5), which leads to the extractors and the
# record memories.
set gather_fill 0.5
set gather_width [expr { $gather_area / $gather_fill / ($gather_north - $gather_south) }]
set gather_centre [expr { [[gather_box bank5/u_sram/u_macro] xMax] / double($gather_dbu) }]
set gather_west [expr { $gather_centre - $gather_width / 2.0 }]
set gather_east [expr { $gather_centre + $gather_width / 2.0 }]

# Spread the cells over the box by their rank in x and in y
set gather_x [dict create]
set gather_y [dict create]
set rank 0
foreach cell [lsort -real -index 1 $gather_cells] {
  dict set gather_x [lindex $cell 0] [expr { $gather_west + ($gather_east - $gather_west) * ($rank + 0.5) / $gather_count }]
  incr rank
}
set rank 0
foreach cell [lsort -real -index 2 $gather_cells] {
  dict set gather_y [lindex $cell 0] [expr { $gather_south + ($gather_north - $gather_south) * ($rank + 0.5) / $gather_count }]
  incr rank
}
foreach cell $gather_cells {
  set inst [lindex $cell 0]
  set master [$inst getMaster]
  $inst setLocation [expr { round([dict get $gather_x $inst] * $gather_dbu - [$master getWidth] / 2.0) }] \
    [expr { round([dict get $gather_y $inst] * $gather_dbu - [$master getHeight] / 2.0) }]
}
puts [format "Gather: %d sweep control cells, %.0f um2, moved into %.2f %.2f %.2f %.2f um" \
  $gather_count $gather_area $gather_west $gather_south $gather_east $gather_north]

# Place again from here, with the stage's own settings less the centre start
set gather_args [list -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -skip_initial_place]
foreach arg $::global_placement_args {
  if { $arg != "-force_center_initial_place" } {
    lappend gather_args $arg
  }
}
log_cmd global_placement {*}$gather_args
estimate_parasitics -placement

# Report where the cells ended: in band CD, and north of row C
set gather_in 0
set gather_north_of 0
foreach cell $gather_cells {
  set box [[lindex $cell 0] getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $gather_dbu }]
  if { $y >= $gather_south - $gather_halo && $y <= $gather_north + $gather_halo } {
    incr gather_in
  } elseif { $y > $gather_north } {
    incr gather_north_of
  }
}
puts "Gather: after placement $gather_in of $gather_count cells in band CD, $gather_north_of north of it"
