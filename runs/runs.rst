Insula-TRF runs
===============

Each row is one flow run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 10% on the macros, 30 ps setup
uncertainty, ideal clocks and placement parasitics. Hold is at the fast corner.
"n/r" marks a figure that the run did not produce. Area is standard cells with
taps and buffers, macros left out.

==================  ===========  ============  ========  ===========  =========  ==========  ======  ==========
Run                 Commit       Stage         WNS (ps)  TNS (ps)     Hold (ps)  Overflow    DRC     Area (um2)
==================  ===========  ============  ========  ===========  =========  ==========  ======  ==========
quadrant 1          a323ab5      placement     0         0            n/r        0           n/r     2,259
quadrant 2          a323ab5      placement     -69.5     -12,998      n/r        0           n/r     n/r
quadrant 3          a323ab5      placement     0         0            -4.2       0           n/r     2,259
quadrant 4          101ba31      placement     +70.9     0            n/r        n/r         n/r     2,620
rotator 1           a323ab5      placement     +192.4    0            +15.6      n/r         n/r     2,629
rotator 2           a323ab5      placement     +188.8    0            +15.6      n/r         n/r     2,630
rotator 3           756a4be      placement     +38.4     0            n/r        n/r         n/r     2,638
rotator 4           10fd236      placement     +40.6     0            n/r        n/r         n/r     2,637
top 1               101ba31      global route  n/r       n/r          n/r        371,290     n/r     2,880
top 2               a3efaa1+     global route  -164.7    -1,327.9     n/r        294,067     n/r     2,605
top 3               5efb91d+     placement     -13.7     -23.0        n/r        n/r         n/r     n/r
top 4               0b7d0f7      global route  0.0       0.0          n/r        289,870     n/r     n/r
quadrant 5          fdb6859      sign-off      -26.6     -48.4        +11.7      0           0       3,016
rotator 5           fdb6859      sign-off      +2.2      n/r          -11.2      0           0       2,953
top 5               fdb6859      global route  n/r       n/r          n/r        255,278     n/r     n/r
top 6               fdb6859+     global route  n/r       n/r          n/r        314,702     n/r     n/r
rotator 6           65d5d37      sign-off      +20.8     0            +12.3      0           0       2,945
top 7               7bac36b      clock tree    -75.4     -2,559.4     n/r        n/r         n/r     n/r
top 8               b4840f2      global route  n/r       n/r          n/r        121,022     n/r     n/r
rotator 7           9ec599f      sign-off      +16.2     0            +13.8      0           0       2,962
top 9               736bb5f      sign-off      -248.5    -3,714       -67.8      6,587       723     3,733
rotator 8           8aa9706      route         n/r       n/r          n/r        0           n/r     n/r
rotator 9           8fc2913      sign-off      +12.8     0            +11.5      0           0       2,966
quadrant 6          8aa9706      sign-off      +2.0      0            +10.6      0           0       3,001
rotator 10          e3d3333+     sign-off      +10.7     0            +11.1      0           0       2,970
rotator 11          4a9084f      sign-off      +16.3     0            +6.3       0           0       2,981
rotator 12          ad7796e      sign-off      +24.4     0            +12.4      0           0       2,984
quadrant 7          886636d      sign-off      -0.6      -0.6         +11.4      0           0       3,041
top 10              7d31a87      route         -130.6    -942.5       -10.9      1,532       n/r     3,732
top 11              7d31a87+     clock tree    -90.3     n/r          n/r        n/r         n/r     n/r
top 12              100c11b      clock tree    -55.9     -145.7       +15.0      n/r         n/r     n/r
quadrant 8          c427e4b      sign-off      -0.6      -0.6         +11.4      0           0       3,041
rotator 13          c427e4b      sign-off      +24.4     0            +12.4      0           0       2,984
quadrant 9a         2e7b907+     sign-off      +5.7      0            +11.4      12,162      10,136  3,041
quadrant 9          d30b781      sign-off      +5.7      0            +11.4      0           0       3,041
top 13              2e7b907      sign-off      -57.6     -234.9       +5.8       1,326       4       3,608
top 14a             9e192f0      clock tree    -227.8    n/r          n/r        n/r         n/r     n/r
top 14b             ed3d502      clock tree    -231.5    n/r          n/r        n/r         n/r     n/r
rotator 13b         c427e4b      sign-off      +24.4     0            +12.4      0           0       2,984
top 14              abe2735      sign-off      -181.0    -2,744.0     -9.8       1,132       45      4,032
top 14c             896fa32+     clock tree    -228.7    -14,039.4    n/r        n/r         n/r     n/r
top 15p             0ad387b      global route  n/r       n/r          n/r        failed      n/r     n/r
top 16              c232c10      global route  -154.4    -3,713.6     n/r        539         n/r     n/r
top 17              ff6e1af      clock tree    -88.6     -316.9       n/r        n/r         n/r     n/r
top 18              545eb53      global route  -13.7     -24.3        n/r        3,295       n/r     n/r
top 19              4760a0f      global route  -108.1    -2,226.4     n/r        534         n/r     n/r
top 20              75bb1f1      global route  -187.1    -3,431.4     n/r        1,505       n/r     n/r
top 21              0b04064      global route  -239.4    -8,853.7     n/r        1,650       n/r     n/r
top 22              e4fd584+     global route  -62.7     -612.2       n/r        1,693       n/r     n/r
top 23              cb8ac01+     global route  -128.3    -2,643.8     n/r        1,508       n/r     n/r
top 24              caf3bff      global route  -62.7     -612.2       n/r        1,693       n/r     n/r
top 25              9243732      sign-off      -256.8    -6,128.0     -16.0      495         44      3,971
top 26              9243732+     clock tree    -204.2    -8,860.5     n/r        n/r         n/r     n/r
top 27              9243732+     global route  -168.1    -5,430.2     n/r        521         n/r     n/r
top 28              561f6db      global route  -40.8     -214.2       n/r        1,214       n/r     n/r
top 29              87d70de      global route  -98.5     -538.0       n/r        1,007       n/r     n/r
top 30              f8a6cb7      clock tree    -90.9     -623.8       n/r        n/r         n/r     n/r
top 31              5e68e87      sign-off      -137.8    -6,984.0     -31.5      750         6       4,091
top 33              dd9e4f8      global route  n/r       n/r          n/r        675         n/r     n/r
top 34              8a8b83e      sign-off      -83.5     -2,518.0     -34.9      724         6       4,155
top 35              2bcdbb5+     sign-off      -32.2     -147.8       -5.7       815         0       3,983
top 36a             0b050c3      placement     n/r       n/r          n/r        n/r         n/r     n/r
top 36              74027b5+     sign-off      -26.0     -73.5        -3.2       626         0       3,978
quadrant 10         b3f3fb9      sign-off      +5.7      0            +11.4      0           0       3,041
rotator 14          b3f3fb9      sign-off      +24.4     0            +12.4      0           0       2,984
top 37              b3f3fb9      sign-off      -24.2     -87.2        -3.9       626         0       3,978
top 38a             c5fb82a+     global route  n/r       n/r          n/r        626         n/r     n/r
top 38b             c5fb82a+     global route  n/r       n/r          n/r        626         n/r     n/r
top 38              7619110      sign-off      -14.4     -41.5        -3.0       626         n/r     n/r
top 39a             7f01019      placement     -152.8    -3,313.2     n/r        n/r         n/r     n/r
quadrant 11         7f01019      sign-off      +11.4     0            +8.0       0           0       3,052
top 39              f9999a3      global route  n/r       n/r          n/r        518         n/r     n/r
top 40              f9999a3      global route  -2.7      n/r          +5.0       515         n/r     n/r
top 41o             fcee3c6      global route  -155.0    -3,170.6     n/r        835         n/r     n/r
top 41t             64a09ce+     global route  -197.7    -3,261.9     n/r        843         n/r     n/r
top 41b             64a09ce      global route  -196.5    -2,614.0     n/r        831         n/r     n/r
top 41              64a09ce      sign-off      -0.9      -0.9         -10.9      457         6       n/r
top 41v             fd2d2ca      sign-off      -0.9      -0.9         -7.1       457         6       n/r
top 42a             e74e659      global route  -24.4     -46.4        +4.6       404         n/r     n/r
top 42              086b95d      sign-off      -17.4     -55.1        -15.8      404         12      n/r
top 42b             3b77838      sign-off      -17.4     -55.1        -15.8      404         12      n/r
==================  ===========  ============  ========  ===========  =========  ==========  ======  ==========

