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

The picture is drawn from the routed GDS of route-11: the layout RAM on the
west edge, the previous-row RAM in the centre and the eight statistics RAMs
in two columns in the east half, the standard-cell area around them, the pin
sides, and the M8 and M9 supply straps as thin lines.

**Release 1.2 is signed off.** The release is commit f979f78. route-11 built
the flow to the GDS and the hand-off views in a clean clone of 7f21d4e with an
empty build folder. f979f78 holds the same RTL, constraints and flow scripts,
and adds the models of that build, the ring reset bench with its fault, and
documents. The same checkout then moved to f979f78 and ran
`make signoff THREADS=8 SIGNOFF_FLAGS=--record`. The content stamps of every
stage were unchanged, so no stage of the flow ran again. All 15 steps passed
with SIGNOFF PASS (30 checks, the static drop held to 1.5%), and the
committed hand-off views equalled the ones built.
`signoff run signoff/cac.toml --release` in the same checkout then gave
SIGNOFF PASS (31 checks, the recorded figures among them). The commit after
f979f78 changes only documents and runs/. The repository holds no tags, so
releases are named by commit. Release 1.1 is 8d8fec0 (route-10) and release
1.0.1 is e5e78d9 (route-08).

Release 1.2 mends the ring hop (R34 of the design review). After a one-cycle
core reset, a record queued before the reset left on ring_e in the first
cycle after it, because the hop takes core_rst_n from the port and left reset
a cycle before the candidate unit's FIFO. The hop now takes the FIFO head only
while the unit's own reset is high. The ring reset bench
(tests/cases/ring/cac_ring_reset_tb.sv) fails on release 1.1 and passes on
1.2. The sign-off holds the static drop to the block's 1.5% share of the 2%
per rail, and the interface specification gained eight corrections and
bounds that describe the existing behaviour. The repair adds one AND gate to
the RTL, but synthesis maps the whole netlist anew: 42,728 cells against
42,372 for release 1.1's RTL with the same tools (a repeated synthesis of
38a7b24 gave 42,372 again), and the flow then gives a layout of its own.

| Figure | Release 1.1 (route-10) | Release 1.2 (route-11) |
|---|---|---|
| Standard cells in the final database (no taps, end caps or fillers) | 46,761 | 47,244 |
| Delay cells / buffers | 3,006 / 4,680 | 3,405 / 4,501 |
| Delay cells added by the tree stage / of them driving a scan input | 2,726 / 782 | 3,065 / 764 |
| Standard-cell area | 7,624.7 um2 | 7,653.2 um2 |
| Utilization after routing (fillers left out) | 57.1% | 57.2% |
| Routed wire length | 406,716 um | 406,463 um |
| Worst setup at SS before the ECO (flow) / cells swapped to SLVT | -17.4 ps / 95 | -5.2 ps / 72 |
| Setup at SS / hold at FF (sign-off) | +13.4 / +9.8 ps | +11.3 / +9.8 ps |
| Worst slew (sign-off, limit 320 ps) | 316.3 ps | 300.5 ps |
| Power, standard cells (clock network, flops, other logic) | 5.04 mW (3.87, 0.61, 0.56) | 5.21 mW (4.00, 0.61, 0.60) |
| Power, SRAMs by Liberty / by the estimates | 52.42 / 34.00 mW | 52.42 / 34.00 mW |
| Model accuracy, worst port path | 5.3 ps | 1.0 ps |
| Ring closure, setup at SS / hold at FF | +366.8 / +70.0 ps | +319.2 / +65.8 ps |

Power is at TT with the workload's activity and rests on the typical-only
SRAM views, so it is an estimate. We did not read why the clock network of
route-11 draws 0.13 mW more than route-10's, or why the worst port path of
the models moved from 5.3 ps to 1.0 ps.

## Targets and results

