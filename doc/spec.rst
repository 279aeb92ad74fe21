Odishar-CAC block specification
===============================

``cac`` is the care-area context classifier of the wafer inspection ASIC. It
is one flat ASAP7 hard macro with core_clk at 1.0 GHz, and eight copies abut
west to east, one for each 512-pixel band of a 4,096-pixel TDI swath.

During an image row a copy takes 8 test and 8 reference pixels a cycle. A
sensor line brings 512 pixels in 80 cycles, which is 6.4 Gpixel/s for one copy
and 51.2 Gpixel/s for the swath. For every pixel the block looks up its class
in the rasterized class map, tracks the alignment between the test image and
the map from row to row, counts ``|test - ref|`` per lane and class, and
sends flagged 8-pixel groups east on a candidate ring that passes through every
copy. Firmware sets thresholds and reads histograms and status over APB on its
own clock.

The ports, the register map, the record format and the behaviour seen at the
ports, resets included, are given in the interface specification
(Odishar-CAC interface). This note describes how the block is
built and how its floorplan, clocks and budgets are derived. We sign off one
level, named ``cac`` like the top module. There are no hardened partitions, so
flat timing is the level's own timing.

.. list-table:: Names
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Names
   * - Clocks
     - core_clk (1.0 ns), apb_clk (5.0 ns), both 10 ns in scan shift
   * - Resets
     - core_rst_n and apb_rst_n, active low, each synchronous to its own clock
   * - Modes
     - func, and shift (scan_en = 1 by case analysis, 100 MHz)
   * - Pixel inputs (south)
     - pix_valid, pix_sol, pix_sos, pix_test[63:0], pix_ref[63:0]
   * - Layout inputs (south)
     - lay_valid, lay_sol, lay_sos, lay_class[31:0]
   * - Ring inputs (west)
     - ring_w_valid, ring_w_data[63:0]
   * - Ring outputs (east)
     - ring_e_valid, ring_e_data[63:0]
   * - APB (north)
     - apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0],
       apb_prdata[31:0], apb_pready, apb_pslverr
   * - Test (north)
     - scan_en, scan_in[15:0], scan_out[15:0]

Every APB bus port starts with ``apb_p``, so a port budget on ``apb_p*``
never touches apb_clk or apb_rst_n.


Units and pipeline
------------------

The block has six units. Each is its own module, and the SRAMs, clock gates
and synchronizers sit behind wrappers (``cac_ram_layout``, ``cac_ram_prev``,
``cac_ram_stat``, ``cac_clock_gate`` and ``cac_sync``).

.. list-table::
   :header-rows: 1
   :widths: 20 18 24 38

   * - Unit
     - Module
     - Macro
     - Contents
   * - Layout buffer
     - ``cac_lbuf``
     - fakeram7_256x256, single port
     - 28 row slots of the class map, write assembly, write queue, row windows
       and shift network
   * - Alignment tracker
     - ``cac_align``
     - fakeregfile_64x64, 1R1W
     - previous test row, gradient, edge masks, candidate sums, offset
   * - Difference lanes
     - ``cac_diff``
     -
     - d = test - ref and its bin, for 8 lanes
   * - Statistics
     - ``cac_stat`` with 8 ``cac_stat_lane``
     - fakeregfile_128x64, 1R1W, one per lane
     - 16 classes by 16 bins of 32-bit saturating counts per lane
   * - Threshold compare and candidate ring
     - ``cac_cand``
     -
     - hit compare, record builder, 16-entry FIFO, ring register
   * - APB
     - ``cac_apb``
     -
     - APB3 slave, handshake to core_clk, core-side staging

A pixel beat on the ports in cycle t is registered in cycle t+1 and meets its
class at the class join in cycle t+4 (P = 4). The layout words that a group
needs are read ahead of its pixels, so the class leaves the shift
network in the same cycle as the pixels reach the join. After the join the
statistics lanes and the threshold compare work in parallel, and neither can
stall. The block has no back-pressure on any input.

Layout buffer
~~~~~~~~~~~~~

A row of the class map holds 528 classes (the band and 8 columns of margin on
each side). It is stored row-major as 9 words of 64 classes, so 28 row slots
use 252 of the 256 words. Eight layout beats of 32 bits fill one 256-bit word
in the write-assembly register. A 2-entry write queue holds words while the
port is busy, because reads have priority. The slots form a ring that restarts at slot 0 with
layout row -10 at every lay_sos. The shift network picks the class of each lane at the
current offset from the row windows, with 17 positions for dx in [-8, 8].

