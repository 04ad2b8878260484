# Netlist dump for the change planner
proc dump_block {block path} {
  set out [open $path w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $out "T [$bterm getName] [$bterm getIoType] $net_name"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set x -1
      set y -1
    }
    puts $out "I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      puts $out "P [[$iterm getMTerm] getName] [$iterm getIoType] [$net getSigType] [$net getName]"
    }
  }
  close $out
}
