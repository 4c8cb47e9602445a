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

H-tree tap spread: routed allowance (run top 14)
------------------------------------------------

Flat timing of run top 13 read the six taps 30.7 ps apart at the slow corner
and 31.1 ps at the fast one, although the tuning at the clock tree stage had
put them 3.2 ps apart. Timed on the same database, the quadrant taps came out
of routing 26 to 33 ps later than the stage's placement estimate (the bars'
long M6 wires, and each quadrant's own wire from its clock pin to its first
buffer, which the flat check includes), the rotator and logic taps only 4 to
9 ps later::

   tap         estimate (slow, fast)   flat, routed (slow, fast)
   quadrant0   176.8  107.7            209.0  140.6
   quadrant1   176.5  107.6            203.9  136.6
   rotator     177.2  104.8            183.5  114.2
   logic       174.0  102.3            178.3  109.5

``clock_tree.tcl`` now adds each tap's difference (``HTREE_ROUTED_DELAY``,
from run top 13) to every arrival it tunes on, so the taps are matched as the
flat check will read them. ``HTREE_LOGIC_INSERTION`` was refreshed to the
logic's routed insertion below its tap (268 and 175 ps). Run top 14's tree
stage reported::

   clock_tree: quadrant taps x16f, mean 202.9 ps
   clock_tree: rotator branch x4, 2 delay stages, tap x24, 6.8 ps off target
   clock_tree: logic branch x16f, 4 delay stages, tap x16f, 6.2 ps off target
     slow: spread 8.0 ps, latest tap 214.1 ps
     fast: spread 12.7 ps, latest tap 140.0 ps

======================  ===============  ===============
Flat timing             Run top 13       Run top 14
======================  ===============  ===============
Tap spread, slow        30.7 ps          3.5 ps
Tap spread, typical     30.6 ps          9.7 ps
Tap spread, fast        31.1 ps          15.4 ps
Latest tap, slow        209.0 ps         252.6 ps
Insertion, slow         489.0 ps         544.7 ps
Skew, slow              77.1 ps          76.9 ps
======================  ===============  ===============

The allowance is a measured offset of one routed run and holds only while the
bars route as they did; the fast corner has 4.6 ps left. The later taps
raised the insertion delay by 56 ps, still under 595 ps.

Run top 25
----------

Run top 25 kept the same allowance, and its tree stage matched the taps as in
run top 14 (8.0 ps of spread at the slow corner with the allowance). Flat
timing of the routed top then read a tap spread of 65.8 ps at SS, 69.5 ps at
TT and 71.9 ps at FF, and a skew of 103.6 ps:

======================  ===============  ===============
Tap arrival, slow       Run top 14       Run top 25
======================  ===============  ===============
``u_quadrant0/clk``     250.4 ps         251.3 ps
``u_quadrant1/clk``     252.2 ps         212.6 ps
``u_quadrant2/clk``     251.8 ps         213.5 ps
``u_quadrant3/clk``     249.1 ps         277.8 ps
``u_coarse_rotator``    252.6 ps         215.3 ps
``htree_tap_logic``     249.4 ps         212.0 ps
======================  ===============  ===============

The tree's nets were routed differently. In run top 25 the root is 126 um
long (205 um in run top 14) and the south bar 296 um, 173 um of it on M7
(157 um and 34 um). The shorter root moved every tap about 37 ps earlier,
and the detour of the south bar moved the south taps back by up to 65 ps against the north ones.
The allowance, a measured offset of one routed run, cannot follow a route
that changes from run to run. The H-tree's nets need a route fixed ahead of
the rest, which has not been done.

Balance on the global route
---------------------------

The detour is made by the first global route and kept by detailed routing.
On run top 25's databases the H-tree nets measure:

=====================  ======================  ==================
Net                    Global route guides     Detailed route
=====================  ======================  ==================
``htree_bar_south``    312.4 um                296.4 um
``htree_bar_north``    168.7 um                144.9 um
``htree_root``         136.8 um                125.6 um
``htree_tap_logic``    479.4 um                463.0 um
=====================  ======================  ==================

The south bar cannot run along the south channel at x = 105 to 151 um,
where the group buffers and group wires sit, so it drops about 67 um into the
gap between the south quadrants and comes back over quadrant 3 on M7. Routed
again from the tree database, the bar came out 134.5 um after three rip-up
rounds and 237 um after ten, so the route moves from run to run.