The quadrant runs are described in ``trf_quadrant/placement.rst``, the rotator
runs in ``trf_coarse_rotator/placement.rst`` and the top runs in
``insula_trf/global_route.rst``. Top WNS and TNS hold ``scan_en`` at 0 as the
func mode does.

Quadrant runs 1 to 3 are at ``PENDING_DEPTH`` 4 and run 4 at 6. Quadrant run 2
gave the strap the command budget, and run 3 settled it 40 ps after the edge.
Quadrant WNS of 0 means no negative slack in the flow's own report, whose worst
path then had +116.6 ps in mode func. The worst path of quadrant run 4 is
``scan_en`` to the scan enables, which exists only while the flow leaves
``scan_en`` free.

Rotator run 3 gives the registered outputs 750 ps outside instead of 600, so
that the quadrant's 350 ps input budget keeps 100 ps for the wire. Its worst
path is now those outputs, at +38.4 ps. Rotator run 4 is one 0.432 um step
narrower (231.984 um), for an 11.66 um centre channel at the top.

Top 2 (on a3efaa1) and top 3 (on 5efb91d) ran with the floorplan changes that
the next commit holds, and top 2's timing is before any repair. Top 3 is after one
``repair_timing`` pass on the placed database. Before it the WNS was
-258.5 ps. Top 4 is the first with the narrower rotator and the rows moved
from the north strip to the south one. Its slack is after one repair pass
(-108.1 ps and TNS -657.4 ps before).

The first full pass is in ``trf_quadrant/routed.rst`` (quadrant 5),
``trf_coarse_rotator/routed.rst`` (rotator 5) and
``insula_trf/global_route.rst`` (top 5 and 6). For quadrant 5 and rotator 5
the figures are sign-off's, from extracted parasitics at SS (setup) and FF or
SS (worst hold), and the area is sign-off's cell area. Top 6 is a diagnostic
route of the top 5 placement with M6 closed in the channels.

Rotator 6 repeats rotator 5 with the buffered scan ports and the rotator's own
bench, and is described at the end of ``trf_coarse_rotator/routed.rst``.

Top 7 completes the first full pass and is described in
``insula_trf/clock_tree.rst``. Its slack is after the repair that follows the
tree, in the flow's own mode, where its worst paths are scan inputs that func
and shift do not time.

Top 8 is the flow's global route stage on top 7's clock tree database with the
group nets buffered in the channels (``insula_trf/global_route.rst``). Its
overflow is the router's, before the repair that follows the route.

Top 9 is the top from synthesis with the partitions' M6 blockage as routing
obstructions of the top (first stage on commit 61c3613, the global route stage
on dfb8b09, the detailed route and sign-off on 736bb5f). Its overflow is the
router's, and its slack, hold, DRC and area are sign-off's, with the
partitions as views (``insula_trf/global_route.rst`` and
``insula_trf/routed.rst``). Its DRC count is the deck's markers beyond a stock
block's. The router left 5,398 markers.

Rotator 8 was stopped in detailed routing at 263 markers, and rotator 9 is its
repeat with a 24.336 um outline. Both ran in a work folder of their own and
the top does not use them (``trf_coarse_rotator/routed.rst``).

