trf_quadrant synthesis and placement
====================================

The bank quadrant was synthesised at full size and placed through detailed
placement with ``make trf_quadrant-place`` (``FLOW_CORES=4``). The database is
``build/trf_quadrant/results/asap7/trf_quadrant/base/3_place.odb``. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the macros, 30 ps
setup uncertainty and ideal clocks, on placement parasitics.

.. image:: placed.png

In the picture the banks stand along the north edge (hatched), the reserved M6
bands are shaded, and the horizontal and vertical bars are the M6 and M5 straps.

Synthesis
---------

Counts are from Yosys before the scan swap. Standard-cell area leaves out the
eight macros (2247.2 um2). ``PENDING_DEPTH`` 3 and 6 were trial runs with a
scratch override only.

=============  ======  =====  ==================
PENDING_DEPTH  Cells   Flops  Cell area (um2)
=============  ======  =====  ==================
3              14,195  2,301  1,699.8
4 (RTL)        15,845  2,629  1,884.4
6              17,915  3,285  2,222.4
=============  ======  =====  ==================

At depth 4 the cells include 1,327 buffers (100.1 um2), 2,798 inverters, one
tie cell and 44 clock gates. Each pending-write entry adds 328 flops. The swap
to ``SDFHx1`` adds 191.7 um2. Synthesis takes about 1 min 45 s.

Outline
-------

The first placement held 2,259 um2 of cells, taps and buffers. With the macros
at 52% that asks for 8,667 um2 of core. The width is the macro band
(98.86 um, four pairs of 2 x 8.36 um with a 7.99 um slot) plus 10.2 um at the
link edge, so 109.08 um. The height is 8,667 / 109.08 = 79.46 um, rounded to
294 rows (79.38 um). A 0.54 um ring keeps the pins clear of the core straps, so
the die is 110.16 x 80.46 um.

With two quadrants and a 12 um channel across, and 6 um at each side, the top
is 244.3 um wide. Down the top, 2 x 80.46 um plus the 78 um of strips, channels
and rotator gives 238.9 um, which is within 6 um of square.

Runs
----

=====  ===============  =====  ===============  ==========  ========  =========
Run    Core (um)        Util.  WNS / TNS (ps)   Func worst  Overflow  Run time
=====  ===============  =====  ===============  ==========  ========  =========
1      109.08 x 82.08   50.3%  0 / 0            +171.8      0         5 m 46 s
2      109.08 x 79.38   52.7%  -69.5 / -12,998  -69.5       0         7 m 54 s
3      109.08 x 79.38   52.0%  0 / 0            +116.6      0         8 m 12 s
4      109.08 x 86.40   51.6%  0 / 0            n/r         n/r       13 m 10 s
=====  ===============  =====  ===============  ==========  ========  =========

Run 4 is the first at ``PENDING_DEPTH`` 6, the value now set in the RTL
because it comes nearest the planned 21,000 cells (17,915 cells, 3,285 flops
after synthesis). The core grew by 26 rows to keep 52%, the budgets for
``wr_group`` and the link inputs were widened to 350 and 400 ps so that the
neighbour's output budget of 700 ps leaves 50 to 100 ps for the wire, and the
flow's worst slack is +70.9 ps. The func-only slack and a global route were not
run (n/r) on this run. The picture above is run 4.

WNS and TNS are from the flow constraints, where ``scan_en`` is free. "Func
worst" is the worst setup slack with ``scan_en`` held low. Overflow is from a
global route of the placed database (M2 to M6). Run times for runs 2 and 3
include synthesis and floorplan.

Strap budget
~~~~~~~~~~~~

Sign-off refuses a full false path on ``quadrant_id``::

    fail inputs: 2 inputs are cut in every mode (give an asynchronous one a set_max_delay): quadrant_id[0], quadrant_id[1]

Run 2 gave the strap the 550 ps command budget instead. The strap selects the
link edge for all 448 link registers and sets every bank number, and 520
endpoints failed::

    550.0  550.0 v input external delay
     52.3  609.7 v input229/Y (BUFx12_ASAP7_75t_R)
    ...
     96.9  935.4 ^ place4397/Y (BUFx2_ASAP7_75t_L)
   1010.6        u_link_select.vlink_out[162]$_DFF_P_/D    -69.5 slack (VIOLATED)

