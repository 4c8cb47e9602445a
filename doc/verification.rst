Insula-TRF verification
=======================

Top-level testbench
-------------------

The testbench ``insula_trf_tb`` (``tb/insula_trf_tb.sv``) places ``insula_trf``
once, as ``dut``, and checks it only at its ports against the Insula-TRF
interface specification. It drives every input after the falling edge of
``clk`` and samples every output a quarter period later. Each run ends with
the line ``BENCH PASS``, or with ``BENCH FAIL`` after the first five errors.
Every error line gives the cycle, the port, the expected value and the value
seen. ``scan_out`` is not checked, because it has no defined value in
functional operation. The testbench holds ``scan_en`` low and drives noise on
``scan_in``.

The scoreboard holds its own copy of the eight tiles and their shapes, and it
behaves as the single memory of the specification's ordering rules. A north
command takes effect in the cycle in which it is accepted. A south command
takes effect in the cycle before its grant. The testbench infers the
grant from the station ready, which rises in the cycle after the grant, or at
the end of a zeroing window for a grant in the packet's own cycle. Within one
cycle, reads come first, then move-outs, packets, writes and move-ins. A
move-out granted in cycle ``g`` therefore shares cycle ``g-1`` with a north
write or packet accepted in that cycle, and does not see it. Model events are
committed 24 cycles late, because a grant hidden by zeroing is seen up to 21
cycles after the cycle in which it acts.

Read data is compared lane by lane. An inactive lane must read 0. An active
lane is compared only when its element has a known value, which means it was
written, moved in or zeroed since the run began. Tile storage is never reset,
so the testbench never judges an element that it has not written.

Checks in every cycle
~~~~~~~~~~~~~~~~~~~~~

From the second cycle of the first reset on, the testbench checks the
following in every cycle.

* ``n_rd_data_valid`` is high exactly 7 cycles after each accepted read that
  no reset has cut off, and low otherwise.
* ``n_rd_data`` keeps its value in every cycle in which ``n_rd_data_valid`` is
  low. This check starts when the first reset is released.
* All four ready outputs are low from ``C+1`` to ``C+19`` for a zeroing packet
  accepted in cycle ``C``, and from ``n+2`` to ``m+3`` for a reset whose first
  low edge ends cycle ``n`` and whose first high edge ends cycle ``m``. Both
  data valid outputs are also low in the reset window.
* Outside those windows, ``s_in_ready`` and ``s_out_cmd_ready`` are high
  whenever their station is empty. ``n_wr_ready`` is low exactly in the cycle
  after one in which a waiting move-in was eligible for the sixth time, was
  not granted, and met an accepted north write. ``n_rd_ready`` follows the
  same rule for a waiting move-out and north reads. The grant must come in the
  cycle after the low ready.
* A grant follows its acceptance, falls in an eligible cycle and comes no
  later than the eighth eligible cycle. It never follows a north command on
  the matching port in the cycle before. A move-out is eligible only while
  fewer than four earlier move-outs hold a queue entry. An entry becomes free
  in the cycle after its data was taken.
* ``s_out_valid`` rises no earlier than 6 cycles after the grant. Move-out
  data leaves in acceptance order. ``s_out_valid`` and ``s_out_data`` hold
  until ``s_out_ready`` is high.

A reset may drop commands in flight. For a reset whose first low edge ends
cycle ``n``, the testbench treats an element as unknown afterwards if a write
accepted in cycle ``n-1`` or later touched it, or a move-in that acts as such a
write. It does the same for a move-in still waiting in its station, and for
every element of a tile whose zeroing packet was accepted in cycle ``n-17`` or
later. Earlier writes and zeroings are checked when the tile is read after the
reset, and so is every read whose data was due in cycle ``n+1`` or earlier.

Runs
~~~~

Each run is selected with ``+test=NAME``, and the random runs also take
``+seed=N``. The clock period comes from ``+period_ns`` (1 ns by default).

