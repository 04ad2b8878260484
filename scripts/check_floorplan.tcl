# Floorplan and scan check

set failures 0
set passes 0
set unchecked {}

proc report { verdict name value {target ""} } {
  global failures passes
  if { $verdict } {
    incr passes
    puts [format "PASS  %-28s %s" $name $value]
  } else {
    incr failures
    puts [format "FAIL  %-28s %s   (target: %s)" $name $value $target]
  }
}

# Run one check; an error inside it counts as a failure
proc check { name body } {
  if { [catch { uplevel 1 $body } message] } {
    report 0 $name "could not be evaluated: $message" "a value"
  }
}

proc um { dbu_value } {
  global dbu
  return [expr { $dbu_value / double($dbu) }]
}

foreach variable {CHECK_ODB CHECK_START_ODB CHECK_GRID_ODB CHECK_SIGNOFF SLOW_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    puts "FAIL  setup: $variable is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_START_ODB) $::env(CHECK_GRID_ODB) $::env(CHECK_SIGNOFF)] {
  if { ![file readable $file] } {
    puts "FAIL  setup: cannot read $file"
    exit 1
  }
}

# Load the placed design with the slow corner's Liberty
puts "Reading $::env(CHECK_ODB)"
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]

# Targets of the floorplan
set utilization_target 52.0
set utilization_tolerance 0.5
set aspect_limit 1.5
set rows {
  A R0 {bank0 bank1 rec0}
  B MX {bank2 bank3 rec1}
  C R0 {bank4 bank5 rec2}
  D MX {bank6 bank7 rec3}
  E R0 {live0 live1 {}}
}
set channels {west 160.0 column_gap 60.0 sweep 200.0 east 80.0}
set channel_tolerance 1.0
set back_gap 20.0
set back_gap_tolerance 0.5
set band_minimum 240.0
set band_spread 1.0
set halo 10.0
set pin_edges {
  west {lane0_* lane1_* live_*}
  east {bulk_in_* bulk_out_* rec_*}
  south {clk rst_n scan_clk test_mode scan_enable scan_in* scan_out* bist_mode bist_done bist_fail}
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}

# Outline
puts "\nOutline"
check outline {
  report 1 die [format "%.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
  report 1 core [format "%.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_x0 $core_y0]
}

# Read the die area goal from the limits beside the configuration
check die_area {
  set limits_file [expr { [info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) != "" ?
    $::env(CHECK_LIMITS) : [file join [file dirname $::env(CHECK_SIGNOFF)] fac_slice.limits.toml] }]
  set stream [open $limits_file]
  set limits_text [read $stream]
  close $stream
  if { ![regexp {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} $limits_text -> die_limit] } {
    error "no die_area_um2 goal in $limits_file"
  }
  set die_area [expr { [um [$die dx]] * [um [$die dy]] }]
  report [expr { $die_area <= $die_limit }] die_area [format "%.0f um2" $die_area] "at most $die_limit um2"
}
check aspect_ratio {
  set aspect [expr { max($core_width, $core_height) / min($core_width, $core_height) }]
  report [expr { $aspect <= $aspect_limit }] aspect_ratio [format "%.3f" $aspect] "at most $aspect_limit"
}

# Memories
puts "\nMemories"
set memories [dict create]
check memory_names {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      if { [regexp {(?:^|/)(bank\d|live\d|rec\d)/} [$inst getName] -> slot] } {
        dict set memories $slot $inst
      } else {
        report 0 memory_names [$inst getName] "a bank, live or rec memory"
      }
    }
  }
  report [expr { [dict size $memories] == 14 }] memory_count [dict size $memories] 14
}

# Expected origins. The bands share what the rows leave of the core height,
# and row A lies against the north edge.
set memory_width 685.49
set memory_height 219.77
set band [expr { ($core_height - 5 * $memory_height - 2 * $back_gap) / 3.0 }]
set expected_x [list \
  [expr { $core_x0 + [dict get $channels west] }] \
  [expr { $core_x0 + [dict get $channels west] + $memory_width + [dict get $channels column_gap] }] \
  [expr { $core_x0 + [dict get $channels west] + 2 * $memory_width + [dict get $channels column_gap] + [dict get $channels sweep] }]]