The strap never changes, so it is now taken as settled 40 ps after every edge
(3 ns in shift). Run 3 has no failing endpoint, and the strap paths keep
250 ps of slack.

Output budgets
~~~~~~~~~~~~~~

In run 1 the group and link outputs reached their pins 133 to 182 ps after the
clock. At an output budget of 600 ps a link output may arrive at 370 ps, which
leaves the neighbour's 350 ps input budget no time for the wire between them.
The outputs now have 700 ps outside, so an output arrives by 270 ps and about
50 ps remain for the wire across the channel or the rotator. Run 3 meets this
with 117 ps to spare.

Routability
~~~~~~~~~~~

In run 1 the placer's congestion estimate ran 17 rounds and ended with "could
not reach target", while a global route of the same placement had no overflow
and its busiest layer (M3) at 44%. Run 3 places without the routability rounds
(``GPL_ROUTABILITY_DRIVEN = 0``). Its global route again has no overflow, with
M3 at 41%, and global placement took 1 min 58 s instead of 3 min 6 s.

Worst paths of run 3
--------------------

===================================  ===================================  ======
Start                                End                                  Slack
===================================  ===================================  ======
``rd_group[120]$_DFF_P_``            ``rd_group[120]`` (output, 700 ps)   +116.6
``vlink_out[112]`` register          ``vlink_out[112]`` (output)          +135.1
``g_bank[7].u_bank.read_word_e3``    ``u_link_select.hlink_out[212]``     +152.5
``hlink_in`` (input, 350 ps)         ``g_bank[6].u_bank.write_data[11]``  +156.1
``g_bank[1].u_bank.u_sram.u_macro``  ``u_link_select.hlink_out[39]``      +411.8
===================================  ===================================  ======

The register path runs from the read address copy through the forwarding
compare and the forward multiplexer to the read link register. In the flow the
worst slack (+90.7 ps) is ``scan_en`` to the scan enables, which exists only
while ``scan_en`` is free.

Pins
----

Every signal pin is placed by ``flow/trf_quadrant/pins.tcl`` on every second
M5 track of the south edge and every third M4 track of the east edge. From
west to east the south edge carries, for each bit ``k`` from 0 to 119:
``rd_group[k]``, ``wr_group[k]``, ``vlink_out[k]``, ``vlink_in[k]``. Then come 23
control pins, ``clk`` at x = 55.068 um (the middle), 24 more control pins, and
bits 120 to 255 in the same order (bits 224 and up have no link pins). The east
edge carries ``hlink_out[k]`` and ``hlink_in[k]`` from south to north. M4 was
chosen there because the quadrant has no supply wiring on M4, so every track at
the edge is free, and the link crosses the 12 um channel as a straight M4 run.

Reserved M6 bands
-----------------

Each band is a ninth of the core height and starts at the bottom of a third.
They hold 413 of the 1,240 M6 tracks (33.3%), with no partition strap or wire.

====  =======================
Band  y in the R0 frame (um)
====  =======================
0     0.560 to 9.392
1     26.992 to 35.824
2     53.488 to 62.256
====  =======================

Checks
------

``flow/common/check_floorplan.py`` passes on run 3, and
``flow/common/tests/test_check_floorplan.py`` sees it fail on a raised
utilisation target, a wrong link pin layer, ``MAX_ROUTING_LAYER = M7``, a
turned macro and a missing database. An early sign-off run on the placed
database passed lock, placement, exceptions, constrained and sdc in both modes.
That run used a configuration with the two modes and the port budgets as
``[[timing.port]]`` entries, which the level's sign-off configuration does not
yet hold.

Not yet done
------------

Hold is not repaired before the clock tree. At the fast corner 18 endpoints
miss by up to 4.2 ps, all at macro write address pins
(``g_bank[5].u_bank.u_sram.u_macro/waddr_in[1]``). The macro clock pins are to
hang on an early branch of the register tree, about 40 ps ahead, to give those
pins their hold without many buffers. The flow will disconnect ``rclk`` and
``wclk`` of the eight macros before clock tree synthesis and join them to that
branch after it. Scan chains are not stitched, and clock tree, routing, IR drop
and sign-off timing have not been run.
