Run route-06: parasitics per corner, fanout cap and the eco_slew stage
======================================================================

route-05 ended with 11 pins at FF up to 327.0 ps against the 320 ps slew
limit, all on one net, and the flow had never reported them. We first read
that database again in three sessions of our own:

::

   FF alone, SPEF read once:                  11 pins over, worst _50163_/A 327.04 ps
   slow and fast, SPEF read once, fast scene: no violator; _50163_/A 279.6 ps
   slow and fast, SPEF read per corner:       the same 11 pins at 327.04 ps; hold at FF 6.4 ps, not 5.4

Read once, the SPEF served the fast corner with the wires reduced against the
slow corner's pin capacitances, which are smaller in this kit. The ECO,
the final report and the clock script now read it for each corner, and then
agree with sign-off (design review R29).

All 11 pins are loads of one 88-load leaf of the tracker's window column
select (driver place3395, BUFx10), packed into 8 x 23 um near the south edge
with 118 um of M2 to M5 wire. At global route its worst slew at FF was
145 ps, after detailed routing 327 ps. The ECO's driver swap to SLVT took it
to 324.8 ps, since the wire, not the driver, sets the slew. We therefore capped
fanout at 32 in placement repair (6ca4c24) and ran the flow from a clean
checkout with an empty build folder: 53 minutes to the GDS on 8 threads, 34 of
them in detailed routing.

::

   place:        RSZ-0035 Found 356 fanout violations. RSZ-0038 Inserted 541 buffers in 373 nets.
                 setup at SS: worst slack 4.8 ps (route-05: 34.8 ps); 41,962 cells (route-05: 41,453)
   cts:          setup at SS WNS -52.4 ps (route-05: +8.1 ps); 50,487 cells
   global route: after global route: setup at SS WNS -71.8 ps; after repair: +13.4 ps, hold at FF 6.0 ps (396 cells added)
   eco:          routed: setup at SS WNS -0.1 ps; round 1, 34 cells to SLVT: +10.5 ps
                 u_lbuf.g_window[4].u_row.u_tail_gate.u_icg_1/SE  320.00  332.72  -12.72 (VIOLATED)
                 slew: load_slew371 to BUFx16f_ASAP7_75t_SL
                 u_lbuf.g_window[4].u_row.u_tail_gate.u_icg_1/SE  320.00  326.39   -6.39 (VIOLATED)

The window column leaves were gone, and a scan_en branch to 33 clock gates
(net371, 171 um of wire, mostly M3) now missed at both corners: under 240 ps
at its global-route estimate, 323 ps at SS and 326 ps at FF after routing.
Every other net stayed under 270 ps. Neither a slew margin at global route nor
a driver swap reaches such a net, so it is mended after routing.

The new stage eco_slew (17c581f) runs between detailed routing and the ECO.
It splits each net over the limit at SS or FF, moving the half of its loads
with the larger slews to a new buffer at their centre, locks every other cell
through legalisation and reroutes. Tried first on route-05's database, it
split net3395 and cleared every slew miss, with setup at -4.7 ps and hold at
+6.4 ps before the ECO, against -4.4 and +6.4 ps without it. The router takes
the whole block through its iterations again, 23 minutes on 4 threads there.
On route-06 the stage ran from the unchanged detailed route:

::

   nets over the slew limit: 1 (net371)
   split net371: 16 of 33 loads to a BUFx16f_ASAP7_75t_R at (43.8, 123.6) um
   detailed route: 40 violations after the first pass, 0 at the end, 12 minutes on 8 threads
   eco:   routed: setup at SS WNS -0.3 ps; round 1, 34 cells to SLVT: setup at SS WNS 10.5 ps; hold at FF WNS 4.0 ps
   final: func: setup at SS WNS 10.5 ps, TNS 0.0 ps; hold at FF WNS 4.0 ps; no slew or capacitance violator

Own scripts in ``make signoff``: clock script SS 319.7 / 66.0 ps, TT 265.7 /
63.5 ps, FF 240.4 / 64.4 ps (now with the SPEF per corner; route-05 read FF
at 228.8 ps with it read once); floorplan check 52.6%, 9,042 scan flops all
on chains; scan shift through 16 chains with 0 mismatches; SLVT share 8.6% of
50,884 cells; four-state run passed with either reset first; bench-probes 0
of 15 runs failed; mutant proof passed.

Sign-off
--------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran in the same checkout at
28e7a20, whose later commit holds only the hand-off views built from this
database and the removal of the two pending rows. Every stage was up to date,
and all 13 steps passed:

::

   SIGNOFF PASS cac: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst hold11714/Y 0.2698 ns (at most 0.32)
         slew/func/FF: 0 pins over; worst u_lbuf.g_window[1].u_row.even_word[2]$_DFF_P_/SE 0.2697 ns (at most 0.32)
   setup/func/SS: 0.010537 ns, u_align.window_column[0]$_SDFFE_PN0P_/QN to u_lbuf.g_window[4].u_row.window[152]$_DFF_P_/D
   ir: drop/VDD 1.054 %, drop/VSS 1.1286 % (at most 2)
   power: 91.46 mW on the run test=workload, mode func, corner TT
   model accuracy: pass, every port path within 6.2 ps of the extracted design (limit 10 ps)
   ring closure: pass, setup at SS +401.2 ps, hold at FF +68.3 ps with 25 ps of skew between copies
   pin match: pass, 65 ring pin pairs on M4 match in offset, layer, shape and order, and touch across the die width of 121.100 um
   signoff: 13 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - route-05
     - route-06
   * - Setup at SS (sign-off)
     - +15.7 ps
     - +10.5 ps
   * - Hold at FF (sign-off)
     - +6.4 ps
     - +4.0 ps
   * - Worst slew (sign-off)
     - 327.0 ps at FF, open
     - 269.8 ps at SS
   * - Worst setup before the ECO (flow)
     - -4.4 ps
     - -0.3 ps
   * - Standard cells
     - 50,350
     - 50,884
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

Setup lost 5 ps and hold 2.4 ps against route-05. The fanout cap put
another buffer level on the window column select, which is again the worst
setup path. The ECO's hold step slowed no cell, since every cell on the
paths within 8 ps of a miss was a flop or clock gate, drove more than four
loads, or had less than 30 ps of setup slack. Neither figure was worked on
further.

Release
-------

The release was later made from route-07, the rebuild of this flow from an
empty build folder, whose layout differs from this one. On route-06,
``signoff run signoff/cac.toml --release --out build/signoff/release -j 6``
ran in the same checkout with runs/signoff.csv as recorded above, in 29
minutes:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cac: 31 passed; not applicable: frozen, antenna, levels
