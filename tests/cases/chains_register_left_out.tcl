# Register left out of its chain

# Write a copy of a stitched database with lane0's first register on chain 0
# bypassed in the chain and one spare flop clocked from group 0's root, as a
# change that used it would leave it. The chain check must fail on both.
read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]

# Bypass a register whose Q feeds the next stage's SCD directly, and close
# its own scan input on its Q
set bypassed ""
foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getInsts]] {
  if { ![string match lane0/* [$inst getName]] || [$inst findITerm SCD] == "NULL" } {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  if { $output == "NULL" } {
    continue
  }
  foreach iterm [$output getITerms] {
    if { [[$iterm getMTerm] getName] == "SCD" && [$iterm getInst] != $inst } {
      set bypassed $inst
      set next $iterm
      break
    }
  }
  if { $bypassed != "" } {
    break
  }
}
if { $bypassed == "" } {
  utl::error FLW 997 "No lane0 register feeds a scan input directly in $::env(SELFTEST_IN)."
}
set chain_in [[$bypassed findITerm SCD] getNet]
$next disconnect
$next connect $chain_in
[$bypassed findITerm SCD] disconnect
[$bypassed findITerm SCD] connect $output
puts "Bypassed [$bypassed getName] in its chain"

# Clock a spare flop from group 0's root, lifting dont_touch from its tie
# net first
set spare [lindex [lsort [lmap inst [$block getInsts] {
  expr { [string match spare_*_flop* [$inst getName]] ? [$inst getName] : [continue] }
}]] 0]
if { $spare == "" } {
  utl::error FLW 997 "No spare flop in $::env(SELFTEST_IN)."
}
set spare [$block findInst $spare]
set root [[[$block findInst u_clock_ctrl/u_root0/u_cell] findITerm X] getNet]
[[$spare findITerm CLK] getNet] setDoNotTouch 0
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $root
puts "Clocked [$spare getName] from [$root getName]"

write_db $::env(SELFTEST_OUT)
