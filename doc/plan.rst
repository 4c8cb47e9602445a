Insula-TRF implementation plan
==============================

Insula-TRF is the tile register array beside one core's matrix engine. It holds
eight tiles of 32x32 32-bit elements (32 KB) in 32 SRAM banks and serves one
1024-bit slice read and one 1024-bit slice write in every cycle at 1.0 GHz. It
is built in ASAP7 with OpenROAD-flow-scripts as a two-level hierarchy: four
copies of the bank quadrant ``trf_quadrant``, one coarse rotator
``trf_coarse_rotator``, and the top ``insula_trf`` with its own logic. The
assembled design is signed off flat. The ports and their behaviour are in the
Insula-TRF interface document; this plan says how the design meets them.

Storage and lane mapping
------------------------

Element ``(i, j)`` of tile ``t`` is stored in bank ``(i+j) mod 32``, word
``{t, i[4:1]}``, half ``i[0]`` (bits 31:0 hold even rows). A row slice ``i`` and
a column slice ``j`` both touch every bank once, and in both cases slice lane
``l`` sits in bank ``(l+r) mod 32``, with ``r = i`` for a row and ``r = j`` for a
column. Every access is therefore a rotation by ``r``. The rotation is split
into a coarse part ``c = r[4:3]`` and a fine part ``f = r[2:0]``.

Bank ``b`` belongs to quadrant ``b/8``, and lanes ``8q`` to ``8q+7`` form group
``q`` (256 bits).

* Read. Quadrant ``q`` builds pre-lane ``8q+k`` from bank ``8q+k+f``. For
  ``k+f > 7`` the bank is in quadrant ``q+1`` (mod 4), so each quadrant receives
  224 bits, banks 0 to 6 of its next neighbour. The coarse rotator then moves
  whole groups: output group ``g`` takes pre-group ``(g+c) mod 4``.
* Write. The coarse rotator places input group ``(q-c) mod 4`` on quadrant
  ``q``. Quadrant ``q`` gives bank ``8q+k`` the pre-lane ``8q+k-f``. For ``k < f``
  that pre-lane comes from quadrant ``q-1`` (pre-lanes 1 to 7 of its group, 224
  bits).

In bank ``b`` the element of slice lane ``l`` is ``l = (b-r) mod 32``. For a row
slice the word is ``{t, i[4:1]}`` and the half ``i[0]`` in every bank. For a
column slice the bank holds row ``i = (b-j) mod 32``, so the word and half differ
from bank to bank.

Each bank is one ``fakeregfile_128x64`` macro (128 words of 64 bits, one read
port on ``rclk`` and one write port on ``wclk`` with a bit write mask). Both
clocks are tied to the core clock. The macro is reached only through the
wrapper ``trf_sram_128x64``.

Macro assumption for integration
  A read and a write of the same word at the same edge return X only on the bits
  whose write mask is set, and the stored value on the others, as a 1R1W cell
  with separate read and write ports does. The project's own model of the macro
  behaves this way, and the pending-write buffer forwards exactly those bits.
  The shipped Verilog model of the macro has other port names and is not used.

Partitions and ports
--------------------

========================  =========  ==========================================
Unit                      Level      Job
========================  =========  ==========================================
North port station        top        registers the north ports, read slice
                                     output register
South port station        top        one-entry move-in and move-out stations,
                                     move-out queue with credits
Command arbiter and       top        picks each cycle's read and write, holds
address generator                    tile shapes, runs zeroing, sends commands
                                     to the quadrants and the rotator
Reset pipeline            top        two register stages at the west edge
Bank (x8)                 quadrant   macro wrapper, address decode,
                                     pending-write buffer, forwarding compare,
                                     half select, inactive-lane zeroing
Fine rotators             quadrant   0 to 7 lane shift with the neighbour's
                                     224 bits, read and write
Link select               quadrant   chooses from the strap which link edge is
                                     the next neighbour, with its own output
                                     registers
Coarse rotators           rotator    256-bit group moves, bit-sliced; north or
                                     south write select; move-out half select
========================  =========  ==========================================

trf_quadrant
~~~~~~~~~~~~

Instances ``u_quadrant0`` to ``u_quadrant3`` hold banks ``8q`` to ``8q+7``.
In the quadrant's own frame (orientation R0) the south edge faces the rotator
and holds the group, vertical link and command pins and the clock; the east
edge holds the horizontal link.

