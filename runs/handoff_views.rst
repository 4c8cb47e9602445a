Hand-off Liberty views against their netlists
=============================================

Chip integration times the 96 instances through the top's own Liberty view,
and the top through the partition views, so no view may be kinder than the
netlist and extracted wires that it stands for. ``make handoff`` wrote the
views of every level with a plain ``write_timing_model`` call, while only the
partition views that the top is built on (``flow/insula_trf/timing_model.tcl``)
had their input checks measured again over the input slew with the derates in
place and, at FF, their clock-to-output arcs moved to the earliest path.
``make check-views`` (``checks/views/``) now times each view in a harness and
the netlist with its SPEF at SS and FF, by port class, at input slews of 0,
250 and 541 ps, and fails where the view is kinder by more than 2 ps, or
where a view input has a larger slew limit than the cells behind it. The
sections up to `The top's views`_ used that first form of the check. Since
commit bba53d9 it also measures every figure at 40 ps of clock slew and
compares the output slew at the port.

Plain views
-----------

The plain views of run rotator 14 (sign-off database of this machine's
rebuild, written by ``make handoff-trf_coarse_rotator`` at commit fcee3c6 into
a separate hand-off folder) fail at both corners: 9 of 21 checks pass at SS
and 2 of 21 at FF.

=====================================  =====================  =====================
Largest kindness of the view           SS                     FF
=====================================  =====================  =====================
Setup requirement at 0 ps input slew   36.5 ps                23.1 ps
Setup requirement at 541 ps            150.3 ps               110.2 ps
                                       (``wr_from_south``)    (``rd_coarse[0]``)
Hold requirement at 0 ps               22.7 ps                15.0 ps
                                       (``rd_coarse[1]``)
Latest output arrival                  1.6 ps (passes)        not judged
Earliest output arrival                not judged             14.6 ps
                                                              (``mo_data[2]``)
Input slew limit                       none, against 320 ps   none, against 320 ps
=====================================  =====================  =====================

The plain views of run quadrant 11 (written the same way) pass 8 of the 30
checks of both corners. By class, the largest kindness at SS, with the setup requirement at
541 ps of input slew and the hold requirement at 0 ps:

===============  ===================  ===================  ===================
Class            Setup, SS            Hold, SS             Setup and hold, FF
===============  ===================  ===================  ===================
``hlink_in``     146.8 ps             26.8 ps              105.5, 15.3 ps
``vlink_in``     148.2 ps             27.6 ps              106.2, 15.7 ps
``wr_group``     145.3 ps             23.1 ps              104.0, 13.4 ps
``wr_*``         135.6 ps             19.6 ps              99.2, 11.4 ps
``rd_*``         136.2 ps             20.0 ps              99.5, 11.6 ps
``quadrant_id``  149.7 ps             20.9 ps              99.6, 12.5 ps
``rst_n``        129.2 ps             16.4 ps              95.9, 10.1 ps
``scan_en``      140.2 ps             13.7 ps              93.4, 9.9 ps
``scan_in``      195.9 ps             20.1 ps              132.8, 11.4 ps
===============  ===================  ===================  ===================

Every output class passes at SS (0.5 ps at most) and fails at FF, where the
view's earliest arrival is 9.9 to 11.3 ps later than the netlist's
(``rd_group[128]`` 227.2 against 215.8 ps), because the plain view writes
the latest path, and every input class fails on its missing slew limit.

The view writer of the partition views wrote only ``default_max_transition``,
and OpenSTA applies that attribute to output pins only, so even the
corrected partition views left every input without a slew limit at the top.
Each signal input pin now carries the limit as its own ``max_transition``.

Views by one method
-------------------

Commit 014b3fe moves the corrections into ``flow/common/timing_view.tcl``,
which both the top's partition views and every hand-off view use, and adds
the pin limits. ``make handoff-trf_coarse_rotator`` and ``make handoff-trf_quadrant`` at
commit 64a09ce wrote both partitions' views again, and every check passes at
both corners (rotator 21 of 21 at each, quadrant 15 of 15 at each). For the
rotator:

=====================================  =====================  =====================
Largest kindness of the view           SS                     FF
=====================================  =====================  =====================
Setup requirement, any slew            0.4 ps (``rst_n``)     0.1 ps
Hold requirement, any slew             0.1 ps                 0.1 ps
Latest output arrival                  1.6 ps                 not judged
Earliest output arrival                not judged             none (the view is
                                                              0.1 to 1.0 ps earlier)
Input slew limit                       equal (320 ps)         equal (320 ps)
=====================================  =====================  =====================

