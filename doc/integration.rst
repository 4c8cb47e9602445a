Insula-TRF integration notes
============================

Insula-TRF is delivered as one hard block, ``insula_trf``, which you place
beside the matrix engine of each core, 96 times in the product. The block
contains four instances of the bank quadrant ``trf_quadrant``, one coarse
rotator ``trf_coarse_rotator``, and the port stations, arbiter and clock
H-tree. It has one clock, one synchronous reset and one supply pair. The
ports and their behaviour are described in the Insula-TRF interface document.

Every figure names the run that produced it, and the Insula-TRF runs table
gives the commit of each run. The figures are those of the release run, the
full build of commit b3f3fb9 from which release 1.0 was made. Its levels are
recorded as runs quadrant 10, rotator 14 and top 37, and run top 37 is built
on the views of the other two. Runs quadrant 10 and rotator 14 reproduced
runs quadrant 9 and rotator 13 exactly (the same DEF and netlist), and both
pass sign-off (SIGNOFF PASS). The top is not signed off. Its sign-off ends
SIGNOFF OPEN, which means that every check it fails is on the pending list
(see `Open items`_). Figures that depend on the top's layout (clock
arrivals, bump points, IR drop) will change with the next top run. The view
writer and the IR check changed after the release, so the sections on the
Liberty views give runs quadrant 11, rotator 14 and top 41 (commit
64a09ce), and the section on power gives run top 42 (flow of commit
086b95d, on the same partitions), the latest top.

The internals of the top's command arbiter changed after run top 25. The
ports, their timing and the cycle behaviour did not change, and the read
latency is still 7 cycles.

Hand-off views
--------------

``make handoff`` writes the views of every level into ``build/handoff/LEVEL/``
from the level's final database and from the sign-off run that judged it.
None of these files is committed. Each folder contains a ``manifest.txt``
that records the commit of the checkout that wrote the views (marked
``dirty`` if the working tree had changes), the database and sign-off folder
that were read, the verdict of that sign-off run, and the sha256 and run of
every file.

=============================  ==============================================================
File                           Contents
=============================  ==============================================================
``LEVEL.gds``                  the flow's final GDS, the one that sign-off judged
``LEVEL.lef``                  abstract (see `Outline, pins and keep-outs`_)
``LEVEL_m6_blockage.txt``      partitions only: M6 blockage that the top turns into
                               routing obstructions of its own
``LEVEL_SS.lib``, ``_TT``,     timing model at each corner, one OpenROAD session a corner
``_FF``
``LEVEL.v``                    netlist, from sign-off's export of the database
``LEVEL_SS.spef``, ``_TT``,    extracted wires, as sign-off extracted them
``_FF``
``LEVEL_MODE_CORNER.sdc``      constraints of mode ``func`` or ``shift`` as sign-off read
                               them at that corner
``insula_trf_assembled.v``     top only: the top netlist with both partition netlists
``partitions/``                top only: the partition abstracts, Liberty views, M6
                               blockage files and netlists that the top was signed off with
=============================  ==============================================================

The target checks its inputs before it writes anything. It fails if a level
has no sign-off run, if the database, GDS or constraints file is not
byte-identical to the one that sign-off read, if sign-off's layout export or
a SPEF file is missing, or if the top's partition views and partition runs
are not the ones that the top's sign-off read. A GDS that was rewritten after
sign-off also fails, even if only its time stamps changed. You must name the
run of each level, because the build does not record it. The release run's
views were written with this command:

.. code-block:: sh

   make -j3 handoff HANDOFF_RUN_trf_quadrant="run quadrant 10" \
       HANDOFF_RUN_trf_coarse_rotator="run rotator 14" \
       HANDOFF_RUN_insula_trf="run top 37"

===========================================  ==================================================
Variable                                     Default
===========================================  ==================================================
``HANDOFF_DIR``                              ``build/handoff``
``HANDOFF_RESULTS_LEVEL``                    ``build/LEVEL/results/asap7/LEVEL/base``
``HANDOFF_SIGNOFF_LEVEL``                    ``build/signoff/LEVEL``
``HANDOFF_TOP_VIEWS``                        ``build/insula_trf/views``
``HANDOFF_TOP_SIGNOFF_PARTITION``            the partition's ``HANDOFF_SIGNOFF_`` folder
``HANDOFF_RUN_LEVEL``                        none, must be given
``HANDOFF_TOP_RUN_PARTITION``                the partition's ``HANDOFF_RUN_``
===========================================  ==================================================