==================  ====  =====  ==============================================
Port                Dir   Width  Function
==================  ====  =====  ==============================================
clk                 in    1      core clock
rst_n               in    1      pipelined reset, registered once more inside
scan_en             in    1      scan enable, clock gate test enable
scan_in             in    4      scan chain inputs
scan_out            out   4      scan chain outputs
quadrant_id         in    2      quadrant number strap, tied at the top
rd_valid            in    1      read command, registered at E2
rd_tile             in    3
rd_column           in    1
rd_index            in    5      row or column number ``r``
rd_extent           in    6      number of active lanes from lane 0; 0 when
                                 the slice is inactive
wr_valid            in    1      write command, registered at E2
wr_tile             in    3
wr_column           in    1
wr_index            in    5      ``r``; for a zero write, the word in bits 3:0
wr_extent           in    6      as ``rd_extent``
wr_half             in    2      bit ``h`` enables lanes ``16h`` to ``16h+15``
wr_zero             in    1      with ``wr_valid``, zero write of word ``{wr_tile, wr_index[3:0]}``
                                 in every bank, all 64 bits; ``wr_column``,
                                 ``wr_extent`` and ``wr_half`` are ignored
wr_group            in    256    write pre-group from the rotator (E2 there),
                                 registered at E3
rd_group            out   256    read pre-group, E5 register
vlink_in            in    224    vertical link input
vlink_out           out   224    vertical link output register
hlink_in            in    224    horizontal link input
hlink_out           out   224    horizontal link output register
==================  ====  =====  ==============================================

The link select makes the vertical link the next neighbour for quadrants 0 and
2 (``quadrant_id[0]`` low) and the previous neighbour for quadrants 1 and 3.
Toward the next neighbour a quadrant sends write pre-lanes 1 to 7 (a register
at E3 fed from ``wr_group``) and receives that neighbour's read banks 0 to 6.
Toward the previous neighbour it sends its read banks 0 to 6 (a register at E4
fed in parallel with the bank output registers) and receives write pre-lanes.
``rd_group`` and the read link output register load only for a read
registered at E2, and the write link output register only for a write. Each
holds its value in every other cycle. Each link output register has the strap multiplexer in front of it. Scan
registers have only an inverting output, so each output register drives its pin
through its own inverter and port buffer and through nothing else. Lane ``32m+31:32m`` of a link bus is bank (or
pre-lane) ``m`` (read) or ``m+1`` (write).

trf_coarse_rotator
~~~~~~~~~~~~~~~~~~

==================  ====  =====  ==============================================
Port                Dir   Width  Function
==================  ====  =====  ==============================================
clk                 in    1      core clock
rst_n               in    1      pipelined reset, registered once more inside
scan_en             in    1
scan_in             in    4
scan_out            out   4
wr_north_data       in    1024   north write slice (top E1 register)
wr_south_data       in    512    move-in half slice (south station register)
wr_from_south       in    1      source select, from a top register, used in
                                 the same cycle
wr_coarse           in    2      ``c`` of the write, from a top register
wr_enable           in    1      loads the write group registers
wr_group0..3        out   256    write pre-groups, E2 registers
rd_group0..3        in    256    read pre-groups from the quadrants' E5
                                 registers
rd_coarse           in    2      ``c`` of the read, from a top register
rd_enable           in    1      loads the read slice register
mo_enable           in    1      loads the move-out register
mo_half             in    1      move-out half
rd_slice            out   1024   read slice, E6 register
mo_data             out   512    move-out half slice, E6 register
==================  ====  =====  ==============================================

Write group ``q`` is input group ``(q-c) mod 4``; the source is
``wr_north_data`` or, for a move-in, ``wr_south_data`` with its two groups
repeated (group ``g`` takes south group ``g mod 2``). Read output group ``g`` is
``rd_group`` ``(g+c) mod 4``. ``mo_data`` is half ``mo_half`` of the rotated
slice.

While the rotator's own copy of the reset is low, ``wr_enable``, ``rd_enable``
and ``mo_enable`` are ignored, so every output register holds its value
through a reset. A load at the first low edge of ``rst_n`` still takes effect,
because that copy is one edge behind the port.

Pipeline
--------

A command is accepted in cycle 0. Edge ``En`` ends cycle ``n-1``. A south
command granted in cycle ``g`` runs as a north command accepted in cycle
``g-1``.

