Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets, and reported only faults that they could
show with a failing case. The plan was then fixed, and the block
specification (Odishar-CAC block specification) carries every fix below.

Bench runs are plusargs of the top-level testbench (``+test=NAME``). Budget
findings are closed by the run named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - With a backward gradient and a forward layout edge, a class-boundary
       step at true offset (0, 0) scored only b = -1, so dx and dy settled one
       pixel off.
     - High
     - The layout edge is backward like the gradient. The window, prefetch
       and live rows and the 11-to-17-row lead follow from it.
     - test=align, known offset with boundary steps in both axes
   * - R2
     - Lane 0 with class 3 and ``|d|`` = 2 then 6 wrote half 0 of word 24 on the
       edge where the next pixel read word 24 for half 1, so the count
       depended on undefined read-during-write. Clear and APB writes had the
       same hole.
     - High
     - Every read address is compared with every write on the same edge
       (pixel, clear, APB). On a match the read is suppressed and the whole
       word comes from the write-back register.
     - test=stat_hazard
   * - R3
     - A gated valid flop kept beat 63 valid through the row gap, giving 128
       false counts per row and up to 16 duplicate records. A mid-row core
       reset never reached the gated flops.
     - High
     - Valid, sol, sos and other control flops run on the ungated clock, only
       data flops are gated, and the reset is OR'ed into the enable of every
       gate whose flops have a reset. Pure storage (row windows, write
       assembly, held crossing data) has no reset and is never read before it
       is loaded.
     - test=workload (exact histogram totals, no duplicate records),
       test=core_reset
   * - R4
     - Row 0 was scored against an unknown or unrelated previous row and
       against prefetched words of the old swath, and column 0 used pixel 511
       of the row before.
     - High
     - An idle line precedes pix_sos, the initial offset is loaded at lay_sos
       and the first words are prefetched once layout row 9 is complete. The
       vertical term is 0 in row 0, the offset is not updated after row 0,
       and the horizontal term is 0 at x = 0.
     - test=swath_start, after reset and after a swath of other content, and
       the four-state Icarus run
   * - R5
     - Centre at 100 with (0, +1) and (0, -1) at 150 moved to (0, +1) by table
       order, although a tie must keep the offset.
     - Medium
     - Only a unique best score moves the offset.
     - test=align, symmetric tie above the centre
   * - R6
     - A threshold write in the setup window of the pix_sos load could leave
       a mixed byte for a whole swath, with about 270 bits crossing
       unsynchronized.
     - Medium
     - Every write to a core-side register crosses by the handshake into
       core-side staging, and the active copies load from staging at pix_sos.
     - test=thresholds (writes just before pix_sos), signoff crossings check
   * - R7
     - With G counted as idle cycles, G + P read 11 for a 12-cycle loop, so a
       14-cycle loop would have passed at 13.
     - Medium
     - G is the distance from the last beat of a row to the first beat of the
       next (17 on the sensor), so G_min + P equals the loop.
     - test=loop (gap sweep, ``FIGURE align_loop_cycles``)
   * - R8
     - After a 10-cycle core reset in row 500, beats were taken at once with
       the row, slot and column counters at reset values, and every pixel was
       misclassified until the next swath.
     - High
     - After a core reset alone the block ignores beats until the next
       lay_sos and pix_sos, and STATUS.SWATH_OPEN stays 0 until then.
     - test=core_reset, mid-row reset then a new swath
   * - R9
     - A 4-cycle core reset was missed by apb_clk, so a held request ran again
       or a later read returned stale data without an error. apb_rst_n alone
       had the same race.
     - High
     - Each reset is synchronized into the other domain and stretched to at
       least three apb_clk cycles, the toggles clear only from that combined
       reset, and core-side registers answer apb_pslverr until CORE_READY
       rises.
     - test=core_reset, test=apb_reset, each in mid-traffic with an access in
       the first cycle after the reset ends
   * - R10
     - A clear that reached the core 60 cycles before a swath finished only
       after row 4 and zeroed the counts of rows 0 to 4.
     - Medium
     - CLEAR_BUSY shows the sweep, the clear must end before the next swath,
       and pix_sos during a sweep sets SWEEP_ERROR.
     - test=clear
   * - R11
     - An initial offset of +12 left every candidate out of range, so the
       offset stayed at +12 and read beyond the resident rows.
     - Medium
     - The APB write saturates INIT_OFFSET to [-8, 8].
     - test=align, out-of-range write read back and used
   * - R12
     - 1,552 macro inputs at FF with BUFx2 alone need 4 to 6 buffers each,
       plus about 0.3 per flop for shift, which is 8,500 to 11,500 cells
       against 3,000 to 5,000 planned.
     - Medium
     - The HB delay cells are freed for hold repair (about 2 an input), about
       6,000 hold buffers are planned, and NumCand is tuned against the placed
       count.
     - First run through clock tree and hold repair (hold buffer count and
       placed cells)
   * - R13
     - A stock LVT tree is about 300 ps, and a 156 um trunk from the
       southwest corner adds about 80 ps at SS, giving 380 ps against 350 ps.
     - Medium
     - SLVT or BUFx24-class buffers with a double-width rule on the trunk and
       upper levels, clock RC from M5, and a split of 100 ps trunk and 250 ps
       tree.
     - First clock tree run, the project's clock script at SS, TT and FF
   * - R14
     - About 40 to 60 stage gates under listed tap nets were not balanced
       against the free branches, which breaks the 80 ps skew.
     - Medium
     - The builder balances everything below the trunk taps with every gated
       net listed, gates are cloned per region at the leaf level, and skew
       includes the macro clock pins.
     - First clock tree run, the project's clock script at SS, TT and FF
   * - R15
     - At about 2.4 W/mm2, and more at the statistics RAMs, one point feed per
       bump at 50 um gives about 4% static drop against 2%.
     - Medium
     - Feed points are 16 um pad-sized areas on the M9 straps, 40 um apart per
       rail, and M9 straps lie over the statistics columns.
     - signoff ir on the first routed database with these feed points
   * - R16
     - Two rows of 33.6 um statistics RAMs need 67.2 um in a 62 um north band,
       and one row of four back-to-back pairs left 11 um for eight lanes and
       their hold buffers.
     - Medium
     - Two columns of four RAMs in the east half, pins facing west, each with
       its four lanes in front, and the ring pins in the south band where both
       edges are free of macros.
     - Floorplan check in CI, congestion map of the first placement

