source flow/setup.tcl
read_db $::env(RESULTS_DIR)/place.odb

# MIRRORING
# optimize_mirroring visits nets of equal length in the order of their memory addresses. That order is the same
# in every run only straight after read_db, before any step has run on threads, so the placement's mirroring
# runs here. At the end of this stage, two runs on one database parted (17,029 cells mirrored against 17,030).
optimize_mirroring
load_corners
read_constraints flow/cac_func.sdc
check_constrained
set block [ord::get_db_block]
set core_clock [[$block findBTerm core_clk] getNet]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, of which M5 (19 ohm/um) is typical.
set_wire_rc -clock -layer M5

# CLOCK NETS
# Every net of a clock's tree, found from its port through buffers, and through clock gates unless ungated is set.
proc clock_nets {root {ungated 0}} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {!$ungated && [string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# SRAM CLOCK PINS
# The tree builder gives macro clock pins a shallow tree of their own, which clocked the SRAMs about 150 ps ahead
# of their flops. Their pins leave core_clk for the build and are hung on the register tree afterwards.
set sram_pins {}
foreach iterm [$core_clock getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend sram_pins $iterm
}
if {[llength $sram_pins] != 19} { error "expected 19 SRAM clock pins on core_clk, found [llength $sram_pins]" }
foreach iterm $sram_pins { $iterm disconnect }

# GATE CLONES
# A gate whose flops spread over half the die needs a deep tree of its own, which the builder balances poorly
# against the free flops (158 ps of skew at SS, against 83 ps with clones). Each gate is therefore cloned once
# for every 30 um tile that holds at least 8 of its flops, and each clone is placed among its own flops.
# Smaller groups join the nearest clone.
proc centroid {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  return [list [expr {round($x / [llength $members])}] [expr {round($y / [llength $members])}]]
}

set dbu [$block getDbUnitsPerMicron]
set tile [expr {30 * $dbu}]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    dict lappend groups [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $iterm $x $y]
  }
  set big {}
  dict for {key members} $groups {
    if {[llength $members] >= 8} { lappend big [list $key [llength $members]] }
  }
  if {[llength $big] < 2} continue
  set big [lmap entry [lsort -integer -decreasing -index 1 $big] { lindex $entry 0 }]
  dict for {key members} $groups {
    if {$key in $big} continue
    lassign [centroid $members] x y
    set nearest ""
    set best 1e12
    foreach other $big {
      lassign [centroid [dict get $groups $other]] other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    dict set groups $nearest [concat [dict get $groups $nearest] $members]
  }

  $gate setLocation {*}[centroid [dict get $groups [lindex $big 0]]]
  set index 0
  foreach key [lrange $big 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_$index"]
    [$clone findITerm GCLK] connect $net
    foreach member [dict get $groups $key] {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[centroid [dict get $groups $key]]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gate clones: $clones"
global_connect
detailed_placement

# TREES
# The stock builder runs from the port at the southwest corner, with SLVT buffers at every level. With LVT leaves
# (cts-01) the tree from the corner reached 354 ps at SS, over the 350 ps limit. The clock buffers are under
# 2% of the cells, so SLVT there costs little of the SLVT share. It builds the tree below every gate first and clocks the gate early by that tree's delay, which
# balances the gated branches against the free flops. A trunk of our own with -clk_nets leaves the gated
# branches unbalanced. The builder stops on its dummy loads (CTS-0118, no master for INVx2), so they are left out.
# The builder treats the clock gates as macros. Left to choose, it clustered them 168 um wide, and the free
# registers were delayed to match (381 ps at SS in route-02's tree); clusters of 8 gates within 30 um gave 341 ps.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 30

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a buffer beside its clock pins, of the size of the leaf buffers and fed from the net that feeds
# the nearest leaf buffer of the ungated register tree, so the SRAM is clocked as one more leaf.
set leaf_buffers {}
foreach net [clock_nets $core_clock 1] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_buffers [[$net getFirstOutput] getInst]
      break
    }
  }
}
set srams [dict create]
foreach pin $sram_pins { dict lappend srams [$pin getInst] $pin }
dict for {sram pins} $srams {
  lassign [[lindex $pins 0] getAvgXY] ok pin_x pin_y
  set nearest ""
  set best 1e12
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "[$sram getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$sram getName]_clock"]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }
  set box [$sram getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -2 : 2}]
  $buffer setLocation [expr {$pin_x + $side * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: fed beside %s, %.1f um away" [$sram getName] [$nearest getName] [expr {$best / double($dbu)}]]
}
global_connect

detailed_placement

# TIMING WITH THE TREE
# The port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_constraints flow/cac_func.sdc
set_propagated_clock [all_clocks]

# EARLY LEAVES
# The builder balances a gated branch against the free flops only coarsely. In cts-02 the input registers and
# the tracker's gradient stage, both behind clock gates, reached their clock 40 to 50 ps before most flops, and
# skew at SS was 92 ps. A leaf net with a sink more than 70 ps ahead of the latest sink at SS gets one more
# buffer between its driver and its sinks. The check repeats up to three times.

proc leaf_arrivals {} {
  set leaves [dict create]
  set latest 0.0
  set pins [all_registers -clock_pins -clock core_clk]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  foreach pin $pins {
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals slow]} continue
    set time [dict get $arrivals slow]
    set latest [expr {max($latest, $time)}]
    set iterm [sta::sta_to_db_pin $pin]
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} continue
    dict lappend leaves [[$iterm getNet] getId] $time
  }
  return [list $latest $leaves]
}

