# LEAVES
set domains [dict create]
foreach port {core_clk apb_clk} {
  foreach net [clock_nets [[$block findBTerm $port] getNet]] { dict set domains [$net getId] $port }
}

# Nets above a leaf, from the port down
proc ancestry {net} {
  set found {}
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    set found [linsert $found 0 [$net getId]]
  }
  return $found
}

# Flops by leaf, with their functional load on QN and setup slack
set leaves [dict create core_clk {} apb_clk {}]
set ancestors [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $domains [$leaf getId]]} { error "[$inst getName] is clocked from neither clock port" }
  if {![dict exists $ancestors [$leaf getId]]} { dict set ancestors [$leaf getId] [ancestry $leaf] }

  set output [$inst findITerm QN]
  lassign [$output getAvgXY] found left bottom
  set right $left
  set top $bottom
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    incr loads
    lassign [$iterm getAvgXY] found x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  set spread [expr {$right - $left + $top - $bottom}]

  # A flop whose only load sits within 2 um drives QN barely later than SI hold needs, so it is marked weak.
  set weak [expr {$loads <= 1 && $spread < 2 * $dbu}]
  set slack [get_property [get_pins [$inst getName]/QN] slack_max]
  if {![string is double -strict $slack]} { set slack 1e9 }

  lassign [$inst getLocation] x y
  dict update leaves [dict get $domains [$leaf getId]] members {
    dict lappend members [$leaf getId] [list $inst $x $y $loads $spread $slack $weak]
  }
}

# HOP COSTS
# A hop between two leaves of one parent buffer sees only the skew of the two leaf buffers. Every level of
# the tree above them adds the derate on a longer uncommon branch, so a hop between leaves costs 2 um more
# for each level. A hop under 1 um next to a weak flop costs 2 um more, which keeps the QN wire of weak flops
# long enough for SI hold. The 2-opt needs both costs symmetric.
proc distance {from to} {
  return [expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
}

proc leaf_gap {from to} {
  set gap [distance $from $to]
  set from_path [lindex $from 3]
  set to_path [lindex $to 3]
  if {![llength $from_path] || ![llength $to_path]} { return $gap }
  set common 0
  foreach a $from_path b $to_path {
    if {$a ne $b} break
    incr common
  }
  return [expr {$gap + 2 * $::dbu * ([llength $from_path] + [llength $to_path] - 2 * $common)}]
}

proc flop_gap {from to} {
  set gap [distance $from $to]
  if {$gap < $::dbu && ([lindex $from 6] eq "1" || [lindex $to 6] eq "1")} { incr gap [expr {2 * $::dbu}] }
  return $gap
}

# ORDER WITHIN A CHAIN
proc first_stage {inst} {
  return [regexp {\.first\$} [$inst getName]]
}

proc nearest_tour {points start cost} {
  set tour {}
  set here $start
  while {[llength $points]} {
    set best 1e18
    set index 0
    set nearest 0
    foreach point $points {
      set gap [$cost $here $point]
      if {$gap < $best} {
        set best $gap
        set nearest $index
      }
      incr index
    }
    set here [lindex $points $nearest]
    lappend tour $here
    set points [lreplace $points $nearest $nearest]
  }
  return $tour
}

proc shorten {points start end cost} {
  set path [list $start {*}$points $end]
  set last [expr {[llength $path] - 2}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set before [lindex $path [expr {$i - 1}]]
        set after [lindex $path [expr {$j + 1}]]
        set gain [expr {[$cost $before [lindex $path $i]] + [$cost [lindex $path $j] $after]
          - [$cost $before [lindex $path $j]] - [$cost [lindex $path $i] $after]}]
        if {$gain > 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
  }
  return [lrange $path 1 end-1]
}

# A chain leaves a leaf from the flop with the most load on QN, whose slower edge covers most of the skew
# to the next leaf. That hop is among the longest in the chain, so a flop within 100 ps of setup at SS is
# passed over. The other flops follow the nearest neighbour from where the chain enters.
proc leaf_tour {members entry} {
  set members [lsort -integer -decreasing -index 3 [lsort -integer -decreasing -index 4 $members]]
  set exit [lindex [lsort -real -decreasing -index 5 $members] 0]
  foreach member $members {
    if {[lindex $member 5] >= 100} {
      set exit $member
      break
    }
  }
  set tour [nearest_tour [lsearch -all -inline -not -exact $members $exit] $entry flop_gap]
  return [concat [shorten $tour $entry $exit flop_gap] [list $exit]]
}

# The leaves of a chain start as a serpentine, south through the west half of its strip and back north
# through the east half, and the 2-opt then runs between the chain's two pins on the north edge.
proc chain_order {members start end} {
  set groups [dict create]
  foreach member $members { dict lappend groups [lindex $member 0] [lrange $member 1 end] }
  set pieces {}
  dict for {leaf group} $groups { lappend pieces [list $group {*}[centroid $group] [dict get $::ancestors $leaf]] }

  set half [expr {[llength $members] / 2}]
  set taken 0
  set west {}
  set east {}
  foreach piece [lsort -integer -index 1 $pieces] {
    if {$taken < $half} { lappend west $piece } else { lappend east $piece }
    incr taken [llength [lindex $piece 0]]
  }
  set pieces [concat [lsort -integer -decreasing -index 2 $west] [lsort -integer -index 2 $east]]
  set pieces [shorten $pieces [list {} {*}$start] [list {} {*}$end] leaf_gap]

  set here [list {} {*}$start]
  set order {}
  foreach piece $pieces {
    set tour [leaf_tour [lindex $piece 0] $here]
    lappend order $tour
    set here [lindex $tour end]
  }

  # A chain must not end on a synchronizer first stage. The last flop that is not one moves to the end of its
  # leaf, and its leaf to the end of the chain.
  set index [llength $order]
  set found -1
  while {$found < 0 && [incr index -1] >= 0} {
    set tour [lindex $order $index]
    for {set member [expr {[llength $tour] - 1}]} {$member >= 0} {incr member -1} {
      if {![first_stage [lindex $tour $member 0]]} {
        set found $member
        break
      }
    }
  }
  if {$found < 0} { error "a chain holds synchronizer first stages only" }
  set tour [concat [lreplace $tour $found $found] [list [lindex $tour $found]]]
  set order [concat [lreplace $order $index $index] [list $tour]]

  set flops {}
  foreach tour $order {
    foreach member $tour { lappend flops [lindex $member 0] }
  }
  return $flops
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# CHAIN CUTS
# Leaves are taken from west to east by centroid, and chains 0 to 14 take equal shares of their flops.
# A leaf that straddles a cut is split between the two chains.
set entries {}
dict for {leaf members} [dict get $leaves core_clk] {
  set centroid_x [lindex [centroid $members] 0]
  foreach member $members { lappend entries [list $centroid_x $leaf {*}$member] }
}
set entries [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 3 $entries]]]
set core_count [llength $entries]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  set members [lmap entry [lrange $entries [expr {$chain * $core_count / 15}] [expr {($chain + 1) * $core_count / 15 - 1}]] {
    lrange $entry 1 end
  }]
  lappend chains [chain_order $members [port_location "scan_in\[$chain\]"] [port_location "scan_out\[$chain\]"]]
}
set members {}
dict for {leaf group} [dict get $leaves apb_clk] {
  foreach member $group { lappend members [list $leaf {*}$member] }
}
lappend chains [chain_order $members [port_location "scan_in\[15\]"] [port_location "scan_out\[15\]"]]