On the global route's wires the estimate already showed two thirds of the
spread (45.3 ps at SS, 43.5 ps at FF). Up to the bars' outputs it matched
the extracted top within 3 ps. Long H-tree wires came out of extraction 1.03
to 1.28 times the estimate in capacitance and 1.10 to 1.63 times in
resistance. Flat timing of each tap then equals the estimate plus 0.5 (SS)
or 0.4 (FF) times the wire delay from the net's driver to the tap buffer,
plus a constant for the kind of tap (the partition's own wire), within 1.5 ps
at SS and 1.8 ps at FF on run top 25. The constants are fitted to that one
run.

``flow/insula_trf/htree_rebalance.tcl`` (commits 30a8487 and acd257e) uses
that calibration at the end of the repair after global routing. It times
trial chains of small buffers behind every tap that is ahead of the latest,
picks the chains together for the least spread at SS and FF, places them
beside the tap buffers, so that the bars keep their route, and routes them
incrementally. On a copy of run top 25's global route database it predicts
65.0 to 24.2 ps at SS and 69.8 to 23.1 ps at FF, with the latest tap 24 ps
later. Delay cells scale about 1.7 times from FF to SS and a wire about 1.07
times, so trim stages cannot cancel a long detour at both corners, and the
best that this run allows is about 16 ps.

The balance first ran at the start of the repair after global routing (run
top 29). There the first global route had no detour, the predicted spread
was 9.4 ps at SS and 15.1 ps at FF before any trim, and no trim was chosen.
The resizer's next call then stopped with EST-0104 (inconsistent parasitics
state), which the same hook also gives on a copy of run top 25's database
after its trials, so the balance now runs last in that hook.

In run top 31 the balance ran last and chose five trim stages::

    htree_rebalance: tap arrivals on the global route before the balance (ps)
      slow: spread 30.9 ps, latest tap 248.3 ps
      fast: spread 41.7 ps, latest tap 174.3 ps
    htree_rebalance: trim stages quadrant0 none, quadrant1 1 (x8), quadrant2 1 (x8), rotator 1 (x4), logic 2 (x8), predicted spread 20.0 ps
      slow: spread 13.6 ps, latest tap 259.7 ps
      fast: spread 19.5 ps, latest tap 174.3 ps

The prediction rests on run top 25's calibration. Flat timing of run top 31
reads 20.3 ps at SS, 3.1 ps at TT and 12.6 ps at FF, so the calibration was
0.3 ps short at SS and 6.9 ps long at FF. Note that the trims take away the
head start that the logic tap had over the south quadrants' taps, which the
command paths to those quadrants had used (``control_packs.rst``). The
balance also runs after the hold repair, and run top 31's hold got worse
(``routed.rst``).

Commit dd9e4f8 moves the balance ahead of the timing repair after global
routing, so that hold is repaired on the balanced clock. The EST-0104 stop
comes from the estimator's list of nets edited since its last estimate,
which a global route estimate keeps and a placement estimate clears. The
balance now ends with a placement estimate before the global route
estimate. On a copy of run top 25's global route database, ``repair_design``
after the balance stopped with EST-0104 without that step and ran with it.

Run top 34 (commit 8a8b83e) is the first run with the balance before the
repair. Its first global route detoured the south bar, and the south
quadrants' taps came late::

    htree_rebalance: tap arrivals on the global route before the balance (ps)
      quadrant0  u_quadrant0/clk           248.5    174.1
      quadrant1  u_quadrant1/clk           213.9    140.6
      quadrant2  u_quadrant2/clk           216.9    143.3
      quadrant3  u_quadrant3/clk           270.0    192.2
      rotator    u_coarse_rotator/clk      215.1    131.7
      logic      htree_tap_logic/A         212.3    128.4
    htree_rebalance: trim stages quadrant0 1 (x8), quadrant1 3 (x8), quadrant2 3 (x16f), rotator 3 (x4), logic 4 (x8), predicted spread 21.6 ps
      slow: spread 23.4 ps, latest tap 293.4 ps
      fast: spread 21.0 ps, latest tap 192.2 ps

The south bar (``htree_bar_south_net``) runs 122 um from the bar buffer at
(126.5, 101.5) um to the two south tap buffers in the channel under the
rotator. Its guides leave the channel on M7, run on M6 at y = 39.3 um over
quadrant 3 and come back up, about 320 um of guide in all (271 um in run
top 31, 223 um for the north bar). The channel's M6 is taken by the group
wires, and the global router routes the bar like any other net. The balance
cannot speed the latest tap, so every other tap got three or four trim
stages and the logic tap arrives at 293 ps at SS, against the 260 ps budget
from the clock port to a tap. Before the balance the run's tree stage had
the six taps within 8 ps (206.1 to 214.1 ps at SS). The next step is to
route the H-tree's nets before the signal nets, so that the bars keep the
channel's M6, and to rerun the balance on that route.

Tree routed first
-----------------

