# Insula-TRF

Insula-TRF is the tile register array beside one CPU core's matrix engine. It
holds eight tiles of 32x32 32-bit elements (32 KB) in 32 SRAM banks and serves
one 1024-bit slice read and one 1024-bit slice write in every cycle at 1.0 GHz.
It is built in ASAP7 with OpenROAD-flow-scripts as a two-level hierarchy: four
copies of the bank quadrant `trf_quadrant`, one coarse rotator
`trf_coarse_rotator`, and the top `insula_trf` with its own port stations and
arbiter. The design is to be signed off flat.

![Routed top: four quadrants around the rotator, with the port station strips at the north and south edges](runs/insula_trf/routed_top45.png)

The picture is the routed top of run "top 45" (flow of commit 8a4be81), the
latest finished top, whose figures the status and the table below give. The
hand-off views are still those of run top 42 (below).

## Hand-off

`make handoff` wrote the present hand-off views on 28 December 2026 from the
final databases and sign-off runs of runs "quadrant 11", "rotator 14" and
"top 42" (`runs/runs.rst`). Their manifests record the commit they were
written at (clean), the run of each file and each level's verdict. The
partitions' views are the ones that run top 42 was built and signed off on.
Every Liberty view is written by one method: input checks as tables over
the clock pin's slew and the input slew with the derates, a slew limit on
every input pin, and clock-to-output arcs at the arrival and slew measured at
the port (the latest at SS and TT, the earliest at FF). The top's view is
measured on the assembled netlist. `make check-views` compares each view with
its netlist and SPEF at SS and FF and at 0 and 40 ps of clock slew. On this
hand-off it passes at every level, the views within 0.4 ps of the netlists
(`runs/handoff_views.rst`).

| Level | Run | Verdict |
|---|---|---|
| `trf_quadrant` | quadrant 11 | SIGNOFF PASS |
| `trf_coarse_rotator` | rotator 14 | SIGNOFF PASS |
| `insula_trf` | top 42 | SIGNOFF OPEN: every failed check is on the pending list, so the top is not signed off |
| Project checks (`make checks`) | top 42 | 80 of 85 flat timing checks pass; every other check passes; `make checks` exits 2 |

`make handoff` has not been run on run top 45, so the views above are run
top 42's, whose top misses hold at FF by 15.8 ps on 94 endpoints.

**The hand-off is not signed off.** These levels were built step by step
on this machine, not by one `make signoff` from a clean clone, and
`signoff run --release` was not run, because it needs every level to pass.
Release 1.0 (the commit that added the release section, on builds of commit
b3f3fb9 as runs quadrant 10, rotator 14 and top 37) stays as recorded in
`runs/runs.rst`; its hand-off had the plain `write_timing_model` views,
which fail `make check-views` at every level.

## Status

The figures below come from runs quadrant 11 and rotator 14, built again on
29 December 2026 on a new machine at commit a59c9f4 (their flows unchanged,
each route at 0 violations, both SIGNOFF PASS again with their recorded
figures), and run top 45: the top flow of commit a59c9f4 at 12 threads
through the detailed route, on the partition views of commit fd2d2ca, then
the fill cell and final stages of commit 8a4be81 at 6 threads (run top 44
is the same route with the first, one-pass form of the hold repair).
Run top 45 was built again on 1 January 2027 at commit 3497929 with the
same thread counts. It repeated every recorded flow, sign-off and flat
timing figure, and the project's other checks were run on that build.
`make signoff` at the head builds the flow of run top 45. The partitions
are signed off. The top is not: its sign-off ends SIGNOFF OPEN, and every
failed check is in `signoff/pending`.

- Hold is met at every corner and mode: sign-off +5.0 ps at FF, flat
  timing +2.8 ps at FF, +4.1 ps partition to top and in shift mode. The
  repairs before routing time hold on the global route's estimate, which
  reads the move-out queue entries' capture clock up to 30 ps early; the
  fill cell stage repairs hold on the extracted wires with a delay cell at
  each load pin under 5 ps, in passes until an extraction finds none (229
  and 20 cells in run top 45).
- Setup at SS misses by 17.7 ps on 11 endpoints, the command arbiter's
  move-in and move-out registers behind the south tile inputs (`s_in_tile[0]`
  to `move_in_columns[5]`; run top 42: -17.4 ps on 14). Output setup passes.
- Sign-off's routing check finds 2 markers on `move_out_data[305]` over
  quadrant 0, shorted to VSS on M6, and LVS 1 short there; the router's own
  report lists 6 on that net and `move_out_data[393]`, nets that the hold
  repair's route routed again. The DRC deck found no marker. The first
  global route overflowed 404 times.
- Clock checks pass (port skew 32.8 ps at SS, clock slew 43.1 ps at TT) and
  so do the slew limits (worst input 299.7 ps).
- Flat timing passes 84 of 85 checks: output setup on `scan_out[23]` and
  `scan_out[0]` misses by 18.9 ps, which sign-off's own output setup passes.
  Skew (92.3 ps at SS), insertion (525.9 ps), tap spread (9.2 ps at SS) and
  the slew limit pass.