Alignment tracker
~~~~~~~~~~~~~~~~~

The previous test row sits in the 64x64 RAM as 64 words of 8 pixels. The
gradient and the layout edge are both backward differences, so that both lie
between the same two pixels and no lane waits for the next beat. A gradient
term is at most 510, so a row sum over 512 pixels fits in 19 bits
(512 x 510 = 261,120). Each of the NumCand candidates keeps its own 19-bit row
sum. The formulas, the candidate table and the tie rule are in the interface
specification (section Alignment).

Difference lanes
~~~~~~~~~~~~~~~~

Each lane forms d = test - ref as a 9-bit two's complement value and the bin
``min(|d| >> 2, 15)``.

Statistics
~~~~~~~~~~

Counter {class, bin} of a lane sits in word {class, bin[3:1]} of its RAM, in
the half selected by bin[0], and is written with the write mask. Each lane
reads, selects the half, forwards, increments with saturation and writes back
every cycle. Bins 2k and 2k+1 share a word, so the forward works on the word
(see `Statistics lane timing`_).

Threshold compare and candidate ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flagged group becomes a 64-bit record. The 16 records of the FIFO are
flip-flops (1,024 bits). One register per hop drives ring_e_valid and
ring_e_data. Its merge mux passes a valid record from the west and otherwise
inserts the FIFO head. A full FIFO drops the new record and counts it.

APB
~~~

The APB3 slave on apb_clk holds the thresholds, band, initial offset, control
and status. Histogram access is indirect, and the counters can be written so
that saturation can be tested. Every write to a core-side register crosses to
core_clk by a toggle handshake with held data into core-side staging
registers. The thresholds and band move from staging to their active copies at
pix_sos. The offset register takes the staged initial offset at lay_sos,
because the first row's prefetch needs it before pix_sos.


Alignment loop
--------------

After each row (except row 0 of a swath) the tracker picks the best candidate
and moves the offset. The new offset must select the classes of the next row.
We use these terms:

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Term
     - Definition
     - Value
   * - P
     - Cycles from a pixel beat at the ports to its class join
     - 4
   * - G
     - Distance in cycles from the last beat of one row to the first beat of
       the next
     - 17 on the sensor (16 idle cycles)
   * - Loop
     - Cycles from the last beat of a row at the ports (cycle 0) until the
       first class of the next row, chosen with the new offset, leaves the
       shift network
     - 12, limit 13
   * - G_min
     - Smallest G at which every group of the next row uses the new offset,
       equal to the loop less P
     - 8

A first beat at distance G reaches its class join in cycle G + P, so it uses
the new offset when G + P is at least the loop. Hence G_min = 12 - 4 = 8, and
the sensor's gap of 17 leaves 9 cycles of margin. The testbench sweeps G,
finds the smallest G at which the first group of the next row already uses the
new offset, and prints ``FIGURE align_loop_cycles`` as G_min + P. That figure
equals the loop and must not exceed 13.

.. list-table:: Loop stages
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work
   * - 0
     - Last pixel beat of the row at the ports
   * - 1
     - Input register. The previous-row read was issued one cycle earlier at
       the predicted column.
   * - 2
     - Two absolute differences per lane. The six row windows shift in step.
   * - 3
     - Gradient sum. Edges of each physical row, row select and 17-position
       column shift, registered.
   * - 4
     - Masked half sums (4 lanes) for each candidate
   * - 5
     - Group sums
   * - 6
     - Row accumulate (19 bits)
   * - 7
     - Pairwise greater and equal compares between all candidates, and the
       mask of scored candidates
   * - 8
     - The unique winner becomes the step, and the row move goes to the
       layout reads
   * - 9
     - New offset staged, and the read base takes the move
   * - 10
     - Offset in force: dy and dx, the one-hot column select and the one-hot
       row base, each in its own register
   * - 11
     - Edges and class of the first beat of the next row (at the ports in
       cycle 8)
   * - 12
     - Class join of that beat