set expected_y [dict create E [expr { $core_y0 + $band }]]
dict set expected_y D [expr { [dict get $expected_y E] + $memory_height + $back_gap }]
dict set expected_y C [expr { [dict get $expected_y D] + $memory_height + $band }]
dict set expected_y B [expr { [dict get $expected_y C] + $memory_height + $back_gap }]
dict set expected_y A [expr { $core_y1 - $memory_height }]
set position_tolerance 0.5

set columns [dict create]
set row_boxes [dict create]
foreach {row orientation slots} $rows {
  set column 0
  foreach slot $slots {
    incr column
    if { $slot == "" } {
      continue
    }
    check $slot {
      if { ![dict exists $memories $slot] } {
        error "not found"
      }
      set inst [dict get $memories $slot]
      set box [$inst getBBox]
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      dict lappend columns $column [list $x0 $x1]
      dict lappend row_boxes $row [list $y0 $y1]
      set status [$inst getPlacementStatus]
      set inside [expr { $x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1 }]
      set on_grid [expr { [$box xMin] % [$tech getManufacturingGrid] == 0 && [$box yMin] % [$tech getManufacturingGrid] == 0 }]

      # Find the pin edge from the signal pins themselves
      set pin_y 0.0
      set pin_count 0
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
          continue
        }
        set pin_box [$iterm getBBox]
        set pin_y [expr { $pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
        incr pin_count
      }
      set pin_y [expr { $pin_y / $pin_count }]
      set pin_edge [expr { abs($pin_y - $y0) < abs($pin_y - $y1) ? "south" : "north" }]

      # Measure the free band in front of the pin edge within the column
      set band_end [expr { $pin_edge == "south" ? $core_y0 : $core_y1 }]
      dict for {other_slot other} $memories {
        set other_box [$other getBBox]
        if { $other == $inst || [um [$other_box xMax]] <= $x0 || [um [$other_box xMin]] >= $x1 } {
          continue
        }
        if { $pin_edge == "south" && [um [$other_box yMax]] <= $y0 } {
          set band_end [expr { max($band_end, [um [$other_box yMax]]) }]
        }
        if { $pin_edge == "north" && [um [$other_box yMin]] >= $y1 } {
          set band_end [expr { min($band_end, [um [$other_box yMin]]) }]
        }
      }
      set band [expr { $pin_edge == "south" ? $y0 - $band_end : $band_end - $y1 }]
      set expected_edge [expr { $orientation == "R0" ? "south" : "north" }]
      set want_x [lindex $expected_x [expr { $column - 1 }]]
      set want_y [dict get $expected_y $row]
      set placed_right [expr { abs($x0 - $want_x) <= $position_tolerance && abs($y0 - $want_y) <= $position_tolerance }]
      set good [expr { $placed_right && [$inst getOrient] == $orientation && $pin_edge == $expected_edge &&
                       $band >= $band_minimum && $inside && $on_grid &&
                       $status in {FIRM LOCKED COVER} }]
      report $good $slot [format "%s at (%.2f, %.2f) %s, pins %s facing a %.1f um band, %s" \
        [$inst getName] $x0 $y0 [$inst getOrient] $pin_edge $band [string tolower $status]] \
        [format "(%.2f, %.2f) +/- %.1f, %s, pins %s facing a band of at least %.0f um, fixed, inside the core, on grid" \
          $want_x $want_y $position_tolerance $orientation $expected_edge $band_minimum]
    }
  }
}

check memory_overlap {
  set overlaps 0
  set boxes [lmap inst [dict values $memories] { $inst getBBox }]
  for { set i 0 } { $i < [llength $boxes] } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < [llength $boxes] } { incr j } {
      set a [lindex $boxes $i]
      set b [lindex $boxes $j]
      if { [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin] } {
        incr overlaps
      }
    }
  }
  report [expr { $overlaps == 0 }] memory_overlap "$overlaps overlapping pairs" 0
}

