# Odishar-CAC

Odishar-CAC (`cac`) is the care-area context classifier of a wafer inspection
ASIC's image-processing path, hardened as an ASAP7 hard macro at 1.0 GHz. Each
copy takes one 512-pixel band of a 4,096-pixel TDI swath at 8 pixels a cycle,
looks up each pixel's class in the rasterized class map, tracks the alignment
between the test image and the map from row to row, histograms
`|test - ref|` per lane and class, and sends flagged 8-pixel groups on a
candidate ring that runs west to east through the eight abutted copies.
Firmware reaches it over APB on its own clock.

<img src="runs/final.png" alt="Routed cac, 121.1 x 193.76 um, M4 to M9" width="240">

The picture is the routed layout of run route-01 after its ECO, from M4 up:
the layout RAM on the west edge and the eight statistics RAMs in two columns
in the east half show as gaps in the lower routing, under the M8 and M9 grid.

**The design is not signed off.** The RTL is frozen at 46dc726, and the
frozen design has been routed (route-01), repaired by an ECO and taken
through a full `signoff run` in both modes and at every corner
(runs/signoff-route01.txt). That run passed every check but the static IR
drop, which stands in signoff/pending with its figures. The hand-off views
are not built yet. Figures marked "est." rest on the typical-only SRAM
views.

## Targets and results

Figures come from the runs named. The runs are listed in runs/runs.rst with
a record of each. "Sign-off" means `signoff run signoff/cac.toml` on the
database named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS (5% derate, 30 ps uncertainty) | met | worst slack +20.1 ps, TNS 0 (sign-off, func); shift met | route-01 after eco-2, flow d98be34 |
| Hold at FF, both modes | met | met, worst slack +1.4 ps (sign-off) | route-01 after eco-2, flow d98be34 |
| Throughput | 8 pixels a cycle | 8 (`bench_pixels_per_cycle`) | bench workload, 76def5b |
| Alignment loop | at most 13 cycles | 12 (`bench_align_loop_cycles`) | bench loop, 76def5b |
| core_clk insertion and skew | at most 350 ps and 80 ps at SS, TT and FF | SS 324.5 / 68.8 ps, TT 261.9 / 60.1, FF 228.7 / 57.3 (`make clocks`, extracted) | route-01, 768e05c |
| Outline | height 1.6 times width, 53% utilization at RTL freeze | 121.1 x 193.76 um, 53.0% at freeze (derivation in doc/spec.rst); 53.1% placed, 59% routed | place-04, 537f2ac |
| Placed cells | about 50,000 | 43,024 before the tree, 50,621 after the tree, hold and route repair | place-04, cts-03 |
| Candidate count | 5 to 15, nearest 50,000 placed cells | 5 | place-01 |
| SLVT share | at most 35% of cells | 9.5% (`make slvt-share` on the final database) | route-01 after eco-2, flow d98be34 |
| Scan | full scan, 16 chains, none across a domain | 15 chains of 595 or 596 core_clk flops, 1 of 106 apb_clk flops; shift clean on the final netlist (`make scan-shift`) | route-01 after eco-2, flow d98be34 |
| Static IR drop (est.) | at most 2% per rail | VDD 4.72%, VSS 5.50% at the lane 7 statistics RAM (missed); average 0.65% | route-01 after eco-2, flow d98be34 |
| Routing | signals on M1 to M7 | 0 router markers; routing check passes | route-01 |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass (sign-off; ASAP7 has no LVS deck, so the GDS's metal is traced to the cells' pins) | route-01 after eco-2, flow d98be34 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 76def5b |
| Coverage | 90% of lines and of branches | 99.8% of lines, 99.2% of branches | 76def5b |
| Liberty models, ring closure, pin match | within 10 ps; close at SS and FF | not built | |

## What is closed and what is open

Closed:
- The specification (doc/spec.rst), the interface specification
  (doc/interface.rst), the design review with both rounds (doc/design_review.rst)
  and the integration notes (doc/integration.rst).
- The RTL of all six units at full size, with NumCand 5, frozen at 46dc726.
  The one RTL change of the full pass, made before the freeze, enables the
  candidate unit's first clock gate by the beat's valid (its gate check
  missed by 76 ps in cts-01).