A beat on the ports in cycle t is registered in cycle t+1, its gradient terms
and window shift come in t+2, its class and edges in t+3 and its join in t+4.
The offset fans out to the RAM address, the row select and the shift selects
of 8 lanes and NumCand candidates, so each use has its own register in its own
encoding in cycle 10. The offset is held back to cycle 10 on purpose, so that
after a gap G below 8 exactly the groups 0 to 7-G keep the old offset.

A row with G below G_min sets GAP_ERROR, and its first groups use the old
offset. Records, histogram updates and the ring carry on as usual.


Layout window and lead
----------------------

While image row r runs at offset (dy, dx), the candidates look at rows
r+dy-1 to r+dy+1, and the vertical edge test also needs the row above. The
tracker therefore reads layout rows r+dy-2 to r+dy+1. The offset for row r+1
is one of dy-1, dy and dy+1 and is not known until cycle 8 of the loop, so
before the end of row r the block reads the first words of each of the rows
r+dy-2 to r+dy+3. The offset never leaves [-8, 8], because a candidate that
would take it outside is not scored.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Rows
     - Range
     - Reason
   * - Read during row r
     - r+dy-2 to r+dy+1
     - Candidates a = -1 to +1, plus the row above for the edge
   * - Prefetched after row r
     - r+dy-2 to r+dy+3
     - Next offset is dy-1, dy or dy+1
   * - Live
     - r-10 to r+10
     - Lowest r-8-2, highest r+1+8+1
   * - Layout ahead of the image
     - 11 to 17 rows
     - Derived below

The live rows are 21, so 28 slots leave 7 rows of slack. A slot is reused
28 rows later, so a beat of layout row r+17 replaces row r-11, which is no
longer live. That is the upper end of the lead. At the lower end, the reads
for row r+1 reach at most row r+1+8+1 = r+10, so rows up to r+10 must be
complete when row r starts. The last beat of row r+10 then came at least one
layout row (66 beats) before row r started, and its last word has left the
write queue before the reads for row r+1 begin. Counted by the row that the
layout stream is sending, the lead is therefore 11 to 17 rows. At the end of
a swath the stream stops at row last+10, which still meets the lower rule.

The layout port has one access a cycle, so a line offers 80 slots.

.. list-table:: Layout RAM accesses per line
   :header-rows: 1
   :widths: 30 50 20

   * - Access
     - Count
     - Slots
   * - Window reads
     - 4 rows of words 2 to 8
     - 28
   * - Early reads
     - Words 0 and 1 of the 6 rows that the next row may use
     - 12
   * - Layout writes
     - 528 classes in 9 words
     - 9
   * - Total
     -
     - 49 of 80

The block keeps a window for each of the six rows that the next row may use
and reads words 0 and 1 of all six before the offset is known. Word 1 is
needed as well as word 0 because a row that starts after a gap of only 1 to 3
cycles already takes the new offset at group 5 to 7, too early to read a word
after the offset is known. This costs 2 reads a row over the 38 that words
0 alone would need. All reads of a row fall in its groups 7 to 61, since an
earlier read cannot know the final dy of a row after a short gap. The read
schedule is fixed so that any 8 consecutive cycles leave at least 2 slots
free. Words 7 and 8 of a layout row arrive only 2 beats apart, and those free
slots drain them from the 2-entry write queue before it overflows.



Swath start
-----------

A swath needs an idle line (80 cycles with no pixel beat) before its pix_sos,
which a TDI turnaround always gives. The sequence is:

#. The last pixel beat of the old swath passes the ports.
#. lay_sos comes at least 16 cycles later. The offset register takes the
   staged initial offset (dy0, dx0).
#. Layout rows -10 to 9 arrive. These are 20 rows of 66 beats, so they take
   at least 1,320 cycles.
#. When layout row 9 is complete, the block reads words 0 and 1 of the rows
   that row 0 can use into the row windows. Row 9 is the highest that row 0
   can read, because dy0 is at most 8.
#. pix_sos opens the swath. By the lead rule, rows up to 10 are then complete,
   so row 9 was complete at least 66 cycles (one row of 66 beats) earlier and
   the 12 reads of the start have ended.

The prefetch is triggered by the completion of layout row 9, not by the idle
line alone, because the new swath's layout arrives after the idle line has
passed. Row 9 completes more than 16 lines after the last pixel beat of the
old swath, so the prefetch always follows a whole idle line, and the old
swath's last row has left the loop and the pixel pipeline.

