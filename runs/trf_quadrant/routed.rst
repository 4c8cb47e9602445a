trf_quadrant, first full pass (run quadrant 5)
==============================================

Run quadrant 5 is the quadrant's first run from RTL to GDS, on commit
fdb6859: scan swap and stitching, the bank clock branch 40 ps ahead of the
registers, folded group pins, timing repair after the tree, and routing. The
first detailed route ran at 4 threads beside the rotator and was stopped after
1 h 50 min in its third round (1,445 violations after the second). It was run
again from the same global route at 11 threads (``do-5_2_route``), which took
63 minutes to reach 0 violations. Sign-off then ran in full with ``signoff run
signoff/trf_quadrant.toml --record -j 4`` in 20.7 minutes.

.. image:: routed.png

Before sign-off, the routed database had five nets renamed
(``bank_clock_root`` and ``bank_clock_pair0`` to ``3`` became ``..._net``),
and ``6_final.v`` was written again from it without the physical-only cells.
``post_cts.tcl`` had given each branch net the name of its buffer, which
Verilog refuses, so the scan shift simulation could not be built. The script
names them apart since commit 6ae8fae. The rename touches names only, no
wire or cell.

Results
-------

==================================  ========================  ======================
Figure                              Value                     Target
==================================  ========================  ======================
Setup slack, func, SS / TT / FF     -26.6 / +89.8 / +135.3    0 or more
Hold slack, func, SS / TT / FF      +18.4 / +17.4 / +11.7     0 or more
Setup slack, shift, SS              +6,146.2                  0 or more
Clock latency, SS (mean)            311.1 ps                  300 ps (plan)
Clock skew                          37.5 ps                   100 ps
Clock slew, worst pin               47.9 ps                   60 ps
Bank clock branch                   50.5 ps ahead             40 ps (plan)
Router violations                   0                         0
DRC violations                      0 (13,022 stock markers)  0
Placed utilisation (project)        51.99%                    52% +- 2
SLVT share (final)                  13.1% of 21,630 cells     35% at most
Hold buffers (flow logs)            2,150 at the tree,        under 10% of area
                                    79 at global route
Static IR drop (sign-off)           1.29% VDD, 1.27% VSS      1% (partition share)
Power, workload                     58.6 mW, of it macros     n/a
                                    44.1 mW
Mutants, all / control              86.7% / 90.0%             85% / 70%
Scan shift (``check-scan``)         4 chains of 821 to 822,   every chain
                                    3,285 flops               returns its pattern
==================================  ========================  ======================

What failed on the design:

* ``slack``: setup -26.6 ps at SS, from ``vlink_in[81]`` to
  ``g_bank[2].u_bank.write_data[17]`` (5 endpoints, -48.4 ps in all), and
  -4.4 ps from ``hlink_out[39]``'s register to its port (2 endpoints). Both
  are link paths across the quadrant, whose input budget is 400 ps.
* ``electrical``: 91 pins over the 0.32 ns slew limit at SS, worst 0.39 ns
  (``_27192_/A2``), and six scan ports without a buffer, as in the rotator.
* ``ir``: 1.29% on VDD against the partition's 1%. Sign-off counts the
  macros at their Liberty power (44.1 mW for eight, about 5.5 mW each), not
  at the specification's 2 mW.

Every other failing check failed only on a pending row that still said "not
run". Gate-level simulation, equivalence, the RTL match, structure,
crossings, placement, grid, routing, LVS tracing, parasitics and constraints
all passed on this layout.

Run quadrant 6: slew margin, setup margin and denser M5 straps
--------------------------------------------------------------

Run quadrant 6 (commit 8aa9706, same RTL and outline) carries three changes
for the misses of run quadrant 5. Every slew repair aims 20% below the limit
(``SLEW_MARGIN``), because the 95-load net ``net3463`` of a placement buffer
came out of detailed routing at 0.39 ns where the global-route estimate had
been under 0.32 ns. Setup repair after global routing keeps 30 ps of margin
(``SETUP_SLACK_MARGIN``), because the link-input paths ended at +1.5 ps in the
flow and at -26.6 ps in sign-off. The M5 straps stand at a 2.7 um pitch
instead of 5.4 um, because they alone feed the rows under the lowest reserved
M6 band, where the worst drop sat. The run went to GDS in a work folder of
its own at 4 threads beside the top's detailed route. Detailed route, fill,
final report and GDS took 4 h 15 min at that thread count, and the router
ended its 64 rounds with one marker.
Sign-off ran with a copy of the configuration whose three file paths point at
that work folder under ``build/`` (not committed).

