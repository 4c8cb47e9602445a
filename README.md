# Insula-TRF

Insula-TRF is the tile register array beside one CPU core's matrix engine. It
holds eight tiles of 32x32 32-bit elements (32 KB) in 32 SRAM banks and serves
one 1024-bit slice read and one 1024-bit slice write in every cycle at 1.0 GHz.
It is built in ASAP7 with OpenROAD-flow-scripts as a two-level hierarchy: four
copies of the bank quadrant `trf_quadrant`, one coarse rotator
`trf_coarse_rotator`, and the top `insula_trf` with its own port stations and
arbiter. The design is to be signed off flat.

![Routed top: four quadrants around the rotator, with the port station strips at the north and south edges](runs/insula_trf/routed_top41.png)

The picture is the routed top of run "top 41" (commit 64a09ce), the latest
top, whose figures the status and the table below give.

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

The figures below come from commit 64a09ce, built on 27 December 2026 on a
machine whose build folder started empty: runs quadrant 11 and rotator 14
built again from their flows (their recorded figures repeat), and run top 41
on their views (`runs/runs.rst`). Both partitions are signed off (SIGNOFF
PASS), with sign-off's power corner at SS. The top's sign-off figures are
those of run top 41v, the same database signed off again on 28 December on
partition views written by commit fd2d2ca. The top is not signed off: its
sign-off ends SIGNOFF OPEN, and every failed check is in `signoff/pending`.

- Setup at SS misses by 0.9 ps on 1 endpoint (`s_in_tile[1]` to a move-in
  shape register; the release run missed by 24.2 ps on 14), and output setup
  by 16.3 ps on `scan_out[23]`, whose output buffer lies about 190 um of
  wire from the west edge (593 ps of slew at the port).
- Hold at FF misses by 7.1 ps on 17 endpoints, the rotator's move-out data
  straight into the move-out queue entries. This has not been traced.
- The detailed route left 6 router markers, 2 DRC markers and 1 LVS short,
  all on one net (`north_write_data[905]`) at quadrant 2's west edge. The
  first global route overflowed 457 times (release run 626), none in the
  station strips.
- Clock checks fail at the move-out queue head: the tree stage's balance
  moved 77 late registers onto one leaf up to 58 um away (port skew 94.9 ps
  against 50 ps, clock slew 281 ps at TT), which also sets flat skew at
  160.5 ps against 100 ps. Its move of late registers has no limit on
  distance or load.
- Two rotator inputs are 0.9 and 4.8 ps over the 320 ps slew limit. The
  views now carry the limit on every input pin, so sign-off sees it.
- Flat timing passes 76 of 85 checks: the scan outputs' setup, the two slew
  pins, skew at every corner, hold on the south data inputs and
  partition-to-top hold at FF. Insertion (586.3 ps) and the tap spread
  (11.2 ps at SS) pass.
- The static drop at SS, 0.63 V, with 2 mW per macro passes every share:
  top 1.952%, quadrant 0.841%, rotator 0.917%, summed 2.870% on VDD.
  Sign-off's own IR figure (14.723%) takes the macros at their Liberty
  power, so the project's check stands in for it (row `insula_trf:ir`).

The changes since the release that carry these figures: the quadrant's link
and group input buffers stand at their pins (`runs/insula_trf/link_buffers.rst`),
the control packs move only the gates behind the south tile inputs, onto
free sites at the middle of their loads (`runs/insula_trf/control_packs.rst`),
the tree's BUFx16f buffers above the leaves are spread apart, and the IR
check solves at the specification's corner (`runs/insula_trf/ir_drop.rst`).

Every Liberty view of the hand-off is written by one method, the one that
also writes the partition views the top is built on: input checks as tables
over the clock pin's slew and the input slew with the derates, a slew limit
on every input pin, and clock-to-output arcs at the arrival and slew
measured at the port (the latest at SS and TT, the earliest at FF). The
top's view is measured on the assembled netlist. `make check-views` compares
each view with its netlist and SPEF at SS and FF and at 0 and 40 ps of clock
slew. The views of runs quadrant 11, rotator 14 and top 41v, written by
`make handoff` at commits fd2d2ca (partitions) and c052aa4 (top), pass it at
every level, within 0.4 ps. Plain `write_timing_model` views, as the release
run's hand-off has, fail it at every level (`runs/handoff_views.rst`).