Quadrant 6 adds the slew and setup margins and denser M5 straps to quadrant 5,
in the same kind of work folder as rotators 8 and 9
(``trf_quadrant/routed.rst``).

Rotator 10 proves the split clock leaves and the centred M5 straps in a work
folder (uncommitted edits on e3d3333, committed in 4a9084f). Rotator 11 is the
rotator rebuilt in the build folder with routing on M2 to M5, and rotator 12
adds the flow's fanout bound in a work folder. The sign-off run of rotator 12,
named as the rotator's own configuration and recorded, is SIGNOFF PASS
(``trf_coarse_rotator/routed.rst``).

Quadrant 7 reruns quadrant 6 from its placement with the changes of 886636d
(``trf_quadrant/routed.rst``).

Top 10 is the top on quadrant 6 and rotator 11 with the channels opened
(``insula_trf/global_route.rst`` and ``insula_trf/routed.rst``). Its overflow
is the router's, its area the hold-buffer count's on the global route
database, and its slack and hold sign-off's from a partial run. Its detailed
route left 664 markers.

Top 11 is a trial of the rotator's clock leaf splitting on top 10's placement,
in a work folder with the ``scan_en`` hold exception of ab37f72. Its slack is
the flow's own after the repair that follows the tree, and it was not kept
(``insula_trf/global_route.rst``).

Top 12 is the clock tree stage of commits c8d29e1 and 100c11b (strip feeders
and the top logic's clock balance) on top 10's placement, in work folders. Its
slack is the flow's own after the repair that follows the tree, with
``scan_en`` free (``insula_trf/clock_tree.rst``).

Quadrant 8 and rotator 13 are the partitions of the full ``make signoff`` run
from a clean clone of c427e4b. Rotator 13 is SIGNOFF PASS with run rotator
12's figures.

Quadrant 9 is quadrant 8's routed database through the final stage with the
setup ECO of d30b781, and is SIGNOFF PASS (``trf_quadrant/routed.rst``).
Quadrant 9a was the first try of that ECO, with the extraction in the final
report's own session. It altered the wires, and its overflow column holds
sign-off's router markers (12,162, most of them M2 to M5 minimum area and
corner spacing) and its DRC column the deck's markers (10,136), so it was
discarded.

Top 13 is the top of that full run, with the clone brought forward to 2e7b907
(top flow files only) before its first stage, on the views of quadrant 8 and
rotator 13. Its overflow is the router's, and its slack, hold, DRC and area
are sign-off's (``insula_trf/routed.rst``).

Top 14a and top 14b are two trials of the command arbiter's place, run at
the clock tree stage in the build folder and stopped there. In top 14a the
arbiter's registers were held in the south strip, and in top 14b the same
with the four ready registers at their own pins. Their slack is the flow's
own after the repair that follows the tree, with ``scan_en`` free
(``insula_trf/routed.rst``, run top 14).

Rotator 13b is sign-off run again on the rotator's build folder (the
database of run rotator 13, with its GDS written again after that run's
sign-off), so that the top's sign-off finds a rotator report on the GDS it
merges. Its figures equal run rotator 13's.

Top 14 is the top on the views of runs quadrant 9 and rotator 13, written by
the partition view script of commit abe2735, with the four ready registers at
their pins, the H-tree's routed allowance, lockup latches in the top's scan
chains and sized hold cells. Its overflow is the router's first global route,
and its slack, hold, DRC and area are sign-off's (``insula_trf/routed.rst``).

Top 14c is a timing-driven global placement (``GPL_TIMING_DRIVEN=1`` on the
command line) of top 14's placement input, with the ready registers at their
pins, carried to the clock tree stage in a work folder. Its slack and TNS are
a sign-off-like reading at that stage (``scan_en`` held at 0, placement
wires), against -114.2 ps and -531.8 ps for top 14 at the same stage, so it
was not kept (``insula_trf/routed.rst``).

