Run route-08: release 1.0.1 from a clean checkout
=================================================

route-08 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
checkout of e5e78d9 with an empty build folder. That commit holds the
hand-off views of repeat-01, which were committed at 70feb3e, before the run.
The machine was shared with route-09, another 8-thread run, and the flow took
108 minutes to the GDS: 52 in detailed routing and 31 in eco_route, which
stopped once on DRT-1231 and ran again with net449's wires removed, as in
repeat-01.

Every database of the flow, the GDS and every hand-off view equalled
repeat-01's (``cmp``; the SPEF files but for their ``*DATE`` line), so
route-08 is a third rebuild that repeats. The checks then ran on it:

::

   SIGNOFF PASS cac: 30 passed; not applicable: frozen, antenna, levels, record
   rebuilt: 0 entries differ from build/handoff/cac_ss.lib (tt and ff the same); cac.lef and cac_pins.txt equal
   setup/func/SS: 0.010943 ns, u_align.window_column[0]$_SDFFE_PN0P_/QN to u_lbuf.g_window[4].u_row.window[152]$_DFF_P_/D
   hold/func/FF: 0.010646 ns, u_align.join_group[4]$_SDFFE_PN0P_/QN to u_align.horizontal[6]$_SDFF_PP0_/SI
   slew/func/SS: 0 pins over; worst place2550/A 0.2777 ns (at most 0.32)
   ir: drop/VDD 1.054 %, drop/VSS 1.1286 % (at most 2)
   power: 91.47 mW on the run test=workload, mode func, corner TT
   mutants: 28 of 30 caught (2 others proved equivalent, 2 set aside); control 20 of 20
   power groups: standard cells 5.05 mW (clock network 3.88, flops 0.61, other logic 0.56); SRAMs 52.42 mW by Liberty, 34.00 mW by the estimates
   model accuracy: pass, every port path within 5.9 ps of the extracted design (limit 10 ps)
   ring closure: pass, setup at SS +384.7 ps, hold at FF +69.0 ps with 25 ps of skew between copies
   pin match: pass, 65 ring pin pairs on M4 match in offset, layer, shape and order
   signoff: 14 passed, 0 failed

Own scripts: clock script SS 321.4 / 69.1 ps, TT 267.4 / 65.6 ps, FF 242.1 /
66.5 ps; floorplan check 52.6%, 9,042 scan flops all on chains; scan shift
through 16 chains with 0 mismatches; SLVT share 8.7% of 50,913 cells;
four-state run passed with either reset first; bench-probes 0 of 15 runs
failed; mutant proof passed. The run changed no committed file but
runs/signoff.csv, which it recorded.

The worst hold path at FF is again a scan hop from Q to SI, now with 10.6 ps,
since eco_route's 10 ps target kept every endpoint above it. The mutant
draw set aside one mutant fewer than the same check on repeat-01 A's
database (one more was proved equivalent), with the same score.

Release
-------

``signoff run signoff/cac.toml --release --out build/signoff/release -j 8``
then ran in the same checkout with runs/signoff.csv as route-08 had recorded
it, in 25 minutes, beside a CI run:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cac: 31 passed; not applicable: frozen, antenna, levels

So release 1.0.1 is e5e78d9, with the figures of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-07 (release 1.0)
     - route-08 (release 1.0.1)
   * - Setup at SS (sign-off)
     - +10.9 ps
     - +10.9 ps
   * - Hold at FF (sign-off)
     - +10.4 ps
     - +10.6 ps
   * - Worst slew (sign-off)
     - 274.6 ps
     - 277.7 ps
   * - Cells swapped to SLVT by the ECO
     - 55
     - 64
   * - Standard cells
     - 50,913
     - 50,913
   * - Model accuracy, worst port path
     - 6.2 ps
     - 5.9 ps
   * - Ring closure, setup at SS
     - +390.8 ps
     - +384.7 ps
   * - A rebuild from an empty build folder
     - another layout
     - the same databases and views
