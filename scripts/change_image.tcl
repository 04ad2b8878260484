# Picture of a metal change

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Frame the cells on the changed nets. select works only in the GUI, so run
# this with openroad -gui under an offscreen Qt platform.
set stream [open $::env(IMAGE_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream
set xs {}
set ys {}
set shown 0
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getSigType] == "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  select -type Net -name $name -highlight 0
  incr shown
}
if { $shown == 0 } {
  puts "FAIL  no changed net found in $::env(IMAGE_ODB)"
  exit 1
}
set margin [expr { 20 * $dbu }]
set area [list [expr { ([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu) }] \
  [expr { ([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu) }] \
  [expr { ([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu) }] \
  [expr { ([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu) }]]

# Show only the highlighted nets over the cells
save_image -area $area -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE_PNG)
puts "Wrote $::env(IMAGE_PNG), $shown changed nets highlighted in [join $area { }] um"
exit
