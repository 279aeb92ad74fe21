source flow/setup.tcl

# INPUTS
if {![info exists ::env(CLOCK_DB)]} { error "CLOCK_DB names no database" }
set database $::env(CLOCK_DB)
if {![file readable $database]} { error "$database cannot be read" }
read_db $database
set block [ord::get_db_block]

# CORNERS
# The SRAMs have a single typical view, which serves every corner.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners ss tt ff
foreach {corner process} {ss SS tt TT ff FF} {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
    }
  }
  foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints flow/cac_func.sdc
set clock [get_clocks -quiet core_clk]
if {[llength $clock] != 1} { error "no clock core_clk in flow/cac_func.sdc" }
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database is extracted. Before routing, clock wires are estimated with the M5 values the tree was built with.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1 ; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join $::env(REPORTS_DIR) clock_report.spef]
  write_spef $spef
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
  puts "parasitics: extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# SINKS
# Flop clock pins, and every clock pin of every macro. A clock gate passes the clock on and is no sink.
set sinks {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set gate 0
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[sta::is_clock $output]} { set gate 1 }
  }
  if {!$gate} { lappend sinks $pin }
}
set flop_count [llength $sinks]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    lappend sinks $pin
    incr macro_count
  }
}
if {!$flop_count} { error "no register clock pins in $database" }
puts "sinks: $flop_count flop clock pins and $macro_count macro clock pins"

# ARRIVALS
sta::find_timing -full_update
set insertion_limit 350.0
set skew_limit 80.0
set failures {}
foreach corner {ss tt ff} {
  set latest {-1e9 ""}
  set earliest {1e9 ""}
  set macro_latest {-1e9 ""}
  set macro_earliest {1e9 ""}
  set unclocked {}
  set index 0
  foreach pin $sinks {
    set macro [expr {[incr index] > $flop_count}]
    set times [clock_arrivals $pin]
    if {![dict exists $times $corner]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set time [dict get $times $corner]
    if {$time > [lindex $latest 0]} { set latest [list $time [get_full_name $pin]] }
    if {$time < [lindex $earliest 0]} { set earliest [list $time [get_full_name $pin]] }
    if {$macro && $time > [lindex $macro_latest 0]} { set macro_latest [list $time [get_full_name $pin]] }
    if {$macro && $time < [lindex $macro_earliest 0]} { set macro_earliest [list $time [get_full_name $pin]] }
  }
  if {[llength $unclocked]} {
    lappend failures "$corner: core_clk reaches no rising edge at [llength $unclocked] sinks, first [lindex $unclocked 0]"
    continue
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts [format "%s: insertion %.1f ps at %s" $corner $insertion [lindex $latest 1]]
  puts [format "%s: skew %.1f ps, earliest %.1f ps at %s" $corner $skew [lindex $earliest 0] [lindex $earliest 1]]
  puts [format "%s: macro clock pins from %.1f ps at %s to %.1f ps at %s" $corner [lindex $macro_earliest 0] \
    [lindex $macro_earliest 1] [lindex $macro_latest 0] [lindex $macro_latest 1]]
  if {$insertion > $insertion_limit} { lappend failures [format "%s: insertion %.1f ps over %.0f ps" $corner $insertion $insertion_limit] }
  if {$skew > $skew_limit} { lappend failures [format "%s: skew %.1f ps over %.0f ps" $corner $skew $skew_limit] }
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}
puts "PASS core_clk within $insertion_limit ps of insertion and $skew_limit ps of skew at SS, TT and FF"