====  ==============================================  =========================================
Edge  Read path                                       Write path
====  ==============================================  =========================================
E1    north station command register                  north station data and command register;
                                                      rotator source and coarse select registers
E2    quadrant command register (after arbiter,       rotator write group register (source
      shape lookup and wire)                          select and coarse move); quadrant command
                                                      register
E3    macro read address (inside the macro)           quadrant input register; write link
                                                      output register
E4    bank output register (macro data, forward       bank write register (neighbour exchange
      multiplexer, half select, inactive-lane         and fine rotate); the write enters the
      zeroing); read link output register             pending-write buffer
E5    quadrant output register (neighbour exchange    macro input register
      and fine rotate)
E6    rotator read slice register (coarse move)       macro write
E7    north read data register or move-out queue
====  ==============================================  =========================================

The read slice is on ``n_rd_data`` in cycle 7, which is the limit, so the read
path has no spare stage. The write path is fixed up to E4 for the same reason:
a later bank write register would miss the compare of a read accepted one
cycle after the write.

Pending-write buffer
--------------------

Each bank has a pending-write buffer of ``PENDING_DEPTH`` entries (parameter of
``trf_quadrant``, 3 to 6). A bank write carries one element or a zero word, so
an entry holds the word address, the 32-bit element and a two-bit half enable.
The element is driven on both halves of the macro data, and the half enable
forms the 64-bit write mask. A zero write enables both halves with zero data.
The bank write register (E4) and the macro input register (E5) are the two
youngest entries, and ``PENDING_DEPTH - 2`` further entries shift behind them
once per cycle. A write enters at E4 and stays until a read of the macro
returns it.

A read compares its word address against every valid entry in the cycle of its
macro access (cycle 3), in parallel with the derated 240 ps access, and takes,
for each enabled half, the youngest matching entry that writes that half.

A read accepted ``k`` cycles after a write to a shared element compares in
cycle ``k+3``. The write is in the buffer from cycle 4 and in the macro for
reads whose address is sampled at E7 or later, so the buffer must cover cycles
4, 5 and 6: three entries at one write per cycle. With three or more entries
every read with ``k >= 1`` is forwarded and the read port never stalls. With
``k = 0`` the read compares in cycle 3, before the write enters the buffer, and
returns the old value. A read at E6 of the word being written at E6 gets X from
the macro on the written bits, and those are exactly the bits the buffer
forwards.

The window is three entries, so ``PENDING_DEPTH`` is never set below 3. An
assertion in ``trf_quadrant`` stops a simulation with a smaller value, and the
synthesis script fails on the constant-false check cell that Yosys leaves for
it. Each register
added between the bank write register and the macro pins widens the window by
one entry. ``PENDING_DEPTH`` is set to 6, the top of its range. The three
entries above the window leave room for up to three registers between the bank
write register and the macro pins, should the macro input timing need them.
The Insula-TRF Implementation Specification (Partitions) plans 4 entries,
accepts 2 to 6 after trial synthesis and estimates the quadrant at about
21,000 cells. Trial synthesis of the quadrant gave 14,195 cells at depth 3,
15,845 at depth 4 and 17,915 at depth 6. At depth 6 the placed quadrant holds
18,800 standard cells (run quadrant 8, whose placement run quadrant 9 keeps),
and its final database 21,826 once the clock tree and hold repair have added
their buffers (run quadrant 9). Both counts leave out taps, fill and decaps.

Zeroing
-------

A zeroing packet accepted in cycle ``C`` reaches the arbiter in cycle ``C+1``.
The address generator then issues the 16 zero writes in consecutive write
slots, words 0 to 15 of the tile in slots ``C+1`` to ``C+16`` (driven to
the quadrants in cycles ``C+2`` to ``C+17``, each run there as a write), with
``wr_zero`` set. The last one enters the pending-write buffers at the edge that
ends cycle ``C+19``, so the ports open in cycle ``C+20``, and a read accepted
then compares in cycle ``C+23``. The Murphi model shows that the last zero
write must be in slot ``C+18`` or earlier for a move-out granted in ``C+20`` to
see it.


Reset
-----

``rst_n`` is registered twice at the west edge. The second stage resets the top
logic and feeds each partition, which registers it once more. The top holds
every ready output low until its own copy of the third stage is released, so
no port accepts a transfer while any level is in reset. Reset clears valid
bits, stations, the move-out queue, the arbiter's ages, the zeroing sequence
and the tile shapes (to 32 by 32). Data registers and tile storage are not
reset.

