insula_trf hold buffers
=======================

The Insula-TRF Implementation Specification (Physical Targets) keeps hold
buffers under 10% of cell area on every level. In run top 13 the top's hold
cells take 16.02% of its logic cell area (5,733 cells, 577.91 of 3,608.05 um2),
while the quadrant (7.08%) and the rotator (5.73%) pass and the assembled
share is 8.58%. This record splits the top's hold cells by the class of path
they sit on, finds the cause of each large class and proposes a fix for it.

You get the class figures with ``make check-hold-buffers``. Each hold cell is
traced forward through combinational cells to its end points and backward to
its start points, and a cell that the trace cannot resolve fails the check.

Classes in run top 13
---------------------

These figures are measured on run top 13's ``6_final.odb``.

======================  =====  =========  ===============================================
Class                   Cells  Area um2   Paths
======================  =====  =========  ===============================================
scan                    3,779  385.68     a top register's QN to the next register's SI
data ports              1,686  172.07     n_wr_data and s_in_data (1,664), the index,
                                          command and reset ports (22) to their registers
partition to top          268   20.15     u_quadrant*/mo_data (267) and rd_slice (1) to
                                          the move-out queue registers
partition to partition      0    0.00
top to partition            0    0.00
other                       0    0.00
total                   5,733  577.91
======================  =====  =========  ===============================================

The repair after the tree inserted 5,413 cells, all ``HB4xp67_ASAP7_75t_R``.
The repair after global routing logs 4 more but resized 276 instances, and
the final database holds 5,486 ``HB4xp67`` and 247 ``BUFx2`` cells named
``hold``. The partition-to-top cells are all from that later repair, where the
move-out queue's entries missed by up to 8.6 ps on the routed wires::

    [INFO RSZ-0046] Found 5298 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -44.858 | -35120.699 | u_north_station.write_data[657]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 5413 hold buffers.
    ...
    [INFO RSZ-0046] Found 664 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -8.576 | -379.459 | u_move_out_queue.entry0[413]$_DFF_P_/D

Hold before repair
------------------

The clock tree stage's ``4_cts.odb`` was timed again with its 5,413 hold cells
taken out, at the slow and fast corners with placement parasitics and the
top's constraints, as the flow times it before its repair. The worst hold
slack is -42.7 ps (the flow logged -44.9 ps) and 5,196 endpoints lie under
the 15 ps margin. A model that puts one ``HB4xp67`` (40 ps at the fast corner)
on every 40 ps missing gives 5,459 cells and a share of 16.13%, close to the
measured figures, and the estimates below use that model.

==========  =========  ===========  =============  =========================
Class       Endpoints  Under 0 ps   Under 15 ps    Median slack before repair
==========  =========  ===========  =============  =========================
scan            4,805          520          3,641                   +7.1 ps
data ports      1,555        1,534          1,555                  -19.8 ps
==========  =========  ===========  =============  =========================

Scan chains
~~~~~~~~~~~

``scan_stitch.tcl`` orders the flops by place alone, and the port registers
of different clock gates stand interleaved bit by bit along the strips
(``write_data[k]`` beside ``n_rd_data[k]``, the four move-out entries beside
each other). Of the 4,805 hops, 2,688 pass from one clock subtree to another,
such as 513 from ``read_data_clock`` to the write data gate and 494 back.
Those hops needed 2,527 cells at the 15 ps margin and hold 499 of the 520
real misses. The 2,113 hops inside one subtree needed 1,114 cells, and only
21 of them missed hold at all, so their cells are there for the margin.

Data ports
~~~~~~~~~~

