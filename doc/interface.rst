Odishar-CAC interface
=====================

This note specifies what is seen at the ports and registers of the ``cac``
macro. It is written so that the testbench and the reference model can be
built from it alone. Cycle counts are core_clk cycles unless an apb_clk cycle
is named.

Ports
-----

Every input is sampled on the rising edge of its clock and every output is
driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - core_clk
     - in
     -
     - Core clock, 1.0 GHz
   * - core_rst_n
     - in
     - core_clk
     - Core reset, active low, synchronous
   * - apb_clk
     - in
     -
     - APB clock, 200 MHz, asynchronous to core_clk
   * - apb_rst_n
     - in
     - apb_clk
     - APB reset, active low, synchronous
   * - pix_valid
     - in
     - core_clk
     - A pixel beat is on pix_test and pix_ref
   * - pix_sol
     - in
     - core_clk
     - First beat of an image row (with pix_valid)
   * - pix_sos
     - in
     - core_clk
     - First beat of row 0 of a swath (with pix_valid and pix_sol)
   * - pix_test[63:0]
     - in
     - core_clk
     - Test pixels, lane i in bits [8i+7:8i], unsigned
   * - pix_ref[63:0]
     - in
     - core_clk
     - Reference pixels, same lanes
   * - lay_valid
     - in
     - core_clk
     - A layout beat is on lay_class
   * - lay_sol
     - in
     - core_clk
     - First beat of a layout row (with lay_valid)
   * - lay_sos
     - in
     - core_clk
     - First beat of layout row -10 of a swath (with lay_valid and lay_sol)
   * - lay_class[31:0]
     - in
     - core_clk
     - Eight 4-bit classes, column i of the beat in bits [4i+3:4i]
   * - ring_w_valid
     - in
     - core_clk
     - A record arrives from the west neighbour
   * - ring_w_data[63:0]
     - in
     - core_clk
     - Record from the west neighbour
   * - ring_e_valid
     - out
     - core_clk
     - A record leaves to the east neighbour
   * - ring_e_data[63:0]
     - out
     - core_clk
     - Record to the east neighbour
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - apb_clk
     - APB3 control
   * - apb_paddr[11:0]
     - in
     - apb_clk
     - Byte address; bits [1:0] are ignored
   * - apb_pwdata[31:0]
     - in
     - apb_clk
     - Write data
   * - apb_prdata[31:0]
     - out
     - apb_clk
     - Read data, valid with apb_pready
   * - apb_pready
     - out
     - apb_clk
     - Transfer completes in this cycle
   * - apb_pslverr
     - out
     - apb_clk
     - Transfer failed, valid with apb_pready
   * - scan_en
     - in
     -
     - Scan shift enable; held at 0 in functional mode
   * - scan_in[15:0]
     - in
     -
     - Scan chain inputs (15 chains on core_clk, chain 15 on apb_clk)
   * - scan_out[15:0]
     - out
     -
     - Scan chain outputs

pix_sol and pix_sos are ignored while pix_valid is 0, and lay_sol and lay_sos
while lay_valid is 0.

Pixel stream
------------

A sensor line is 80 cycles. An image row is 64 pixel beats on 64 consecutive
cycles. The first beat carries pix_sol, and the first beat of row 0 of a swath
also carries pix_sos. Beat k of a row carries pixels 8k to 8k+7 of the band,
and lane i of the beat is pixel 8k+i. Beat k is also called group k.

The gap G of a row is the distance in cycles from the last beat of the row
before to the first beat of this row. The sensor gives G = 17 (16 idle
cycles). The smallest gap at which the block keeps its full function is
G_min = 8 (see `Alignment`_).

The block counts rows from 0 at pix_sos. The row number is 24 bits wide and
wraps.

Layout stream
-------------

A layout row is 66 beats of eight 4-bit classes. Beats may have idle cycles
between them. The first beat of a row carries lay_sol. Beat k of a row carries
layout columns 8k-8 to 8k-1 of the band, so the row covers columns -8 to 519:
the band and an 8-pixel margin on each side. The class of column c in layout
row y is written class(c, y). Class 0 is outside every care area.

A layout swath begins with lay_sos on the first beat of layout row -10 and
covers rows -10 to last+10, where last is the last image row of the swath.
Layout row y is the row that image row y meets at offset (0, 0).

Swath rules
-----------

These rules are the user's. The block checks the ones it can and sets a status
bit when one is broken. After LEAD_ERROR or FRAME_ERROR, local records, counter
updates, the offset and further error bits are not defined until the next
lay_sos. Records from the west still pass.

* lay_sos of a swath comes at least 16 cycles after the last pixel beat of the
  swath before it (or at any time after reset).