The 1.6 ps left on the latest output arrival at SS (``wr_group1[223]``,
415.7 ps in the view against 417.4 ps) is within the check's 2 ps. Its
cause was not traced, and the view was not changed for it. The quadrant's
largest differences are 0.2 ps on the input checks (``rst_n`` at 541 ps),
0.5 ps on the latest output arrival (``hlink_out[166]``) and none on the
earliest, where its view is up to 0.1 ps earlier.

The top's views
---------------

``make handoff-insula_trf`` wrote the top's views of run top 41 twice on
28 December: once at commit fcee3c6 (plain) and once at commit 01108f7 (the
method above, on the partition views that run top 41 was built and signed
off with). The check times them against the assembled netlist, with each
partition instance read with its own run's SPEF.

=======================================  ===================  ===================
Top view of run top 41                   SS                   FF
=======================================  ===================  ===================
Plain, checks that pass                  7 of 18              2 of 18
Method of commit 01108f7                 16 of 18             16 of 18
Failing classes of the second            ``scan_in`` hold     ``scan_in`` hold
                                         7.5 ps,              2.0 ps
                                         ``scan_out`` latest
                                         27.6 ps
=======================================  ===================  ===================

Both misses were traced with path reports of ``scan_in[20]`` and
``scan_out[23]`` in three sessions: the assembled netlist, the top on its
partition views, and the top's own view.

``scan_in[20]`` enters quadrant 3. The top on its partition views gives the
same hold slack as the top's view (13.82 ps at SS), and the assembled netlist
6.31 ps. In the netlist the clock reaches the quadrant's first tree buffer
with 39.2 ps of slew, where the partition view was characterised with 0 ps at
its clock pin. A probe on the quadrant alone put the effect at 6.2 ps of
clock-to-output delay for 20 ps of clock slew and 19.9 ps for 80 ps, and the
hold requirement at an input moves about as much. The partition views
therefore hid about 7 ps at every quadrant pin that the top times, in both
directions: partition outputs looked early and input hold requirements small.

``scan_out[23]`` leaves quadrant 3 through the top's output buffer
``output3168``, which lies about 190 um of wire from the port, so the port
sees 593 ps of slew and 198 ps of wire delay. The assembled netlist gives
941.39 ps at SS (fall), the top on its partition views 936.85 ps, and the
top's view 913.76 ps. The first 4.5 ps come from the quadrant view's clock
slew. The other 23.1 ps come from ``write_timing_model``, which builds an
output arc from the last driver's own table at a lumped load (64.1 fF,
written as the output pin's capacitance) and so loses the wire after it.
Its transition table gave 46 ps for the 593 ps at the port.

Clock slew and port wires
-------------------------

Commit fd2d2ca changes the view writer in three ways.

#. The checks are measured at five clock slews (0, 20, 40, 80 and 160 ps at
   the clock port) as well as the eight input slews, and written as tables
   over ``related_pin_transition`` and ``constrained_pin_transition``.
#. The clock-to-output arcs become tables over clock slew and load. Each row
   is ``write_timing_model``'s table moved so that, at the constraints'
   output load plus the pin's written capacitance, it gives the arrival and
   slew measured at the port without derates, the latest at SS and TT and
   the earliest at FF. The FF view's earlier correction (the spread between
   the latest and earliest paths) is part of this.
#. Everything is measured before ``write_timing_model``. In the installed
   OpenROAD a session after it timed the outputs of the small test design
   without their wires (10.0 fF of load instead of 10.6 fF, 2.2 ps early),
   and the level of its clock-to-output tables moved by 34 ps depending on
   whether the timer had run before it, while their slope over load stayed
   the same. Only that slope is used now.

On the small test design the corrected view equals the netlist within 0.2 ps
at clock slews of 0, 30 and 100 ps, in setup, hold, arrival and slew. Commit
bba53d9 extends the check as described at the top of this record.

Views of commit fd2d2ca
-----------------------

``make handoff-trf_quadrant`` and ``make handoff-trf_coarse_rotator`` wrote
the partitions' views again from a clean checkout of commit fd2d2ca, and
``make insula_trf-views`` wrote the partition views that the top is timed
with. ``make handoff-insula_trf`` at commit fd2d2ca wrote the
top's views on those partition views, from the sign-off of run top 41v
(below).

The partition views pass every check at both corners (quadrant 15 of 15,
rotator 21 of 21), with at most 0.39 ps on an input check (rotator
``rst_n`` setup at 541 ps) and every output arrival and slew equal to the
netlist's to 0.01 ps. The top's view of commit fd2d2ca passes 16 of 18
checks at SS and 15 of 18 at FF. Its hold misses are gone (``scan_in[20]``
0.77 ps), but setup at every ``scan_in`` bit and at ``scan_en`` is 3.7 ps
kinder at SS (2.6 ps at FF) at every slew, and ``scan_out[21]`` arrives
2.7 ps late at FF. All three classes cross a partition pin.

