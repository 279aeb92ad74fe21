Odishar-CAC integration notes
=============================

Eight ``cac`` macros abut west to east in one row of the image processing
ASIC, one for each 512-pixel band of the swath, and pass flagged groups east
on a candidate ring that runs through all of them. The behaviour at the ports
is given in the interface specification, and the derivation of the sizes and
budgets in the block specification.

Placement and abutment
----------------------

Every copy has the same outline (121.1 by 193.76 um), orientation (R0) and
pin placement. Copy 0 sits at the west end. The copies stand exactly one die
width apart, so the ring_e pins of copy k touch the ring_w pins of copy k+1
and need no routing.

The pins are placed by the flow from a committed pin order file. Offsets are
taken from the west end of the south and north edges and from the south end
of the west and east edges:

.. list-table:: Pin order
   :header-rows: 1
   :widths: 10 8 12 10 60

   * - Edge
     - Layer
     - First (um)
     - Pitch (um)
     - Pins, in order
   * - South
     - M5
     - 1.200
     - 0.960
     - core_clk, core_rst_n
   * - South
     - M5
     - 4.032
     - 0.432
     - lay_valid, lay_sol, lay_sos, lay_class[0] to lay_class[31]
   * - South
     - M5
     - 21.600
     - 0.432
     - pix_valid, pix_sol, pix_sos
   * - South
     - M5
     - 24.000 + 11.616 k
     - 0.432
     - For lane group k = 0 to 7: pix_test[8k] to pix_test[8k+7], then
       pix_ref[8k] to pix_ref[8k+7]
   * - West
     - M4
     - 20.016
     - 0.192
     - ring_w_valid, ring_w_data[0] to ring_w_data[63]
   * - East
     - M4
     - 20.016
     - 0.192
     - ring_e_valid, ring_e_data[0] to ring_e_data[63]
   * - North
     - M5
     - 2.016
     - 0.432
     - apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite, apb_paddr[0] to
       apb_paddr[11], apb_pwdata[0] to apb_pwdata[31]
   * - North
     - M5
     - 24.096
     - 0.432
     - apb_prdata[0] to apb_prdata[31], apb_pready, apb_pslverr
   * - North
     - M5
     - 41.280
     - 0.960
     - scan_in[15], scan_out[15], scan_en
   * - North
     - M5
     - 45.024 + 4.8 i
     - 0.960
     - For chain i = 0 to 14: scan_in[i], scan_out[i]

