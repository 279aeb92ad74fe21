Run route-01: first routed database, ECO and the first full sign-off run
========================================================================

route-01 carries the cts-03 database (RTL 46dc726, flow 6e31107) through
detailed routing, the final stage and the GDS, and then through the first
full `signoff run` in both modes.

Detailed routing
----------------

With the spacing-only rule on the upper clock nets, detailed routing
converged where cts-01 had stalled:

::

   [INFO DRT-0199]   Number of violations = 15983.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 1912.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 1224.     (iteration 2)
   ...
   [INFO DRT-0199]   Number of violations = 0.        (6th stubborn tiles iteration)
   [INFO DRT-0267] cpu time = 08:42:54, elapsed time = 01:12:56

The 73 minutes include about 25 minutes in which a second router shared the
machine.

Netlist names
-------------

The first sign-off run stopped in gate-level simulation, power and IR drop:

::

   ERROR: Cannot add cell `\clock_lift_0' because a signal with the same name was already created

The clock lift buffers of cts-03 and their nets had the same names. The tree
script now names the nets clock_lift_net_N (768e05c). The database of this run
was built before that change, so its 28 nets were renamed in place by a
one-off script before the final stage and the sign-off run. Nothing else
differs from what the committed scripts build, but the committed flow from
the tree on has not been run end to end with the new names.

Timing after routing and the ECO
--------------------------------

The final stage and the sign-off run agreed on setup at SS:

::

   fail setup/func/SS: -0.027399 ns (at least 0), u_align.join_sos$_SDFF_PN0_/QN to u_cand.c1_flagged$_SDFF_PN0_/D;
        11 of 19882 endpoints miss, by 0.136 ns in all
   fail slew/func/SS: 1 pins over; worst hold5121/Y 0.3203 ns (at most 0.32)

The failing paths run from join_sos through the select between the staged
and the active thresholds, which fans out to every lane's compare, into the
first candidate stage. Sign-off found no hold miss; the flow's own
extraction read -5.2 ps at FF on the south input registers.

A first ECO ran repair_timing on the routed database and routed the 49
touched nets again. The detailed router took the whole design up again and
reported 760,568 markers at 30% of its first pass, so that run was stopped.
repair_timing with only Vt swaps crashed (segmentation fault in
repairSetup). The ECO stage (flow/eco.tcl) therefore swaps every cell on a
path within 2 ps of failing to its SLVT twin, which has the same footprint
and pins, so no cell moves and the routing stands. The driver of the one
slow pin takes its twin as well.

The first sign-off run on that ECO database (eco-1, 2 ps margin) failed in
ways that the ECO itself had caused:

::

   fail setup/func/SS: -5.4e-05 ns (at least 0), core_rst_n to u_cand.u_active_gate.u_icg_3/ENA
   fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS
   fail rules/Min_Area/M2: 12771 ...
   fail rule/V1.M2.EN.2: 11787 of 'enclosure of V1 by M2 on one side : 5nm'

The ECO had extracted parasitics in its own session and then written the
database, and extraction drops the router's patches, which mend minimum area
and via enclosure. The reset path was missed because the ECO read the
constraints, whose port budgets count from the mean clock arrival at the
registers, before it read any parasitics, so the port paths looked 5 ps
better than sign-off found them. Last, its path margin of 0.002 was in ps,
the Liberty's unit, not in ns. For eco-2, a stage of its own extracts the
routed database into a SPEF, the ECO reads that SPEF before the constraints,
and the margin is 10 ps.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS (flow extraction)
     - Cells swapped to SLVT
   * - route-01 before the ECO
     - -27.4 ps, TNS -136.0 ps
     - 0
   * - eco-1 (2 ps margin, constraints before parasitics)
     - +12.0 ps (sign-off: -0.05 ps)
     - 40
   * - eco-2 (10 ps margin)
     - +20.1 ps
     - 87

Clock tree on extracted parasitics
----------------------------------

The clock script on the routed database (before the ECO, which touches no
clock cell):

::

   ss: insertion 324.5 ps at u_stat.g_lane[7].u_lane.u_ram.u_macro/rclk
   ss: skew 68.8 ps, earliest 255.7 ps at u_cand.dark_active[10]$_SDFF_PN1_/CLK
   tt: insertion 261.9 ps, skew 60.1 ps
   ff: insertion 228.7 ps, skew 57.3 ps
   PASS core_clk within 350.0 ps of insertion and 80.0 ps of skew at SS, TT and FF
