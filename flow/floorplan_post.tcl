# Scan flops and clock control

# Release the clock control cells, which dead-logic and buffer removal have
# now passed. The delay line stays marked, because the timing-driven global
# placer removes buffers again and would take its delay cells for buffers.
# A marked cell on test_mode or scan_enable would stop that placer's buffering
# of those nets.
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] && ![string match */u_delay/* [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}

# Swap every flip-flop for its scan twin. This must run before the power grid
# is built, since scan_replace crashes on a database that has one.
scan_replace

# Tie each scan enable to the scan_enable port and loop each scan input back
# from its own output until the chains are stitched, so that every scan pin
# is driven and timed without tie cells.
set block [ord::get_db_block]
set enable [$block findNet scan_enable]
if { $enable == "NULL" } {
  utl::error FLW 902 "No scan_enable net in the netlist."
}
set flops 0
set connected 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  set scan_enable [$inst findITerm SCE]
  if { $scan_in == "NULL" || $scan_enable == "NULL" } {
    continue
  }
  incr flops
  if { [$scan_enable getNet] == "NULL" } {
    $scan_enable connect $enable
    incr connected
  }
  if { [$scan_in getNet] == "NULL" } {
    set output [$inst findITerm Q]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_loop"]
    }
    $scan_in connect [$output getNet]
    incr connected
  }
}
puts "Scan flops: $flops, scan pins connected: $connected"
