Insula-TRF interface
====================

Insula-TRF holds eight tiles of 32x32 32-bit elements for one core's matrix
engine. It has one clock, one synchronous reset and three groups of ports: the
north ports toward the matrix engine, the south ports toward the vector unit and
the west ports for clock, reset and scan. This page gives what you see at those
ports, cycle by cycle, and it is the reference that the testbench checks.

Cycles are counted from the cycle in which a transfer is accepted, cycle 0. A
transfer is accepted at a rising edge when its valid and ready are both high in
the cycle that this edge ends. Every output changes only just after a rising
edge of ``clk``.

Tiles, slices and lanes
-----------------------

A tile ``t`` (0 to 7) holds elements ``(i, j)``, row ``i`` and column ``j``,
each 0 to 31. Tiles 0 to 3 belong to hardware thread 0 and tiles 4 to 7 to
thread 1. Insula-TRF does not interpret element bits, so BF16 and INT8 data
are packed within the 32-bit element by the matrix engine.

A slice is one row or one column of a tile. Its 32 elements are its lanes.

============  ==========================================  ==================
Slice         Lane ``l`` holds                            Index
============  ==========================================  ==================
row ``i``     element ``(i, l)``                          ``i``
column ``j``  element ``(l, j)``                          ``j``
============  ==========================================  ==================

Lane ``l`` occupies bits ``32*l+31`` to ``32*l`` of ``n_rd_data`` and
``n_wr_data``. A south move carries one half of a slice: half ``h`` is lanes
``16*h`` to ``16*h+15``, and its lane ``16*h+m`` occupies bits ``32*m+31`` to
``32*m`` of ``s_in_data`` or ``s_out_data``.

Tile shapes
-----------

Each tile has an active shape of ``rows`` by ``columns`` (each 0 to 32).
After reset every tile is 32 by 32. Element ``(i, j)`` is active when
``i < rows`` and ``j < columns``.

* A read returns 0 in every lane whose element is inactive.
* A write leaves every inactive element unchanged.

The shape limits what is read and written. It does not clear storage, so an
element that becomes active again shows its old contents unless the tile was
zeroed.

Ports
-----

West edge
~~~~~~~~~

============  ====  =====  ====================================================
Port          Dir   Width  Function
============  ====  =====  ====================================================
clk           in    1      core clock, 1.0 GHz; 100 MHz in scan shift
rst_n         in    1      reset, active low, synchronous to ``clk``
scan_en       in    1      scan shift enable, 0 in functional operation
scan_in       in    24     scan chain inputs
scan_out      out   24     scan chain outputs
============  ====  =====  ====================================================

North edge, matrix engine
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  =====  ===============================================
Port               Dir   Width  Function
=================  ====  =====  ===============================================
n_rd_valid         in    1      read command valid
n_rd_ready         out   1      read command ready
n_rd_tile          in    3      tile
n_rd_column        in    1      0 reads a row slice, 1 a column slice
n_rd_index         in    5      row or column number
n_rd_data          out   1024   read slice
n_rd_data_valid    out   1      read slice valid, no ready
n_wr_valid         in    1      write valid
n_wr_ready         out   1      write ready
n_wr_config        in    1      1 marks a configuration packet
n_wr_tile          in    3      tile
n_wr_column        in    1      0 writes a row slice, 1 a column slice
n_wr_index         in    5      row or column number
n_wr_data          in    1024   write slice, or the packet fields
=================  ====  =====  ===============================================

South edge, vector unit
~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  =====  ===============================================
Port               Dir   Width  Function
=================  ====  =====  ===============================================
s_in_valid         in    1      move-in valid
s_in_ready         out   1      move-in ready
s_in_tile          in    3      tile
s_in_column        in    1      0 row slice, 1 column slice
s_in_index         in    5      row or column number
s_in_half          in    1      slice half (lanes 0 to 15 or 16 to 31)
s_in_data          in    512    the sixteen lanes of the half
s_out_cmd_valid    in    1      move-out command valid
s_out_cmd_ready    out   1      move-out command ready
s_out_cmd_tile     in    3      tile
s_out_cmd_column   in    1      0 row slice, 1 column slice
s_out_cmd_index    in    5      row or column number
s_out_cmd_half     in    1      slice half
s_out_valid        out   1      move-out data valid
s_out_ready        in    1      move-out data ready
s_out_data         out   512    the sixteen lanes of the half
=================  ====  =====  ===============================================

Every ready output is driven from a register, so it never depends on a valid
input in the same cycle. Inputs are sampled only in the cycle in which they are
accepted. Outside reset and zeroing, ``n_rd_ready`` and ``n_wr_ready`` are high
except in the single cycle that the aging rule of the south ports takes (see
`South moves`_).