Figures come from route-11 unless another run is named; runs/runs.rst lists
every run, with a record of each. "Sign-off" means the sign-off run of
`make signoff` in route-11, as recorded in runs/signoff.csv.
Figures marked "est." rest on the typical-only SRAM views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS (5% derate, 30 ps uncertainty) | met | worst slack +11.3 ps, TNS 0 (sign-off, func); shift met | route-11 |
| Hold at FF, both modes | met, with at least 5 ps left for the chip | worst slack +9.8 ps (sign-off) | route-11 |
| Throughput | 8 pixels a cycle | 8 (`bench_pixels_per_cycle`) | bench workload, sign-off |
| Alignment loop | at most 13 cycles | 12 (`bench_align_loop_cycles`) | bench loop, sign-off |
| core_clk insertion and skew | at most 350 ps and 80 ps at SS, TT and FF | SS 322.1 / 70.9 ps, TT 268.8 / 65.4, FF 244.0 / 66.8 (`make clocks`, extracted) | route-11 |
| Outline | height 1.6 times width, 53% utilization at RTL freeze | 121.1 x 193.76 um (die_area_um2 23464, locked goal); 52.7% placed, 57.2% routed (fillers left out) | route-11 |
| Placed cells | about 50,000 | 47,244 standard cells in the final database (46,761 in release 1.1) | route-11 |
| Candidate count | 5 to 15, nearest 50,000 placed cells | 5, chosen at place-01; NumCand 8 would come nearest (about 50,300 cells, estimated in the specification), not changed in this release | place-01, route-11 |
| Delay cells driving a scan input | at least 80% fewer than in release 1.0.1's tree stage | 764 against 5,276 (-85.5%), counted in the tree stage's database | route-11, route-08 |
| SLVT share | at most 35% of cells | 9.5% (`make slvt-share` on the final database) | route-11 |
| Scan | full scan, 16 chains, none across a domain | 15 core_clk chains and 1 apb_clk chain; chains ordered by clock leaf; shift clean through every chain on the final netlist (`make scan-shift`) | route-11 |
| Static IR drop (est.) | at most 1.5% per rail, the block's share of the 2% per rail | VDD 1.05%, VSS 1.13% (sign-off, M9 pads as sources) | route-11 |
| Power (est.) | | sign-off total 91.63 mW with the workload's activity: standard cells 5.21 mW (clock network 4.00, flops 0.61, other logic 0.60), SRAMs 52.42 mW by their Liberty tables and again 34.00 mW by the specification's estimates (`make power-groups`) | route-11 |
| Routing | signals on M1 to M7 | 0 router markers; routing check passes | route-11 |
| Slew, capacitance, fanout | Liberty limits | pass at SS, TT and FF; worst slew 300.5 ps against 320 ps | route-11 |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass (sign-off; ASAP7 has no LVS deck, so the GDS's metal is traced to the cells' pins) | route-11 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (one more proved equivalent, two set aside by the RAM rule) | route-11 |
| Coverage | 90% of lines and of branches | 99.8% of lines, 99.2% of branches | route-11 |
| Reset of one domain alone | as the interface specification states (section Reset); no record from before a core reset leaves on the ring | the ring reset bench passes (one-cycle core resets with a full FIFO and with a record in the stage before it); the ring_hop_port_reset fault makes it fail | route-11 |
| Liberty models | within 10 ps of the extracted design on every port path | within 1.0 ps at SS, TT and FF, 1,636 port paths each (`make model-accuracy`) | route-11 |
| Ring closure of two copies | closes at SS and FF from the models | setup at SS +319.2 ps, hold at FF +65.8 ps, 25 ps of skew between copies (`make ring-closure`) | route-11 |
| West and east pin match | every ring pin pair | 65 ring pin pairs match (`make pin-match`) | route-11 |
| Rebuild | the same layout and views from any clean checkout | repeat-03, a clean clone of a5b053e from an empty build folder, equalled route-11 byte for byte at every stage through global routing and was stopped in detailed routing; the later stages rest on repeat-02's two rebuilds of the 1.1 flow, equal at every stage and in every view | repeat-03, repeat-02 |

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
- The ring hop repair (release 1.2, R34): the hop takes the FIFO head only
  while the candidate unit's own reset is high. The ring reset bench runs as
  an extra bench under coverage and mutants and on its own as
  `make ring-reset`, and the ring_hop_port_reset fault shows that it fails
  on the design before the repair.
- The static drop is held to the block's 1.5% share of the 2% per rail
  (signoff/cac.limits.toml).

Open: nothing stands in signoff/pending or tb/pending for release 1.2.

Weaknesses found so far:
- At power-up the two resets must overlap (apb_rst_n low before core_rst_n
  rises). The four-state run showed that the core side otherwise takes the
  APB side's unknown request flops as a request.
- The flow repairs with scan_en left free and a 10-cycle multicycle path from
  that port (flow/setup.tcl). The sign-off modes hold scan_en by case
  analysis, so that exception is the flow's alone. The integration notes and
  the head of each hand-off SDC state what the chip must meet on scan_en.
- Three mutants of route-11's sign-off draw survive its bench. The held-on
  stage-1 gate enable of a statistics lane and the inverted write clock of a
  statistics RAM change nothing at the ports in zero-delay simulation. The
  probes of `make bench-probes` see both, but the sign-off mutant check does
  not run them. The third, window 2's tail load with bit 2 of data_row held
  at 0, is equivalent, and `make mutant-proof` proves it. The draw is not
  the same from run to run: a run of the same commit on repeat-02 A's build
  caught 28 of 30, with that mutant set aside by the RAM rule.