Row 0 has no row above it in the swath. Its vertical gradient term is 0, and
the offset is not updated after row 0, so the previous-row RAM content left
from reset or from another swath is never used. The horizontal term is 0 at
x = 0 in every row, so pixel 511 of the row before never enters a score.


Statistics lane timing
----------------------

Each lane reads its RAM in stage S2 and writes it back in stage S3. The
budget of S2 at SS is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Usable cycle at SS (see `Timing plan`_)
     - 920
   * - RAM read, 218 ps with the 10% derate of a typical-only view
     - 240
   * - Half select, forward mux, 32-bit increment and saturation
     - about 325
   * - Write setup, 50 ps with the same derate
     - 55
   * - Margin
     - about 300

The RAM figures come from a typical-only model, so these are estimates.

The word address {class, bin[3:1]} of every read is compared with every write
on the same edge, whether from a pixel, the clear sweep or APB. On a match the
read is suppressed and the whole 64-bit word comes from a write-back register.
That register holds the last written word with its new half merged in. The RAM
is therefore never read and written at one address in one cycle, and its
read-during-write behaviour is never used.

Histogram reads, histogram writes and the clear sweep use cycles in which the
lane holds no valid pixel. A clear takes 128 such cycles and shows CLEAR_BUSY.
It must end before the next swath, and pix_sos during a sweep sets
SWEEP_ERROR.


Clocks, resets and test
-----------------------

core_clk runs at 1.0 GHz and apb_clk at 200 MHz, asynchronous to each other.
In scan shift both run at 100 MHz.

Clock gating follows the data, stage by stage:

* The data flops of each pixel pipeline stage, the row windows, the FIFO
  entries and the threshold staging and active copies are gated by the valid
  or enable of the stage before.
* Valid, sol and sos flops, counters and the other control flops stay on the
  ungated clock, so a stage never holds a stale valid.
* The domain's reset is OR'ed into every gate enable, so gated flops still see
  the synchronous reset.
* Gates are ICGx1 to ICGx4 cells behind ``cac_clock_gate`` with SE on
  scan_en. They are cloned per region at the leaf level, so that gated and free
  branches have the same depth.

No flop has an asynchronous reset, because ASAP7 has no scan flop with one.
Each domain's reset is synchronous to its own clock. The behaviour at the
ports during and after a reset of one domain alone is given in the interface
specification (section Reset). Inside the block it rests on four measures:

* Only the input registers and the ring hop take core_rst_n from the port.
  Every unit behind them (layout buffer, tracker, difference lanes,
  statistics, candidate unit and the core side of the APB unit) takes it
  through a flop of its own, one cycle later. A beat taken in the first cycle
  after the reset reaches its unit one cycle later too, so the behaviour at
  the ports is that of one reset. Each reset net then starts in its own
  region with a whole cycle to reach its clock gate enables, and the port
  takes the same 500 ps budget as the south data ports. In the first full
  pass the unregistered reset, under a 200 ps budget, was the last setup miss
  before the ECO (route-01). The ring hop leaves reset a cycle before the
  FIFO, which still holds records from before the reset in that cycle, so
  the hop takes the FIFO head only while the candidate unit's own reset is
  high.
* After a core reset alone the block ignores pixel and layout beats until the
  next lay_sos and pix_sos, because the row, slot and column counters cannot
  come back into step mid-swath. STATUS.SWATH_OPEN stays 0 until then.
* Each domain's reset is synchronized into the other and stretched to at
  least three apb_clk cycles. The toggles of the handshake clear only from
  that combined reset.
* Core-side registers answer with apb_pslverr until the synchronized
  CORE_READY flag rises, so no APB transfer is accepted while the logic behind
  it is in reset.

The block has full scan. Flops are swapped to SDFH after the floorplan and
stitched by location after global placement into 16 chains, 15 on core_clk and
1 on apb_clk (scan_in[15] and scan_out[15]), so no chain crosses a domain.
SDFH has only a QN output, so the chains invert. No chain ends on the first
stage of a synchronizer.

The tree stage orders the chains again once the leaves are placed and before
hold repair. The flops of one leaf net are consecutive, the 15 core_clk chains
take equal shares of the leaves from west to east, and the leaves of a chain
are ordered to keep it short between its two pins. A hop between two flops of
one leaf then needs no hold delay, because the SDFH scan input has a negative
hold time at FF. A hop that changes leaf still sees the skew between the two
branches, so it may need one.