Registers
~~~~~~~~~

The ports show the following state. A reset clears every register in the
table except tile storage and the two output data registers.

====================  ==============================  ============  ===============================
Register              Contents                        Reset         Seen at the ports as
====================  ==============================  ============  ===============================
Tile storage          8 tiles of 32 x 32 elements of  kept          read and move-out data
                      32 bits
Tile shapes           rows and columns (0 to 32) of   32 by 32      0 in inactive read lanes,
                      each tile                                     inactive elements not written
Zeroing sequence      busy for 19 cycles after a      idle          all four ready outputs low
                      zeroing packet
Move-in station       one move-in command and its     empty         ``s_in_ready`` low while full
                      half slice
Move-out station      one move-out command            empty         ``s_out_cmd_ready`` low while
                                                                    full
Station ages          eligible cycles without a       0             one low cycle of ``n_wr_ready``
                      grant (0 to 7), one per                       or ``n_rd_ready``
                      station
Move-out queue        4 entries of 512 bits, the      empty,        ``s_out_valid``,
                      head one being ``s_out_data``,  head data     ``s_out_data``, move-out
                      each reserved at its grant      not cleared   eligibility
``n_rd_data``         last slice read                 kept          ``n_rd_data``
Reset pipeline        three stages of ``rst_n``       n/a           ready and valid windows of a
                                                                    reset
====================  ==============================  ============  ===============================

In the RTL the shapes, the zeroing sequence and the ages are in
``u_command_arbiter`` (``shape_rows``, ``shape_columns``, ``zero_busy``,
``zero_step``, ``move_in_age``, ``move_out_age``), the stations in
``u_south_station``, the queue in ``u_move_out_queue`` and ``n_rd_data`` in
``u_north_station``. Tile storage is the 32 macros together with the
pending-write buffers of their banks.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

The north ports have 400 ps of outside delay on inputs and outputs, the south
ports 550 ps and the west ports 500 ps. These delays count from the mean
arrival of ``clk`` at the registers of Insula-TRF, not from the ``clk`` pin.
The matrix engine and the vector unit must be clocked from a tree that is
balanced to that arrival. The clock insertion delay of Insula-TRF (up to
595 ps) therefore does not enter the port budgets. In scan shift (10 ns
period) every port has 3 ns of outside delay.

Pin order
~~~~~~~~~

The coarse rotator is bit-sliced, so the north slice buses ``n_rd_data`` and
``n_wr_data`` must be brought to the north edge with the four 256-bit groups
interleaved bit by bit. From west to east the order is bit ``k`` of lanes 0 to
7, of lanes 8 to 15, of lanes 16 to 23 and of lanes 24 to 31, then bit
``k+1``, and so on. ``s_in_data`` and ``s_out_data`` interleave their two
256-bit groups in the same way on the south edge. The integration of the
matrix engine and the vector unit must route their buses to this order.

Reading
-------

A read command is accepted in cycle 0. The slice is on ``n_rd_data`` in cycle
7, with ``n_rd_data_valid`` high in that cycle only. The latency is fixed, and
``n_rd_data`` has no ready. ``n_rd_data`` changes only in a cycle in which
``n_rd_data_valid`` is high; in every other cycle it keeps the last slice read.

A read returns, in each active lane, the value written by the last write to
that element that was accepted in an earlier cycle (see `Ordering`_). An
element that was never written since power-up holds an unknown value, and the
testbench must not judge it.

Writing
-------

A write is accepted in cycle 0 with ``n_wr_config`` low. It writes every active
element of the slice. There is no response. Its data is seen by every read
accepted in cycle 1 or later, and by every move-out granted in cycle 2 or
later (see `South moves`_).

Configuration packets
---------------------

A configuration packet is a write with ``n_wr_config`` high. It does not write
tile storage. ``n_wr_tile`` selects the tile, and ``n_wr_column`` and
``n_wr_index`` are ignored. The fields are in ``n_wr_data``:

==========  ============  =====================================================
Bits        Field         Meaning
==========  ============  =====================================================
5:0         rows          active rows; values above 32 are taken as 32
13:8        columns       active columns; values above 32 are taken as 32
16          zero          1 clears all 1024 elements of the tile
==========  ============  =====================================================

All other bits are ignored. A packet acts in its own slot after the read of
that slot (see `Ordering`_), so every command of a later slot uses the new
shape. The table gives the outcome for each command on the packet's tile ``t``
when the packet is accepted in cycle ``C``. A packet does not act on other
tiles.