# Channels and gaps
puts "\nChannels"
check columns {
  set spans {}
  foreach column {1 2 3} {
    set xs [dict get $columns $column]
    set x0 [lindex $xs 0 0]
    foreach pair $xs {
      if { abs([lindex $pair 0] - $x0) > 0.01 } {
        error "column $column is not aligned"
      }
    }
    lappend spans [lindex $xs 0]
  }
  set measured [dict create \
    west [expr { [lindex $spans 0 0] - $core_x0 }] \
    column_gap [expr { [lindex $spans 1 0] - [lindex $spans 0 1] }] \
    sweep [expr { [lindex $spans 2 0] - [lindex $spans 1 1] }] \
    east [expr { $core_x1 - [lindex $spans 2 1] }]]
  dict for {name target} $channels {
    set value [dict get $measured $name]
    report [expr { abs($value - $target) <= $channel_tolerance }] "channel_$name" [format "%.2f um" $value] \
      "$target +/- $channel_tolerance um"
  }
}
check rows_and_bands {
  set spans [dict create]
  dict for {row pairs} $row_boxes {
    set y0 [lindex $pairs 0 0]
    foreach pair $pairs {
      if { abs([lindex $pair 0] - $y0) > 0.01 } {
        error "row $row is not aligned"
      }
    }
    dict set spans $row [lindex $pairs 0]
  }
  foreach {upper lower} {B C D E} {
    set gap [expr { [lindex [dict get $spans $upper] 0] - [lindex [dict get $spans $lower] 1] }]
    report [expr { abs($gap - $back_gap) <= $back_gap_tolerance }] "back_gap_$upper$lower" [format "%.2f um" $gap] \
      "$back_gap +/- $back_gap_tolerance um"
  }
  set bands [list \
    [expr { [lindex [dict get $spans A] 0] - [lindex [dict get $spans B] 1] }] \
    [expr { [lindex [dict get $spans C] 0] - [lindex [dict get $spans D] 1] }] \
    [expr { [lindex [dict get $spans E] 0] - $core_y0 }]]
  foreach name {band_AB band_CD band_south} value $bands {
    report [expr { $value >= $band_minimum }] $name [format "%.2f um" $value] "at least $band_minimum um"
  }
  set spread [expr { [tcl::mathfunc::max {*}$bands] - [tcl::mathfunc::min {*}$bands] }]
  report [expr { $spread <= $band_spread }] band_spread [format "%.2f um" $spread] "at most $band_spread um"
  set north [expr { $core_y1 - [lindex [dict get $spans A] 1] }]
  report [expr { abs($north) <= 0.01 }] row_A_north_edge [format "%.2f um from the core edge" $north] 0
}

# Keep-outs
puts "\nKeep-outs"
set keepouts {}
dict for {slot inst} $memories {
  set box [$inst getBBox]
  lappend keepouts [list [expr { [um [$box xMin]] - $halo }] [expr { [um [$box yMin]] - $halo }] \
    [expr { [um [$box xMax]] + $halo }] [expr { [um [$box yMax]] + $halo }]]
}
proc in_keepout { x y } {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 + 0.01 && $x < $x1 - 0.01 && $y > $y0 + 0.01 && $y < $y1 - 0.01 } {
      return 1
    }
  }
  return 0
}
check row_keepout {
  set bad 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if { [um [$box xMax]] > $x0 + 0.01 && [um [$box xMin]] < $x1 - 0.01 &&
           [um [$box yMax]] > $y0 + 0.01 && [um [$box yMin]] < $y1 - 0.01 } {
        incr bad
      }
    }
  }
  report [expr { $bad == 0 }] row_keepout "$bad rows reach into a memory's $halo um halo" 0
}
check blockages {
  set covered 0
  foreach keepout $keepouts {
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if { abs([um [$box xMin]] - [lindex $keepout 0]) < 0.01 && abs([um [$box yMin]] - [lindex $keepout 1]) < 0.01 &&
           abs([um [$box xMax]] - [lindex $keepout 2]) < 0.01 && abs([um [$box yMax]] - [lindex $keepout 3]) < 0.01 } {
        incr covered
        break
      }
    }
  }
  report [expr { $covered == [llength $keepouts] }] placement_blockages "$covered of [llength $keepouts] halos blocked" \
    [llength $keepouts]
}
set legal [expr { ![catch { check_placement }] }]
report 1 placement [expr { $legal ? "legal (detailed placement)" : "not legalized (global placement)" }]

# Legalization moves cells out of the halos, so cells are held to them only
# once they are on the rows.
check cell_keepout {
  set in_halo 0
  set cells 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    incr cells
    set box [$inst getBBox]
    if { [in_keepout [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]] } {
      incr in_halo
    }
  }
  if { $legal } {
    report [expr { $in_halo == 0 }] cell_keepout "$in_halo of $cells cells centred in a memory or its halo" 0
  } else {
    lappend unchecked "cells in the keep-outs: $in_halo of $cells centred in a memory or its halo before legalization"
  }
}
check unplaced_cells {
  set unplaced 0
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
  report [expr { $unplaced == 0 }] unplaced_cells $unplaced 0
}

