# Odishar-CAC

Odishar-CAC (`cac`) is the care-area context classifier of a wafer inspection
ASIC's image-processing path, hardened as an ASAP7 hard macro at 1.0 GHz. Each
copy takes one 512-pixel band of a 4,096-pixel TDI swath at 8 pixels a cycle,
looks up each pixel's class in the rasterized class map, tracks the alignment
between the test image and the map from row to row, histograms
`|test - ref|` per lane and class, and sends flagged 8-pixel groups on a
candidate ring that runs west to east through the eight abutted copies.
Firmware reaches it over APB on its own clock.

<img src="runs/final.png" alt="Floorplan of the routed cac, 121.1 x 193.76 um" width="420">

The picture is drawn from the routed GDS of route-10: the layout RAM on the
west edge, the previous-row RAM in the centre and the eight statistics RAMs
in two columns in the east half, the standard-cell area around them, the pin
sides, and the M8 and M9 supply straps as thin lines.

**Release 1.1 is signed off.** The release is commit 8d8fec0. route-10 ran
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean checkout of that
commit with an empty build folder: all 15 steps passed with SIGNOFF PASS
(30 checks), the committed hand-off views were left unchanged, and
`signoff run signoff/cac.toml --release` in the same checkout then gave
SIGNOFF PASS (31 checks, the recorded figures among them). The repository
holds no tags, so releases are named by commit. Release 1.0.1 is e5e78d9
(route-08), whose own commit holds its flow and views.

Release 1.1 recovers area without a change of RTL or target. The tree stage
orders the scan chains again by clock leaf before its hold repair, and
scan_en's budget counts from the mean clock arrival like every other port's
(R33 of the design review). Two rebuilds from empty build folders were equal
at every stage and in every view (repeat-02), and route-10 was a third. The
commits after 8d8fec0 change only documents and runs/.

| Figure | Release 1.0.1 (route-08) | Release 1.1 (route-10) |
|---|---|---|
| Standard cells in the final database (no taps, end caps or fillers) | 50,913 | 46,761 (-8.2%) |
| Delay cells | 7,165 | 3,006 (-58%) |
| Delay cells added by the tree stage / of them driving a scan input | 6,826 / 5,276 | 2,726 / 782 (-85%) |
| Buffers | 4,673 | 4,680 |
| Standard-cell area | 8,049.8 um2 | 7,624.7 um2 (-5.3%) |
| Utilization after routing (fillers left out) | 59.0% | 57.1% |
| Routed wire length | 395,911 um | 406,716 um (+2.7%) |
| Worst setup at SS before the ECO (flow) | -3.4 ps | -17.4 ps |
| Setup at SS / hold at FF (sign-off) | +10.9 / +10.6 ps | +13.4 / +9.8 ps |
| Power, standard cells (clock network, flops, other logic) | 5.05 mW (3.88, 0.61, 0.56) | 5.04 mW (3.87, 0.61, 0.56) |
| Power, SRAMs by Liberty / by the estimates | 52.42 / 34.00 mW | 52.42 / 34.00 mW |
| Sign-off total, both SRAM figures counted | 91.47 mW | 91.46 mW |

Power is at TT with the workload's activity and rests on the typical-only
SRAM views, so it is an estimate. The standard cells' power fell by only
0.01 mW. We did not split it further to see what the removed delay cells
drew.

## Targets and results

