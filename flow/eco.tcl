source flow/setup.tcl
read_db $::env(RESULTS_DIR)/eco_route.odb
load_corners

# PARASITICS
# They are read before the constraints, whose port budgets count from the mean clock arrival at the registers
# and so depend on the wires of the tree. Each corner reads the SPEF on its own. Read once, the fast corner
# reduced the wires with the slow pin capacitances and showed none of the 11 slew misses at FF of route-05.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_route.spef
}
set ::clock_tree_built 1
read_constraints flow/cac_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]


# The SLVT twin of a cell, which has the same footprint and pins, or nothing
proc faster_twin {inst} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base]} { return "" }
  return [lindex [get_lib_cells -quiet */${base}SL] 0]
}

report_slack "routed"

# SETUP
# Every cell on a path within 10 ps of failing (slacks are in ps, the Liberty's unit) takes its SLVT twin. The
# twins share footprint and pins, so the routing stands and no cell moves. Rerouting the nets of a
# repair_timing round gave 760,568 markers in the first pass, and repair_timing with only Vt swaps crashed, so
# the swap is done here path by path.
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set count 0
  foreach end [find_timing_paths -path_delay max -slack_max 10 -group_path_count 400 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $cell]} continue
      set twin [faster_twin [sta::sta_to_db_inst $cell]]
      if {$twin eq ""} continue
      replace_cell [get_full_name $cell] $twin
      incr count
    }
  }
  if {!$count} break
  incr swapped $count
  report_slack "round $round, $count cells to SLVT"
}

# SLEW
# The driver of a pin over the slew limit takes its SLVT twin as well, for its stronger output. Each corner is
# checked on its own, since the fast corner's larger pin capacitances make some pins slower at FF than at SS.
set violators ""
foreach scene {slow fast} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -scenes $scene
  append violators [utl::teeStringEnd] "\n"
}
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  set cell [get_cells -quiet -of_objects $driver]
  if {![llength $cell]} continue
  set twin [faster_twin [sta::sta_to_db_inst $cell]]
  if {$twin eq ""} continue
  replace_cell [get_full_name $cell] $twin
  incr swapped
  puts "slew: [get_full_name $cell] to [get_name $twin]"
}

# HOLD
# A cell on a path within 8 ps of a hold miss at FF takes its slower twin (SLVT to LVT, LVT to RVT), unless less
# than 30 ps of setup at SS would be left through it. The chip times the copies flat, where hold inside a block
# reads a few ps worse than alone. Like the setup swap, this needs no new routing.
proc slower_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|ICG)} $name]} { return "" }
  if {[regexp {^(.*_ASAP7_75t_)SL$} $name -> base]} { return [lindex [get_lib_cells -quiet */${base}L] 0] }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> base]} { return [lindex [get_lib_cells -quiet */${base}R] 0] }
  return ""
}

# The candidates of a round are all chosen before their setup slack is read or any cell is swapped, since
# either can retime the design and free the paths still being read.
set slowed 0
for {set round 1} {$round <= 4} {incr round} {
  set chosen {}
  foreach end [find_timing_paths -path_delay min -slack_max 8 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} continue
      # A slower driver of many loads broke the slew limit at FF (route-03, the port reset's buffer of 28 loads).
      if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 4} continue
      set twin [slower_twin [sta::sta_to_db_inst $cell]]
      if {$twin eq ""} continue
      dict set chosen [get_full_name $cell] [list [get_full_name $pin] $twin]
      break
    }
  }
  set count 0
  dict for {name entry} $chosen {
    lassign $entry pin twin
    if {[get_property [get_pins $pin] slack_max] < 30} continue
    puts "hold: $name to [get_name $twin]"
    replace_cell $name $twin
    incr count
  }
  if {!$count} break
  incr slowed $count

  # After these swaps the session's timing went wrong (setup -1107 ps, where a fresh read of the database
  # gave +16.6 ps), so the parasitics are read again before the next round.
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_route.spef
  }
  report_slack "hold round $round, $count cells slowed"
}
puts "cells slowed for hold: $slowed"

# REPORTS
utl::teeFileBegin $::env(REPORTS_DIR)/eco.rpt
report_slack "after the ECO"
puts "cells swapped to SLVT: $swapped"
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

write_db $::env(RESULTS_DIR)/eco.odb
