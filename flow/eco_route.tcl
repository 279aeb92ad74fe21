source flow/setup.tcl
read_db $::env(RESULTS_DIR)/detail_route.odb
load_corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/detail_route.spef
}
set ::clock_tree_built 1
read_constraints flow/cac_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The nets driven by a cell that insert_buffer made. The tool appends a number to the name given.
proc new_nets {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend found [[$iterm getNet] getName] }
    }
  }
  return $found
}

# SLEW MISSES
# A few nets read far slower after detailed routing than their global-route estimate: 145 ps to 327 ps on a
# leaf of the window column select in route-05, under 240 ps to 326 ps on a scan_en branch to 33 clock gates
# in route-06. Repair at global route cannot see them, and a stronger driver mends only 2 to 6 ps of wire.
# Each such net is split here and rerouted. Each corner is checked on its own.
set nets {}
foreach scene {slow fast} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -scenes $scene
  foreach line [split [utl::teeStringEnd] "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {$net ni $nets} { lappend nets $net }
  }
}
puts "nets over the slew limit: [llength $nets] ([join $nets {, }])"

# HOLD MISSES
# The tree's hold repair leaves 15 ps of margin on placement estimates, and routing took up to 11 ps of it
# (route-06 signed off at +4.0 ps on a scan hop from Q to SI with no cell between). Every endpoint under 10 ps
# at FF in either mode, read here on the extracted layout, gets a delay cell in front of it, so that the chip
# keeps at least 5 ps of hold inside the block. An endpoint with under 60 ps of setup at SS is left and listed.
set hold_target 10
set setup_floor 60
set endpoints [dict create]
foreach sdc {flow/cac_shift.sdc flow/cac_func.sdc} {
  read_constraints $sdc
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} { dict set endpoints $name $slack }
  }
}
set endpoints [lsort -stride 2 -index 0 $endpoints]
set delay_cells {}
dict for {name slack} $endpoints {
  set setup [get_property [get_pins $name] slack_max]
  if {$setup < $setup_floor} {
    puts [format "hold: %s at %.1f ps left, setup %.1f ps" $name $slack $setup]
    continue
  }
  # FF delays of the HB cells at a light load: 12, 19, 27 and 35 ps
  set need [expr {$hold_target - $slack}]
  set size [expr {$need < 10 ? 1 : $need < 17 ? 2 : $need < 25 ? 3 : 4}]
  lappend delay_cells [list $name HB${size}xp67_ASAP7_75t_R]
}
puts "endpoints under $hold_target ps of hold: [dict size $endpoints], delay cells to add: [llength $delay_cells]"

if {[llength $nets] || [llength $delay_cells]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental

  # SPLIT
  # The half of the loads with the larger slews, the far end of the wire, moves to a new buffer at their centre.
  # It is the driver's own master where that is a buffer, so that both halves see the same drive.
  set touched {}
  set index 0
  foreach name $nets {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads [list [get_full_name $pin] [get_property $pin slew_max]]
    }
    set far [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    set x 0
    set y 0
    foreach load $far {
      lassign [[[sta::sta_to_db_pin [get_pins [lindex $load 0]]] getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set location [list [expr {double($x) / [llength $far] / $dbu}] [expr {double($y) / [llength $far] / $dbu}]]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![string match BUF* $master]} { set master BUFx8_ASAP7_75t_L }

    # The database escapes brackets in net names, which STA's names leave bare.
    set split_net [[[sta::sta_to_db_pin $driver] getNet] getName]
    incr index
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net $net -load_pins [get_pins [lmap load $far { lindex $load 0 }]] \
      -location $location -buffer_name eco_slew_${index}_buffer -net_name eco_slew_${index}_net
    lappend touched {*}[new_nets eco_slew_${index}_buffer] $split_net
    puts [format "split %s: %d of %d loads to a %s at (%.1f, %.1f) um" $name [llength $far] [llength $loads] $master {*}$location]
  }

  # DELAY CELLS
  # Each goes beside its endpoint pin, on a net of its own. Placed at the instance's origin, the one in front of
  # an SRAM input in route-09 landed 96 um from the pin and drove 360 ps of slew at SS.
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  set index 0
  foreach entry $delay_cells {
    lassign $entry name master
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { error "$name has no location" }
    set driving_net [[[sta::sta_to_db_pin $pin] getNet] getName]
    incr index
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net $net -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_${index}_cell -net_name eco_hold_${index}_net
    lappend touched $driving_net {*}[new_nets eco_hold_${index}_cell]
  }
  report_slack "with the new cells, their wires unrouted"

  # LEGALIZATION
  # Every other cell is locked, so that only the new buffers move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match eco_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTING
  # The wires of the split nets and of the nets in front of the delay cells are removed, since their pins
  # changed. The router then takes the whole block through its iterations again (12 to 15 minutes on 8 threads),
  # and leaves other nets much as they were.
  # It can also stop on a pin that finds no access point among the routed wires around it (DRT-1231), on a net
  # that was not touched. A second detailed_route in the same session then left 20 shorts on the rerouted nets,
  # so that pin's net goes into eco_route_nets.txt instead, and make runs the stage again from the routed
  # database with that net's wires removed as well.
  set listed $::env(RESULTS_DIR)/eco_route_nets.txt
  if {[file exists $listed]} {
    set file [open $listed]
    lappend touched {*}[split [string trim [read $file]] "\n"]
    close $file
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name is not in the database" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental

  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
      -drc_report_iter_step 5 \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $output -> name pin]} { error $message }
    set net [[[$block findInst $name] findITerm $pin] getNet]
    set file [open $listed a]
    puts $file [$net getName]
    close $file
    puts "retry: no access point on $name/$pin, so the wires of [$net getName] go as well"
    error $message
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $output]
  if {![llength $counts]} { error "the router printed no violation count" }
  if {[lindex $counts end]} { error "detailed routing left [lindex $counts end] markers" }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.rpt
  if {![design_is_routed]} { error "nets are left unrouted" }
}

write_db $::env(RESULTS_DIR)/eco_route.odb
