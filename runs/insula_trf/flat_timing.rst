insula_trf flat timing against the partition views
==================================================

The flat timing check was run on the final netlists and ``6_final.spef`` of
runs quadrant 8, rotator 13 and top 13 (the full make signoff run), and the
top was timed again in sta with the partitions as views, read the way
sign-off reads them, once with the views that run top 13 was built on and
once with views written by the new ``timing_model.tcl`` from the same
partition databases. You repeat the flat run with::

    make check-flat-timing FLAT_TOP_RESULTS=.../insula_trf/results/asap7/insula_trf/base \
        FLAT_QUADRANT_RESULTS=.../trf_quadrant/results/asap7/trf_quadrant/base \
        FLAT_ROTATOR_RESULTS=.../trf_coarse_rotator/results/asap7/trf_coarse_rotator/base FLAT_THREADS=4

Parasitic annotation
--------------------

Every session reported 961 drivers without parasitics against a bound of 8.
None of them has anything to annotate. 957 are the tree builder's dummy loads
(``clkload*``, 143 in the top, 202 in each quadrant and 6 in the rotator),
whose outputs are on no net, and 4 are unused tie cells in the top
(``_16924__1`` to ``_16927__4``, ``TIELOx1``), whose nets have no load.

The check now looks up each listed driver's net and counts these two classes
apart. The bound applies to drivers of nets with loads, to partially
annotated drivers and to names that cannot be found again, and it is 0 by
default. A top SPEF with the net ``reset_late`` removed fails the test design
with one unannotated driver with loads.

Setup, flat against the views
-----------------------------