=================================================  =========================================
Command on tile ``t``                              Outcome
=================================================  =========================================
north read accepted in ``C``                       old shape
move-out granted in ``C+1`` (packet without        old shape
``zero``)
north write accepted in ``C-1`` or move-in         old shape, which decides the elements
granted in ``C``                                   that it writes
north write or second packet accepted in ``C``,    cannot occur, because the packet holds
or move-in granted in ``C+1``                      the write port for slot ``C``
north command accepted in ``C+1`` or later, or     new shape, also for a south command
south command granted in ``C+2`` or later          accepted before the packet
second packet on ``t`` accepted in ``C+1``         the read of slot ``C+1`` uses the first
                                                   packet's shape, every later slot the
                                                   second's
=================================================  =========================================

Zeroing
~~~~~~~

A packet with ``zero`` set clears the whole tile, whatever its shape, and sets
the new shape. Let the packet be accepted in cycle ``C``. The ports
``n_rd_ready``, ``n_wr_ready``, ``s_in_ready`` and ``s_out_cmd_ready`` are low
from cycle ``C+1`` to cycle ``C+19`` and no south command is granted in those
cycles. The ports are closed for every tile, not only the one being zeroed.
A south command that waits in its station through the window and is eligible
in cycle ``C+20`` is granted in ``C+20``, because no north command was
accepted in ``C+19``.

=============  ========================================  ==========================================
Command        Before the window                         After the window
=============  ========================================  ==========================================
north read     accepted in ``C`` or earlier, returns     accepted in ``C+20`` or later, sees zeros
               the old contents on time                  wherever the tile was not written again
north write    accepted before ``C``, overwritten by     accepted in ``C+20`` or later, acts after
               the zeros                                 the zeroing
move-in        granted in ``C`` or earlier,              granted in ``C+20`` or later, acts after
               overwritten by the zeros                  the zeroing even if accepted before the
                                                         packet
move-out       granted in ``C`` or earlier, returns the  granted in ``C+20`` or later, returns
               old contents through the queue            zeros wherever the tile was not written
                                                         again, even if accepted before the packet
=============  ========================================  ==========================================

The move-out queue keeps serving ``s_out_valid`` and ``s_out_data`` through
the window, and an entry taken then is free again in the next cycle as usual.

South moves
-----------

The south ports move half slices between the vector unit and the tiles. They
share the tile's read and write ports with the north port, which has priority.
Each south port has a station of one entry.

1. A south command is accepted when its valid and ready are high. It then
   waits in its station. Ready is low while the station holds a command.
2. The station's command is granted in the first cycle in which it is eligible
   and the matching north port (``n_wr_valid`` for a move-in, ``n_rd_valid`` for a
   move-out) accepted no command in the cycle before. A move-in is eligible
   unless zeroing runs. A move-out is eligible unless zeroing runs, and only
   while the move-out queue has an entry that is neither full nor reserved by
   an earlier move-out.
3. An eligible south command is granted no later than the eighth cycle in
   which it has been eligible, counting the first. To make room, when a
   command is eligible for the sixth time without a grant and the matching
   north port accepts a command in that same cycle, that north ready is low
   in the next cycle.
4. The station's ready is high again in the cycle after the grant, unless
   zeroing or reset holds it low.
5. A move-out queue entry is free again in the cycle after its data is taken
   (``s_out_valid`` and ``s_out_ready`` high). The cycle of a zeroing packet's
   acceptance still counts as an eligible cycle.

A south command granted in cycle ``g`` behaves exactly as a north command
accepted in cycle ``g-1``, and acts in slot ``g-1`` (see `Ordering`_). The
vector unit knows that a move-in has taken effect when ``s_in_ready`` is high
again: every north read accepted from that cycle on sees the moved data,
wherever it was not written again.

A move-in writes the active elements of its half slice and nothing else. A
move-out reads its half slice and returns 0 in inactive lanes. Move-out data
leaves in grant order, which is the acceptance order, on ``s_out_valid`` and
``s_out_data`` with the usual valid/ready rule: once ``s_out_valid`` is high,
``s_out_valid`` and ``s_out_data`` hold until ``s_out_ready`` is high. For a move-out
granted in cycle ``g``, ``s_out_valid`` rises in cycle ``g+6``, or in the
cycle after the previous move-out's data is taken if that is later. The
move-out queue has four entries. While ``s_out_valid`` is low, ``s_out_data``
keeps its last value, except in the two cycles after a reset has taken
``s_out_valid`` low (cycles ``n+2`` and ``n+3`` in `Reset`_), in
which it can take a queued half slice that the reset then discards.

