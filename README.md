# Insula-TRF

Insula-TRF is the tile register array beside one CPU core's matrix engine. It
holds eight tiles of 32x32 32-bit elements (32 KB) in 32 SRAM banks and serves
one 1024-bit slice read and one 1024-bit slice write in every cycle at 1.0 GHz.
It is built in ASAP7 with OpenROAD-flow-scripts as a two-level hierarchy: four
copies of the bank quadrant `trf_quadrant`, one coarse rotator
`trf_coarse_rotator`, and the top `insula_trf` with its own port stations and
arbiter. The design is to be signed off flat.

![Routed top: four quadrants around the rotator, with the port station strips at the north and south edges](runs/insula_trf/routed_top36.png)

The picture is the routed top of run "top 36". The figures below name their
run; each run is in `runs/runs.rst` with its commit. The top's figures come
from run top 36 (commit 74027b5 through detailed routing, with the flavour
ECO of commit e8bdf87 in its final stage; later commits move that ECO to its
own hook file, fold its two swap loops into one procedure and share its
extraction step with the quadrant's setup ECO, which gives the same 349 swaps
on run top 34's final database, and change documents; the quadrant's final
stage has not run with the shared step), signed off with the sign-off
configuration of its day (the limits have not changed since commit
e6759f9), and the project's own checks on it, with the partitions of run
quadrant 9 (run quadrant 8's routed database from the full `make signoff`
run of commit c427e4b, through the setup ECO of commit d30b781) and run
rotator 13 (the same full run). Runs top 35, top 34, top 31 and top 25 are
given for comparison. The RTL has changed once since its freeze, in the
top's arbiter (see `RTL freeze`).

## Status

The design is **not signed off**. Both partitions are: run quadrant 9 ends
SIGNOFF PASS once the final stage's setup ECO (flavour swaps on the extracted
wires) lifts the one link input path from -0.6 ps to +5.7 ps, and run rotator
13 ends SIGNOFF PASS (its sign-off run again on the build folder, run rotator
13b, gives the same figures). `runs/signoff.csv` holds run quadrant 9's
figures and run rotator 12's, which run rotator 13 equals. Every top signed
off so far is SIGNOFF FAIL. The last, run top 36 (on the views of runs
quadrant 9 and rotator 13), is the one in the table below
(`runs/insula_trf/routed.rst`):

- Setup at SS misses by 26.0 ps on 11 endpoints in sign-off, all on the
  south input `s_in_tile` to the arbiter's move-in shape registers, whose
  clock arrives 77 ps before that of the port register that the input delay
  counts from. `scan_out[19]` misses by 0.3 ps.
- Hold at FF misses by 3.2 ps on 2 endpoints, from the rotator's move-out
  data through one hold buffer into the move-out queue.
- The detailed route left 19 router markers, 18 of them on the west
  quadrants' east edges beside the centre channel, and 4 LVS shorts, two
  of them to a supply at those markers. The first global route overflowed 626 times. The DRC deck finds
  no marker.
- Flat timing passes 77 of 85 checks. The H-tree tap spread is 18.2 ps at SS
  and TT but 21.7 ps at FF, and flat timing finds two partition input
  buffers over the slew limit that the views leave out.
- Sign-off's IR figure (12.4%) takes the macros at their Liberty power, so
  the project's 2 mW check stands in for it (`signoff/pending`, row
  `insula_trf:ir`). That check reads 2.014% for the top on VDD against its
  2% share, at two clock buffers side by side in the north station strip
  (1.929% in run top 34), and 2.896% summed, which passes.

Closed in runs top 35 and top 36: insertion delay (502.7 ps at SS) and skew
(72.5 ps at SS) at every corner, clock slew, data slew and capacitance in
sign-off, the DRC deck, the hold cell share (top 5.745%, assembled 6.590%),
port skew, scan shift, the scan input proof and the four-state reset. Two
flow changes made the difference. The H-tree's nets are now routed alone
before the signal nets, so the south bar no longer detours through quadrant
3, and the balance no longer delays the logic tap behind it
(`runs/insula_trf/clock_tree.rst`). The final stage swaps cell flavours on
the extracted wires for setup and hold, which leaves every wire in place
(`flow/insula_trf/eco_flavours.tcl`).

A hold repair on extracted wires after detailed routing was tried on run top
31's routed database. It met hold at FF before routing, but the router's
second pass over the repaired database broke nets that the repair had not
touched (on the unchanged database the same pass keeps the wires), so it is
not in the flow
(`runs/insula_trf/hold_buffers.rst`).

