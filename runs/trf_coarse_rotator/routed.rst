trf_coarse_rotator, first full pass (run rotator 5)
===================================================

Run rotator 5 is the first to go from RTL to GDS, on commit fdb6859, with
``make trf_coarse_rotator-final`` at 6 threads (``ROTATOR_CORES``) while the
quadrant ran beside it at 4. The flow swaps every flop for an ``SDFH`` cell in
the floorplan, stitches four chains after global placement, builds the stock
clock tree and repairs timing from ``post_cts.tcl``. Sign-off then ran in full
with ``signoff run signoff/trf_coarse_rotator.toml --out
build/signoff/trf_coarse_rotator -j 4`` in 20.5 minutes.

.. image:: routed.png

Results
-------

==================================  ======================  ====================
Figure                              Value                   Target
==================================  ======================  ====================
Setup slack, func, SS / TT / FF     +2.2 / +73.9 / +111.8    0 or more
Hold slack, func, SS / TT / FF      -11.2 / -3.5 / -1.4      0 or more
Setup slack, shift, SS              +6,391.8                0 or more
Clock latency, SS (mean)            254.8 ps                300 ps (plan)
Clock skew                          39.8 ps                 100 ps
Clock slew, worst pin (TT)          72.2 ps                 60 ps
Router violations                   0                       0
DRC violations                      0 (9,204 stock markers) 0
Placed utilisation (project)        52.02%                  50% +- 2
SLVT share (final)                  33.7% of 24,972 cells   35% at most
Hold buffers (flow logs)            1,606 at the tree,      under 10% of area
                                    73 at global route
Static IR drop (sign-off)           0.91%                   1% (partition share)
Power, workload                     18.4 mW                 n/a
Mutants, all / control              86.7% / 65.0%           85% / 70%
Scan shift (``check-scan``)         4 chains of 640 to      every chain
                                    641, 2,561 flops        returns its pattern
==================================  ======================  ====================

Sign-off failed. Most failing checks failed only on the pending list, whose
rows still said "not run" (sign-off fails a row under which nothing fails).
What failed on the design:

* ``slack``: one hold miss of 11.2 ps at SS, from ``scan_in[0]`` straight to
  ``wr_group0[0]$_DFF_P_/SI``. The flow buffered the ports before the chains
  existed, so the first flop of each chain sat on the port net.
* ``electrical``: ``port_buffers`` found ``scan_in[0]``, ``scan_in[3]``,
  ``scan_out[0]``, ``scan_out[1]`` and ``scan_out[3]`` with no buffer, for
  the same reason. 29 pins are 12 ps over the 0.32 ns slew limit at FF.
* ``clocks``: 12 of 2,561 clock pins see 72 ps of slew at TT against 60.
* ``mutants``: 13 of the 20 control mutants are caught. The survivors hold a
  clock gate's enable at 1 or drop the reset from an enable. The top bench
  cannot see them, because the top registers every rotator output again.
* ``record``: ``runs/signoff.csv`` has no row yet.

Fixes that followed
-------------------

The stitch script now buffers each scan port (commit 79db499), which answers
the hold miss and ``port_buffers``. A bench of the rotator's own, written from
its port table, is to catch the gate-enable mutants. The clock slew needs a
tighter cluster diameter in the tree and has not been rerun.

Run rotator 6
-------------

Run rotator 6 rebuilt the rotator from a clean folder on commit 65d5d37, with
the scan ports buffered by the stitch and the rotator's own bench, at 6
threads (detailed route 40 minutes). Sign-off with ``--record`` took 15
minutes and left one item open.

==================================  ====================  ====================
Figure                              Rotator 5             Rotator 6
==================================  ====================  ====================
Setup slack, func, SS               +2.2 ps               +20.8 ps
Hold slack, worst corner            -11.2 ps              +12.3 ps (FF)
Scan ports without a buffer         5                     0
Pins over the 0.32 ns slew limit    29 (FF)               0
Clock slew, worst pin (TT)          72.2 ps, 12 pins      69.4 ps, 8 pins
Mutants, all / control              86.7% / 65.0%         93.3% / 90.0%
Static IR drop (sign-off)           0.91%                 0.94%
DRC violations                      0                     0
Hold buffers (project)              5.80%                 5.72%
Placed utilisation (project)        52.02%                52.03%
Cell area                           2,953 um2             2,945 um2
==================================  ====================  ====================

The only miss is the clock slew at the move-out registers, which stays open
with its row in ``signoff/pending``, together with the utilisation, 2 points
over 50%.

Run rotator 7
-------------

