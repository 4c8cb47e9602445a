CI run from a clean checkout
============================

``.ci/run`` was run on a fresh clone of commit a3efaa1 with an empty
``HOME``, an empty ``build/`` and nothing in the environment but ``PATH``,
``FLOW_HOME`` and ``PDK_ROOT``. It ran ``make -j3 test`` and finished in 655 s
(10 min 55 s) on a 15-core machine that was also running a top-level global
route with six threads.

Every step passed: the reference model checks, design and bench at the three
levels (12 runs each), mutants of the top (215 s), the quadrant flow through
detailed placement with its floorplan check, SLVT count and the
floorplan-check tests, and the early sign-off runs of the placed quadrant, the
rotator's synthesised netlist and the top's synthesised netlist. Lock is N/A
in such a clone, because the locked limits are compared only in the
development checkout.

The lines that the checks printed are in ``ci_excerpt.txt``. Two earlier CI
attempts failed and led to fixes: ORFS ran under the parent's job server and
asked for a floorplan SDC before making it (ORFS now runs with one job), and
the rotator's early run failed ``sdc`` because ``clk`` had no driving cell.

A second run on commit ed0f28b, with the rewritten move-out queue, the new
top floorplan and the narrower rotator, passed in 837 s while a rotator
placement ran beside it with six threads. ``ci_excerpt.txt`` holds the lines
of that second run.

Run on commit 6ae8fae
---------------------

``.ci/run`` passed from a clean clone with an empty ``HOME`` in 834 s, on a
machine that ran a quadrant detailed route (11 threads) and the top's global
route (4 threads) beside it. This is the first run with coverage at every
level, the partition benches and the project's own check tests under
``make unit``.

On commit d5e1572 ``.ci/run`` passed from a clean clone with an empty
``HOME`` in 885 s, with nothing else running on the machine. The FAIL lines
in its log come from the project's check tests, which feed each check a bad
input and expect it to fail.

Failure on commit 736bb5f, and the run on commit 8fc2913
--------------------------------------------------------

CI failed on commit 736bb5f after 702 s. Two jobs of ``make -j3 test`` ran the
rotator's flow in one build folder at once (``early-rotator`` asked for its
synthesis and ``early-top`` for its floorplan), and one of them lost the
other's log::

    mv: cannot stat '.../trf_coarse_rotator/base/1_synth.tmp.log': No such file or directory
    make[2]: *** [/opt/orfs/flow/Makefile:406: do-1_synth] Error 1

Each partition's stage targets now call the one before them (commit ae326e5),
so one make builds a level's stages in order. ``.ci/run`` then passed from a
clean clone with an empty ``HOME`` in 1,015 s on commit 8fc2913, beside the
top's sign-off (4 threads) and a quadrant detailed route (4 threads).

Run on commit 9aaff2a
---------------------

``.ci/run`` passed from a fresh clone of commit 9aaff2a with an empty
``HOME`` in 893 s, with no other run on the machine. It covers the rotator's
routing on M2 to M5 and its whole-M6 reservation (the early top synthesis
reads the rotator's floorplan abstract, whose M6 blockage file is now empty),
the abstract's band opening and the top floorplan's row clearing, which CI
does not reach. The ``CHECK ... FAIL`` lines in its log are the project's
checks failing on their bad test inputs, as the unit tests require.

Run on commit c2cb589
---------------------

``.ci/run`` passed from a fresh clone of commit c2cb589 with an empty
``HOME`` in 748 s (45 min of CPU time), with no flow run beside it. It covers
the partition views written with input checks by slew (the early top reads
views of the placed quadrant and the rotator's floorplan), the lockup latch
entry in the top's sign-off configuration, the hand-off include, and the own
checks' new tests (hold cell classes, IR activity, flat annotation and shift
mode).

``.ci/run`` passed from a fresh clone of commit 8248e2a with an empty
``HOME`` in 697 s, with no flow run beside it. It covers the scan input
proof's tests (their FAIL lines in the log are the bad inputs that the tests
expect to fail) and the top's functional false path from the scan inputs in
the early top run, where ``exceptions`` passes. The top's placement, and with
it the control packs, is not part of CI.

``.ci/run`` passed from a fresh clone of commit d7ab945 with an empty
``HOME`` in 859 s, beside a full sign-off of the top at 8 threads. It covers
the crossing entry for the scan inputs in the top's sign-off configuration,
which the early runs read without searching crossings.

``.ci/run`` passed from a fresh clone of commit c4b3e69 with an empty
``HOME`` in 745 s, beside ``make handoff`` for run top 34. It covers the
pending list with the grid row removed. The top's flow hooks of this round
(balance order, slot gate sort, trunk registers) are not run by CI, since
the top's placement is not part of CI.

``.ci/run`` passed from a fresh clone of commit 16cee35 with an empty
``HOME`` in 754 s, beside the top's IR check. The top's flow hooks of this
round (the H-tree routed first, the rows cut at the inner corners, the
design repair after the hold repair and the final stage's flavour ECO) are
not run by CI, since the top's placement is not part of CI.

``.ci/run`` passed again from a fresh clone of commit a013dda in 745 s,
after the flavour ECO's extraction step moved to ``flow/common`` and the
quadrant's setup ECO began to source it.

``.ci/run`` passed from a fresh clone of commit 7619110 (the capture-register
delay stages and the refitted H-tree balance) with an empty ``HOME`` in
964 s, beside the release run's detailed route and run top 38's. Both
changes sit in the top's repair after global routing, which CI does not
run; CI reads the new ``HTREE_GRT_TRIM_ALLOWANCE`` setting only when it
loads the top's configuration.

``.ci/run`` passed from a fresh clone of commit f9999a3 with an empty
``HOME`` in 1,173 s, beside run quadrant 11's detailed route. The
quadrant's placement in CI now runs the step that moves the link and group
input buffers to their pins (704 buffers). The top's control pack and clock
buffer steps run after the stage that CI reaches.