set lift_margin 70.0
set lifted 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  sta::find_timing -full_update
  lassign [leaf_arrivals] latest leaves
  set floor [expr {$latest - $lift_margin}]
  set early {}
  dict for {id times} $leaves {
    if {[tcl::mathfunc::min {*}$times] < $floor} { lappend early $id }
  }
  puts [format "round %d: latest %.1f ps, %d leaf nets start before %.1f ps" $round $latest [llength $early] $floor]
  if {![llength $early]} break
  foreach id $early {
    set net [odb::dbNet_getNet $block $id]
    set driver [$net getFirstOutput]
    # A lift buffer of the driver's size. A BUFx4 behind an SRAM's clock buffer put the RAM 80 ps late.
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clock_lift_$lifted"]
    set lift_net [odb::dbNet_create $block "clock_lift_net_$lifted"]
    $lift_net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $lift_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $lift_net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr lifted
  }
  global_connect
  detailed_placement
}
puts "clock lift buffers: $lifted"

# SCAN ORDER
# The chains from global placement join flops on different leaves of the tree, and hold repair gave most of those
# hops a delay cell on SI. A hop within one leaf needs none, because the SI hold time is negative at FF, so the
# chains are ordered again by leaf once the leaves are known.
source flow/scan_order.tcl

estimate_parasitics -placement
report_clock_skew -digits 1

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc report_scene_slack {label scene side} {
  puts [format "%s: WNS %.1f ps, TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
report_scene_slack "setup at SS before repair" $slow max
report_scene_slack "hold at FF before repair" $fast min

# SETUP REPAIR
repair_timing -setup -repair_tns 100
report_scene_slack "setup at SS after repair" $slow max

# HOLD REPAIR
# The HB delay cells are freed here only; the platform bars them with the other *xp* cells. The margin covers
# the difference between the placement estimate and the extracted layout (7 ps in route-01) and leaves at least
# 5 ps at sign-off, which flat timing of the abutted copies may take.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set hold_margin 15
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set func_buffers [expr {[llength [$block getInsts]] - $before}]
report_scene_slack "func hold at FF after repair" $fast min

# Shift mode times the same paths at 100 MHz, with its own port budgets.
read_constraints flow/cac_shift.sdc
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set shift_buffers [expr {[llength [$block getInsts]] - $before}]
set shift_hold [format "WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]

read_constraints flow/cac_func.sdc

# Hold buffers on the inputs of existing buffers slowed their slews past the limit.
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose

global_connect
check_supplies

# NON-DEFAULT RULE
# Nets that drive no flop or SRAM (the trunk and the upper levels of every tree) get double spacing on the clock
# layers. The width stays at the layer's own, because twice the M4 and M5 width (0.048 um) is off the kit's width
# grid and left about 2,000 short-rectangle markers after two routing passes. The rule is set after repair, which
# can stop on clock nets that carry one (ODB-0445).
set tech [ord::get_db_tech]
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_double -spacing $spacings
set rule [$block findNonDefaultRule clock_double]
set upper 0
foreach port {core_clk apb_clk} {
  foreach net [clock_nets [[$block findBTerm $port] getNet]] {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match SDFH* [$master getName]]} { set leaf 1 }
    }
    if {$leaf} continue
    $net setNonDefaultRule $rule
    incr upper
  }
}
puts "clock nets with the double rule: $upper"

# REPORTS
utl::teeFileBegin $::env(REPORTS_DIR)/cts.rpt
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
report_scene_slack "setup at SS" $slow max
report_scene_slack "func hold at FF" $fast min
puts "shift hold at FF: $shift_hold"
puts "hold buffers: $func_buffers in func, $shift_buffers in shift, margin $hold_margin ps"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set counts [dict create cells 0 buffers 0 delays 0 slvt 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
  dict incr counts cells
  if {[string match BUF* $name]} { dict incr counts buffers }
  if {[string match HB* $name]} { dict incr counts delays }
  if {[string match *_SL $name]} { dict incr counts slvt }
}
puts "placed cells: [dict get $counts cells] (buffers [dict get $counts buffers], delay cells [dict get $counts delays],\
  SLVT [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]%)"
report_design_area
utl::teeFileEnd

write_db $::env(RESULTS_DIR)/cts.odb
