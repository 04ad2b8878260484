# Metal-only change on release 1.2's layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/netlist_dump.tcl

foreach variable {BASE_RESULTS NEW_NETLIST_ODB PROJECT_DIR} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    utl::error FLW 970 "$variable is not set."
  }
}
set base_odb $::env(BASE_RESULTS)/6_final.odb
set base_sdc $::env(BASE_RESULTS)/6_final.sdc
set base_chains $::env(BASE_RESULTS)/scan_chains.txt
foreach file [list $base_odb $base_sdc $base_chains $::env(NEW_NETLIST_ODB)] {
  if { ![file readable $file] } {
    utl::error FLW 971 "Cannot read $file."
  }
}
set work $::env(OBJECTS_DIR)/metal_change
file mkdir $work

# Dump the new netlist in a process of its own
set script $work/new_dump.tcl
set stream [open $script w]
puts $stream "source $::env(FLOW_DIR)/netlist_dump.tcl"
puts $stream "read_db $::env(NEW_NETLIST_ODB)"
puts $stream "dump_block \[ord::get_db_block\] $work/new.dump"
close $stream
file delete $work/new.dump
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
if { ![file exists $work/new.dump] } {
  utl::error FLW 972 "The new netlist was not dumped."
}

# Load release 1.2 and dump it
file copy -force $base_odb $::env(RESULTS_DIR)/6_0_base.odb
file copy -force $base_sdc $::env(RESULTS_DIR)/6_0_base.sdc
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
dump_block $block $work/base.dump

# Find spare outputs under held Metal2 wires
set covered $work/spare_cover.txt
file delete $covered
exec $::env(OPENROAD_EXE) -python -no_splash -exit $::env(PROJECT_DIR)/scripts/spare_cover.py $base_odb $covered \
  >@ stdout 2>@ stderr
if { ![file exists $covered] } {
  utl::error FLW 964 "The spare cover scan wrote no list."
}

# Plan the change onto the spares
set edits $work/edits.tcl
file delete $edits
exec python3 $::env(PROJECT_DIR)/scripts/eco_diff.py --base $work/base.dump --new $work/new.dump \
  --liberty [lindex $::env(SLOW_LIB_FILES) 0] --edits $edits --report $::env(REPORTS_DIR)/6_0_metal_change.rpt \
  --chains $base_chains --chains-out $::env(RESULTS_DIR)/scan_chains.txt --work $work --covered $covered \
  >@ stdout 2>@ stderr
if { ![file exists $edits] } {
  utl::error FLW 973 "The change planner wrote no edits."
}

# Record every net's pins before the change
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins $block]
set placements {}
foreach inst [$block getInsts] {
  lappend placements [$inst getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}

# Apply the edits
proc eco_create_net { block name } {
  if { [$block findNet $name] != "NULL" } {
    utl::error FLW 974 "Net $name exists already."
  }
  odb::dbNet_create $block $name
}

proc eco_iterm { block inst_name pin } {
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 975 "No instance $inst_name."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 976 "No pin $pin on $inst_name."
  }
  return $iterm
}

proc eco_move_pin { block inst_name pin old_name new_name } {
  set iterm [eco_iterm $block $inst_name $pin]
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getName] != $old_name } {
    utl::error FLW 977 "$inst_name/$pin is not on $old_name."
  }
  set target [$block findNet $new_name]
  if { $target == "NULL" } {
    utl::error FLW 978 "No net $new_name."
  }
  $iterm disconnect
  $iterm connect $target
}

proc eco_connect { block inst_name pin net_name } {
  set iterm [eco_iterm $block $inst_name $pin]
  set target [$block findNet $net_name]
  if { $target == "NULL" } {
    utl::error FLW 979 "No net $net_name."
  }
  # Spares and their tie nets are dont_touch until a change uses them
  set inst [$iterm getInst]
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
  }
  set net [$iterm getNet]
  if { $net != "NULL" } {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
  }
  $iterm connect $target
}

source $edits

# Free tie nets that lost every load
set freed 0
foreach net [$block getNets] {
  if { [string match spare_*_tielo*_net [$net getName]] && [llength [$net getITerms]] == 1 } {
    [[lindex [$net getITerms] 0] getInst] setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr freed
  }
}
puts "Metal change: $freed spare tie nets with no load left removed"

