Run route-10: release 1.1 from a clean checkout
===============================================

route-10 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
checkout of 8d8fec0 with an empty build folder. That commit holds the
hand-off models of repeat-02 A. The flow took 87 minutes to the GDS: 42 in
detailed routing and 24 in eco_route with its extraction, which finished at
its first attempt. The machine was shared with a CI run and with the checks
of repeat-02 A for part of that time.

Every database of the flow and the GDS equalled repeat-02's (``cmp``), so
route-10 is a third rebuild that repeats. The checks then ran on it:

::

   SIGNOFF PASS cac: 30 passed; not applicable: frozen, antenna, levels, record
   handoff/cac.lef equals build/handoff/cac.lef
   handoff/cac_ss.lib 0 entries differ from build/handoff/cac_ss.lib (cac_tt.lib and cac_ff.lib the same)
   handoff/cac_pins.txt equals build/handoff/cac_pins.txt
   setup/func/SS 0.013431 ns, u_align.join_class[1]$_SDFF_PN0_/QN to u_cand.c1_dark[0]$_SDFF_PN0_/D
   hold/func/FF 0.009844 ns, u_lbuf.g_window[2].u_row.window[144]$_DFF_P_/QN to u_lbuf.g_window[2].u_row.window[131]$_DFF_P_/SI
   slew/func/SS 0 pins over; worst u_lbuf.g_window[4].u_row.u_tail_gate.u_icg_1/SE 0.3163 ns (at most 0.32)
   drop/VDD 1.054 %, drop/VSS 1.1286 % (at most 2)
   mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
   standard cells: 5.04 mW (clock network 3.87, flops 0.61, other logic 0.56)
   sign-off total (est.): 91.46 mW = standard cells + both SRAM figures
   model accuracy: pass, every port path within 5.3 ps of the extracted design (limit 10 ps)
   ring closure: pass, setup at SS +366.8 ps, hold at FF +70.0 ps with 25 ps of skew between copies
   pin match: pass, 65 ring pin pairs on M4 match in offset, layer, shape and order, and touch across the die width of 121.100 um
   signoff: 15 passed, 0 failed

Own scripts: clock script SS 321.8 / 68.2 ps, TT 267.6 / 64.6 ps, FF 242.2 /
65.1 ps; floorplan check 52.6% placed and 57.1% routed, 9,042 scan flops on
the chains in both databases; scan shift through 16 chains with 0
mismatches; SLVT share 9.5% of 46,761 cells; four-state run passed with
either reset first; bench-probes 0 of 15 runs failed; mutant proof passed.
The run changed no committed file but runs/signoff.csv, which it recorded.
The hand-off views built, the SDC and SPEF files among them, equal those of
repeat-02 A.

The three surviving mutants are those of the design review's table. The
window 2 tail mutant, which make mutant-proof proves equivalent, survived
here, where a run of the same commit on repeat-02 A's build set it aside by
the RAM rule.

Release
-------

``signoff run signoff/cac.toml --release --out build/signoff/release -j 8``
then ran in the same checkout with runs/signoff.csv as route-10 had recorded
it, in 32 minutes:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cac: 31 passed; not applicable: frozen, antenna, levels

Its mutant draw set the window 2 tail mutant aside and caught 28 of 30. So
release 1.1 is 8d8fec0, with the figures of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-08 (release 1.0.1)
     - route-10 (release 1.1)
   * - Standard cells in the final database
     - 50,913
     - 46,761
   * - Delay cells / buffers
     - 7,165 / 4,673
     - 3,006 / 4,680
   * - Delay cells added by the tree stage / of them driving a scan input
     - 6,826 / 5,276
     - 2,726 / 782
   * - Standard-cell area
     - 8,049.8 um2
     - 7,624.7 um2
   * - Utilization after routing (fillers left out)
     - 59.0%
     - 57.1%
   * - Routed wire length
     - 395,911 um
     - 406,716 um
   * - Worst setup at SS before the ECO (flow)
     - -3.4 ps
     - -17.4 ps
   * - Cells swapped to SLVT by the ECO
     - 64
     - 95
   * - Setup at SS / hold at FF (sign-off)
     - +10.9 / +10.6 ps
     - +13.4 / +9.8 ps
   * - Worst slew (sign-off)
     - 277.7 ps
     - 316.3 ps
   * - Power: standard cells (clock network, flops, other logic)
     - 5.05 mW (3.88, 0.61, 0.56)
     - 5.04 mW (3.87, 0.61, 0.56)
   * - Power: SRAMs by Liberty / by the estimates (est.)
     - 52.42 / 34.00 mW
     - 52.42 / 34.00 mW
   * - Clock insertion / skew at SS
     - 321.4 / 69.1 ps
     - 321.8 / 68.2 ps
   * - SLVT share
     - 8.7%
     - 9.5%
   * - Model accuracy, worst port path
     - 5.9 ps
     - 5.3 ps
   * - Ring closure, setup at SS / hold at FF
     - +384.7 / +69.0 ps
     - +366.8 / +70.0 ps

The worst setup before the ECO is 14 ps worse than in release 1.0.1, and
the ECO swapped 95 cells to SLVT instead of 64 to close it. The scan wiring
between flops about doubles (16,100 to 30,700 um, route-09), and the routed
wire length grew by 2.7%. We did not read the paths that the ECO repaired,
so that this wiring is the cause of the setup loss is not shown. The worst
slew moved to a clock gate's SE pin on the scan_en tree, 3.7 ps under the
limit.

Not checked in this run: the power of the removed delay cells alone (the
standard cells' power fell by 0.01 mW and was not split further), and the
cause of the slower scan_en branch.