Figures come from route-10 unless another run is named; runs/runs.rst lists
every run, with a record of each. "Sign-off" means the sign-off run of
`make signoff` in route-10, as recorded in runs/signoff.csv.
Figures marked "est." rest on the typical-only SRAM views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS (5% derate, 30 ps uncertainty) | met | worst slack +13.4 ps, TNS 0 (sign-off, func); shift met | route-10 |
| Hold at FF, both modes | met, with at least 5 ps left for the chip | worst slack +9.8 ps (sign-off) | route-10 |
| Throughput | 8 pixels a cycle | 8 (`bench_pixels_per_cycle`) | bench workload, sign-off |
| Alignment loop | at most 13 cycles | 12 (`bench_align_loop_cycles`) | bench loop, sign-off |
| core_clk insertion and skew | at most 350 ps and 80 ps at SS, TT and FF | SS 321.8 / 68.2 ps, TT 267.6 / 64.6, FF 242.2 / 65.1 (`make clocks`, extracted) | route-10 |
| Outline | height 1.6 times width, 53% utilization at RTL freeze | 121.1 x 193.76 um (die_area_um2 23464, locked goal); 52.6% placed, 57.1% routed (fillers left out) | route-10 |
| Placed cells | about 50,000 | 46,761 standard cells in the final database (50,913 in release 1.0.1) | route-10 |
| Candidate count | 5 to 15, nearest 50,000 placed cells | 5, chosen at place-01; after the recovery NumCand 8 would come nearest (about 49,800 cells, estimated in the specification), not changed in this release | place-01, route-10 |
| Delay cells driving a scan input | at least 80% fewer than in release 1.0.1's tree stage | 782 against 5,276 (-85%), counted in the tree stage's database | repeat-02, route-08 |
| SLVT share | at most 35% of cells | 9.5% (`make slvt-share` on the final database) | route-10 |
| Scan | full scan, 16 chains, none across a domain | 15 core_clk chains and 1 apb_clk chain; chains ordered by clock leaf; shift clean through every chain on the final netlist (`make scan-shift`) | route-10 |
| Static IR drop (est.) | at most 2% per rail | VDD 1.05%, VSS 1.13% (sign-off, M9 pads as sources) | route-10 |
| Power (est.) | | sign-off total 91.46 mW with the workload's activity: standard cells 5.04 mW (clock network 3.87, flops 0.61, other logic 0.56), SRAMs 52.42 mW by their Liberty tables and again 34.00 mW by the specification's estimates (`make power-groups`) | route-10 |
| Routing | signals on M1 to M7 | 0 router markers; routing check passes | route-10 |
| Slew, capacitance, fanout | Liberty limits | pass at SS, TT and FF; worst slew 316.3 ps against 320 ps, on a scan_en branch | route-10 |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass (sign-off; ASAP7 has no LVS deck, so the GDS's metal is traced to the cells' pins) | route-10 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (one more proved equivalent, two set aside by the RAM rule) | route-10 |
| Coverage | 90% of lines and of branches | 99.8% of lines, 99.2% of branches | route-10 |
| Liberty models | within 10 ps of the extracted design on every port path | within 5.3 ps at SS, TT and FF, 1,636 port paths each (`make model-accuracy`) | route-10 |
| Ring closure of two copies | closes at SS and FF from the models | setup at SS +366.8 ps, hold at FF +70.0 ps, 25 ps of skew between copies (`make ring-closure`) | route-10 |
| West and east pin match | every ring pin pair | 65 ring pin pairs match (`make pin-match`) | route-10 |
| Rebuild | the same layout and views from any clean checkout | two rebuilds from empty build folders byte-equal at every stage and in every view (SPEF but for its date line); route-10 a third | repeat-02, route-10 |

## What is closed and what is open

Closed:
- The specification (doc/spec.rst), the interface specification
  (doc/interface.rst), the design review with its three rounds
  (doc/design_review.rst) and the integration notes (doc/integration.rst).
- The RTL of all six units at full size, with NumCand 5. After the freeze at
  46dc726, two changes were made with the route-01 report as their reason:
  the core reset is registered once per unit, and the active thresholds load
  one cycle ahead (R22 and R23 of the design review).
- The reference model and the self-checking testbench (twelve runs), coverage
  and mutants, with `make bench-probes` for the white-box probes and
  `make mutant-proof` for the equivalent mutant.
- The flow from ORFS synthesis through the project's floorplan, power grid,
  taps, scan swap, placement, scan stitching, clock tree, global and detailed
  routing, the two ECO stages and the final stage to the GDS, each a scripted
  stage that restarts from the stage whose inputs changed.