Two points differ from the findings as first reported:

* R4. The plan prefetched the new swath's first words once a whole idle line
  had passed. The new swath's layout arrives after that idle line, so the
  words would not yet be written. The start prefetch is instead triggered by
  the completion of layout row 9 after lay_sos. Rows -10 to 9 take at least
  1,320 cycles, so that point always comes after an idle line.
* R12. Counted from the macro LEF views, the macros have 1,560 data and
  control inputs, and 64 of them (the write mask of the previous-row RAM) are
  tied high and need no repair. The hold plan of about 6,000 buffers holds
  with either count.

Second review
-------------

A second review of the plan, again by reading only, gave five more cases.
Each was run on the design as it stood at RTL freeze. All five held against
the plan as written, and the design already handled each of them, so no RTL
changed. The specification now states the rules that the plan left open.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R17
     - A new swath's first words were prefetched after one idle line. If the
       layout still led by 17 rows, the slots of rows -2 to 1 held rows of the
       old swath, so row 0 took the old classes. One idle line was also far
       short of what the lead rule needs before pix_sos.
     - High
     - The start prefetch waits for layout row 9 of the new swath. lay_sos of
       a swath comes after the last pixel beat of the one before, so the
       layout cannot lead into the next swath, and the interface
       specification gives the resulting gap (21 layout rows from lay_sos to
       pix_sos).
     - test=swath_start (swath_gap part: leads of 17 and 11, dy0 of -8, +8
       and 0, pix_sos at the earliest legal edge); it fails with the prefetch
       moved to row 7
   * - R18
     - A core reset that ended between lay_sos and pix_sos let pix_sos open a
       swath whose layout had been ignored, so a whole swath was classified
       from old RAM contents.
     - High
     - pix_sos opens a swath only after a lay_sos taken since the last reset
       (the armed flag, cleared by reset).
     - test=core_reset (reset_before_sos part, resets before pix_sos, in
       mid-swath and between swaths); it fails when the flag keeps its value
       through reset
   * - R19
     - A reset of one domain clears its toggle, and the two synchronizers
       into the other domain can resolve a cycle apart, so the other side
       could see a false request or a false answer.
     - High
     - Each side masks its toggle detection with the other domain's
       synchronized hold, which has one synchronizer stage fewer than the
       toggle, so the hold always arrives first. The holds outlast the
       clearing of both toggles.
     - make bench-probes (random resolution of every synchronizer, 10 seeds
       of handshake_reset, every core command matched to its APB transfer);
       it fails with tests/cases/faults/apb_hold_unmasked.patch
   * - R20
     - With the thresholds and band kept on apb_clk, a core reset alone reset
       the core copies while APB still read back the old values, so the next
       swath ran on thresholds that firmware had not written.
     - Medium
     - The thresholds, BAND and INIT_OFFSET exist only on the core side, and
       APB reads them there. A core reset returns them to their reset values
       (thresholds 255, so no hit), and the specification says firmware
       writes them again.
     - test=core_reset and test=apb_reset (reset_settings parts)
   * - R21
     - An APB counter write as a masked half-word write left the write-back
       register with the new half and another word's other half, so a pixel
       forwarded from it lost the true count of the neighbouring counter.
     - High
     - A counter write reads its whole word like a pixel update and merges
       the new half at S2, so the write-back register holds both correct
       halves.
     - test=stat_hazard (counter_forward part: the write swept against the
       first pixel of a row on the same word), and make bench-probes, whose
       probe asserts that every forwarded word equals the RAM's

