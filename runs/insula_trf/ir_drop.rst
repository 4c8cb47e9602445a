insula_trf power grid and static drop
=====================================

The Insula-TRF Implementation Specification (Physical Targets) allows a
static drop of 3% of the supply on each rail at 2 mW per macro. The locked
limits give each partition 1% and the top 2%, because the drops of the levels
add. This record explains why the project's own check and sign-off's check
read the same quadrant so differently, corrects the own check, and rebuilds
the top grid at the cause of its drop.

All figures come from the final databases of the full run (runs quadrant 8,
rotator 13 and top 13). The top was analysed on a copy of run top 13's
``6_final.odb`` with the supply pins of ``htree_feeder_north`` and
``htree_feeder_south`` connected. The new grid was built on a further copy,
with the old supply wiring removed and ``pdn.tcl`` and ``post_pdn.tcl`` run
again, so its signal wiring is run top 13's and was not routed around the new
straps.

Two models of the quadrant
--------------------------

Sign-off reads the quadrant at 0.66% and the own check read it at 1.671%,
although the own check drew three fifths of sign-off's current.

=========================  ===============================  ===============================
Item                       Sign-off (``ir``)                Own check (``make check-ir-*``)
=========================  ===============================  ===============================
Feed points                every M6 supply pin over its     the 40 VDD and 35 VSS via stack
                           whole length, 11 VDD and 10 VSS  landings of run top 13, on 8 of
                                                            the 11 VDD pins
Macro power                5.512 mW (7.87 mA) from the      2 mW (2.86 mA)
                           Liberty view
Standard cells             14.59 mW, 0.67 uW (0.96 uA) a    18.64 mW, 0.85 uW (1.22 uA) a
                           cell                             cell
Activity                   bench run ``rotations``, id 0,   every input toggling in a tenth
                           on the final netlist (1,316 ns)  of the cycles
Supply and percentage      0.7 V, TT                        0.7 V, TT
Total                      58.69 mW                         34.64 mW
Drop, VDD and VSS          0.66% and 0.64%                  1.671% and 1.671%
=========================  ===============================  ===============================

The feed points decide the figure. Sign-off holds all 21 M6 pins at the
supply along their 109 um, so current only has to reach the nearest pin
through the M5 straps. The own check feeds the quadrant where the top really
reaches it, and in run top 13 that was five stack columns, 10.9 to 25.0 um
apart, with 17.6 um of pin beyond the outer ones. The partitions' own M8
straps ran over three VDD pins and blocked every stack on them. The worst pin
is a macro of bank 0 at (4.7, 70.3) um, on the quadrant's west edge.

The activity was the own check's error. It now simulates the same bench run
that sign-off takes for power on the level's final netlist, and annotates
every standard-cell pin from it (75,272 of 75,272). The quadrant's cells then
draw 14.03 mW, 0.64 uW a cell, within 4% of sign-off's figure. The rotator's
cells draw 17.20 mW instead of 10.72 mW (sign-off 16.96 mW), and the top's
18.76 mW (sign-off 19.7 mW). Verilator leaves signals whose names begin with
an underscore out of its traces unless told otherwise, so the first
simulation annotated only 30,825 quadrant pins. The check now fails below
95%.

The own check also took each partition's current at the top from the middle
of its M6 pins, where the solver ties a macro's pin shapes together, and so
counted the run along the pins twice. It now cuts the partitions' pins down
to the stack landings for the top's solve. Sign-off keeps that model and
reads the old grid at 15.07%. A scratch solve with the same power and layer
resistances, but with the pins cut at the landings, reads 4.52%, so about two
thirds of sign-off's top figure is that run. The 3.96% and 4.40% recorded
before for the top came from a run that gave the partitions no power, because
it found no sign-off report of theirs for the GDS that it named::

    "u_coarse_rotator" "0.0"
    "u_quadrant0" "0.0"

With the partitions' reports named, sign-off draws 271.5 mW::

    fail drop/VDD: 15.067 % (at most 2), 105 mV at u_quadrant1 (65.88, 194.178)
    fail drop/VSS: 14.392 % (at most 2), 101 mV at u_quadrant2 (187.728, 194.433)

