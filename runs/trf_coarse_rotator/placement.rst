Coarse rotator placement
========================

The coarse rotator is a strip across the middle of the top, 232.416 um wide
and 23.76 um tall. Its pins sit in 256 bit columns on M5, 18 tracks each,
with a 194-track gap in the middle for the clock and the controls. The north
edge holds the north slices and the groups of ``u_quadrant1`` and ``u_quadrant2``,
the south edge the groups of ``u_quadrant0`` and ``u_quadrant3``, the move-in half
slice and the move-out data. M6 is reserved for the top in the outer sixth of
the height at each edge.

You rebuild the placed database and this record's figures with
``make trf_coarse_rotator-report``, which runs synthesis, floorplan and
placement as needed and writes ``placed_summary.rpt`` and the pictures
``placed.png`` and ``placed_centre.png`` to the level's report folder.

Outline
-------

Synthesis gives 18,931 cells and 2,123 um2, of which 2,561 are flip-flops
(1,024 write group, 1,024 read slice, 512 move-out and the reset copy).
Placement adds the scan swap, taps, port buffers and sizing, 2,630 um2 in
23,660 instances. At 50% utilisation that needs 5,260 um2 of core. The width
is fixed by the two quadrants (110.16 um each) and a centre channel of about
12 um, on the 0.432 um grid that the sites and the M5 tracks share, so the
core is 84 rows (22.68 um) tall. One empty row pair at each edge keeps the M5
straps clear of the pins.

The first placement used a 244.512 um width, taken from a wrong sum of the
quadrant widths, and 74 rows. It came out at 53.8%. The width and the height
were both corrected before the second run.

======  ===============  ==========  ===============  ===========  ==============  =============
Run     Die (um)         Core (um2)  Cell area (um2)  Utilisation  Slow setup WNS  Fast hold WNS
======  ===============  ==========  ===============  ===========  ==============  =============
First   244.512 x 21.06  4,885       2,629            53.8%        +192.4 ps       +15.6 ps
Second  232.416 x 23.76  5,271       2,630            49.9%        +188.8 ps       +15.6 ps
======  ===============  ==========  ===============  ===========  ==============  =============

Timing
------

Timing is met at both corners with ideal clocks. TNS is 0 at both.

::

    slow  setup WNS    188.8 ps  TNS        0.0 ps  hold WNS     41.3 ps
    fast  setup WNS    282.8 ps  TNS        0.0 ps  hold WNS     15.6 ps
    cells 23660 (scan flops 2561), cell area 2630.4 um2, core 5271.2 um2, utilisation 49.9%

The worst setup endpoints are the output registers against the 600 ps budget:

::

    wr_group0[127] (output)               370.00  181.16  188.84 (MET)
    rd_slice[891] (output)                370.00  176.51  193.49 (MET)

The worst hold path is a scan flop whose SI still loops back to its own QN,
which the stitching will replace.

Run time
--------

With four threads the stages took 39 s (Yosys), 2.5 min (floorplan, tapcell
and grid) and 7.2 min (placement), 11.2 min in all.

Not checked
-----------

- The utilisation is the report script's own count of all placed cells over
  the core, because the common utilisation script is not there yet.
- The clock tree is not built, so hold and the port budgets count from an
  ideal clock.
- The CI floorplan check and ``signoff run --early`` were not run on this level.


Third run
---------

The third run gives the registered outputs (``wr_group``, ``rd_slice``,
``mo_data``) 750 ps outside instead of 600 ps, so that the quadrant's
``wr_group`` input budget of 350 ps leaves 100 ps for the wire across the
channel. The flow SDC also lost its multicycle path on ``scan_en``, which had
no proof; ``scan_en`` now has a plain 500 ps budget.

::

    worst slack max 38.38
    tns max 0.00
    standard cells     2638.0 um2 in 23680 cells
    utilisation         50.05 %
    pass  SLVT share: 23.7% of 23125 cells (at most 35.0%)

======  ==================  =================  ==============
Run     Output budget (ps)  Slow setup WNS     Utilisation
======  ==================  =================  ==============
Second  600                 +188.8 ps          49.9%
Third   750                 +38.4 ps           50.05%
======  ==================  =================  ==============

The worst paths are now the registered outputs against the 750 ps budget.

Fourth run
----------

The fourth run is one step of the 0.432 um grid narrower (231.984 um), so
that the centre channel of the top is 11.66 um and inside the 12 um limit for
plain channels. The clock port now has a driving cell as well.

======  ===========  =================  ==============  ===========
Run     Width (um)   Slow setup WNS     Utilisation     SLVT share
======  ===========  =================  ==============  ===========
Third   232.416      +38.4 ps           50.05%          23.7%
Fourth  231.984      +40.6 ps           50.12%          23.7%
======  ===========  =================  ==============  ===========