Review of the full pass
-----------------------

The first full pass (route-01) was reviewed against the requirements and the
sign-off results. Seven findings followed. Two changed the RTL after freeze,
each with the route-01 report as its reason. R29 and R30 came later, from
the slew misses of route-05 and route-06, and R31 and R32 from the review of
release 1.0, whose rebuild gave a layout of its own with 3.4 ps of hold. R33
came from the count of hold delay cells in that rebuild, and release 1.1
carries its fix. R34 came from a one-cycle core reset applied to release 1.1,
and release 1.2 carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R22
     - core_rst_n went from the port to every core flop and clock gate enable
       under a 200 ps budget that the block chose for itself. Its path into
       the candidate unit's gate enables was the last setup miss of route-01,
       mended only by an SLVT swap in the ECO, and the chip would have had to
       meet 200 ps.
     - Medium
     - The port reset drives only the input registers and the ring hop. Each
       unit takes it through a kept flop of its own, one cycle later, so the
       port behaviour is unchanged and the port takes the data ports' 500 ps
       budget.
     - Timing of the rebuild before the ECO (route-02: no reset path within
       10 ps of failing after routing), test=core_reset and test=apb_reset
   * - R23
     - Before the ECO, route-01 missed by 27.4 ps on join_sos through the
       staged and active threshold select into every lane's compare and the
       first candidate stage, a path class that the ECO should not have had
       to mend.
     - Medium
     - The active thresholds load on the edge that brings a swath's first
       beat (join_sos one cycle ahead), so the compare reads them with no
       select. The values in force are those staged one cycle earlier, as the
       interface specification now states.
     - Timing of the rebuild before the ECO (route-02: the select is gone;
       route-03: no class misses before the ECO), test=thresholds,
       and make bench-probes (threshold probe); it fails with
       tests/cases/faults/threshold_load_late.patch
   * - R24
     - Sign-off hold was +1.4 ps at FF. The chip times eight copies flat, and
       hold inside a block reads a few ps worse there than alone.
     - Medium
     - Hold repair after the tree and after global routing keeps 15 ps of
       margin, and the ECO gives cells on paths within 8 ps of a hold miss
       their slower twin. Register-to-register hold is at least 5 ps at
       sign-off. The port reset into the input registers stays below that,
       and the integration notes give its budget.
     - Sign-off hold of route-02 (+6.9 ps), route-04 (+8.4 ps) and route-05
       (+6.4 ps)
   * - R25
     - The equivalence proof of the window 2 tail-load survivor was not in
       the repository, so the claim rested on no run. The held-on stage-1
       gate enable and the inverted statistics RAM write clock had no test.
     - Low
     - The design and the mutant draw stay as they are. The equivalent
       mutant has a proof target and the two others a probe each (table
       below).
     - make mutant-proof, make bench-probes
   * - R26
     - A clean CI run took 29 minutes against the 20 that the requirements
       aim at.
     - Low
     - The function step (bench, coverage, mutants) runs beside the flow
       steps, on 6 threads against 8.
     - A clean CI run of d655920 with an empty HOME: 9 steps passed in 595 s,
       with a flow run sharing the machine
   * - R27
     - The README picture showed the metal mesh, and at README size neither
       the macros nor the data flow could be seen.
     - Low
     - The picture shows the outline, the ten macros outlined and named, the
       cell area, the pin sides and the M8 and M9 straps as thin lines.
     - make gds (reports/final.png)
   * - R28
     - The project's own test inputs were not kept apart from files taken
       from elsewhere.
     - Low
     - The project's test inputs are in tests/cases/. No file is taken from
       elsewhere, so tests/fixtures/ does not exist.
     - Repository layout
   * - R29
     - The flow's two-corner sessions read the SPEF once. The fast corner
       then reduced the wires with the slow corner's pin capacitances, so
       the ECO and the final report showed none of route-05's 11 slew misses
       at FF (327.0 ps on one net) and read FF hold 1 ps low.
     - Medium
     - The ECO stages, the final report and the clock script read the SPEF
       for each corner. The flow's figures at FF then equal sign-off's.
     - route-06: ECO hold at FF +6.4 ps on route-05's database, as sign-off
   * - R30
     - A few nets read far slower after detailed routing than at global
       route: a 88-load leaf of the window column select went from 145 ps to
       327 ps at FF (route-05), a scan_en branch to 33 clock gates from under
       240 ps to 326 ps at FF and 323 ps at SS (route-06). No slew margin at
       global route sees them, and a stronger driver mends 2 to 6 ps.
     - Medium
     - Placement repair caps fanout at 32. The ECO stage eco_slew (now eco_route) splits any
       net still over the limit after routing, moving the far half of its
       loads to a new buffer, and reroutes.
     - route-06 and route-07 sign-off slew check
   * - R31
     - Two runs of the clock-tree stage on one placed database gave
       databases that differed in three cells' orientation (17,029 against
       17,030 cells mirrored), so a rebuild gave its own layout and failed
       the committed views by up to 21.3 ps.
     - Medium
     - optimize_mirroring orders nets of equal length by memory address,
       which repeats only in a session that has just read its database. It
       runs at the start of the next stage, straight after read_db. Every
       stage that writes a database or a view runs at a pinned 8 threads.
     - repeat-01: two rebuilds from empty build folders, compared stage by
       stage
   * - R32
     - Hold repair after the tree keeps 15 ps on placement estimates, but
       routing took up to 11.6 ps of it: route-06 signed off at +4.0 ps and a
       rebuild at +3.4 ps, under the 5 ps that the integration notes leave
       the chip. The worst paths were scan hops from Q to SI with no cell
       between.
     - Medium
     - The ECO stage eco_route (formerly eco_slew) puts a delay cell in
       front of every endpoint under 10 ps of hold at FF on the extracted
       layout, in either mode, and reroutes.
     - repeat-01 sign-off hold at FF
   * - R33
     - The chains were ordered at global placement, before any tree, so
       neighbours in a chain often hung on different leaves, one behind a
       clock gate and one free. A Q to SI hop has no logic to cover the skew
       between two branches, so the tree stage's hold repair added 6,826
       delay cells in route-08, 5,276 of them driving a scan input, and the
       block spent about a seventh of its cells on hold. The worst endpoint
       before repair was a synchronizer's SE pin, because scan_en's minimum
       counted from the ideal clock edge.
     - Medium
     - The tree stage orders the chains again by clock leaf before hold
       repair (flow/scan_order.tcl), and scan_en counts from the mean clock
       arrival like every other port. The floorplan and scan check and the
       swapped_scan_links fault read the final database.
     - route-09 and repeat-02: 2,726 delay cells in the tree stage, 782 of
       them on a scan input; the release 1.1 sign-off
   * - R34
     - After a one-cycle core reset, a record queued before the reset left on
       ring_e in the first cycle after it. The ring hop takes the port reset
       and left reset a cycle before the candidate unit, whose registered
       reset (R22) clears the FIFO only on that edge. The same happened with
       the FIFO empty and a flagged group in the stage in front of it.
     - High
     - The FIFO head counts in the hop's valid and in its clock gate enable
       only while the unit's own reset is high. The input registers, the only
       other registers on the port reset, load port inputs alone.
     - tests/cases/ring/cac_ring_reset_tb.sv under coverage and mutants, and
       make ring-reset; it fails with
       tests/cases/faults/ring_hop_port_reset.patch

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 22 43 35

   * - Mutant
     - Why the sign-off bench passes
     - Covered by
   * - Layout buffer: window 2's tail load with bit 2 of data_row held at 0
     - Equivalent. The changed compare also fires for a data row of 6, but
       the read, command and data rows stay within 0 to 5 after the first
       reset, and tail reads name only logical rows 0 to 3. The sign-off
       mutant check of the rebuild set it aside by its RAM rule, without
       proof, and drew another.
     - make mutant-proof (k-induction with SymbiYosys); it fails with
       tests/cases/faults/lbuf_row_wrap.patch and
       tests/cases/faults/mutant_proof_low_bit.patch
   * - Statistics lane: stage S1 clock gate enable held on (lane 6 in the draw)
     - S1's op, word and half reload in cycles with nothing to load while
       S1's valid stays 0. A stage without valid issues no RAM read and does
       not load S2, so no port changes in zero-delay simulation. Only clock
       power is lost.
     - make bench-probes (the gated stage registers of each lane must hold
       after a cycle with their enable low); it fails with
       tests/cases/faults/stat_s1_gate_open.patch
   * - Statistics RAM: write clock inverted (lane 7 in the draw)
     - The RAM writes on the falling edge, half a cycle early, with the same
       address and data. A read of that word on the next rising edge is
       always suppressed and forwarded from the write-back register, and
       earlier reads come before both writes, so no read in zero-delay
       simulation tells the two apart.
     - make bench-probes (the RAM word at the write address must not change
       while core_clk is low); it fails with
       tests/cases/faults/stat_ram_falling_write.patch

Both probes run only in make bench-probes. The sign-off mutant check runs
the bench of the design configuration alone, which may not reach inside the
design, so it still lists these two mutants as survivors.