A hold repair on extracted wires after detailed routing was tried on run top
31's routed database and is not in the flow (`runs/insula_trf/hold_buffers.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read and write throughput | 1.0 slice per cycle each | 1.0 and 1.0 | bench workload in every sign-off run |
| Read latency | 7 cycles at most | 7 cycles | every bench run |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | all runs pass at every level; 100% lines and branches of each partition bench; top 29 of 30 and 18 of 20 mutants caught, the three survivors equivalent (`doc/verification.rst`) | sign-off, release run |
| Setup, slow corner | 0 or more | quadrant +11.4 ps, rotator +24.4 ps, top -0.9 ps on 1 endpoint and `scan_out[23]` -16.3 ps (partitions as views; release run -24.2 ps on 14) | sign-off, runs quadrant 11, rotator 14 and top 41v |
| Hold, every corner | 0 or more | quadrant +8.0 ps, rotator +12.4 ps, top -7.1 ps at FF on 17 endpoints (release run -3.9 ps on 3) | sign-off, runs quadrant 11, rotator 14 and top 41v |
| Flat timing, extracted | met | 76 of 85 checks pass: setup -46.6 ps at SS (6 endpoints, scan outputs), 2 pins over the slew limit, skew at every corner, hold -21.5 ps at FF (421 endpoints), partition-to-top hold -8.0 ps and shift hold -16.5 ps at FF (release run: 78 of 85) | `make check-flat-timing`, run top 41 |
| DRC and routing | no violation | partitions 0 and 0; top 6 router markers, 2 DRC markers and 1 LVS short, all on `north_write_data[905]` (release run: 19 markers, no DRC marker, 3 shorts) | sign-off, runs quadrant 11, rotator 14 and top 41v |
| Utilisation | quadrant 52%, rotator 50% (within 2 points) | quadrant 52.08%, rotator 51.10% | `make check-utilisation`, runs quadrant 11 and rotator 14 |
| SLVT share | 35% of cells at most | quadrant 13.4%, rotator 33.2%, top 6.1% | `make check-vt-share`, run top 41 |
| Plain top channels | 12 um at most | 11.904 um | `make check-channels`, run top 41 |
| Tap spread, H-tree | 20 ps at most, every corner | 11.2 ps slow, 3.8 ps typical, 8.5 ps fast | flat timing, run top 41 |
| Insertion delay | 595 ps at most | 586.3 ps slow, 472.9 ps typical, 412.6 ps fast | flat timing, run top 41 |
| Skew, all registers flat | 100 ps at most | 160.5 ps slow, 149.5 ps typical, 148.8 ps fast (fails, at the move-out queue head's registers; release run 73.1 ps slow) | flat timing, run top 41 |
| Hold buffers | under 10% of cell area | quadrant 6.995%, rotator 5.726%, top 6.611%, assembled 6.719% | `make check-hold-buffers`, run top 41 |
| Static IR drop | 3% per rail at SS, 0.63 V: 1% per partition, 2% top | at 2 mW per macro: quadrant 0.841%, rotator 0.917%, top 1.952%, summed 2.870% (VDD; VSS 0.787%, 0.898%, 1.873%, 2.771%); sign-off at SS: quadrant 0.715%, rotator 0.799%, top 14.723% (Liberty macro power, partition current at pin middles; see `signoff/pending`) | `make check-ir-*` and sign-off, run top 41 |
| Scan shift, every chain | pattern returns | 24 of 24 chains, 20,632 top flops in chains | `make check-scan`, run top 41 |
| Four-state reset | no unknown control output | 0 unknown samples on the RTL and on the assembled netlists | `make check-reset-x`, run top 41 |
| Top global route | no overflow | 457 in run top 41 (release run 626), beside the rotator and over the quadrant rows, none in the station strips | the flow's global route stage |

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
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, the proof that no scan input reaches a register or an output in functional mode (`make check-scan-inputs`), channels, hold buffers, IR at SS (0.63 V) with 2 mW per macro, utilisation and SLVT share |
| `make check-views` | each hand-off Liberty view against its netlist and SPEF at SS and FF, at 0 and 40 ps of clock slew, by port class (after `make handoff`) |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level |

CI runs `.ci/run`, which installs what it needs and calls `make -j3 test`.
From a clean clone with an empty `HOME` it passed in 745 s (commit a013dda)
and in 964 s (commit 7619110, beside two flow runs); every run is in
`runs/ci/ci_run.rst`.