==============================  ===============================================  ===============================================
Run                             Drives                                           Checks
==============================  ===============================================  ===============================================
``+test=rotations``             Every row and then every column of all eight     The rotation of each index 0 to 31 on both
                                tiles, with random data. Each tile is read back  ports, and row data seen through columns and
                                by rows and columns.                             the reverse.
``+test=dependent``             Sixteen writes of a row 2m+1, each followed by   The third pending entry, because the read in
                                two writes that do not touch it and a read of    cycle 3 samples the macro at the edge that
                                the row in cycle 3. Sixteen column writes, each  writes the row. Forwarding per half word,
                                followed by reads of one crossing row in cycles  because lane j+1 of an even row (j-1 of an odd
                                1, 2 and 3. Then a write followed by a read in   row) shares its bank word with element (i xor
                                each of the next five cycles. Some rounds add    1, j) of the column and must come from storage.
                                writes to other tiles or two writes of one       Forwarding at distances 0 to 4 for the same
                                element in consecutive cycles.                   slice, rows 2m and 2m+1, columns j and j+1, a
                                                                                 crossing slice, two consecutive writes and
                                                                                 crowded indices.
``+test=zeroing``               Four zeroing packets in cycle C, each with a     Both held commands granted in C+20, and zeros
                                move-out accepted in C-7 and a move-in accepted  from the move-out, because word 15 is the last
                                in C-6 on rows 30 and 31, held in their          that the zero sequence writes. The exact ready
                                stations by north traffic. Then six zeroing      window, old data for the read in the packet's
                                packets under traffic on all four ports.         cycle, zeros from C+20 on, and the new shape.
                                Writes, reads and moves are aimed at the tile    All tiles are read back at the end.
                                around each packet, and two packets come back
                                to back.
``+test=shapes``                Packets with a read of their tile in the same    The old shape for the read in the packet's
                                cycle, then random packets (shapes 0 to 63,      cycle, zero in inactive lanes and inactive
                                some zeroing) among full north traffic and       elements left unchanged. The tiles are read
                                south moves.                                     back at 32 by 32 at the end.
``+test=south``                 Move-ins of both halves with a read in the       Old data for reads accepted before the
                                cycle that ``s_in_ready`` rises, and move-outs   move-in's grant and moved data from the rise of
                                of both halves. Move-ins accepted behind 3 to    ``s_in_ready``, the 8-cycle grant bound and the
                                10 north writes to other tiles, with a read of   aging low of the north ready, ``s_out`` hold,
                                the slice in every cycle from cycle 1 until      grant ordering against writes and packets in
                                ``s_in_ready`` rises. Then full traffic, and     cycle ``g-1``, and zeros from a move-out
                                300 cycles of ``s_out_ready`` low with a         accepted before a zeroing packet and granted
                                move-out waiting behind four queued ones on a    after its window.
                                tile that is zeroed. The same is repeated with
                                quiet north ports and ``s_out_ready`` back in
                                C+10 or C+40. Last, a north write or packet on
                                the moved slice in every cycle, and random
                                back-pressure.
``+test=reset_traffic``         A reset 18 cycles after a zeroing packet, and    The zeroed tile, the written rows and the moved
                                two resets after writes in cycles n-6 to n-2     half read back after the reset, and the read of
                                with a read in n-6, the second with a move-in    n-6 returned. The ready and valid windows, an
                                granted in n-1. Then four resets of 4 to 7       access in the first ready cycle, and pre-reset
                                edges with every port offered in every cycle.    data read back afterwards.
                                One reset falls during zeroing, one with a full
                                move-out queue.
``+test=reset_minimum``         A 4-edge first reset, then eight 4-edge resets   The same windows at the minimum length. Each
                                after random traffic, half of them with the      port must accept a command in the first ready
                                ports idle.                                      cycle.
``+test=workload``              Eight slices read and written back with an       Every read, and both ports busy in every cycle.
                                increment in the cycle their data returns, so    The run prints ``FIGURE read_slices_per_cycle``
                                each is read again one cycle after its write.    and ``FIGURE write_slices_per_cycle``. Both
                                The measured window is 1200 cycles.              must be 1.0.
