# Insula-TRF

Insula-TRF is the tile register array beside one CPU core's matrix engine. It
holds eight tiles of 32x32 32-bit elements (32 KB) in 32 SRAM banks and serves
one 1024-bit slice read and one 1024-bit slice write in every cycle at 1.0 GHz.
It is built in ASAP7 with OpenROAD-flow-scripts as a two-level hierarchy: four
copies of the bank quadrant `trf_quadrant`, one coarse rotator
`trf_coarse_rotator`, and the top `insula_trf` with its own port stations and
arbiter. The design is to be signed off flat.

![Routed top: four quadrants around the rotator, with the port station strips at the north and south edges](runs/insula_trf/routed_top37.png)

The picture is the routed top of run "top 37", the release run below.

## Release 1.0

Release 1.0 is the commit that adds this section. Its figures come from one
`make -j2 signoff` on a clean clone of commit b3f3fb9, with `build/` empty,
run as

    make -j2 signoff FLOW_CORES=11 ROTATOR_CORES=4 TOP_CORES=7 SIGNOFF_CORES=4 SIGNOFF_CORES_TOP=11

on 15 cores from 23:47 on 26 December 2026 to 05:54 on 27 December UTC (6 h 7 min). The commits between
b3f3fb9 and the release change documents and records only. The run built
every level from synthesis to GDS, ran `signoff` on each, and then the
project's own checks. Its levels are recorded as runs "quadrant 10",
"rotator 14" and "top 37" in `runs/runs.rst`. The partitions came out
identical to runs quadrant 9 and rotator 13 (the same DEF, netlist and
extracted wires). The top's views, global route and route guides matched run
top 36's, but its detailed route did not repeat at the same thread count, so
its markers and timing differ from run top 36's by a little.

| Level | Verdict |
|---|---|
| `trf_quadrant` | SIGNOFF PASS |
| `trf_coarse_rotator` | SIGNOFF PASS |
| `insula_trf` | SIGNOFF OPEN: every failed check is on the pending list, so the top is not signed off |
| Project checks (`make checks`) | 78 of 85 flat timing checks pass; the top's IR at 2 mW per macro misses (2.014% on VDD); every other check passes; `make checks` exits 2 |

**The release is not signed off.** The top misses setup by 24.2 ps and hold
by 3.9 ps in sign-off, leaves 19 router markers and 3 LVS shorts, and flat
timing passes 78 of 85 checks. Every open item is in `signoff/pending`
with its figure, its cause and what was tried, and the status below gives
them. `signoff run --release` was not run, because it needs every level
to pass. The integration notes (`doc/integration.rst`) give the release
run's figures, and `make -j3 handoff` wrote the hand-off views from the
release run's databases and sign-off runs (about 15 minutes, 27 December
2026). Its manifests record commit b3f3fb9 (clean), the partitions' verdicts
PASS and the top's OPEN.

## Status

Both partitions are signed off. The rotator has not changed since run
rotator 13, which the release run repeats. The quadrant changed after the
release (commit 7f01019, its link and group input buffers stand at their
pins), and run quadrant 11 passes sign-off with it; `runs/signoff.csv` holds
run quadrant 11's and run rotator 13's figures. The top is not signed off.
In the release run (run top 37, `runs/insula_trf/routed.rst`):

- Setup at SS misses by 24.2 ps on 14 endpoints in sign-off, all of them
  shape registers behind the south tile ports (`s_in_tile`,
  `s_out_cmd_tile`). Sign-off counts their input delay from a reference
  register's late clock and gives that reference no reconvergence credit,
  which takes about 70 ps of the 550 ps budget from the seven-cell cone.
  `scan_out[21]` and `scan_out[19]` miss by 10.6 ps and 7.8 ps.
- Hold at FF misses by 3.9 ps on 3 endpoints, two from the rotator's
  move-out data straight into the move-out queue and one from `s_in_data[29]`
  through two hold cells.
- The detailed route left 19 router markers, 18 of them on the west
  quadrants' east edges where the horizontal links reach their pins, and 3
  LVS shorts, two of them to a supply at those markers. The first global
  route overflowed 626 times. The DRC deck finds no marker.
- Flat timing passes 78 of 85 checks: setup -30.5 ps at SS on 4 endpoints,
  one partition input buffer over the slew limit, hold -10.9 ps at FF on 2
  endpoints, partition-to-top hold -1.7 ps and shift hold -5.1 ps at FF, and
  the H-tree tap spread at FF (21.6 ps), because the balance trims the south
  taps for the slow corner.
- Sign-off's IR figure (12.404%) takes the macros at their Liberty power, so
  the project's check at 2 mW per macro stands in for it (`signoff/pending`,
  row `insula_trf:ir`). That check reads 2.014% for the top on VDD against
  its 2% share, at clock buffers in the north station strip, and 2.896%
  summed, which passes 3%.