In a quadrant the reset acts one edge after its ``rst_n`` pin. A write given
in cycle ``x`` reaches the macro if ``rst_n`` is first low in cycle ``x+3`` or
later. A later command may or may not act, and the output registers otherwise
hold their values.

The minimum reset is four edges: three to reach the partitions through the
pipeline, and one at which every level is in reset together. No state needs
longer, because every control register is cleared in one edge and nothing
counts through a reset.

Scan and clock gating
---------------------

Every level declares its scan ports in the RTL, with ``scan_out`` tied low
until the flow stitches its chains. Flip-flops are swapped for ``SDFH`` cells of the same drive and
threshold after synthesis. After global placement ``flow/common/scan_stitch.tcl``
orders them along a serpentine over the core, in bands about two flop pitches
high, and cuts that order into four chains per level instance of equal length,
24 in all. Chain ``i`` of a level runs from ``scan_in[i]`` to ``scan_out[i]``.
``SDFH`` has only ``QN``, so every stage inverts. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``trf_clock_gate``, with the test enable on ``scan_en``.

Floorplan
---------

Each outline is derived from the placed cell area of its level and its
utilisation target, which counts standard cells, taps and macros over the
core. The figures below are from the placement runs recorded under
``runs/``.

trf_quadrant
  The eight macros (8.36 x 33.6 um, every signal pin on the west edge on M4)
  stand upright along the edge away from the rotator as four face-to-face
  pairs, MY on the left and R0 on the right, with an 8 um bank-logic slot
  between the two of each pair. The band is 4 x (2 x 8.36 + 8.0) = 98.86 um
  wide and starts at the west edge. A further 10.2 um at the east (link) edge
  gives a core 109.08 um wide. The placed cells at ``PENDING_DEPTH`` 6 take
  2,620 um2 and the macros 2,247 um2, so 52% needs 9,360 um2 of core, which is
  320 rows (86.40 um). A 0.54 um ring keeps the pins clear of the core straps,
  so the die is 110.16 x 87.48 um.
trf_coarse_rotator
  The rotator spans both quadrant columns and the 11.66 um centre channel, so
  it is 231.984 um wide (537 steps of the 0.432 um grid that its sites and M5
  tracks share; 538 steps would leave 12.10 um, over the 12 um limit). Placement gives 2,737 um2 of cells
  (run rotator 7), so 86 rows (23.22 um) give 50.8%. A row pair at each edge
  keeps the M5 straps clear of the pins, and the north margin takes one
  0.048 um track more, so that the north edge stays where the 84-row outline
  had it on the M4 track grid. The rotator is 24.336 um tall.
  The first outline had 84 rows and placed at 52.0%.
insula_trf
  North to south the top holds the north station strip (17.55 um), the north
  quadrant row, an 11.88 um channel, the rotator, an 11.88 um channel, the
  south quadrant row and the south station strip (12.96 um). The height is
  12.96 + 2 x 87.48 + 2 x 11.88 + 24.336 + 17.55 = 253.566 um. The slice
  registers stand next to their pins, and the south strip holds 2,560 of them
  (the move-in register and four queue entries for each bit) against the
  north's 2,048, so it has the more rows. The outline must
  be square, so the side margins take up the difference between that height
  and the rotator's width. The script ``flow/insula_trf/outline.py`` derives
  the die from the partition abstracts.

  The control logic is placed in packs before global placement
  (``flow/insula_trf/control_packs.tcl``). Every register that takes a south
  control input within the cycle, the four ready registers among them, stands
  beside the south control pins. The north station's command registers and
  the zeroing registers stand beside the north control pins, and the logic
  behind the quadrants' command inputs stands under the north pack. Each pack
  has its own copy of its fan-in cone, so no gate serves both edges, and a
  south input, which has 450 ps inside the die, does not cross it.

=============  ===========  ===============  ==========================
Instance       Position     Orientation      Group lanes
=============  ===========  ===============  ==========================
u_quadrant0    south-west   MX               0 to 7
u_quadrant1    north-west   R0               8 to 15
u_quadrant2    north-east   MY               16 to 23
u_quadrant3    south-east   R180             24 to 31
=============  ===========  ===============  ==========================

Pins
~~~~

