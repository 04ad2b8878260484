# Spare in use with an input left open

# Write a copy of a changed database in which the first spare gate in use
# loses the net on one input, as a metal change that forgot a wire would
# leave it. The spare report must fail on it.
read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]

# Find a spare gate that drives a net
set opened ""
foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getInsts]] {
  if { ![string match spare_* [$inst getName]] || [string match *tielo* [$inst getName]] } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set used 1
    }
  }
  if { !$used } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      $inst setDoNotTouch 0
      $iterm disconnect
      set opened "[$inst getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
  if { $opened != "" } {
    break
  }
}
if { $opened == "" } {
  utl::error FLW 959 "No spare in use in $::env(SELFTEST_IN)."
}
puts "Opened $opened"
write_db $::env(SELFTEST_OUT)