- The reference model and the self-checking testbench: twelve runs, all
  passing, with the five cases of the second review folded into them.
- The flow from ORFS synthesis through the project's floorplan, power grid,
  taps, scan swap, placement, scan stitching, clock tree, global and detailed
  routing, the ECO, the final stage and the GDS, each a scripted stage that
  restarts from the stage whose inputs changed.
- The clock tree: SLVT from the southwest corner, gate clones per region,
  SRAM clock pins on the register tree, and one more buffer on leaf nets that
  arrive early. Insertion and skew meet their limits at every corner.
- The own checks, each a make target that fails on a missing input and was
  seen to fail on a registered bad input: the clock script, the floorplan and
  scan check (outline, keep-outs, pins, macro orientation, chains), the scan
  shift simulation, the SLVT share, the four-state reset run, and
  `make bench-probes` (the bench with synchronizers that settle a cycle late
  at random, every core command matched to its APB transfer, and the
  statistics forward asserted against the RAM).
- Coverage and mutants in CI.

Open (signoff/pending):
- Static IR drop: 4.72% on VDD and 5.50% on VSS (est.) against 2%, worst at
  the lane 7 statistics RAM, with an average of 0.65%. Every statistics RAM
  sits at 17 to 33 mV while the west two thirds of the block stay under
  14 mV, so the drop is in the RAMs' own feed: their M4 supply pins meet only
  the one or two thin M5 core straps that cross each RAM. The next grid gets
  a macro grid of dense M5 straps over the statistics columns, and M9 straps
  with a fifth row of pads up to the core's top edge.
- The hand-off views: LEF, Liberty at SS, TT and FF, the ring closure of two
  abutted copies and the west and east pin match. The GDS, netlist and SPEF
  come from the final stage.

Weaknesses found so far:
- At power-up the two resets must overlap (apb_rst_n low before core_rst_n
  rises). The four-state run showed that the core side otherwise takes the
  APB side's unknown request flops as a request.
- The core_rst_n budget is 200 ps, which assumes that the chip's reset
  synchronizer sits beside the block. Its path into the candidate unit's
  clock gates was the last setup miss before the ECO.
- The flow repairs with scan_en left free and a 10-cycle multicycle path from
  that port (flow/setup.tcl). The sign-off modes hold scan_en by case
  analysis, so that exception is the flow's alone.
- Three mutants survive. The one in window 2's tail load is equivalent (the
  row counters stay within 0 to 5, by a one-off Yosys induction proof that the
  repository does not keep), and the
  held-on stage-1 gate enable of a statistics lane and the inverted write
  clock of one statistics RAM change nothing in zero-delay simulation.
- The database of route-01 was built before the clock lift nets got their
  own names; its 28 nets were renamed by a one-off script before the final
  stage. The committed flow from the tree on has not yet been run end to end.
- The clock script's arrival measure and the tree script's early-leaf check
  repeat a few lines of code.

## Running it

The project needs the installed `signoff` command, the project's sign-off
tool, and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and GNU
make.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/cac.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement, the floorplan and scan check, the scan
shift simulation, the SLVT share, the four-state reset run,
`make bench-probes`, and `signoff run signoff/cac.toml --early` on the placed
database. Each step runs even when one before it fails, and the last line
counts them.

`make signoff` rebuilds every stage from the checkout to the GDS, runs the
clock script, the floorplan check, the scan shift and SLVT share on the final
database, the four-state run and `make bench-probes`, and then the full
`signoff run`. It takes about three hours on 8 threads, half of it in
detailed routing.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make clocks`, `make check-floorplan`,
`make scan-shift`, `make xcheck`, `make slvt-share`, `make bench-probes` and
`make early`. `build/` holds every result, and each stage is redone when the
content of its inputs changes.

## Documents

- doc/spec.rst: the block specification, with floorplan, clocking and budgets.
- doc/interface.rst: ports, registers and the behaviour seen at them.
- doc/design_review.rst: the reviews of the plan and what covers each finding.
- doc/integration.rst: notes for the chip team.
- runs/: the table of runs and a record of each run that decided something.
