# CORNERS
# Slow and fast views of every cell and macro, so repair sees setup at SS and hold at FF in one session.
# The SRAMs have a single typical view, which serves both corners.
proc load_corners {} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach vt $::env(ASAP7_USE_VT) {
      foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
      }
    }
    foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }

  # Slivers and the scan and gate cells stay out of repair, as in the platform; DFFHQx4 has no scan twin.
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

  source $::env(PLATFORM_DIR)/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops the flow's own drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# CONSTRAINTS
# OpenSTA only warns when a name matches nothing, and a derate on an empty list would apply to the whole design.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} result]
  set messages [utl::teeStringEnd]
  if {$failed} { error $result }
  foreach line [split $messages "\n"] {
    if {[regexp {not found} $line]} { error "$sdc matches nothing: $line" }
  }

  # The flow leaves scan_en free, so that its tree is buffered and the shift paths are timed and repaired.
  # The sign-off modes hold it by case analysis.
  unset_case_analysis [get_ports scan_en]

  # Like every other port, scan_en counts from the mean clock arrival at the registers. at_mean_arrival comes
  # from the sdc.tcl that both mode files source.
  set scan_outside [at_mean_arrival core_clk]
  set_input_delay {*}$scan_outside -max 500 [get_ports scan_en]
  set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]

  # The tester changes scan_en only between shift and capture and gives it one shift period (10 ns) to settle,
  # so its paths are timed over ten core_clk cycles.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [string trim [utl::teeStringEnd]]
  if {$report ne ""} { error "check_setup is not clean" }
}

# SUPPLIES
# Before placement only the grid and the placed taps are checked, since unplaced cells all sit at the origin.
proc check_supplies {{stage placed}} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
    }
  }
  foreach net {VDD VSS} {
    if {$stage eq "placed"} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# REPORTS
# Mean of the early and late arrival of the rising core_clk edge at a pin, in ps, for each corner of the
# session. The mean is the delay without the SDC's derates.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} continue
      dict lappend found $corner [$path arrival]
    }
    $paths finish
  }
  return [dict map {corner times} $found {
    expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }]
}

# Setup at SS and hold at FF of a session with the slow and fast corners
proc report_slack {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "%s: setup at SS WNS %.1f ps, TNS %.1f ps; hold at FF WNS %.1f ps, TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}