Sign-off counts the minimum input delay of 0 from the early arrival of the
register nearest the mean, while the port register captures at its own late
arrival. On ``n_wr_data[657]`` before repair, the reference arrives at
224.4 ps and ``write_data[657]`` at 279.9 ps at the fast corner, so the port's
input buffer and wire (29.5 ps) cannot cover the 55.5 ps between them and the
8.6 ps of hold time and uncertainty. In sign-off's report after repair the same
path class is the worst hold at the fast corner::

    Startpoint: s_in_data[257] (input port clocked by clk)
    ...  0.2456 ^ u_north_station.write_data[871]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...  0.2990 ^ u_south_station.move_in_data[257]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0058   slack (MET)

The write data subtree carries a balance stage (``balance_delay_504021``,
19 ps at the fast corner) although it is the port class that loses hold.
Sign-off allows port registers 50 ps from the mean (43.1 ps used at the slow
corner, by ``u_reset_pipeline.reset_stage1_n``), and the write data registers
have at least 84.6 ps of hold to spare into the rotator.

Margin
~~~~~~

The 15 ps margin is not larger than needed. With it, the data port paths came
out at +5.8 ps at sign-off's fast corner and the scan paths at +12.0 ps (shift
mode), so the routed and extracted design reads the data ports 9 ps worse
than the flow did. A 10 ps margin would take about 1,030 cells out of the
model, but only once the data ports have slack of their own, so no patch
changes it.

Proposed fixes
--------------

The fixes are written as patches against the flow and have not been through
a top run. Every saving below is estimated from the timing without hold
cells, with the model above, and each row's share includes the 25.5 um2 that
the repair after global routing left.

=========================================  ======  ========  =============
Fix                                        Cells   Area um2  Top share
=========================================  ======  ========  =============
none (model of run top 13)                 5,459     557.1   16.13%
scan chains ordered by clock, lockups      4,349     452.6   13.63%
port registers 30 ps early (write data)    5,232     534.0   15.59%
delay cells sized to the need              5,459     396.6   12.22%
chains, ports and sizing together          4,122     294.4    9.55%
=========================================  ======  ========  =============

* Scan chains. ``scan_stitch.tcl`` orders the flops by clock net first and puts
  a ``DLLx1`` lockup latch, clocked by the launching flop, where a chain
  changes clock. With eight clock nets at stitch time there are at most
  seven such places in the top's four chains, and the model counts 40
  latches (8.7 um2) to stay on the safe side. The crossing hops are assumed to need cells at the rate
  of today's same-subtree hops, which saves about 1,110 cells and 104 um2
  with the latches paid. Sign-off must allow the latches (``[[allow]]`` with
  ``what = "latch"``).
* Port registers. ``balance_logic_clock.tcl`` aims subtrees of input port
  registers alone 30 ps below the target at the slow corner, which drops the
  write data subtree's balance stages. That is assumed to move
  ``write_data`` 15 ps earlier at the fast corner relative to the mean and
  saves about 230 cells. The move-in registers arrive late without any stage,
  so this patch does not reach them.
* Sized delay cells. After the repair in ``post_cts.tcl``, each ``HB4xp67``
  takes the smallest of ``HB1xp67`` to ``HB3xp67`` that keeps the hold slack
  through it at the margin. The flow already frees the HB cells from the
  platform's DONT_USE (``FLOW_DONT_USE`` in ``flow/common/level.mk``), but
  ``repair_timing`` inserts only its one best delay-per-area cell.

  The sizing loop of the patch was run on ``4_cts.odb`` with its hold cells,
  timed as above. In 50 s it sized 4,375 of the 5,413 cells down, to 2,538
  ``HB1xp67``, 1,278 ``HB2xp67`` and 559 ``HB3xp67``, with 1,038 left at
  ``HB4xp67``. The hold cells' area went from 552.5 to 396.0 um2 (the model
  gave 160.5 um2 less, the run 156.5 um2), which puts the top at about 12.2%.
  The worst hold slack went from +13.9 to +12.8 ps, because the loop judges
  each cell by the slack through its own output and a path with two cells can
  lose a little on each.

