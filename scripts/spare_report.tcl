# Spare cell report

foreach variable {SPARE_ODB SLOW_LIB_FILES} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    puts "FAIL  setup: $variable is not set"
    exit 1
  }
}
foreach file [list $::env(SPARE_ODB) {*}$::env(SLOW_LIB_FILES)] {
  if { ![file readable $file] } {
    puts "FAIL  setup: cannot read $file"
    exit 1
  }
}

# Load the database
puts "Reading $::env(SPARE_ODB)"
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# Group the spares by cluster
set clusters [dict create]
set kinds [dict create]
set faults {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { ![regexp {^spare_(.+)_(\d+)_([a-z0-9]+)(\d)$} [$inst getName] -> region index kind number] } {
    continue
  }
  set spare_area [expr { $spare_area + $area }]
  dict lappend clusters "$region $index" $inst
  dict incr kinds "$kind [$master getName]"

  # Check the pins: inputs on a tie cell, outputs open
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] } {
      if { $net == "NULL" || [$net getFirstOutput] == "NULL" ||
           ![string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]] } {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
      }
    } elseif { [$iterm isOutputSignal] && $kind != "tielo" && $net != "NULL" } {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
}
if { [dict size $clusters] == 0 } {
  puts "FAIL  spares: no spare cells in $::env(SPARE_ODB)"
  exit 1
}

# List the clusters
puts "\nClusters (centre of the cells' boxes, um)"
set centres {}
foreach key [lsort -dictionary [dict keys $clusters]] {
  set insts [dict get $clusters $key]
  set sum_x 0.0
  set sum_y 0.0
  set counts [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    regexp {_([a-z0-9]+)\d$} [$inst getName] -> kind
    dict incr counts $kind
  }
  set centre [list [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }]]
  lappend centres $centre
  puts [format "  %-22s %8.1f %8.1f  %s" [join $key _] {*}$centre [join [lmap {kind count} $counts { format "%s %d" $kind $count }] ", "]]
}

# Count them by kind
puts "\nCells by kind"
set total 0
foreach key [lsort -dictionary [dict keys $kinds]] {
  puts [format "  %-8s %-18s %5d" {*}$key [dict get $kinds $key]]
  incr total [dict get $kinds $key]
}
puts [format "  %-27s %5d" total $total]

# Measure the distance from each register to its nearest cluster
set farthest {0.0 ""}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set gap [tcl::mathfunc::min {*}[lmap centre $centres { expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) } }]]
  if { $gap > [lindex $farthest 0] } {
    set farthest [list $gap [$inst getName]]
  }
}

puts ""
puts [format "Clusters %d, spare cells %d" [dict size $clusters] $total]
puts [format "Spare area %.1f um2 of %.1f um2 of standard cells (%.2f%%)" $spare_area $cell_area \
  [expr { 100.0 * $spare_area / $cell_area }]]
puts [format "Farthest register %.1f um from a cluster (%s)" {*}$farthest]
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
if { [llength $faults] > 0 } {
  puts "FAIL  spares: [llength $faults] pins neither tied nor open"
  exit 1
}
puts "spare_report: every spare input tied, every output open"