`make handoff` built every level's views from run top 36 (commit 5477878, a
clean tree, 28 files for the top, about 18 minutes), and earlier from runs
top 34 and top 25. A full `make -j2 signoff` took 4 h 10 min (run top 13),
and none has run on the current commits.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read and write throughput | 1.0 slice per cycle each | 1.0 and 1.0 | bench workload in every sign-off run |
| Read latency | 7 cycles at most | 7 cycles | every bench run |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | all runs pass at every level; 100% lines and branches of each partition bench; quadrant 86.7% and 90%; rotator 93.3% and 90% | sign-off, runs quadrant 5, rotator 7 and top 9; passed again in runs quadrant 9, rotator 13, top 25, top 34 and top 36 |
| Setup, slow corner | 0 or more | quadrant +5.7 ps, rotator +24.4 ps, top -26.0 ps (partitions as views; run top 35 -32.2 ps, run top 34 -83.5 ps, run top 25 -256.8 ps) | sign-off, runs quadrant 9, rotator 13, top 36, top 35, top 34 and top 25 |
| Hold, every corner | 0 or more | quadrant +11.4 ps, rotator +12.4 ps, top -3.2 ps at FF on 2 endpoints (run top 35 -5.7 ps, run top 34 -34.9 ps) | sign-off, runs quadrant 9, rotator 13, top 36, top 35 and top 34 |
| Flat timing, extracted | met | run top 36: 77 of 85 checks pass; setup -20.6 ps at SS (3 endpoints), hold -10.9 ps at FF (2 endpoints), shift hold -4.0 ps at FF, 3 partition input buffer pins over the slew limit. Run top 35: 79 of 85, setup -46.1 ps, hold -6.7 ps at FF. Run top 34: 70 of 85, setup -80.6 ps | `make check-flat-timing`, runs quadrant 9, rotator 13, top 36, top 35 and top 34 |
| DRC and routing | no violation | partitions 0 and 0; top 19 router markers, no DRC marker, 4 LVS shorts in run top 36 (run top 35: 23, 0 and 3; run top 34: 30, 6 and 2) | sign-off, runs quadrant 9, rotator 13, top 36, top 35 and top 34 |
| Utilisation | quadrant 52%, rotator 50% (within 2 points) | quadrant 51.99%, rotator 51.10% | `make check-utilisation`, runs quadrant 9 and rotator 13 |
| SLVT share | 35% of cells at most | quadrant 13.3%, rotator 33.2%, top 5.9% | `make check-vt-share`, run top 36 |
| Plain top channels | 12 um at most | 11.904 um | `make check-channels`, run top 36 |
| Tap spread, H-tree | 20 ps at most, every corner | run top 36: 18.2 ps slow, 18.2 ps typical, 21.7 ps fast (fails); run top 35: 18.3, 19.1 and 22.4 ps; run top 34: 30.9, 4.3 and 12.2 ps | flat timing, runs top 36, top 35 and top 34 |
| Insertion delay | 595 ps at most | run top 36: 502.7 ps slow, 384.7 ps typical, 319.3 ps fast; run top 35: 514.4 ps slow; run top 34: 634.4 ps slow | flat timing, runs top 36, top 35 and top 34 |
| Skew, all registers flat | 100 ps at most | run top 36: 72.5 ps slow, 59.3 ps typical, 55.9 ps fast; run top 35: 84.3 ps slow; run top 34: 137.1 ps slow | flat timing, runs top 36, top 35 and top 34 |
| Hold buffers | under 10% of cell area | quadrant 7.08%, rotator 5.73%, top 5.745%, assembled 6.590% (run top 34: top 9.687%) | `make check-hold-buffers`, run top 36 |
| Static IR drop | 1% per partition, 2% top, 3% together | at 2 mW per macro: quadrant 0.774%, rotator 0.881%, top 2.014% (fails by 0.014 points, at two clock buffers in the north station strip; run top 34 1.929%), summed 2.896% (VDD; VSS 1.829% and 2.689%); sign-off: quadrant 0.662%, rotator 0.771%, top 12.4% (Liberty macro power, partition current at pin middles; see `signoff/pending`) | `make check-ir-*`, run top 36; sign-off, runs quadrant 9, rotator 13 and top 36 |
| Scan shift, every chain | pattern returns | 24 of 24 chains, 20,632 top flops in chains | `make check-scan`, run top 36 |
| Four-state reset | no unknown control output | 0 unknown samples on the RTL and on the assembled netlists | `make check-reset-x`, run top 36 |
| Top global route | no overflow | 626 in run top 36 (815 in run top 35, 724 in run top 34), at the quadrants' edges beside the centre channel | the flow's global route stage, runs top 36, top 35 and top 34 |

Every miss is listed with its figure in `signoff/pending`, and the runs are in
`runs/runs.rst` with a record for each.

At placement the quadrant holds 18,800 standard cells at `PENDING_DEPTH` 6
(run quadrant 8, whose placement run quadrant 9 keeps), the rotator 23,439
(run rotator 13) and the top's own logic 16,419 (run top 13). The Insula-TRF
Implementation Specification (Partitions) estimates about 21,000, 20,000 and
12,000, and the assembled design places 115,058 cells against its 116,000.
Clock trees, hold repair and the top's 2,048 group buffers bring the final
databases to 21,826, 25,294 and 24,800 cells, 137,398 in all. The counts leave
out the macros, the taps (`TAPCELL_ASAP7_75t_L`), and the fill (`FILLER`,
`FILLERxp5`) and decap (`DECAPx1` to `DECAPx10`) cells of the L, R and SL
libraries.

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
| `make -j2 signoff` | every level from a clean checkout to GDS, a full `signoff` run of each, and the project's own checks (4 h 10 min on 15 cores with `FLOW_CORES=11 ROTATOR_CORES=4 TOP_CORES=11 SIGNOFF_CORES_TOP=12`, outside CI) |
| `make handoff` | the hand-off views of each level (GDS, abstract LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and a manifest) from its final database and sign-off run, into `build/handoff/` |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, the proof that no scan input reaches a register or an output in functional mode (`make check-scan-inputs`), channels, hold buffers, IR at 2 mW per macro, utilisation and SLVT share |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level |

CI runs `.ci/run`, which installs what it needs and calls `make -j3 test`.
From a clean clone it passed in 655 s (commit a3efaa1), 837 s (commit
ed0f28b) and 834 s (commit 6ae8fae, with coverage at every level, on a
machine loaded by two flow runs), 1,015 s (commit 8fc2913, beside the
top's sign-off) 893 s (commit 9aaff2a), 748 s (commit c2cb589), 697 s (commit 8248e2a), 859 s (commit d7ab945, beside a sign-off run), 745 s (commit c4b3e69, beside `make handoff`) 754 s (commit 16cee35) and 745 s (commit a013dda); see `runs/ci/ci_run.rst`.