Top 15p is a probe of the commits after top 14 (the redesigned grid, no M7
reserve and the abstract's pin windows, with views rebuilt) in a work folder.
It stopped at the global route stage's pin access with DRT-0073 on each
quadrant's ``hlink_in[0]``, so the pin windows were taken back in commit
258ae35 and the other changes were not judged (``insula_trf/routing_markers.rst``).

Top 16 is the first top on the commits after top 14 (the redesigned grid, no
M7 reserve, the free root back beside its registers) with the south control
pack of c232c10, from synthesis in a work folder on the views of top 14. Its
slack and TNS are a sign-off-like reading at the clock tree stage (``scan_en``
held at 0, placement wires), and its overflow is its first global route. It
was stopped during the global route stage's repair, because the quadrants'
``wr_extent`` inputs missed by up to 154.4 ps (``insula_trf/control_packs.rst``).

Top 17 adds the north pack and the slot pack of ff6e1af on the same
floorplan, placed and built to the clock tree at 4 threads in a work folder.
It was stopped early in global routing once the scan hold cells were found to
be most of the hold repair (``insula_trf/hold_buffers.rst``).

Top 18 is a run from synthesis in a work folder at commit 545eb53 (the three
packs, the scan hold margin and the functional false path from the scan
inputs), on the views of top 14. Its slack and TNS are the sign-off-like
reading at the clock tree stage, and its overflow is its first global route:
the slot pack in the south channel's middle crowded the channel and the
quadrants' inner corners, so the run was stopped in the global route stage
(``insula_trf/control_packs.rst``).

Top 19 moves the slot pack to the north strip (commit 4760a0f), from
synthesis in a work folder. Its first global route is back at 534, but its
slot paths to the south quadrants missed by up to 108.1 ps at the clock tree
stage, so it was stopped in the global route stage. From top 18 on, the
sign-off-like reading leaves out the scan inputs' setup, as sign-off's
functional mode does.

Top 20 copies the slot pack once for each quadrant row, into the strip on
that row's side (commit 75bb1f1), from synthesis in a work folder. The north
copy took the south grants across the die and missed the north quadrants'
``rd_extent`` by 187.1 ps at the clock tree stage, so the run was carried on
at the lowest priority for its first global route and then stopped.

Top 21 puts one slot pack over each column of quadrants, in the channel rows
beside the rotator (commit 0b04064), spread over 100 um at half fill. The
cones' own wires then cost about 240 ps, and the run was stopped after its
first global route.

Top 22 packs the same two slot copies into 40 um blocks (commit e4fd584),
from synthesis in a work folder on the views of top 14. Its floorplan stage
ran after the strip grid of commit cb8ac01 had been applied to the working
tree, so it has that grid. Its slack and TNS are the sign-off-like reading at
the clock tree stage, and its overflow is its first global route
(``insula_trf/control_packs.rst``). Its repair after global routing took the
removed scan hold cells back one endpoint an iteration, and the run was
stopped (``insula_trf/hold_buffers.rst``).

Top 23 is a trial on a branch in a work folder: top 20's slot packs in the
strips, in 60 um blocks, on the strip grid of commit cb8ac01 (the floorplan
built again with it). It missed ``rd_extent`` by 128.3 ps at the clock tree
stage, and its first global route overflowed 1,508 times (1,505 in top 20 on
the previous grid), so the strip grid leaves the overflow where it was. It
was stopped after that route.

Top 24 is the flow of commit caf3bff from synthesis in a work folder, with
the size_hold_cells change of 7dd90f7 from its global route stage on. Its
placement, tree-stage slack and first global route equal top 22's. After the
tree it kept 1,799 hold cells (72 on scan inputs, 1,563 behind data ports).
The repair after global routing, on the route's wires and the flow's own
constraints, left setup at -264.4 ps (``u_quadrant2/rd_extent[1]``) and then
found 3,622 endpoints under the 15 ps hold margin with the scan inputs set
aside, the worst at -50.0 ps on the move-out queue's entries. It was stopped
at iteration 100 of that hold repair (``insula_trf/hold_buffers.rst``).

Top 25 is the flow of commit 9243732 from synthesis in a work folder on the
views of runs quadrant 9 and rotator 13, moved into the build folder after
its GDS and signed off there (``insula_trf/routed.rst``). It has the control
packs with the slot pack in the north strip, no M7 reserve, the strip grid,
the scan hold margin and full-size hold cells after the tree, and twenty
detailed routing rounds. Its tree-stage reading equals top 19's (-108.1 ps,
-2,227.1 ps). Its first global route overflowed 495 times and the detailed
route left 5 markers. Sign-off reads setup -256.8 ps at SS on the slot cone
and hold -16.0 ps at FF, and the DRC column counts the deck's M7.W.2
markers on 136 of 676 windows. The area is the top's standard cells with
taps, from the hold buffer check.

Top 26 is a trial on a branch in a work folder: top 25's flow with the north
strip's slot pack split into one copy over each quadrant column. The copies'
inputs still come from the strip's middle, and the clock tree stage missed
by 204.2 ps (``wr_extent`` and ``rd_extent``), so it was stopped there.

Top 27 is a trial on a branch in a work folder: top 25's flow with the top's
wires estimated at M5 values before routing (``set_wire_rc -signal -layer
M5``) instead of the platform's 32 ohm/um. Its placement differs from top
25's. Its repair after global routing found 1,641 endpoints under the 15 ps
hold margin, worst -28.2 ps and -545.1 ps in all, where top 25 found 3,359,
worst -48.2 ps and -36,143 ps in all, and left one endpoint at -22.7 ps
(``u_move_out_queue.entry1[369]``). It found 1,182 setup endpoints on the
flow's constraints instead of 156, and the repair took as long (57 minutes).
It was stopped after that stage (``insula_trf/hold_buffers.rst``). Its slack and TNS in the
table are the sign-off-like reading at the clock tree stage on the platform's
estimate, which the tree stage's repair, working on the smaller M5 estimate,
left at -168.1 ps against top 25's -108.1 ps.

Tops 28 to 31 are the flow from synthesis in work folders after the
arbiter's change (``insula_trf/control_packs.rst``), each on the views of
runs quadrant 9 and rotator 13. Top 29 read the shape table from a south
copy and stopped in the repair after global routing with EST-0104, raised
after the H-tree balance (``insula_trf/clock_tree.rst``); its slack and TNS
are from its first tree database, and the run was then restarted from
synthesis with commit 87d70de, which gave the overflow. Top 30 missed by
90.9 ps after the tree on the south ports, because its south pack stood
its select gates far from their registers, and was stopped there.

Top 28's tree stage read -2.0 ps and -3.3 ps. Its slack and TNS in the table
are the sign-off-like reading on the global route's wires (``grt_top28s``
style, SS), where the worst paths are south port inputs whose hold cells
the repair after global routing had added (``s_in_index[3]`` to the move-in
station, -40.8 ps, with 132 ps of ``HB3xp67`` at the D pin). Its detailed
route, beside top 31's, converged slowly from the larger overflow (12,661
violations after the first round, 567 in the twelfth, against 10,441 and
59 in top 25) and was stopped in the twelfth round, so that top 31 could
finish.

Top 31 is the flow of commit 5e68e87 from synthesis in a work folder, with
every change since top 25: the arbiter's extents per candidate and the
south copy of the shape table, the flow's shift-period timing of
``scan_en`` and the scan inputs, leaves split at 50 um, four-column stacks,
the control packs in cone order with the south pack by columns, and the
H-tree balance at the end of the repair after global routing. Its tree
stage read -6.2 ps and -21.5 ps. Its first global route overflowed 750
times, 249 of them at the centre above the rotator. The balance added five
trim stages (quadrants 1 and 2, rotator and logic tap) and predicts 13.6 ps
at SS and 19.5 ps at FF. Slack, TNS and hold in the table are the
sign-off-like reading on the global route's wires after the balance was
-47.6 ps (``grt_top31s`` style). The table gives its sign-off (SIGNOFF
FAIL): the DRC column counts the deck's M6.AUX.3 markers, and the area is
sign-off's cell area (``insula_trf/routed.rst``).

