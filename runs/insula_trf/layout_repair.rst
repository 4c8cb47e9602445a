insula_trf, layout repairs of run top 42
========================================

Run top 41 (commit 64a09ce), signed off again as run top 41v, fell behind
the release run (run top 37) on the clock, skew, hold, slew and DRC figures
below. Run top 42 is the top built again with the repairs of commits
425e59c, e74e659, 5c9a87a and 086b95d on the partition views of commit
fd2d2ca (runs quadrant 11 and rotator 14); ``runs.rst`` records how it ran.
Its sign-off ran with 8 threads beside ``make -k checks`` on 28 December
2026. Sign-off figures are at SS for setup and FF for hold; flat figures are
``make check-flat-timing``'s.

.. image:: routed_top42.png

=====================================  ==================  ====================  ====================
Check (limit)                          Run top 37          Run top 41 / 41v      Run top 42
                                       (release run)
=====================================  ==================  ====================  ====================
Sign-off port skew (50 ps)             passed              94.9 ps at FF         32.9 ps at SS, pass
Sign-off clock slew (60 ps)            41.1 ps at TT       281.3 ps at TT        43.1 ps at TT, pass
Flat skew, all registers (100 ps)      73.1, 61.2, 58.2    160.5, 149.5, 148.8   92.2, 80.7, 75.0
                                       (SS, TT, FF)
Sign-off setup at SS (0)               -24.2 ps on 14      -0.9 ps on 1          -17.4 ps on 14
Sign-off output setup at SS (0)        -10.6 ps            -16.3 ps              pass
Sign-off hold at FF (0)                -3.9 ps on 3        -7.1 ps on 17         -15.8 ps on 94
Flat setup at SS (0)                   -30.5 ps on 4       -46.6 ps on 6         -18.9 ps on 1
Flat hold at FF (0)                    -10.9 ps on 2       -21.5 ps on 421       -17.0 ps on 103
Flat partition-to-top hold at FF (0)   -1.7 ps             -8.0 ps on 24         -17.0 ps on 102
Flat shift hold at FF (0)              -5.1 ps             -16.5 ps              -17.0 ps
Input slew (320 ps)                    passed              324.8 ps              299.7 ps, pass
DRC (no marker)                        no marker           2 markers             no marker
Router markers, LVS shorts             19, 3               6, 1                  12, 2
First global route overflow            626                 457                   404
Tap spread (20 ps), SS, TT, FF         21.6 at FF (miss)   11.2, 3.8, 8.5        9.2, 5.0, 11.0
Static drop, top share (2%)            2.014% at TT        1.952%                1.937%
Flat timing checks passed              78 of 85            76 of 85              80 of 85
=====================================  ==================  ====================  ====================

Causes and repairs
------------------

* Clock checks and flat skew. The tree stage's balance moved every register
  later than its target by 25 ps to the nearest early leaf of its domain,
  with no bound: in run top 41, 77 registers of two leaves of the move-out
  queue head onto one leaf up to 58.4 um away. It now moves a register only
  to a leaf whose driver lies within 25 um and whose load from moves stays
  within 5 fF (pin and wire at the platform's clock wire capacitance), latest
  registers first (``flow/insula_trf/balance_logic_clock.tcl``). In run top
  42 it moved 9 registers, at most 23.3 um and 3.84 fF, and kept 52.
* Output setup. The resizer does not repair a wire whose load is a port, and
  the outputs had no slew limit, so ``scan_out[23]`` left quadrant 3's chain
  end on one buffer about 190 um of wire from the west edge. The outputs now
  carry the 320 ps limit (``flow/insula_trf/constraints.sdc``), and an output
  whose driver stands far from its port gets a buffer on the row site
  nearest the port after the global route, so the design repair buffers the
  wire (``flow/insula_trf/port_buffers.tcl``).
* Flat hold on ``s_in_data``. Flat timing counts input budgets from the
  mean arrival of every register, the partitions' included; the top on its
  views counts from its own registers' mean, 16.5 ps later at FF in run top
  41. The repairs after the tree keep 20 ps of extra hold margin on the
  inputs (``flow/insula_trf/post_cts.tcl``, ``TOP_INPUT_HOLD_MARGIN``). The
  top's hold buffers rose from 6.611% to 8.563% of its cell area (limit 10%).
* Input slew into the rotator. Extraction read half as much again as the
  route estimate on a few long nets (217 against 324.8 ps). The final
  stage's flavour ECO now speeds up the drivers of input pins above 300 ps
  (``flow/insula_trf/eco_flavours.tcl``); it swapped 2 drivers in run top 42.
* DRC. The M6.AUX.3 markers sat at run top 41's router markers on
  ``north_write_data[905]``; run top 42's route left none there, and the DRC
  deck found no marker in the windows it ran on.

Still open
----------

* Hold at FF into the move-out queue entries (sign-off -15.8 ps on 94, flat
  -17.0 ps on 103). The rotator's ``mo_data`` drives the entries with no top
  cell between. The global route stage read no hold miss; the final stage's
  own extraction read -9.6 ps on ``entry2[240]`` and sign-off -15.8 ps, with
  the entries' leaves later on the extracted wires (``clkbuf_leaf_7`` of
  ``entry2_clock``, 32 registers, 52.7 ps at FF): ``entry2[240]``'s clock
  arrives at 306.8 ps at FF on the route estimate and 336.9 ps on sign-off's
  extracted wires, while its data arrives at 327.7 and 325.0 ps. The flavour ECO has no
  cell to slow on these paths, and the flow has no hold repair after
  routing.
