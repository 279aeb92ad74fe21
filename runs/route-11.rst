Run route-11: release 1.2, the ring hop repair
==============================================

A one-cycle core reset let a record that was queued before the reset leave on
ring_e in the first cycle after it. The ring hop takes core_rst_n from the
port, while the candidate unit takes it through its own reset flop one cycle
later (R22). At the first edge after the reset the hop was already free and
loaded the FIFO head, and the FIFO cleared only on that same edge. The same
happened with the FIFO empty and a flagged group in the stage in front of it.
Resets of two cycles or more were clean.

The repair (7f21d4e) counts the FIFO head in the hop's valid and in its clock
gate enable only while the unit's own reset is high. West records still pass
from the first cycle, and ring_e_data still holds while ring_e_valid is 0.
The input registers, the only other registers on the port reset, load port
inputs alone and were left as they are.

The ring reset bench (tests/cases/ring/cac_ring_reset_tb.sv) was written from
the interface specification. It fails on release 1.1 (38a7b24) in both cases
and passes on the repair:

::

   BENCH FAIL 1523.8 ns edge 1524 [fifo_full]: ring_e_valid 1 ring_e_data 00000000ff800114, 1 edges after the reset at edge 1523, expected 0
   BENCH FAIL 10257.8 ns edge 10258 [record_stage]: ring_e_valid 1 ring_e_data 000000007f80011f, 1 edges after the reset at edge 10257, expected 0
   NOTE fifo_full: 1 misses
   NOTE fifo_full_west: 0 misses
   NOTE latency: 0 misses
   NOTE record_stage: 1 misses

Flow
----

route-11 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone
of 7f21d4e with an empty build folder. The flow took 143 minutes to the GDS,
69 of them in detailed routing and 33 in eco_route. For its first hour the
machine also ran the ring reset bench's sign-off runs (4 threads) and then a
CI run. Once the hand-off views were built, that
make was stopped, the Liberty models were committed (a5b053e), and the
checkout moved to a5b053e. ``make gds handoff`` there ran no stage again, since
no flow input had changed.

::

   cts.log:       hold buffers: 2992 in func, 74 in shift, margin 15 ps
   cts.log:       placed cells: 46779 (buffers 4376, delay cells 3065, SLVT 9.3%)
   eco_route.log: u_lbuf.g_window[3].u_row.u_even_gate.u_icg/SE  320.00  324.69   -4.69 (VIOLATED)
   eco_route.log: split net7400: 11 of 22 loads to a BUFx16f_ASAP7_75t_R at (30.4, 19.6) um
   eco_route.log: endpoints under 10 ps of hold: 11, delay cells to add: 11
   eco.log:       routed: setup at SS WNS -5.2 ps, TNS -5.8 ps; hold at FF WNS 9.8 ps, TNS 0.0 ps
   eco.log:       after the ECO: setup at SS WNS 11.3 ps, TNS 0.0 ps; hold at FF WNS 9.8 ps, TNS 0.0 ps
   eco.log:       cells swapped to SLVT: 72

The repair adds one AND gate, yet synthesis gives 42,728 cells (3,642
buffers) against release 1.1's 42,372 (3,554). ``make synth`` of 38a7b24 on
the same machine and tools gave 42,372 cells again, so the difference comes
from the RTL change, through ABC's mapping of the whole netlist, and not from
the tools. The layout that follows is a new one, and its figures differ from
route-10's in both directions.

Sign-off
--------

The first ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at a5b053e passed
14 of its 15 steps. The sign-off run failed only its faults check, on the new
fault's patch:

::

   ERROR faults       13 of 14 items passed, 690 s
           error ring_hop_port_reset: tests/cases/faults/ring_hop_port_reset.patch must say in its first lines that it is a deliberate test bug