In its own frame the quadrant carries every pin but the horizontal link on
its south edge on M5, on every second track. The edge is a row of 256 slots.
Slot ``i`` holds ``rd_group`` and ``wr_group`` of one group bit, then
``vlink_out[i]`` and ``vlink_in[i]``, with the controls and ``clk`` at the
middle. The group bits are folded over the slots (bit 0, 255, 1, 254 and so
on), so that bit ``k`` and bit ``255-k`` leave side by side. The rotator's
columns run in plain bit order across its full width, so half of each
quadrant's group then spreads to each half of the rotator. Counted from the
pins, this lowers the peak crossing in each channel from 682 to 512 wires. The east edge
carries ``hlink_out[k]`` beside ``hlink_in[k]`` on M4. Each link output sits
next to its own input, so a mirrored copy faces an input with an output of the
same bit. Each instance is placed at an offset that puts its pin layers on the
top's tracks.

The rotator holds its pins in 256 bit columns on M5, column ``k`` carrying bit
``k`` of every group in both directions. The north slice pins of the top stand
straight above the rotator columns in the group-interleaved order of the
interface, and the south slice pins straight below.

The global router never takes a net below the lowest layer of its pins, so a
group net between two M5 pins could only run along the channel on M6, which
has about 185 tracks there against the 512 wires that cross the centre line.
The top therefore buffers every group net in the channel, with one
``BUFx4_ASAP7_75t_R`` under each quadrant group pin (``group_buffer_*``, six
rows deep), before global routing. The run between the buffer and
the rotator then has M2, M4 and M6, about 760 tracks in an 11.88 um channel.
The buffers add 2,048 cells to the top and one buffer delay to each group
path between the quadrant's and the rotator's registers.

Every vertical cut through a channel near the centre line carries about 512
group wires, whatever the rotator's column order, because each column takes
bit ``k`` from both the west and the east quadrant. The crossing therefore
also uses the M6 over the rotator, which the rotator leaves to the top, and
the quadrants' reserved M6 bands, which are open at both ends. Standard cell
rows stay only where cells stand in the channels: eight rows along each
quadrant row (the group buffers and the H-tree bars), six along the rotator
and a segment over the centre channel for the H-tree's centre buffers. The
rows' supply rails and their stacks to the M5 straps would otherwise close a
third of the M4 tracks. The centre channel beside the quadrant rows has no
rows at all, which leaves its M4 tracks to the horizontal links.

Routing layers
~~~~~~~~~~~~~~

The quadrant routes M2 to M6 and keeps three bands of M6, a third of its
tracks, free of wires and straps. Each band is a ninth of the core height at
the bottom of each third. The rotator routes M2 to M5 and leaves all of M6
but its supply straps to the top. Nothing in a partition uses M7. The top
routes signals on M2 to M7 and uses M8 and M9 for power only.

A partition's abstract obstructs M1 to M5 over the whole partition, less a
strip along each edge that carries pins on that layer. Its M6 blockage (M6
less the reserved bands and the pin strips) comes in a file beside the
abstract, and the top's floorplan makes it into routing obstructions of the
top, one for each rectangle and instance. The global router raises a block's
obstructions on the layer just below the top routing layer onto that layer,
so M6 in the abstract would close M7 over the partitions wherever M6 is
closed; as top obstructions the same rectangles close M6 only. A band drawn
over the core would leave the partition's ring closed at both ends of the
band, so the abstract opens each band to the die edge wherever the layout has
no M6 shape in the ring.

Clock
-----

``clk`` enters on the west edge at the height of the north channel. The plan
is a scripted H-tree on M6 and M7 with six taps: the four quadrant clock pins
at the middle of their rotator-facing edges, the rotator clock pin at the
middle of its north edge and the root of the top logic's own tree. The tree's
buffers stand in the channels, and the rotator and top taps are delay-matched
to the quadrant taps. Each partition builds its own tree below its pin.

============================================  ============================
Budget                                        Value
============================================  ============================
Port to tap, slow corner                      260 ps at most
Tap to register, each level                   300 ps at most
Arrival spread across taps                    20 ps at most, every corner
Insertion delay, port to any register         595 ps at most
Skew, all registers flat                      100 ps at most
============================================  ============================

Top clock tree
~~~~~~~~~~~~~~