* pix_sos comes after lay_sos, and at least one idle line (80 cycles with no
  pixel beat) after the last pixel beat of the swath before it.
* Lead. Let r be the image row that started last (r = 0 before pix_sos). Every
  layout beat belongs to a layout row of at most r+17. When image row r starts,
  layout rows up to r+10 are complete. The layout stream therefore runs 11 to
  17 rows ahead of the image, counted by the row it is sending, until it ends
  at row last+10. A break sets LEAD_ERROR.
* The lead rule also sets the gap between swaths. lay_sos of a swath comes
  after the last pixel beat of the swath before it, and pix_sos needs layout
  rows -10 to 10 of its swath complete, which are 21 layout rows. pix_sos
  therefore comes at least 1,386 cycles (21 rows of 66 beats) after lay_sos,
  or 21 lines at one layout row per line. The one idle line is a lower bound
  only.
* A row has exactly 64 beats on consecutive cycles, and a layout row exactly 66
  beats. pix_sol inside a row, a missing beat inside a row, a layout row of
  another length, or pix_sos while a swath is already open set FRAME_ERROR.
* A row with G < G_min sets GAP_ERROR.

A swath opens at pix_sos. From lay_sos until pix_sos the swath is closed, and
pixel beats without pix_sos are ignored. The layout beats of a swath are
accepted from its lay_sos on. A new lay_sos closes the open swath. After a core
reset the swath is closed, and layout beats are ignored until lay_sos. An APB
reset alone leaves the swath as it is. A pix_sos opens a swath only after a
lay_sos that the block has taken since its last core reset. An earlier pix_sos
is ignored with every pixel beat of its swath. STATUS shows SWATH_OPEN.

Classification
--------------

The block holds an offset (dy, dx) with each part in [-8, 8]. Pixel x of image
row r takes the class

    class(x + dx, r + dy)

of the layout, with the offset in force for its group. This is the class join.
The class of every pixel counts in the statistics and in the threshold compare.

At lay_sos the offset is set to the initial offset of the INIT_OFFSET register
(its staged value at that moment). The offset is not changed after row 0 of a
swath, since row 0 has no row above it. After every later row the tracker may
move it, as described next, and the new offset is in force from the next row.

Alignment
---------

Test pixel t(x, r) is the unsigned 8-bit test value of pixel x in row r. The
gradient magnitude of a pixel is

::

    g(x, r) = |t(x, r) - t(x-1, r)| + |t(x, r) - t(x, r-1)|

where the first term is 0 at x = 0 and the second is 0 in row 0 of the swath.

An edge of the layout at (c, y) is present when class(c, y) differs from
class(c-1, y), or class(c, y) differs from class(c, y-1). A column c outside
[-8, 519] has no edge. The horizontal test is false at c = -8, and the
vertical test is false at y = -10.

A candidate is a step (a, b) in (dy, dx). The candidates come from this table,
in order, and the block uses the first NumCand entries (NumCand is a parameter
in 5 to 15, read from INFO):

.. list-table::
   :header-rows: 1

   * - Entry
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - (a, b)
     - (0,0)
     - (0,+1)
     - (0,-1)
     - (+1,0)
     - (-1,0)
     - (+1,+1)
     - (+1,-1)
     - (-1,+1)
     - (-1,-1)
     - (0,+2)
     - (0,-2)
     - (+1,+2)
     - (+1,-2)
     - (-1,+2)
     - (-1,-2)

For row r scored at offset (dy, dx), candidate (a, b) has the score

    S(a, b) = sum over x of g(x, r) * edge(x + dx + b, r + dy + a)

with x from 0 to 511. A candidate is scored only if dy + a and dx + b both lie
in [-8, 8]. The offset moves by the step of the candidate with the largest
score, when exactly one scored candidate has that score. If two or more
candidates share the largest score, the offset stays. The centre is always
scored, so the offset never leaves [-8, 8].

Timing of the alignment loop:

* P = 4. A pixel beat on the ports in cycle t is joined with its class in
  cycle t+4.
* The loop is 12 cycles. When the last beat of row r is on the ports in cycle
  t, a beat that would reach its class join in cycle t+12 or later uses the
  new offset. With G >= G_min = 8 every group of row r+1 uses the new offset.
* A row with G < G_min sets GAP_ERROR. Its groups 0 to 7-G use the old offset,
  and later groups the new one. Each group is scored at the offset that it
  used, and the offset after that row moves from the one used by its last
  group. The range test of that row also uses the offset of its last group.

Difference lanes
----------------

Each pixel has the difference d = test - ref, in [-255, 255], and the bin

::

    bin = min(|d| >> 2, 15)

Statistics
----------

