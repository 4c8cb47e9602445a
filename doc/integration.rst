Insula-TRF integration notes
============================

Insula-TRF is delivered as one hard block, ``insula_trf``, which you place
beside each core's matrix engine, 96 times in the product. The block holds
four copies of the bank quadrant ``trf_quadrant``, one coarse rotator
``trf_coarse_rotator`` and its own port stations, arbiter and clock H-tree.
It has one clock, one synchronous reset and one supply pair. The ports and
their behaviour are given in the Insula-TRF interface document.

Every figure names the run that produced it, and the Insula-TRF runs table
gives each run's commit. The latest runs are quadrant 9, rotator 13 and top
25. Run top 25 is built on the views of runs quadrant 9 and rotator 13, which
are both SIGNOFF PASS, but the top itself is not signed off (SIGNOFF FAIL, see
`Open items`_). Figures that follow the top's layout (clock arrivals, bump
points, IR drop) will change with the next top run.

Since run top 25 the top's command arbiter changed inside (the ports, their
timing and the cycle behaviour did not), and the top's flow now balances the
H-tree taps on the global route, routes the H-tree's nets before the signal
nets and swaps cell flavours on the extracted wires in its final stage.
Runs top 31, top 34, top 35 and top 36 carry these changes and are signed
off (all SIGNOFF FAIL). ``make handoff`` wrote run top 34's views from commit
c67f231 and run top 36's from commit 5477878. This document has not been
revised for either, so every top figure below is still run top 25's. The figures of
run top 36, the latest, are in the README and in the run records.

Hand-off views
--------------

``make handoff`` writes the views of every level into ``build/handoff/LEVEL/``
from the level's final database and from the sign-off run that judged it.
Nothing of it is committed. Each folder has a ``manifest.txt`` that gives the
commit of the checkout that wrote the views (with ``dirty`` when the working
tree had changes), the database and sign-off folder read, the verdict of that
sign-off run, and the sha256 and run of every file.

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

The target checks its inputs before it writes anything. It fails when a
level has no sign-off run, when the database, GDS or constraints file is not
byte for byte the one that sign-off read, when sign-off's layout export or a
SPEF file is missing, or when the top's partition views and partition runs
are not the ones that the top's sign-off read. A GDS that was written again
after sign-off fails too, even if only its time stamps changed. You name the
run of each level, because the build does not record it:

.. code-block:: sh

   make handoff HANDOFF_RUN_trf_quadrant="quadrant 9" \
       HANDOFF_RUN_trf_coarse_rotator="rotator 13" \
       HANDOFF_RUN_insula_trf="top 25" HANDOFF_TOP_RUN_trf_quadrant="quadrant 9"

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

``make handoff-test`` runs the input and netlist checks on doctored inputs.
The command above wrote run top 25's views from commit f4fc1cd, a clean
checkout, in about 18 minutes (28 files for the top).

The SDC and Liberty files are in ps and fF, as the constraints are written.
ASAP7 has one set of extraction rules, so the three SPEF files of a level are
identical. The SDC of each corner differs only in the reference pin of the
port delays (see `Port timing`_).

The Liberty views are written from the flow's constraints with ``scan_en``
free, as the top's own partition views are, so they hold the functional and
the shift arcs. Port drivers are left out of them, because a driver on
``clk`` would be counted into every arc. Clock arcs include the block's own
insertion delay, with the clock source latency at zero. The top's view has no
hold arc on ``scan_en``, because the flow's mode leaves that hold out (in
``func`` and ``shift`` it is a constant). In run top 25's view, ``clk`` to
``n_rd_data[0]`` takes 611 ps (rise) and 619 ps (fall) at SS, 465 and 470 ps
at TT and 382 and 385 ps at FF, at the smallest load of the table (run top 13:
535, 407 and 335 ps).

Outline, pins and keep-outs
---------------------------

The outline is a square of 253.566 um, fixed at RTL freeze. Every signal pin
is a 0.024 um wide, 0.384 um deep rectangle at the die edge. The pins below
are those of the run top 25 database.

======  =====  ===========================================  ======  =======  ======================
Edge    Layer  Ports                                        Inputs  Outputs  Span (um)
======  =====  ===========================================  ======  =======  ======================
North   M5     ``n_*``, matrix engine                       1,045   1,027    x 11.760 to 241.464
South   M5     ``s_*``, vector unit                         535     515      x 12.192 to 241.704
West    M4     ``clk``, ``rst_n``, ``scan_en``,             27      24       y 56.784 to 193.128
               ``scan_in``, ``scan_out``