The flow builds the H-tree in ``flow/insula_trf/clock_tree.tcl`` just before
clock tree synthesis. Its buffers are named ``htree_*``, stand in the channels
and are fixed once placed. The trunk runs along the north channel from the port
to the centre line, where ``htree_centre`` drives the two bars of the H and two
branches. The north bar runs along the north channel, and the south bar along
the south channel, which the centre reaches straight across the rotator on M7.
Each bar drives the taps of the two quadrants in its row.

==================================================  ===============================================
Instance                                            Place
==================================================  ===============================================
``htree_root``                                      west end of the north channel
``htree_centre``                                    north channel, on the centre line
``htree_bar_north``, ``htree_bar_south``            centre line, in the row of the taps
``htree_tap_quadrant0`` to ``htree_tap_quadrant3``  in front of each quadrant clock pin
``htree_branch_rotator``, ``htree_tap_rotator``     north channel, tap above the rotator clock pin
``htree_branch_logic``, ``htree_tap_logic``         north channel, east of the centre line
``htree_delay_rotator_N``, ``htree_delay_logic_N``  delay stages of a branch, if any
==================================================  ===============================================

The tree's nets are marked dont-touch. They carry twice the width and
spacing through the tree stage, and the rule is taken off before global
routing, where the router would drop it on congested nets anyway. The global
route stage routes the tree's nets first, alone and on M6 and M7
(``flow/insula_trf/htree_route.tcl``), and puts these routes in place of the
full route's, because the group wires fill the channels and the full route
detoured the south bar through quadrant 3 in three runs. Clock nets that drive no register, which include the upper levels
of the top logic's tree, are routed on M6 and M7. ``htree_tap_logic`` is the
root of the top logic's own tree. The step moves the top logic's clock sinks to
its output net and lists that net, with every net behind a clock gate, as the
tree builder's clock nets, so the builder leaves the H-tree as it is.

A partition's tap arrival is the late rising arrival at its clock pin, and the
logic tap's arrival is taken at the input of ``htree_tap_logic``. The step times
the taps with OpenSTA at both corners. It sizes the quadrant taps for the least
insertion and the bars for the least spread, and then adds delay stages to the
rotator and logic branches and sizes them until each tap meets its target. The
rotator tap's target is the mean quadrant tap. The logic tap's target is the
mean quadrant tap plus the quadrant view's clock tree path minus the top logic's
insertion, limited to 5 ps either way, so that the taps stay inside the spread
budget after global routing. A larger difference between the levels' mean
register arrivals must be closed in the trees below the taps. You give the top
logic's insertion in ``HTREE_LOGIC_INSERTION``, in ps for each corner in the
order of ``CORNERS``.

``flow/insula_trf/htree_report.tcl`` times one corner in a session of its own,
because OpenSTA mixes the clock latencies of corners loaded together. It fails
when the taps spread over 20 ps, when a tap arrives after 260 ps at the slow
corner, or when a top logic register is more than 300 ps behind its tap. When
the partition views change, run the clock tree step again, copy the report's
top logic insertion into ``HTREE_LOGIC_INSERTION`` and run the step once more.
The views must come from partitions with a built tree, because a placed
partition's clock pin carries every register's load.

The SRAM clock pins hang on an early branch of the quadrant's tree, about
40 ps ahead of the registers, which gives the macros' 50 ps input hold
without hundreds of hold buffers and helps the read stage from E3 to E4. The
flow disconnects ``rclk`` and ``wclk`` before clock tree synthesis
(``pre_cts.tcl``). After it, ``post_cts.tcl`` measures the mean register
arrival at the slow corner, builds the branch (a root buffer and one buffer for
each macro pair) and hangs it on the tree net whose arrival leaves the macros
closest to 40 ps ahead of the registers. Repair then fixes the hold that
remains, with the HB delay cells free.

Insertion, skew and tap spread are measured flat (``make check-flat-timing``)
as the late rise arrival from the ``clk`` port, with the constraints' port
driver and derates. Skew counts flip-flops only, because the macro clock pins
are on their early branch. A partition's tap is read at the first loads of its
clock pin, since a hierarchical pin has no timing point. Hold on
partition-to-partition paths must be met in both modes on every path that the
mode times. In shift only the command paths remain, because the scan
registers select their scan inputs.

Port budgets count from the mean clock arrival at the registers of the level
(``at_mean_arrival`` in the SDC), so the insertion delay does not enter them.

Timing at the boundaries
------------------------

Every partition port is registered on at least one side, and the group and
link ports on both. For a path from a register in one level to a register in
the next, the output budget of the driving level and the input budget of the
receiving level must add up to at least one period plus the wire between
them.