# Utilization
puts "\nUtilization"
proc cell_areas { this_block } {
  set macro 0.0
  set cells 0.0
  set scale [expr { double([$this_block getDbUnitsPerMicron]) ** 2 }]
  foreach inst [$this_block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * double([$master getHeight]) / $scale }]
    if { [$master isBlock] } {
      set macro [expr { $macro + $area }]
    } elseif { [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP} } {
      set cells [expr { $cells + $area }]
    }
  }
  return [list $macro $cells]
}
check starting_utilization {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(CHECK_START_ODB)
  lassign [cell_areas [[$start_db getChip] getBlock]] macro cells
  set value [expr { 100.0 * ($macro + $cells) / ($core_width * $core_height) }]
  report [expr { abs($value - $utilization_target) <= $utilization_tolerance }] starting_utilization \
    [format "%.2f %% (memories %.0f um2, cells %.0f um2)" $value $macro $cells] \
    "$utilization_target +/- $utilization_tolerance %"
}
check placed_utilization {
  lassign [cell_areas $block] macro cells
  report 1 placed_utilization [format "%.2f %% (cells %.0f um2)" [expr { 100.0 * ($macro + $cells) / ($core_width * $core_height) }] $cells]
}

# Pins
puts "\nPins"
check pin_sides {
  set wrong {}
  set unmatched {}
  set counts [dict create west 0 east 0 south 0 north 0]
  set bad_layers 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set expected ""
    dict for {edge patterns} $pin_edges {
      foreach pattern $patterns {
        if { [string match $pattern $name] } {
          set expected $edge
        }
      }
    }
    if { $expected == "" } {
      lappend unmatched $name
      continue
    }
    set edge none
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ni $signal_layers } {
          incr bad_layers
        }
        if { [$box xMin] <= [$die xMin] } { set edge west }
        if { [$box xMax] >= [$die xMax] } { set edge east }
        if { [$box yMin] <= [$die yMin] } { set edge south }
        if { [$box yMax] >= [$die yMax] } { set edge north }
      }
    }
    dict incr counts $edge
    if { $edge != $expected } {
      lappend wrong "$name ($edge)"
    }
  }
  report [expr { [llength $unmatched] == 0 }] pin_plan "[llength $unmatched] ports outside the plan [lrange $unmatched 0 4]" 0
  report [expr { [llength $wrong] == 0 }] pin_sides "$counts, [llength $wrong] misplaced [lrange $wrong 0 4]" \
    "west lanes and live, east bulk and records, south clocks and test"
  report [expr { $bad_layers == 0 }] pin_layers "$bad_layers pin shapes off Metal1 to Metal5" 0
}

# Routing layers
puts "\nRouting layers"
check signal_layers {
  set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set good [expr { $low in $signal_layers && $high == "Metal5" &&
                   $::env(MIN_ROUTING_LAYER) == $low && $::env(MAX_ROUTING_LAYER) == $high }]
  report $good signal_layers "$low to $high (flow: $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER))" \
    "within Metal1 to Metal5, top Metal5"
}

# Power grid
puts "\nPower grid"
set straps [dict create]
set memory_vias [dict create]
foreach net_name {VDD VSS} {
  check "grid_$net_name" {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      error "no net $net_name"
    }
    set layers {}
    set off_layer 0
    set metal1_upright 0
    set metal5_off_memory 0
    set full_height 0
    set topmetal2_inside 0
    dict set memory_vias $net_name {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          if { [[$via getBottomLayer] getName] == "Metal4" } {
            dict lappend memory_vias $net_name [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
              [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        dict incr layers $layer
        set x0 [um [$box xMin]]
        set y0 [um [$box yMin]]
        set x1 [um [$box xMax]]
        set y1 [um [$box yMax]]
        if { $layer ni $supply_layers } {
          incr off_layer
        }
        if { $layer == "Metal1" && ($y1 - $y0) > ($x1 - $x0) } {
          incr metal1_upright
        }
        if { $layer == "Metal5" } {
          set over 0
          foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if { $x0 >= $kx0 && $x1 <= $kx1 && $y0 >= $ky0 && $y1 <= $ky1 } {
              set over 1
            }
          }
          if { !$over } {
            incr metal5_off_memory
          }
        }
        if { $layer == "TopMetal1" && $y0 <= $core_y0 && $y1 >= $core_y1 } {
          incr full_height
        }
        if { $layer == "TopMetal2" && $y1 > $core_y0 && $y0 < $core_y1 } {
          incr topmetal2_inside
        }
      }
    }
    dict set straps $net_name $full_height
    report [expr { $off_layer == 0 }] "${net_name}_layers" "$layers" "only $supply_layers"
    report [expr { $metal1_upright == 0 }] "${net_name}_metal1" "$metal1_upright Metal1 shapes that are not row rails" 0
    report [expr { $metal5_off_memory == 0 }] "${net_name}_metal5" "$metal5_off_memory Metal5 straps off the memories" 0
    report [expr { $full_height >= 20 }] "${net_name}_topmetal1" "$full_height TopMetal1 straps over the full height" \
      "at least 20"
    report [expr { $topmetal2_inside == 0 && [dict get $layers TopMetal2] >= 2 }] "${net_name}_topmetal2" \
      "[dict get $layers TopMetal2] TopMetal2 shapes, $topmetal2_inside over the core rows" \
      "north and south edges only"
  }
}