The lockup latches and the hold cell sizing went into the flow in commit
684aae2 and were first routed in run top 14, where the top's hold cells
took 10.83% of its cell area (5,554 cells: 2,460 on the data ports, 2,829 on
the scan chains, 265 from partition to top; ``routed.rst``). The port
register advance was not applied, because aiming the input port registers 30 ps
early may push the port skew past its bar; the data port class, which grew
in run top 14, is still open.

Scan margin
-----------

Run top 14 took the share to 10.83%, but at the clock tree stage of runs top
17 and top 18 the repair still put most of its cells on scan inputs. Classed
by their loads on run top 17's ``4_cts.odb`` (placement wires, both corners):

==================================  =====
Load of the hold cell               Cells
==================================  =====
scan inputs (SI) only               2,484
an input buffer, from a data port   1,565
data inputs (D)                        35
other                                   6
total                               4,090
==================================  =====

Timed at the fast corner with each scan cell taken out, 2,173 of the 2,484
scan endpoints kept 5 ps of hold slack or more, and 1,154 kept 10 ps or
more. Their cells were there for the 15 ps margin alone. A scan hop runs
between neighbouring flops of one chain, mostly on one leaf of the tree, so
the error of the wire estimate there is small against that margin.

Commit c02a08e holds cells that feed scan inputs alone to a margin of 5 ps
(``SCAN_HOLD_MARGIN``) in ``size_hold_cells.tcl``, after the repair at the
clock tree stage and again after the repair at global routing. A cell whose
endpoints meet that margin without it is removed, and the rest are sized to
it. In run top 18 the clock tree stage inserted 4,091 cells, of which 2,484
fed scan inputs only and 2,442 were removed (runs top 19 to 22 alike), which left 1,649 hold cells and
a worst hold slack of -0.9 ps on the placement estimate for the repair after
global routing to settle::

    [INFO RSZ-0032] Inserted 4091 hold buffers.
    size_hold_cells: 2484 cells feed scan inputs only, 2442 of them removed
    post_cts: 2806 hold cells sized down or removed
    worst slack min -0.9

The repair after global routing then undid it. It still held every endpoint
to 15 ps, found the scan hops under that margin again and took their cells
back one endpoint an iteration. In run top 22 it had found 5,318 endpoints
and was at -44.4 ps after 510 iterations (about 35 a minute), when it was
stopped::

    [INFO RSZ-0046] Found 5318 endpoints with hold violations.
          510 |       0 |       7 |            0 |    +0.1% | -44.359 | -17115.406 | u_north_station.n_rd_data[730]$_DFF_P_/D

Commit caf3bff sets the scan inputs' hold aside (a hold false path to every
``SI`` pin) for the main repair in both stages, takes the exception back and
repairs hold alone to ``SCAN_HOLD_MARGIN`` after it. In run top 24 the clock
tree stage then inserted 1,727 cells for the other endpoints and 328 for
the scan inputs, and kept 1,799 after sizing. Its repair after global routing
still found 3,622 endpoints under the 15 ps margin, with the scan inputs set
aside, worst -50.0 ps on the move-out queue's entries, which the clock tree
stage had left at 15 ps on placement wires::

    [INFO RSZ-0046] Found 3622 endpoints with hold violations.
          100 |      79 |     100 |            0 |    +0.0% | -49.504 | -61072.207 | u_move_out_queue.entry0[399]$_DFF_P_/D

So the larger part of the repair after global routing comes from the move
between the placement and global route estimates of the clock and data
wires, not from the scan margin. That repair works one endpoint an
iteration, and the run was stopped at iteration 100.