Top grid
--------

Run top 13's grid had three causes of drop. The bump rows ran from 30.46 to
218.54 um, 47.02 um apart, so the north edge lay 35.0 um beyond the last row
while the south edge lay 30.46 um beyond the first. Only five M9 straps of a
rail crossed each quadrant, and each stack had 9, 9 and 6 cuts (2.87 ohm).
And three of the quadrant's VDD pins had no stack at all.

The new grid centres a 5 by 5 array of bump sites per rail on the die, at
26.783 um plus multiples of 50 um in both directions. M8 and M9 carry a strap
pair every 12.5 um, so every M9 strap drops a stack onto every M6 pin of its
net that it crosses (99 VDD and 90 VSS stacks a quadrant, 57 a rail on the
rotator). Each stack has 15, 15 and 10 cuts (1.72 ohm). Its V7 cuts leave M7 pads
0.49 um wide, but its V6 cuts, 0.288 um across, leave pads 0.744 um wide,
which run top 25's DRC found over the 0.64 um limit. The partitions' M8 straps moved into the bands free of M6 pins. The top
mesh's M8 pairs take the offset that puts one pair in each station strip and
each channel beside the rotator, 1 um clear of the partitions. Six rows over
both station strips (1.783 to 251.783 um) read worse in the scratch solve,
3.76% and 3.97% against 3.23% and 3.38%.

==============================  ====================  ======================  ======================
Check                           Database              Before (run top 13's    After (new grid)
                                                      grid)
==============================  ====================  ======================  ======================
Own, ``trf_quadrant``           run quadrant 8        1.543%, 1.571%          0.774%, 0.756%
Own, ``trf_coarse_rotator``     run rotator 13        2.100%, 2.157%          0.881%, 0.860%
Own, ``insula_trf``             top 13 copy           4.400%, 4.786%          2.943%, 3.414%
Own, summed                     all three             6.500%, 6.943%          3.824%, 4.274%
Own, quadrant landings at the   top 13 copy           1.64%, 1.55%            1.11%, 1.09%
top
Sign-off ``ir``                 top 13 copy           15.07%, 14.39%          12.45%, 12.07%
Sign-off's power, pins cut at   top 13 copy           4.52%, 4.52%            3.23%, 3.38%
the landings
==============================  ====================  ======================  ======================

Each cell gives VDD, then VSS. The own check runs at 2 mW per macro with the
workload's activity (156.09 mW at the top). The partition figures are fed from
the stacks of the grid in their column. The last row is the scratch solve, with
the kit's layer resistances and the instance power of sign-off's power check,
and with the partitions' pins cut to the stack landings.

Both partitions now meet 1% without a change of their own grids. The rotator
keeps 0.12 points of margin. A rotator grid with M5 straps every 2.7 um
instead of 5.4 um read 0.443% and 0.436% on the same stacks.

What is left
------------