- The ring fault of the closure check adds 500 ps to ring_e's clock-to-output,
  because the ring's setup slack at SS can exceed 400 ps (+401.2 ps in
  route-06, +319.2 ps in route-11). It would stop failing if that slack grew
  past 500 ps.
- The model accuracy check's worst port path is core_rst_n's hold, 1.0 ps
  from the design at SS (route-11) and 5.3 ps in route-10, because its pin
  carries a real wire inside the block that a chip driver sees as one lumped
  load. Why route-11's figure is smaller was not read.
- The sign-off command runs an extra bench only under coverage and mutants,
  and not at a release. The locked bench passes on the design before the
  ring hop repair (16 of 16 runs on 38a7b24), and it checks neither
  ring_e_data under reset nor the hold after a reset. Only the ring_hop_port_reset fault (`make ring-reset`) keeps that
  repair under a release's bars, and the ring reset bench is never run on a
  netlist.
- In the ring reset bench's sweep, exactly one reset edge meets a record in
  the stage in front of the FIFO. The sweep places that edge from the
  latency that the bench measures at the ports, and assumes the FIFO entry
  lies within 4 edges before the first record leaves.
- When eco_route has a net to split or a delay cell to place, the router
  takes the whole block through its iterations again (about 15 minutes on 8
  threads). In route-08 it also stopped once on a pin without access point
  (DRT-1231) on a net that was not touched, and make ran the stage again with
  that net's wires removed, which costs about 5 minutes more.
- The scan_en tree's clock gate SE pins come close to the 320 ps slew limit
  after routing. In route-11, five of them read 320.6 to 324.7 ps before
  eco_route, which split their net, and the sign-off's worst slew is then
  300.5 ps on a logic input. In route-10 the worst, 316.3 ps, was on such a
  pin. We did not read why this branch runs slow.
- Of route-10's 3,006 delay cells, 420 sat on the apb_clk chain, because the
  150 ps uncertainty of apb_clk holds for hold too, and 373 fed SRAM
  inputs, because the SRAM views give 50 ps of hold at every corner. Both
  are left as they are (runs/repeat-02.rst). The read of the functional
  delay cells covered only the endpoints whose worst hold path runs through
  one, and it was not repeated on route-11's 3,405.
- No run rebuilt f979f78 itself from an empty build folder. route-11's flow
  ran at 7f21d4e, whose flow inputs are the same, and repeat-03 equalled it
  through global routing before it was stopped.
- NumCand 8 is the estimate of the specification for 50,000 placed cells
  after recovery. No run has placed it.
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
of 9b78e97 with an empty HOME passed its 9 steps in 1,308 s ("ci: 9 passed,
0 failed"), beside route-11's 8-thread flow, which is over the 20 minutes
that CI aims at. Of the later commits, the
fault patch and the hand-off models are not used by CI, and the rest change
only documents and runs/.

`make signoff` rebuilds every stage from the checkout to the GDS, builds the
hand-off views, runs the clock script, the floorplan check on the placed and
on the final database, the scan shift and SLVT share on the final database,
the four-state run,
`make bench-probes` and `make mutant-proof`, then the full `signoff run`,
`make power-groups` (the sign-off power by group), and last the three
hand-off checks. From an empty build folder the flow took 143 minutes to the
GDS in route-11, on a machine shared with other runs for its first hour:
69 in detailed routing and 33 in eco_route with its extraction (87 minutes in
route-10, on another machine). The hand-off views took 13 minutes, the checks
and the sign-off run 54 minutes at f979f78 (51 at a5b053e), and
`signoff run --release` 36 minutes.

Every stage that writes a database or a hand-off view runs at 8 threads
(LAYOUT_THREADS in the Makefile), whatever THREADS is given, because the
placer, repair and router give another layout at another thread count.
THREADS sets only the checks and the sign-off run.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make drop` (the flow's own static
drop analysis on the placed database), `make clocks`, `make check-floorplan`,
`make scan-shift`, `make xcheck`, `make slvt-share`, `make bench-probes`,
`make mutant-proof`, `make ring-reset`, `make handoff`, `make power-groups` and `make early`. `build/` holds every
result, and each stage is redone when the content of its inputs changes.

## Documents

- doc/spec.rst: the block specification, with floorplan, clocking and budgets.
- doc/interface.rst: ports, registers and the behaviour seen at them.
- doc/design_review.rst: the reviews of the plan and what covers each finding.
- doc/integration.rst: notes for the chip team.
- runs/: the table of runs and a record of each run that decided something.
- tests/cases/: the project's own test inputs (fault patches, bad views, cell
  models for the scan and four-state runs, the mutant proof, the ring reset
  bench). No test file is
  taken from elsewhere, so there is no tests/fixtures/.