=====================================  ===========  ==========  =========
Path                                   Output (ps)  Input (ps)  Wire (ps)
=====================================  ===========  ==========  =========
rotator ``wr_group`` to quadrant       750          350         100
quadrant ``rd_group`` to rotator       700          400         100
quadrant link to neighbour quadrant    700          400         100
=====================================  ===========  ==========  =========

The south inputs arrive 550 ps into the cycle, which leaves about 370 ps for
the logic behind them. The move-out queue therefore prepares each next state
for both values of ``s_out_ready`` and lets it select last, and the move-in
data register loads on the registered ``s_in_ready`` alone, so that
``s_in_valid`` does not have to reach a clock gate across the south strip.

The quadrant command inputs have 550 ps, because the top's arbiter and shape
lookup sit between its E1 registers and the quadrants. The arbiter finds each
candidate's extent before the select of the slot, so a grant passes one
multiplexer on its way to the quadrants. The table stands beside the north
station. Each south station command carries a copy of its tile's shape in
registers beside the south station, loaded with the command and updated by
every packet for that tile at the same edge as the table. The extent of a
south command then takes one compare after its registers, where it took the
table's lookup after a wire across the die. The rotator's write
select and coarse amount come from top registers and have 250 ps. Hold
budgets are 30 to 40 ps at every input. One quadrant constraint set serves all
four placements, so each budget takes the longest wire of the four.

Power
-----

The top grid is a mesh of M8 and M9 strap pairs fed from a bump array that
covers the whole die. Every M9 strap of a net drops a via stack onto every M6
supply pin of that net in the partitions it crosses. Partitions keep their own
M1 and M2 rails and M5 and M6 straps, and the quadrant reaches its macros' M4
supply pins from M5. The top's own cells in the station strips and channels
have M1 and M2 rails and M5 straps every 5.376 um (112 M5 tracks, so both
straps of each pair stand on tracks), which reach M8 directly. The station
strips have a second M5 set halfway between, and narrow M8 straps fill them
around the mesh pair.
``flow/insula_trf/pdn.tcl`` builds the grid and ``flow/insula_trf/post_pdn.tcl``
writes the bump points to ``power_sources.toml``, whose lines go into the
``[power]`` sources of ``signoff/insula_trf.toml``.

Bump array
~~~~~~~~~~

Each rail has a bump every 50 um in both directions, and the array is centred
on the die (253.566 um square, centre at 126.783 um). Five columns and five
rows fit, so each rail has 25 bumps.

=====  ===========================================  ===========================
Axis   Bump sites (um)                              Edge to the outer site (um)
=====  ===========================================  ===========================
x      26.783, 76.783, 126.783, 176.783, 226.783    26.783 on both sides
y      26.783, 76.783, 126.783, 176.783, 226.783    26.783 on both sides
=====  ===========================================  ===========================

At each site the VDD bump sits on the VDD M9 strap 1.6 um east of the site
and the VSS bump on the VSS strap 1.6 um west of it. The outer rows lie over
the quadrants' macro bands (13.50 to 47.10 um and 201.88 to 235.48 um), and
no point of the die is further than 26.8 um from a bump row or column, so the
station strips are covered like the rest of the die. The earlier rows (30.46
to 218.54 um) left the north edge 35.0 um beyond the last row.

Mesh
~~~~

================  =========================================================
Item              Value
================  =========================================================
M9 straps         1.6 um wide, 1.6 um apart in each pair, a pair every
                  12.5 um, centred on the die (VDD at 15.883 + 12.5k um,
                  VSS at 12.683 + 12.5k um, 19 straps a rail)