Tops 33 and 34 start from top 31's synthesis and floorplan (the same netlist
and RTL), with the H-tree balance before the timing repair after global
routing (commit dd9e4f8). Top 33 sorts the slot gates by the edge of their
sources and leaves the shared selects to the global placer, which put them
in the north strip, so its tree stage gained nothing on the south
candidates (``insula_trf/control_packs.rst``). It was stopped in its repair
after global routing once top 34 read better at the tree stage. Its
overflow is from its first global route.

Top 34 (commit 8a8b83e, 8 threads) holds the shared selects beside the
quadrants' pins. Its first global route overflowed 724 times and detoured
the H-tree's south bar, so the balance gave the other taps three or four
trim stages (``insula_trf/clock_tree.rst``). The repair after global
routing found 3,638 hold endpoints on the balanced clock and ended at
-11.1 ps, with 62 new hold buffers and 492 resized. The detailed route left
30 markers after twenty rounds. Sign-off (SIGNOFF FAIL) reads setup
-83.5 ps at SS on 78 endpoints (``move_in_columns[0]`` to
``u_quadrant2/wr_extent[2]``), hold -34.9 ps at FF on 73 endpoints, 6 DRC
markers (4 M4.S.2 and 2 M6.AUX.3) and 2 LVS shorts. Flat timing passes 70
of 85 checks, with setup -80.6 ps at SS, hold -32.7 ps at FF, tap spread
30.9 ps at SS and insertion 634.4 ps at SS. The grid check passes, and the
project's IR check at 2 mW per macro reads 1.929% for the top and 2.810%
summed. The hold cells take 9.687% of the top's cell area.

Top 35 (commit 2bcdbb5 for synthesis to detailed routing, 7 then 8 threads)
routes the H-tree's nets alone before the full global route and puts their
routes in place of the full route's (commit 7d7cc8c), so both bars run
straight along their channels (131.7 um of guide each). Before the balance
the six taps were within 16.2 ps at SS and 5.1 ps at FF on the global
route's wires, and the balance added one trim stage to each south quadrant
tap and none to the logic tap (``insula_trf/clock_tree.rst``). The repair
after global routing found 1,251 hold endpoints (3,638 in top 34), met hold
on the estimate and took 18 minutes against 78. The stage also repairs the
slew behind the hold cells (commit 2bcdbb5). The first global route
overflowed 815 times, and the detailed route left 23 markers after twenty
rounds, 15 of them again at quadrant 3's inner corner. Its final stage ran
the flavour ECO of commit e8bdf87 (326 cells one flavour faster). Sign-off
(SIGNOFF FAIL) reads setup -32.2 ps at SS on 12 endpoints (``s_in_tile[1]``
to ``u_command_arbiter.move_in_rows[4]``), ``scan_out[23]`` -20.2 ps, hold
-5.7 ps at FF on 17 endpoints (the rotator's ``mo_data`` to the move-out
queue), 3 LVS shorts and no DRC marker in the deck's windows. Clock slew
and the electrical checks pass. Flat timing passes 79 of 85 checks, with
insertion 514.4 ps and skew 84.3 ps at SS, tap spread 18.3 ps at SS and
22.4 ps at FF. The top's hold cells take 5.909% of its cell area. Its IR
check did not run, because the flavour ECO then sat in the hook that the IR
check also sources (fixed in commit 16cee35).

