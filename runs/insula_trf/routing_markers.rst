insula_trf routing markers of run top 13
========================================

Run top 13's detailed route stopped after its eight rounds with 53 markers,
all where top wires pass a quadrant corner beside the centre channel. This
record traces each class of marker to the global route, gives the change
that removes the cause, and compares global routes with and without it on
copies of run top 13's clock tree database. No detailed route was run with
the change.

The router's table and two of its markers (``5_2_route.log`` and
``5_route_drc.rpt``)::

    Viol/Layer          M4     M5     M6     V6     M7
    CutSpcTbl            0      0      0      4      0
    Metal Spacing        0      0      1      0      0
    Short                5      5     37      0      1

    violation type: Short
            srcs: net:read_slice\[677\] net:VSS
            bbox = (134.4530, 160.3200) - (134.5710, 160.3520) on Layer M6
    violation type: Short
            srcs: net:move_out_data\[374\] inst:u_quadrant0
            bbox = (120.4210, 82.7520) - (120.6680, 82.7760) on Layer M4

Positions in quadrant coordinates below are measured in the quadrant's own
frame, where y = 0 is its channel edge. Each quadrant leaves M6 open to the
top in three bands (y = 0.56 to 10.16, 29.36 to 38.96 and 58.16 to 67.76 um)
and closes the rest through the top's M6 obstructions
(``partition_blockage.tcl``). The first closed row, y = 10.16 to 29.36 um,
holds four pairs of the quadrant's M6 supply straps (VSS and VDD at 11.7 and
12.1, 17.1 and 17.5, 22.5 and 22.9, 27.9 and 28.3 um) and the quadrant's own
M6 signal wires.

Where the markers stand
-----------------------

=====================  =======  ===========================================================
Marker                 Count    Shapes that meet
=====================  =======  ===========================================================
M6 short               37       a top M6 wire inside a quadrant's first closed row (y = 11.8
                                to 23.1 um) against the top's M6 obstruction (21) or a
                                supply strap of the quadrant (16)
M4 and M5 short        5 and 5  a top wire that steps from the centre channel on M4 through
                                the quadrant's M4 pin strip and up to 0.25 um into its M4
                                obstruction (x = 109.62 to 109.87 um, the obstruction ends at
                                109.868), then by a via stack inside the M5 obstruction up to
                                an M6 wire of the row above
V6 cut spacing         4        the vias at the ends of the same M6 wires
M7 short               1        ``north_write_data[105]`` against ``read_slice[360]`` at
                                x = 111.76 um, where the first drops from M7 into the
                                closed row
M6 spacing             1        ``north_write_data[667]``, whose M6 wire in the centre channel
                                ends 0.061 um from quadrant 2's obstruction at x = 132.648 um
=====================  =======  ===========================================================

The abstract and the blockage file agree with the quadrant's layout on M6:
no M6 shape of run quadrant 8's final layout lies outside its blockage file
and straps. What the abstract does not show is what the closed row holds. The
second LVS short of run top 13 is one of these wires: ``north_write_data[105]``
puts an M6 piece and a V6 cut at (111.7, 162.58) um, which is (100.9, 14.02)
um in ``u_quadrant1``, on the quadrant's own M6 wire of ``hlink_in[11]``
(y = 14.03 um, x = 66.3 to 109.7 um), the net ``hlink_2_to_1[11]`` at the top.
The first LVS short joins the same sites: ``move_out_data[137]`` lies on
quadrant 3's VSS strap at y = 17.1 um. Its path to VDD through
``hlink_1_to_2[11]`` was not traced. The four DRC markers ('M6 may not bend'
at (120.42, 82.75) um) are the jog of ``move_out_data[374]`` at the router's
M4 and M5 markers. None of the markers touches the top's own grid. The
nearest stacks from M9 to the partitions stand at x = 99.9 to 103.7 and 149.9
to 153.7 um, and the top has no M6 straps.

Why the router put the wires there
----------------------------------

The detailed router follows the global route guides, and 16 of the 19 nets
named in the markers have M6 guides inside a quadrant's first closed row. In
run top 13's ``5_1_grt.odb``, 31 nets have 146 guide gcells there (a gcell
counts when its centre lies under a quadrant's M6 obstruction, leaving out
gcells next to a partition pin of the net). For example, the guide of
``net11994`` runs on M6 from x = 116.85 to 124.26 um at y = 83.79 um, about 16
um into quadrant 0's closed row, and its wire ran up the centre channel on M5
and stepped west near that height on M4, M5 and M6. The three nets without
such guides are the M7 short and the two markers at quadrant 2's edge.

