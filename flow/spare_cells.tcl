# Spare cells

namespace eval spare {}

# Share these with the procs below. The flow sources this file inside a
# proc, where a plain set would leave them local.
global spare_dbu spare_keepouts spare_core_box spare_margin_x spare_margin_y

set spare_block [ord::get_db_block]
set spare_dbu [expr { double([$spare_block getDbUnitsPerMicron]) }]

# Mix of one cluster, as kind, master and count
set spare::mix {
  nand2 sg13g2_nand2_1 2
  nand3 sg13g2_nand3_1 1
  nor2 sg13g2_nor2_1 2
  nor3 sg13g2_nor3_1 1
  inv sg13g2_inv_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  buf sg13g2_buf_2 1
  flop sg13g2_sdfrbpq_1 1
}
set spare_tie_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_tie_fanout 8

# Largest Manhattan distance from a register's centre to a cluster centre, um
set spare_reach 200.0

# Initial cluster count, shared out by register count
set spare_initial_clusters 20

# Check the masters
foreach {kind name count} $spare::mix {
  if { [[ord::get_db] findMaster $name] == "NULL" } {
    utl::error FLW 993 "Spare master $name is not in the library."
  }
  if { [info exists ::env(DONT_USE_CELLS)] && $name in $::env(DONT_USE_CELLS) } {
    utl::error FLW 993 "Spare master $name is in DONT_USE_CELLS."
  }
}

