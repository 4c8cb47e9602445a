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
where a view input has a larger slew limit than the cells behind it.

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

The top's views were not compared, because no top of this machine has been
signed off, which ``make handoff`` needs. The release run's views (commit
b3f3fb9) were written plainly, so they are kinder than their netlists in the
ways above.
