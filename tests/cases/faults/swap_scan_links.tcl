# Deliberate test fault: the scan inputs of two flops on chains 2 and 5 of the final database are swapped, so each
# chain runs on into the other.
read_db build/flow/results/final.odb
set block [ord::get_db_block]

# The tenth flop down a chain, past any buffers on its links.
proc tenth_flop {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  while {$flops < 10} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        set flop $inst
        set next [[$inst findITerm QN] getNet]
        incr flops
        break
      }
      if {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { set next [$output getNet] }
        }
      }
    }
    if {$next eq ""} { error "chain $chain stops at net [$net getName]" }
    set net $next
  }
  return $flop
}

set first [[tenth_flop 2] findITerm SI]
set second [[tenth_flop 5] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_db build/flow/results/final.odb