East    none
======  =====  ===========================================  ======  =======  ======================

``clk`` is on the west edge at y = 142.608 um, ``rst_n`` at 142.224 um and
``scan_en`` at 142.032 um. The north and south slice buses are interleaved by
group, bit by bit, as the Insula-TRF interface document describes under
"Pin order", and your matrix engine and vector unit must route to that order.

``VDD`` and ``VSS`` are pins on M9, nineteen straps each, 1.6 um wide and
12.5 um apart, that run the whole height of the block (y = 0.531 to
252.999 um). The straps below are those of the run top 25 database.

======  ===================================================================================
Rail    Strap centres, x (um)
======  ===================================================================================
VDD     15.883 to 240.883, every 12.5 um
VSS     12.683 to 237.683, every 12.5 um
======  ===================================================================================

The top's abstract (``insula_trf.lef``) obstructs M1 to M9 over the whole
outline, less a strip 0.484 um deep (the pin depth and 0.1 um) along each
edge on the layer of that edge's pins, and less the supply straps on M9. The
partition abstracts obstruct M1 to M5 in the same way and give M6 in the
blockage file.

=====================================  ==============================================================
Keep-out                               Rule
=====================================  ==============================================================
Routing over the block                 none on M1 to M9. The block routes signals up to M7 and its
                                       grid on M8 and M9.
Pin edges (north, south, west)         keep the M5 tracks (north, south) and M4 tracks (west) in
                                       front of the pins free for the port wires. The north edge
                                       carries 2,072 pins over 229.7 um.
East edge                              no pins. Another block can abut it.
Standard cells                         the block's rows end 0.576 um inside the north edge, 0.54 um
                                       inside the south edge and 10.746 um (west) and 10.782 um
                                       (east) inside the others, so no placement halo is needed.
Bumps                                  your bumps must land on the M9 straps (see `Power`_).
=====================================  ==============================================================

Port timing
-----------

Port delays count from the mean clock arrival at the registers of the level,
not from the ``clk`` pin. Your matrix engine and vector unit must therefore be
clocked from a tree that is balanced to that arrival, which means that the
chip's tree reaches the ``clk`` pin of Insula-TRF earlier than its neighbours'
registers by the block's mean insertion.

=========================================  ========  ========  ========
Mean register arrival from ``clk`` (ps)    SS        TT        FF
=========================================  ========  ========  ========
``insula_trf``, top logic (run top 25)     481.2     372.5     310.9
``trf_quadrant`` (run quadrant 9)          310.7     224.1     176.6
``trf_coarse_rotator`` (run rotator 13)    261.3     195.4     159.3
=========================================  ========  ========  ========

Each SDC file carries the arrival as a ``-reference_pin`` on every port delay:
the clock pin of the register whose arrival is nearest the mean at that
corner. The register differs from corner to corner, so the SDC is written once
for each.

Budgets are the outside delay that the block allows your logic and wire,
against the 1,000 ps period in ``func`` and the 10,000 ps period in ``shift``.
The block assumes that every input is driven by a ``BUFx2_ASAP7_75t_R`` and
that every output drives 4 fF. Its clock uncertainty is 30 ps for setup and
8 ps for hold, with 5% derates on cells and wires.

=========  ======================================  ============  ===========  ============
Edge       Ports                                   Max in/out    Min in/out   Shift max
=========  ======================================  ============  ===========  ============
North      ``n_*``                                 400 ps        0 ps         3,000 ps
South      ``s_*``                                 550 ps        0 ps         3,000 ps
West       ``rst_n``, ``scan_en``, ``scan_in``,    500 ps        0 ps         3,000 ps
           ``scan_out``
=========  ======================================  ============  ===========  ============

A minimum delay of zero means that an input may change at the mean register
arrival and not before. It also means that an output of Insula-TRF is only
known to hold until that arrival, so the hold time of your capturing register
and any clock skew against the mean must be covered by your own wire.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, by case
analysis. In run top 25 the top's sign-off left -49.8 ps of setup at SS on
``s_out_cmd_valid`` (8 endpoints), -13.6 ps on ``n_wr_valid`` (2 endpoints)
and -12.1 ps on ``scan_out[23]``, and met hold at every port (+6.5 ps at FF,
on ``n_wr_data[116]``).

