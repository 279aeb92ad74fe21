Run route-07: rebuild from an empty build folder at 28e7a20
===========================================================

route-06 was built in two steps: the flow from an empty build folder at
6ca4c24, then eco_slew and the stages after it at 17c581f. route-07 ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of
28e7a20 with an empty build folder, so every stage ran once with the flow of
the release. The machine was shared with route-06's sign-off and release
runs, and the flow took 74 minutes to the GDS (34 in detailed routing, 14 in
eco_slew's reroute).

The databases equalled route-06's byte for byte up to placement. The
clock-tree stage printed the same figures, but its database differed:

::

   route-06 cts.log: [INFO DPL-0020] Mirrored 17029 instances
   route-07 cts.log: [INFO DPL-0020] Mirrored 17030 instances
   orientation, route-06 against route-07: clock_lift_26 MX / R180, clock_lift_54 MY / R0,
                                            u_lbuf.g_window[4].u_row.even_word[178]$_DFF_P_ MX / R180

Instances, masters, locations and connections were otherwise the same. Three
more runs of optimize_mirroring on route-06's clock-tree database, side by
side, mirrored the same 2,455 cells each. That database was already
mirrored, so these runs did not clear the command (see repeat-01). From there the runs part:

::

   global route: after global route: setup at SS WNS -71.8 ps; hold at FF WNS -2.1 ps (route-06: +1.1 ps)
                 after repair: setup at SS WNS 8.8 ps, hold at FF WNS 11.9 ps, 425 cells added (route-06: 13.4 ps, 6.0 ps, 396)
   eco_slew:     nets over the slew limit: 1 (net371)
                 split net371: 16 of 33 loads to a BUFx16f_ASAP7_75t_R at (43.6, 123.5) um
   eco:          routed: setup at SS WNS -6.9 ps; round 1, 55 cells to SLVT: setup at SS WNS 10.9 ps; hold at FF WNS 10.4 ps
   final:        func: setup at SS WNS 10.9 ps, TNS 0.0 ps; hold at FF WNS 10.4 ps; no slew or capacitance violator

The same scan_en branch went over the slew limit after routing, and
eco_slew split it in the same way. The rebuild closed every target, with
6.4 ps more hold than route-06.

First sign-off, against route-06's views
----------------------------------------

``make signoff`` at 28e7a20 failed 2 of its 13 steps, both on the committed
hand-off views, which were route-06's:

::

   FAIL  rebuilt      2 of 5 items passed
         handoff/cac_ss.lib: 777 entries differ from build/handoff/cac_ss.lib: cac/apb_penable/timing/rise_constraint/values (-494.04602 against -485.25391), ...
   SIGNOFF FAIL cac (not signed off): 28 passed; failed: rebuilt, faults
         faults model_arc_shifted: the command fails without the fault
   model accuracy: FAIL, 97 port paths off by over 10 ps or missing
         ss: worst ring_w_data[51] hold rise against core_clk: model 121.7 ps, design 100.4 ps (+21.3 ps)

Every other check passed: setup +10.9 ps, hold +10.4 ps, worst slew
274.6 ps, drop 1.05% and 1.13%, DRC and LVS. The LEF and the pin table were
equal to route-06's. A Liberty model holds only for the layout that it was
written from, and a rebuild gives another layout, so route-07's views were
committed at eb496f5 and the sign-off steps were run again in the same
checkout.

Sign-off with route-07's views
------------------------------

After ``make handoff-update`` the views were committed (eb496f5) and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran again in the same
checkout. Every stage was up to date, and all 13 steps passed:

::

   SIGNOFF PASS cac: 30 passed; not applicable: frozen, antenna, levels, record
   setup/func/SS: 0.010863 ns, u_align.window_column[0]$_SDFFE_PN0P_/QN to u_lbuf.g_window[5].u_row.window[154]$_DFF_P_/D
   hold/func/FF: 0.010376 ns, u_align.join_group[4]$_SDFFE_PN0P_/QN to u_align.horizontal[6]$_SDFF_PP0_/SI
   slew/func/SS: 0 pins over; worst _71436_/A2 0.2746 ns (at most 0.32)
   ir: drop/VDD 1.054 %, drop/VSS 1.1286 % (at most 2)
   power: 91.47 mW on the run test=workload, mode func, corner TT
   mutants: 28 of 30 caught (1 others proved equivalent, 3 set aside); control 20 of 20
   model accuracy: pass, every port path within 6.2 ps of the extracted design (limit 10 ps)
   ring closure: pass, setup at SS +390.8 ps, hold at FF +68.5 ps with 25 ps of skew between copies
   pin match: pass, 65 ring pin pairs on M4 match in offset, layer, shape and order, and touch across the die width of 121.100 um
   signoff: 13 passed, 0 failed

Own scripts: clock script SS 319.5 / 67.1 ps, TT 265.5 / 63.9 ps, FF 240.1 /
64.7 ps; floorplan check 52.6%, 9,042 scan flops all on chains; scan shift
through 16 chains with 0 mismatches; SLVT share 8.6% of 50,913 cells;
four-state run passed with either reset first; bench-probes 0 of 15 runs
failed; mutant proof passed.

Release
-------

``signoff run signoff/cac.toml --release --out build/signoff/release -j 8``
then ran in the same checkout with runs/signoff.csv as recorded, in 24
minutes:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cac: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - route-06
     - route-07
   * - Setup at SS (sign-off)
     - +10.5 ps
     - +10.9 ps
   * - Hold at FF (sign-off)
     - +4.0 ps
     - +10.4 ps
   * - Worst slew (sign-off)
     - 269.8 ps
     - 274.6 ps
   * - Worst setup before the ECO (flow)
     - -0.3 ps
     - -6.9 ps
   * - Cells swapped to SLVT by the ECO
     - 34
     - 55
   * - Standard cells
     - 50,884
     - 50,913
   * - Ring closure, setup at SS
     - +401.2 ps
     - +390.8 ps

The cause of the difference was found later (repeat-01): optimize_mirroring
at the end of the clock-tree stage orders nets of equal length by memory
address. The runs of it that cleared it here read the mirrored database
again, which is another input, so they proved nothing about the stage.