The release run's databases and sign-off runs are in the default folders,
so the command names only the runs. It wrote the views of every level from
a clean checkout of commit b3f3fb9 in about 15 minutes. Each manifest records
commit b3f3fb9 (clean) and the verdict of the sign-off run that was read:

=======================  ==========  =========================================================
Manifest                 Files       Runs and verdicts
=======================  ==========  =========================================================
``trf_quadrant``         16          run quadrant 10, sign-off PASS
``trf_coarse_rotator``   16          run rotator 14, sign-off PASS
``insula_trf``           28          run top 37, sign-off OPEN. The files in ``partitions/``
                                     are from runs quadrant 10 and rotator 14, and the
                                     partitions' sign-off runs are recorded as PASS.
=======================  ==========  =========================================================

The target does not refuse a level that is not signed off, so you must read
the verdict in the manifest before you use a level's views.
``make handoff-test`` runs the input and netlist checks on deliberately
altered inputs.

The SDC and Liberty files use ps and fF, the units in which the constraints
are written. ASAP7 has one set of extraction rules, so the three SPEF files
of a level are identical. The SDC files of the corners differ only in the
reference pin of the port delays (see `Port timing`_).

Every Liberty view, of the partitions and of the top, is written by one
method (``flow/common/timing_view.tcl``). A partition's view is measured on
its database, the top's on the assembled netlist in sta, with each partition
instance read with its own sign-off run's SPEF. The top is not measured
through its partition views, because those model neither the clock edge nor
the wires inside a partition pin. ``write_timing_model`` gives the
pins, their loads and the shape of the clock-to-output tables over load.
Everything else is measured in the same session beforehand, with the 5%
derates in place for the checks and without them for the arcs, because the
top applies its own. The checks are the slack at each input for an input
delay of 0, at five clock slews (0 to 160 ps at the clock pin) and eight
input slews (0 to 1280 ps), written as tables over both. The clock-to-output
arcs become tables over clock slew and load, moved to the arrival and slew
measured at the port with the constraints' output load, the latest at
SS and TT and the earliest at FF, which serves hold. The clock slew matters
because a block's own tree slows down with the edge at its clock pin. A
quadrant's insertion delay grows by about 7 ps at the 24 ps that its H-tree
tap gives at SS. Every signal input pin carries the slew limit of the cells
behind it (320 ps) as its own ``max_transition``, because OpenSTA applies
``default_max_transition`` to output pins only.

The views are written from the flow's constraints with ``scan_en`` left
free, so they contain both the functional and the shift arcs, and without
port drivers, because a driver on ``clk`` would be added to every arc. Clock
arcs include the block's insertion delay, with the clock source latency at
zero. In ``func`` and ``shift`` the ``scan_en`` pin is a constant.

Note that ``write_timing_model`` in the installed OpenROAD must come after
the measurements. A session after it times some ports without their wires,
and its output tables move by tens of ps depending on whether the timer had
run before it. The view writer therefore takes only the slope of those
tables.

