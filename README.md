# Insula-TRF

Insula-TRF is the tile register array beside one CPU core's matrix engine. It
holds eight tiles of 32x32 32-bit elements (32 KB) in 32 SRAM banks and serves
one 1024-bit slice read and one 1024-bit slice write in every cycle at 1.0 GHz.
It is built in ASAP7 with OpenROAD-flow-scripts as a two-level hierarchy: four
copies of the bank quadrant `trf_quadrant`, one coarse rotator
`trf_coarse_rotator`, and the top `insula_trf` with its own port stations and
arbiter. The design is to be signed off flat.

![Placed bank quadrant: eight macros in four face-to-face pairs along the north edge](runs/trf_quadrant/placed.png)

The picture is the placed quadrant of run "quadrant 4" (commit 101ba31). The
figures below come from commits 101ba31 to 0b7d0f7, run by run as named. The
top's placement and congestion pictures are in `runs/insula_trf/`.

## Status

The design is **not signed off**. RTL, testbench, models, constraints and the
flow through placement exist for every level, and the top has had its first
global route. Clock trees, routing, GDS, extraction and the full sign-off runs
have not been made yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read and write throughput | 1.0 slice per cycle each | 1.0 and 1.0 | bench workload, commit 5efb91d |
| Read latency | 7 cycles at most | 7 cycles | every bench run |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs, coverage passes, 29 of 30 and 18 of 20 (survivors argued in `doc/verification.rst`) | `signoff --only bench,mutants,coverage`, commit 5efb91d |
| Murphi pipeline model | no error, broken variants caught | 5,686,340 states, no error; 3 of 3 variants caught | `make model`, commit e544c6d |
| Setup at 1.0 GHz, slow corner | WNS no worse than -50 ps after placement | quadrant +70.9 ps, rotator +40.6 ps, top 0.0 ps (TNS 0) after one repair pass, -108.1 ps before | runs quadrant 4, rotator 4 and top 4 (`make insula_trf-placed-timing`) |
| Utilisation, quadrant | 52% | 51.6% | run quadrant 4 |
| Utilisation, rotator | 50% | 50.12% | run rotator 4 |
| SLVT share | 35% of cells at most | quadrant 11.9%, rotator 23.7% (placed) | `flow/common/vt_share.py`, runs quadrant 4 and rotator 4 |
| Top global route | no overflow | 289,870 overflow (371,290 in run top 1) | run top 4 |
| Plain top channels | 12 um at most | 11.88 um (north, south), 11.66 um (centre) | run top 4 |
| Insertion delay, skew, tap spread | 595 ps, 100 ps, 20 ps | not built yet | |
| Hold on partition paths, hold buffers | met, under 10% of cell area | not built yet | |
| Static IR drop | 3% per rail (2% top, 1% partitions) | not run yet | |
| Flat timing with extracted parasitics | met | not run yet | |

What is open is listed with its figure in `signoff/pending`. The run table is
`runs/runs.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | the project's own model of the `fakeregfile_128x64` macro |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and Murphi pipeline model |
| `tests/` | unit checks of the reference model |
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
| `signoff run signoff/LEVEL.toml` | the sign-off of one level |

CI runs `.ci/run`, which installs what it needs and calls `make -j3 test`.
From a clean clone it passed in 655 s (commit a3efaa1) and 837 s (commit
ed0f28b, on a loaded machine); see `runs/ci/ci_run.rst`.