A closed gcell has no M6 capacity, so these guides are overflow that
``-allow_congestion`` keeps. The router's grid near quadrant 1's corner
(capacity / use on M6, blocked and reserved tracks counted as used) shows the
band beside the channel over and the first closed rows above it at 10 of 9::

    y (um)   116.85  117.42  117.99  118.56  119.13  119.70  120.27 | 120.84
    160.17     9/9     9/9     9/9     9/10    9/10    9/10    9/9  |   9/2
    159.60     9/9     9/10    9/10    9/9     9/9     9/9     9/10 |   9/4
    153.90     9/9     9/10    9/10    9/11    9/11    9/11    9/11 |   9/6
    151.62     9/10    9/10    9/10    9/11    9/12    9/12    9/12 |   9/8
    149.34     9/10    9/10    9/10    9/11    9/12    9/13    9/15 |   9/9

Rows up to y = 158.72 um lie in the band, and the column right of the bar
holds the quadrant's edge and the centre channel. The M6 guides in the four
corner bands, within 9 to 11 um of the centre channel, came from these nets:

===================  ===========  ===========  ===========  ===========
Nets                 Quadrant 0   Quadrant 3   Quadrant 1   Quadrant 2
===================  ===========  ===========  ===========  ===========
read and write       0            0            266          233
slices
group wires          127          117          31           17
move-out and         71           45           0            0
move-in data
repair and hold      59           74           33           20
buffer nets
other                5            1            6            17
===================  ===========  ===========  ===========  ===========

The slices cause the north corners' load. Over a quadrant row M7 is the only
vertical layer, and the global router rounds a gcell's nine M7 tracks down to
seven with the 15% reserve of ``layer_adjustment.tcl``, against 5.2 slice
wires a gcell in the north row. It moved the slices near the centre channel
into the channel, which also has M3 and M5, and each of them jogged across the
quadrant on M6, the only horizontal layer there, in the band beside the
channel. That band fills at the corner, and the rest of the jogs go into the
closed row above it. In the probes below, the slices that run up the centre
channel instead of over their own quadrant are:

=================================  =========  =========  =========  =========  ==========
Rotator pin to the channel edge    0-3 um     3-6 um     6-9 um     9-12 um    12-24 um
=================================  =========  =========  =========  =========  ==========
M7 reserve 15%                     53 of 53   55 of 55   50 of 51   52 of 53   82 of 187
M7 reserve 0                       44 of 54   44 of 56   29 of 50   25 of 54   2 of 219
=================================  =========  =========  =========  =========  ==========

In the south corners the band carries the group wires and the move-out and
move-in data, with less overflow. The bands do not end at the corner, since
each runs open to both edges of its quadrant and on across the centre channel.

Global route overflow
---------------------

Run top 13's first global route overflowed by 1,326 (M6 909, M4 249, M2 157).
On a copy routed with the flow's settings (1,316), the router's grid puts 715
of it in the channels beside the rotator, 350 in the north corners and 169 in
the south corners (the gcells within 30 um of a quadrant row's channel edge,
between x = 110 and 143 um), and 80 elsewhere. In the channels the overflow
lies where the group wires cross the centre line. Of the M6 guides that cross
x = 126.8 um in run top 13's database, 95 of 110 in the south channel and 96
of 121 in the north channel belong to group wires, and the rest to repair and
hold buffer nets. In the corners the M6 is filled as in the table above.

Fix
---

The first patch, to ``layer_adjustment.tcl``, keeps the 15% reserve on M6
and none on M7. With a reserve of 5% or 10%, which gives eight tracks a
gcell, 6 nets still had 13 guide gcells in a first closed row.

The probes below route a copy of run top 13's ``4_cts.odb`` with the views it
used, at 4 threads. The first probe runs ``pre_global_route.tcl`` and pin
access as the stage does, and the others read its database after pin access
and set only the layer adjustments. Rerun on that database with the flow's
settings, the route gave 1,260 (M6 832), so the starting point moves the
figures by about 5%. All figures are of the first route, before the repair.

==================================  ============  ============  ============
Probe                               M7 15%        M7 10% or 5%  M7 0
==================================  ============  ============  ============
Overflow                            1,316         375           124
M6 / M4 / M2 / M7                   871 / 218 /   245 / 67 /    59 / 41 /
                                    212 / 8       59 / 0        24 / 0
Grid overflow, north / south        350 / 169     100 / 31      30 / 8
corners
Guide gcells in a first closed      64 in 18      13 in 6       0
M6 row                              nets          nets
Route time                          7.2 min       3.9 min       2.7 min
==================================  ============  ============  ============

The stage runs are the flow's own ``do-5_1_grt`` on copies of the same
database, with the repair after global routing and its incremental routes,
once with the patch and once without. Both use the current ``config.mk``,
whose slew repair margin is 30% against run top 13's 20%. The closed-row and
grid figures are taken from each stage's ``5_1_grt.odb``, after the repair.

==================================  ============  ============  ============
Stage                               Run top 13    Without the   With the
                                                  patch         patch