Flat SS setup was -130.8 ps on 83 endpoints, while the top with the views
passed the same paths. Compared stage by stage, the top's wire gives the
same delay and slew at the partition pin in both, so the SPEF stitching is
sound (the partition's own port net adds 0.4 ps). They part inside the view's
check arc::

    flat        541.29  179.73 1310.10 v u_quadrant1/input476/A (HB3xp67_ASAP7_75t_L)
                 71.34  184.31 1494.41 v u_quadrant1/input476/Y (HB3xp67_ASAP7_75t_L)
    run top 13  541.21  179.70 1310.07 v u_quadrant1/wr_extent[2] (trf_quadrant)
                        150.81 1304.70   library setup time

``write_timing_model`` gives each input one scalar setup and hold value,
measured at zero input slew and with the derates set aside. The top's long
wires reach the partition pins with 541 ps (``wr_extent[2]``) and 1131 ps
(``rd_group1[243]``) of slew, which the HB3 input buffers turn into 184 and
273 ps. The views also carried no slew limit, so neither the top's repair nor
sign-off saw those slews. Flat SS counts 1,286 pins over the 320 ps limit,
mostly the partitions' input buffers (848) and quadrant output buffers (406).

The new ``timing_model.tcl`` keeps ``write_timing_model`` for the output arcs
and pin loads, then measures every input's setup and hold margin again with
the derates in place, as the slack at the input for an input delay of 0, at
eight input slews from 0 to 1280 ps. The margins go into the view as tables
over the constrained pin's slew, and the view's pins get the cell libraries'
320 ps slew limit. At zero slew and without derates, the margins measured
this way on the quadrant's ``wr_extent[2]``, ``wr_group[0]``, ``vlink_in[29]``
and ``hlink_in[29]`` equal ``write_timing_model``'s to 0.01 ps.

=================================  ========  ===========  =========
``wr_extent[2]`` of u_quadrant1    Flat      Top 13       New
                                             views        views
=================================  ========  ===========  =========
arrival at the pin (ps)            1310.10   1310.07      1310.07
slew at the pin (ps)               541.3     541.2        541.2
setup margin after the pin (ps)    -25.38    -150.81      -22.21
slack (ps)                         -130.82   -5.37        -133.97
=================================  ========  ===========  =========

=================================  ========  ===========  =========
``rd_group1[243]`` of the rotator  Flat      Top 13       New
                                             views        views
=================================  ========  ===========  =========
arrival at the pin (ps)            1088.96   1084.78      1084.78
slew at the pin (ps)               1130.9    1129.8       1129.8
setup margin after the pin (ps)    181.43    -49.81       183.95
slack (ps)                         -128.65   +106.78      -126.99
=================================  ========  ===========  =========

The flat margin is the data delay from the pin less the capture clock's
latency from the partition's clock pin, plus the register's setup time. Of
the 125.4 ps by which the old view was kinder on ``wr_extent[2]``, 112.8 ps
come from the input slew and 15.8 ps from the missing derates. The 3.2 ps left
over the other way is the partition's clock pin, which the view times at an
ideal slew while the H-tree delivers 24 ps. The same ideal slew makes the
quadrant view's clock-to-output arc 3.8 ps early, so the rotator pin's
arrival is 4.2 ps earlier than flat (0.4 ps of it the rotator's port net).

With the new views the top's SS setup is -134.1 ps at
``u_quadrant0/wr_extent[2]`` with 55 failing endpoints, and 377 partition
pins are over their slew limit, besides the 22 top pins that sign-off already
reported.

Hold, flat against the views
----------------------------

Liberty has one clock-to-output arc for both delays, and
``write_timing_model`` writes the latest path. The top derates it by 0.95 for
hold, which still left the launch about 10 ps late against the earliest flat
path (``hlink_out[60]`` of the quadrant is 229.6 ps late and 219.8 ps early
at FF without derates). The fast view's clock-to-output arcs are now moved to
the earliest path. The slow view keeps the latest, because setup binds at SS.

=============================  =======  ===========  =========
FF hold (ps)                   Flat     Top 13       New
                                        views        views
=============================  =======  ===========  =========
rotator to move-out queue      -0.32    +10.47       -1.95
vertical, quadrant 0 to 1      163.40   170.70       163.49
vertical, quadrant 1 to 0      170.06   171.01       168.86
vertical, quadrant 2 to 3      161.24   161.62       159.28
vertical, quadrant 3 to 2      169.85   170.84       168.84
horizontal, quadrant 0 to 3    136.46   152.11       137.92
horizontal, quadrant 1 to 2    153.55   154.33       141.38
horizontal, quadrant 2 to 1    136.93   151.15       138.36
horizontal, quadrant 3 to 0    146.73   148.80       134.80
=============================  =======  ===========  =========

The rotator row is ``mo_data[254]`` to ``u_move_out_queue.entry2[254]``. The
two horizontal links into quadrants 0 and 2 read 12 ps worse with the new
views than flat. The worst view check into quadrant 2 (``hlink_in[28]``
rising to ``rd_group[124]``) passes an AND gate (``_25814_``) whose other
input the tied ``quadrant_id`` strap holds at 0 in quadrants 0 and 2, so flat
timing drops the path there. A view written once for four instances cannot
know the strap, so this is pessimism rather than a fault.

Neighbour links
---------------

Flat hold over each quadrant-to-quadrant link, with the tap mismatch (the
capturing quadrant's tap arrival minus the launching one's) and the derates
in, all links passing:

==========  =======  =====  ==========  ==========  ==========  ==========
Link        From     To     SS hold     SS tap      FF hold     FF tap
                            (ps)        (ps)        (ps)        (ps)
==========  =======  =====  ==========  ==========  ==========  ==========
vertical    0        1      337.26      -5.06       163.40      -3.96
vertical    1        0      360.97      5.06        170.06      3.96
vertical    2        3      334.79      4.91        161.24      3.96
vertical    3        2      354.79      -4.91       169.85      -3.96
horizontal  0        3      292.72      -1.99       136.46      -1.68
horizontal  1        2      312.49      -1.84       153.55      -1.68
horizontal  2        1      293.94      1.84        136.93      1.68
horizontal  3        0      307.76      1.99        146.73      1.68
==========  =======  =====  ==========  ==========  ==========  ==========

Shift mode
----------

The shift sessions now lift the case analysis on ``scan_en``. All 20,506 scan
registers are clocked, and ``scan_en`` and the 24 ``scan_in`` ports are timed
at the 10 ns period. ``scan_en``'s own setup passes (+6110.5 ps at SS), but
its hold fails at the reset pipeline's first stage, which the flow leaves out
of hold repair::

    0.37  489.59 v u_reset_pipeline.reset_stage1_n$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
               -11.45   slack (VIOLATED)

At FF the same path gives -8.62 ps, with one more endpoint (-0.32 ps) on the
partition-to-top path above.

Checks before and after
-----------------------

=============  ==========================  ==========================
Flat check     Before                      After
=============  ==========================  ==========================
checks         48 of 61 pass               72 of 85 pass
annotation     961 drivers, fails in       0 with loads, passes in
               every session               every session
SS setup       -130.8 ps, 83 endpoints     -130.8 ps, 83 endpoints
FF hold        -0.32 ps, 1 endpoint        -0.32 ps, 1 endpoint
shift hold     +38.3 ps SS, +13.6 ps FF    -11.45 ps SS, -8.62 ps FF
               (``scan_en`` held)          (``scan_en`` free)
slew limit     not checked                 1,286 pins SS, 194 FF
tap spread     30.7 ps SS                  30.7 ps SS
=============  ==========================  ==========================

The remaining failures are the SS setup classes (commands and quadrant to
rotator), the FF hold endpoint, ``scan_en``'s hold in shift, the slew limits
and the H-tree tap spread at every corner.

Not checked
-----------

The top has not been rebuilt on the new views, and sign-off has not been run
with them. The comparisons above use the top's ``6_final.v`` and
``6_final.spef`` timed in sta as sign-off's ``sta.tcl`` reads them, which gave
-5.37 ps on ``wr_extent[2]`` against sign-off's -5.374 ps. The typical views
were not written again. The views still time the clock pin at an ideal slew
(2 to 4 ps either way), and the slow view's clock-to-output arcs are the
latest path, so SS hold through a partition output reads a few ps kinder than
flat. The views are written with ``scan_en`` free, as before. The flat check
reads the kit's sequential libraries as they are, whereas sign-off strips the
ICG arcs' ``when`` conditions. Sign-off's parasitics folder for the quadrant
was empty, so ``FLAT_SIGNOFF`` could not be used on this run.

Run top 25
----------

Flat timing on the final netlists and SPEF of runs quadrant 9, rotator 13 and
top 25 passes 69 of 85 checks. Annotation passes with no unannotated driver
on a net with loads. The misses are setup at SS (-253.0 ps, 68 endpoints, 55
of them the quadrants' command inputs from the slot cone), func hold at FF
(-13.9 ps, 487 endpoints, 22 of them partition to top and one rotator to
quadrant at -4.9 ps), shift hold (-43.4 ps at SS on one endpoint, -32.2 ps at
FF on 73), slew on 4 pins at SS, the skew (103.6 ps) and the tap spread
(65.8 ps, ``clock_tree.rst``). The sign-off of the same top reads setup
-256.8 ps and hold -16.0 ps, so the two still agree within a few ps.