* Setup at SS, -17.4 ps on 14 endpoints behind ``s_in_tile`` (run top 41:
  -0.9 ps on 1).
* 12 router markers and 2 LVS shorts on four nets, at quadrant 1's east edge
  and over quadrant 0 (run top 41: 6 and 1).
* Flat setup on ``scan_out[23]`` (-18.9 ps), which sign-off's output setup
  passes.

Sign-off of the same database again after the rows of the passing checks
were taken off the pending list (commit 3b77838) ends::

    SIGNOFF OPEN insula_trf (not signed off): 25 passed; open: routing, ir, lvs, slack, record; not applicable: frozen, antenna, rebuilt, faults

Sign-off summary of run top 42's first sign-off, before the rows of the
passing checks were taken off the pending list::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  parasitics   3 of 3 items passed, 94 s
    FAIL  electrical   13 of 14 items passed, 94 s
    OPEN  slack        27 of 30 items passed, 96 s
    PASS  corners      11 of 11 items passed, 97 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  bench        15 of 15 items passed, 323 s
    PASS  coverage     3 of 3 items passed, 358 s
    PASS  crossings    3 of 3 items passed, 390 s
    PASS  macros       11 of 11 items passed, 412 s
    PASS  gatesim      24 of 24 items passed, 413 s
    OPEN  routing      4 of 10 items passed, 496 s
    PASS  power        3 of 3 items passed, 647 s
    OPEN  ir           0 of 2 items passed, 718 s
    PASS  rtl          6 of 6 items passed, 729 s
    PASS  mutants      2 of 2 items passed, 804 s
    PASS  exceptions   3 of 3 items passed, 817 s
    FAIL  clocks       10 of 11 items passed, 818 s
    PASS  constrained  19 of 19 items passed, 818 s
    PASS  sdc          20 of 20 items passed, 823 s
    OPEN  lvs          6 of 7 items passed, 1340 s
    FAIL  drc          3 of 4 items passed, 2552 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL insula_trf (not signed off): 22 passed; failed: drc, clocks, electrical; open

Flat timing of run top 42, the failing checks and the clock figures::

    CHECK flat_slow_func_setup FAIL (WNS -18.89 ps, TNS -18.89 ps, 1 failing endpoints vs slack 0)
    CHECK flat_slow_func_max_slew PASS (0 pins over their slew limit vs 0)
    CHECK flat_slow_insertion PASS (525.85 ps vs 595 ps)
    CHECK flat_slow_skew PASS (92.22 ps vs 100 ps)
    CHECK flat_slow_tap_spread PASS (9.23 ps vs 20 ps)
    CHECK flat_fast_func_hold FAIL (WNS -16.99 ps, TNS -488.12 ps, 103 failing endpoints vs slack 0)
    CHECK flat_fast_func_partition_to_top_hold FAIL (worst -16.99 ps vs 0, 102 of 3072 endpoints failing)
    CHECK flat_fast_func_max_slew PASS (0 pins over their slew limit vs 0)
    CHECK flat_fast_insertion PASS (342.99 ps vs 595 ps)
    CHECK flat_fast_skew PASS (74.95 ps vs 100 ps)
    CHECK flat_fast_tap_spread PASS (10.95 ps vs 20 ps)
    CHECK flat_fast_shift_hold FAIL (WNS -16.99 ps, TNS -488.12 ps, 103 failing endpoints vs slack 0)
    CHECK flat_fast_shift_partition_to_top_hold FAIL (worst -16.99 ps vs 0, 102 of 3072 endpoints failing)
    CHECK flat_typical_insertion PASS (409.29 ps vs 595 ps)
    CHECK flat_typical_skew PASS (80.68 ps vs 100 ps)
    CHECK flat_typical_tap_spread PASS (4.95 ps vs 20 ps)