Top 36a (commit 0b050c3) first kept cells out of the inner corners with hard
placement blockages. Detailed placement stopped with DPL-0033, because the
blockages lay over tap and edge cells already placed in those rows ("Placed
in rows check failed (18)"), so commit 74027b5 cuts the rows instead.

Top 36 (commit 74027b5 for synthesis to detailed routing, 7 threads, beside
top 35) adds the cut rows at the quadrants' inner corners. Its first global
route overflowed 626 times, the balance chose the same two trim stages, and
the detailed route took 83 minutes to 19 markers, none of them at the inner
corners: 18 lie on the west quadrants' east edges beside the centre channel
(quadrant 0 at y = 47 and 56 um, quadrant 1 at y = 195 um), where the
horizontal links reach their pins, and one at quadrant 2's west edge. The
flavour ECO swapped 250 cells faster and 1 slower. Sign-off (SIGNOFF FAIL)
reads setup -26.0 ps at SS on 11 endpoints (the same south input path),
``scan_out[19]`` -0.3 ps, hold -3.2 ps at FF on 2 endpoints, 4 LVS shorts
(two of them to a supply at quadrant 0's east edge) and no DRC marker.
Flat timing passes 77 of 85 checks (``insula_trf/routed.rst``). Top 36 is
the canonical top, and ``make handoff`` wrote its views at commit 5477878
(28 files for the top, about 18 minutes).

Quadrant 10, rotator 14 and top 37 are the release run: one ``make -j2
signoff`` on a clean clone of commit b3f3fb9 with an empty build folder,
with ``FLOW_CORES=11 ROTATOR_CORES=4 TOP_CORES=7 SIGNOFF_CORES=4
SIGNOFF_CORES_TOP=11``, from 23:46 UTC on 26 December 2026. The quadrant and
the rotator came out identical to runs quadrant 9 and rotator 13 (the same
DEF and netlist, and extracted wires that differ only in the date line), and
both end SIGNOFF PASS again. The top's views, its global route stage and its
route guides are the same as run top 36's, but its detailed route did not
repeat at the same 7 threads: the first round left 17,809 violations where
run top 36's left 17,359, and the route ended after 2 h 10 min with 19
markers, beside run top 38's route. The flavour ECO swapped 254 cells faster
and 3 slower. Sign-off ends SIGNOFF OPEN, since every failed check is on
the pending list: setup -24.2 ps at SS on 14 endpoints (the south shape
registers behind ``s_in_tile`` and ``s_out_cmd_tile``), output setup
``scan_out[21]`` -10.6 ps, hold -3.9 ps at FF on 3 endpoints, 19 markers, 3
LVS shorts, no DRC marker, and sign-off's IR at the Liberty's macro power
(the ``tool:`` row). The run's own checks step passes every check but two:
flat timing (78 of 85, with setup -30.5 ps at SS, hold -10.9 ps at FF and
the tap spread at FF, 21.6 ps) and the top's IR at 2 mW per macro (2.014%
on ``VDD``). The whole run took 6 h 7 min, and ``make signoff`` exits 2
because of those checks. A first ``make checks`` started by hand beside
the top's sign-off ran before the top's final database existed; its top
results were not used.

Tops 38a and 38b are the two global route stages that came before top 38,
on the same database. Top 38a's capture step took every input register
under the 45 ps target as a candidate and put 62 delay stages in, many of
them on south data port registers whose setup was short only because their
hold cells were not yet sized, so it was stopped. Top 38b took only the
registers that miss setup (18, one of them a data port register), and the
timing repair after it stopped with
EST-0104 (inconsistent parasitics state), because the step left the
estimator's list of edited nets full. Both are described in
``insula_trf/capture_skew.rst``.

Top 38 (commit 7619110 on the views of runs quadrant 9 and rotator 13) starts
from run top 36's clock tree database and changes only the repair after
global routing. The balance uses the allowances fitted again to run top 36
(``insula_trf/clock_tree.rst``), and the input capture registers get delay
stages on their clock pins (``insula_trf/capture_skew.rst``). Its global
route stage ran at 4 threads beside the release run and its detailed route
at 6, at low priority. The balance read the taps at 14.2 ps (SS) and 6.7 ps
(FF) before and added no trim, and the capture step put 21 stages on 14 of
the 17 move-in and move-out shape registers that missed setup. The stage ended at -42.8 ps on
``scan_out[23]`` alone, where run top 36's ended at -63.6 ps with a TNS of
-114.9 ps. The detailed route left 15 markers after 2 h 30 min. The flavour
ECO swapped 224 cells faster and 1 slower, after which the stage's own
timing reads ``scan_out[19]`` at -8.3 ps and ``move_in_rows[2]`` at -4.5 ps
(run top 36: ``move_in_rows[4]`` at -16.6 ps). Its sign-off (at low
priority beside the release run's, out ``build/signoff/insula_trf_top38``)
reads setup -14.4 ps at SS on 6 endpoints (TNS -41.5 ps), the worst
``s_in_tile[2]`` to ``move_in_rows[2]``, which took no stage because its own
outputs had 17.7 ps on the estimate, no output setup miss, hold -3.0 ps at
FF on 2 endpoints (the rotator's ``mo_data[133]`` again), 15 router
markers and 2 LVS shorts at quadrant 0's east edge, and passes the clock
and electrical checks. It was stopped in the DRC deck, before its size and
record checks, and its project checks were stopped too, to let the release
run's checks finish, so its DRC deck, size and record checks were not run.
``make checks`` ran on it afterwards (27 December, out
``build/checks*_top38``). Flat timing passes 79 of 85 checks: the tap spread
is 11.4 ps at SS, 4.2 ps at TT and 9.1 ps at FF (release run: 17.4, 18.2
and 21.6 ps), so the refitted balance meets the spread at every corner. The
delay stages cost skew, which rose from 73.1 to 94.6 ps at SS against the
100 ps limit, and insertion from 504.2 to 522.7 ps. Flat setup misses by
24.7 ps at SS on 4 endpoints (``scan_out[19]``, ``[21]`` and ``[23]`` from
the east quadrants' chains, and a fourth of about -0.1 ps by the total that
the path report leaves out), one partition input
buffer is over the slew limit, hold misses by 12.7 ps at FF on 16 endpoints
(``s_in_data[29]`` the worst), partition-to-top hold by 0.7 ps and shift
hold by 7.7 ps. The top's IR at 2 mW per macro reads 2.014% on VDD again,
at ``clkbuf_2_1__f_u_north_station.u_write_data_gate.gated_clk`` (74.0,
249.2) um, where four BUFx16f of the north station's read and write data
clocks stand within 1.2 um. Every other project check passes (hold cells
top 5.751%, assembled 6.591%).

Top 39a (commit 7f01019, on the views of runs quadrant 10 and rotator 14)
placed the top with the shared gates of the control packs moved to the
middle of their loads and BUFx2 input buffers on the control ports, and was
timed at placement with ideal clocks before any repair, in one OpenSTA
session on its placement and one on run top 38's (a probe script, not
committed). The south tile paths gained about 70 ps: ``s_in_tile`` from -67.4 to +4.8 ps,
``s_out_cmd_tile`` from -31.3 to +0.9 ps and ``s_in_valid`` from -174.7 to
-140.6 ps, while the worst north path, ``n_wr_valid``, went from -74.8 to
-83.5 ps. WNS went from -197.7 to -152.8 ps and TNS from -3,554.2 to
-3,313.2 ps (``insula_trf/control_packs.rst``).

Quadrant 11 (commit 7f01019) holds the port buffers of the link and group
inputs at their pins (``insula_trf/link_buffers.rst``). No ``hlink_in``,
``vlink_in`` or ``wr_group`` pin of its view exceeds 1.2 fF, where run
quadrant 10's reached 23 fF. Its detailed route reached no violation in its
twentieth round (at 11 threads, beside a CI run for part of the time), and it
passes sign-off (SIGNOFF PASS) with setup +11.4 ps at SS and hold +8.0 ps at
FF; ``runs/signoff.csv`` now holds its figures. Run top 39 (commit f9999a3)
ran on views of run quadrant 11's global route database while that route
went on. It was stopped after its first global route (518 overflows against
run top 38's 626), because the estimated view put the quadrant's clock
insertion 36 ps under the routed one.

Top 40 (commit f9999a3, on the views of runs quadrant 11 and rotator 14)
is the full top flow with every change above, run from synthesis at 12
threads. The tree stage read the quadrant view's insertion as 201.9 ps at SS
(run quadrant 10's: 201.3 ps), the spread step moved 37 of the 85 BUFx16f
buffers above the leaves, and the global route stage's H-tree balance added
no trim (14.4 ps predicted). The capture step found 5 input capture
registers short and put 4 stages on 3 of them (run top 38: 17 and 21 on
14). The placement repair inserted no buffer on a link net, the first global
route overflowed 515 times (run top 38: 626), and the stage ended at -2.7 ps
setup and +5.0 ps hold on the route estimate (run top 38: -42.8 and +4.6
ps) with 240 hold buffers inserted (662). Its detailed route at 12 threads
left 1,409 markers after its fifth round (run top 38: 306), 1,149 of them
in the south strip, where the moved control pack gates crowd the middle of
the south pack (``insula_trf/control_packs.rst``). It was stopped after
its tenth round with 629 violations (run top 38: 118 after its tenth), so
its final stage, sign-off and project checks were not run.

Runs quadrant 11 and rotator 14 were built again on a new machine, whose
build folder started empty, with commit 64a09ce's partition flows at the
same thread counts (11 and 4). Their flow files match those of the runs
(the quadrant's differ by a comment), and their sign-off runs (27 December,
about 25 minutes each) repeat every recorded figure but power, which sign-off
now takes at SS (quadrant 56.8 mW, rotator 14.9 mW, recorded again with
``--record``). Both end SIGNOFF FAIL on that record item alone. Sign-off's IR
at SS reads 0.715% on the quadrant and 0.799% on the rotator.

Tops 41o, 41t and 41b placed the top on estimated views of those two
partitions (their global route databases) to separate the control packs'
move from the south strip's crowding, and were taken to the first global
route after the clock tree. Their WNS and TNS are at placement with ideal
clocks, the worst path a ``scan_out`` output through the estimated quadrant
view. Top 41o is commit fcee3c6 (the overlapping move of every shared gate),
top 41t every shared gate on free sites, and top 41b (commit 64a09ce) only
the gates behind the south tile inputs on free sites. The south strip's
overflow was 47, 54 and 0 (``insula_trf/control_packs.rst``).

Top 41 (commit 64a09ce, on the views of runs quadrant 11 and rotator 14 as
built on this machine, 12 threads from synthesis to the final stage) is the
first top with the tile-only pack move, the view pin slew limits and the
spread BUFx16f buffers together. The placement repair inserted 5,307
buffers, the first global route overflowed 457 times (run top 40: 515, run
top 38: 626), none of them in the south strip, and the global route stage
ended at -44.4 ps on ``scan_out[23]`` alone and +4.7 ps hold on the route
estimate, with 9 capture stages and 645 hold buffers. The detailed route
left 15,696 violations after its first round (run top 37: 17,809), 87 after
its seventh and 6 after its twentieth, all six on one net,
``north_write_data[905]``, at quadrant 2's west edge (x = 133.1 to 135.7 um,
y = 166.3 to 171.2 um), shorted to VDD and VSS on M6 and into the
quadrant's obstruction. The flavour ECO swapped 263 cells faster and 2
slower. The run took 2 h 20 min.

Its sign-off (27 December, 38 minutes at 10 threads, SIGNOFF FAIL on drc,
clocks and electrical) reads setup
-0.9 ps at SS on 1 endpoint (``s_in_tile[1]`` to
``move_in_columns[2]``; run top 37: -24.2 ps on 14), output setup
``scan_out[23]`` -8.8 ps, hold -10.9 ps at FF on 48 endpoints (the
rotator's ``mo_data`` into the move-out queue entries; run top 37: -3.9 ps
on 3), the 6 router markers, 2 DRC markers (M6.AUX.3) and 1 LVS short on that
net, and sign-off's IR
at SS at the Liberty macro power (14.723% on VDD, the ``tool:`` row). Two
checks that passed in runs top 37 and 38 now fail. ``electrical`` finds two
rotator inputs over the 320 ps slew limit (``wr_north_data[760]`` at
324.8 ps), which the views now carry on every input pin. ``clocks`` finds
port skew up to 94.9 ps against 50 ps on 65 port registers and 281.3 ps of
clock slew at TT on 77 pins: the tree stage's balance moved 77 late
``s_out_data`` registers of the move-out queue head from two leaves of
``head_clock`` to one leaf, ``clknet_leaf_9_u_move_out_queue.head_clock_split1``,
up to 58.4 um away, because its move has no limit on distance or load.
Flat timing reads skew 160.5 ps at SS against 100 ps and insertion
586.3 ps (run top 38: 94.6 and 522.7 ps) from the same leaf.

The project's checks on run top 41 (``make -k checks``, 38 minutes beside
the sign-off) pass every physical check: the IR drop at SS, 0.63 V, reads
top 1.952%, quadrant 0.841% and rotator 0.917% on VDD, summed 2.870%
(``insula_trf/ir_drop.rst``), hold cells top 6.611% and assembled 6.719%,
utilisation 52.08% and 51.10%. Scan shift passes on all 24 chains and the
four-state reset on the RTL and the netlists. Flat timing passes 76 of 85
checks (``signoff/pending``, row ``flat-timing``).

Top 41v is run top 41's database signed off again (28 December, 48 minutes
at 8 threads) on partition views written by commit fd2d2ca, whose tables
follow the clock pin's slew and whose output arcs keep the wire after the
last driver (``handoff_views.rst``). It ends SIGNOFF OPEN, with every
failed check on the pending list. Output setup on ``scan_out[23]`` reads
-16.3 ps (-8.8 ps on the older views) and hold at FF -7.1 ps on 17
endpoints (-10.9 ps on 48), because the rotator's ``mo_data[127]`` now
leaves its view 3.6 ps later at FF (187.3 against 183.7 ps from the clock
pin, which sees 9.2 ps of slew). Setup
elsewhere, the clock, electrical, routing, DRC, LVS and IR items are
unchanged. The top's hand-off views of this sign-off pass ``make
check-views``.

Top 42a and top 42 carry the layout repairs after run top 41: the tree
stage's balance moves a late register only to a leaf whose driver lies
within 25 um and whose added load stays within 5 fF, the outputs carry the
320 ps slew limit, the repairs after the tree keep 20 ps of extra hold
margin on the inputs, output ports get a buffer at the port, and the flavour
ECO of the final stage also speeds up the drivers of input pins above 300 ps
of slew. Both are built on the partition views of commit fd2d2ca (runs
quadrant 11 and rotator 14), which the top had not been built on before.

Top 42a ran from synthesis (commit 425e59c) to the global route stage (the
tree stage on e74e659, which mends a stop in the new balance code), 12
threads. The balance found the same spread as run top 41 on placement wires
(4,938 registers, 300.3 to 496.3 ps before the balance), moved 9 late
registers of the move-in data, at most 23.3 um and 3.84 fF to a leaf, and
kept 52 on their leaves; after its 77 delay stages the registers spanned
450.5 to 489.1 ps, where run top 41's moves of 77 registers up to 58.4 um
had left 528.7 ps. The tree stage's repairs added 3,670 cells (run top 41:
2,507); the hold repair worked down the north and south input registers
first. The first global route
overflowed 404 times (run top 41: 457), and the stage ended at -24.4 ps on
``scan_out[19]`` and +4.6 ps hold, with the input hold margin counted. On
that route four scan outputs read over 320 ps at their ports, up to 751 ps
on ``scan_out[22]``: the resizer reported 8 nets as repaired and inserted no
buffer, because their load is a port. The detailed route was stopped.