Closed at the top since run top 34: insertion delay and skew at every
corner, clock slew, data slew and capacitance in sign-off, the DRC deck, the
hold cell share, port skew, scan shift, the scan input proof and the
four-state reset. Two flow changes made the difference. The H-tree's nets
are routed alone before the signal nets, so its bars run straight along the
channels, and the final stage swaps cell flavours on the extracted wires for
setup and hold, which leaves every wire in place
(`runs/insula_trf/clock_tree.rst`, `flow/insula_trf/eco_flavours.tcl`).

Two changes after the release address the top's setup and tap spread
(commit 7619110). Run top 38 tried them from run top 36's clock tree
database, and its sign-off reads setup -14.4 ps on 6 endpoints, no output
setup miss and hold -3.0 ps. Its project checks pass but flat timing (79 of
85, with the tap spread now met at every corner: 11.4, 4.2 and 9.1 ps at SS,
TT and FF, and skew 94.6 ps) and the top's IR (2.014%) (`runs/runs.rst`). The H-tree
balance's calibration is fitted again to run top 36's flat timing, so the
balance no longer trims the south taps for the slow corner and lifts the
fast-corner spread. The input capture registers behind a logic cone get one
or two delay stages on their clock pins after global routing
(`runs/insula_trf/capture_skew.rst`). The south shape registers' misses
come from sign-off's input delay reference, which gets no reconvergence
credit, not from a late port register as the earlier records said.

Three changes after run top 38 (commits 7f01019 and f9999a3) go to the
causes of the top's remaining routing and setup misses and of its IR point.
The quadrant's link and group input buffers now stand at their pins, so the
top no longer buffers 1,024 of the 1,792 link nets and no longer sends
those buffers to the station strips, for want of rows in the centre
channel (`runs/insula_trf/link_buffers.rst`). The control packs put each
shared gate at the middle of its loads, which brought the tile decode back
from the west end of the south pack, and the control ports get BUFx2 port
buffers (`runs/insula_trf/control_packs.rst`). The tree's BUFx16f buffers
above the leaves are spread apart after the clock tree
(`runs/insula_trf/ir_drop.rst`). Run quadrant 11 passes sign-off with the
change (setup +11.4 ps, hold +8.0 ps), and `runs/signoff.csv` holds its
figures. Run top 40 (commit f9999a3, on run quadrant 11) ends its global
route stage at -2.7 ps setup and +5.0 ps hold on the route estimate (run
top 38: -42.8 ps and +4.6 ps), and its first global route overflows 515
times (626). In the fifth round of its detailed route 3 markers stood at
the west quadrants' link pins (16 in run top 38's fifth round), but 1,149
of the round's 1,409 stood in the middle of the south strip, where the
moved pack gates crowd. The route was stopped after its tenth round (629
violations), so run top 40 has no final layout, sign-off or project checks.

A hold repair on extracted wires after detailed routing was tried on run top
31's routed database. It met hold at FF before routing, but the router's
second pass over the repaired database broke nets that the repair had not
touched, so it is not in the flow (`runs/insula_trf/hold_buffers.rst`).

