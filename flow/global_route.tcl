source flow/setup.tcl
read_db $::env(RESULTS_DIR)/cts.odb

# MIRRORING
# The tree's mirroring, straight after read_db for the reason given at the start of the tree stage
optimize_mirroring
load_corners
set ::clock_tree_built 1
read_constraints flow/cac_func.sdc
set_propagated_clock [all_clocks]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]


# LAYERS
# M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# Overflow stops the stage, since detailed routing starts only from a clean global route. Pin access is left
# to the detailed router, since it took over nine minutes here and is computed again there.
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack "after global route"

# REPAIR
# The HB delay cells are freed for hold repair, as after the tree.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set before [llength [[ord::get_db_block] getInsts]]
# Slew is repaired with 20% of margin. Long scan_en branches into clock gates' SE pins, clean here, came to
# 339 ps after detailed routing in route-03 against the 320 ps limit, and still to 323 ps in route-04 with a
# margin of 10%. No Vt swap of their drivers mends that.
repair_design -slew_margin 20
# Setup is repaired with 20 ps of margin. In route-02 the tracker's window column select, no worse than -3 ps
# here, missed by 20.7 ps after detailed routing, and only the ECO mended it.
repair_timing -setup -repair_tns 100 -setup_margin 20
repair_timing -hold -hold_margin 15
puts "cells added by repair: [expr {[llength [[ord::get_db_block] getInsts]] - $before}]"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
check_placement -verbose

# REPORTS
utl::teeFileBegin $::env(REPORTS_DIR)/global_route.rpt
estimate_parasitics -global_routing
report_slack "after repair"
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd

write_db $::env(RESULTS_DIR)/global_route.odb