``+test=random +seed=N``        Random traffic in eight segments, for N from 1   Everything above, under mixed conditions. All
                                to 4, with focused tiles and indices, packets,   tiles are read back at the end.
                                zeroing, back-pressure and one reset.
==============================  ===============================================  ===============================================

The move-out held in the zeroing run reaches its eighth eligible cycle in
C+20, so the grant bound forces its grant there. The held move-in is only at
its seventh, and the testbench requires its grant in C+20 too, as the first
cycle in which it is eligible with no north write in the cycle before. The
move-in of ``reset_traffic`` must be granted in n-1 for the same reason.

Running the testbench
~~~~~~~~~~~~~~~~~~~~~

You run the testbench through the sign-off command, which builds it with
Verilator and runs each entry of the design's plusargs list:

.. code-block:: shell

   signoff run signoff/insula_trf.toml --only design,bench

To run by hand, build with Verilator from the project root and give the run's
plusargs:

.. code-block:: shell

   verilator --binary --timing -Wno-fatal --top-module insula_trf_tb \
     rtl/*.sv sim/fakeregfile_128x64.sv tb/insula_trf_tb.sv
   obj_dir/Vinsula_trf_tb +test=south +period_ns=1

The RTL clock gate instantiates the kit cell ``ICGx1_ASAP7_75t_R``. A hand
build needs a behavioural model of that cell, and the sign-off command
supplies one from the Liberty. All runs together take about 2 s of
simulation on the RTL.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL over all
twelve runs and injects mutants into it. In the run of commit b5f47d0
(``signoff run signoff/insula_trf.toml --only mutants,coverage``) coverage
passed, and the runs caught 30 of 30 mutants over all modules and 18 of 20 in
control logic. After the move-out queue was rewritten for its late
``s_out_ready``, the same run caught 29 of 30 and 18 of 20. No port can see
any of the three survivors, so no test can catch them:

+-------------------------------------+------------------------------------------+
| Survivor                            | Why no port shows it                     |
+=====================================+==========================================+
| ``write_accept`` stuck at 1 as the  | ``write_index`` then loads in idle       |
| load enable of the north station's  | cycles too, but it is read only together |
| ``write_index``                     | with ``write_valid``, which is still     |
|                                     | exact.                                   |
+-------------------------------------+------------------------------------------+
| ``move_out_grant`` stuck at 1 in    | The quadrants then read in every cycle,  |
| ``rd_valid``                        | but the return path keeps its own valid  |
|                                     | bits, and the rotator and the output     |
|                                     | registers load only for real reads.      |
+-------------------------------------+------------------------------------------+
| bit 1 of ``used_taken`` inverted in | The compare tells only whether the queue |
| the compare that gives              | is still full after a pop. That needs    |
| ``entry_free_next``                 | four entries reserved with the head      |
|                                     | empty, which cannot happen: a move-out's |
|                                     | data reaches the head six cycles after   |
|                                     | its grant and grants are at least two    |
|                                     | cycles apart, so the fourth reservation  |
|                                     | comes no earlier than the first data.    |
+-------------------------------------+------------------------------------------+

The first two are power-saving enables, and the third changes a value that no
reachable state selects. The command's proof that they change no output
did not finish on a design of this size, so they count as survivors.

The third argument needs the reset to last its minimum length. A reset of a
single edge leaves the move-out queue's count two entries above its contents
until the next full reset, and the mutant then changes ``s_out_cmd_ready``.
No run drives a reset shorter than the minimum, so this case is not tested.

Faults put in by hand
~~~~~~~~~~~~~~~~~~~~~

The directed cases and the exact north ready check were also run against
copies of the RTL with one fault each, built as in `Running the testbench`_.
The case named below fails on its fault, and so do the other runs listed.

========================================  ============================  ==============================
Fault                                     Case that fails               Other runs that fail
========================================  ============================  ==============================
Pending-write buffer of 2 entries         ``dependent``, row 2m+1 read  all but ``workload``
                                          in cycle 3
Forwarding compare on the whole word      ``dependent``, crossing row   all
                                          reads
Zero writes 3 slots late (C+5 to C+20)    ``zeroing``, move-out         ``south``, ``shapes``, both
                                          granted in C+20               reset runs, random 2 to 4
Move-out granted while zeroing runs       ``south``, held move-out      ``zeroing``, ``shapes``, both
                                                                        reset runs, random 2 to 4
Move-out granted on a full queue          ``south``, held move-out      both reset runs, random 1 to 4
``s_in_ready`` rising in the grant cycle  ``south``, move-in behind     ``zeroing``, ``shapes``, both
                                          writes                        reset runs, random 1 to 4
North ready low after 5 eligible cycles   ``zeroing`` and ``south``     ``shapes``, both reset runs,
                                                                        random 1 to 4
Partitions reset one edge early           ``reset_traffic``, write in   ``reset_minimum``, random 1
                                          n-2                           and 2
========================================  ============================  ==============================

Partition testbenches
---------------------

Each partition also has a testbench of its own, which places it once as
``dut`` and checks it at its own ports. At the top level every partition
output is registered again, so a fault that only makes a partition register
load in the wrong cycle does not reach a top port. Both testbenches drive their
inputs after the falling edge of ``clk`` and compare the outputs at the next
falling edge. They hold ``scan_en`` low, drive noise on ``scan_in``, leave
``scan_out`` unchecked and judge nothing before the first reset has acted.
Every run ends with ``BENCH PASS``, or with ``BENCH FAIL`` after the first five
errors, and you select it with ``+test=NAME`` and ``+seed=N``.

``trf_coarse_rotator_tb`` drives new data on every input in every cycle and
applies the group moves of the rotator's port table. Each output register must
take its value at an edge where its enable is high and hold it at every other
edge. The rotator registers ``rst_n`` once more, so its logic is in reset at an
edge that follows a low ``rst_n``. At such an edge a register whose enable is
low must hold, because data registers are not reset. A register whose enable
is high there is not judged again until its next load, because the outcome of
that load is not specified.

``trf_quadrant_tb`` takes the quadrant number from ``+id=N`` and keeps its own
copy of the eight banks. It stands in for both neighbours and for the rotator,
and drives and expects each part of a command in its pipeline cycle. A read
given in cycle ``s`` sees every write given before ``s`` and not one given in
``s``. The testbench compares the read link output in ``s+3`` and ``rd_group``
in ``s+4``, lane by lane, wherever the element is known or the lane is
inactive. It compares the write link output in ``s+2`` after each write that
is not a zero write. Other cycles of these outputs are not judged. A reset
drops the checks of the commands in flight, and elements that a write from
the six cycles before it touched become unknown. Commands resume in the cycle
that ends with the second edge at which ``rst_n`` is high, which is the first
edge at which the quadrant is out of reset.

=======================================  ===============================================  ===============================================
Run                                      Drives                                           Checks
=======================================  ===============================================  ===============================================
rotator ``+test=rotations``              Write loads from both sources at every coarse    The group moves, the south repeat and the
                                         amount, read and move-out loads at every coarse  move-out half, and every output held for
                                         amount and half, then 64 back-to-back loads.     two cycles of new input data.
rotator ``+test=enables``                Random data in every cycle, with the enables at  Every output in every cycle, with each enable
                                         10, 50 and 90%, each enable alone, and 200       alone and long idle stretches.
                                         idle cycles.
rotator ``+test=reset_alone``            Resets of 1 to 8 edges with the enables low,     Outputs held through every reset, the load at
                                         then with all three enables high at the first    the first low edge and the load in the first
                                         low edge and in the first cycle after reset.     cycle after reset.
rotator ``+test=reset_traffic``          24 resets of 1 to 8 edges in random traffic,     Outputs around each reset, and the loads that
                                         with the enables at 0, 40 or 80% during reset.   follow it.
rotator ``+test=random +seed=N``         Eight segments of random enables, each of them   Everything above under mixed conditions.
                                         followed by a reset with a chance of 60%, for
                                         N from 1 to 4.
quadrant ``+test=rotations +id=N``       Every row of all eight tiles, read back by       The fine rotation of each index, the neighbour
                                         columns, then every column read back by rows,    lanes and both link outputs, for quadrant N
                                         for N from 0 to 3.                               from 0 to 3.
quadrant ``+test=dependent +id=N``       Reads of the same or a crossing slice 0 to 7     Old data at distance 0 and forwarded data from
                                         cycles behind a write, with writes to another    distance 1 on, with the half enables of the
                                         tile between them and a write of random halves   youngest write.
                                         in the read's cycle, then 2,000 cycles on two
                                         tiles and three indices, for N of 0 and 3.
quadrant ``+test=shapes +id=1``          Random extents and half enables with zero        Zero on inactive lanes, elements left unwritten
                                         writes, on all tiles and then on three.          outside the shape or half, and zeroed words.
quadrant ``+test=reset_traffic +id=2``   16 resets of 1 to 7 edges in dense traffic,      Data written before each reset, and commands in
                                         with a read and a write in the first cycle       the first cycle after it.
                                         after each one.
quadrant ``+test=random +seed=N``        Eight segments of random traffic and focus,      Everything above under mixed conditions.
                                         some with a reset, with ``+id=N-1``.
=======================================  ===============================================  ===============================================

Every quadrant run ends by reading every row of all eight tiles.

Partition mutants
~~~~~~~~~~~~~~~~~

``signoff run signoff/trf_coarse_rotator.toml --only
lock,design,bench,coverage,mutants`` gave 100% of lines and branches, 28 of 30
mutants caught over all modules and 18 of 20 in control logic, against 26 of
30 and 13 of 20 when the rotator was tested inside the top-level testbench. The
same run of ``signoff/trf_quadrant.toml`` gave 100% of lines and branches, 26
of 30 and 18 of 20, which equals the score of the top-level testbench on the
quadrant. The survivors are listed below.

+-------------------------------------+------------------------------------------+
| Survivor                            | Why the testbench does not catch it      |
+=====================================+==========================================+
| Rotator: the registered reset stuck | The enables then load during reset. What |
| at 1, at the register and in each   | a load enable does while the rotator is  |
| of the three clock-gate enables     | in reset is not specified, so the        |
|                                     | testbench does not judge it.             |
+-------------------------------------+------------------------------------------+
| Quadrant: ``rd_valid_e2`` stuck     | ``rd_group`` and the read link output    |
| at 1                                | then load in every cycle. Their value in |
|                                     | a cycle without a read is not specified. |
+-------------------------------------+------------------------------------------+
| Quadrant: the reset condition of    | A write in the bank write register then  |
| the bank write register's half      | completes through a reset. Which writes  |
| enables stuck at 1                  | in flight a reset cuts off is not        |
|                                     | specified for the quadrant.              |
+-------------------------------------+------------------------------------------+
| Quadrant: the macro write clock     | The macro then takes each write half a   |
| inverted                            | cycle early. Every read that could see   |
|                                     | the difference is forwarded from the     |
|                                     | pending-write buffer.                    |
+-------------------------------------+------------------------------------------+
| Quadrant: the macro write enable    | The write mask is zero when no write is  |
| stuck at 1, and one half enable     | due, so the extra writes and clock       |
| stuck at 1 in the macro clock-gate  | pulses change no stored bit.             |
| enable                              |                                          |
+-------------------------------------+------------------------------------------+
| Quadrant: bit 4 of the write fine   | The index then leaves the 15-lane        |
| rotator's lane index inverted       | window. Verilator drops that top bit of  |
|                                     | the index, so the simulated mutant       |
|                                     | selects the same lane.                   |
+-------------------------------------+------------------------------------------+
