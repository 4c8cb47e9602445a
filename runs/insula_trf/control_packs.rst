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