Lane i (pixels 8k+i) has its own histogram of 16 classes by 16 bins. Counter
(lane, class, bin) is a 32-bit count that saturates at 2^32 - 1. Every pixel
beat that reaches the class join in an open swath adds one to counter
(i, class, bin) of each lane i. The histograms are not changed by reset, so
software clears them before use.

Software reads and writes one counter at a time through HIST_SELECT and
HIST_DATA, and clears all 2048 counters with CONTROL.CLEAR. These accesses use
cycles in which the lane holds no pixel.

* A counter read or write takes effect in one cycle in which no pixel beat is
  at the statistics stage. Pixel updates before and after it are ordered
  around it by arrival. A read while pixels flow returns a count between the
  values before and after the access was issued; a read after 16 idle cycles
  is exact.
* A clear sweeps the 128 words of each lane, one word per cycle without a
  pixel, and shows CLEAR_BUSY until it ends. It takes 128 cycles on an idle
  block. A pixel beat that arrives during a sweep is counted only if its word
  has been cleared, so counts taken during a sweep are not defined. A clear
  must end before the next pix_sos; pix_sos during a sweep sets SWEEP_ERROR.
* A second clear while a sweep runs restarts it at word 0.

Threshold compare and records
-----------------------------

Each class c has an 8-bit bright threshold B[c] and an 8-bit dark threshold
D[c]. A pixel of class c and difference d is a bright hit when c != 0 and
d > B[c], and a dark hit when c != 0 and -d > D[c]. The thresholds and the
band number in force for a swath are the values staged in the registers one
core_clk cycle before its pix_sos reaches the class join. Reset sets every threshold to 255, which
gives no hit.

A group with at least one hit makes one 64-bit record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:40]
     - Row number in the swath
   * - [39:37]
     - Band number (BAND register)
   * - [36:31]
     - Group k (0 to 63)
   * - [30:23]
     - Bright hit mask, bit i for lane i
   * - [22:15]
     - Dark hit mask, bit i for lane i
   * - [14:12]
     - Lane of the largest hit
   * - [11:8]
     - Class of that lane
   * - [7:0]
     - ``|d|`` of that lane

The largest hit is the hit lane with the largest ``|d|``. On a tie the lowest lane
wins.

Records wait in a 16-entry FIFO, in the order of their groups.

Candidate ring
--------------

ring_e is driven from one register. In every cycle:

* when ring_w_valid is 1, the record on ring_w_data leaves on ring_e in the
  next cycle, unchanged;
* otherwise, when the FIFO holds a record, its oldest record leaves on ring_e
  in the next cycle;
* otherwise ring_e_valid is 0 in the next cycle.

Records from the west always pass, so a local record waits while the ring is
busy. A flagged group enters the FIFO 2 cycles after its class join and can
leave on ring_e 3 cycles after it at the earliest. A record that would enter
the FIFO in cycle t is dropped when the FIFO held 16 records in cycle t-1, even
if the oldest of them leaves on ring_e in cycle t. DROP_COUNT then adds one and
STATUS.DROP is set. Records that are not dropped leave in order. Outside a core
reset, ring_e_data holds its last value while ring_e_valid is 0.

Registers
---------

APB3, 32 bits, byte addresses. Every transfer has at least one wait state:
pready, prdata and pslverr come from registers. Registers on the APB side
answer in the cycle after the access phase starts. Registers on the core side
are reached through a handshake to core_clk and answer within 8 apb_clk cycles
after the access phase starts. HIST_DATA answers within 8 apb_clk cycles after
the first cycle without a pixel at the class join that comes at least 16
core_clk cycles after its access phase starts. An address not in the table
answers with pslverr and reads 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 58

   * - Address
     - Name
     - Access
     - Side
     - Fields
   * - 0x000
     - INFO
     - RO
     - APB
     - [4:0] NumCand; [31] CORE_READY
   * - 0x004
     - HIST_SELECT
     - RW
     - APB
     - [10:0] counter index {lane[2:0], class[3:0], bin[3:0]}; reset 0
   * - 0x008
     - HIST_DATA
     - RW
     - core
     - Read: the selected counter. Write: sets it. A transfer that ends without
       pslverr then adds 1 to HIST_SELECT (modulo 2048).
   * - 0x00C
     - CONTROL
     - WO
     - core
     - [0] CLEAR: writing 1 starts a sweep. Reads 0.
   * - 0x010
     - STATUS
     - RO, W1C
     - core
     - [0] CLEAR_BUSY; [1] SWATH_OPEN; [2] LEAD_ERROR; [3] GAP_ERROR;
       [4] FRAME_ERROR; [5] SWEEP_ERROR; [6] DROP. Bits [6:2] are sticky and
       cleared by writing 1.
   * - 0x014
     - DROP_COUNT
     - RO, W
     - core
     - [15:0] dropped records, saturating at 65535; any write clears it
   * - 0x018
     - BAND
     - RW
     - core
     - [2:0] band number; reset 0
   * - 0x01C
     - INIT_OFFSET
     - RW
     - core
     - [4:0] dx, [12:8] dy, two's complement; reset 0. A written value outside
       [-8, 8] is saturated to -8 or 8, and reads back saturated.
   * - 0x020
     - OFFSET
     - RO
     - core
     - [4:0] dx, [12:8] dy of the offset in force
   * - 0x040 to 0x04C
     - BRIGHT0 to BRIGHT3
     - RW
     - core
     - Byte j of BRIGHTn is B[4n+j]; reset 0xFFFFFFFF
   * - 0x050 to 0x05C
     - DARK0 to DARK3
     - RW
     - core
     - Byte j of DARKn is D[4n+j]; reset 0xFFFFFFFF

