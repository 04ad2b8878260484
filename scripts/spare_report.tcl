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
set used_spares [dict create]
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

  # A spare that drives a net has been taken by a metal change
  set used 0
  if { $kind != "tielo" } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set used 1
      }
    }
  }
  if { $used } {
    dict lappend used_spares "$kind [$master getName]" [$inst getName]
  }

  # Check the pins: inputs tied and outputs open, or every input driven once used
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] } {
      continue
    }
    set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
    if { $used } {
      if { $driver == "NULL" && ($net == "NULL" || [llength [$net getBTerms]] == 0) } {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is used but not driven"
      }
    } elseif { $driver == "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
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

# List the spares that a metal change has taken
set used_total 0
if { [dict size $used_spares] > 0 } {
  puts "\nSpares in use"
  foreach key [lsort -dictionary [dict keys $used_spares]] {
    set names [dict get $used_spares $key]
    puts [format "  %-8s %-18s %5d  %s" {*}$key [llength $names] [join $names " "]]
    incr used_total [llength $names]
  }
}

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
puts [format "Clusters %d, spare cells %d, %d of them in use" [dict size $clusters] $total $used_total]
puts [format "Spare area %.1f um2 of %.1f um2 of standard cells (%.2f%%)" $spare_area $cell_area \
  [expr { 100.0 * $spare_area / $cell_area }]]
puts [format "Farthest register %.1f um from a cluster (%s)" {*}$farthest]
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
if { [llength $faults] > 0 } {
  puts "FAIL  spares: [llength $faults] pins neither tied nor open, nor driven on a spare in use"
  exit 1
}
puts "spare_report: every free spare input tied and output open, every input of a spare in use driven"