A path report of ``scan_in[23]`` into quadrant 3 shows the cause. The tap
buffer ``htree_tap_quadrant3`` drives the quadrant's clock pin as a lumped
17.2 fF in the top on its views (31.8 ps, 23.5 ps of slew at the pin), and
as the resistive net into the quadrant's first tree buffer in the netlist
(28.9 ps, then 8.6 ps of wire, 36.6 ps of slew at that buffer). The capture
clock arrives 3.7 ps later through the view, which a Liberty view of the
partition cannot express. Commit c052aa4 therefore measures the top's view
on the assembled netlist in sta, each partition instance read with its own
run's SPEF, as the check times it. The top's SDC files and the partition
views are written as before.

``make handoff-insula_trf`` at commit c052aa4 wrote the top's views of run
top 41v in 19 minutes (about 5 minutes a corner for the Liberty view), and
every check passes:

======================  =========  =========  ==============================
Level                   SS         FF         Largest kindness
======================  =========  =========  ==============================
``trf_quadrant``        15 of 15   15 of 15   0.20 ps, ``rst_n`` setup
``trf_coarse_rotator``  21 of 21   21 of 21   0.39 ps, ``rst_n`` setup
``insula_trf``          18 of 18   18 of 18   0.18 ps, ``n_wr_valid`` setup
======================  =========  =========  ==============================

The check's own lines for the top::

  view timing insula_trf SS PASS: 18 of 18 checks pass
  view timing insula_trf FF PASS: 18 of 18 checks pass
  CHECK view_insula_trf_SS_scan_in PASS (scan_in[12] hold_250ps rise 75.13 vs 75.26 ps)
  CHECK view_insula_trf_SS_scan_en PASS (scan_en setup_250ps fall 742.82 vs 742.85 ps)
  CHECK view_insula_trf_SS_scan_out PASS (scan_out[10] latest_clock40ps rise 758.70 vs 758.70 ps)

The plain views of commit fcee3c6 fail the extended check at every level:
2 of 15 checks pass for the quadrant, 2 of 21 for the rotator and 2 of 18
for the top, at each corner. At 40 ps of clock slew their hold requirements
are up to 38.0 ps kinder (quadrant ``vlink_in[210]`` at SS), 34.8 ps
(rotator ``rd_coarse[1]``) and 44.5 ps (top ``s_out_cmd_tile[0]``). Their
latest output slew is up to 6.2 ps small at the quadrant (``rd_group[73]``),
8.6 ps at the rotator (``mo_data[126]``) and 547 ps at the top
(``scan_out[23]``). The top's view of commit 01108f7 passes 2 of 18 checks at
SS and 8 of 18 at FF under the extended check. Every input class is about
11 ps kinder for hold at 40 ps of clock slew at SS (``n_wr_data[0]`` 236.2
against 247.3 ps), every output class about 12 ps early, and
``scan_out[23]`` has its 547 ps of missing slew.

Sign-off of run top 41 on the new partition views
-------------------------------------------------

The top is timed through its partition views, so run top 41's database was
signed off again on the views of commit fd2d2ca (run top 41v, 28 December).
The verdict is SIGNOFF OPEN, with every failed check on the pending list.

=====================================  ========================  ========================
Sign-off of run top 41                 Views of commit 64a09ce   Views of commit fd2d2ca
=====================================  ========================  ========================
Setup at SS                            -0.9 ps on 1              -0.9 ps on 1
Output setup at SS (``scan_out[23]``)  -8.8 ps                   -16.3 ps
Hold at FF                             -10.9 ps on 48            -7.1 ps on 17
                                       (-151.5 ps in all)        (-40.7 ps in all)
Clocks, electrical, layout and IR      fail                      fail, same figures
=====================================  ========================  ========================

The quadrant's ``scan_out[3]`` now leaves its view at the arrival that the
clock slew at its pin gives, so ``scan_out[23]`` lost 7.5 ps. At FF the
rotator's ``mo_data[127]`` leaves its view 3.6 ps later than before (187.3
against 183.7 ps from a clock pin with 9.2 ps of slew), which is the hold
that the move-out queue entries gained.

Hand-off of run top 42
----------------------

``make handoff`` wrote every level again at commit 086b95d (clean) on 28
December: the partitions from runs quadrant 11 and rotator 14 (their
Liberty views equal the ones that run top 42 was built on, but for the
library name) and the top from run top 42's final database and first
sign-off run, whose verdict the manifest records as FAIL (see
``runs.rst``). ``make check-views`` then passed at every level, at SS and
FF: quadrant 15 of 15, rotator 21 of 21 and top 18 of 18. The largest
kindness is 0.39 ps at the rotator (``rst_n`` setup), 0.20 ps at the
quadrant and 0.15 ps at the top (``scan_in`` and ``s_in_command`` at SS).
