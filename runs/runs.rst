Runs
====

Every run of the flow that decided something, newest last. WNS and TNS are
setup at SS on core_clk with 5% derate and 30 ps of uncertainty. Before the
clock tree the clocks are ideal, and hold, routing overflow and DRC are not
measured yet. Cells are placed standard cells without taps and end caps.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - place-01
     - 002874e, NumCand 9
     - detailed placement
     - 0.0 (worst +11.3)
     - 0
     - not measured
     - 47 tiles (placer estimate)
     - not run
     - 47,769
     - 56.7%
   * - place-02
     - 3abfe10, NumCand 5
     - detailed placement
     - 0.0 (worst +44.5)
     - 0
     - not measured
     - 47 tiles (placer estimate)
     - not run
     - 43,715
     - 54.0%
   * - place-03
     - b383c60, NumCand 5
     - detailed placement
     - 0.0 (worst +26.6)
     - 0
     - not measured
     - not read
     - not run
     - 43,717
     - 54.3%
   * - cts-01
     - 3abfe10, NumCand 5
     - global route (detailed route stopped)
     - -76.2
     - -150
     - +7.8 (FF, func)
     - 0 (global route)
     - 4,642 after 2 iterations
     - 51,249
     - not read
   * - place-04
     - 46dc726 (RTL freeze), outline 121.1 x 193.76 um
     - detailed placement
     - 0.0 (worst +46.2)
     - 0
     - not measured
     - not read
     - not run
     - 43,024
     - 53.1%
   * - cts-02
     - 46dc726, SLVT tree
     - global route
     - -1.5
     - -1.5
     - +6.2 (FF, func)
     - 0 (global route)
     - not run
     - 50,140 after the tree
     - not read
   * - cts-03
     - 46dc726, early leaves lifted
     - global route
     - -5.9
     - -21.1
     - +4.1 (FF, func)
     - 0 (global route)
     - not run
     - 50,621 after global-route repair
     - 59% (cells, taps and macros)
   * - route-01
     - 46dc726, flow 768e05c
     - final and GDS, full sign-off run
     - -27.4 (sign-off)
     - -136 (flow)
     - met (sign-off); -5.2 (flow extraction)
     - 0
     - 0 router markers
     - 50,621
     - 59%
   * - route-01 eco-1
     - 46dc726, flow f004945
     - ECO, final and GDS, full sign-off run
     - -0.05 (sign-off)
     - 0
     - met (sign-off)
     - 0
     - 12,771 M2 min-area and 11,787 V1 enclosure markers (patches lost)
     - 50,621 (40 swapped to SLVT)
     - 59%
   * - route-01 eco-2
     - 46dc726, flow d98be34
     - ECO, final and GDS, full sign-off run
     - +20.1 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0 (router check and deck pass)
     - 50,621 (87 swapped to SLVT)
     - 59%
   * - cts-04
     - 8165af7, flow ed0db21
     - clock tree, detailed routing stopped
     - +1.7 (after tree repair)
     - 0
     - +2.2
     - 0 (global route)
     - not run
     - 50,949
     - 59%
   * - cts-05 (route-02)
     - 8165af7, flow 8534b9a
     - final and GDS, sign-off run
     - +16.2 (sign-off); -20.7 before the ECO
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 router markers, DRC passes
     - 50,321 (152 swapped to SLVT)
     - 59%
   * - route-03
     - 8165af7, flow 2df0fd9 and a5a7907
     - final and GDS, sign-off run
     - +16.6 (sign-off); +4.4 before the ECO
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 router markers, DRC passes; slew fails on 1 pin
     - not counted (10 swapped to SLVT, 7 slowed)
     - 59%
   * - route-04
     - 8165af7, flow 94de377
     - final and GDS, sign-off run
     - +15.1 (sign-off); +1.7 before the ECO
     - 0
     - +8.4 (sign-off)
     - 0
     - 0 router markers, DRC passes; slew fails on 5 pins
     - 50,302 (10 swapped to SLVT, 2 slowed)
     - 59%
   * - route-05
     - 8165af7, flow 281f899 (ECO 28544bc)
     - final and GDS, make signoff, sign-off OPEN
     - +15.7 (sign-off); -4.4 before the ECO
     - 0
     - +6.4 (sign-off)
     - 0
     - 0 router markers, DRC passes; slew open on 11 pins at FF
     - 50,350 (30 swapped to SLVT)
     - 59%
   * - route-06
     - 8165af7, flow 6ca4c24 (eco_slew 17c581f)
     - final and GDS, make signoff, sign-off PASS
     - +10.5 (sign-off); -0.3 before the ECO
     - 0
     - +4.0 (sign-off)
     - 0
     - 0 router markers, DRC passes; slew passes (1 net split by eco_slew)
     - 50,884 (34 swapped to SLVT)
     - 59%
   * - route-07
     - 8165af7, flow 28e7a20, from an empty build folder
     - final and GDS, make signoff, sign-off PASS (release 1.0)
     - +10.9 (sign-off); -6.9 before the ECO
     - 0
     - +10.4 (sign-off)
     - 0
     - 0 router markers, DRC passes; slew passes (1 net split by eco_slew)
     - 50,913 (55 swapped to SLVT)
     - 59%
   * - repeat-01 (A and B)
     - 8165af7, flow c4fb29a, eco_route from e5e78d9, two rebuilds from empty build folders
     - final, GDS and hand-off views, equal byte for byte in A and B
     - +10.9 (flow); -3.4 before the ECO
     - 0
     - +10.6 (flow)
     - 0
     - 0 router markers after eco_route's second attempt
     - 50,913 (64 swapped to SLVT)
     - 59%
   * - route-08
     - 8165af7, flow e5e78d9, from an empty build folder
     - final and GDS, make signoff, sign-off PASS (release 1.0.1)
     - +10.9 (sign-off); -3.4 before the ECO
     - 0
     - +10.6 (sign-off)
     - 0
     - 0 router markers, DRC passes; slew passes (1 net split by eco_route)
     - 50,913 (64 swapped to SLVT)
     - 59%
   * - route-09
     - 8165af7, flow e5e78d9 with the scan order of 46c39f9 and c0e07fc, from an empty build folder
     - final and GDS, make signoff with its own views, sign-off FAIL (1 slew pin, record)
     - +13.4 (sign-off); -17.4 before the ECO
     - 0
     - +9.8 (sign-off)
     - 0
     - 0 router markers, DRC passes; slew 359.9 ps on one delay cell's output
     - 46,761 (95 swapped to SLVT)
     - 57%
   * - repeat-02 (A and B)
     - 8165af7, flow aec3a19, two rebuilds from empty build folders
     - final, GDS and hand-off views, equal byte for byte in A and B
     - +13.4 (flow); -17.4 before the ECO
     - 0
     - +9.8 (flow)
     - 0
     - 0 router markers after eco_route's first attempt
     - 46,761 (95 swapped to SLVT)
     - 57%
   * - route-10
     - 8165af7, flow 8d8fec0, from an empty build folder
     - final and GDS, make signoff, sign-off PASS (release 1.1)
     - +13.4 (sign-off); -17.4 before the ECO
     - 0
     - +9.8 (sign-off)
     - 0
     - 0 router markers, DRC passes; slew passes (worst 316.3 ps)
     - 46,761 (95 swapped to SLVT)
     - 57%
   * - route-11
     - 7f21d4e (ring hop repair), flow from an empty build folder; sign-off at f979f78
     - final and GDS, make signoff, sign-off PASS (release 1.2)
     - +11.3 (sign-off); -5.2 before the ECO
     - 0
     - +9.8 (sign-off)
     - 0
     - 0 router markers, DRC passes; slew passes (worst 300.5 ps)
     - 47,244 (72 swapped to SLVT)
     - 57%
   * - repeat-03
     - a5b053e, flow from an empty build folder
     - global route, equal to route-11 at every stage; stopped in detailed routing
     - not measured
     - not measured
     - not measured
     - 0
     - not run
     - 46,779 after the tree stage
     - not read