The platform's don't-use list bars ``SDF*``, ``ICG*`` and the ``*xp*`` cells.
The flow frees SDFH for the scan swap, ICGx1 to ICGx4 for the gates and the HB
delay cells for hold repair.


Floorplan
---------

Outline
~~~~~~~

Utilization counts standard cells, taps and macros over the core. At RTL
freeze the outline is set for 53% utilization with a height of 1.6 times the
width. The ten macros take 5,274 um2:

.. list-table:: Macros
   :header-rows: 1
   :widths: 30 10 25 15 20

   * - Macro
     - Count
     - Size (um)
     - Clock pins
     - Area (um2)
   * - fakeram7_256x256
     - 1
     - 33.25 x 84.0
     - 1
     - 2,793
   * - fakeregfile_128x64
     - 8
     - 8.36 x 33.6
     - 16
     - 2,247
   * - fakeregfile_64x64
     - 1
     - 8.36 x 28.0
     - 2
     - 234
   * - Total
     - 10
     -
     - 19
     - 5,274

The first floorplan was 120 um wide and 192 um tall, sized from the plan's
cell estimate. The outline was set again at RTL freeze (commit 46dc726) from
the netlist as the floorplan holds it after the scan flops are swapped in:

.. list-table:: Area at RTL freeze
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - Count
     - Area (um2)
   * - Standard cells, scan flops included
     - 44,212
     - 6,691
   * - Taps and end caps
     - 3,470
     - 101
   * - Macros
     - 10
     - 5,274
   * - Total
     -
     - 12,067

At 53% that needs a core of 22,767 um2. The core sits 1.08 um (four rows)
inside the die on every side, so a die of width W and height 1.6 W gives

::

    (W - 2.16) (1.6 W - 2.16) = 22,767,   W = 121.04 um

The taps are those of the first floorplan. We take a die of 121.1 um by
193.76 um (exactly 1.6). Its core snaps to 2,202 sites of 0.054 um and 709
rows of 0.27 um, 118.908 um by 191.43 um, or 22,763 um2. In it the taps come
to 3,495 (102 um2), and cells, taps and macros fill 53.0% of the core. Placement adds port
buffers and repair, so the placed utilization reads slightly higher (see the
runs).

Regions
~~~~~~~

The floorplan follows the data flow. Pixels and layout enter from the south,
the layout RAM and tracker take the west half, and the statistics lanes take
the east half.

.. list-table:: Regions (x and y in um)
   :header-rows: 1
   :widths: 16 11 11 10 52

   * - Region
     - x
     - y
     - Area (um2)
     - Contents
   * - South band
     - 0 to 121
     - 0 to 45
     - 5,450
     - Input registers, difference lanes, pixel delay, threshold compare,
       record builder, FIFO and ring register, with the lanes west to east in
       pin order
   * - West column
     - 0 to 34
     - 45 to 130
     - 2,890
     - Layout RAM against the west edge, flipped so that its pins face east
   * - Centre west
     - 34 to 66
     - 45 to 194
     - 4,768
     - Write assembly, row windows, shift network and tracker, with the
       previous-row RAM at the east side, pins facing west
   * - East half
     - 66 to 121
     - 45 to 194
     - 8,195
     - Statistics RAMs in two columns of four, pins facing west, with lanes
       0 to 3 and 4 to 7 in front of their columns
   * - North-west
     - 0 to 34
     - 130 to 194
     - 2,176
     - APB, crossings and registers, near the north pins

The regions add up to the die. In the east half, four RAMs stacked at a
pitch of 34.56 um are 137.3 um tall and sit from y 54.0 to 191.3, against the
top of the core. The two columns take 16.7 um of the 54 um from x 66 to the
core's east edge, which leaves 18.6 um in front of each column for its four
lanes and their hold buffers. Column 0 (lanes 0 to 3) therefore sits
at x 84.6 to 93.0 and column 1 (lanes 4 to 7) against the east edge at x 111.6
to 120. A channel between macros is either at least 14 um wide, so that its
rows get taps, or blocked.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Ports
     - Count
     - Edge
     - Placement
   * - pix_*, lay_*
     - 166
     - South
     - M5, lanes west to east in pin order
   * - core_clk, core_rst_n
     - 2
     - South
     - core_clk at the southwest corner, from the chip's clock spine beneath
       the array
   * - ring_w_*
     - 65
     - West
     - M4, y about 20 to 35
   * - ring_e_*
     - 65
     - East
     - M4, same y offsets and bit order as the west pins
   * - apb_clk, apb_rst_n, apb_p*
     - 83
     - North
     - M5
   * - scan_en, scan_in, scan_out
     - 33
     - North
     - M5
   * - VDD, VSS
     -
     - Top
     - M9 areas on the straps (see `Power grid`_)