f979f78 gives the patch that first line. The same checkout moved to f979f78
and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` again in 54 minutes,
for 22 of them beside repeat-03. No stage of the flow ran again:

::

   SIGNOFF PASS cac: 30 passed; not applicable: frozen, antenna, levels, record
   rebuilt      5 of 5 items passed
   setup/func/SS 0.011321 ns, u_align.window_column[2]$_SDFFE_PN0P_/QN to u_lbuf.g_window[4].u_row.window[135]$_DFF_P_/D
   hold/func/FF 0.009847 ns, u_stat.g_lane[1].u_lane.s2_op[1]$_SDFF_PN0_/QN to u_stat.g_lane[1].u_lane.u_ram.u_macro/wen_in
   slew/func/SS 0 pins over; worst _48481_/B2 0.3005 ns (at most 0.32)
   drop/VDD 1.0546 % (at most 1.5), drop/VSS 1.1286 % (at most 1.5)
   mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
   ring_hop_port_reset pass the command exited with 2 and printed 'ring-reset: FAIL'
   standard cells: 5.21 mW (clock network 4.00, flops 0.61, other logic 0.60)
   sign-off total (est.): 91.63 mW = standard cells + both SRAM figures
   model accuracy: pass, every port path within 1.0 ps of the extracted design (limit 10 ps)
   ring closure: pass, setup at SS +319.2 ps, hold at FF +65.8 ps with 25 ps of skew between copies
   pin match: pass, 65 ring pin pairs on M4 match in offset, layer, shape and order, and touch across the die width of 121.100 um
   signoff: 15 passed, 0 failed

Own scripts: clock script SS 322.1 / 70.9 ps, TT 268.8 / 65.4 ps, FF 244.0 /
66.8 ps; floorplan check 52.7% placed and 57.2% routed, 9,042 scan flops on
the chains in both databases; scan shift through 16 chains with 0
mismatches; SLVT share 9.5% of 47,244 cells; four-state run passed with
either reset first; bench-probes 0 of 15 runs failed; mutant proof passed.
The ring reset bench ran under coverage and mutants as an extra bench, and
the ring_hop_port_reset fault saw ``make ring-reset`` fail on the design
before the repair. The three surviving mutants are those of the design
review's table. runs/signoff.csv is this run's record, with the same figures
as the run at a5b053e.

Release
-------

``signoff run signoff/cac.toml --release --out build/signoff/release -j 8``
then ran in the same checkout with runs/signoff.csv as route-11 had recorded
it, in 36 minutes:

::

   PASS  faults       14 of 14 items passed, 688 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cac: 31 passed; not applicable: frozen, antenna, levels

Its mutant draw caught 27 of 30, with the same three survivors. So release
1.2 is f979f78, with the figures of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10 (release 1.1)
     - route-11 (release 1.2)
   * - Standard cells after placement / in the final database
     - 41,962 / 46,761
     - 42,076 / 47,244
   * - Delay cells / buffers in the final database
     - 3,006 / 4,680
     - 3,405 / 4,501
   * - Delay cells added by the tree stage / of them driving a scan input
     - 2,726 / 782
     - 3,065 / 764
   * - Standard-cell area
     - 7,624.7 um2
     - 7,653.2 um2
   * - Utilization placed / after routing (fillers left out)
     - 52.6% / 57.1%
     - 52.7% / 57.2%
   * - Routed wire length
     - 406,716 um
     - 406,463 um
   * - Worst setup at SS before the ECO / cells swapped to SLVT
     - -17.4 ps / 95
     - -5.2 ps / 72
   * - Setup at SS / hold at FF (sign-off)
     - +13.4 / +9.8 ps
     - +11.3 / +9.8 ps
   * - Worst slew (sign-off)
     - 316.3 ps
     - 300.5 ps
   * - Static drop VDD / VSS (est.), limit
     - 1.05% / 1.13%, at most 2%
     - 1.05% / 1.13%, at most 1.5%
   * - Power: standard cells (clock network, flops, other logic)
     - 5.04 mW (3.87, 0.61, 0.56)
     - 5.21 mW (4.00, 0.61, 0.60)
   * - Clock insertion / skew at SS
     - 321.8 / 68.2 ps
     - 322.1 / 70.9 ps
   * - SLVT share
     - 9.5%
     - 9.5%
   * - Model accuracy, worst port path
     - 5.3 ps
     - 1.0 ps
   * - Ring closure, setup at SS / hold at FF
     - +366.8 / +70.0 ps
     - +319.2 / +65.8 ps

Not read in this run: why the tree stage's hold repair added 339 more delay
cells than in route-10 (74 of them in shift mode, against 3), why the clock
network draws 0.13 mW more, and why the models' worst port path fell from
5.3 ps to 1.0 ps. The sort of the remaining delay cells by cause
(runs/repeat-02.rst) was not repeated.
