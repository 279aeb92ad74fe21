set database build/flow/results/place.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
if {![file exists $database]} {
  puts "floorplan check: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE
# The outline was set at RTL freeze for 53% utilization of the core by the frozen netlist, its taps and macros.
# Placement adds port buffers and repair on top of that, so the placed figure is only held below 60%, where
# the placer still legalizes the repaired netlist.
set outline_area 23464.3
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
puts "outline: [um [$die dx]] x [um [$die dy]] um, [format %.1f $die_area] um2, height / width [format %.3f $aspect]"
if {abs($aspect - 1.6) > 0.008} { fail "height is [format %.3f $aspect] times the width, not 1.6" }
if {abs($die_area - $outline_area) > 0.001 * $outline_area} {
  fail "die area [format %.1f $die_area] um2 is not the outline of [format %.1f $outline_area] um2 set at RTL freeze"
}

set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
puts "utilization: [format %.1f $utilization]% (cells, taps and macros over the core, fillers left out)"
if {$utilization > 60.0} { fail "utilization [format %.1f $utilization]% is over 60%" }

# MACROS
# Each SRAM's pins are on the left edge of its LEF. The layout RAM is mirrored so they face east into the
# centre column; the others keep R0 so they face west to their lanes and the tracker.
set expected [dict create fakeram7_256x256 MY fakeregfile_128x64 R0 fakeregfile_64x64 R0]
set counts [dict create fakeram7_256x256 0 fakeregfile_128x64 0 fakeregfile_64x64 0]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![dict exists $expected $master]} { fail "unexpected macro $master" ; continue }
  dict incr counts $master
  if {[$inst getOrient] ne [dict get $expected $master]} {
    fail "[$inst getName] ($master) has orientation [$inst getOrient], not [dict get $expected $master]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is not fixed" }
}
foreach {master count} {fakeram7_256x256 1 fakeregfile_128x64 8 fakeregfile_64x64 1} {
  if {[dict get $counts $master] != $count} { fail "[dict get $counts $master] instances of $master, not $count" }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  if {[[$inst getBBox] xMin] != [$core xMin]} { fail "the layout RAM does not stand against the west core edge" }
}

# KEEP-OUTS
# No standard cell may sit within 2 um of a macro, the halo that the rows were cut with.
set halo [expr {round(2.0 * $dbu) - 1}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { fail "[$inst getName] lies inside the keep-out of [$macro getName]" }
    }
  }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells inside macro keep-outs" }

# PINS
# Pin sides follow the data flow: pixel and layout inputs and core_clk from the south, the ring from west to
# east, APB and test on the north edge.
set sides {
  core_clk south core_rst_n south pix_* south lay_* south
  ring_w_* west ring_e_* east
  apb_* north scan_* north
}
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc layer_of {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  return [[[lindex $boxes 0] getTechLayer] getName]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin $name has a shape on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { fail "port $name is not placed" ; continue }
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} { set side $edge ; break }
  }
  if {$side eq ""} { fail "port $name has no side in this check" ; continue }
  if {[side_of $bterm] ne $side} { fail "port $name is on the [side_of $bterm] side, not $side" }
  set layer [layer_of $bterm]
  if {[lsearch {M1 M2 M3 M4 M5 M6 M7} $layer] < 0} { fail "port $name is on $layer, above the signal layers" }
}

# RING PINS
# Copies abut west to east, so each east pin meets its west partner at the same height on the same layer.
set ring_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match ring_e_* $name]} continue
  set partner [$block findBTerm [string map {ring_e_ ring_w_} $name]]
  if {$partner eq "NULL"} { fail "$name has no west partner" ; continue }
  set east [$bterm getBBox]
  set west [$partner getBBox]
  if {[$east yMin] != [$west yMin] || [$east yMax] != [$west yMax]} {
    fail "$name sits at y [um [$east yMin]], its west partner at y [um [$west yMin]]"
  }
  if {[layer_of $bterm] ne [layer_of $partner]} { fail "$name is on [layer_of $bterm], its partner on [layer_of $partner]" }
  incr ring_pins
}
if {$ring_pins != 65} { fail "$ring_pins ring pin pairs, not 65" }
set order {}
foreach bterm [$block getBTerms] {
  if {[string match ring_w_* [$bterm getName]]} { lappend order [list [$bterm getName] [[$bterm getBBox] yMin]] }
}
set order [lsort -integer -index 1 $order]
set names {ring_w_valid}
for {set bit 0} {$bit < 64} {incr bit} { lappend names "ring_w_data\[$bit\]" }
set placed {}
foreach item $order { lappend placed [lindex $item 0] }
if {$placed ne $names} { fail "the west ring pins are not in the order valid, data\[0\] to data\[63\] from south to north" }

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN of its flops to scan_out[i]. The next link is searched
# through the buffers, inverters and hold delay cells that repair may have put on a net, up to eight deep.
proc next_on_chain {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} { lappend found [list flop $inst] }
    if {$depth < 8 && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [next_on_chain [$output getNet] [expr {$depth + 1}]]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
  }
  return $found
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}
set on_chain [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set length 0
  set domains [dict create]
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set next [next_on_chain $net 0]
    if {[llength $next] != 1} {
      fail "chain $chain forks or stops at net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set last $object
    dict set on_chain [$last getName] $chain
    dict set domains [clock_root $last] 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} { fail "chain $chain ends at '$end', not scan_out\[$chain\]" }
  set want [expr {$chain == 15 ? "apb_clk" : "core_clk"}]
  if {[dict keys $domains] ne [list $want]} { fail "chain $chain holds flops of [dict keys $domains], not $want only" }
  if {$last ne "" && [regexp {\.first$} [$last getName]]} { fail "chain $chain ends on a synchronizer first stage" }
  puts "chain $chain: $length flops on [dict keys $domains]"
}
set flops 0
set plain {}
set off_chain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|DLH)} $master]} { lappend plain [$inst getName] }
  if {[string match SDFH* $master]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} { lappend off_chain [$inst getName] }
  }
}
puts "scan flops: $flops, on chains: [dict size $on_chain]"
if {[llength $plain]} { fail "[llength $plain] flops are not scan flops, such as [lindex $plain 0]" }
if {[llength $off_chain]} { fail "[llength $off_chain] scan flops are on no chain, such as [lindex $off_chain 0]" }

# RESULT
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failed"
  exit 1
}
puts "floorplan check: passed"
