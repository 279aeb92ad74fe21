source flow/setup.tcl
read_db $::env(RESULTS_DIR)/scan_stitch.odb
load_corners
read_constraints flow/cac_func.sdc
check_constrained
set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports -inputs -outputs

# TIE CELLS
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H

# REPAIR
# Loads are split to 32 a net. The buffer trees of route-05 had leaf nets of up to 90 loads, and one of 88 on the
# tracker's window column select read 145 ps of slew at FF at global route and 327 ps after detailed routing.
set_max_fanout 32 [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# LEGALIZATION
detailed_placement
check_placement -verbose

global_connect
check_supplies

# REPORTS
utl::teeFileBegin $::env(REPORTS_DIR)/place.rpt
estimate_parasitics -placement
set slow [sta::find_scene slow]
puts "setup at SS: worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] ps"
report_worst_slack -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set counts [dict create cells 0 flops 0 buffers 0 taps 0 macros 0 slvt 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[$master isBlock]} { dict incr counts macros ; continue }
  if {[string match TAPCELL* $name]} { dict incr counts taps ; continue }
  dict incr counts cells
  if {[string match SDFH* $name]} { dict incr counts flops }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[string match *_SL $name]} { dict incr counts slvt }
}
set dbu [$block getDbUnitsPerMicron]
puts "placed cells: [dict get $counts cells] (flops [dict get $counts flops], buffers [dict get $counts buffers], SLVT [dict get $counts slvt]), taps and endcaps: [dict get $counts taps], macros: [dict get $counts macros]"
puts "utilization: [format %.1f [expr {100.0 * $cell_area / $core_area}]]% of [format %.0f [expr {$core_area / $dbu / $dbu}]] um2 of core, counting cells, taps and macros"
report_design_area
utl::teeFileEnd

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