- The power grid over the statistics columns (grid-02), which took the static
  drop from 4.72% / 5.50% to 1.05% / 1.13%.
- Slew at every corner (route-06 and route-07): the flow's two-corner
  sessions now read the SPEF for each corner, placement repair caps fanout
  at 32, and the eco_route stage splits and reroutes a net that routing left
  over the limit (R29 and R30 of the design review).
- A flow that repeats (repeat-01, R31): optimize_mirroring ordered nets of
  equal length by memory address, so it now runs straight after read_db at
  the start of the next stage. Every stage that writes a database or a view
  runs at 8 threads whatever THREADS says, and the GDS carries no time
  stamps.
- Hold with margin for the chip (R32): eco_route puts a delay cell in front
  of every endpoint under 10 ps of hold at FF on the extracted layout, so
  sign-off keeps more than the 5 ps that the integration notes leave the chip.
- The power figure by group, and what the chip must meet on scan_en, in the
  specification and the integration notes.
- The hand-off views (`make handoff`) and their three checks.
- Area recovery (release 1.1, R33): the tree stage orders the chains by
  clock leaf before hold repair (flow/scan_order.tcl), and scan_en counts
  from the mean clock arrival. The floorplan and scan check runs on the
  final database as well as the placed one, and the swapped_scan_links
  fault plants its swap in the final database. The remaining 3,006 delay
  cells are sorted by cause in runs/repeat-02.rst, and the specification
  states the size after recovery (Size after area recovery).

Open: nothing stands in signoff/pending or tb/pending for release 1.1.

Weaknesses found so far:
- At power-up the two resets must overlap (apb_rst_n low before core_rst_n
  rises). The four-state run showed that the core side otherwise takes the
  APB side's unknown request flops as a request.
- The flow repairs with scan_en left free and a 10-cycle multicycle path from
  that port (flow/setup.tcl). The sign-off modes hold scan_en by case
  analysis, so that exception is the flow's alone. The integration notes and
  the head of each hand-off SDC state what the chip must meet on scan_en.
- Three mutants of route-10's sign-off draw survive its bench. The held-on
  stage-1 gate enable of a statistics lane and the inverted write clock of a
  statistics RAM change nothing at the ports in zero-delay simulation. The
  probes of `make bench-probes` see both, but the sign-off mutant check does
  not run them. The third, window 2's tail load with bit 2 of data_row held
  at 0, is equivalent, and `make mutant-proof` proves it. The draw is not
  the same from run to run: a run of the same commit on repeat-02 A's build
  caught 28 of 30, with that mutant set aside by the RAM rule.
- The ring fault of the closure check adds 500 ps to ring_e's clock-to-output,
  because the ring's setup slack at SS can exceed 400 ps (+401.2 ps in
  route-06, +366.8 ps in route-10). It would stop failing if that slack grew
  past 500 ps.
- The model accuracy check's worst port path is core_rst_n's hold at SS,
  5.3 ps from the design against the 10 ps limit (route-10), because its pin
  carries a real wire inside the block that a chip driver sees as one lumped
  load.
- When eco_route has a net to split or a delay cell to place, the router
  takes the whole block through its iterations again (about 15 minutes on 8
  threads). In route-08 it also stopped once on a pin without access point
  (DRT-1231) on a net that was not touched, and make ran the stage again with
  that net's wires removed, which costs about 5 minutes more.
- The worst slew is 316.3 ps against the 320 ps limit (route-10), on a
  clock gate's SE pin in the scan_en tree, where release 1.0.1's worst was
  277.7 ps elsewhere. scan_en's new budget changed what hold repair put on
  that tree, and we did not read further why this branch slowed. eco_route
  splits any net that goes over the limit after routing.
- Of the 3,006 delay cells left, 420 sit on the apb_clk chain, because the
  150 ps uncertainty of apb_clk holds for hold too, and 373 feed SRAM
  inputs, because the SRAM views give 50 ps of hold at every corner. Both
  are left as they are (runs/repeat-02.rst). The read of the functional
  delay cells covered only the endpoints whose worst hold path runs through
  one.
