Control packs
=============

The top's setup misses in run top 14 were south handshake paths. The worst
was ``s_out_cmd_valid`` to the command arbiter's ``s_out_cmd_ready`` register,
at -181.0 ps at SS in sign-off, with 52 endpoints failing, all from the south
control inputs::

    -0.1810  s_out_cmd_valid -> u_command_arbiter.s_out_cmd_ready$_SDFF_PN0_/D
    -0.1701  s_out_cmd_valid -> u_south_station.move_out_tile[2]$_DFFE_PP_/D
    -0.1660  s_out_cmd_valid -> u_command_arbiter.n_rd_ready$_SDFF_PN0_/D
    -0.1364  s_out_cmd_valid -> u_command_arbiter.move_out_grant$_SDFF_PN0_/D

Cause
-----

A south input has 450 ps inside the die and a north input 600 ps. Every
ready register's next state takes both edges' commands (the zeroing start
from the north write port and the station's full flag from the south port),
and synthesis shares those gates with the rest of the arbiter. With the
ready register at its pin, the wire-length placer put the shared gates north,
so the south valid crossed the die twice. The path above holds 180 ps of
buffered wire and an HB4 hold cell of 139 ps that the hold repair put on the
port's trunk. The capture register's clock arrives 68 ps before the mean
arrival that the port budget counts from (late and early derates on 450 ps
of tree), which the budget has to carry as well.

Moving only the south side was tried first (run top 16, commit c232c10):
every register with a south control input in its cycle, the four ready
registers among them, was held beside the south control pins with a private
copy of its fan-in cone. The south paths then met timing at placement
(``s_out_cmd_ready`` from -280.7 ps to +63.5 ps, ideal clocks), but the mirror
image appeared. The north write accept gate stayed beside ``n_wr_ready`` in
the south, so ``n_wr_valid`` to the north station's ``write_index`` crossed
twice (-275.9 ps at placement), and the arbiter's slot logic stayed north, so
the south grant reached the quadrants' ``wr_extent`` pins through the north
strip (-154.4 ps after the tree's repair).

Fix
---

``flow/insula_trf/control_packs.tcl`` builds the packs before global
placement. Each pack takes a private copy of its combinational fan-in cone
back to registers, partitions and ports, and is held FIRM until global
placement ends. Originals left without a load are removed.

========  =============================================  =========  ======
Pack      Contents                                       Registers  Copies
========  =============================================  =========  ======
south     registers with a south control input            42         199
north     other registers with a north control input      27         91
slot      the quadrants' ``rd_*`` and ``wr_*`` inputs      0          626
========  =============================================  =========  ======

The south and north packs stand beside their edge's control pins. No south
input then crosses the die, and a north input crosses once within its
600 ps. The slot pack's cone starts at registers only, from both strips, and
ends at the four quadrants' command pins, which face the rotator at x = 64 um
and 187 um. Its place was the hard part, because the channels that lie
between those pins carry the rotator's group nets and the links.

Results
-------

Each run below is from synthesis in a work folder. Slack is read at the
clock tree stage, after the repair that follows the tree, with sign-off's
functional constraints and placement wires at SS. Overflow is the first
global route's. From run top 18 on, the scan inputs' setup is left out, as
sign-off's functional mode does.

=========  ==========================================  ========  ==========  ========
Run        Slot pack                                   WNS (ps)  TNS (ps)    Overflow
=========  ==========================================  ========  ==========  ========
top 14     none, ready registers at their pins         -114.2    -531.8      1,132
top 16     none, south pack only                       -154.4    -3,713.6    539
top 17     one, south channel middle, 20 um            -88.6     -316.9      n/r
top 18     the same, with the scan hold margin         -13.7     -24.3       3,295
top 19     one, north strip middle, 40 um              -108.1    -2,226.4    534
top 20     one per quadrant row, in its strip, 70 um   -187.1    -3,431.4    1,505
top 21     one per quadrant column, channel, 100 um    -239.4    -8,853.7    1,650
           at half fill
top 22     one per quadrant column, channel, 40 um     -62.7     -612.2      1,693
top 25     one, north strip middle, 40 um (as top 19)  -108.1    -2,227.1    495
top 26     one per quadrant column, north strip,       -204.2    -8,860.5    n/r
           40 um
=========  ==========================================  ========  ==========  ========

The slot logic is about twelve gates deep. Packed in 20 um at the middle of
the south channel (top 18) it met timing, but it crowded the quadrants'
inner corners at the centre channel, which were already the worst place of
the first global route. In the north strip (top 19) it routed like the rest
(534), but paths from the other strip's registers crossed the die to it and
came back. Spread wide (tops 20 and 21), its own wires cost 100 to 240 ps. Copies
over each column's pins (tops 21 and 22) keep the wires short on both
sides, but their inputs run from the strips' middle down the centre channel,
and the overflow at the inner corners rose again (1,650 in top 21).

Runs top 22 and top 24 (the same placement, with the strip grid) have the
dense channel copies. Their first global route overflows 1,693 times, 1,077
of them on M6, again at the inner corners. Neither was routed: the repair
after global routing of run top 22 stalled on the scan hold cells
(``hold_buffers.rst``), and run top 24 was stopped in that stage's hold
repair, after its setup repair had left -264.4 ps on ``rd_extent`` on the
route's wires.

Run top 25 (commit 9243732) takes the pack back to the north strip middle,
because the channel copies could not be routed: on the global route's wires
the setup repair of run top 24 left -264.4 ps on ``rd_extent``, where the
tree stage had read -62.7 ps. Its placement and tree-stage slack equal top
19's, and with the strip grid its first global route overflows 495 times.
Run top 26 (a trial on a branch) split the north strip pack into one copy
over each quadrant column, which only lengthened the inputs' wires from the
strip's middle (-204.2 ps).

The worst path of run top 25 after the tree shows why no place in the strips
meets timing. It starts at the move-out grant register in the south pack and
crosses the die twice::

    466.9  u_command_arbiter.move_out_grant/CLK
    548.7  move_out_grant/QN
    766.5  rebuffer10128/Y            (216 ps of buffered wire to the north strip)
   1153.1  slot_cone_900/Y            (12 gates of the slot cone, 387 ps)
   1283.5  u_quadrant0/rd_extent[4]   (130 ps of wire back down to the south row)
   1175.4  required

The slot cone takes commands from both strips, so from any place in a strip
one of them crosses the die to the pack and the result crosses back to the
other row. The quadrant budgets its command inputs at 550 ps outside,
counted from the mean clock arrival, and this path uses about 817 ps there.
The quadrant's timing view passes on the room that its own register leaves,
so the miss is 108.1 ps and not 267 ps. To close it, either the cone must be
shorter, for example with each candidate command's extent looked up a cycle
earlier and registered beside the command, which is an RTL change that must
keep the order in which configurations act (design review S2), or the
quadrant must take less of the cycle on these inputs, which means a quadrant
run with a larger command budget for the top.

What is left open: the slot logic still misses. In the strips it routes
(495 to 539 overflow, at the same corners as without it) and misses by
108.1 ps after the tree; in the channels it meets timing after the tree and
does not route. The RTL and quadrant budget changes above were not tried,
because each needs a quadrant or RTL run beyond the frozen partitions.

Extents per candidate
---------------------

Sign-off of run top 25 reported the slot cone as the worst path at SS::

    Startpoint: u_command_arbiter.move_out_grant$_SDFF_PN0_
    Endpoint: u_quadrant1 (rising edge-triggered flip-flop clocked by clk)
       -0.2568   slack (VIOLATED)

Timed from other registers on the same database and parasitics, the north
candidates missed as well: ``u_north_station.read_tile`` by 127.4 ps and
``u_command_arbiter.shape_columns`` by 90.0 ps. The grant chose the tile
before the table's lookup, so both the grant and the south command's fields
crossed from the south strip to the slot pack and came back through twelve
gates. The setup repairs did not help. After the tree and after global
routing they spent every pass on ``u_quadrant2/scan_en`` (-394 ps and
-209 ps on the flow's own constraints, which timed it at 1 ns), and the
slot cone kept an ``INVx1`` of 125 ps driving seven loads.

Commit 4193008 changes the arbiter (``rtl/trf_command_arbiter.sv``) without
changing a cycle of its behaviour. Each candidate's extent is found before
the slot's select, so the grant passes one multiplexer. The move-in and
move-out stations carry their tile's shape in registers beside the south
station, loaded with the command and updated by every packet for that tile
at the table's edge, so a south extent takes one compare after its
registers. Commit 561f6db gives ``scan_en`` its shift period in the flow,
and commit 87d70de does the same for the scan inputs, whose setup at 500 ps
stalled the tree stage's repair of run top 29 on ``u_quadrant2/scan_in[0]``
at -132.8 ps.

Three more steps followed, each from the run before it:

- Run top 28 read the table from the north strip. Its 96 outputs ran to the
  south stations' shape registers with 860 buffers behind them, 366 of them
  in the centre channels, and the first global route overflowed 1,214 times,
  564 of them at the centre above the rotator (495 and 258 in run top 25).
  Commit 6e1361a gives the south stations a copy of the table in the south
  pack, so only the packet's 16 nets cross. Synthesis merges registers with
  equal inputs, so the copy is stored inverted.
- Run top 29 had no table buffer in the centre and overflowed 1,007 times,
  292 of them at the centre, but 267 in the south strip around the grown
  south pack. Its shape registers missed by 96.4 ps after the tree, because
  the port's tile was compared with the packet's tile before the select.
  Commit f8a6cb7 reads the copy's next state instead.
- Run top 30 still missed by 90.9 ps on ``s_in_tile`` to ``move_in_rows``.
  The south pack (1,256 cells in a 99 um block of seven rows) was filled row
  by row with the registers first, so the select gates stood up to 60 um
  from their registers. Commit 5e68e87 lists each register followed by its
  cone and fills the south pack in 4 um columns.

Readings at the clock tree stage, sign-off's functional constraints on
placement wires at SS (``cts_top28s.tcl`` style), and the first global
route's overflow:

=========  ======================================  ========  ==========  ========
Run        Change                                  WNS (ps)  TNS (ps)    Overflow
=========  ======================================  ========  ==========  ========
top 25     slot pack in the north strip            -108.1    -2,227.1    495
top 28     extents per candidate, scan_en          -2.0      -3.3        1,214
top 29     south copy of the table                 -98.5     -538.0      1,007
top 30     the copy's next state, scan inputs      -90.9     -623.8      n/r
top 31     cone order, south pack by columns       -6.2      -21.5       750
=========  ======================================  ========  ==========  ========

Top 29's reading is from its first tree database, before commit 87d70de. The
run was restarted from synthesis with that commit, and its repair after the
tree then ended at -96.4 ps on ``move_out_rows[4]`` on the flow's own
constraints, where the overflow above comes from.

Run top 31's first global route overflowed 750 times, 249 of them at the
centre above the rotator and none in the south strip. On the global route's
wires the reading was -47.6 ps and -1,099.1 ps at SS after the H-tree
balance, which delayed the logic tap by two trim stages. The worst paths are
the south quadrants' command inputs (``u_quadrant0/wr_extent[0]``, -47.1 ps)
and the south stations' shape registers (``move_out_columns[0]``, -47.6 ps).
Before the balance the flow's own repair had ended at +0.5 ps. What sign-off
reads on the routed top is not known yet.

Run top 31's sign-off then read -137.8 ps at SS on
``u_south_station.move_in_column`` to ``u_quadrant0/wr_extent[5]``. The
path left the south strip on 300 ps of wire buffers to the slot block in the
north strip, passed 230 ps of slot gates and came back on 260 ps of wire to
the quadrant's pin beside the rotator. The slot cone still held the south
candidates' compare. Of its 635 gates, 462 are fed from the north strip
only, 96 from the south strip only and 77 from both (the final selects of
each quadrant pin), counted by where the registers and ports behind each
gate stand.

Commit 8a8b83e sorts the slot gates that way. The south-fed gates are packed
east of the south pack, and the shared selects are held FIRM in the channel
beside the rotator at the middle of the quadrant pins they reach (on the
north or south side, as the pins are). Left to the global placer (run top
33), the selects went to the north strip with their north inputs and nothing
was gained. Readings at the tree stage on placement wires at SS:

=========  ============================================  ====================  ======================
Run        Slot gates                                    ``move_in_column``    ``move_in_index[0]``
                                                         to ``wr_extent[5]``   to ``wr_extent[0]``
=========  ============================================  ====================  ======================
top 31     all in the north block                        +53.2 ps              +48.3 ps
top 33     south-fed in the south strip, selects free    +51.6 ps              +48.7 ps
top 34     south-fed in the south strip, selects held    +185.5 ps             +149.9 ps
=========  ============================================  ====================  ======================

The same readings put run top 31's path at +53.2 ps where sign-off found
-137.8 ps, so only the difference between the rows counts. Run top 34's
worst reading at the tree stage is -30.4 ps on ``scan_out[19]``, where
``u_quadrant2/scan_out[3]`` drives 26.8 fF to its output buffer against
11.7 fF in run top 31 (+25.6 ps there).

Shared gates at the middle of their loads
-----------------------------------------

After runs top 36 to 38 the worst sign-off paths were still the south tile
paths, ``s_in_tile`` to the move-in shape registers. In run top 38's final
layout the path to ``move_in_rows[2]`` at (111.0, 12.2) um leaves the port
at x = 126.3 um, passes its input buffer (an ``HB1xp67``, 36.8 ps) and two
wire buffers to the tile decode at x = 83.5 um, and comes back east through
four gates:

==============================  ==================  ============  ==============
Cell                            Type                x (um)        Delay at SS
==============================  ==================  ============  ==============
``input1579``                   HB1xp67             121.3         36.8 ps
``load_slew10141``              BUFx2               114.1         44.1 ps
``wire10140``                   BUFx2               100.5         46.8 ps
``south_cone_916``, ``_915``    INVx2, BUFx3        83.5          30.1, 43.7 ps
``south_cone_962`` to ``_956``  OR3, OA31, OA211,   116.2 to      51.1, 28.6,
                                BUFx3               112.8         31.8, 20.7 ps
==============================  ==================  ============  ==============

The pack order puts a register's cone right after it, so a gate that
several registers share goes beside the first of them: the tile decode
stood beside ``move_in_columns[0]`` at the west end of the 45 um row of
move-in shape registers. Commit 7f01019 moves every pack gate that has two
or more loads to the median x of its loads, in its own row, in two passes
(372 gates of the south pack by 6,700 um in all, 120 of the north pack by
452 um), and gives the top's control inputs BUFx2 port buffers in place of
the ``HB1xp67`` that ``buffer_ports`` chooses (44 ports, the data ports keep
theirs for hold). On the same views, timed at placement with ideal clocks
before any repair (runs top 38 and 39a):

=========================  ====================  ====================
Worst path from            Run top 38            Run top 39a
=========================  ====================  ====================
``s_in_tile``              -67.4 ps              +4.8 ps
``s_out_cmd_tile``         -31.3 ps              +0.9 ps
``s_in_valid``             -174.7 ps             -140.6 ps
``s_out_cmd_valid``        +50.2 ps              +84.0 ps
``n_wr_valid``             -74.8 ps              -83.5 ps
WNS, TNS                   -197.7, -3,554.2 ps   -152.8, -3,313.2 ps
=========================  ====================  ====================

In run top 40 the capture step after global routing found 5 registers that
miss setup from an input port, and put 4 delay stages on 3 of them, where
run top 38's found 17 and put 21 stages on 14.

The move has a routing cost. The moved gates overlap the pack's other cells
until legalisation, which packs the middle of the south pack more densely.
Run top 40's first global route overflowed 22 times in the south strip
(none in run top 38), and after the detailed router's fifth round 1,149 of
its 1,409 markers stood there, most of them on M2 to M4 between x = 118 and
135 um, against 21 in run top 38's fifth round.

Three placements on the same estimated views (the global route databases of
runs quadrant 11 and rotator 14, run again on this machine) separate the
move from its crowding. Run top 41o is commit fcee3c6, the overlapping move
of every shared gate. Run top 41t lets every shared gate take the free place
nearest the median of its loads in the pack's rows, with a free site on
either side, and only when that is nearer than where it stands (273 gates of
the south pack by 7,263 um in all). Run top 41b (commit 64a09ce) does the
same only for the gates behind ``s_in_tile`` and ``s_out_cmd_tile``, 50 of
378 by 694 um, and leaves the north pack alone. Each was placed with 3 or 4
threads, timed at placement with ideal clocks, and taken to its first global
route after the clock tree:

=========================  ===========  ===========  ===========
Figure                     Top 41o      Top 41t      Top 41b
=========================  ===========  ===========  ===========
``s_in_tile``              +8.2 ps      +9.1 ps      +11.0 ps
``s_out_cmd_tile``         +5.5 ps      +9.7 ps      -1.3 ps
``s_in_valid``             -138.0 ps    -142.0 ps    -154.4 ps
``s_out_cmd_valid``        +83.3 ps     +74.9 ps     +110.0 ps
``n_wr_valid``             -80.6 ps     -90.5 ps     -61.5 ps
First global route         835          843          831
South strip overflow       47           54           0
=========================  ===========  ===========  ===========

The south strip's overflow sat between x = 110 and 135 um, on horizontal
tracks crossed by the ``south_cone`` nets of the moved gates, whether they
overlapped or stood on free sites, so the crowding comes from how many
gates gather at the middle, not from the overlap alone. Only the tile
decode carried the gain of commit 7f01019, and with it alone the strip has
no overflow while the tile paths keep their placement slack. The WNS of
all three (-155.0 to -197.7 ps) is a ``scan_out`` path through the
estimated quadrant view (``scan_out[15]`` in run top 41o, ``[19]`` in the
others), and the totals of about 830 overflows are higher than the
routed views give (515 in run top 40), so only the differences between the
three are taken from them. Commit 64a09ce keeps run top 41b's form.
