# Insula-TRF

Insula-TRF is the tile register array beside one CPU core's matrix engine. It
holds eight tiles of 32x32 32-bit elements (32 KB) in 32 SRAM banks and serves
one 1024-bit slice read and one 1024-bit slice write in every cycle at 1.0 GHz.
It is built in ASAP7 with OpenROAD-flow-scripts as a two-level hierarchy: four
copies of the bank quadrant `trf_quadrant`, one coarse rotator
`trf_coarse_rotator`, and the top `insula_trf` with its own port stations and
arbiter. The design is to be signed off flat.

![Routed bank quadrant: eight macros in four face-to-face pairs along the north edge](runs/trf_quadrant/routed.png)

The picture is the routed quadrant of run "quadrant 5". The figures below
come from the first full pass: runs quadrant 5 (commit fdb6859), rotator 7
(commit 9ec599f), top 7 (commits 66fddfc and 7bac36b, clock tree figures) and
top 9 (global route, commits 61c3613 to dfb8b09), each named in
`runs/runs.rst`. The
RTL is frozen (see below).

## Status

The design is **not signed off**. Both partitions are routed, streamed to GDS
and judged by a full `signoff` run in modes func and shift at the slow,
typical and fast corners. The rotator ends SIGNOFF OPEN on one item (the
data slew on the loads of one 88-load net, run rotator 7) and the quadrant
fails on setup, slew and IR drop. The top is placed and has its H-tree and
clock tree. Its global route overflows by 6,587 (run top 9), down from
121,022 (run top 8) since the partitions' M6 blockage reaches the top as
routing obstructions instead of abstract obstructions, and it has no detailed
route, GDS or full sign-off run yet, so flat timing with extracted parasitics
has not run either.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read and write throughput | 1.0 slice per cycle each | 1.0 and 1.0 | bench workload in every sign-off run |
| Read latency | 7 cycles at most | 7 cycles | every bench run |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | all runs pass at every level; 100% lines and branches of each partition bench; quadrant 86.7% and 90%; rotator 93.3% and 90% with its own bench (65% of control mutants with the top bench in run rotator 5) | sign-off, runs quadrant 5 and rotator 7 |
| Setup, slow corner | 0 or more | quadrant -26.6 ps, rotator +16.2 ps, top not routed | sign-off, runs quadrant 5 and rotator 7 |
| Hold, every corner | 0 or more | quadrant +11.7 ps, rotator +13.8 ps | sign-off, runs quadrant 5 and rotator 7 |
| DRC and routing | no violation | 0 and 0 at both partitions | sign-off, runs quadrant 5 and rotator 7 |
| Utilisation | quadrant 52%, rotator 50% (within 2 points) | 51.99%, 52.03% (fails) | `make check-utilisation`, runs quadrant 5 and rotator 6 (rotator 7 keeps its placement) |
| SLVT share | 35% of cells at most | quadrant 13.1%, rotator 33.7%, top 4.9% | `flow/common/vt_share.py`, runs quadrant 5, rotator 7, top 7 |
| Plain top channels | 12 um at most | 11.904 um | `make check-channels`, run top 7 |
| Tap spread, H-tree | 20 ps at most, every corner | 6.8 ps slow, 7.4 ps fast (placement wires) | `htree_report.tcl`, run top 7 |
| Insertion delay | 595 ps at most | 506.9 ps to the latest top register at the slow corner (placement wires) | `htree_report.tcl`, run top 7 |
| Skew, all registers flat | 100 ps at most | 232.1 ps (fails), from the top logic's registers against the partitions' view arrivals | `htree_report.tcl`, run top 7 |
| Hold buffers | under 10% of cell area | quadrant 7.54%, rotator 5.68%, partitions together 7.18% (runs quadrant 5 and rotator 7) | `checks/physical/hold_buffers.py` |
| Static IR drop | 1% per partition, 2% top, 3% together | quadrant 1.29% (fails), rotator 0.94%, with the macros at their Liberty power of 5.5 mW; the 2 mW analysis needs the routed top | sign-off, runs quadrant 5 and rotator 7 |
| Scan shift, every chain | pattern returns | 4 of 4 chains in each partition and 24 of 24 in the assembly | `make check-scan-*`, runs quadrant 5, rotator 5 and top 7 (top at its clock tree, partitions routed) |
| Four-state reset | no unknown control output | 0 of 258 samples on the RTL and on the assembled netlists | `make check-reset-x`, top at its clock tree (run top 7) |
| Top global route | no overflow | 6,587, of which 3,865 on M6 and 1,038 on M7 (run top 9; 121,022 in run top 8) | the flow's global route stage |
| Flat timing with extracted parasitics | met | not run: the top is not routed | |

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
machine loaded by two flow runs); see `runs/ci/ci_run.rst`.
