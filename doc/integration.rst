Odishar-CAC integration notes
=============================

These notes are for the team that places eight ``cac`` macros in the image
processing ASIC. The behaviour at the ports is given in the interface
specification, and the sizes and budgets in the block specification.

Placement of the copies
-----------------------

The eight copies abut west to east in one row, copy 0 at the west end. Every
copy has the same outline, orientation (R0) and pin placement. The ring pins
sit in the south band of the west and east edges, on M4, in the order valid,
data[0] to data[63] from south to north, at the same heights on both edges. The ring_e pins of copy k therefore touch the ring_w
pins of copy k+1 with no routing between them. The pin order is the committed
file flow/pin_order.txt, from which the flow places both edges.

The west ring inputs of copy 0 are tied inactive (ring_w_valid = 0), or fed by
whatever collects records on the chip. The east ring outputs of copy 7 go to
the record collector. A record leaves the ring at the east end unchanged,
since no copy alters a passing record.

Each copy has its own band number in the BAND register (0 to 7), written by
firmware between swaths. Records carry it, so the collector can tell the
copies apart.

Clocks and resets
-----------------

core_clk enters every copy at the southwest corner of its south edge, from
the chip's clock spine beneath the array. The spine must deliver core_clk to
the eight pins with a skew that the chip budget allows, because the ring hop
between neighbours is a single register to register path of about 620 ps at
SS inside the two copies (see the timing plan of the block specification).
apb_clk enters on the north edge and is asynchronous to core_clk.

core_rst_n and apb_rst_n are synchronous to their own clocks and must be
synchronized on the chip before they reach the copies. Either may be asserted
alone. A copy ignores pixel, layout and ring inputs while core_rst_n is low,
and its ring output is idle, so the ring passes no stale record during a
reset.

Data ports
----------

The pixel and layout streams arrive on the south edge from the deserializer
across the die, with 500 ps of the core_clk cycle used outside the copy. The
streams of one copy are its own band of the swath: lane i of pixel beat k is
pixel 8k+i of the band, and layout beats start 8 columns west of the band.
The layout stream must lead the image by 11 to 17 rows and obey the swath
rules of the interface specification.

APB and the test ports are on the north edge. The APB bus of each copy is a
separate slave; the chip's APB bridge decodes the copies. APB inputs and
outputs have 2.25 ns of the 5 ns apb_clk cycle outside the copy.

Test
----

Each copy has 16 scan chains. Chains 0 to 14 are on core_clk and chain 15 is
on apb_clk, so no chain crosses a clock domain. scan_in[i] and scan_out[i]
sit next to each other on the north edge. Scan flops have only an inverted
output, so each chain inverts at every flop, and the tester's patterns must
allow for it. Shift runs at 100 MHz on both clocks with scan_en high.

Power
-----

The block's supply pins are 16 um pads on its M9 straps (VDD and VSS), four on
each of the five straps of a rail, 27 um apart across the block and 40 um
apart along the straps. The chip's bumps land on these pads, and the block's
drop analysis feeds the grid there and nowhere else. M8 and M9
inside the block carry power only, and no signal routes above M7. The static
drop inside the block is held to its share of the 2% limit, and the rest is
left to the chip's grid.

Hand-off views
--------------

The hand-off is the GDS, the LEF, Liberty models at SS, TT and FF, the
netlist, the SPEF, the SDC of both modes and the pin order. The GDS, netlist and
SPEF come from the final stage. The LEF, the Liberty models and the ring
closure and pin-match checks are not built yet.