# Check that nothing moved or changed master
set index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [lindex $placements $index] != $name || [lindex $placements [expr { $index + 1 }]] != [$inst getLocation] \
         || [lindex $placements [expr { $index + 2 }]] != [$inst getOrient] \
         || [lindex $placements [expr { $index + 3 }]] != [[$inst getMaster] getName] } {
    utl::error FLW 969 "Instance $name moved or changed during the metal change."
  }
  incr index 4
}

# Remove the wires of the nets whose pins changed
set after [net_pins $block]
set changed_nets {}
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $pins } {
    continue
  }
  set net [$block findNet $name]
  lappend changed_nets $net
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
set removed 0
dict for {name pins} $before {
  if { ![dict exists $after $name] } {
    incr removed
  }
}
puts "Metal change: [llength $changed_nets] nets changed or added, $removed removed"

# Route the changed nets globally
# Global routing skips every net that has wires and keeps its guides, so only
# the changed nets get new guides. Incremental global routing gave no guides
# to nets that had only lost a pin. Steer the changed nets onto Metal2 and
# Metal3: routed freely up to Metal5, eight long nets broke the antenna rule,
# and a diode, the usual repair, would change the base layers. Held to Metal2
# and Metal3 alone, detailed routing could not pass the supply via stacks.
source $::env(FASTROUTE_TCL)
foreach layer {Metal2 Metal3} {
  set_global_routing_layer_adjustment $layer 0.0
}
foreach layer {Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $::env(METAL_CHANGE_UPPER_ADJUSTMENT)
}
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/6_0_metal_change_congestion.rpt
foreach net $changed_nets {
  if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    utl::error FLW 968 "Changed net [$net getName] has no guides."
  }
}

# Route in detail, holding the unchanged nets
# The router lays again any net that has guides, and on run r23's database
# it laid 97 unchanged nets again and left clock trunks with the
# double-width rule open. A net without guides keeps its wires, so the
# unchanged nets lose their guides. Changed nets still in a violation after
# a pass lose their wires, get new guides and are routed again. The flow's
# layer range is set again first, since the router checks every guide
# against it.
source $::env(FASTROUTE_TCL)
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch -exact $changed_nets $net] >= 0 } {
    continue
  }
  $net clearGuides
  incr held
}
puts "Metal change: wires of $held unchanged nets held"
set changed_names [lmap net $changed_nets { $net getName }]
# The router keeps its markers between calls in one process: each report
# repeats every marker of the reports before it and then adds its own (in
# trial m7 the three reports held 160, 318 and 476 markers, the second and
# third starting with the whole text of the one before). Only the part after
# the previous report's text is this pass's.
set drc_previous ""
proc drc_own_text { text } {
  upvar drc_previous previous
  set own $text
  if { $previous != "" } {
    if { [string first $previous $text] != 0 } {
      utl::error FLW 961 "A routing report does not start with the report before it."
    }
    set own [string range $text [string length $previous] end]
  }
  set previous $text
  return $own
}
for { set attempt 1 } { 1 } { incr attempt } {
  set drc_report $::env(REPORTS_DIR)/6_0_metal_change_drc_$attempt.rpt
  file delete $drc_report
  log_cmd detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(METAL_CHANGE_ROUTE_ITERATIONS) -verbose 1
  if { ![file exists $drc_report] } {
    utl::error FLW 967 "Detailed routing wrote no report at $drc_report."
  }
  set stream [open $drc_report]
  set text [drc_own_text [read $stream]]
  close $stream
  # Count violations by the nets in them. One between held wires alone is
  # not the change's, and the router does not see double-width rule
  # spacing on held clock wires as the sign-off rule does (128 of them on
  # run r23's database), so only changed nets are routed again.
  set names {}
  set ties {}
  set violations 0
  set held_only 0
  foreach item [lrange [split [string map [list "violation type:" "\x01"] $text] "\x01"] 1 end] {
    set sources [regexp -all -inline {net:\S+} $item]
    set changed_sources {}
    set held_ties {}
    foreach source $sources {
      set name [string range $source 4 end]
      if { $name in $changed_names } {
        lappend changed_sources $name
      } elseif { [string match spare_*_tielo*_net $name] } {
        lappend held_ties $name
      }
    }
    if { [llength $changed_sources] == 0 } {
      incr held_only
      continue
    }
    incr violations
    lappend names {*}$changed_sources
    lappend ties {*}$held_ties
  }
  set names [lsort -unique $names]
  set ties [lsort -unique $ties]
  puts "Metal change: pass $attempt left $violations routing violations on [llength $names] changed nets,\
    and $held_only between held wires alone"
  if { $violations == 0 || $attempt >= $::env(METAL_CHANGE_ROUTE_ATTEMPTS) } {
    break
  }
  # A held spare tie wire can lie over the only access of a spare output
  # that the change uses: in trial m5 the tie net of four unused spares ran
  # on Metal2 over the output pin of spare_bank6_1_o21ai0, and routing the
  # changed net again could not clear the short. The tie net of a violation
  # with a changed net is laid again with it; it joins only spare inputs and
  # its tie cell, so this rewires metal only.
  foreach name $ties {
    set net [$block findNet $name]
    lappend changed_nets $net
    lappend changed_names $name
    lappend names $name
    puts "Metal change: held spare tie net $name laid again with the changed nets"
  }
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
  }
  foreach layer {Metal2 Metal3} {
    set_global_routing_layer_adjustment $layer 0.0
  }
  foreach layer {Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $::env(METAL_CHANGE_UPPER_ADJUSTMENT)
  }
  global_route -congestion_iterations 50 -allow_congestion
  source $::env(FASTROUTE_TCL)
}
global_connect