Each signal pin is 0.24 um deep into the block. The hand-off pin table lists
every pin with its edge, layer and extent as built, and the pin-match check
holds the LEF's west and east ring pins to each other (see `Hand-off
views`_).

Clock entry
-----------

core_clk enters every copy at the southwest corner of its south edge, from
the chip's clock spine beneath the array. The block's own tree reaches every
flop and SRAM clock pin from there. The clock script measured this tree on
the extracted route-11 database:

.. list-table:: core_clk tree inside the block (route-11)
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Insertion delay (ps)
     - Skew (ps)
   * - SS
     - 322.1
     - 70.9
   * - TT
     - 268.8
     - 65.4
   * - FF
     - 244.0
     - 66.8

The Liberty models carry this insertion inside their arcs. They must be timed
with propagated clocks. With an ideal clock, OpenSTA takes the model's own
insertion out again, and a set_clock_latency on the pin then stands for the
whole path to the block's registers.

The ring hop from one copy to the next is a register-to-register path split
between the two copies, with no logic between the pins. We assume that the
spine delivers core_clk to neighbouring copies within 25 ps of each other, on
top of the 30 ps setup and 8 ps hold uncertainty. The derivation is in the
block specification (section Timing plan), and the ring-closure check uses
this figure.

apb_clk enters on the north edge at 200 MHz and is asynchronous to core_clk.
Every crossing between the two is synchronized inside the block.

Resets
------

core_rst_n and apb_rst_n are active low and synchronous to their own clocks,
so the chip synchronizes each one before it reaches the copies.

At power-up both resets must be asserted, and apb_rst_n must be low before
core_rst_n rises. Until its first reset the APB side holds unknown request
flops, and the four-state reset run showed that the core side then takes them
as a request. After that first overlap either reset may be asserted alone at
any time. While core_rst_n is low a copy ignores pixel, layout and ring
inputs and drives ring_e_valid low, so the ring carries no stale record
through a reset.

core_rst_n has a 500 ps input budget, the same as the south data ports. Only
the input registers and the ring hop take it from the port. Every unit
behind them registers it once more and starts its own reset net a cycle
later, so the chip's reset synchronizer need not sit beside the block.

Ring ends
---------

Copy 0 has no west neighbour. Its ring_w_valid must be tied low, or driven by
whatever injects records into the ring on the chip, and its ring_w_data may
then be tied to any value. Copy 7's ring_e outputs go to the record
collector. A record leaves the east end unchanged, since no copy alters a
passing record.

Each copy has its own band number in the BAND register (0 to 7), written by
firmware between swaths. Records carry it, so the collector can tell the
copies apart.

Data streams
------------

The pixel and layout streams of a copy are its own band of the swath, from
the deserializer across the die. Lane i of pixel beat k is pixel 8k+i of the
band, and layout beats start 8 columns west of the band. The layout stream
must lead the image by 11 to 17 rows and obey the swath rules of the
interface specification.

Port budgets
------------

The budgets below are the part of the clock period that the chip may use
outside the block. Every minimum budget is 0. A budget counts from the mean
arrival of the clock at the block's registers, not from the clock pin. An
input may therefore change up to its budget after the edge has reached the
block's registers, and an output is valid at least its budget before the
next such edge.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Input, max (ps)
     - Output, max (ps)
   * - pix_*, lay_*
     - core_clk
     - 500
     -
   * - core_rst_n
     - core_clk
     - 500
     -
   * - ring_w_*
     - core_clk
     - 350
     -
   * - ring_e_*
     - core_clk
     -
     - 350
   * - scan_in[14:0], scan_out[14:0]
     - core_clk
     - 500 (2,000 in shift)
     - 500 (2,000 in shift)
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - apb_clk
     - 2,250
     -
   * - apb_prdata, apb_pready, apb_pslverr
     - apb_clk
     -
     - 2,250
   * - apb_rst_n
     - apb_clk
     - 2,250
     -
   * - scan_in[15], scan_out[15]
     - apb_clk
     - 2,250 (2,000 in shift)
     - 2,250 (2,000 in shift)

The block was closed with a BUFx4 driving every data input, a BUFx8 driving
each clock, and 2 fF on every output.

Hold inside the block is met with the 8 ps hold uncertainty and 9.8 ps to
spare at FF on the worst register-to-register path (sign-off of route-11).
The flow's last routing step puts a delay cell in front of every endpoint
under 10 ps on the extracted layout, so every layout of the flow keeps that
much, and a rebuild gives this same layout. The chip may take up to 5 ps of
the margin for the small differences that flat timing of the abutted copies
shows. It must not count on more. Input ports hold with
a minimum budget of 0, so an input must not change before the mean clock
arrival at the block's registers, and the ring hop's hold margin is the one
that the ring-closure check prints. In scan shift both clocks run at
100 MHz with scan_en held high, and the functional ports keep their budgets.

The hand-off SDC writes the reference of these budgets as the clock pin of
one register that lies near the mean arrival at every corner, and its head
gives the mean arrival that the budgets assume. For the functional mode on
the final database of route-11 these were:

.. list-table:: Clock latency assumed by the port budgets
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - core_clk (ps)
     - apb_clk (ps)
   * - SS
     - 273.8
     - 126.5
   * - TT
     - 221.4
     - 98.4
   * - FF
     - 195.1
     - 83.9

The shift-mode SDC gives its own means, 287.5 ps for core_clk at SS.

Power
-----

The sign-off run of route-11 gave 91.6 mW at TT with the activity of the
bench's sustained workload, 8 pixels a cycle. That total counts the SRAMs
twice, once by their Liberty tables and once by the specification's
estimates, so a chip budget should take the standard cells and one of the
two SRAM figures:

.. list-table:: Power by group, route-11 sign-off
   :header-rows: 1
   :widths: 60 40

   * - Group
     - mW
   * - Standard cells (clock network 4.00, flops 0.61, other logic 0.60)
     - 5.21
   * - SRAMs by their Liberty tables (est.)
     - 52.42
   * - SRAMs by the specification's estimates (est.)
     - 34.00
   * - Sign-off total (est.)
     - 91.63

Every SRAM figure rests on their typical-only views or on the estimates, and
is an estimate. The block specification derives the estimates and gives the
split of the SRAM tables by macro.

Each Liberty model also carries an estimate at its own corner: the leakage
as the cell's leakage, and the dynamic power as the energy on each rising
edge of core_clk. These come from default switching activity, not from the
workload, and from the same typical-only SRAM views.

Supply and drop budget
----------------------

The supply pins are 16 um pads on the block's M9 straps, one every 40 um
along each strap. The chip's bumps land on them, and the block's drop
analysis feeds each rail there and nowhere else. The LEF also gives the M8
and M9 straps as shapes of the supply pins, so that the chip's grid can join
them. M8 and M9 inside the block carry power only, and no signal of the block
routes above M7.

The specification allows 2% of static drop per rail from bump to cell. The
block's share, 1.5% (10.5 mV at the typical 0.7 V), counts from its M9 pads,
and the chip's grid adds its own share of 0.5% (3.5 mV) on top, from the
bumps to the pads. Sign-off holds the block to its 1.5%, and read 1.05% on
VDD and 1.13% on VSS in route-11. The figure rests on the estimated SRAM
powers and is an estimate.

Hand-off views
--------------

``make handoff`` writes every view from the final database into
build/handoff:

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - Files
     - Contents
   * - Layout
     - cac.gds
     - The final GDS of the flow
   * - Abstract
     - cac.lef
     - Outline, every signal pin on its layer and edge, the supply pins (M9
       pads and the M8 and M9 straps), and obstructions over the whole block
       on M1 to M7
   * - Timing models
     - cac_ss.lib, cac_tt.lib, cac_ff.lib
     - Every port with its capacitance, the setup and hold of every input and
       the clock-to-output of every output against its clock, the area of
       the outline and the estimated power
   * - Netlist
     - cac.v
     - The final netlist, without taps, end caps and fill
   * - Parasitics
     - cac_ss.spef, cac_tt.spef, cac_ff.spef
     - Extracted at each corner with the platform's rules, which hold one set
       for every corner
   * - Constraints
     - cac_func.sdc, cac_shift.sdc
     - Each mode on its own, every budget a number
   * - Pin table
     - cac_pins.txt
     - Every signal pin with its edge, layer and extent as built

The LEF, the three models and the pin table are also committed under
handoff/, each marked as generated. The sign-off run compares the committed
copies with a fresh build, and ``make handoff-update`` renews them.

The models are written by OpenSTA's write_timing_model, one session for each
corner with only that corner's cell views and parasitics loaded. With
several corners in one session the fast model gets the slow clock-to-output,
which hides hold misses at the chip. Further points about the models:

* No port has a driving cell when the models are written. write_timing_model
  would count a driver's delay into every arc from that port, and the chip's
  own driver then counts it again. On the final database this was 22.5 ps
  at SS on core_rst_n, whose pin carries 12 fF. Each data input is
  given instead the slew that the sign-off BUFx4 produces at that pin with
  its own load, and each clock pin a sharp edge.
* Setup and hold are single values that do not depend on the input slew.
* Each output has two clock-to-output arcs. The late one comes from
  write_timing_model, and the early one is measured at the same corner and
  load. The kit's pin capacitance ranges give early paths smaller loads, so
  on the final database the early arc is up to 40 ps shorter at SS, 25 ps at
  TT and 17 ps at FF, mostly in the clock tree. OpenSTA sets an arc without a condition aside
  when a conditional arc joins the same pins, so the two carry conditions
  that always hold ("1" and "!0"). Timing then takes the late arc on late
  paths and the early arc on early paths.
* The models hold no derate and no uncertainty. The chip applies its own.
* VDD and VSS are pg pins, and the area is that of the outline.

The SDC files are written by OpenSTA from the block's constraints on the
final database, so they need neither the sign-off helper nor the flow. A
budget that counts from the mean clock arrival is written against the clock
pin of one register near that mean at every corner, which the netlist
contains. The head of each file gives the mean arrival of each clock at SS,
TT and FF that the budgets assume.

Three checks hold the views to the block and to each other. Each is a make
target that reads the committed views (``VIEWS=build/handoff`` for a fresh
build), prints one verdict line and fails on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Check
   * - model-accuracy
     - Every port path of each model (setup and hold of every input,
       clock-to-output of every output, early and late) against STA of the
       extracted netlist at the same corner, input slew and load. It fails
       on a difference over 10 ps or a path missing from the model, and
       prints the worst path of each corner.
   * - ring-closure
     - Two copies from the models alone, ring_e of the west copy on ring_w of
       the east copy, each clocked from its own spine tap with 25 ps of skew
       between them. It prints the setup slack at SS with 30 ps and the hold
       slack at FF with 8 ps of uncertainty, and fails when either is
       negative.
   * - pin-match
     - Every ring_e pin of the LEF against its ring_w partner: offset along
       the edge, layer, shape and order, and both on the die's edges so that
       they meet when two copies abut.

Test
----

Each copy has 16 scan chains. Chains 0 to 14 are on core_clk and chain 15 is
on apb_clk, so no chain crosses a clock domain. scan_in[i] and scan_out[i]
sit next to each other on the north edge. Scan flops have only an inverted
output, so each chain inverts at every flop, and the tester's patterns must
allow for it.

Both sign-off modes hold scan_en by case analysis (1 in shift, 0 in the
functional mode), so neither hand-off SDC times the port itself. The layout
timed scan_en over ten core_clk periods with 500 ps of external delay, and
the chip must meet the same:

* scan_en changes only between shift and capture, never while a pattern
  shifts or captures.
* A change starts at the port no earlier than the mean core_clk arrival at
  the block's registers after a rising edge, and at most 500 ps after it.
  This is the footing of every other port budget (see the table of clock
  latencies under Port budgets), so the scan_en tree needs no hold delay
  for the block's insertion delay.
* The next active edge of either clock comes at least 10 ns after that edge.
  At the 100 MHz shift clock this is one shift period.

Launch off shift at speed is therefore not supported. Capture at 1 GHz
(launch off capture) is, once scan_en has settled, because the functional
mode times every path from a flop's Q to the next flop's D at 1 GHz with
scan_en at 0. The stand-alone SDC of each mode carries the same note in its
head.