The ring pins sit in the south band, where both edges are free of macros. At
four M4 tracks (0.192 um) the 65 pins take 12.3 um of the 15 um. Every east
ring pin matches its west partner in offset, layer and order, so that copies
abut. The pin order is a committed file from which the flow places both edges.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry only power.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Layer
     - Direction
     - Width and pitch (um)
     - Use
   * - M1, M2
     - Rails
     - 0.018, every row
     - Standard-cell rails
   * - M5
     - Vertical
     - 0.12, 2.7 (pairs)
     - Core straps on the rails
   * - M5
     - Vertical
     - 0.12, 1.08 (pairs)
     - Over the statistics and previous-row RAMs, on every M4 supply rail
   * - M6
     - Horizontal
     - 0.288, 5.4
     - Straps
   * - M7
     - Vertical
     - 0.544, 5.4
     - Straps, shared with signal routing
   * - M8
     - Horizontal
     - 1.6, 10.3
     - Straps from the core's bottom edge to its top edge
   * - M9
     - Vertical
     - 3.2, 27
     - Straps and the block's supply pins

The block draws 34 mW in its SRAMs (8 + 8 x 3 + 2 mW, the estimated SRAM
powers for the analysis) and 20 to 25 mW in logic by the plan. Over
23,464 um2 that is about 2.4 W/mm2. The eight statistics RAMs alone put
24 mW into the 8,195 um2 of the east half (2.9 W/mm2) before their lanes are
counted, so the densest current is drawn under the two statistics columns.

The sign-off power analysis runs at TT with the workload run's activity, and
its total adds three parts, shown here for route-11 (``make power-groups``):

.. list-table:: Sign-off power by group, route-11
   :header-rows: 1
   :widths: 50 16 34

   * - Group
     - mW
     - Source
   * - Clock network (tree buffers and clock gates)
     - 4.00
     - Cell Liberty, workload activity
   * - Flops
     - 0.61
     - Cell Liberty, workload activity
   * - Other logic
     - 0.60
     - Cell Liberty, workload activity
   * - Standard cells
     - 5.21
     - Sum of the three rows above
   * - SRAMs by their Liberty tables (est.)
     - 52.42
     - 5.51 for each 128x64 and for the 64x64, 2.84 for the 256x256
   * - SRAMs by the estimates above (est.)
     - 34.00
     - 8 + 8 x 3 + 2 mW
   * - Sign-off total (est.)
     - 91.63
     - All three groups

The two SRAM rows describe the same ten macros, so the sign-off total counts
them twice. The standard cells draw about 5 mW, a fifth of the planning
figure for logic, and three quarters of it is the clock network. The block
as a whole draws about 39 mW with the SRAM estimates, or about 58 mW by the
SRAM views' own tables. Every figure with an SRAM in it rests on their
typical-only views or on the estimates, and is an estimate.

The specification limits the static drop to 2% per rail, and the drops of the
chip and the block add. We keep 1.5% for the block (10.5 mV at the typical
0.7 V supply) and leave 0.5% (3.5 mV) for the chip level above it. The drop
analysis feeds each rail through its supply pins only:

* The bumps stand at most 40 um apart per rail in each direction.
* Each bump lands on an M9 strap as a pad of 16 um along the strap, drawn as a
  supply pin of the block. The drop analysis feeds each rail only through
  these pins.
* The M9 straps come in VDD and VSS pairs (3.2 um wide, 1.6 um apart). The
  pair pitch is the distance between the two statistics columns (27 um), and
  one pair is centred on each column, so the RAMs that draw the most current
  sit under both rails. Five pairs span the die.
* The straps run from the core's bottom edge to its top edge, and each
  carries a pad every 40 um, centred along its length. That gives 5 pads on
  each of the 5 straps, 25 per rail, 27 um apart across and 40 um apart along
  the straps.

