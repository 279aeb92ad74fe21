Run route-09: scan chains ordered by clock leaf (trial for release 1.1)
=======================================================================

The hold repair after the tree added 6,826 delay cells in route-08's flow,
and about four in five lengthened a hop from one flop's QN to the next
flop's SI. The chains were ordered at global placement, before any tree
existed, so neighbours in a chain often hung on different leaves, one behind
a clock gate and one not, and such a hop has no logic to cover the skew
between the branches, the derate on their uncommon path and the 8 ps hold
uncertainty. The SI pin's hold time is negative at FF, so a hop between two
flops of one leaf needs no delay cell.

flow/scan_order.tcl now orders the chains again inside the tree stage, once
the leaves and the lift buffers are placed and before setup and hold repair:

* The flops of one leaf net are consecutive. The 15 core_clk chains take
  equal shares of the leaves from west to east by centroid (595 or 596
  flops each, a leaf at a cut split between two chains), and chain 15 keeps
  the apb_clk flops.
* The leaves of a chain start as a serpentine through its strip, and a 2-opt
  then shortens the path between the chain's two pins, where each tree level
  between two leaves counts as 2 um more.
* A chain leaves a leaf from its flop with the most load on QN, unless that
  flop is within 100 ps of setup at SS. No chain ends on a synchronizer's
  first stage.
* SI pins move to their new predecessor's QN net, the port buffers stay, and
  repair buffers left driving nothing are removed (4 in this run).

scan_en's budget now counts from the mean clock arrival at the registers, as
every other port's does. The placed database was byte-equal to route-08's.

route-09 ran the flow from an empty build folder in a clean checkout, at 8
threads, beside route-08: the release commit e5e78d9 with the scan order of
46c39f9 and the eco_route fix of c0e07fc. The tree stage:

::

   scan chain 0: 595 flops on 62 leaf runs, 1878 um
   scan order: 16 chains, 32046 um of hops, 4 repair buffers removed
   hold at FF before repair: WNS -152.4 ps, TNS -40229.6 ps
   hold buffers: 2723 in func, 3 in shift, margin 15 ps
   placed cells: 46383 (buffers 4583, delay cells 2726, SLVT 9.3%)

.. list-table::
   :header-rows: 1

   * - Figure
     - route-08
     - route-09
   * - Hold endpoints under margin at FF before repair (RSZ-0046, func)
     - 8,010
     - 2,247
   * - Worst / total hold at FF before repair
     - -212.3 / -101,450 ps
     - -152.4 / -40,230 ps
   * - Delay cells added by the tree stage
     - 6,826
     - 2,726
   * - Of them driving an SI pin
     - 5,276
     - 782 (-85%)
   * - Setup at SS at the end of the tree stage
     - -53.6 ps
     - +0.3 ps
   * - Setup at SS after global route, before its repair
     - -71.8 ps
     - -30.6 ps
   * - Setup at SS before the ECO
     - -3.4 ps
     - -17.4 ps
   * - Cells swapped to SLVT by the ECO
     - 64
     - 95
   * - Setup at SS / hold at FF, final stage
     - +10.9 / +10.6 ps
     - +13.4 / +9.8 ps
   * - Standard cells in the final database
     - 50,913
     - 46,761
   * - Delay cells / buffers in the final database
     - 7,165 / 4,673
     - 3,006 / 4,680
   * - Standard-cell area
     - 8,049.8 um2
     - 7,624.7 um2
   * - Routed wire length
     - 395,911 um
     - 406,881 um

The counts of delay cells by what they drive come from tracing each HB
cell's output net in the tree stage's databases, once, by a script that is
not part of the flow. It read databases of the stage run at 4 threads, which
were byte-equal to the 8-thread ones of route-08 and route-09. Of the 782 that still drive an SI pin, 106 are on
chain 15, where apb_clk's 150 ps of uncertainty needs about one a hop, and
most others sit where a chain changes leaf two or more tree levels apart.
The scan wiring about doubles (16,100 to 30,700 um between flops), so the
routed wire grows by 2.8%.

Sign-off
--------

With its own hand-off views in place of the committed ones (``make
handoff-update``, not committed), ``make signoff THREADS=7`` passed 13 of its
14 steps. The sign-off run failed two checks:

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst eco_hold_2_cell7782/Y 0.3599 ns (at most 0.32)
   FAIL  record       15 of 17 items passed
         fail cell_area_um2: 7624.7, recorded as 8049.8 (within 161)
         fail wire_length_um: 4.0688e+05, recorded as 3.9587e+05 (within 7.92e+03)
   SIGNOFF FAIL cac (not signed off): 29 passed; failed: electrical, record
   setup at SS +13.4 ps, hold at FF +9.8 ps, power 91.46 mW (standard cells 5.04 mW)
   model accuracy: pass, every port path within 5.3 ps of the extracted design (limit 10 ps)
   ring closure: pass, setup at SS +366.8 ps, hold at FF +70.0 ps with 25 ps of skew between copies
   clocks: SS 321.8 / 68.2 ps, TT 267.6 / 64.6 ps, FF 242.2 / 65.1 ps; scan shift through 16 chains, SLVT 9.5%

eco_route had put two delay cells in front of endpoints under 10 ps. One
drives an SRAM write-data input, and it was placed at the macro's origin,
96 um from the pin, so its output slew broke the limit. 6e115bd places a
delay cell at its endpoint pin. Its first attempt had also stopped on
"net u_lbuf.u_ram.write_data[144] is not in the database", which c0e07fc
fixed before this run. The record check compares with release 1.0.1's
figures, so it fails by design until release 1.1 records its own.

Not done in this run: the floorplan and scan check and the
swapped_scan_links fault still read place.odb, whose chains are the old ones
(the check's tracer also stops on chain 15 in the tree stage's database,
which holds longer runs of delay cells), so neither follows the new order
yet. No second rebuild was run, and the remaining delay cells on SRAM inputs
and functional paths were not read further.