- NumCand 8 is the estimate of the specification for 50,000 placed cells
  after recovery. No run has placed it, and the synthesis cost of a
  candidate would point to NumCand 9 instead.
- optimize_mirroring orders nets by memory address inside the tool. The flow
  runs it where that order repeated (12 of 12 fresh sessions), but a change
  of the tool's memory layout could still move it.
- The layout depends on the thread count, so the committed views hold only
  for the pinned 8 threads (LAYOUT_THREADS).

## Hand-off views

`make handoff` writes into build/handoff/ from the final database: the GDS, an
abstract LEF, Liberty models at SS, TT and FF (each in its own session with
that corner's parasitics), the netlist, SPEF at each corner, and a
stand-alone SDC for each mode. The LEF, the three models and the pin table
are also committed in handoff/, and sign-off holds them to the ones just built
([[rebuilt]]). `make handoff-update` renews the committed copies. The pin
order is flow/pin_order.txt, with a table in the integration notes.

Three own checks run on the views after the sign-off command:
`make model-accuracy` (every port path of each model within 10 ps of the
extracted design), `make ring-closure` (two abutted copies from the models
alone, setup at SS and hold at FF) and `make pin-match` (the LEF's west and
east ring pins). The block is one level with no hardened partition, so the
ring closure is the project's flat timing across copies.

## Running it

The project needs the installed `signoff` command, the project's sign-off
tool, and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Yosys (with read_slang), SymbiYosys with Yices, Verilator, Icarus
Verilog, KLayout and GNU make.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/cac.toml --only lock,design,bench,coverage,mutants`
on 6 threads beside the flow steps: the flow through detailed placement,
the floorplan and scan check, the scan shift simulation, the SLVT share, the
four-state reset run, `make bench-probes`, `make mutant-proof`, and
`signoff run signoff/cac.toml --early` on the placed database. Each step runs
even when one before it fails, and the last line counts them. A clean CI run
of 8447485 with an empty HOME passed its 9 steps in 764 s ("ci: 9 passed,
0 failed"), beside an 8-thread detailed routing run. The commits after it
change only documents and runs/.

`make signoff` rebuilds every stage from the checkout to the GDS, builds the
hand-off views, runs the clock script, the floorplan check on the placed and
on the final database, the scan shift and SLVT share on the final database,
the four-state run,
`make bench-probes` and `make mutant-proof`, then the full `signoff run`,
`make power-groups` (the sign-off power by group), and last the three
hand-off checks. From an empty build folder the flow took 87 minutes to the
GDS in route-10, on a machine shared with a CI run and another run's checks:
42 in detailed routing and 24 in eco_route with its extraction. The hand-off
views, the checks and the sign-off run took 56 minutes more, and
`signoff run --release` 32 minutes.

Every stage that writes a database or a hand-off view runs at 8 threads
(LAYOUT_THREADS in the Makefile), whatever THREADS is given, because the
placer, repair and router give another layout at another thread count.
THREADS sets only the checks and the sign-off run.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make drop` (the flow's own static
drop analysis on the placed database), `make clocks`, `make check-floorplan`,
`make scan-shift`, `make xcheck`, `make slvt-share`, `make bench-probes`,
`make mutant-proof`, `make handoff`, `make power-groups` and `make early`. `build/` holds every
result, and each stage is redone when the content of its inputs changes.

## Documents

- doc/spec.rst: the block specification, with floorplan, clocking and budgets.
- doc/interface.rst: ports, registers and the behaviour seen at them.
- doc/design_review.rst: the reviews of the plan and what covers each finding.
- doc/integration.rst: notes for the chip team.
- runs/: the table of runs and a record of each run that decided something.
- tests/cases/: the project's own test inputs (fault patches, bad views, cell
  models for the scan and four-state runs, the mutant proof). No test file is
  taken from elsewhere, so there is no tests/fixtures/.