Top 42 is run top 42a's tree database taken through the global route stage
again with the port buffers (commit 5c9a87a): 8 scan outputs got a buffer
on the row site nearest their port, every scan output's slew on the route
estimate is under 180 ps, and the stage ended at -22.2 ps on
``scan_out[19]`` alone (TNS -24.2 ps), whose chain leaves quadrant 2's
south edge and was placed through the north strip (about 300 um of wire to
the west edge), and +4.6 ps hold. The rotator's input pins read at most 221 ps of slew on the
estimate (217 ps on ``wr_north_data[760]``, which sign-off read at 324.8 ps
in run top 41). The flavour ECO's slew step, run on run top 41's routed
database, swapped 9 drivers and left no input pin above 300 ps. The
detailed route (20 rounds at 12 threads, 2 h 23 min) left 61 violations
after its eleventh round (its ninth to twelfth rounds ran on one thread for
11 to 23 minutes each) and 12 after its twentieth: hlink_1_to_2[140],
[207] and [214] against quadrant 1's obstruction at its east edge, and
move_in_data[88] over quadrant 0, shorted to VDD on M6 and to
move_in_data[346] on M7. The final stage (commit 086b95d) swapped 176 cells
to a faster flavour and 424 to a slower one, and its slew step swapped 2
drivers and left no input pin above 300 ps. From the second global route
to the GDS the run took 2 h 43 min.