M8 straps         the same pairs, offset so that each station strip and
                  each channel beside the rotator holds one pair at least
                  0.97 um clear of the partitions (pairs from 5.26 + 12.5k um,
                  the north strip's from 242.76 um)
Bumps             on every fourth M9 pair, 50 um apart along the strap
Partition M8      one pair in each band of a partition free of M6 supply
                  pins and at least 7.2 um tall (three in each quadrant,
                  none over the rotator)
M8 to M9 vias     196 cuts at each crossing (0.114 um pitch)
M5 to M8 stacks   four rows of cuts at 0.078 um pitch, as before
Strip M8          0.96 um straps of alternating nets, 1.04 um apart, filling
                  each station strip around its mesh pair (four in the north
                  strip, two in the south)
Strip M5          a second set of 0.12 um pairs halfway between the
                  5.376 um ones, in the station strips only
================  =========================================================

pdngen cannot limit a strap set to part of a grid, so ``post_pdn.tcl`` builds
the strips' second M5 set in a pass of its own while a temporary M5
obstruction covers the quadrant rows and the channels.

M8 and M9 carry no signal wiring at the top, because signals stop at M7. The
pairs' footprint covers 38% of M9 (the metal itself 25.6%), and the same
share of M8 outside the partitions.

Stacks to the partitions
~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===================  ===================
Figure                     Before               After
=========================  ===================  ===================
M9 straps over a quadrant  5 a rail             9 a rail
Quadrant pins with stacks  8 of 11 (VDD),       11 of 11 (VDD),
                           7 of 10 (VSS)        10 of 10 (VSS)
Stacks, VDD / VSS          192 / 172            453 / 417
Cuts V6, V7, V8            9, 9, 6              15, 15, 10
Stack resistance           2.87 ohm             1.72 ohm
M7 pad width (V6 cuts)     0.516 um             0.744 um
M7 closed over partitions  5.3%                 13.2%
=========================  ===================  ===================

Each stack takes five columns and three rows of cuts at 0.114 um. The wide
power rule's V6 cuts are 0.288 um across, so the M7 pad under them is
0.744 um wide and breaks the kit's 0.64 um M7 width limit (44 markers in run
top 25, as six columns did in run top 10). Four columns would give 0.630 um. The stack resistance uses the kit's cut resistances (8.2 ohm for V6
and V7, 6.3 ohm for V8). Before, the partitions' M8 straps ran over three of
the quadrant's eleven VDD pins and blocked the stacks there. They now stand
in the bands free of M6 pins. A partition M8 strap closer than
1.2 um to an M6 pin blocks the stacks on that pin, which is why the rotator,
whose free bands are 6.3 and 6.6 um tall, has no M8 of its own.

``stack_blockage.tcl`` closes M7 along each stack column over the partitions,
so the denser stacks take 13.2% of M7 there instead of 5.3%. In run top 9,
stacks as wide as the M9 strap closed 25 M7 tracks each and M7 overflowed
beside every strap, so you should check the M7 overflow of the next global
route.

Drop shares
~~~~~~~~~~~

The static drop must stay within 3% of the SS supply, 0.63 V, on each rail
at 2 mW per macro, as the specification states it. The drops of the levels
add, so the share is 1% (6.3 mV) for each partition and 2% (12.6 mV) for the
top. The drop is solved at SS with the SS cell libraries, and standard cells
draw the power of the workload that sign-off simulates.

========================  ==========  ==========  ==========  ==========
Level                     Power (mW)  Current     Share       Share
                                      (mA)        (%)         (mV)
========================  ==========  ==========  ==========  ==========
``trf_quadrant``          28.28       44.9        1           6.3
``trf_coarse_rotator``    15.13       24.0        1           6.3
``insula_trf``            145.91      231.6       2           12.6
========================  ==========  ==========  ==========  ==========

These are run top 42's figures at SS, and the top's includes the partitions.
At 0.63 V each macro's 2 mW draws 3.17 mA. Sign-off powers each macro from
its Liberty view at 5.512 mW, so its figures are higher.

Drop figures
~~~~~~~~~~~~

The own check (``make check-ir-<level>``) on run top 42 gives these figures.
Each cell gives VDD, then VSS.

========================  ==============  ======
Level                     Run top 42      Share
========================  ==============  ======
``trf_quadrant``          0.841%, 0.787%  1%
``trf_coarse_rotator``    0.917%, 0.898%  1%
``insula_trf``            1.937%, 1.857%  2%
Summed                    2.854%, 2.756%  3%
========================  ==============  ======

The grid took its form from the top's worst rows. With the mesh alone the
top missed its share in the upper rows of the north station strip, which
draws most of the strip's power through M5 straps 5.4 um apart, so narrow
M8 straps fill the strips. The top's worst pins are at (138.1, 146.6) um
for VDD, in the channel north of the rotator, and in the north strip's top
row at (104.4, 249.5) um for VSS, with 0.4 mV left of the share on VDD.
Sign-off reads the top at 14.726% on VDD,
because it draws each partition's current from the middle of its M6 pins
and powers each macro at 5.512 mW (``runs/insula_trf/ir_drop.rst``).