# List the changed nets over the antenna ratio
proc antenna_nets { names } {
  set found {}
  foreach name $names {
    if { [check_antennas -net $name] > 0 } {
      lappend found $name
    }
  }
  return $found
}
set antenna_names [antenna_nets $changed_names]
puts "Metal change: [llength $antenna_names] changed nets over the antenna ratio after detailed routing:\
  [join $antenna_names { }]"

# Repair them with layer jumpers
# repair_antennas inserts jumpers only in global routes and skips the step
# whenever any net of the block has detailed wires, so the held wires are
# detached for the global routing and put back before detailed routing. The
# violating nets lose their wires and are routed again on the jumper guides,
# and every other net loses the guides that this global routing gave it.
if { [llength $antenna_names] > 0 } {
  write_db $work/before_jumpers.odb
  set instances [llength [$block getInsts]]
  foreach name $antenna_names {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
  }
  set detached {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire == "NULL" } {
      continue
    }
    $wire detach
    lappend detached $wire $net
  }
  puts "Metal change: wires of [expr { [llength $detached] / 2 }] nets detached for the jumper repair"
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 50 -allow_congestion
  repair_antennas -jumper_only -iterations 1
  foreach net [$block getNets] {
    if { [$net isSpecial] || [lsearch -exact $antenna_names [$net getName]] >= 0 } {
      continue
    }
    $net clearGuides
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  foreach {wire net} $detached {
    $wire attach $net
  }
  if { [llength [$block getInsts]] != $instances } {
    utl::error FLW 963 "The jumper repair changed the instance count from $instances to [llength [$block getInsts]]."
  }
  source $::env(FASTROUTE_TCL)
  set drc_report $::env(REPORTS_DIR)/6_0_metal_change_drc_jumpers.rpt
  file delete $drc_report
  log_cmd detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(METAL_CHANGE_ROUTE_ITERATIONS) -verbose 1
  if { ![file exists $drc_report] } {
    utl::error FLW 962 "Detailed routing wrote no report at $drc_report."
  }
  set stream [open $drc_report]
  set text [drc_own_text [read $stream]]
  close $stream
  set violations 0
  foreach item [lrange [split [string map [list "violation type:" "\x01"] $text] "\x01"] 1 end] {
    foreach source [regexp -all -inline {net:\S+} $item] {
      if { [string range $source 4 end] in $changed_names } {
        incr violations
        break
      }
    }
  }
  global_connect
  set antenna_names [antenna_nets $changed_names]
  puts "Metal change: after the jumper repair $violations routing violations on changed nets,\
    [llength $antenna_names] changed nets over the antenna ratio: [join $antenna_names { }]"
}

# List the changed nets, the tie nets laid again among them
set stream [open $::env(REPORTS_DIR)/6_0_metal_change_nets.txt w]
foreach net $changed_nets {
  puts $stream [$net getName]
}
close $stream

# Judge the routing
set routed [design_is_routed -verbose]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_metal_change_antennas.log]
puts "Metal change: $violations routing violations, routed [expr { $routed ? "yes" : "no" }], $antennas antenna nets"
if { !$routed } {
  utl::error FLW 966 "The metal change left unrouted nets."
}
if { $violations > 0 || $antennas > 0 } {
  utl::warn FLW 965 "The metal change left $violations routing violations and $antennas antenna nets."
}

# Write the fill stage of this variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base_sdc $::env(RESULTS_DIR)/6_final.sdc
