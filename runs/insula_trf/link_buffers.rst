Link and group input buffers
============================

Run top 38's router markers and LVS shorts sit on the horizontal link nets
at the west quadrants' east edges, as in every top run since run top 25
(``insula_trf/routing_markers.rst``). The router's report
(``5_route_drc.rpt``) names four nets::

    violation type: Short
            srcs: net:VDD net:net6080
            bbox = (120.3090, 55.8720) - (120.4200, 55.9040) on Layer M6
    violation type: Short
            srcs: inst:u_quadrant1 net:net7106
            bbox = (120.7680, 194.4210) - (120.7920, 194.5090) on Layer M5

Each of them joins a quadrant's ``hlink_in`` pin to a top buffer far from
both quadrants, where the link is a hop of 11.7 um across the centre
channel:

=========  =========================  =======================  ============================
Net        Quadrant pin               Driven by                Placed at (um)
=========  =========================  =======================  ============================
net6080    u_quadrant0/hlink_in[114]  wire6081 (BUFx2)         (120.1, 8.9), south strip
net6082    u_quadrant0/hlink_in[111]  wire6083                 (118.7, 102.6), south channel
net7106    u_quadrant1/hlink_in[119]  wire7107                 (120.7, 238.4), north strip
net14401   u_quadrant0/hlink_in[120]  wire14402                (120.8, 11.9), south strip
=========  =========================  =======================  ============================

Cause
-----

The placement repair (``repair_design`` in ``3_4_place_resized``) inserted
one buffer on 1,024 of the 1,792 link nets: 81 of each direction's 224
horizontal links and 175 of each direction's 224 vertical links. The
quadrant view gives a link input up to 23 fF of pin capacitance (median
9.2 fF for ``hlink_in``, 4.5 fF for ``vlink_in``, and 40 ``wr_group`` inputs
over 5 fF), against an ``hlink_out`` driver whose rise transition reaches
206 ps at 11.5 fF. In the quadrant (run quadrant 10) each such input's port
buffer stood 40 to 65 um inside the edge, beside its loads in the banks, so
the pin carried the quadrant's own wire to the buffer. The top's rows stop
at the centre channel's edges, because row rails and their stacks closed
a third of the M4 tracks on which the horizontal links cross, so the top's
buffers went to the nearest rows: the station strips and the channels beside
the rotator. A horizontal link then ran up to 90 um along the quadrant edge
and back, which is where the first global route overflowed and the detailed
route left its markers.

Fix
---

``flow/trf_quadrant/post_global_place.tcl`` moves the port buffer of every
``hlink_in``, ``vlink_in`` and ``wr_group`` input to its pin after global
placement (704 buffers), before the scan chains are stitched. Placement
legalises them beside the pins, and the repair sizes them for the wire to
the loads. The quadrant's own timing and the top's view of it change only
by that wire's place.

Run top 39
----------

Run quadrant 11 (commit 7f01019) moved the 704 buffers. Its detailed route
was still running, so run top 39 took Liberty views written from run
quadrant 11's global route database, with the quadrant's clock and wires
estimated from placement, and run quadrant 10's abstract and M6 blockage,
whose pins are the same. In that view no ``hlink_in``, ``vlink_in`` or
``wr_group`` pin exceeds 1.08 fF. The top then ran to its first global
route (commit f9999a3, with the control pack and clock buffer changes as
well):

=======================================  ============  ============
Figure                                   Run top 38    Run top 39
=======================================  ============  ============
Buffers of the placement repair          7,002         5,201
Nets buffered by it                      3,112         2,061
Link nets with a top buffer              1,024         0
First global route overflow              626           518
Overflow on M6, M4, M2                   415, 108, 70  345, 115, 48
=======================================  ============  ============

The overflow that is left stands at the quadrants' inner corners beside the
centre channel (x = 118 to 120 and 132 to 141 um, in the channels beside
the rotator), on the group nets that spread across the centre line, and it
did not move. The estimated view gave the quadrant 165.0 ps of clock
insertion at SS against 201.3 ps for run quadrant 10's routed view, which
would have put the H-tree's quadrant taps about 36 ps early, so run top 39
was stopped after its global route and run top 40 started on the routed run
quadrant 11.

Run top 40
----------

Run top 40 (commit f9999a3) is the same flow on the routed run quadrant 11
and run rotator 14. Its first global route overflowed 515 times (M6 350, M4
88, M2 60, M7 12, M3 5). The router's congestion report
(``congestion.rpt``, overflow summed by region) shows where the 111 fewer
overflows came from:

==========================================  ============  ============
Region                                      Run top 38    Run top 40
==========================================  ============  ============
Over the quadrant rows                      369           180
Channels beside the rotator                 182           178
South station strip                         0             22
==========================================  ============  ============

The overflow along the quadrant rows halved with the detours gone, and
what is left there and in the rotator channels is the group spreading
across the centre line. The new overflow in the south strip comes from the
control pack change of the same commit range
(``insula_trf/control_packs.rst``). After the detailed router's fifth round
the markers at the west quadrants' east edges inside the quadrant rows
(16 in run top 38's fifth round) were down to 3, but 1,149 of the round's
1,409 markers stood in the south strip, 842 of them between x = 118 and
135 um, against 21 in the south strip in run top 38's fifth round.