With the scan inputs repaired to their own margin, removing scan hold cells
after the repair only took out cells that the scan repair had just put in,
so the removal was dropped and ``size_hold_cells.tcl`` now only sizes each
hold cell to its margin. That state has not been through a run. The data port class
(1,565 cells, one behind each data input's port buffer) is now the largest
and is left as it is. Whether 5 ps is enough on the routed and extracted
scan hops is for sign-off's shift mode at the fast corner to show, and no
top with this margin has been routed yet.

Run top 25
----------

Run top 25 (commit 9243732) keeps the hold cells at full size after the
tree, and its repair after global routing no longer inserted cells by the
thousand. The tree stage inserted 1,731 cells for the main repair and 293
for the scan inputs. On the global route's wires the repair then found 3,359
endpoints under the 15 ps margin (worst -48.2 ps), as many as before, but
mended them by resizing 502 cells and inserting 28, and left two endpoints
it could not mend::

    [INFO RSZ-0046] Found 3359 endpoints with hold violations.
        final |     502 |      28 |            0 |    +0.5% | -11.705 | -30.068 | u_move_out_queue.entry1[3]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    post_grt_repair: 2530 hold cells sized down

The repair still took 57 minutes, one endpoint an iteration. Most of the
move between the two estimates is in the data wires. A probe on the tree
stage's database timed the hold path from the rotator's ``mo_data[367]`` to
the move-out queue on both estimates: the 100 um wire down to the south
strip took 31.8 ps on placement wires and 12.4 ps on the global route's,
which put it on M7, and the capture clock came 11.5 ps later, so the path
fell from +20.3 ps to -6.6 ps. The platform estimates every signal wire at
32 ohm/um, where M7 has 12.5. Run top 27 (a trial on a branch) estimates the
top's wires at M5 values before routing, to bring the two estimates closer.
Its repair after global routing found 1,641 endpoints under the margin
(worst -28.2 ps, -545.1 ps in all, against -36,143 ps), but the tree stage's
setup repair, working on the smaller estimate, left the sign-off-like slack
at -168.1 ps instead of -108.1 ps, and the repair after global routing took
as long. The change was not taken into the flow. One estimate for every
wire does not fit both the top's long wires over the partitions and its
short wires in the strips.

After routing, ``make check-hold-buffers`` on run top 25 reads::

    hold_buffers: insula_trf: 4448 hold cells (2052 inserted by the flow), 364.43 of 3971.02 um2
    CHECK hold_buffers_insula_trf PASS (9.177% vs 10.0%)
    CHECK hold_buffers_assembled PASS (7.303% vs 10.0%)

==========================  ===============  ===============
Class (top)                 Run top 14       Run top 25
==========================  ===============  ===============
data input ports            2,460            2,224
scan inputs                 2,829            388
partition to top            265              1,834
partition to partition      n/r              2
share of cell area          10.83%           9.177%
==========================  ===============  ===============

The scan class fell by seven eighths. The partition-to-top class grew from
265 to 1,834 cells; the cause was not traced. Hold on those paths still
misses at FF, by 16.0 ps in sign-off (34 endpoints, the rotator's read slice
to the north read data registers) and by 13.9 ps flat.

Hold on extracted wires after detailed routing
-----------------------------------------------

Sign-off of run top 31 found hold at -31.5 ps at FF on 803 endpoints, most
of them the rotator's ``mo_data`` to the move-out queue, after the flow's
last hold repair had worked on global route estimates with a 15 ps margin. A
hold repair on the routed database was tried on a copy of run top 31's
``5_2_route.odb`` in a work folder (OpenROAD ``run`` target, 4 threads): the
routed wires were extracted with the platform's RCX rules and read back as
SPEF, ``repair_timing -hold -hold_margin 5 -max_buffer_percent 5`` ran with
the H-tree cells held, and the new cells were legalised with every other
cell fixed. Its own readings on the extracted wires:

==============  ======================  =============================
Corner, check   Before                  After repair, before routing
==============  ======================  =============================
FF hold         -26.5 ps, 772 failing   +5.0 ps, 0 failing
SS hold         +10.9 ps, 0             +17.2 ps, 0
SS setup        -137.8 ps, 134 failing  -137.8 ps, 139 failing
==============  ======================  =============================

The repair added 1,123 cells (872 ``HB4xp67`` and 251 ``BUFx2``) and
changed no clock net. Five move-out registers behind ``s_out_cmd_valid``
then failed setup at SS by 26 to 33 ps. The step failed at routing:
``detailed_route`` on the repaired database swept the whole die in each
round (pin access 14 minutes, round 0 34 minutes at 4 threads), reported
730,568 violations 30% into round 0 and 1,940,816 at its end with "pin not
visited" on 7,091 nets that the repair had not touched, and crashed in its
connectivity check. No routed database came out, so the stage is not in the
flow. On run top 31's unchanged routed database, one more round of
``detailed_route`` at 8 threads (pin access 5 minutes, the round 12
minutes) kept the wires and ended at 31 violations, as the flow's route
had. The damage therefore comes from the repaired database itself (the new
cells, their placement or the incremental global route before the router),
which was not traced further.

Not checked
-----------

None of the patches has been through a top run, so sign-off's hold, the port
skew window and the clock tree stage's handling of the lockup latches are
unverified. The rate of same-subtree hops after reordering, the fast-corner
gain of the port advance and the delays of the HB cells in place are
assumptions of the model. Partition-to-top cells come from the repair after
global routing and are left as they are.

Runs top 35 and top 36
----------------------

With the H-tree routed first, the balance added no trim stage to the logic
tap, which in run top 34 had delayed every top register's capture by about
45 ps at FF behind the rotator's data. The repair after global routing then
found 1,251 hold endpoints (run top 35; 1,034 in run top 36) against 3,638
and met hold on the global route's estimate, with 905 and 830 hold cells
sized down. ``make check-hold-buffers``:

======================  ==============  ==============  ==============
Hold cell share         Run top 36      Run top 35      Run top 34
======================  ==============  ==============  ==============
Top                     5.745%          5.909%          9.687%
Assembled               6.590%          6.624%          7.431%
Sign-off hold, FF       -3.2 ps, 2      -5.7 ps, 17     -34.9 ps, 73
======================  ==============  ==============  ==============

The endpoints left at FF run from the rotator's ``mo_data`` outputs through
one RVT ``BUFx2`` hold buffer into the move-out queue, so the final stage's
flavour ECO (``eco_flavours.tcl``) finds no slower flavour there. A hold
cell added after routing would need the router's second pass, which broke
the database in the trial above.

Hold repair after routing, run top 44
-------------------------------------

The fill cell stage of the top now repairs hold on the routed, extracted
wires (``flow/insula_trf/eco_hold.tcl``). A first form, ``repair_timing
-hold`` at the drivers (commit 4c66a60), was run on run top 42's routed
database: it put 146 hold buffers beside the rotator's ``mo_data`` pins and
resized 48 cells, so 359 nets lost their wires, and the router stood at 108
violations after fifteen rounds (2,008 after its first), shorts on M6 and
M7 over the south quadrants, when the session that ran it ended; no
database came out. The form in the flow puts one delay cell at each failing
load pin instead (commit a59c9f4); run top 44 (``runs.rst``) is its first
run, and run top 45 the same repair in passes (commit 8a4be81):

.. image:: routed_top45.png

=====================================  ==================  ==================  ==================
Check (limit)                          Run top 42          Run top 44          Run top 45
=====================================  ==================  ==================  ==================
Sign-off hold at FF (0)                -15.8 ps on 94      -8.1 ps on 13       +5.0 ps, pass
Sign-off setup at SS (0)               -17.4 ps on 14      -17.7 ps on 11      -17.7 ps on 11
Flat hold at FF (0)                    -17.0 ps on 103     -9.3 ps on 15       +2.8 ps, pass
Flat partition-to-top hold at FF (0)   -17.0 ps on 102     -9.3 ps on 15       +4.1 ps, pass
Flat shift hold at FF (0)              -17.0 ps            -9.3 ps             +4.1 ps, pass
Flat setup at SS (0)                   -18.9 ps on 1       -22.8 ps on 3       -18.9 ps on 2
Router markers (sign-off), LVS shorts  12, 2               4, 1                2, 1
Hold cells, top and assembled (10%)    8.563%, 7.118%      not measured        8.994%, 7.208%
Clock checks, electrical, DRC          pass                pass                pass
=====================================  ==================  ==================  ==================

The repair's own extraction read -15.8 ps at FF on ``entry2[240]``, as
sign-off had, and 229 endpoints under 5 ps. It inserted 229 cells (66
``HB1xp67``, 79 ``HB2xp67``, 81 ``HB3xp67``, 3 ``HB4xp67``). What is left
comes from its route: a net that lost a pin to a delay cell is routed again
by the incremental global route and the router in full, so the loads of that
net that got no cell see new wires. ``u_move_out_queue.entry2[203]`` had
more than 5 ps before the repair and -8.1 ps in sign-off, on
``move_out_data[203]``, which the router routed again. The final stage's
flavour ECO read the same miss. Commit 8a4be81 therefore repeats the
repair, up to three passes, on each routed result (run top 45).

Run top 45 is that flow (commit 8a4be81) on run top 44's routed database.
Its second pass found 20 endpoints under 5 ps and inserted 20 cells; its
third found none. Sign-off then meets hold at every corner and mode (+5.0
ps at FF), and flat timing meets hold, partition-to-top hold and shift hold
at FF. The picture above is run top 45's routed top.

Hold cell share with the repair's delay cells
---------------------------------------------

The hold-buffer check counted only cells named ``hold`` plus a number, the
names that ``repair_timing`` gives. The repair after routing names its delay
cells ``eco_hold_<n>_<m>`` (``insert_buffer`` adds the second number to the
prefix it is given), so the check took them for logic: they entered the
share's denominator and not its numerator. Its guard against unrecognised
names fired only when no cell at all matched, and stayed silent beside
``repair_timing``'s cells. The share it gave fell as the repair added cells,
8.563% in run top 42, 8.526% in run top 44 (229 delay cells) and 8.522% in
run top 45 (249).

Commit 3497929 counts the cells of both repairs, each by its own names and
its own log lines (``Inserted N hold buffers``, and ``eco_hold: pass P, N
delay cells inserted``). It fails where a repair's log reports cells that
no name matches, and where the post-route repair's cells differ in number
from the sum of its passes, since no later stage removes one. The tests of
the checks gained three cases, which fail on the check before the commit (it
read 3.125% where one cell of each repair makes 6.250%).

Run top 45, built again on 1 January 2027 (``runs.rst``), was measured with
the mended check. Run top 44's database was not kept, so its share was not
measured again.

========================  ==============  =========================
Hold cell share           Check before    Check of 3497929
========================  ==============  =========================
Top cells                 4,157           4,406 (249 delay cells)
Top area                  334.86 um2      353.38 um2
Top share (10%)           8.522%          8.994%
Assembled share (10%)     7.111%          7.208%
========================  ==============  =========================

The top's logic cell area is 3,929.12 um2 under both. The quadrant (6.995%)
and the rotator (5.726%) have no delay cells of the repair and are
unchanged. The top's hold cells by class of path:

========================  =====  ========
Class (run top 45)        Cells  Area um2
========================  =====  ========
data ports                3,144  270.33
scan                        678   39.54
partition to top            582   43.35
top to partition              2    0.16
partition to partition        0    0.00
other                         0    0.00
========================  =====  ========

``repair_timing`` logs fewer cells than carry its names: 650 inserted in the
top's logs against 4,157 cells. Where it stops short of its margin
(RSZ-0064), its closing line counts far fewer buffers than its iteration
table shows (the tree stage's first hold repair: 537 buffers at iteration
270, "Inserted 1 hold buffers" at the end). Its count is therefore checked
only for being non-zero, and a cell of its names that no repair logged is
not detected.

