Run repeat-02: two rebuilds of the 1.1 flow, and the delay cells that remain
============================================================================

repeat-02 ran ``make gds handoff THREADS=8`` twice side by side, A and B, each
in its own clean checkout of aec3a19 with an empty build folder. This is the
flow of route-09 with 6e115bd, which places an eco_route delay cell beside its
endpoint pin. Both took 88 minutes to the GDS: 47 in detailed routing and 20 in
eco_route with its extraction, which finished at its first attempt.

Every database from synthesis to the final stage, the GDS and every hand-off
view were equal in A and B (``cmp``; the SPEF files but for their ``*DATE``
line). Up to detailed routing they were also equal to route-09's, which ran
the same stages. The hand-off models of A were committed at 8d8fec0. The LEF
and the pin table equal release 1.0.1's, since the abstract holds only the
outline, the pins and the blockages.

eco_route found the same two endpoints as in route-09 and put its second
delay cell 2 um from the SRAM pin that it feeds, where route-09 had it 96 um
away at the macro's origin:

::

   endpoints under 10 ps of hold: 2, delay cells to add: 2
   with the new cells, their wires unrouted: setup at SS WNS -17.3 ps, TNS -37.5 ps; hold at FF WNS 10.8 ps, TNS 0.0 ps
   eco_hold_2_cell7782 HB1xp67_ASAP7_75t_R at 36.45 106.92 drives u_lbuf.u_ram.u_macro/wd_in[144] at 34.318 105.852
   round 1, 95 cells to SLVT: setup at SS WNS 13.4 ps, TNS 0.0 ps; hold at FF WNS 9.8 ps, TNS 0.0 ps

Floorplan and scan check on the new chains
------------------------------------------

The tree stage orders the chains again, so the check of place.odb no longer
sees the chains of the layout. ``make signoff`` now also runs the floorplan
and scan check on the final database (``final-check-floorplan``). Its tracer
follows buffers, inverters and delay cells eight deep, as the scan shift
run's does, where it stopped at four and failed chain 15 of the tree stage's
database. The utilization leaves the fillers out. On A's final database it
read 57.1% and found the 9,042 scan flops on the 16 chains. The
swapped_scan_links fault now swaps two SI pins in the final database, and
both the scan shift run and the check failed on it ("chain 2 ends at
'scan_out[5]', not scan_out[2]"), tried on route-09's final database.

Delay cells that remain
-----------------------

The final database holds 3,006 delay cells: 2,726 from the tree stage, the
rest from the repair after global routing and 2 from eco_route. We sorted
them by the endpoints that each reaches through delay cells and buffers, by
a script that is not part of the flow:

.. list-table::
   :header-rows: 1

   * - Reaches
     - Delay cells
     - Cause
   * - A scan input on a core_clk chain
     - 784
     - Hops where a chain changes leaf, mostly between leaves two or more
       tree levels apart
   * - A scan input on the apb_clk chain (chain 15)
     - 420
     - apb_clk's 150 ps uncertainty holds for hold too, so each of its 106
       hops needs about four cells
   * - An SRAM input
     - 373
     - The SRAM views hold 50 ps of hold time at every corner
   * - A flop D or logic, no scan input
     - 1,417
     - Short register paths and input ports with a minimum budget of 0
   * - An output port, or scan_en's tree
     - 12
     - Minimum output budgets

The SRAM clock pins sit where the plan puts them, with their input
registers. At FF in the tree stage the layout RAM's clock arrived at 199.2 ps
and the register of its worst write-data path at 198.3 ps, so no clock
arrival shows as a cause, and the cells cover the views' flat 50 ps. An
earlier SRAM clock would take the same time from the read paths of the
statistics lanes and count against the 80 ps skew limit, so we left it.

For the functional cells we read the worst hold path at FF of every endpoint
within 40 ps of its limit in the tree stage. Only 282 endpoints had a delay
cell on that path (529 cells), so this read does not cover the rest: 52 were
input registers (apb_pwdata 44 cells, lay_class 32, apb_paddr 16), whose
minimum budget of 0 counts from the mean clock arrival while their leaves
arrive later, and 36 were register paths in the candidate unit and the APB
unit. The port budgets are the ones that the integration notes give the chip,
so we left them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-08 (release 1.0.1)
     - repeat-02 A and B
   * - Delay cells added by the tree stage
     - 6,826
     - 2,726
   * - Of them driving a scan input (alone or with other loads)
     - 5,276
     - 782
   * - Delay cells / buffers, final database
     - 7,165 / 4,673
     - 3,006 / 4,680
   * - Standard cells, final database (no taps, end caps or fillers)
     - 50,913
     - 46,761
   * - Standard-cell area
     - 8,049.8 um2
     - 7,624.7 um2
   * - Utilization after routing (floorplan check, fillers left out)
     - 59.0%
     - 57.1%
   * - Setup at SS before the ECO / after it (flow)
     - -3.4 / +10.9 ps
     - -17.4 / +13.4 ps
   * - Hold at FF after the ECO (flow)
     - +10.6 ps
     - +9.8 ps

After the views were committed, A's checkout moved to 8d8fec0 and ran
``make signoff THREADS=6`` on its build, so that only the views' SDC and
the checks ran again. 14 of its 15 steps passed. The sign-off run failed only
the record, which still held release 1.0.1's figures:

::

   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 7624.7, recorded as 8049.8 (within 161)
           fail wire_length_um: 4.0672e+05, recorded as 3.9591e+05 (within 7.92e+03)
   SIGNOFF FAIL cac (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

Its slew check passed, with the worst pin at 316.3 ps, and its faults check
caught the swapped_scan_links fault on the final database. B ran no checks.
The release run of the same flow records the figures (route-10).
