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

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS (flow extraction)
     - Cells swapped
   * - route-01 before the ECO
     - -27.4 ps, TNS -136.0 ps
     - 0
   * - after the ECO
     - +12.0 ps, TNS 0
     - 40 (39 on the paths, 1 for slew)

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
