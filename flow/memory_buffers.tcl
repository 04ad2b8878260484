# Memory pin buffers

# Buffer every memory output at its pin, and every memory input whose driver
# stands farther than memory_buffer_reach. The memory pins are rated for
# 64 fF and, at the typical and fast corners, 0.476 and 0.38 ns, below the
# kit's cell limits that repair works to. The short net to the pin is
# dont_touch, so repair neither removes the buffer nor hangs loads on it.
set memory_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set memory_buffer_reach 50.0
set memory_buffer_standoff 13.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc memory_buffer_distance { first second } {
  lassign [$first getAvgXY] ok first_x first_y
  lassign [$second getAvgXY] ok second_x second_y
  return [expr { (abs($first_x - $second_x) + abs($first_y - $second_y)) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Put a buffer between a memory pin and its net, outside the halo in front
# of the pin. The detailed placement legalizes it.
proc memory_buffer_insert { block iterm master standoff } {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set name "membuf_[string map {/ _ [ _ ] _} [$inst getName]]_[string map {[ _ ] _} [[$iterm getMTerm] getName]]"
  set buffer [odb::dbInst_create $block $master $name]
  set short [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $short
  if { [$iterm isInputSignal] } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $short
  } else {
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
  }
  $short setDoNotTouch 1

  set box [$inst getBBox]
  lassign [$iterm getAvgXY] ok x y
  set dbu [$block getDbUnitsPerMicron]
  if { $y - [$box yMin] < [$box yMax] - $y } {
    set y [expr { [$box yMin] - int($standoff * $dbu) - [$master getHeight] }]
  } else {
    set y [expr { [$box yMax] + int($standoff * $dbu) }]
  }
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
}

# Find the memory pins to buffer
set memory_inputs 0
set memory_outputs 0
set memory_near 0
set memory_tied 0
set memory_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]] } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lappend memory_pins $iterm
      incr memory_outputs
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver == "" } {
      continue
    }
    if { [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      incr memory_tied
    } elseif { [memory_buffer_distance $driver $iterm] <= $memory_buffer_reach } {
      incr memory_near
    } else {
      lappend memory_pins $iterm
      incr memory_inputs
    }
  }
}

# Insert the buffers
foreach iterm $memory_pins {
  memory_buffer_insert $block $iterm $memory_buffer_master $memory_buffer_standoff
}
puts "Memory pins: buffered $memory_outputs outputs and $memory_inputs inputs, left $memory_near inputs driven within $memory_buffer_reach um and $memory_tied tied"
if { $memory_outputs != 14 * 64 } {
  utl::error FLW 970 "Found $memory_outputs memory outputs, expected 896 (14 memories with 64)."
}