==================================  ============  ============  ============
First route overflow                1,326         1,326         111
M6 / M4 / M2 / M7                   909 / 249 /   909 / 249 /   58 / 31 /
                                    157 / 4       157 / 4       19 / 3
First route wire length (um)        815,937       815,937       769,142
Grid overflow after the repair      1,888         1,609         151
Guide gcells in a first closed      146 in 31     106 in 27     1, an hlink
M6 row                              nets          nets          net beside
                                                                its pin
Setup WNS / TNS at the stage's      -121.0 /      -142.2 /      -165.2 /
end (ps)                            -451.5        -602.4        -1,686.9
Hold WNS (ps)                       +7.0          -10.8         -1.2
First route time                    6.8 min at    5.6 min       4.5 min
                                    11 threads
==================================  ============  ============  ============

The stage without the patch reproduces run top 13's first route exactly.
With the patch the first route's overflow falls from 1,326 to 111 and its
wire length by 5.7%, and after the repair one guide gcell is left in a first
closed row, at an hlink pin in the column at quadrant 0's edge. The worst
setup path is ``u_quadrant2/scan_en`` in both stage runs. With the patch it
ends 23 ps worse and the total 1,084 ps worse, while hold ends 9.6 ps better.

Abstract pin strips
-------------------

The quadrant's abstract leaves each layer open in a 0.292 um strip along
the edges that carry pins on it. The quadrant's own wires cross that strip to
reach their pins, and 11 of them on M4 leave the pin's track inside it (for
example ``hlink_in[13]`` at y = 6.06 um up to x = 110.037 um), so the top
could route over metal that it cannot see. No top wire of run top 13 came
within spacing of those 11 wires, so they caused none of its markers. The
second patch to ``abstract_lef.tcl`` closes each strip but for a window one
spacing wider than each pin on its own track.

Regenerated from run quadrant 8's and run rotator 13's final databases, the
unchanged script reproduces run top 13's views exactly. With the patch the
11 M4 wires are covered, and every pin stays at least 24 nm, one spacing,
from the new obstructions. The only partition shapes still open off their
own pin's track are six M5 line ends that reach 4 nm past the strip's inner
edge into a neighbouring pin's window (before the patch, 25 such line ends in
the quadrant and 36 in the rotator were open).

Not checked
-----------

* No detailed route was run with either patch, so the markers were judged
  only through the global route guides. Whether the detailed router meets
  its own spacing on M7 without a reserve was not tried.
* The two markers at quadrant 2's edge have no guides inside the closed row
  and are not covered by that count.
* The setup loss on ``scan_en`` with the first patch was not traced.
* The second patch was judged on the abstracts' geometry only, not at global
  or detailed route, and it needs the views rebuilt.
* The path from VDD through ``hlink_1_to_2[11]`` in the first LVS short was
  not traced.

The congestion maps of the global route stage on run top 13's clock tree
database are ``congestion_top13_stage.png`` (M7 reserve 15%) and
``congestion_m7_reserve_stage.png`` (no M7 reserve), drawn by
``congestion_map.py`` from the stage's tile report.

Global route probe of the second patch
--------------------------------------

A probe of the commits after run top 14 (views rebuilt with the second
patch, no M7 reserve, the redesigned grid) stopped at the global route
stage's pin access::

   [ERROR DRT-0073] No access point for u_quadrant0/hlink_in[0] (trf_quadrant).

The windows leave the first link input pin of each quadrant without an
access point, so the second patch was taken back; the first patch and the
grid were not judged by this probe.

Run top 25
----------

Run top 25 (commit 9243732, no M7 reserve, control packs in the strips, the
strip grid) is the first routed top without the reserve. Its first global
route overflowed 495 times, still at the inner corners, and the detailed
route, given twenty rounds, ended at 5 markers (371 in run top 14 after
eight). All five are shorts beside the north-west quadrant's inner corner:
``read_slice[371]`` and ``read_slice[887]`` on M6 inside the quadrant's M6
blockage across its supply straps, and a group wire against a buffer's net on
M5 at the corner. Sign-off's LVS reads them as 4 shorts. A repair round on a
copy of the routed database, which ripped up the four marker nets, gave them
new guides and routed them again, ended at 4 markers after eight rounds and
was not taken into the flow (``routed.rst``).

A three-round global route of run top 19's tree database (the same packs in
the strips), with its guides written out, showed what fills the corners. The
overflow is horizontal, mostly on M6 (562 of 917), in the gcells just inside
the quadrants' inner corners at y = 148 to 157 um and 92 to 100 um, which lie
in each north quadrant's first free M6 band next to the channel. The guides
crossing the north-west corner on M6 belong to repair buffer chains of the
group spreading (146 nets), slice nets jogging to their rotator columns (53)
and links (17). In the centre channel above the corner M2 and M6 stay more
than half free, so the crossing is short of tracks only where the channel
and the first band meet.