# STITCHING
# Every SI moves to the QN net of its new predecessor. The port buffers stay, and the first flop takes the net
# that the scan_in buffer drives while the scan_out buffer takes the QN net of the last flop.
proc port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { return $inst }
  }
  error "[$bterm getName] has no port buffer"
}

set old_nets {}
set hops 0.0
set chain 0
foreach order $chains {
  set source [[[port_buffer [$block findBTerm "scan_in\[$chain\]"]] findITerm Y] getNet]
  lassign [port_location "scan_in\[$chain\]"] last_x last_y
  set length 0
  set runs 0
  set last_leaf ""
  foreach inst $order {
    set shift [$inst findITerm SI]
    lappend old_nets [[$shift getNet] getName]
    $shift disconnect
    $shift connect $source
    set source [[$inst findITerm QN] getNet]

    lassign [$inst getLocation] x y
    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $last_leaf} { incr runs }
    set last_leaf $leaf
  }

  set input [[port_buffer [$block findBTerm "scan_out\[$chain\]"]] findITerm A]
  lappend old_nets [[$input getNet] getName]
  $input disconnect
  $input connect $source
  lassign [port_location "scan_out\[$chain\]"] x y
  incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]

  set hops [expr {$hops + $length / double($dbu)}]
  puts [format "scan chain %d: %d flops on %d leaf runs, %.0f um" $chain [llength $order] $runs [expr {$length / double($dbu)}]]
  incr chain
}

# DANGLING REPAIR BUFFERS
# Placement repair put buffers on some of the old chain nets. One that now drives nothing is removed with its
# net, and so on back up to the flop that fed it.
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads} continue
  if {$driver ne ""} {
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
    lappend pending [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts [format "scan order: %d chains, %.0f um of hops, %d repair buffers removed" [llength $chains] $hops $removed]
detailed_placement
