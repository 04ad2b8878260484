# Slow group 3 launch

# Put 160 delay cells after the output of one group 3 register whose data
# reaches the D pin of a group 1 register. This adds about 40 ns at the fast
# corner and 100 ns at the slow one, against 37.5 ns less D. The scan_enable
# check sources this after loading the database and must then fail setup
# from group 3 to group 1 at both corners. The register is found from the
# chain description beside the database, since the groups follow placement.
set description [file join [file dirname $::env(SCAN_ENABLE_ODB)] scan_chains.txt]
if { ![file exists $description] } {
  error "scan_enable_slow_transition.tcl: no chain description at $description"
}
set group_of [dict create]
set stream [open $description]
foreach line [split [read $stream] \n] {
  if { [regexp {^cell \d+ \d+ register ([0-3]) (\S+)$} $line -> group name] } {
    dict set group_of $name $group
  }
}
close $stream
if { [dict size $group_of] == 0 } {
  error "scan_enable_slow_transition.tcl: no register in $description"
}

# Follow the data from a register's Q through logic cells to register D pins
proc case_reaches_group { block group_of start_inst wanted } {
  set frontier [list [[$start_inst findITerm Q] getNet]]
  set seen [dict create]
  set steps 0
  while { [llength $frontier] && $steps < 2000 } {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    incr steps
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match sg13g2_*df* [$master getName]] } {
        if { [[$iterm getMTerm] getName] == "D" && [dict exists $group_of [$inst getName]] &&
             [dict get $group_of [$inst getName]] == $wanted } {
          return 1
        }
        continue
      }
      if { [string match sg13g2_dl* [$master getName]] || [$master isBlock] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set register ""
dict for {name group} $group_of {
  if { $group != 3 } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" || [$inst findITerm Q] == "NULL" || [[$inst findITerm Q] getNet] == "NULL" } {
    continue
  }
  if { [case_reaches_group $block $group_of $inst 1] } {
    set register $name
    break
  }
}
if { $register == "" } {
  error "scan_enable_slow_transition.tcl: no group 3 register reaches a group 1 D pin"
}
set net [[[[$block findInst $register] findITerm Q] getNet] getName]
for { set index 0 } { $index < 160 } { incr index } {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets $net] \
    -buffer_name scan_enable_case_transition$index -net_name scan_enable_case_transition$index
}
puts "scan_enable_slow_transition.tcl: 160 delay cells after $register/Q"