Partition budgets
-----------------

The top gives each partition the budgets below, and a partition can be
rebuilt alone against them. Delays count from the partition's own mean
register arrival. A path between two levels needs the output budget of one
and the input budget of the other to add up to at least the period plus the
wire (rotator ``wr_group`` to quadrant 750 + 350 ps, quadrant ``rd_group`` to
rotator and quadrant links 700 + 400 ps, each with 100 ps of wire).

``trf_quadrant`` (pins on M5 at the south edge in its own frame, horizontal
links on M4 at the east edge):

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

``trf_coarse_rotator`` (pins on M5 at the north and south edges):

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

In ``shift`` every partition port has 3,000 ps. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs drive 4 fF unless stated. In the flow's own
mode ``scan_en`` has 250 ps, so that setup repair does not chase the clock
gates' test enables. Note that the top times a partition only through its
Liberty view, so the top's sign-off does not prove these budgets. Flat
timing of run top 25 (``make check-flat-timing``) does. For setup at SS it
met the neighbour links (+74.0 ps), quadrant to rotator (+36.2 ps), rotator
to quadrant (+197.7 ps) and partition to top (+502.3 ps), and missed
commands (-253.0 ps, 55 endpoints). For hold at FF it missed rotator to
quadrant (-4.9 ps, one endpoint) and partition to top (-13.9 ps, 22
endpoints).

Clock
-----

``clk`` enters at the west edge and drives a scripted H-tree
(``flow/insula_trf/clock_tree.tcl``) on M6 and M7 in the channels. The trunk
runs along the north channel to ``htree_centre`` on the centre line, which
drives a bar in the north and one in the south channel and two branches. Each
bar drives the taps of the two quadrants in its row. In run top 25 the
rotator branch has two delay stages and the logic branch four. The tree's
buffers are fixed and dont-touch. Its nets are timed at twice the width and
spacing while the taps are matched, but routed at the default rule, because
the global router dropped the wide rule net by net on congested nets and
restarted each time.
Each partition builds its own tree below its clock pin, and
``htree_tap_logic`` is the root of the top logic's tree.

The positions are those of the run top 25 database, and the arrivals are the
late rise arrival from the ``clk`` port in flat timing of run top 25, with the
port's driver and 5% derate. A partition's tap is read at the first loads of
its clock pin inside the partition, and the logic tap at its input.

=======================  ===============  ====================  =======  =======  =======
Tap                      Lower left (um)  Drives                SS (ps)  TT (ps)  FF (ps)
=======================  ===============  ====================  =======  =======  =======
``htree_tap_quadrant0``  65.3, 101.5      ``u_quadrant0``       251.3    203.8    176.7
``htree_tap_quadrant1``  65.3, 147.4      ``u_quadrant1``       212.6    165.4    139.1
``htree_tap_quadrant2``  187.2, 147.4     ``u_quadrant2``       213.5    166.4    140.1
``htree_tap_quadrant3``  187.2, 101.5     ``u_quadrant3``       277.8    228.4    200.2
``htree_tap_rotator``    126.6, 137.7     ``u_coarse_rotator``  215.3    162.3    131.8
``htree_tap_logic``      132.2, 142.6     top logic tree        212.0    158.9    128.2
=======================  ===============  ====================  =======  =======  =======

=====================================  ========  ========  ========  ========
Figure, run top 25, flat               SS        TT        FF        Limit
=====================================  ========  ========  ========  ========
Tap spread (ps)                        65.8      69.5      71.9      20
Insertion, latest register (ps)        545.7     433.8     370.8     595
Skew, all registers (ps)               103.6     102.8     102.9     100
=====================================  ========  ========  ========  ========