# Every supply pin of every memory lands on a Metal4 to Metal5 via of its net
check memory_supplies {
  set missing {}
  set landed 0
  dict for {slot inst} $memories {
    set box [$inst getBBox]
    set mirrored [expr { [$inst getOrient] == "MX" }]
    foreach pin_name {VDD! VDDARRAY! VSS!} {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      set net_name [expr { $net == "NULL" ? "" : [$net getName] }]
      if { $net_name ni {VDD VSS} } {
        lappend missing "$slot/$pin_name unconnected"
        continue
      }
      set vias [dict get $memory_vias $net_name]
      set shapes 0
      set reached 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          incr shapes
          set x0 [expr { [um [$box xMin]] + [um [$shape xMin]] }]
          set x1 [expr { [um [$box xMin]] + [um [$shape xMax]] }]
          if { $mirrored } {
            set y0 [expr { [um [$box yMax]] - [um [$shape yMax]] }]
            set y1 [expr { [um [$box yMax]] - [um [$shape yMin]] }]
          } else {
            set y0 [expr { [um [$box yMin]] + [um [$shape yMin]] }]
            set y1 [expr { [um [$box yMin]] + [um [$shape yMax]] }]
          }
          foreach via $vias {
            lassign $via vx vy
            if { $vx > $x0 && $vx < $x1 && $vy > $y0 && $vy < $y1 } {
              incr reached
              break
            }
          }
        }
      }
      if { $reached < $shapes } {
        lappend missing "$slot/$pin_name [expr { $shapes - $reached }] of $shapes shapes unreached"
      } else {
        incr landed $shapes
      }
    }
  }
  report [expr { [llength $missing] == 0 }] memory_supplies \
    "$landed pin shapes reached, [llength $missing] pins short [lrange $missing 0 3]" "every VDD!, VDDARRAY! and VSS! shape"
}

# Connectivity of the grid with its memories, in a session of its own on the
# floorplan database, and of the placed cells once they sit on the rows
check grid_connected {
  set script [file tempfile script_name check_grid.tcl]
  puts $script "read_db {$::env(CHECK_GRID_ODB)}"
  puts $script "foreach net {VDD VSS} { if {\[catch {check_power_grid -net \$net}\]} { puts \"GRID FAIL \$net\" } else { puts \"GRID PASS \$net\" } }"
  close $script
  set log [exec [info nameofexecutable] -no_init -no_splash -exit $script_name 2>@1]
  file delete $script_name
  foreach net_name {VDD VSS} {
    report [regexp "GRID PASS $net_name" $log] "grid_connected_$net_name" "check_power_grid on the floorplan database" \
      "all shapes connected"
  }
}
check supply_pins {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getName] ni {VDD VSS} } {
          incr open
        }
      }
    }
  }
  report [expr { $open == 0 }] supply_pins "$open supply pins off VDD and VSS" 0
}
if { $legal } {
  foreach net_name {VDD VSS} {
    check "cells_connected_$net_name" {
      report [expr { ![catch { check_power_grid -net $net_name }] }] "cells_connected_$net_name" "check_power_grid" \
        "all shapes connected"
    }
  }
} else {
  lappend unchecked "cells on the grid: check_power_grid needs legalized cells, so it runs on the detailed placement only"
}