Its sign-off (28 December, 8 threads, beside ``make -k checks``) ends
SIGNOFF FAIL on the pending rows of three checks that it passed (clocks,
electrical, DRC) alone, with every other failed check on the list. With those
rows removed (commit 3b77838) the same database, signed off again at 10
threads (42 minutes, run top 42b), ends SIGNOFF OPEN with the same figures.
``clocks``, ``electrical`` and ``drc`` pass.
Setup at SS misses by 17.4 ps on 14 endpoints, the command arbiter's
move-in and move-out registers behind ``s_in_tile`` (run top 41: -0.9 ps on
1); output setup passes. Hold at FF misses by 15.8 ps on 94 endpoints, the
rotator's ``mo_data`` straight into the move-out queue entries, where the
entries' leaves arrive later on the extracted wires than on the route
estimate (``clkbuf_leaf_7`` of ``entry2_clock``, 32 registers, takes 52.7
ps at FF), and the final stage's own extraction read -9.6 ps on
``entry2[240]``. Timed again in OpenROAD, that path reads +16.7 ps on the
global route database with its route estimate and -15.8 ps on the final
database with sign-off's FF SPEF: the data arrives at 327.7 and 325.0 ps,
but the entry's clock at 306.8 ps on the estimate and 336.9 ps extracted,
30.1 ps later. Routing fails on the 12 markers, LVS on 2 shorts,
and IR at the Liberty macro power (14.726% on VDD, the ``tool:`` row); the
DRC deck found no marker in the 136 of 676 windows it ran on. Port skew
reads 32.9 ps at SS, clock slew 43.1 ps at TT and the worst input slew
299.7 ps (``u_coarse_rotator/wr_north_data[650]``).

The project's checks (``make -k checks``, 30 minutes beside the sign-off)
pass every physical check: the IR drop at SS, 0.63 V, reads top 1.937%,
quadrant 0.841% and rotator 0.917% on VDD, summed 2.854%, hold cells top
8.563% and assembled 7.118% (run top 41: 6.611% and 6.719%), SLVT 5.7% at
the top. Scan shift passes on all 24 chains and the four-state reset on the
RTL and the netlists. Flat timing passes 80 of 85 checks: skew 92.2 ps at
SS, 80.7 ps at TT and 75.0 ps at FF, insertion 525.9 ps, tap spread 9.2 ps,
the slew limit and hold on ``s_in_data`` pass; setup on ``scan_out[23]``
misses by 18.9 ps, and hold at FF by 17.0 ps on 103 endpoints at the
move-out queue entries (partition to top, and the same in shift mode).