Run rotator 7 repeats rotator 6 from its placed database (the placement is
unchanged) with the clock tree's sink clusters held to 25 um and 20 sinks
(``CTS_CLUSTER_DIAMETER``, ``CTS_CLUSTER_SIZE``, commit 9ec599f's
configuration), at 4 threads: clock tree 1 minute, global route 5, detailed
route 21 rounds to 0 violations, then the final
report and GDS (about 80 minutes). Its largest detailed-route round held 24 GB. Sign-off with
``--record`` took 21 minutes and ended SIGNOFF OPEN, with one item open.

==================================  ====================  ====================
Figure                              Rotator 6             Rotator 7
==================================  ====================  ====================
Setup slack, func, SS / TT / FF     +20.8 ps              +16.2 / +81.9 /
                                                          +120.2 ps
Hold slack, func, SS / TT / FF      +12.3 ps (FF)         +26.2 / +19.6 /
                                                          +13.8 ps
Clock slew, worst pin               69.4 ps, 8 pins (TT)  50.6 ps (passes 60)
Clock latency (SS) / skew           n/r                   258.5 ps / 37.8 ps
Pins over the 0.32 ns slew limit    0                     38 (SS), 37 (TT),
                                                          44 (FF)
Static IR drop (sign-off)           0.94%                 0.94%
DRC / router violations             0 / 0                 0 / 0
SLVT share (project)                33.7%                 33.7% of 24,932
Hold buffers (project)              5.72%                 5.68%
Cell area                           2,945 um2             2,962 um2
==================================  ====================  ====================

``routed.png`` now shows run rotator 7's routed layout.

The clock slew closes. The new miss is the data slew on the loads of one
net, ``net8450``: a BUFx10 buffer from the repair after placement drives 88
loads, and the worst load sees 0.365 ns at SS. Run rotator 6 came from the
same placement without this miss, so the repairs after the clock tree and the
global route split the net there and not here; the reason was not looked
into. A post-route repair of that net, or a fanout bound for the repair after
placement, is the next step. The partition views of the top were written
again from this run; the abstract and its M6 blockage came out the same
apart from their header line.

Runs rotator 8 and 9: 86 rows and the slew margin
-------------------------------------------------

Run rotator 7's placement put 2,737 um2 of cells in 84 rows, 52.0% against the
50% target (within 2 points). Runs rotator 8 and 9 give the rotator 86 rows,
and every slew repair of the flow now aims 20% below the limit
(``SLEW_MARGIN``), because long placement-buffer nets came out of detailed
routing 15 to 20% slower than the global-route estimate that the repairs had
judged (``net8450`` in run rotator 7, ``net3463`` with 95 loads in run
quadrant 5). Both ran in a work folder of their own (``build/trial``) at 4
threads beside the top's detailed route, so the top's views still come from
run rotator 7.

Run rotator 8 (commit 8aa9706, die 24.30 um tall) was stopped in detailed
routing after 16 rounds at 263 markers, all at the north edge (y = 23.76 to
23.85 um): M5 spacing between the north pins' wires and the VSS straps' ends,
with V4 cut spacing and M4 end-of-line markers beside them. Only the grid
phase had changed there. The north edge moved 0.54 um, which is 11.25 pitches
of the 0.048 um M4 track grid, so the pins' ends and the strap ends fell a
quarter track from where run rotator 7 had them. Run rotator 9 (commit
8fc2913) keeps 86 rows and makes the north margin one track wider than the row
pair, a die 24.336 um tall, so that the north edge keeps its old place on the
M4 grid. It routed to 0 markers.

Sign-off ran on run rotator 9 with a copy of the configuration whose three
file paths point at the work folder under ``build/`` (not committed):

==================================  ====================  ====================
Figure                              Rotator 7             Rotator 9
==================================  ====================  ====================
Setup slack, func, SS / TT / FF     +16.2 / +81.9 /       +12.8 / +70.5 /
                                    +120.2 ps             +103.3 ps
Hold slack, func, SS / TT / FF      +26.2 / +19.6 /       +24.3 / +18.3 /
                                    +13.8 ps              +11.5 ps
Pins over the 0.32 ns slew limit    38 (SS)               0 (worst 0.29 ns)
Clock slew, worst pin (TT)          50.6 ps               87.6 ps, 4 pins
Clock latency (SS) / skew           258.5 / 37.8 ps       257.1 / 46.5 ps
Static IR drop, VDD / VSS           0.94%                 1.079% / 0.956%
DRC / router violations             0 / 0                 0 / 0
Placed utilisation (project)        52.03%                50.83%
SLVT share (project)                33.7% of 24,932       33.6% of 24,969
Cell area (sign-off)                2,962 um2             2,966 um2
==================================  ====================  ====================