# Chip taps named in the sign-off configuration lie on TopMetal2 of their net,
# five a rail, alternating between the north and south edges
check chip_taps {
  set handle [open $::env(CHECK_SIGNOFF)]
  set text [read $handle]
  close $handle
  set bad {}
  foreach net_name {VDD VSS} {
    if { ![regexp -line "^sources\\.$net_name\\s*=(.*)\$" $text -> list] } {
      error "no power.sources for $net_name"
    }
    set taps [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list]
    set sides {}
    foreach {all layer x y} $taps {
      set on 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if { ![$box isVia] && [[$box getTechLayer] getName] == $layer &&
               $x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]] } {
            set on 1
          }
        }
      }
      if { !$on || $layer != "TopMetal2" } {
        lappend bad "$net_name ($x, $y)"
      }
      lappend sides [expr { $y > ($core_y0 + $core_y1) / 2 ? "N" : "S" }]
    }
    set alternating [expr { [llength $sides] == 5 }]
    for { set i 1 } { $i < [llength $sides] } { incr i } {
      if { [lindex $sides $i] == [lindex $sides [expr { $i - 1 }]] } {
        set alternating 0
      }
    }
    report [expr { $alternating }] "taps_$net_name" "[llength $sides] taps, sides [join $sides {}]" "5 taps alternating N and S"
  }
  report [expr { [llength $bad] == 0 }] chip_taps "[llength $bad] taps off their TopMetal2 wire $bad" 0
}

# Scan
puts "\nScan"
check scan_flops {
  set flops {}
  foreach cell [all_registers -cells -edge_triggered] {
    if { ![[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      lappend flops $cell
    }
  }
  set plain {}
  set open_pins 0
  foreach cell $flops {
    set inst [sta::sta_to_db_inst $cell]
    set scan_in [$inst findITerm SCD]
    set scan_enable [$inst findITerm SCE]
    if { $scan_in == "NULL" || $scan_enable == "NULL" } {
      lappend plain "[get_full_name $cell] ([[$inst getMaster] getName])"
      continue
    }
    if { [$scan_in getNet] == "NULL" || [$scan_enable getNet] == "NULL" } {
      incr open_pins
    }
  }
  report [expr { [llength $flops] > 0 && [llength $plain] == 0 }] scan_flops \
    "[llength $flops] registers, [llength $plain] without scan [lrange $plain 0 3]" "every register a scan flop"
  report [expr { $open_pins == 0 }] scan_pins "$open_pins scan flops with an open SCD or SCE" 0
  set latches [lmap cell [all_registers -cells -level_sensitive] { get_full_name $cell }]
  report 1 latches "[llength $latches]: $latches"
}

# Clock gates, latches and the stagger delay line must survive the flow: the
# placed database holds as many as the floorplan netlist, and every memory
# port keeps its gate. Scan insertion adds gate copies (NAME_groupN, each
# beside its original) and lockup latches (scan_chainN_lockupM), which are
# counted apart.
check clock_cells {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(CHECK_START_ODB)
  foreach {name pattern added} {clock_gates sg13g2_slgcp_* *_group[0-3] latches sg13g2_dl[hl]* scan_chain*_lockup* \
                                delay_cells sg13g2_dlygate* {}} {
    set counts {}
    set extra 0
    set orphans 0
    foreach this_block [list [[$start_db getChip] getBlock] $block] {
      set count 0
      foreach inst [$this_block getInsts] {
        if { ![string match $pattern [[$inst getMaster] getName]] } {
          continue
        }
        if { $this_block == $block && $added != "" && [string match $added [$inst getName]] } {
          incr extra
          if { $name == "clock_gates" && [$block findInst [regsub {_group[0-3]$} [$inst getName] ""]] == "NULL" } {
            incr orphans
          }
          continue
        }
        incr count
      }
      lappend counts $count
    }
    lassign $counts before after
    set enough [expr { $name != "clock_gates" || $after >= 28 }]
    report [expr { $before == $after && $after > 0 && $enough && $orphans == 0 }] "${name}_kept" \
      "$after placed, $before in the floorplan netlist, $extra added by scan insertion, $orphans without their original" \
      [expr { $name == "clock_gates" ? "as many as before, at least 28" : "as many as before" }]
  }
}
lappend unchecked "scan chains: held to their rules by scripts/check_chains.tcl (make check-chains), not here"

# Verdict
puts ""
foreach item $unchecked {
  puts "NOT CHECKED  $item"
}
puts "check_floorplan: $passes passed, $failures failed, [llength $unchecked] not checked"
if { $failures > 0 } {
  exit 1
}
