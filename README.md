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

The picture is drawn from the routed GDS of route-07: the layout RAM on the
west edge, the previous-row RAM in the centre and the eight statistics RAMs
in two columns in the east half, the standard-cell area around them, the pin
sides, and the M8 and M9 supply straps as thin lines.

**Release 1.0 is signed off.** The release is the commit tagged v1.0. Its
design and flow are those of 28e7a20 and its hand-off views those of eb496f5,
and the later commits up to the tag change only documents and runs/.
route-07 ran `make signoff` in a clean checkout of 28e7a20 with an empty
build folder, so that every stage ran once with the release's flow. Its
layout closed, and the steps then failed only on the committed views, which
came from an earlier layout (route-06). With route-07's own views committed
(eb496f5), `make signoff` in the same checkout passed all 13 steps with
SIGNOFF PASS, and `signoff run signoff/cac.toml --release` there gave SIGNOFF
PASS with 31 checks passed, the recorded figures among them.

## Targets and results

Figures come from route-07 unless another run is named; runs/runs.rst lists
every run, with a record of each. "Sign-off" means the sign-off run of
`make signoff` at eb496f5 on route-07's final database, as recorded in
runs/signoff.csv.
Figures marked "est." rest on the typical-only SRAM views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS (5% derate, 30 ps uncertainty) | met | worst slack +10.9 ps, TNS 0 (sign-off, func); shift met | route-07 |
| Hold at FF, both modes | met | worst slack +10.4 ps (sign-off) | route-07 |
| Throughput | 8 pixels a cycle | 8 (`bench_pixels_per_cycle`) | bench workload, sign-off |
| Alignment loop | at most 13 cycles | 12 (`bench_align_loop_cycles`) | bench loop, sign-off |
| core_clk insertion and skew | at most 350 ps and 80 ps at SS, TT and FF | SS 319.5 / 67.1 ps, TT 265.5 / 63.9, FF 240.1 / 64.7 (`make clocks`, extracted) | route-07 |
| Outline | height 1.6 times width, 53% utilization at RTL freeze | 121.1 x 193.76 um (die_area_um2 23464, locked goal); 52.6% placed, 59% routed | route-07 |
| Placed cells | about 50,000 | 50,913 standard cells in the final database | route-07 |
| Candidate count | 5 to 15, nearest 50,000 placed cells | 5 | place-01 |
| SLVT share | at most 35% of cells | 8.6% (`make slvt-share` on the final database) | route-07 |
| Scan | full scan, 16 chains, none across a domain | 15 core_clk chains and 1 apb_clk chain; shift clean through every chain on the final netlist (`make scan-shift`) | route-07 |
| Static IR drop (est.) | at most 2% per rail | VDD 1.05%, VSS 1.13% (sign-off, M9 pads as sources) | route-07 |
| Power (est.) | | 91.5 mW with the workload's activity (sign-off) | route-07 |
| Routing | signals on M1 to M7 | 0 router markers; routing check passes | route-07 |
| Slew, capacitance, fanout | Liberty limits | pass at SS, TT and FF; worst slew 274.6 ps against 320 ps | route-07 |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass (sign-off; ASAP7 has no LVS deck, so the GDS's metal is traced to the cells' pins) | route-07 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (one more proved equivalent, three set aside by the RAM rule) | route-07 |
| Coverage | 90% of lines and of branches | 99.8% of lines, 99.2% of branches | route-07 |
| Liberty models | within 10 ps of the extracted design on every port path | within 6.2 ps at SS, TT and FF, 1,636 port paths each (`make model-accuracy`) | route-07 |
| Ring closure of two copies | closes at SS and FF from the models | setup at SS +390.8 ps, hold at FF +68.5 ps, 25 ps of skew between copies (`make ring-closure`) | route-07 |
| West and east pin match | every ring pin pair | 65 ring pin pairs match (`make pin-match`) | route-07 |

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
  at 32, and the eco_slew stage splits and reroutes a net that routing left
  over the limit (R29 and R30 of the design review).
- The hand-off views (`make handoff`) and their three checks.

Open: nothing stands in signoff/pending. A rebuild from an empty build
folder does not give the committed views again (the last weakness below), so
`make signoff` of such a rebuild fails [[rebuilt]] until its own views are
committed.

Weaknesses found so far:
- At power-up the two resets must overlap (apb_rst_n low before core_rst_n
  rises). The four-state run showed that the core side otherwise takes the
  APB side's unknown request flops as a request.
- The flow repairs with scan_en left free and a 10-cycle multicycle path from
  that port (flow/setup.tcl). The sign-off modes hold scan_en by case
  analysis, so that exception is the flow's alone.
- Two mutants of the sign-off draw survive its bench: the held-on stage-1
  gate enable of a statistics lane and the inverted write clock of a
  statistics RAM change nothing at the ports in zero-delay simulation. The
  probes of `make bench-probes` see both, but the sign-off mutant check does
  not run them.
- The ring fault of the closure check adds 500 ps to ring_e's clock-to-output,
  because the ring's setup slack at SS can exceed 400 ps (+401.2 ps in
  route-06, +390.8 ps in route-07). It would stop failing if that slack grew
  past 500 ps.
- The model accuracy check's worst port path is core_rst_n's setup at SS, 6.2 ps
  from the design against the 10 ps limit, because its pin carries a real wire
  inside the block that a chip driver sees as one lumped load.
- Hold at sign-off varies between layouts of the same flow: +4.0 ps in
  route-06 and +10.4 ps in route-07, although hold repair keeps a 15 ps
  margin. The integration notes say what the chip may rely on.
- When eco_slew has a net to split, the router takes the whole block through
  its iterations again (12 to 14 minutes on 8 threads). Both routes split
  the same scan_en branch.
- The flow does not repeat exactly at a fixed thread count. route-06 and
  route-07 gave the same databases up to placement, but the clock-tree stage
  left three cells in other orientations (two clock lift buffers and one
  flop), and the layouts part from there. A rebuild therefore gives its own
  figures and hand-off views: route-07's first `make signoff` failed
  [[rebuilt]] and model accuracy on route-06's committed models (up to
  21.3 ps). The cause inside the stage was not found.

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
on 6 threads beside the flow steps on 8: the flow through detailed placement,
the floorplan and scan check, the scan shift simulation, the SLVT share, the
four-state reset run, `make bench-probes`, `make mutant-proof`, and
`signoff run signoff/cac.toml --early` on the placed database. Each step runs
even when one before it fails, and the last line counts them. A clean CI run of e6b27b8 with an empty HOME passed its 9 steps in 644 s.

`make signoff` rebuilds every stage from the checkout to the GDS, builds the
hand-off views, runs the clock script, the floorplan check, the scan shift
and SLVT share on the final database, the four-state run,
`make bench-probes` and `make mutant-proof`, then the full `signoff run`, and
last the three hand-off checks. From an empty build folder the flow takes
about an hour to the GDS on 8 threads, 34 minutes of it in detailed routing,
and 15 minutes more when eco_slew reroutes. The checks and the sign-off run
take about 35 minutes more.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make drop` (the flow's own static
drop analysis on the placed database), `make clocks`, `make check-floorplan`,
`make scan-shift`, `make xcheck`, `make slvt-share`, `make bench-probes`,
`make mutant-proof`, `make handoff` and `make early`. `build/` holds every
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