==================================  ====================  ====================
Figure                              Quadrant 5            Quadrant 6
==================================  ====================  ====================
Setup slack, func, SS / TT / FF     -26.6 ps (SS)         +2.0 / +105.9 /
                                                          +147.4 ps
Hold slack, func, SS / TT / FF      +18.4 / n/r / +11.7   +13.8 / +16.1 /
                                                          +10.6 ps
Pins over the 0.32 ns slew limit    91 (SS)               16 (SS), 25 (FF),
                                                          worst 0.331 ns (SS)
Clock slew, worst pin (TT)          47.9 ps               71.2 ps, 7 pins
Clock latency (SS) / skew           311 / 37.5 ps         308.7 / 37.7 ps
Static IR drop (sign-off)           1.29%                 0.66%
DRC / router markers                0 / 0                 0 / 1 (M4 spacing
                                                          at a bank macro)
Placed utilisation (project)        51.99%                51.99%
SLVT share (project)                13.1%                 13.5% of 21,516
Cell area (sign-off)                3,016 um2             3,001 um2
Mutants, all / control              86.7% / 90%           86.7% / 90%
==================================  ====================  ====================

Setup and IR drop close. The slew misses fall from 91 to 16 pins, still on
the loads of one placement buffer, so a 20% margin at global route is not
quite enough for that net. Two new misses appear: one router marker that the
last 20 rounds did not remove, and 71.2 ps of clock slew on seven link
output registers behind the vertical link clock gate at TT. Sign-off ends
SIGNOFF FAIL on those, on the record figures (``runs/signoff.csv`` still holds
run quadrant 5) and on the pending rows that this run no longer needs. The
top does not use this run yet.

Run quadrant 7: stray clock sinks, fanout and the banks' pin strips
--------------------------------------------------------------------

Run quadrant 7 reruns run quadrant 6 from its placement (clock tree to GDS at
4 threads, 2 h 49 min, in a work folder of its own) with three changes of
commit 886636d, and sign-off ran on it in full.

- Clock slew. One leaf of the vertical link clock gate,
  ``clkbuf_leaf_2_u_link_select.u_vlink_gate.gated_clk`` at x = 65.9 um,
  drove 23 sinks from x = 13 to 93 um; the seven pins over 60 ps at TT were
  its far ones (66.3 ps at ``vlink_out[15]``). ``post_cts.tcl`` moves a sink
  more than 20 um from its leaf buffer to a leaf of the same tree and depth at
  less than half the distance (21 sinks moved).
- Slew. ``net3460`` (``place3461``, BUFx10, 76 loads over 35 um, driven from
  its east end) routed as 99 um of M2 and M3 and reached 0.331 ns at SS
  against 0.153 ns on the placement estimate, and 44 nets had more than 64
  loads. ``post_cts.tcl`` sets a fanout bound of 48 for the flow's repairs,
  which split 112 nets with 222 buffers. Sign-off reads the committed SDC and
  sees no fanout bound.
- Router marker. The macro leaves M4 open in a 0.1 um strip along each side
  edge, and the router dropped a via from M5 into bank 6's strip, 39 nm from
  the macro's M4 obstruction (``Metal Spacing`` on M4 at (82.942, 60.528)),
  which it could not clear in 60 rounds. ``pre_cts.tcl`` closes M5 over every
  strip (15 obstructions, cut around the straps that cross a strip). The same
  pattern came back as an M4 short inside bank 5 and held from round 5 to
  round 19, so this is not shown to be a sure fix.

==================================  ====================  ====================
Figure                              Quadrant 6            Quadrant 7
==================================  ====================  ====================
Setup slack, func, SS / TT / FF     +2.0 / +105.9 /       -0.6 / +107.0 /
                                    +147.4 ps             +147.9 ps
