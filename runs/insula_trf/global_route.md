# Top floorplan and first global route

The top is 241.92 um wide and 252.99 um tall. From south to north it holds
the south station strip (10.26 um), the south quadrant row (87.48 um), a
channel (11.88 um), the coarse rotator (23.76 um), a channel, the north
quadrant row and the north station strip (20.25 um). The rotator spans the
two quadrants (110.16 um each) and the 12.10 um centre channel between them,
with 4.752 um at each side for the west pins. `flow/insula_trf/outline.py`
derives the die from the partition abstracts, so a new partition outline
moves the die without an edit.

| Instance | Place | Orientation | Lower left (um) |
|---|---|---|---|
| u_quadrant0 | south-west | MX | 4.752, 10.272 |
| u_quadrant1 | north-west | R0 | 4.752, 145.296 |
| u_quadrant2 | north-east | MY | 127.032, 145.296 |
| u_quadrant3 | south-east | R180 | 127.032, 10.272 |
| u_coarse_rotator | middle | R0 | 4.752, 109.620 |

`place_macro` puts each instance's pins on the top's tracks, and
`floorplan.tcl` checks one pin on each pin layer afterwards. It found no
shift left to make (R10). The north and south slice pins stand straight above
and below their rotator columns on M5, which gives the group-interleaved
order of the interface.

You rebuild this run with `make insula_trf-grt`. It takes the partition
views from the placed partitions, or from earlier databases through
`QUADRANT_VIEW_ODB` and `ROTATOR_VIEW_ODB`. This run used the quadrant's
floorplan database (pins, grid and M6 bands final, cells not yet placed) and
the placed rotator.

## Results

The top logic has 12,465 cells after synthesis and 20,271 instances after
placement (2,880 um2 of standard cells). Global routing ran ten rip-up rounds
on M2 to M7 and ended with overflow.

```
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
M5              437002        217805           49.84%             0 /  7 / 11393
M6              404491        359742           88.94%            24 /  1 / 194601
M7              570212        370846           65.04%             1 /  8 / 158664
Total          2888854       1401926           48.53%            34 / 24 / 371290
```

| Figure | Estimate | Global route |
|---|---|---|
| M7 wires across the north row | 2,048 of about 3,700 tracks | 1,339 of 3,780 tracks (35%) |
| Group spreading, north channel peak | 686 wires at x = 161 um | 603 wires at x = 162 um |
| Group spreading, south channel peak | 686 wires at x = 161 um | 553 wires at x = 160 um |
| Group spreading at the centre line | 512 wires | 424 wires (x = 120 to 130 um) |

The group spreading is counted from the route guides of the quadrant group
nets that run horizontally between the rotator's middle and each quadrant
row. Every one of them is on M6, in the channels and the reserved bands of
the rotator and the quadrants, most likely because the channel rows are
taken by cells (see below).
`congestion.png` shows, for 4 um tiles, the demand of the worse direction
against the free tracks (white empty, yellow half, red full, dark red over).
The channels, the centre channel and a wedge over the inner half of each
quadrant row are over.

## Cause and fix

The placement has no fences. With the channels open, the placer puts 2,008
of the 2,058 move-out queue registers in the south channel, beside the
rotator's `mo_data` pins that feed them, and 1,181 of the 2,072 north station
registers in the north channel. Those cells take the channel rows and their
pin access, so the spreading climbs onto M6 and the M6 demand reaches 89%.
The north slices then cross the north row only for the registers left in the
strip, which is why M7 shows 1,339 wires and not 2,048.

Two ways of keeping the stations at the edges failed. Fences for the station
strips held only the named registers, and global placement pulled the
stations' unnamed logic against the fenced strips and diverged (GPL-0305).
Placement blockages over both channels left 886 cells against the partitions,
out of reach of the legaliser (DPL-0036). The next step is a fence that takes
each station's logic with it, which needs the stations kept as separate
modules in synthesis (SYNTH_HIERARCHICAL with the station modules kept), and
then the same route again. Separately, the move-out queue could stay beside
the rotator by design, with the south channel widened for it.

## Run time

With six threads: synthesis 0.5 min, floorplan and grid 2 min, placement
4.6 min, global route 15.5 min (ten rounds of about 40 s, then layer
assignment).

## Not checked

- The quadrant views come from a database without placed cells, so their
  Liberty has no real wire load. The abstract (pins, obstructions, bands,
  supply straps) is the final one for that outline.
- The via stacks from M9 to the partitions' M6 straps were made by pdngen
  without an error, but their count and the cut spacing were not checked.
- Timing at the top was not reported. Timing-driven and routability-driven
  global placement are both off (RSZ-2008, and an estimate that sees only M7
  over the partitions).
- The bump points are in `power_sources.toml` in the report folder. No drop
  analysis was run.
- The CI floorplan check does not cover the top yet.