`make handoff` builds every level's views from the final databases and
sign-off runs into `build/handoff/` (28 files for the top, about 15 minutes
for the release run with `make -j3 handoff`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read and write throughput | 1.0 slice per cycle each | 1.0 and 1.0 | bench workload in every sign-off run |
| Read latency | 7 cycles at most | 7 cycles | every bench run |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | all runs pass at every level; 100% lines and branches of each partition bench; top 29 of 30 and 18 of 20 mutants caught, the three survivors equivalent (`doc/verification.rst`) | sign-off, release run |
| Setup, slow corner | 0 or more | quadrant +5.7 ps, rotator +24.4 ps, top -24.2 ps on 14 endpoints (partitions as views; run top 36 -26.0 ps, run top 34 -83.5 ps) | sign-off, release run (runs quadrant 10, rotator 14, top 37) |
| Hold, every corner | 0 or more | quadrant +11.4 ps, rotator +12.4 ps, top -3.9 ps at FF on 3 endpoints (run top 36 -3.2 ps, run top 34 -34.9 ps) | sign-off, release run |
| Flat timing, extracted | met | 78 of 85 checks pass: setup -30.5 ps at SS (4 endpoints), hold -10.9 ps at FF (2 endpoints), partition-to-top hold -1.7 ps and shift hold -5.1 ps at FF, 1 partition input buffer pin over the slew limit, tap spread at FF (run top 36: 77 of 85) | `make check-flat-timing`, release run |
| DRC and routing | no violation | partitions 0 and 0; top 19 router markers, no DRC marker and 3 LVS shorts (run top 36: 19, 0 and 4) | sign-off, release run |
| Utilisation | quadrant 52%, rotator 50% (within 2 points) | quadrant 51.99%, rotator 51.10% | `make check-utilisation`, release run |
| SLVT share | 35% of cells at most | quadrant 13.3%, rotator 33.2%, top 5.9% | `make check-vt-share`, release run |
| Plain top channels | 12 um at most | 11.904 um | `make check-channels`, release run |
| Tap spread, H-tree | 20 ps at most, every corner | 17.4 ps slow, 18.2 ps typical, 21.6 ps fast (fails; run top 36: 18.2, 18.2 and 21.7 ps) | flat timing, release run |
| Insertion delay | 595 ps at most | 504.2 ps slow, 387.3 ps typical, 322.5 ps fast | flat timing, release run |
| Skew, all registers flat | 100 ps at most | 73.1 ps slow, 61.2 ps typical, 58.2 ps fast | flat timing, release run |
| Hold buffers | under 10% of cell area | quadrant 7.08%, rotator 5.73%, top 5.745%, assembled 6.590% | `make check-hold-buffers`, release run |
| Static IR drop | 1% per partition, 2% top, 3% together | at 2 mW per macro: quadrant 0.774%, rotator 0.881%, top 2.014% (fails by 0.014 points, at clock buffers in the north station strip), summed 2.896% (VDD; VSS 1.829% and 2.689%); sign-off: quadrant 0.662%, rotator 0.771%, top 12.404% (Liberty macro power, partition current at pin middles; see `signoff/pending`) | `make check-ir-*` and sign-off, release run |
| Scan shift, every chain | pattern returns | 24 of 24 chains, 20,632 top flops in chains | `make check-scan`, release run |
| Four-state reset | no unknown control output | 0 unknown samples on the RTL and on the assembled netlists | `make check-reset-x`, release run |
| Top global route | no overflow | 626 in the release run and run top 36 (815 in run top 35), at the quadrants' edges beside the centre channel | the flow's global route stage |

Every miss is listed with its figure in `signoff/pending`, and the runs are in
`runs/runs.rst` with a record for each.

## RTL freeze

The RTL was frozen at commit c6e36fb (the RTL files had last changed in
commit 5efb91d). A later RTL change needs a reason from a report, a review or
a failing test. One was made since: the top's command arbiter and south
station (commits 4193008, 6e1361a and f8a6cb7), because sign-off of run top
25 missed setup by 256.8 ps on the quadrants' command inputs, where a south
command crossed the die to the shape table and back within one cycle. Each
slot candidate's extent is now found before the select, and the south
stations' commands carry their tile's shape in registers beside the south
station, fed from a south copy of the table. No cycle of the block's
behaviour changed, and the read latency stays 7 cycles. The partitions' RTL
is unchanged (`runs/insula_trf/control_packs.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | the project's own model of the `fakeregfile_128x64` macro |
| `tb/` | the self-checking testbenches of the top and of each partition |
| `model/` | Python reference model and Murphi pipeline model |
| `tests/` | unit checks of the reference model and of the project's own checks, with their hand-made cases |
| `checks/` | the project's own checks: simulations, flat timing and physical targets |
| `designs/` | design descriptions for the sign-off command, one per level |
| `flow/` | ORFS configuration, constraints and Tcl and Python hooks, by level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | plan, interface, verification, models and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

You need the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 and, for `make model`, the Debian
package `rumur`. Build output goes to `build/`, which you can make a link to a
scratch folder.

## Commands

| Command | What it does |
|---|---|
| `make -j3 test` | the CI checks: reference model and floorplan-check tests, the bench at every level, mutants, the quadrant flow through placement with its floorplan check and SLVT count, and early sign-off runs |
| `make model` | the Murphi models (outside CI, about 3 minutes) |
| `make trf_quadrant-place` | synthesis, floorplan and placement of the quadrant |
| `make trf_coarse_rotator-place` | the same for the rotator |
| `make insula_trf-grt` | partition views, top synthesis, floorplan, placement and global route |
| `make insula_trf-route-probe PROBE_VARIANT=group_buffers` | a three-round global route of the top's clock tree database with one change under test (about five minutes) |
| `make trf_quadrant-final`, `make trf_coarse_rotator-final`, `make insula_trf-final` | each level to GDS |
| `make -j2 signoff` | every level from a clean checkout to GDS, a full `signoff` run of each, and the project's own checks (6 h 7 min for the release run on 15 cores with `FLOW_CORES=11 ROTATOR_CORES=4 TOP_CORES=7 SIGNOFF_CORES=4 SIGNOFF_CORES_TOP=11`, outside CI) |
| `make handoff` | the hand-off views of each level (GDS, abstract LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and a manifest) from its final database and sign-off run, into `build/handoff/` |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, the proof that no scan input reaches a register or an output in functional mode (`make check-scan-inputs`), channels, hold buffers, IR at 2 mW per macro, utilisation and SLVT share |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level |

CI runs `.ci/run`, which installs what it needs and calls `make -j3 test`.
From a clean clone with an empty `HOME` it passed in 745 s (commit a013dda)
and in 964 s (commit 7619110, beside two flow runs); every run is in
`runs/ci/ci_run.rst`.