Hold slack, func, SS / TT / FF      +13.8 / +16.1 /       +14.0 / +16.1 /
                                    +10.6 ps              +11.4 ps
Clock slew (TT)                     71.2 ps, 7 pins       44.3 ps
Latency / skew / port skew (SS)     308.7 / 37.7 /        310.7 / 39.0 /
                                    21.1 ps               22.3 ps
Pins over the 0.32 ns slew limit    16 (0.331 ns)         0
Router markers / DRC                1 / 0                 0 / 0
Static IR drop                      0.658%                0.662%
Cell area (sign-off)                3,001 um2             3,041 um2
Detailed route                      64 rounds, 4.2 h      20 rounds, 2.6 h
==================================  ====================  ====================

The one new miss is setup at SS, -0.6 ps on ``vlink_in[94]`` to
``g_bank[2].u_bank.write_data[30]``, the link-input path that run quadrant 5
missed by 26.6 ps, ending in an AOI211x1 that drives 16 fF at 0.267 ns of
slew. The flow's slack after global routing was +29.5 ps. The three changes
were not run apart, so which one moved it is not known. The M5 obstructions
also close about 0.2 um of M5 where two banks stand back to back, since they
cover the strips on the edges without pins as well; limiting them to the pin
edges was not tried. Sign-off also fails ``record`` (run quadrant 5's row) and
flags the pending rows that no longer fail, which this commit removes.

Runs quadrant 8 and 9: the full run and the setup ECO
-----------------------------------------------------

Run quadrant 8 is the quadrant of the full ``make signoff`` run from a clean
clone of commit c427e4b (11 threads, beside the rotator at 4). It built the
quadrant from synthesis to GDS in 1 h 42 min, the detailed route in 20
rounds, and came out equal to run quadrant 7 in every sign-off figure: setup
-0.6 ps at SS on ``vlink_in[94]`` to ``g_bank[2].u_bank.write_data[30]``,
everything else passing but the record. The flow is repeatable from
synthesis at a different thread count.

The flow's slack after global routing was +29.5 ps on that path, and no
repair runs after detailed routing, so ``eco_setup.tcl`` now runs before the
final report (commit d30b781). It extracts the routed wires in a
separate OpenROAD session, reads the SPEF, and moves the logic cells of every
path under a 5 ps margin one flavour faster (RVT to LVT, LVT to SLVT). A
cell's flavours share its layout, so no wire moves. Two details decided the
script's form: ``repair_timing -sequence vt_swap`` crashed on the routed
database (``VTSwapSpeedMove::replaceCell``), and extracting inside the final
report's own session altered the wires that the final database and DEF then
held (a first try, run quadrant 9a, failed sign-off's routing, DRC and LVS
with 12,162 router markers, most of them M2 to M5 minimum area and corner
spacing, and 10,136 DRC markers).

Run quadrant 9 is run quadrant 8's routed database through the new final
stage (``do-6_report do-gds`` in the build folder, 3 threads, about 4
minutes). The script swapped 10 cells in one round, and the flow's slack went
from +0.5 ps to +6.8 ps, hold unchanged at +10.3 ps. Sign-off
(``signoff run signoff/trf_quadrant.toml --record``, 4 threads, 22 minutes):

==================================  ====================  ====================
Figure                              Quadrant 8            Quadrant 9
==================================  ====================  ====================
Verdict                             FAIL (slack, record)  PASS
Setup slack, func, SS / TT / FF     -0.6 / +107.0 /       +5.7 / +107.0 /
                                    +147.9 ps             +147.9 ps
Hold slack, func, SS / TT / FF      +14.0 / +16.1 /       +14.0 / +16.1 /
                                    +11.4 ps              +11.4 ps
Clock slew (TT)                     44.3 ps               44.3 ps
Router markers / DRC                0 / 0                 0 / 0
Static IR drop                      0.662%                0.662%
Cell area (sign-off)                3,041 um2             3,041 um2
==================================  ====================  ====================

The top of the full run was built on run quadrant 8's views, before the ECO.