- The static drop at SS, 0.63 V, with 2 mW per macro passes every share:
  top 1.937%, quadrant 0.841%, rotator 0.917%, summed 2.854% on VDD. Sign-off's
  own IR figure (14.726%) takes the macros at their Liberty power, so the
  project's check stands in for it (row `insula_trf:ir`).

The flow changes that carry these figures: the hold repair after routing
(`flow/insula_trf/eco_hold.tcl`), the final flavour ECO timed on the SPEF of
each corner and the routed tree's port budgets
(`flow/insula_trf/eco_flavours.tcl`, `flow/insula_trf/port_budgets.tcl`),
the tree stage's balance that limits its moves of late registers
(`flow/insula_trf/balance_logic_clock.tcl`), the outputs' 320 ps slew limit
and the buffers at far output ports (`flow/insula_trf/port_buffers.tcl`),
and the 20 ps of extra hold margin on the inputs after the tree
(`flow/insula_trf/post_cts.tcl`). Earlier ones: the quadrant's link and
group input buffers stand at their pins (`runs/insula_trf/link_buffers.rst`),
the control packs move only the gates behind the south tile inputs
(`runs/insula_trf/control_packs.rst`), the tree's BUFx16f buffers above the
leaves are spread apart, and the IR check solves at the specification's
corner (`runs/insula_trf/ir_drop.rst`). The hold repair's runs are in
`runs/insula_trf/hold_buffers.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read and write throughput | 1.0 slice per cycle each | 1.0 and 1.0 | bench workload in every sign-off run |
| Read latency | 7 cycles at most | 7 cycles | every bench run |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | all runs pass at every level; 100% lines and branches of each partition bench; top 29 of 30 and 18 of 20 mutants caught, the three survivors equivalent (`doc/verification.rst`) | sign-off, release run |
| Setup, slow corner | 0 or more | quadrant +11.4 ps, rotator +24.4 ps, top -17.7 ps on 11 endpoints, output setup met (partitions as views; release run -24.2 ps on 14) | sign-off, runs quadrant 11, rotator 14 and top 45 |
| Hold, every corner | 0 or more | quadrant +8.0 ps, rotator +12.4 ps, top +5.0 ps at FF, +18.7 ps at SS, +10.6 ps at TT (release run -3.9 ps on 3) | sign-off, runs quadrant 11, rotator 14 and top 45 |
| Flat timing, extracted | met | 84 of 85 checks pass: setup -18.9 ps at SS on `scan_out[23]` and `scan_out[0]`; hold +2.8 ps at FF, partition-to-top and shift hold +4.1 ps (release run: 78 of 85) | `make check-flat-timing`, run top 45 |
| DRC and routing | no violation | partitions 0 and 0; top 2 router markers and 1 LVS short on `move_out_data[305]`, no DRC marker (release run: 19 markers, no DRC marker, 3 shorts) | sign-off, runs quadrant 11, rotator 14 and top 45 |
| Utilisation | quadrant 52%, rotator 50% (within 2 points) | quadrant 52.08%, rotator 51.10% | `make check-utilisation`, runs quadrant 11 and rotator 14 |
| SLVT share | 35% of cells at most | quadrant 13.4%, rotator 33.2%, top 5.7% | `make check-vt-share`, run top 45 built again |
| Plain top channels | 12 um at most | 11.904 um | `make check-channels`, run top 45 built again |
| Tap spread, H-tree | 20 ps at most, every corner | 9.2 ps slow, 4.9 ps typical, 10.9 ps fast | flat timing, run top 45 |
| Insertion delay | 595 ps at most | 525.9 ps slow, 409.3 ps typical, 343.0 ps fast | flat timing, run top 45 |
| Skew, all registers flat | 100 ps at most | 92.3 ps slow, 80.7 ps typical, 75.0 ps fast (release run 73.1 ps slow) | flat timing, run top 45 |
| Hold buffers | under 10% of cell area | quadrant 6.995%, rotator 5.726%, top 8.994% (4,157 cells of `repair_timing`, 249 of the repair after routing), assembled 7.208% | `make check-hold-buffers` (commit 3497929), run top 45 built again |
| Static IR drop | 3% per rail at SS, 0.63 V: 1% per partition, 2% top | at 2 mW per macro: quadrant 0.841%, rotator 0.917%, top 1.937%, summed 2.854% (VDD; VSS 0.787%, 0.898%, 1.857%, 2.756%); sign-off at SS: quadrant 0.715%, rotator 0.799% (runs of 27 December), top 14.726% in runs top 44 and top 45 (Liberty macro power, partition current at pin middles; see `signoff/pending`) | `make check-ir-*`, run top 45 built again, and sign-off, run top 45 |
| Scan shift, every chain | pattern returns | 24 of 24 chains, 20,632 top flops in chains | `make check-scan`, run top 45 built again |
| Four-state reset | no unknown control output | 0 unknown samples on the RTL and on the assembled netlists | `make check-reset-x`, run top 45 built again |
| Top global route | no overflow | 404 in runs top 42, 44 and 45 (release run 626), most on M6 (255) and M4 (88) | the flow's global route stage |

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

