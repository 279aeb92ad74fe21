Run repeat-01: where two rebuilds parted, and a flow that repeats
=================================================================

Release 1.0 signed off on route-07's layout, but a rebuild of the same
commit from an empty build folder gave a third layout (setup +15.7 ps, hold
+3.4 ps at FF) and failed [[rebuilt]] and model accuracy on the committed
views. route-06 and route-07 had been equal up to placement and parted in
the clock-tree stage, three cells apart in orientation.

The tree stage, step by step
----------------------------

The tree stage ran twice side by side on route-06's placed database (md5
cfff3d30...), each at 8 threads, from a copy of flow/cts.tcl that wrote a
database after each step. ``cmp`` on the databases:

.. list-table::
   :header-rows: 1

   * - Step of the tree stage
     - Run A against run B
   * - Gate clones, before and after legalization
     - equal
   * - Tree (clock_tree_synthesis)
     - equal
   * - SRAM clock buffers, legalized
     - equal
   * - Lift rounds 1 and 2 (60 buffers)
     - equal
   * - Setup repair
     - equal
   * - Hold repair, func and shift (6,774 and 53 cells)
     - equal
   * - repair_design
     - equal
   * - Last legalization
     - equal
   * - optimize_mirroring
     - differ: "Mirrored 17030 instances" in A, "Mirrored 17029 instances" in B

optimize_mirroring then ran alone on the legalized database of run A, three
times at 1 thread and three times at 8, each in a fresh session straight
after read_db. All six mirrored 17,030 cells and wrote the same database,
which matched neither run A's nor run B's. So the command repeats on its own
at any thread count, and what differs is the session around it.

The placer's public source builds the list of nets that optimize_mirroring
visits from a hash map keyed by each net's address, and sorts it by length,
so nets of equal length come in an order that follows memory. Reading a
database in one thread lays it out the same way every time. The stage
before the command had run repair, the tree builder and timing on 8
threads, whose allocations interleave differently from run to run.

Fix
---

optimize_mirroring now runs straight after read_db at the start of the next
stage: the placement's mirroring at the start of the tree stage, the tree's
at the start of global routing. Twelve fresh runs on one database, at 1 and
8 threads, gave one result. The tree stage's figures did not change, since
the fresh session mirrored as run A had (17,030 cells, HPWL -1.4%), and
global routing then read as in route-07:

::

   cts.log: [INFO DPL-0020] Mirrored 11027 instances        (the placement's, at the start)
   cts.log: placed cells: 50487 (buffers 4588, delay cells 6826, SLVT 8.6%)
   global_route.log: [INFO DPL-0020] Mirrored 17030 instances   (the tree's, at the start)
   global_route.log: after repair: setup at SS WNS 8.8 ps, TNS 0.0 ps; hold at FF WNS 11.9 ps, TNS 0.0 ps

Every stage that writes a database or a hand-off view now runs at 8 threads
whatever THREADS is given to make (LAYOUT_THREADS in the Makefile). The GDS
is written without KLayout's time stamps, so that two builds can be compared
byte for byte.

The ECO router and a pin without access point
---------------------------------------------

Both rebuilds then stopped in eco_route, the same way, four minutes into the
ECO's detailed routing:

::

   nets over the slew limit: 1 (net371)
   endpoints under 10 ps of hold: 0, delay cells to add: 0
   split net371: 16 of 33 loads to a BUFx16f_ASAP7_75t_R at (43.8, 123.6) um
   [ERROR DRT-1231] Pin u_lbuf.g_window\[0\].u_row.even_word\[74\]$_DFF_P_/SE does not have access point

The flop lies 100 um from the split net, and its scan_en net (net449) was not
touched. The main detailed routing had connected that pin. With every other
wire in place, the ECO's router found no access point for it. route-07 made
the same split on a slightly different layout and had not met this. A first fix
ran detailed_route a second time in the same session with net449's wires
removed. It went past the stop but ended with 20 markers (14 shorts and 6
spacing markers on M3 and M5, all on net371 and its new half), and the stage
passed them on, since it only checked that every net was routed.

The stage now writes the failing pin's net to eco_route_nets.txt and stops,
and make runs it again from the routed database, up to three times, with
that net's wires removed too. It also fails when the router's last
violation count is not zero. In both rebuilds the second attempt routed
clean in 14.6 minutes:

::

   eco_route_attempt1.log: retry: no access point on u_lbuf.g_window\[0\].u_row.even_word\[74\]$_DFF_P_/SE, so the wires of net449 go as well
   eco_route.log:          [INFO DRT-0199]   Number of violations = 0.
   eco.log:                routed: setup at SS WNS -3.4 ps, TNS -8.7 ps; hold at FF WNS 10.6 ps, TNS 0.0 ps
   eco.log:                round 1, 64 cells to SLVT: setup at SS WNS 10.9 ps, TNS 0.0 ps; hold at FF WNS 10.6 ps, TNS 0.0 ps
   final.log:              func: setup at SS WNS 10.9 ps, TNS 0.0 ps; hold at FF WNS 10.6 ps, TNS 0.0 ps

Two rebuilds side by side
-------------------------

Two clean checkouts (A and B) ran ``make gds handoff`` from empty build
folders at c4fb29a, side by side at 8 threads each on the shared machine,
and then the stages from eco_route on at 99d3d66 and at e5e78d9 after the
two changes above. ``cmp`` of every result:

.. list-table::
   :header-rows: 1

   * - Result
     - A against B
   * - Databases of synthesis, floorplan, pdn, taps, scan_swap,
       global_place, scan_stitch, place, cts, global_route, detail_route,
       eco_route, eco and final
     - equal, byte for byte
   * - Synthesized and final netlists, place.def, final.def, final.gds
     - equal
   * - SPEF of detail_route, eco_route and final
     - equal but for the ``*DATE`` line
   * - Hand-off views: GDS, LEF, pin table, netlist, Liberty at SS, TT and
       FF, SDC of both modes
     - equal
   * - Hand-off SPEF at SS, TT and FF
     - equal but for the ``*DATE`` line

The hand-off views of A were committed at 70feb3e. After the eco_route fix
they came out the same again, so they stand for e5e78d9, the release commit.

Hold at sign-off
----------------

eco_route also puts a delay cell in front of every endpoint under 10 ps of
hold at FF on the extracted layout (design review R32). On route-06's routed
database, which signed off at +4.0 ps, it found 8 such endpoints and read
+10.0 ps after rerouting. These rebuilds read +10.7 ps at routing, so it
added none.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - route-07 (28e7a20)
     - repeat-01 (e5e78d9)
   * - Cells mirrored by the tree's mirroring
     - 17,030
     - 17,030
   * - Setup at SS after global-route repair
     - +8.8 ps
     - +8.8 ps
   * - Setup at SS before the ECO
     - -6.9 ps
     - -3.4 ps
   * - Cells swapped to SLVT by the ECO
     - 55
     - 64
   * - Setup at SS / hold at FF, final stage
     - +10.9 / +10.4 ps
     - +10.9 / +10.6 ps
   * - eco_route
     - one split, one routing pass
     - one split, two attempts (DRT-1231)

Not checked here: a rebuild at another THREADS value (the layout stages no
longer read it), and a rebuild on another machine. The sign-off figures of
the release come from route-08, a third rebuild of e5e78d9.