The top misses its 2% in the north station strip. The worst pin is the clock
buffer ``clkbuf_1_0_0_u_north_station.read_data_clock`` at (94.6, 249.2) um,
20.6 mV on VDD and 23.9 mV on VSS. The strip draws 11.7 mW of the top's
19.7 mW (sign-off's power table), most of it in its upper rows. Its rows near
the M8 pair (242.76 to 247.56 um) drop about 12 mV, and the rows above it up
to 6 mV more along the M5 straps. The quadrant landings are at 1.1%, so the
mesh itself is within its share. The strip's M5 straps were not doubled,
because 3,122 of the top's port pins are on M5 along the north and south
edges, and the straps would take their tracks. A second M8 pair in the strip
was tried, and pdngen built its VDD strap but not its VSS strap. A single VSS
strap above the pair was not built either, which was not looked into.

Sign-off's top check stays near 12% on the new grid, because every
partition's current enters at the middle of its M6 pins. Drawn at the stack
landings, sign-off's power reads 3.23% and 3.38% in the scratch solve, so the
top would still fail sign-off's 2% by the north strip alone. The abstract's
M6 supply pins could be written in pieces centred on the top's stack
columns, but a trial with 5.4 um pieces made pdngen drop the stacks that
straddled two pieces (562 failed vias against 122).

The new grid was neither routed nor checked by the kit's DRC deck. The denser
stacks close 13.2% of M7 over the partitions instead of 5.3%, and in run top 9
M7 overflowed beside stacks as wide as the M9 strap. The M5 to M8 stacks,
each of which closes six M6 tracks, number 202 a rail against 200 before.

Station strip grid
------------------

The strips' grid was changed next, judged on a copy of run top 14's final
database with the grid rebuilt (each variant's own check through
``make check-ir-*`` with ``PHYSICAL_FINAL_insula_trf`` and
``PHYSICAL_BUMPS`` pointing at the copy, and run top 14's activity). On that
copy the committed mesh reads 2.729% and 3.171%, not run top 13's 2.943% and
3.414%. Each cell gives VDD, then VSS.

========================================  ==============  ==============
Variant                                   Top             Summed
========================================  ==============  ==============
mesh alone (commit f64cfe5)               2.729%, 3.171%  3.610%, 4.031%
narrow M8 straps filling the strips       2.129%, 2.214%  3.010%, 3.074%
the same with a second M5 set in the      1.743%, 1.771%  2.624%, 2.631%
strips and the M5 pitch on the track
grid (committed)
the same with 2.0 um M9 straps            1.643%, 1.600%  2.509%, 2.453%
the same with 3.2 um M9 straps            1.443%, 1.457%  2.284%, 2.281%
========================================  ==============  ==============

The partitions read 0.774% and 0.756% (quadrant) and 0.881% and 0.860%
(rotator) with the committed variant. A single 1.6 um M8 strap beside the
pair was dropped by pdngen, which drops every strap whose spacing halo meets
another's, so the strips take 0.96 um straps 1.04 um apart. The M9 widths
were not taken, because 2.0 um is the deck's largest M9 width and 3.2 um is
beyond it, and the committed variant already meets 2%. A diagnostic solve
that scales the layers' resistance put about 7 mV of the north strip's old
drop in the M9 run from the bump row at 226.8 um and 8 to 11 mV in its M5
runs and M5 to M8 stacks.

In the north strip the grid now takes 15.4% of M5 (8.5% before) and 88% of
M8, and the new M5 to M8 stacks touch 15.8% of the M6 tracks and 9.6% of the
M7 tracks there (5.3% and 4.7% before). A global route probe on run top
14's tree database, with 10 rounds, gave an overflow of 519 against 583 for
the mesh alone, none of it in the strips. The kit's deck, cut to M3 to M9 and
run on the supply shapes of two windows over the strips, found no new rule,
though its via rules count twice as many cuts. The flow's own grid step
builds the variant on run top 14's floorplan database, with one PDN-0195
warning for each new strip strap (no via to the narrow rail at the core
edge).

Not checked: detailed routing with this grid (pin access under the denser
M2 to M5 stacks in the strips), the deck on a layout with signal wiring, and
sign-off's own IR check on it.

Routed with run top 25
----------------------

Run top 25 is the first top routed on this grid. The project's check at 2 mW
per macro, with the workload's activity (``make check-ir-insula_trf``), gives::

    CHECK ir_drop_insula_trf_VDD PASS (1.857% vs 2.0%)
    CHECK ir_drop_sum_VDD PASS (2.739% vs 3.0%)
    CHECK ir_drop_insula_trf_VSS PASS (1.657% vs 2.0%)
    CHECK ir_drop_sum_VSS PASS (2.517% vs 3.0%)

with the quadrant at 0.774% and 0.756% and the rotator at 0.881% and 0.860%,
so every level and the sums meet their shares. The copy of run top 14 had
read 1.743% and 1.771% for the top. Sign-off's own check reads 12.088% on VDD
and 12.07% on VSS (15.12% and 14.44% in run top 14), still with the macros at
their Liberty power and each partition's current at its pin middles. The
kit's deck found 44 markers of M7.W.2 on the windows it read: pads of
0.744 um across in the via stacks from the partitions' M6 pins to M9 (at
(115.9, 18.0) um, ``via6_7_1600_288_3_5_114_114`` and
``via7_8_1600_288_3_5_114_114``), over the 0.64 um limit. The redesign
gave these stacks five columns of V6 cuts, 0.288 um across each at a
0.114 um pitch, where three (0.516 um pads) had passed. Four columns would
give 0.630 um pads; neither that nor its cost in drop has been measured.

Clock buffers at the worst point
--------------------------------

From run top 35 on, the top misses its 2% share on VDD by a little. Run
top 38's check (``make check-ir-insula_trf``)::

    ir_drop: insula_trf: worst VDD drop 14.10 mV, fed as insula_trf
    ir_drop: insula_trf: worst VDD cell pin clkbuf_2_1__f_u_north_station.u_write_data_gate.gated_clk/VDD at (74.0, 249.2) um
    CHECK ir_drop_insula_trf_VDD FAIL (2.014% vs 2.0%)

The five worst pins are four BUFx16f of the north station's read and write
data clocks and a filler between them, all on the rail at y = 249.2 um
between x = 74.0 and 75.2 um. Along the north strip's top rows the drop is
10.5 to 12.8 mV in every other 10 um of x, so the miss is local: the tree
builder put the second level of the two trees, whose sinks are the same
port registers, on one spot. ``flow/insula_trf/spread_clock_buffers.tcl``
runs first in the repair after the clock tree and moves each BUFx16f above
the leaves that stands within 3 um of another along its row until it is
clear (37 of 85 in run top 40). The grid is not changed.

At the specification's corner
-----------------------------

The specification states the drop target at SS, 0.63 V, 100 C, while the
check above solved at TT and divided by 0.7 V, so it could not fail at the
corner that the target names. On the release run's figures the top and the
worst partition summed 20.3 mV, which is 3.22% of 0.63 V. Commit 37eb743
makes the check read the SS cell libraries, solve at 0.63 V and judge in
percent of 0.63 V, and the judging step fails a log of another corner or
supply (``tests/test_physical_checks.py`` holds a log solved at TT, 0.7 V,
which fails). Sign-off's power corner is SS at every level.

Before the grid was touched, the check ran at SS on the clock tree database
of run top 41t with partition powers taken from the earlier TT figures
(quadrant 30.03 mW, rotator 17.20 mW). The top read 2.000% on VDD (12.6 mV,
at the BUFx16f buffers of the north station's write data clock in the
strip's top row) and 1.87% on VSS. With the rotator's own SS figure
(15.13 mW) and an estimated 27.5 mW a quadrant it read 1.905%, so the grid
was left as it is and run top 41 was built on it. The strip's top rows sit
at 10.5 to 11.5 mV in that solve, and the clock buffers add about 1.4 mV.

On run top 41's final databases (``make checks``, 27 December):

=======================  ===========  ===================  ===================  ======
Level                    Power at SS  VDD                  VSS                  Share
=======================  ===========  ===================  ===================  ======
``trf_quadrant``         28.28 mW     0.841% (5.30 mV)     0.787% (4.96 mV)     1%
``trf_coarse_rotator``   15.13 mW     0.917% (5.78 mV)     0.898% (5.66 mV)     1%
``insula_trf``           145.69 mW    1.952% (12.30 mV)    1.873% (11.80 mV)    2%
Summed                                2.870%               2.771%               3%
=======================  ===========  ===================  ===================  ======

Every share passes. The top's worst VDD pin is ``hold10357`` at (68.7,
249.2) um and its worst VSS pin a leaf buffer of the north station's write
data clock at (181.9, 248.9) um, both in the north strip's top row, so the
spread of the BUFx16f buffers (commit f9999a3, 43 of 85 moved in run top 41)
removed the point of run top 38 at (74.0, 249.2) um but not the strip's own
drop. The top keeps 0.3 mV of margin. Sign-off at its SS power corner reads
the quadrant at 0.715% and the rotator at 0.799%, and the top at 14.723%,
because it powers the macros from their Liberty view (``signoff/pending``,
row ``insula_trf:ir``).