# Region of a register, from its top-level unit
proc spare::region { name } {
  foreach {pattern region} {
    lane0/* lane0 lane1/* lane1 dispatch/* dispatch control/* control
    bank?/* bank live/* live sweep/ctrl/* sweep/ctrl sweep/g_extract* sweep/extract
    sweep/packer/* sweep/packer sweep/rec/* sweep/rec sweep/unload/* sweep/unload
    bulk_in/* bulk_in bulk_out/* bulk_out u_mbist_ctrl/* bist u_clock_ctrl/* clock
  } {
    if { [string match $pattern $name] } {
      return [expr { $region == "bank" ? [lindex [split $name /] 0] : $region }]
    }
  }
  return ""
}

# Gather the registers by region, centres in um
set spare_points [dict create]
set spare_register_count 0
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set region [spare::region [$inst getName]]
  if { $region == "" } {
    utl::error FLW 994 "Register [$inst getName] belongs to no spare region."
  }
  set box [$inst getBBox]
  dict lappend spare_points $region [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu }]]
  incr spare_register_count
}
puts "Spare cells: $spare_register_count registers in [dict size $spare_points] regions"

# Collect the keep-out boxes in um: macros with their halos and every
# placement blockage. The channels beside the memory rows carry partial
# blockages and are already full of the sweep control's and the live path's
# cells, and detailed placement moved spares put there by up to 328 um.
set spare_keepouts {}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / $spare_dbu } }]
}
foreach inst [$spare_block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo 10.0
    lappend spare_keepouts [list [expr { [$box xMin] / $spare_dbu - $halo }] [expr { [$box yMin] / $spare_dbu - $halo }] \
      [expr { [$box xMax] / $spare_dbu + $halo }] [expr { [$box yMax] / $spare_dbu + $halo }]]
  }
}
set spare_core [$spare_block getCoreArea]
set spare_core_box [lmap value [list [$spare_core xMin] [$spare_core yMin] [$spare_core xMax] [$spare_core yMax]] {
  expr { $value / $spare_dbu }
}]

# Room kept around a cluster centre, half the cluster's size
set spare_margin_x 16.0
set spare_margin_y 8.0

proc spare::blocked { point } {
  global spare_keepouts spare_core_box spare_margin_x spare_margin_y
  lassign $point x y
  lassign $spare_core_box left bottom right top
  if { $x - $spare_margin_x < $left || $x + $spare_margin_x > $right ||
       $y - $spare_margin_y < $bottom || $y + $spare_margin_y > $top } {
    return 1
  }
  foreach box $spare_keepouts {
    lassign $box x0 y0 x1 y1
    if { $x + $spare_margin_x > $x0 && $x - $spare_margin_x < $x1 &&
         $y + $spare_margin_y > $y0 && $y - $spare_margin_y < $y1 } {
      return 1
    }
  }
  return 0
}

# Move a point to the nearest free spot, trying the edges of the boxes and
# the core that it touches, twice over for spots between abutting boxes
proc spare::free_spot { point } {
  global spare_keepouts spare_core_box spare_margin_x spare_margin_y
  if { ![spare::blocked $point] } {
    return $point
  }
  set candidates [list $point]
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set next {}
    foreach candidate $candidates {
      lassign $candidate x y
      lassign $spare_core_box left bottom right top
      lappend next [list [expr { max($x, $left + $spare_margin_x + 0.1) }] [expr { max($y, $bottom + $spare_margin_y + 0.1) }]]
      lappend next [list [expr { min($x, $right - $spare_margin_x - 0.1) }] [expr { min($y, $top - $spare_margin_y - 0.1) }]]
      foreach box $spare_keepouts {
        lassign $box x0 y0 x1 y1
        if { $x + $spare_margin_x > $x0 && $x - $spare_margin_x < $x1 &&
             $y + $spare_margin_y > $y0 && $y - $spare_margin_y < $y1 } {
          lappend next [list [expr { $x0 - $spare_margin_x - 0.1 }] $y] [list [expr { $x1 + $spare_margin_x + 0.1 }] $y] \
            [list $x [expr { $y0 - $spare_margin_y - 0.1 }]] [list $x [expr { $y1 + $spare_margin_y + 0.1 }]]
        }
      }
    }
    set best ""
    foreach candidate $next {
      if { ![spare::blocked $candidate] } {
        set distance [spare::distance $point $candidate]
        if { $best == "" || $distance < [lindex $best 0] } {
          set best [list $distance $candidate]
        }
      }
    }
    if { $best != "" } {
      return [lindex $best 1]
    }
    set candidates [lsort -unique $next]
  }
  utl::error FLW 995 "No free spot for a spare cluster near $point um."
}

proc spare::distance { first second } {
  return [expr { abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]) }]
}

# Lloyd's k-means from given seeds
proc spare::kmeans { points centres } {
  for { set round 0 } { $round < 30 } { incr round } {
    set sums [lrepeat [llength $centres] {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set nearest 0
      set best ""
      set index 0
      foreach centre $centres {
        set distance [expr { ($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2 }]
        if { $best == "" || $distance < $best } {
          set best $distance
          set nearest $index
        }
        incr index
      }
      lassign [lindex $sums $nearest] sum_x sum_y count
      lset sums $nearest [list [expr { $sum_x + $x }] [expr { $sum_y + $y }] [incr count]]
    }
    set moved 0.0
    set next {}
    foreach centre $centres sum $sums {
      lassign $sum sum_x sum_y count
      if { $count == 0 } {
        lappend next $centre
        continue
      }
      set mean [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
      set moved [expr { max($moved, [spare::distance $centre $mean]) }]
      lappend next $mean
    }
    set centres $next
    if { $moved < 0.5 } {
      break
    }
  }
  return $centres
}

# Seed k centres: the point nearest the mean, then the farthest point from
# those chosen so far
proc spare::seeds { points count } {
  set mean_x 0.0
  set mean_y 0.0
  foreach point $points {
    set mean_x [expr { $mean_x + [lindex $point 0] / [llength $points] }]
    set mean_y [expr { $mean_y + [lindex $point 1] / [llength $points] }]
  }
  set gaps [lmap point $points { spare::distance $point [list $mean_x $mean_y] }]
  set first [lsearch -exact -real $gaps [tcl::mathfunc::min {*}$gaps]]
  set seeds [list [lindex $points $first]]
  set gaps [lmap point $points { spare::distance $point [lindex $seeds 0] }]
  while { [llength $seeds] < $count } {
    set far [lsearch -exact -real $gaps [tcl::mathfunc::max {*}$gaps]]
    set seed [lindex $points $far]
    lappend seeds $seed
    set gaps [lmap point $points gap $gaps { expr { min($gap, [spare::distance $point $seed]) } }]
  }
  return $seeds
}

# Share the clusters out by register count, one at least per region
set spare_centres [dict create]
dict for {region points} $spare_points {
  set count [expr { max(1, round($spare_initial_clusters * [llength $points] / double($spare_register_count))) }]
  set count [expr { min($count, [llength $points]) }]
  set centres [spare::kmeans $points [spare::seeds $points $count]]
  dict set spare_centres $region [lmap centre $centres { spare::free_spot $centre }]
}

# Add a cluster where a register lies beyond reach. The new centre is the
# mean of its region's registers within reach of the farthest one, which is
# always within reach of it. A register that a free spot leaves beyond reach
# is reported and left.
set spare_registers {}
set spare_gaps {}
set all_centres [concat {*}[dict values $spare_centres]]
dict for {region points} $spare_points {
  foreach point $points {
    lappend spare_registers [list $region $point]
    lappend spare_gaps [tcl::mathfunc::min {*}[lmap centre $all_centres { spare::distance $point $centre }]]
  }
}
set spare_added 0
while { [tcl::mathfunc::max {*}$spare_gaps] > $spare_reach } {
  set worst [lsearch -exact -real $spare_gaps [tcl::mathfunc::max {*}$spare_gaps]]
  lassign [lindex $spare_registers $worst] region point
  set sum_x 0.0
  set sum_y 0.0
  set near 0
  foreach other [dict get $spare_points $region] {
    if { [spare::distance $point $other] <= $spare_reach } {
      set sum_x [expr { $sum_x + [lindex $other 0] }]
      set sum_y [expr { $sum_y + [lindex $other 1] }]
      incr near
    }
  }
  set centre [spare::free_spot [list [expr { $sum_x / $near }] [expr { $sum_y / $near }]]]
  if { [spare::distance $point $centre] > $spare_reach } {
    set centre [spare::free_spot $point]
  }

  # Leave a register that no free spot reaches with the nearest cluster,
  # adding one at that spot only when none stands within half the reach
  set nearest [tcl::mathfunc::min {*}[lmap other [concat {*}[dict values $spare_centres]] { spare::distance $centre $other }]]
  if { [spare::distance $point $centre] > $spare_reach && $nearest <= $spare_reach / 2 } {
    utl::warn FLW 996 [format "Register at %.1f %.1f um of %s stays %.1f um from a spare cluster." \
      {*}$point $region [lindex $spare_gaps $worst]]
    lset spare_gaps $worst 0.0
    continue
  }
  dict lappend spare_centres $region $centre
  incr spare_added
  set spare_gaps [lmap entry $spare_registers gap $spare_gaps {
    expr { min($gap, [spare::distance [lindex $entry 1] $centre]) }
  }]
  if { [lindex $spare_gaps $worst] > $spare_reach } {
    utl::warn FLW 996 [format "Register at %.1f %.1f um of %s stays %.1f um from a spare cluster." \
      {*}$point $region [lindex $spare_gaps $worst]]
    lset spare_gaps $worst 0.0
  }
  if { $spare_added > 100 } {
    utl::error FLW 995 "Spare clusters do not cover the registers after 100 additions."
  }
}
puts "Spare cells: [llength [concat {*}[dict values $spare_centres]]] clusters, $spare_added of them added for reach"

# Place a cell of a cluster. The cells stand in three rows of about 30 um
# around the centre, and detailed placement legalizes them.
proc spare::add { block master name centre slot } {
  global spare_dbu
  lassign $slot column row
  set inst [odb::dbInst_create $block $master $name]
  set x [expr { round(([lindex $centre 0] - 15.0 + $column) * $spare_dbu) }]
  set y [expr { round(([lindex $centre 1] + ($row - 1) * 3.78 - 1.89) * $spare_dbu) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Build the clusters with their tie cells
set spare_cells 0
dict for {region centres} $spare_centres {
  set index 0
  foreach centre $centres {
    set prefix "spare_[string map {/ _} $region]_$index"
    set slot {0.0 0}
    set inputs {}
    foreach {kind name count} $spare::mix {
      set master [[ord::get_db] findMaster $name]
      for { set n 0 } { $n < $count } { incr n } {
        set inst [spare::add $spare_block $master $prefix\_$kind$n $centre $slot]
        incr spare_cells
        lset slot 0 [expr { [lindex $slot 0] + [$master getWidth] / $spare_dbu + 0.96 }]
        if { [lindex $slot 0] > 30.0 } {
          set slot [list 0.0 [expr { [lindex $slot 1] + 1 }]]
        }
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            lappend inputs $iterm
          }
        }
      }
    }

    # Tie the inputs low, a tie cell to every eight pins
    set tie_index 0
    for { set first 0 } { $first < [llength $inputs] } { incr first $spare_tie_fanout } {
      set tie [spare::add $spare_block $spare_tie_master $prefix\_tielo$tie_index $centre $slot]
      lset slot 0 [expr { [lindex $slot 0] + [$spare_tie_master getWidth] / $spare_dbu + 0.96 }]
      set net [odb::dbNet_create $spare_block $prefix\_tielo$tie_index\_net]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr { $first + $spare_tie_fanout - 1 }]] {
        $iterm connect $net
      }
      incr tie_index
    }
    incr index
  }
}

# Connect the supplies of the spares, ahead of dont_touch, which global
# connection skips
global_connect

# Keep repair and resizing off the spares. The flops are left free of
# dont_touch because the clock tree builder stops on a dont_touch flop. With
# the clock tied and Q open they lie on no timing path, and their inputs are
# on dont_touch nets, so repair has nothing to change there.
set_dont_touch [get_cells -filter "ref_name != sg13g2_sdfrbpq_1" spare_*]
set_dont_touch [get_nets spare_*]
puts "Spare cells: $spare_cells cells and [llength [get_cells spare_*_tielo*]] tie cells placed"