The grid below M9 follows the current. Each statistics RAM has 45 M4 supply
rails of each net across its 8.36 um width, and M5 straps at 1.08 um meet
every one of them. Each column, 8.4 um wide, meets at least one M7 strap of
each net, and the M8 pairs sit 10.3 um apart. With the 5.4 um M5 pitch of the
first grid, the row ends beside the macro columns were the worst spots of the
logic, so the core M5 straps stand 2.7 um apart. The flow's own drop analysis
on the placed database read 1.05% on VDD and 1.13% on VSS with this grid
(grid-02). The sign-off figures of the routed block are in the README.


Clock tree
----------

core_clk enters at the southwest corner from the chip's spine, while most of
its loads lie north and east. The tree reaches the 19 macro clock pins and
about 10,000 flops (the 8,800 of the size plan, with margin) within 350 ps of
insertion and 80 ps of skew at every corner. The SRAM clock pins hang on the
register tree, not on a separate macro tree, and skew is measured with them
included.

A stock LVT tree from the centre of the die is about 300 ps. The trunk from the
corner to the centre runs 156 um (60 um east and 96 um north) and adds about
80 ps at SS, which would give 380 ps. We split the 350 ps as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Part
     - Budget (ps)
     - Basis
   * - Trunk from the corner to the taps
     - 100
     - About 80 ps for 156 um at SS, plus margin for the tap loads
   * - Tree below the taps
     - 250
     - 50 ps less than a stock LVT tree
   * - Insertion
     - 350
     - Limit of the specification

To reach these figures the tree is built as follows:

* Every level uses SLVT buffers, BUFx24 at the root. The nets above the
  leaves get double spacing on M4 to M7 at the layer's own width, since twice
  the M4 and M5 width is off the kit's width grid. The clock wire RC is taken
  from M5.
* A clock gate whose flops spread over several 30 um tiles is cloned into
  each tile that holds at least 8 of them, so that a gated branch is as deep
  as a free one.
* The SRAM clock pins leave the net during the build. Each SRAM then gets a
  leaf buffer beside its pins, fed from the net above the nearest free leaf.
* The builder balances gated branches only coarsely. A leaf net with a sink
  more than 70 ps ahead of the latest sink at SS gets one more buffer between
  its driver and its sinks.

The project's clock script measures insertion and skew over all sinks, macro
clock pins included, at SS, TT and FF. On the routed route-01 database it read
324.5 ps and 68.8 ps at SS (runs/route-01.rst). The trunk and tree split above
was a planning figure and is not measured on its own.


Timing plan
-----------

At SS the cycle is 1,000 ps. Less 30 ps of setup uncertainty and with the 5%
derate, (1,000 - 30) x 0.95 leaves about 920 ps for a register-to-register
path. Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Ports
     - External (ps)
     - Inside the block
   * - pix_*, lay_*
     - 500
     - 470 ps before derate, so the inputs are registered within about 10 um
       of the south edge
   * - ring_w_*
     - 350
     - 620 ps before derate (1,000 - 350 - 30) for about 120 um, through the
       merge mux into the hop register near the east edge
   * - ring_e_*
     - 350
     - Driven straight from the hop register
   * - apb_p*
     - 2,250
     - Each way, on the 5 ns apb_clk

Two abutted copies close the ring from the Liberty models alone, at SS for
setup and FF for hold.

That check allows 25 ps of skew between the core_clk pins of neighbouring
copies, on top of the 30 ps setup and 8 ps hold uncertainty. Every copy has
the same tree, and its insertion delay (324.5 ps at SS, 261.9 ps at TT and
228.7 ps at FF in route-01) is carried inside the models, so only the
difference between two copies counts. We give 15 ps to the chip's spine,
whose taps stand 121.1 um apart (about 30 um of trunk wire at the 0.5 ps/um
of `Clock tree`_), and 10 ps, about 3% of the insertion at SS, to variation
between two equal trees.

Hold at FF is tight at the macro inputs. The fakeram hold time is 50 ps and the
hold uncertainty 8 ps, so a macro input driven from a nearby flop needs about
38 ps of added delay once the flop's own clock-to-output delay is counted. A
BUFx2 gives 11 to 13 ps, which would take 4 to 6 buffers an input. With the HB
delay cells about 2 cells an input are enough. The macro LEF views have these
data and control inputs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Inputs each
     - Count
     - Inputs
   * - fakeram7_256x256
     - 266
     - 1
     - 266
   * - fakeregfile_128x64
     - 144
     - 8
     - 1,152
   * - fakeregfile_64x64
     - 142
     - 1
     - 142
   * - Total
     -
     -
     - 1,560