A read of STATUS, DROP_COUNT or OFFSET whose access phase starts 40 or more
core_clk cycles after the beat at the ports that changed it shows the change.

apb_prdata is 0 in the answer to a write and to any transfer that ends with
pslverr. Unused register bits read 0 and ignore writes. A write to a read-only register
and a read of CONTROL complete without error and change nothing.

Reset
-----

Each reset is synchronous to its own clock and acts on its own domain. No port
accepts a transfer while the logic behind it is in reset.

At power-up both resets must be asserted, and apb_rst_n must be low before
core_rst_n rises. Until its first reset the APB side holds unknown request
flops, which the core side would otherwise take as a request. After that first
pair of resets either reset may be asserted alone at any time.

From the first rising edge of core_clk at which core_rst_n is low, and while
it stays low:

* pixel, layout and ring inputs are ignored, and ring_e_valid and ring_e_data
  are 0;
* the FIFO empties, DROP_COUNT and STATUS clear, the thresholds return to 255,
  BAND and INIT_OFFSET to 0, and the offset to (0, 0);
* the histograms keep their contents, except for a word whose update was in
  flight.

After core_rst_n rises the ring passes records from the first cycle. The swath
is closed, so pixel and layout beats are ignored until the next lay_sos and
pix_sos. The settings written before the reset are lost, and reads return
the reset values. Firmware writes them again once CORE_READY is 1.

While apb_rst_n is low, apb_pready is 0 and HIST_SELECT returns to 0. The core
side keeps its registers.

CORE_READY is 1 when both domains are out of reset and the handshake is idle
on both sides. It falls within 4 apb_clk cycles after either reset begins,
however short the reset, and rises within 16 apb_clk cycles after both resets
have ended. After a core reset alone the core side ends its hold on the 33rd
rising edge of core_clk at which core_rst_n is high (one cycle of reset
register and 32 of stretch), and CORE_READY follows through a synchronizer on
apb_clk. After an APB reset it is 0 in the first two apb_clk cycles. A
transfer to a core-side register whose access phase starts while CORE_READY is
0 ends after one wait state with pslverr and has no effect.

A core reset while a core-side transfer waits for its answer ends that
transfer with pslverr within 8 apb_clk cycles after the reset begins. A write
cut so may or may not have taken effect, and if it did, it took effect before
the reset began. The one exception is an answer that had already left the
core side before the reset began. That transfer ends normally with its answer.
The answer takes 4 to 6 apb_clk cycles to reach the APB side, so the exception
applies only to a core reset that begins within that time after the core side
answered. An APB reset cuts the transfer on the APB side. A write then may or
may not take effect on the core side, and a read has no effect.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two pixels update one counter, or two counters of one RAM word, on
       neighbouring cycles
     - Both counts are kept. The block forwards the word it has just written.
   * - Counter read or write, or clear, against pixel traffic
     - The access takes one cycle without a pixel; pixels are ordered around
       it by arrival (see `Statistics`_).
   * - Counter read or write against a clear sweep
     - The access takes one cycle without a pixel, ahead of the sweep. A word
       that the sweep has not yet reached is cleared after the access, so a
       write there is lost.
   * - Threshold or BAND write against pix_sos
     - A write that has ended on APB before pix_sos reaches the ports takes
       effect for that swath. A write whose access phase starts after pix_sos
       takes effect for the next swath. For a write in flight across pix_sos
       either may happen.
   * - INIT_OFFSET write against lay_sos
     - As for the thresholds, with lay_sos in place of pix_sos.
   * - Ring pass-through against a local record
     - The record from the west wins; the local one waits in the FIFO.
   * - New record against a full FIFO
     - The new record is dropped and counted.
   * - Clear against a clear
     - The second restarts the sweep.
   * - STATUS write-one-to-clear against a new error
     - The new error stays set.
   * - DROP_COUNT write against a drop in the same cycle
     - The count becomes 1.