Ordering
--------

Every command acts in one slot. A north command accepted in cycle ``n`` acts in
slot ``n``, and so does a south command granted in cycle ``n+1``. Tile storage
and tile shapes behave as one memory that takes, in each slot, first the read
(a north read or a move-out) and then the command of the write port (a north
write, a packet or a move-in). A read therefore sees the writes and packets
of every earlier slot and neither of its own slot. A slot holds at most one
read and one write-port command, because a south command is granted only
after a cycle in which its north port accepted nothing.

================================================  ===========================================
Requests                                          Outcome
================================================  ===========================================
north read and north write of one element in      the read returns the old value
one slot
move-out and north write of one element in one    the move-out returns the old value
slot (write accepted in ``g-1``, move-out
granted in ``g``)
north read and move-in of one element in one      the read returns the old value
slot (read accepted in ``g-1``, move-in granted
in ``g``)
move-out and move-in of one element granted in    the move-out returns the old value
one cycle
read ``k`` slots after a write, ``k`` >= 1        the read returns the written value, with
                                                  no stall
two writes or move-ins of one element in          the later slot wins
different slots, consecutive ones included
north read and move-out in one slot               cannot occur
north write and move-in in one slot               cannot occur
row ``2m`` written, row ``2m+1`` read (same       the read is not disturbed by the write
word)
column ``j`` written, column ``j+1`` read         as above
row written, crossing column read                 the shared element is forwarded, the
                                                  others come from storage
move-in of half ``h``, read of the slice in a     lanes of half ``h`` return the moved data,
later slot                                        the other half its earlier contents
================================================  ===========================================

Packets against other commands are in `Configuration packets`_, and zeroing
against every port in `Zeroing`_.

Reset
-----

``rst_n`` is synchronous and active low. There is no other reset, so a reset
of Insula-TRF is always a reset of its single clock domain.

* If ``rst_n`` is low at the edge that ends cycle ``n``, every ready output and
  both data valid outputs are low from cycle ``n+2`` on. A read whose data is
  due in cycle ``n+1`` or earlier is returned, and a later one is lost. A write
  accepted in cycle ``n-2`` or earlier, or a move-in granted in cycle ``n-1``
  or earlier, reaches the tile. A write accepted in cycles ``n-1`` to ``n+1``,
  or a move-in granted in cycles ``n`` to ``n+2``, may or may not. In cycles
  ``n`` and ``n+1`` the ready outputs still follow the rules of normal
  operation.
  A zeroing whose packet was accepted in cycle ``n-18`` or earlier completes.
  ``n_rd_data`` keeps its value through the reset.
* If ``rst_n`` is high at the edge that ends cycle ``n`` after a reset, the
  ready outputs are low up to cycle ``n+3`` and high from cycle ``n+4``, and a
  command can be accepted in cycle ``n+4``.
* ``scan_en`` must be 0 at every edge at which ``rst_n`` is low, because a
  scan register takes its scan input while ``scan_en`` is high and is then not
  cleared. Other inputs may take any value during reset, since they are
  sampled only in a cycle in which they are accepted.
* ``rst_n`` must be held low for at least 4 consecutive edges. The reset passes
  through two register stages in the top logic and one more in each partition,
  so the partitions see it three edges after the pin, and the fourth edge puts
  every level into reset together.
* Reset sets every register in `Registers`_ to its reset value, so the
  shapes return to 32 by 32, commands waiting in the stations and the
  move-out queue are dropped and any zeroing stops. It does not clear tile
  storage, so data written before the reset can still be read after it.

After power-up the ready and data valid outputs are unknown until cycle
``n+2`` of the first reset, so the first transfer can only follow that reset.
Tile storage, ``n_rd_data`` and ``s_out_data`` are unknown until they are
first loaded.

Scan
----

With ``scan_en`` high, the registers form 24 chains from ``scan_in[c]`` to
``scan_out[c]`` at up to 100 MHz. Chains 0 to 3 are in the top logic, 4 to 7 in
the coarse rotator and 8 to 23 in the quadrants, four each, from quadrant 0 to
quadrant 3. The scan registers have only an inverting output, so chain ``c``
returns ``scan_in[c]`` after as many shift cycles as it has registers, inverted
when that number is odd. Clock gates pass the clock while ``scan_en`` is high. The tile
storage is not in the chains, but shift can write it, so its contents are
unknown after ``scan_en`` has been high. In functional operation ``scan_en``
must be 0.
``scan_out`` then carries the last register of each chain and has no defined
value (it is tied to 0 in the RTL, before the chains are stitched).