Views against the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` times each level's hand-off view in a harness and the
level's netlist with its SPEF at SS and FF, by port class, at clock slews of
0 and 40 ps and input slews of 0, 250 and 541 ps. It fails where a view is
kinder by more than 2 ps in a check, an output arrival or an output slew, or
lets an input take more slew than the cells behind it. At the top the
netlist is the assembled one, with each partition instance read with its own
run's SPEF. Run it after ``make handoff``.

The largest differences of the views of runs quadrant 11, rotator 14 and
top 41 are given below, where a positive figure means that the view is the
kinder one (``runs/handoff_views.rst``).

======================  ===============  ================================  ============
Level                   Checks that      Largest kindness of an input      Output
                        pass, SS and FF  check                             arrival and
                                                                           slew
======================  ===============  ================================  ============
``trf_quadrant``        15 and 15        0.20 ps (``rst_n`` setup)         none
``trf_coarse_rotator``  21 and 21        0.39 ps (``rst_n`` setup)         none
``insula_trf``          18 and 18        0.18 ps (``n_wr_valid`` setup)    none
======================  ===============  ================================  ============

Every output arrival and slew of these views equals the netlist's to
0.01 ps at both clock slews.

Views written with a plain ``write_timing_model`` call, as the release
run's were, fail at every level. At SS a top input check was up to 209.5 ps
kinder at 541 ps of input slew (``s_in_data[257]``) and 33.4 ps kinder for
hold (``s_out_cmd_tile[0]``), ``scan_out[23]`` left the top with 46 ps of
slew in the view against 593 ps in the netlist, and no input had a slew
limit.

Outline, pins and keep-outs
---------------------------

The outline is a 253.566 um square, fixed at RTL freeze. Every signal pin is
a rectangle at the die edge, 0.024 um wide and 0.384 um deep. The pins below
are those of the run top 37 database.

======  =====  ===========================================  ======  =======  ======================
Edge    Layer  Ports                                        Inputs  Outputs  Span (um)
======  =====  ===========================================  ======  =======  ======================
North   M5     ``n_*``, matrix engine                       1,045   1,027    x 11.760 to 241.464
South   M5     ``s_*``, vector unit                         535     515      x 12.192 to 241.704
West    M4     ``clk``, ``rst_n``, ``scan_en``,             27      24       y 56.784 to 193.128
               ``scan_in``, ``scan_out``
East    none
======  =====  ===========================================  ======  =======  ======================

On the west edge, ``clk`` is at y = 142.608 um, ``rst_n`` at 142.224 um and
``scan_en`` at 142.032 um. The north and south slice buses are interleaved
bit by bit by group, as described under "Pin order" in the Insula-TRF
interface document. Your matrix engine and vector unit must be routed to
that order.

The ``VDD`` and ``VSS`` pins are M9 straps, nineteen for each rail, 1.6 um
wide and 12.5 um apart. They run the full height of the block (y = 0.531 to
252.999 um). The strap positions below are those of the run top 37 database.

======  ===================================================================================
Rail    Strap centres, x (um)
======  ===================================================================================
VDD     15.883 to 240.883, every 12.5 um
VSS     12.683 to 237.683, every 12.5 um
======  ===================================================================================

The top's abstract (``insula_trf.lef``) obstructs M1 to M9 over the whole
outline, except for the supply straps on M9 and a strip 0.484 um deep (the
pin depth plus 0.1 um) along each edge, on the layer of that edge's pins. The
partition abstracts obstruct M1 to M5 in the same way and give their M6
blockage in the blockage file.

=====================================  ==============================================================
Keep-out                               Rule
=====================================  ==============================================================
Routing over the block                 none on M1 to M9. The block routes signals up to M7 and its
                                       grid on M8 and M9.
Pin edges (north, south, west)         keep the M5 tracks (north, south) and M4 tracks (west) in
                                       front of the pins free for the port wires. The north edge
                                       carries 2,072 pins over 229.7 um.
East edge                              no pins. Another block can abut it.
Standard cells                         the block's rows (run top 37) end 0.576 um inside the north
                                       edge, 0.54 um inside the south edge and 10.746 um (west) and
                                       10.782 um (east) inside the others, so no placement halo is
                                       needed.
Bumps                                  your bumps must land on the M9 straps (see `Power`_).
=====================================  ==============================================================

Port timing
-----------

Port delays are measured from the mean clock arrival at the registers of the
level, not from the ``clk`` pin. Your matrix engine and vector unit must
therefore be clocked from a tree that is balanced to that arrival. The chip's
tree then reaches the ``clk`` pin of Insula-TRF earlier than the registers of
the neighbouring blocks, by the block's mean insertion delay.

=========================================  ========  ========  ========
Mean register arrival from ``clk`` (ps)    SS        TT        FF
=========================================  ========  ========  ========
``insula_trf``, top logic (run top 37)     446.5     339.7     279.5
``trf_quadrant`` (run quadrant 10)         310.7     224.1     176.6
``trf_coarse_rotator`` (run rotator 14)    261.3     195.4     159.3
=========================================  ========  ========  ========

Each SDC file gives the arrival as a ``-reference_pin`` on every port delay.
The reference pin is the clock pin of the register whose arrival is nearest
the mean at that corner. Because this register differs between corners, the
SDC is written once for each corner.

A budget is the delay outside the block that is allowed for your logic and
wire, against the 1,000 ps period in ``func`` and the 10,000 ps period in
``shift``. The block assumes that every input is driven by a
``BUFx2_ASAP7_75t_R`` and that every output drives 4 fF. Its clock
uncertainty is 30 ps for setup and 8 ps for hold, with 5% derates on cells
and wires.

=========  ======================================  ============  ===========  ============
Edge       Ports                                   Max in/out    Min in/out   Shift max
=========  ======================================  ============  ===========  ============
North      ``n_*``                                 400 ps        0 ps         3,000 ps
South      ``s_*``                                 550 ps        0 ps         3,000 ps
West       ``rst_n``, ``scan_en``, ``scan_in``,    500 ps        0 ps         3,000 ps
           ``scan_out``
=========  ======================================  ============  ===========  ============

A minimum delay of zero means that an input may change at the mean register
arrival but not before it. It also means that an output of Insula-TRF is only
guaranteed to hold until that arrival. The hold time of your capturing
register and any clock skew against the mean must therefore be covered by
your own wire. Case analysis holds ``scan_en`` at 0 in ``func`` and at 1 in
``shift``.

In run top 37, the top's sign-off met hold at every port except the input
``s_in_data[29]``, and the outputs kept at least +52.4 ps at FF
(``n_rd_data[879]``). The setup and hold misses at the ports are listed under
`Open items`_.

Partition budgets
-----------------

The top gives each partition the budgets below, and a partition can be
rebuilt on its own against them. Delays are measured from the partition's
mean register arrival. On a path between two levels, the output budget of
one and the input budget of the other must add up to at least the period
plus the wire. Rotator ``wr_group`` to quadrant has 750 + 350 ps, and
quadrant ``rd_group`` to the rotator and the quadrant links have
700 + 400 ps, each with 100 ps of wire.

``trf_quadrant`` has its pins on M5 at the south edge in its own frame, and
its horizontal links on M4 at the east edge:

==========================================================  ==========  ==========
Ports                                                       Max (ps)    Min (ps)
==========================================================  ==========  ==========
``rd_valid``, ``rd_tile``, ``rd_column``, ``rd_index``,     550         40
``rd_extent``, ``wr_valid``, ``wr_tile``, ``wr_column``,
``wr_index``, ``wr_extent``, ``wr_half``, ``wr_zero``
``wr_group``                                                350         30
``vlink_in``, ``hlink_in``                                  400         30
``rst_n``                                                   300         30
``scan_en``, ``scan_in``                                    500         30
``quadrant_id``, tied at the top                            40          40
``rd_group``, ``vlink_out``, ``hlink_out`` (outputs)        700         0
``scan_out`` (output)                                       500         0
==========================================================  ==========  ==========

``trf_coarse_rotator`` has its pins on M5 at the north and south edges:

==========================================================  ==========  ==========
Ports                                                       Max (ps)    Min (ps)
==========================================================  ==========  ==========
``wr_north_data``, ``wr_south_data``                        350         30
``wr_from_south``, ``wr_coarse``, ``wr_enable``,            250         30
``rd_coarse``, ``rd_enable``, ``mo_enable``, ``mo_half``,
``rst_n``
``rd_group0`` to ``rd_group3``                              400         30
``scan_en``, ``scan_in``                                    500         30
``wr_group0`` to ``wr_group3``, ``rd_slice``, ``mo_data``   750         0
(outputs, 20 fF)
``scan_out`` (output, 4 fF)                                 500         0
==========================================================  ==========  ==========

In ``shift`` every partition port has 3,000 ps. Unless stated otherwise,
inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive 4 fF. In the
flow's own mode ``scan_en`` has 250 ps, to avoid setup repair chasing the
test enables of the clock gates.

Note that the top times a partition only through its Liberty view, so the
top's sign-off does not prove these budgets. A view holds each pin as a
lumped load, and the top's clock taps drive the partitions' clock pins as
such, so on run top 41 the top on its partition views timed ``scan_in``
setup into quadrant 3 3.7 ps kinder than the assembled netlist. Flat timing
(``make check-flat-timing``) proves the budgets. In run top 37, flat timing met setup at SS
on the neighbour links (+110.8 ps), quadrant to rotator (+73.3 ps), rotator
to quadrant (+184.8 ps), partition to top (+596.8 ps) and commands (+10.4 ps,
into ``u_quadrant2``). At FF it met hold on the neighbour links (+133.7 ps),
quadrant to rotator (+67.4 ps), rotator to quadrant (+40.2 ps) and commands
(+84.0 ps). It missed hold from partition to top by 1.7 ps on one endpoint
(the rotator's ``mo_data[133]`` into the move-out queue).

Clock
-----

``clk`` enters at the west edge and drives a scripted H-tree
(``flow/insula_trf/clock_tree.tcl``) on M6 and M7 in the channels. The trunk
runs along the north channel to ``htree_centre`` on the centre line, which
drives one bar in the north channel, one in the south channel and two
branches. Each bar drives the taps of the two quadrants in its row. In run
top 37 the rotator branch has two delay stages and the logic branch has four.
One trim stage (``htree_trim_quadrant0_1`` and ``htree_trim_quadrant3_1``,
each a ``BUFx16f``) is placed between the tap of each south quadrant and its
clock pin. Each partition builds its own tree below its clock pin, and
``htree_tap_logic`` is the root of the top logic's tree.

The tree's buffers are fixed and dont-touch. While the taps are matched, the
tree's nets are timed at twice the width and spacing. They are routed at the
default rule, however, because on congested nets the global router dropped
the wide rule net by net and restarted each time. The tree's 24 nets are
routed alone on M6 and M7 before the signal nets
(``flow/insula_trf/htree_route.tcl``), and these routes replace those of the
full route.

The tap positions below are those of the run top 37 database. The arrivals
are late rise arrivals from the ``clk`` port in flat timing of run top 37,
with the port's driver and the 5% derate. A partition's tap is measured at
the first loads of its clock pin inside the partition, and the logic tap at
its input.

=======================  ===============  ====================  =======  =======  =======
Tap                      Lower left (um)  Drives                SS (ps)  TT (ps)  FF (ps)
=======================  ===============  ====================  =======  =======  =======
``htree_tap_quadrant0``  65.3, 101.5      ``u_quadrant0``,      218.5    171.5    144.9
                                          through a trim stage
``htree_tap_quadrant1``  65.3, 147.4      ``u_quadrant1``       202.0    156.5    130.8
``htree_tap_quadrant2``  187.2, 147.4     ``u_quadrant2``       201.8    156.3    130.7
``htree_tap_quadrant3``  187.2, 101.5     ``u_quadrant3``,      219.2    172.2    145.6
                                          through a trim stage
``htree_tap_rotator``    126.6, 137.7     ``u_coarse_rotator``  210.5    158.4    128.2
``htree_tap_logic``      132.2, 142.6     top logic tree        205.9    154.0    123.9
=======================  ===============  ====================  =======  =======  =======

=====================================  ========  ========  ========  ========
Figure, run top 37, flat               SS        TT        FF        Limit
=====================================  ========  ========  ========  ========
Tap spread (ps)                        17.4      18.2      21.6      20
Insertion, latest register (ps)        504.2     387.3     322.5     595
Skew, all registers (ps)               73.1      61.2      58.2      100
=====================================  ========  ========  ========  ========

In run top 37 the clock tree stage matched the taps with the routed allowance
that run top 13 measured (``HTREE_ROUTED_DELAY`` in the top's flow
configuration). Because the tree is routed first, both bars run straight
along their channels on M6. The south bar is 122.1 um long and the north bar
121.9 um, whereas run top 25 routed the south bar over 296 um, with a detour
over quadrant 3.

After global routing, the flow's balance step
(``flow/insula_trf/htree_rebalance.tcl``) times the taps on the global route
and adds trim stages behind the early ones. In run top 37 the taps were
16.2 ps apart at SS and 5.1 ps at FF on the global route before the balance,
which added the two south quadrant trims for the slow corner. The spread
therefore meets its limit at SS and TT but misses it by 1.6 ps at FF. The
insertion delay and the skew meet their limits at every corner.

You can change how the chip's tree reaches ``clk``, provided that your
neighbouring blocks stay balanced to the mean register arrival above. The
block assumes a ``BUFx2_ASAP7_75t_R`` or a stronger driver on ``clk``. You
must not resize or move the ``htree_*`` buffers in the database, because the
tap matching and hold repair of the top depend on them.

If a partition is rebuilt with a different clock insertion, the top's clock
tree stage must be run again, with ``HTREE_LOGIC_INSERTION`` and
``HTREE_ROUTED_DELAY`` taken from the tree report
(``make insula_trf-htree-report``) and the flat timing of the rebuilt top.
The balance after global routing then runs again in the same flow. In the
release (commit b3f3fb9) its calibration (``HTREE_GRT_WIRE_FACTOR`` and
``HTREE_GRT_ALLOWANCE``) is fitted to the flat timing of run top 25.

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``. The drop is
judged at the specification's corner, SS at 0.63 V. In run top 42 the grid is
a mesh of strap pairs on M8 and M9 at a 12.5 um pitch, and it reaches the M6
straps of the partitions through via stacks. Narrow M8 straps fill both
station strips, and a second set of M5 straps is placed halfway between the
M5 straps of the strips.

The IR analysis feeds the grid at bump points on a 50 um pitch for each rail,
each point on an M9 strap. Your bumps must be placed at these points, or the
drop must be analysed again. The points below are those of run top 42, as
read by sign-off and by the project's IR check.
``flow/insula_trf/post_pdn.tcl`` writes them for each floorplan.

======  ================================================  ========================================
Rail    x (um)                                            y (um), every column
======  ================================================  ========================================
VDD     28.383, 78.383, 128.383, 178.383, 228.383         26.783, 76.783, 126.783, 176.783,
                                                          226.783
VSS     25.183, 75.183, 125.183, 175.183, 225.183         the same
======  ================================================  ========================================

=========================================================  ===========  ===============
Load at SS                                                 Power (mW)   Current per rail
=========================================================  ===========  ===============
Sign-off's workload, four quadrants and the rotator at     260.5        413 mA
their own runs' power (56.8 and 14.9 mW), top logic
18.3 mW (run top 42; an estimate, with every macro at
its Liberty power)
The IR check's load at the workload's activity, 2 mW per   145.9        232 mA
macro, quadrants 28.3 mW, rotator 15.1 mW, top logic
17.7 mW (``make check-ir-insula_trf``, run top 42)
=========================================================  ===========  ===============

Run top 42's sign-off power check passed, with each partition at the power
of its own run (runs quadrant 11 and rotator 14). The current per rail is the
power divided by 0.63 V.

The 3% static drop of the specification is split into 2% for the top and 1%
for each partition, because the drops of the levels add up.

==============================  ==========  ======================  ================================
Level                           Share       Sign-off (workload)     Own check, 2 mW per macro
==============================  ==========  ======================  ================================
``trf_quadrant``                1%          0.715% (quadrant 11)    0.841% VDD, 0.787% VSS
``trf_coarse_rotator``          1%          0.799% (rotator 14)     0.917% VDD, 0.898% VSS
``insula_trf``                  2%          14.726% VDD, 14.571%    1.937% VDD, 1.857% VSS
                                            VSS (run top 42, see
                                            below)
Summed                          3%                                  2.854% VDD, 2.756% VSS
==============================  ==========  ======================  ================================

The figures of the project's own check come from ``make checks`` on the
databases of runs quadrant 11, rotator 14 and top 42, solved with the SS
libraries at 0.63 V. Each partition is fed at the via stacks that the top's
grid drops onto its M6 pins. Every level meets its share and the sum meets
3% on both rails. The top's worst drop is at (138.1, 146.6) um on ``VDD``
(12.20 mV), in the channel north of the rotator, and in the top row of the
north station's strip, at (104.4, 249.5) um, on ``VSS`` (11.70 mV).

The top's sign-off figures in the table reflect a limitation of the tool, not
of the grid. Sign-off takes each SRAM macro at its Liberty power (5.512 mW)
instead of the 2 mW that the specification sets, and it draws the whole
current of each partition at the middle of its M6 pins. The project's check
at 2 mW per macro stands in for sign-off until sign-off can do the same.

Scan
----

The block has 24 scan chains, from ``scan_in[c]`` to ``scan_out[c]``. With
``scan_en`` high they shift at up to 100 MHz (the 10 ns period of the
``shift`` mode). The scan flip-flops (``SDFH``) have only an inverting
output, so a chain of odd length returns its input inverted. The lengths are
those of run top 37's assembly (runs quadrant 10 and rotator 14).

=========  ============================  ===========================
Chains     Level instance                Length (flip-flops)
=========  ============================  ===========================
0 to 3     top logic                     1,232, 1,233, 1,233, 1,233
4 to 7     ``u_coarse_rotator``          640, 640, 640, 641
8 to 11    ``u_quadrant0``               821, 821, 821, 822
12 to 15   ``u_quadrant1``               821, 821, 821, 822
16 to 19   ``u_quadrant2``               821, 821, 821, 822
20 to 23   ``u_quadrant3``               821, 821, 821, 822
=========  ============================  ===========================

A full load takes 1,233 shift cycles in run top 37. Each chain stays within
one level instance, and every flip-flop is clocked on the rising edge of
``clk``. Clock gates pass the clock while ``scan_en`` is high. The tile
storage is not in the chains.

The top logic's registers are behind several clock gates or on the ungated
clock. Where a top chain passes from the registers of one clock to those of
another, it goes through a lockup latch (``DLLx1`` or ``DLLx3``, named
``scan_lockup_*``), and run top 37 has seven of them. The latch is
transparent while the clock is low, so the next flip-flop takes the bit half
a cycle later and the latch adds no shift cycle. The chains of the
partitions have no lockup latches.

With ``scan_en`` low every scan flip-flop takes its ``D`` input, and the
scan inputs reach no register and no output. The constraints of the
functional mode therefore declare setup from ``scan_in`` false but keep its
hold check. ``make check-scan-inputs`` proves the first of these on the
assembled netlists of run top 37. You do not need to time ``scan_in``
against the 1 GHz clock, but it must meet the budget of the shift mode when
``scan_en`` is high.

Hold in shift is fixed by the hold repair of each level. In flat timing of
run top 37 it met at SS (+15.4 ps) and missed by 5.1 ps at FF on 2
endpoints. The worst is from the south input ``s_in_data[29]`` into the
south station, and the other from the rotator's ``mo_data[133]`` into the
move-out queue. ``scan_en`` met hold with +47.0 ps at SS and +26.3 ps at FF,
and the scan inputs with +80.2 ps and +48.6 ps. The scan shift simulation
(``make check-scan``) on the assembled netlists of the same run returned its
pattern on all 24 chains, 20,632 flip-flops in total.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least 4
consecutive edges of ``clk``. The full rules are given under "Reset" in the
Insula-TRF interface document. In summary:

=================================  ==========================================================
While or after ``rst_n``           Ports
=================================  ==========================================================
Low at the edge that ends cycle    every ready output, ``n_rd_data_valid`` and
``n``                              ``s_out_valid`` are low from cycle ``n+2``. ``n_rd_data``
                                   keeps its value.
Throughout reset                   ``scan_en`` must be 0 at every edge. Other inputs may take
                                   any value.
High again at the edge that ends   the ready outputs are low up to cycle ``n+3`` and high from
cycle ``n``                        cycle ``n+4``, when a command can first be accepted.
=================================  ==========================================================

Reset does not clear the tile storage. The four-state reset simulation
(``make check-reset-x``) found no unknown control output after reset, either
on the RTL or on the assembled netlists of run top 37.

What rests on an estimate
-------------------------

================================================  ===============================================
Item                                              What is estimated
================================================  ===============================================
Bank macro ``fakeregfile_128x64``                 its Liberty is typical only, and every corner
                                                  uses it with a 10% derate each way on its own
                                                  delays. Every slack that crosses a macro rests
                                                  on it.
Bank macro layout                                 the macro has no layout, and the GDS holds an
                                                  empty cell for it. You must merge the real
                                                  macro's layout.
Macro power                                       the project's IR check uses 2 mW per macro, as
                                                  the specification says. Sign-off's power and IR
                                                  take the macro Liberty's figure (5.512 mW a
                                                  macro, 44.1 mW for the eight macros of a
                                                  quadrant in run quadrant 10).
Top timing, power and clock at sign-off           the top is timed with the partitions as
                                                  Liberty views and powered at their own runs'
                                                  figures, and its clock figures count only the
                                                  top logic's registers. Flat timing is the check
                                                  across the levels.
The top's Liberty view                            its partition arcs come from the partition
                                                  views in ``partitions/``.
================================================  ===============================================

Open items
----------

Run top 37 ends with SIGNOFF OPEN. Its open checks are routing, LVS, slack,
IR and the sign-off record, and each failure is recorded in
``signoff/pending`` with its figure. The following matter for integration:

* In the top's sign-off, setup at SS misses by 24.2 ps on 14 endpoints
  (-87.2 ps in total). All of them are shape registers of the command
  arbiter behind the south tile inputs, 10 move-in registers behind
  ``s_in_tile`` and 4 move-out registers behind ``s_out_cmd_tile``. The
  worst path runs from ``s_in_tile[1]`` to
  ``u_command_arbiter.move_in_rows[4]``. Its input delay counts from the
  reference register's late clock arrival (480.5 ps), while the capture
  register is timed at its early arrival (410.7 ps), because sign-off gives
  the reference pin no reconvergence credit. The cone behind the tile port
  therefore gets about 70 ps less than its 550 ps budget. Flat timing misses
  setup by 30.5 ps on 4 endpoints. The worst three are ``scan_out[21]``
  (-30.5 ps), ``scan_out[19]`` (-28.8 ps) and ``scan_out[23]`` (-16.1 ps).
  The flat timing report lists only three setup paths, so the fourth
  endpoint is not named. Flat timing passes 78 of its 85 checks.
* In sign-off, output setup at SS misses on 2 endpoints, by 10.6 ps from
  ``u_quadrant3/scan_out[1]`` to ``scan_out[21]`` and by 7.8 ps from
  ``u_quadrant2/scan_out[3]`` to ``scan_out[19]``.
* In sign-off, hold at FF misses on 3 endpoints. The paths from
  ``u_coarse_rotator/mo_data[133]`` to ``u_move_out_queue.entry2[133]`` and
  from ``mo_data[509]`` to ``u_move_out_queue.entry0[509]`` miss by 3.9 ps
  and 0.4 ps. These are estimates, because the rotator is timed as a Liberty
  view. The path from the input ``s_in_data[29]`` to
  ``u_south_station.move_in_data[29]`` misses by 2.5 ps. At FF, flat timing
  misses hold by 10.9 ps on the input path and by 1.7 ps on the
  ``mo_data[133]`` path and meets it on the ``mo_data[509]`` path. In shift
  it misses by 5.1 ps.
* Flat timing finds 1 pin over the 0.32 ns slew limit at SS and none at FF.
  It is an input buffer of the rotator behind one of its pins
  (``u_coarse_rotator/input1398``, 348 ps at SS). Sign-off finds none,
  because the views leave these buffers out.
* In flat timing, the H-tree tap spread at FF is 21.6 ps against a limit of
  20 ps (17.4 ps at SS and 18.2 ps at TT).
* Detailed routing left 19 router markers. 18 of them are on the east edges
  of the west quadrants beside the centre channel, where the horizontal links
  reach their pins, and 1 is at the west edge of quadrant 2. LVS found 3
  shorts: ``VDD`` to ``net6080`` and ``VSS`` to ``net6082`` on M6 at the
  east edge of quadrant 0, and ``hlink_1_to_2[214]`` to ``net14415``. The
  PDK's DRC deck, run on 136 of the die's 676 windows, found no marker beyond
  the rules that stock blocks also break. The first global route had 626
  overflows, at the quadrant edges beside the centre channel.
* Sign-off's IR check reads 12.404% on ``VDD`` and 12.271% on ``VSS`` at
  TT, because of the macro power limitation described under `Power`_. The
  project's check read 2.014% for the top on ``VDD`` then, solved at TT and
  judged against 0.7 V. Solved at SS and judged against 0.63 V, as the
  specification sets, run top 42 meets every share (see `Power`_).

Several limits that run top 25 missed are met in run top 37. In sign-off
these are data slew, clock slew (41.1 ps at TT against 60 ps) and port skew
(24.9 ps at SS against 50 ps). In flat timing, the skew over all registers
meets its limit at every corner (73.1 ps at SS against 100 ps).
