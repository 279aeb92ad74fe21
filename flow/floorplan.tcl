read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Set at RTL freeze for 53% utilization of the core by cells, taps and macros, with the height 1.6 times the width.
set die_width 121.1
set die_height 193.76
set core_margin 1.08

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054

# MACROS
# Macro origins sit on multiples of 2.16 um, a whole number of rows (0.27 um) and of M4 tracks (0.048 um),
# so every macro is on the row grid and its M4 pins lie on track. The pins are on the left edge of every macro.
set macro_grid 2.16

proc macros_of {master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  if {[llength $found] != $count} { error "expected $count instances of $master, found [llength $found]" }
  return $found
}

proc place_on_grid {inst x y orient} {
  global core_left site_width macro_grid
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {round($y / $macro_grid) * $macro_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Layout RAM in the west column, against the west edge and mirrored so its pins face the write assembly
set layout_ram [macros_of fakeram7_256x256 1]
place_on_grid $layout_ram $core_left 45.0 MY

# Previous-row RAM at the east side of the tracker, pins facing west
set tracker_east 66.0
set prev_ram [macros_of fakeregfile_64x64 1]
set prev_width [expr {[[$prev_ram getMaster] getWidth] / double($dbu)}]
place_on_grid $prev_ram [expr {$tracker_east - $prev_width}] 45.0 R0

# Statistics RAMs in two columns of four, pins facing west, lanes 0-3 in the inner column and 4-7 against the east edge.
# The inner column stands so that both columns have a channel of the same width in front of them for their lanes.
set stat_rams [macros_of fakeregfile_128x64 8]
set stat_master [[lindex $stat_rams 0] getMaster]
set stat_width [expr {[$stat_master getWidth] / double($dbu)}]
set stat_height [expr {[$stat_master getHeight] / double($dbu)}]
set stat_pitch [expr {ceil($stat_height / $macro_grid) * $macro_grid}]
set column_height [expr {3 * $stat_pitch + $stat_height}]
set column_bottom [expr {floor(($core_top - $column_height) / $macro_grid) * $macro_grid}]
set outer_x [expr {$core_left + floor(($core_right - $stat_width - $core_left) / $site_width) * $site_width}]
set lane_channel [expr {($outer_x - $stat_width - $tracker_east) / 2.0}]
set inner_x [expr {$tracker_east + $lane_channel}]

foreach inst $stat_rams {
  if {![regexp {lane\D*(\d+)} [$inst getName] -> lane]} { error "no lane number in [$inst getName]" }
  set x [expr {$lane < 4 ? $inner_x : $outer_x}]
  set y [expr {$column_bottom + ($lane % 4) * $stat_pitch}]
  place_on_grid $inst $x $y R0
}

# MACRO CHECK
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [concat $layout_ram $prev_ram $stat_rams]
set rows_origin [$core yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "$name is off the manufacturing grid" }
  if {([$box yMin] - $rows_origin) % $row_height} { error "$name is off the row grid" }
  $inst setPlacementStatus FIRM
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ROWS
# Rows within 2 um of a macro are removed. The gaps between stacked statistics RAMs lose their rows this way,
# so they are blocked, and every channel that keeps rows is at least 14 um wide.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# PINS
set pin_file [open flow/pin_order.txt]
set placed {}
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set pins {}
  foreach word [lrange $line 4 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend pins "$bus\[$bit\]" }
    } else {
      lappend pins $word
    }
  }
  lassign $line edge layer offset pitch
  set index 0
  foreach pin $pins {
    set along [expr {$offset + $index * $pitch}]
    switch $edge {
      south { set location [list $along 0] ; set size {0.024 0.240} }
      north { set location [list $along $die_height] ; set size {0.024 0.240} }
      west { set location [list 0 $along] ; set size {0.240 0.024} }
      east { set location [list $die_width $along] ; set size {0.240 0.024} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    lappend placed $pin
    incr index
  }
}
close $pin_file

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no place in flow/pin_order.txt" }
}

write_db $::env(RESULTS_DIR)/floorplan.odb