Run top 25 matched the taps with the routed allowance that run top 13
measured (``HTREE_ROUTED_DELAY`` in the top's flow configuration), but its
route laid the tree's wires out differently. The south bar was routed 296 um
long and the root 126 um, against 157 um and 205 um in run top 14, so the
north taps arrived about 37 ps earlier and the south taps later than the
allowance assumed. The tap spread and the skew therefore miss their limits.

You may change how the chip's tree reaches ``clk``, as long as your
neighbours stay balanced to the mean register arrival above. The block
assumes a ``BUFx2_ASAP7_75t_R`` or a stronger driver on ``clk``. You must not
resize or move the ``htree_*`` buffers in the database, because the tap
matching and hold repair of the top depend on them. A partition rebuilt with
a different clock insertion needs the top's clock tree stage to run again,
with ``HTREE_LOGIC_INSERTION`` and ``HTREE_ROUTED_DELAY`` taken from the tree
report (``make insula_trf-htree-report``) and the flat timing of the rebuilt
top.

Power
-----

The block has one supply, ``VDD`` at 0.7 V at the typical corner, with
``VSS``. In run top 25 its grid is a mesh of strap pairs on M8 and M9 at a
12.5 um pitch, and it reaches the partitions' M6 straps through via stacks.
Narrow M8 straps fill both station strips, and a second set of M5 straps
stands halfway between the strips' M5 straps. The analysis feeds it at bump
points on a 50 um pitch per rail, each on an M9 strap. Your bumps must stand
at these points, or the drop must be analysed again. The points below are those of run
top 25 (``flow/insula_trf/post_pdn.tcl`` writes them for each floorplan).

======  ================================================  ========================================
Rail    x (um)                                            y (um), every column
======  ================================================  ========================================
VDD     28.383, 78.383, 128.383, 178.383, 228.383         26.783, 76.783, 126.783, 176.783,
                                                          226.783
VSS     25.183, 75.183, 125.183, 175.183, 225.183         the same
======  ================================================  ========================================

=========================================================  ===========  ===============
Load                                                       Power (mW)   Current per rail
=========================================================  ===========  ===============
Sign-off's workload at TT, four quadrants and the rotator  271.5        388 mA
at their own runs' power (58.7 and 17.0 mW), top logic
19.7 mW (run top 13, not re-measured for run top 25)
The IR check's load at the workload's activity, 2 mW per   159.4        228 mA
macro, quadrants 30.0 mW, rotator 17.2 mW, top logic
22.1 mW (``make check-ir-insula_trf``, run top 25)
=========================================================  ===========  ===============

Run top 25's sign-off power check passed, with each partition at its own
run's power, but it does not report the top's total, so that row still holds
run top 13's figure.

The specification's 3% static drop is shared out as 2% for the top and 1% for
each partition, because the drops of the levels add.

==============================  ==========  ======================  ================================
Level                           Share       Sign-off (workload)     Own check, 2 mW per macro
==============================  ==========  ======================  ================================
``trf_quadrant``                1%          0.662% (quadrant 9)     0.774% VDD, 0.756% VSS
``trf_coarse_rotator``          1%          0.771% (rotator 13)     0.881% VDD, 0.860% VSS
``insula_trf``                  2%          12.088% VDD, 12.07%     1.857% VDD, 1.657% VSS
                                            VSS (see below)
Summed                          3%                                  2.739% VDD, 2.517% VSS
==============================  ==========  ======================  ================================

The own check figures come from the checks of run top 25, on the databases
of runs quadrant 9, rotator 13 and top 25, with each partition fed at the
stacks that the top's grid drops onto its M6 pins. At 2 mW per macro
every level meets its share, and so does the sum. The top's worst drop is at
clock buffers of the north station's read data clock, at (74.9, 249.2) um on
``VDD`` and (182.2, 249.5) um on ``VSS``.

Sign-off's own IR check on run top 25 reads 12.088% on ``VDD`` and 12.07% on
``VSS``. That is a limitation of the tool, not of the grid. Sign-off takes
each SRAM macro at its Liberty power (5.512 mW) instead of the 2 mW that the
specification sets, and it draws each partition's whole current at the middle
of its M6 pins. The project's check at 2 mW per macro stands in for it until
sign-off can do the same.

Scan
----

The block has 24 scan chains from ``scan_in[c]`` to ``scan_out[c]``. With
``scan_en`` high they shift at up to 100 MHz (the ``shift`` mode's 10 ns
period). Scan flip-flops (``SDFH``) have only an inverting output, so a chain
of odd length returns its input inverted. The lengths are those of run top
25's assembly (runs quadrant 9 and rotator 13).

=========  ============================  ===========================
Chains     Level instance                Length (flip-flops)
=========  ============================  ===========================
0 to 3     top logic                     1,201, 1,201, 1,201, 1,202
4 to 7     ``u_coarse_rotator``          640, 640, 640, 641
8 to 11    ``u_quadrant0``               821, 821, 821, 822
12 to 15   ``u_quadrant1``               821, 821, 821, 822
16 to 19   ``u_quadrant2``               821, 821, 821, 822
20 to 23   ``u_quadrant3``               821, 821, 821, 822
=========  ============================  ===========================

With ``scan_en`` low every scan flip-flop takes its ``D`` input, so the scan
inputs reach no register and no output. The functional mode's constraints
therefore declare setup from ``scan_in`` false, and keep its hold check.
``make check-scan-inputs`` proves the first on the assembled netlists (run
top 25's). You need not time ``scan_in`` against the 1 GHz clock, but it must
meet the shift mode's budget when ``scan_en`` is high.

A full load takes 1,202 shift cycles. Each chain stays within one level
instance, and every flip-flop takes the rising edge of ``clk``. The top
logic's registers sit behind several clock gates or on the free clock, and a
top chain that passes from one clock's registers to another's does so through
a lockup latch (``DLLx1`` or ``DLLx3``, named ``scan_lockup_*``). Run top 25
has seven. The latch is open while the clock is low, so the next flip-flop
takes the bit half a cycle later, and the latch adds no shift cycle. The
partitions' chains have no lockup latch.

Hold in shift comes from the hold repair of each level. In flat timing of run
top 25 it missed by 43.4 ps at SS (one endpoint) and by 32.2 ps at FF (73
endpoints), worst at both corners from ``scan_en`` to
``u_reset_pipeline.reset_stage1_n``. The scan shift simulation
(``make check-scan``) on the assembled netlists of the same run returned its
pattern on 24 of 24 chains, 20,506 flip-flops in all. Clock gates pass the
clock while ``scan_en`` is high. The tile storage is not in the chains.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least 4
consecutive edges of ``clk``. The Insula-TRF interface document gives the
full rules under "Reset". In short:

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
(``make check-reset-x``) found no unknown control output after reset, on the
RTL and on the assembled netlists of run top 25.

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
                                                  quadrant in run quadrant 9).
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

Run top 25 ends SIGNOFF FAIL. What it leaves open stands in
``signoff/pending`` with its figure. For integration, these matter:

* Setup at SS misses by 256.8 ps in the top's sign-off, worst from
  ``u_command_arbiter.move_out_grant`` to ``u_quadrant1/rd_extent[4]``
  (67 endpoints, -6.128 ns in all, among them ``s_out_cmd_valid`` at
  -49.8 ps). Flat timing misses by 253.0 ps (68 endpoints, 55 of them on
  command paths), and 69 of its 85 checks pass.
* Output setup misses by 12.1 ps from ``u_quadrant3/scan_out[3]`` to
  ``scan_out[23]``.
* Hold at FF misses by 16.0 ps from ``u_coarse_rotator/rd_slice[520]`` to
  ``u_north_station.n_rd_data[520]`` in sign-off (34 endpoints), and by
  13.9 ps in flat timing (487 endpoints). Flat timing in shift misses by
  43.4 ps at SS from ``scan_en``.
* Two pins exceed the 0.32 ns slew limit at SS (worst 0.3346 ns).
* Port skew is 57.7 ps against 50 ps, on
  ``u_move_out_queue.s_out_data[346]``. Clock slew at TT reaches 107.8 ps
  against 60 ps on 62 pins, worst at ``u_move_out_queue.entry1[342]/CLK``,
  because a clock tree leaf in the south strip spans 155 um with 33 sinks.
* The H-tree tap spread is 65.8 ps against 20 ps, and the skew over all
  registers 103.6 ps against 100 ps (flat, SS).
* The detailed route left 5 router markers, all shorts beside the north-west
  quadrant's inner corner. LVS found 4 shorts: ``VDD`` to
  ``read_slice[371]``, ``VSS`` to ``read_slice[887]`` and two between
  signals. The kit's deck, run on 136 of the die's 676 windows, found 44
  markers of one rule that stock blocks do not break (M7.W.2, M7 wider than
  0.64 um across), all 0.744 um wide M7 pads in the via stacks from the partitions'
  M6 pins to M9.
* Sign-off's IR check reads 12.088% on ``VDD`` and 12.07% on ``VSS``, because
  of the macro power limitation described under `Power`_. The project's check
  at 2 mW per macro meets every share.
