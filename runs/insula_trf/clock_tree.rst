insula_trf, H-tree and clock tree (run top 7)
=============================================

Run top 7 is the top's part of the first full pass. It was placed on commit
66fddfc (the repaired supply mesh) with views of the placed quadrant of run
quadrant 5 and the routed rotator of run rotator 5. The partition views share
one LEF outline from placement to routing, so only the Liberty views changed
after that. The clock tree step ran on commit 7bac36b with the quadrant's
Liberty views written from its global-route database (tree built, wires
estimated), through ORFS's ``do-cts`` so that the placement was kept. At 4
threads the step took about 6 minutes, of which the H-tree about one.

The H-tree has 14 buffers in the channels: root, centre, two bars, four
quadrant taps, the rotator branch and tap, and the logic branch with two
delay stages and its tap. The stock tree builder then built 208 buffers below
the logic tap. ``htree_report.tcl`` read the result one corner a session with
placement parasitics (``htree_4_cts_slow.rpt`` and ``htree_4_cts_fast.rpt``
here).

======================================  ==========  ==========  ==========
Figure                                  Slow        Fast        Budget
======================================  ==========  ==========  ==========
Quadrant taps, late arrival (ps)        170.0 to    103.9 to
                                        170.6       104.2
Rotator tap (ps)                        165.4       97.7
Logic tap, at htree_tap_logic/A (ps)    163.8       96.8
Tap spread (ps)                         6.8         7.4         20
Latest tap (ps)                         170.6       104.2       260 (slow)
Top logic, tap to register, mean (ps)   258.9       168.2
Top logic, tap to register, latest      354.7       249.0       300
Top logic registers, latest (ps)        506.9       339.2       595
All registers by the views, spread      232.1       175.6       100
======================================  ==========  ==========  ==========

The taps meet their budget with room, and the latest register is inside the
595 ps insertion budget. Two budgets fail. The top logic's own tree puts its
latest register 354.7 ps behind its tap, because the tree builder does not
balance the branches behind the top's seven clock gates against the 197
ungated registers. And the top logic's registers arrive about 50 ps after
the partitions' mean, which with the partitions' own spread gives 232 ps
between the earliest and the latest register of the design. The logic tap
may shift by only 5 ps from the quadrant taps, so the difference has to be
closed inside the top logic's tree: delay in front of the ungated branch and
a shallower gated tree are the next steps. The insertion setting of the step
is now 259 and 168 ps, from this report.

Timing repair after the tree left -75.4 ps at the slow corner on the scan
inputs of ``u_quadrant3``. That path exists only in the flow's own mode,
which times ``scan_en`` free at 1 ns, and it is not timed in func or shift.
It inserted 29 hold buffers.

An early sign-off run on the clock tree database (``signoff run
signoff/insula_trf.toml --early .../4_cts.odb``) passed lock, placement, sdc,
constrained and exceptions. The four-state reset simulation passed on the
assembled netlists (this top netlist with the routed partitions), and the
scan shift simulation ran on the same assembly.

Global route
------------

The global route of this database ran with ten congestion rounds at 4
threads. The router dropped the double-width rule of 13 clock nets one at a
time (GRT-0273) and started its ten rounds again after each, 84 rounds in
all, and it was stopped unfinished after 2.5 hours. Taking the rule off the
H-tree's nets once the tree is placed, or routing them first and fixing
their wires, would stop these restarts. No detailed route, GDS, extraction or full sign-off of the
top was made in this pass.

Run top 12: the top logic's tree
--------------------------------

In run top 10's sign-off the top logic's registers spread over about 100 ps at
the slow corner. The free control registers arrived at 0.377 ns and the gated
data registers at 0.474 ns, and since port budgets count from the mean
arrival, which the 4,600 data registers set, every input path into a control
register lost about 95 ps (``s_in_valid`` to the move-in index, -130.6 ps).
The gated registers sat two buffer levels, an ICGx1 and three tree levels
below the logic tap, 285 ps in all, against 190 ps for the free ones. The
free registers' own tree stood in the channel and reached back over the
quadrants to the north strip, which gave the 209 ps clock slew on the shape
registers after routing.

Commits c8d29e1 and 100c11b change the top logic's tree:

- The logic tap drives one feeder in each station strip, on the H-tree's
  wide rule. Each feeder drives its strip's clock gates, now ICGx5, and a
  root buffer for the strip's free registers, so the tree builder works
  inside each strip. The reset port register between the strips gets a root
  of its own on the logic tap.
- After the tree, ``balance_logic_clock.tcl`` moves registers that arrive
  more than 25 ps after the median to the nearest leaf of their own gate's
  tree, then adds BUFx2 stages ahead of every top-most subtree whose
  registers all arrive more than 12 ps early, measuring again after each
  round.
- The repair after the tree may insert buffers up to 40% of the instances.
  The default cap stopped its hold pass at 3,495 buffers (RSZ-0060).

Run top 12 is the clock tree stage of these commits on run top 10's placement
(work folders, 3 threads; the figures are the flow's own, with placement
wires, at the slow corner):

======================================  ==============  ==============
Figure                                  Run top 10      Run top 12
======================================  ==============  ==============
Top registers' clock arrival (ps)       380 to 506      410.4 to 443.1
Stages added by the balance             none            55
Setup after the repair (ps)             -108.1 (382)    -55.9 (12)
Hold after the repair (ps)              +7.7            +15.0
Hold cells                              6,100           5,374
======================================  ==============  ==============

The setup misses left in the flow's own mode are ``scan_en`` paths into the
quadrants, which the sign-off modes hold constant. Three north station data
registers on one long-wire leaf moved to a leaf 10 to 13 um away. The tree
has not been routed in this form; the top of the full ``make signoff`` run
is its first route.
