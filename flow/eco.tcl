source flow/setup.tcl
read_db $::env(RESULTS_DIR)/detail_route.odb
load_corners
set ::clock_tree_built 1
read_constraints flow/cac_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc report_slack {label} {
  puts [format "%s: setup at SS WNS %.1f ps, TNS %.1f ps; hold at FF WNS %.1f ps, TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $::slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $::fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::fast min]]]
}

# Pins of every signal net with their places, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y [[$iterm getInst] getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/eco_input.spef
write_spef $spef
read_spef $spef
report_slack "routed"

# REPAIR
# The routed database is repaired on extracted parasitics. Setup first, then hold with a small margin, since
# the extracted figures are close to sign-off's. The HB delay cells are freed as in the earlier stages.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set before_pins [net_pins]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 4
puts "cells added by the ECO: [expr {[llength [$block getInsts]] - [dict size $masters]}]"

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# REROUTE
# Every net whose pins changed or moved loses its wires and is routed again.
set after_pins [net_pins]
set touched 0
dict for {name pins} $after_pins {
  if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "nets routed again: $touched"
global_route -end_incremental
detailed_route \
  -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
  -verbose 1
if {![design_is_routed]} { error "nets are left unrouted" }

write_db $::env(RESULTS_DIR)/eco.odb