The write mask of the previous-row RAM is tied high in its wrapper, so 64 of
these pins need no repair, which leaves 1,496. At about 2 HB cells each that
is about 3,000 cells, and the shift mode adds about 0.3 per flop, or 2,600 for
8,800 flops. We plan for about 6,000 hold buffers inside the 50,000 placed
cells.

Vt mix
~~~~~~

SLVT may be at most 35% of the cells. LVT is not restricted. Synthesis maps to
LVT first, and SLVT is used where timing needs it: the clock trunk and upper
tree levels, the loop, the statistics lanes and the ring path.


Size
----

The plan is about 50,000 placed cells and the 10 macros.

.. list-table:: Flop budget
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Flops
   * - Row windows and prefetch
     - 2,600
   * - Pixel delay
     - 1,600
   * - Write assembly and queue
     - 800
   * - FIFO
     - 1,000
   * - Statistics lanes (8)
     - 1,000
   * - Tracker
     - 600
   * - Thresholds with staging and active copies
     - 800
   * - Ring and APB
     - 400
   * - Total
     - 8,800

NumCand moves the size most, since every candidate adds its own edge-masked
8-lane sums and row accumulator. Throughput is the same at any count, and only
the pull-in range per row changes. NumCand is 9 (the 3 by 3 square) at the
first synthesis. It is then set within 5 to 15 to come nearest 50,000 placed
cells, counted after placement and hold repair rather than after synthesis.

Candidate count
~~~~~~~~~~~~~~~

We set NumCand from the first synthesis and placement (run place-01 in
runs/). The counts were:

.. list-table::
   :header-rows: 1

   * - NumCand
     - Synthesized cells
     - Flops
     - Placed cells before the tree
     - Placed cells expected after the tree and hold repair
   * - 9
     - 48,791
     - 9,274
     - 47,769
     - about 54,200
   * - 5
     - 45,313
     - 9,002
     - about 44,300
     - about 50,700

Placement removed about 1,000 cells against synthesis, and we add the 6,000
hold buffers of the timing plan and about 400 tree cells. One candidate costs
about 870 synthesized cells, so NumCand 5 comes nearest 50,000 placed cells and
NumCand 6 would already give about 51,600. NumCand is therefore 5, the plus
shape of the candidate table. The pull-in range per row is then one pixel in
one axis at a time, and throughput does not change. The figures for NumCand 5
after placement replace these estimates in runs/ once that run is done.

Size after area recovery
~~~~~~~~~~~~~~~~~~~~~~~~

The plan's 6,000 hold buffers assumed chains ordered before the tree. Since
release 1.1 the chains are ordered by clock leaf (`Clocks, resets and test`_).
The final database of release 1.2 holds 47,244 standard cells at NumCand 5,
without taps, end caps and fillers (route-11). Of these, 3,405 are delay
cells and 4,501 buffers, against 7,165 and 4,673 in release 1.0.1's 50,913.
Placement gives 42,076 cells, so the tree, hold repair and the ECO stages add
5,168.

By the same rule, NumCand is the count that comes nearest 50,000 placed cells
after placement and hold repair. We estimate the other counts from the runs on
record. The two placements (place-01 at NumCand 9, place-02 at NumCand 5) give
47,769 and 43,715 cells, or about 1,010 placed cells a candidate. We take the
cells added after placement as the same at every count, since they serve the
SRAM inputs, the chains, the ports and the tree rather than the candidates.

.. list-table::
   :header-rows: 1

   * - NumCand
     - Placed cells after recovery
   * - 5
     - 47,244 (route-11)
   * - 6
     - about 48,300
   * - 7
     - about 49,300
   * - 8
     - about 50,300
   * - 9
     - about 51,300

NumCand 8 (the 3 by 3 square less its diagonal step (-1, -1)) would come
nearest 50,000. The synthesis runs on record cost a candidate 870 cells,
which would give about 49,900 at NumCand 8 and 50,700 at NumCand 9, so both
costs point to NumCand 8. NumCand stays 5 in release 1.2, so these are
estimates and no run has placed NumCand 8.
