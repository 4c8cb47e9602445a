# Insula-TRF

Insula-TRF is the tile register array beside one CPU core's matrix engine. It
holds eight tiles of 32x32 32-bit elements (32 KB) in 32 SRAM banks and serves
one 1024-bit slice read and one 1024-bit slice write in every cycle at 1.0 GHz.
It is built in ASAP7 with OpenROAD-flow-scripts as a two-level hierarchy: four
copies of the bank quadrant `trf_quadrant`, one coarse rotator
`trf_coarse_rotator`, and the top `insula_trf` with its own port stations and
arbiter. The design is to be signed off flat.

![Routed top: four quadrants around the rotator, with the port station strips at the north and south edges](runs/insula_trf/routed.png)

The picture is the routed top of run "top 9". The figures below come from the
first full pass: runs quadrant 5 (commit fdb6859), rotator 7 (commit
9ec599f) and top 9 (global route on commit dfb8b09, detailed route and
sign-off on commit 736bb5f), each named in `runs/runs.rst`. Runs rotator 9
and quadrant 6 try the fixes that followed on commits 8da652d to 8fc2913 in a
work folder of their own, and the top does not use them yet. The RTL is
frozen (see below).

## Status

The design is **not signed off**. Every level is routed, streamed to GDS and
judged by a full `signoff` run in modes func and shift at the slow, typical
and fast corners, and the project's own checks ran on the final netlists and
databases. The rotator ends SIGNOFF OPEN on one item (the data slew on the
loads of one 88-load net, run rotator 7), the quadrant fails on setup, slew
and IR drop (run quadrant 5), and the top fails (run top 9). The top's
detailed route left 5,398 markers and 22 shorts, one of them between VDD and
VSS, in the centre column where its global route overflowed (6,587), so its
IR figures are not a drop. Flat timing on extracted wires misses setup by
309.8 ps on functional paths through that column, and the H-tree taps spread
by 63.2 ps. `make signoff` has not yet run in one piece from a clean
checkout.

The fixes that followed were tried on the partitions alone. Run quadrant 6
(slew and setup margins, M5 straps at half the pitch) meets setup (+2.0 ps)
and IR drop (0.66%), with 16 slew pins, one router marker and 71.2 ps of
clock slew on seven pins left. Run rotator 9 (86 rows, 24.336 um tall, and the
slew margin) has no slew miss and places at 50.83%, with 87.6 ps of clock
slew on four pins and 1.079% VDD drop left. The top has not been rebuilt on
them (records in `runs/trf_quadrant/routed.rst` and
`runs/trf_coarse_rotator/routed.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read and write throughput | 1.0 slice per cycle each | 1.0 and 1.0 | bench workload in every sign-off run |
| Read latency | 7 cycles at most | 7 cycles | every bench run |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | all runs pass at every level; 100% lines and branches of each partition bench; quadrant 86.7% and 90%; rotator 93.3% and 90% | sign-off, runs quadrant 5, rotator 7 and top 9 |
| Setup, slow corner | 0 or more | quadrant -26.6 ps, rotator +16.2 ps, top -248.5 ps (partitions as views) | sign-off, runs quadrant 5, rotator 7 and top 9 |
| Hold, every corner | 0 or more | quadrant +11.7 ps, rotator +13.8 ps, top -67.8 ps at FF | sign-off, runs quadrant 5, rotator 7 and top 9 |
| Flat timing, extracted | met | setup -441.5 ps (scan inputs; functional -309.8 ps), hold -67.8 ps at FF; 35 of 61 checks pass | `make check-flat-timing`, run top 9 |
| DRC and routing | no violation | partitions 0 and 0; top 5,398 router markers and 22 shorts | sign-off, runs quadrant 5, rotator 7 and top 9 |
| Utilisation | quadrant 52%, rotator 50% (within 2 points) | 51.99%, 52.03% (fails; 50.83% in run rotator 9) | `make check-utilisation` |
| SLVT share | 35% of cells at most | quadrant 13.1%, rotator 33.7%, top 5.0% | `make check-vt-share`, run top 9 |
| Plain top channels | 12 um at most | 11.904 um | `make check-channels`, run top 9 |
| Tap spread, H-tree | 20 ps at most, every corner | 63.2 ps slow, 57.0 ps fast (fails; 8.4 ps on placement wires) | flat timing, run top 9 |
| Insertion delay | 595 ps at most | 663.0 ps slow (fails), 492.2 ps fast | flat timing, run top 9 |
| Skew, all registers flat | 100 ps at most | 231.4 ps (fails) | flat timing, run top 9 |
| Hold buffers | under 10% of cell area | quadrant 7.54%, rotator 5.68%, top 18.19% (fails), assembled 9.37% | `make check-hold-buffers`, run top 9 |
| Static IR drop | 1% per partition, 2% top, 3% together | sign-off: quadrant 1.29% (fails), rotator 0.94%, top not a drop (VDD to VSS short); at 2 mW per macro: quadrant 2.91%, rotator 1.73% | sign-off and `make check-ir-*`, run top 9 |
| Scan shift, every chain | pattern returns | 24 of 24 chains, 20,506 flops | `make check-scan`, run top 9 |
| Four-state reset | no unknown control output | 0 unknown samples on the RTL and on the assembled netlists | `make check-reset-x`, run top 9 |
| Top global route | no overflow | 6,587, of which 3,865 on M6 and 1,038 on M7 | the flow's global route stage, run top 9 |

Every miss is listed with its figure in `signoff/pending`, and the runs are in
`runs/runs.rst` with a record for each.

## RTL freeze

The RTL is frozen at commit c6e36fb, which declared it (the RTL files last
changed in commit 5efb91d). The first full pass called for no RTL change: its
misses are in layout, constraints and benches. A later RTL change needs a
reason from a report, a review or a failing test.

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
| `make signoff` | every level from a clean checkout to GDS, a full `signoff` run of each, and the project's own checks (hours, outside CI) |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, channels, hold buffers, IR at 2 mW per macro, utilisation and SLVT share |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level |

CI runs `.ci/run`, which installs what it needs and calls `make -j3 test`.
From a clean clone it passed in 655 s (commit a3efaa1), 837 s (commit
ed0f28b) and 834 s (commit 6ae8fae, with coverage at every level, on a
machine loaded by two flow runs) and 1,015 s (commit 8fc2913, beside the
top's sign-off); see `runs/ci/ci_run.rst`.
