source flow/setup.tcl
read_db $::env(RESULTS_DIR)/eco.odb
load_corners
set block [ord::get_db_block]

# FILL
# A filler must match the implant of its neighbours (DPL-0050 with LVT fillers alone), so the platform's filler
# and decap cells are given in each of the three Vt flavours.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLERxp5|FILLER|DECAPx1|DECAPx2|DECAPx4|DECAPx6|DECAPx10)_ASAP7_75t_} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
check_placement -verbose

global_connect
check_supplies

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches. The netlist leaves out
# cells without a Liberty view (taps and fillers), which have no logic.
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $physical && ![llength [get_lib_cells -quiet */$name]]} { lappend physical $name }
}
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}

# CONSTRAINTS
# Read after the parasitics, because the port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints flow/cac_func.sdc
set_propagated_clock [all_clocks]

# REPORTS
utl::teeFileBegin $::env(REPORTS_DIR)/final.rpt
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "func: setup at SS WNS %.1f ps, TNS %.1f ps; hold at FF WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_design_area
utl::teeFileEnd

# The constraints cannot be read while a report is being written.
read_constraints flow/cac_shift.sdc
utl::teeFileBegin $::env(REPORTS_DIR)/final_shift.rpt
puts [format "shift: setup at SS WNS %.1f ps, TNS %.1f ps; hold at FF WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
utl::teeFileEnd