The slew margin closes the data slew and the outline closes utilisation. Run
rotator 9 fails sign-off on two new items: four clock pins at the
``rd_slice[490]`` end of one leaf see 87.6 ps at TT, and VDD drops 1.079% at
the core's north-east corner (231.3, 23.5 um), 0.08 points over the
partition's 1%. Its record figures (die and core area) also differ from
``runs/signoff.csv``, which still holds run rotator 7. Neither new miss was
looked into further in this run.

Runs rotator 10 and 11: clock leaves, strap centring and M2 to M5
-----------------------------------------------------------------

The tree builder scales its cluster diameter by the short side of each clock's
sink region, which is 4 to 20 um in the rotator, so ``CTS_CLUSTER_DIAMETER``
bounded nothing and only the 20-sink size limit held::

    [INFO CTS-0024]  Normalized sink region: [(5.32663, 7.81881), (165.362, 11.6084)]

In run rotator 9 ``clkbuf_leaf_49_read_clock`` drove 20 sinks from x = 86.5
to 211.4 um, and its far registers saw 87.6 ps of clock slew at TT.
``post_cts.tcl`` now cuts every leaf wider than 50 um at its widest gaps and
gives each part a buffer of its own on the same parent net (13 leaves, 15
buffers). The VDD drop of 1.079% sat at the north-east corner, which the last
M5 pair, 4.7 um inside the east edge, fed from one side only. ``pdn.tcl``
centres the 43 M5 pairs across the width (offset 2.412 um instead of 0.3 um,
on the same M5 track phase).

Run rotator 10 proved both changes in a work folder of its own, from the
floorplan at 4 threads (74 minutes, detailed route 56 minutes to 0 markers).
Run rotator 11 is the rotator rebuilt from synthesis in the build folder on
commit 4a9084f, which adds routing on M2 to M5 only: run rotator 9 drew 1 um
of signal wire on M6, so all of M6 but the supply straps is left to the top's
group crossing (``bands.tcl`` reserves it). The flow took 49 minutes at 6
threads. Sign-off ran in full on run rotator 11 (21 minutes at 3 threads).

==================================  ====================  ====================  ====================
Figure                              Rotator 9             Rotator 10            Rotator 11
==================================  ====================  ====================  ====================
Setup slack, func, SS / TT / FF     +12.8 / +70.5 /       +10.7 / +80.6 /       +16.3 / +77.7 /
                                    +103.3 ps             +117.1 ps             +109.0 ps
Hold slack, func, SS / TT / FF      +24.3 / +18.3 /       +28.3 / +19.9 /       +17.1 / +15.0 /
                                    +11.5 ps              +11.1 ps              +6.3 ps
Clock slew, worst pin (TT)          87.6 ps, 4 pins       28.8 ps               31.3 ps
Port skew (SS)                      28.6 ps               22.2 ps               36.7 ps
Pins over the 0.32 ns slew limit    0                     0                     5 at FF (0.321 ns)
Static IR drop, VDD / VSS           1.079% / 0.956%       0.789% / 0.747%       0.762% / 0.735%
DRC / router markers                0 / 0                 0 / 0                 0 / 0
==================================  ====================  ====================  ====================

The setup figures are sign-off's worst of its setup and output setup items.
Run rotator 11 fails sign-off on ``record`` only (its die and core differ from
the row that ``runs/signoff.csv`` holds for the 84-row outline), and its
electrical check is open on the pending row: five loads of one placement
buffer (``place8347``, BUFx10, 103 loads) see 0.3211 ns at FF, 1.1 ps over the
limit, although the repairs judged the net 20% below the limit on estimated
wires.

Run rotator 12 adds a fanout bound of 32 for the flow's repairs (commit
ad7796e, in a work folder, 63 minutes at 5 threads), which the SDC applies in
the flow only. It passes every sign-off check but ``record``: setup +24.4 ps
at SS, hold +12.4 ps at FF, worst data slew 0.236 ns (FF), clock slew 27.1 ps
at TT, port skew 25.9 ps, IR 0.771% on VDD and 0.736% on VSS, DRC and router
clean. The buffers that the bound adds at placement raise the placed
utilisation from 50.83% to 51.10%, inside the 50% +- 2 target. The sign-off
run named as the rotator's own configuration and run with ``--record`` ended
SIGNOFF PASS and wrote the rotator's row of ``runs/signoff.csv``.

Run rotator 13: the full run
----------------------------

Run rotator 13 is the rotator of the full ``make signoff`` run from a clean
clone of commit c427e4b, built at 4 threads beside the quadrant. It took 1 h
16 min from synthesis to GDS and its sign-off run (4 threads) ended SIGNOFF
PASS with run rotator 12's figures: setup +24.4 ps at SS, hold +12.4 ps at FF,
clock slew 27.1 ps, static drop 0.771%, no router or DRC marker.
