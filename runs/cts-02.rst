Runs place-04, cts-02 and cts-03: frozen outline, SLVT tree and early leaves
==========================================================================

These runs start from RTL 46dc726, the RTL freeze. The only RTL change after
cts-01 is the candidate unit's first clock gate, now enabled by the beat's
valid instead of its hit (the cts-01 path of about 800 ps into a gate clocked
180 ps early).

Outline
-------

The floorplan was set to the outline that the specification derives at
freeze: 121.1 x 193.76 um for 53.0% of the core. place-04 placed 43,024 cells
at 53.1% with a worst setup slack of +46.2 ps at SS on ideal clocks (place-03:
+26.6 ps at 54.3%). The floorplan check passed on it.

The power grid now has its supply pins as 16 um pads every 40 um on the M9
straps, 20 per rail, so that the drop analysis feeds the grid where bumps
land.

Clock tree
----------

cts-02 changed two things against cts-01: SLVT buffers at every level of the
tree, and a spacing-only rule on the upper clock nets in place of the doubled
width. The clock script on the placement estimate:

::

   ss: insertion 343.6 ps at u_stat.g_lane[7].u_lane.u_ram.u_macro/rclk
   ss: skew 92.3 ps, earliest 251.3 ps at pix_test_q[41]$_SDFF_PN0_/CLK
   FAIL ss: skew 92.3 ps over 80 ps

Insertion now meets the 350 ps limit, but the skew got worse. The arrivals
per leaf net showed why. Each leaf net's sinks lie within 2 ps of each other,
and the 32 earliest nets were all below clock gates: the input registers
behind pix_gclk (251 to 257 ps), the tracker's gradient stage (265 ps), the
active thresholds and a few APB registers (262 to 271 ps). Most flops sit
at 290 to 320 ps. The builder clocks a gate early by its subtree's delay but
balances it only coarsely.

cts-03 adds one SLVT BUFx4 between the driver and the sinks of every leaf net
that has a sink more than 70 ps ahead of the latest sink at SS, and repeats
the check. One round was enough, with 28 buffers:

.. list-table::
   :header-rows: 1

   * - Run
     - SS insertion / skew (ps)
     - TT
     - FF
   * - cts-01 (LVT leaves)
     - 353.8 / 80.7
     - 292.4 / 74.9
     - 262.7 / 73.8
   * - cts-02 (SLVT tree)
     - 343.6 / 92.3
     - 280.3 / 79.7
     - 249.4 / 75.1
   * - cts-03 (early leaves lifted)
     - 343.6 / 72.8
     - 280.3 / 63.7
     - 249.4 / 60.6

The latest sink is still the lane 7 statistics RAM; the earliest is now an
active-threshold flop at 270.8 ps.

Hold and global route
---------------------

Hold repair at FF added 5,383 cells in func and none in shift (10 ps margin);
placed cells came to 50,214 with 9.4% SLVT, and 50,621 after the repair at
global route. Global route had no overflow (24.3% of the resources used).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS after global route (ps)
     - After repair
     - Hold at FF after repair
   * - cts-02
     - -43.6
     - -1.5 (TNS -1.5)
     - +6.2
   * - cts-03
     - -41.0
     - -5.9 (TNS -21.1)
     - +4.1

Not checked at this stage: the clock figures on extracted parasitics, which
the clock script gives after routing.
