Insula-TRF design review
========================

The plan was worked through case by case against the requirements: ordinary
operation, limits and errors, mode changes and the budgets. Each row below is a
fault that a concrete case showed, with the fix now in the design and the test
or run that covers it. Rows R1 to R11 come from the first review of the plan,
rows S1 to S3 from a second one, and rows P1 to P10 from a review of
the changed power grid plan by a reviewer with no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Row 4 of tile 0 is written in cycle 0 and row 5 read in cycle 3. Both
       live in word ``{0, 2}``, the macro write and the read address share
       edge E6, and the buffer entry covers only half 0. If the macro returned
       X on the whole word, 16 lanes of the read would be X.
     - The macro is assumed to return X on a same-edge read only on the bits
       whose write mask is set. The project's macro model does so, the
       forwarding covers exactly those bits, and the interface states the
       assumption.
     - testbench run ``dependent`` (row ``2m`` then ``2m+1``, column ``j``
       then ``j+1``, row then crossing column, distances 0 to 4); Murphi
       pipeline model
   * - R2
     - serious
     - A packet zeroes tile 2 in cycle C and a read of row 31 is accepted in
       C+1. It compares in C+4, long before zero word 15 enters the buffer,
       and returns old data. A move-in that wins during the sequence is
       wiped later.
     - While zeroing runs, all four array ports are not ready (C+1 to C+19)
       and no south command is granted, until the last zero write is in the
       pending-write buffers.
     - testbench run ``zeroing``; Murphi pipeline model
   * - R3
     - serious
     - A register added in front of the bank write register puts the write in
       the buffer at cycle 5, so a read accepted in cycle 1 (compare in cycle
       4) returns stale data at any depth.
     - The write path is fixed up to E4. Registers may be added only between
       the bank write register and the macro pins, each costing one
       pending-write entry.
     - Murphi pipeline model at depth 3; testbench run ``dependent``
   * - R4
     - serious
     - The macro is 8.36 x 33.6 um with all signal pins on the long west edge.
       A row with pins toward the logic needs R90, 268.8 um for eight macros
       against a quadrant about 120 um wide.
     - The macros stand upright as four face-to-face pairs (MY and R0) with a
       bank-logic slot between each pair, along the quadrant edge away from
       the rotator.
     - quadrant floorplan script and placed picture; CI floorplan check
   * - R5
     - serious
     - The macro Liberty charges 1.345 pJ per edge on each clock, about
       5.5 mW per macro at 1 GHz, and sign-off adds ``[power] macro_mw`` on
       top. The specification gives 2 mW per macro for IR.
     - The IR analysis is made at 2 mW per macro, and the way the figure is
       reached (or why it cannot be) is written down with both figures.
     - quadrant and top IR runs (not run yet)
   * - R6
     - serious
     - About 1,152 macro inputs per quadrant need 50 ps of hold at every
       corner, and SDFH clock-to-QN at the fast corner is 35 to 41 ps, so two
       to five hold buffers a pin would exceed the 10% hold-buffer limit.
     - The SRAM clock pins hang on an early branch of the register tree
       (about 40 ps early). The HB delay cells are allowed for what remains.
     - routed quadrant hold report and hold-buffer share (not run yet)
   * - R7
     - moderate
     - With ``scan_en`` held at 1, OpenSTA passes no edge through an ICG, so a
       flow SDC with that case analysis leaves every gated register untimed in
       shift and repairs no shift hold.
     - The flow SDC leaves ``scan_en`` free with an input delay. Case analysis
       on ``scan_en`` is only in the sign-off mode SDCs.
     - sign-off timing in mode shift; scan shift simulation (not run yet)
   * - R8
     - moderate
     - With ``s_out_ready`` low for 200 cycles the queue fills, yet an
       8-cycle bound would force a grant with no queue entry. A move-in won
       during zeroing would be overwritten.
     - A south command ages only while it is eligible (a free queue entry for
       a move-out, no zeroing).
     - testbench run ``south``
   * - R9
     - moderate
     - One mirrored layout puts each link output pin opposite its own copy,
       an output facing an output, and a strap-selected driver breaks "no
       logic after the flop".
     - Link output pins are interleaved with their matching input pins, and
       each link output has its own register with the strap multiplexer in
       front.
     - quadrant pin script; top global route of the link nets
   * - R10
     - moderate
     - Under mirroring, M3 and M5 tracks (or M4 and M6) cannot both land on the
       top's grid.
     - Each quadrant edge uses one pin layer, and each instance is placed at an
       offset that puts that layer on track.
     - top placement; CI floorplan check of pin layers
   * - R11
     - minor
     - With the east quadrants' bit order reversed by mirroring, group
       spreading beside the rotator peaks near 676 wires at x of about 170 um
       against 437 channel tracks.
     - The rotator's column order is chosen to lower the peak, and the rest is
       planned on the reserved M6 over the quadrant rows.
     - top global route congestion map
   * - S1
     - moderate
     - In the shift sign-off mode ``scan_en`` is held at 1. If the timer then
       drops the clock behind every ICG, the scan paths between gated
       registers are timed in no mode, and a hold miss there signs off clean.
     - The flat timing check times shift at the slow and fast corners with
       extracted parasitics and no case analysis on ``scan_en``, which is
       then timed itself at the 10 ns shift period. It fails if ``scan_en``
       is still constant, if any scan register has no clock, or if
       ``scan_en`` or a ``scan_in`` port has no timed setup or hold path.
     - flat timing check (``flat_*_shift_scan_en_free``,
       ``flat_*_shift_scan_clocks``, ``flat_*_shift_scan_inputs``); its
       tests on the small design without scan logic and with a scan
       register on an undriven clock
   * - S2
     - serious
     - A move-out accepted before a zeroing packet waits for a queue entry and
       is then granted after the packet. Ordering at acceptance would have it
       read old data, while the hardware reads zeros. A move-in accepted in
       cycle 0 may lose to north writes for several cycles, so a north read
       accepted in cycle 1 cannot be promised the moved data.
     - A south command is ordered at its grant and behaves as a north command
       accepted one cycle before the grant. The vector unit sees that a
       move-in has taken effect when ``s_in_ready`` rises again.
     - testbench run ``south``; reference model
   * - S3
     - moderate
     - With port delays counted from the ``clk`` pin, 560 ps of insertion plus
       550 ps of south output delay and 30 ps of uncertainty exceed the 1 ns
       period before any flip-flop delay.
     - The port delays count from the mean clock arrival at the registers, as
       the interface states, and the SDC sets them with the mean arrival as
       reference. The neighbours' clocks are balanced to that arrival.
     - sign-off port budgets in mode func
   * - P1
     - serious
     - The changed grid still misses the drop shares at 2 mW per macro: the
       top reads 2.943% on VDD and 3.414% on VSS against 2%, and summed with
       the rotator 3.824% and 4.274% against 3%. The worst pin is a north
       station clock buffer at (94.6, 249.2) um, in the strip's upper rows.
     - Changed in the plan, not yet routed. Narrow M8 straps fill both
       station strips around the mesh pair and a second M5 set stands
       halfway between the strips' straps. On a copy of run top 14 the top
       reads 1.743% and 1.771% and the sums 2.624% and 2.631%. A global route
       probe on run top 14's tree database gave an overflow of 519 against
       583 for the mesh alone, and a deck run on the supply shapes of the
       strips found no new rule.
     - project IR check at 2 mW per macro (``make check-ir-insula_trf``);
       pending row ``ir-2mw``
   * - P2
     - serious
     - Sign-off reads the changed grid at 12.45% and 12.07%. It draws each
       partition's current at the middle of its M6 pins and takes the
       macros' Liberty power (5.5 mW each, 271.5 mW in all), and the project
       cannot lower that power to the specification's 2 mW.
     - Open, listed in ``signoff/pending`` with both figures and the cause.
       A solve at sign-off's power with the partition pins cut at the stack
       landings reads 3.23% and 3.38%.
     - sign-off ``ir`` on the top; pending row ``insula_trf:ir``
   * - P3
     - moderate
     - The shares are taken at 0.7 V, the TT supply that sign-off uses for
       power, while the targets are stated at SS and 0.63 V. At 0.63 V and
       the same power every drop rises by a factor of 1.235, and the rotator
       (0.881%) would fail its 1%.
     - Fixed. The own check solves every level at SS, 0.63 V, with the SS
       libraries and judges in percent of 0.63 V, and sign-off's power
       corner is SS. Run top 42 reads quadrant 0.841%, rotator 0.917% and
       top 1.937% on VDD, summed 2.854%.
     - project IR check (``make check-ir-*``), run top 42
   * - P4
     - minor
     - Three columns of stack cuts give a 0.28 um M7 pad and five give
       0.51 um, so six would give 0.622 um, under the stated 0.64 um limit
       that six columns were said to break in run top 10.
     - Open. The figures counted the V7 cuts. The wide power rule's V6 cuts
       are 0.288 um across, so five columns make 0.744 um pads, and run top
       25's deck found 44 M7.W.2 markers there (three columns make 0.516 um,
       four 0.630 um). Commit 561f6db sets four columns.
     - sign-off ``drc``, runs top 25 and top 31
   * - P5
     - minor
     - V8 has 10 cuts a stack where V6 and V7 have 15 (1.72 ohm instead of
       1.51 ohm).
     - None needed: 0.75 mV per quadrant stack.
     - none
   * - P6
     - minor
     - The VDD and VSS points of a site are 3.2 um apart, which no bump array
       allows.
     - The points model the package grid's feed onto the M9 straps, one per
       rail at each 50 um site, not drawn bumps.
     - none
   * - P7
     - minor
     - The north channel's M8 pair ends 0.976 um from the north quadrants,
       under the stated 1 um clearance.
     - The clearance is 0.976 um; the text states it so.
     - next top run's ``drc``
   * - P8
     - minor
     - Top M5 straps every 5.4 um fall off the 0.048 um M5 track grid on
       every second strap.
     - Fixed in the plan: the top's M5 pitch is 5.376 um (112 tracks) with
       an offset of 0.306 um, so both straps of every pair stand on tracks.
       All 86 straps were off the grid before, not only every second one.
     - next top run's ``drc``
   * - P9
     - minor
     - The macro bands and the M9 share were misquoted (12.96 to 46.56 um
       for 13.50 to 47.10 um; 38% is the pairs' footprint, the metal is
       25.6%).
     - Corrected in the plan.
     - none
   * - P10
     - minor
     - The plan's Power section still named three columns of cuts and was
       silent on the M7 that the stacks close.
     - The section gives five columns and 13.2% of M7 closed over the
       partitions.
     - next top run's global route