``flow/insula_trf/htree_route.tcl`` (commit 7d7cc8c) routes the tree's 24
nets alone, in a session of their own on a copy of the database, with the
clock layers set to M6 and M7. The full route then runs as before, and the
tree nets' routes are replaced by the tree's own before the first estimate
and before the guides are saved for the detailed router. Two other ways
failed in probes on run top 34's tree database. Routing the tree with
``set_nets_to_route`` and the rest in one session is not possible, because
the router keeps that list for every later route of the session. An
incremental route of the rest after the tree's route crashed in
``GlobalRouter::addDirtyNet`` (the other nets are unknown to the router),
and marking nets changed by moving a cell there and back leaves them
unrouted again, since the router then finds no pin moved.

The same database, routed in full with and without the tree first:

=========================  ==================  =================
Guide length               Full route          Tree routed first
=========================  ==================  =================
``htree_bar_south_net``    336.9 um            131.7 um
``htree_bar_north_net``    206.9 um            131.7 um
=========================  ==================  =================

Reading the routes back empties the router's usage, so the stage's later
incremental routes place the repaired nets without congestion and report
no overflow. The first route's overflow stays in the stage's log.

Runs top 35 and top 36 are the first runs with it. Their taps on the global
route before the balance (run top 35)::

    htree_rebalance: tap arrivals on the global route before the balance (ps)
      quadrant0  u_quadrant0/clk           196.2    129.8
      quadrant1  u_quadrant1/clk           201.7    130.2
      quadrant2  u_quadrant2/clk           202.2    130.7
      quadrant3  u_quadrant3/clk           196.4    130.0
      rotator    u_coarse_rotator/clk      212.4    129.0
      logic      htree_tap_logic/A         209.5    125.6
      slow: spread 16.2 ps, latest tap 212.4 ps
      fast: spread 5.1 ps, latest tap 130.7 ps
    htree_rebalance: trim stages quadrant0 1 (x16f), quadrant1 none, quadrant2 none, quadrant3 1 (x16f), logic none, predicted spread 15.8 ps

The south taps now come early, not late, and the logic tap needs no trim.
The balance weighs both corners with run top 25's calibration, so its one
trim on each south tap, chosen for the slow corner, lifts the fast-corner
spread from 5.1 ps to a predicted 17.3 ps:

======================  ==============  ==============  ==============
Flat timing             Run top 36      Run top 35      Run top 34
======================  ==============  ==============  ==============
Tap spread, SS          18.2 ps         18.3 ps         30.9 ps
Tap spread, TT          18.2 ps         19.1 ps         4.3 ps
Tap spread, FF          21.7 ps         22.4 ps         12.2 ps
Insertion, SS           502.7 ps        514.4 ps        634.4 ps
Skew, SS                72.5 ps         84.3 ps         137.1 ps
======================  ==============  ==============  ==============

The spread meets the target at SS and TT and misses at FF by 1.7 ps (run
top 36), where the calibration is about 4 ps short. Insertion and skew now
meet their targets at every corner. A balance that weighs the fast corner's
calibration error, or one trim stage less, was not tried.

Balance calibration from run top 36
-----------------------------------

The balance's calibration (``HTREE_GRT_WIRE_FACTOR`` and
``HTREE_GRT_ALLOWANCE``) was fitted to run top 25, whose bars detoured
through the quadrants. With the tree routed first, the estimate on run top
36's global route database, read again without the allowances, and flat
timing's arrivals at the tap pins compare as follows (ps, the two trimmed
taps marked):

==============  ============  ============  ============  ============
Tap             Estimate SS   Flat SS       Estimate FF   Flat FF
==============  ============  ============  ============  ============
quadrant0 (1)   205.7         218.8         128.0         145.2
quadrant1       191.2         201.7         116.3         130.6
quadrant2       191.7         200.9         116.7         129.9
quadrant3 (1)   206.7         219.1         128.9         145.5
rotator         215.7         209.7         128.4         127.4
logic           214.4         205.6         126.5         123.8
==============  ============  ============  ============  ============

Fitted over the untrimmed taps with the same wire factor, the allowances
become quadrant 5.9 and 10.7 ps, rotator -6.2 and -1.3 ps and logic -9.0
and -3.0 ps (slow and fast), against 6.5 and 10.9, -3.6 and 0.3, and -5.1 and
-1.2 ps before. The rotator and logic taps now come out earlier in flat
timing than the estimate says, and the old allowances had them late, which
made the balance trim the south taps to meet them. Each trimmed tap also
came out about 3 ps later than its untrimmed neighbours against the
estimate (2.9 ps slow, 3.0 ps fast), so each trim stage now carries that
much (``HTREE_GRT_TRIM_ALLOWANCE``). Run top 38 ran the balance with the new
figures on run top 36's tree database. The taps read 14.2 ps at SS and 6.7 ps
at FF before the balance, no trim made either corner better, and the balance
added none. Its flat timing was not run, so the spread that extraction gives
is not measured yet.
