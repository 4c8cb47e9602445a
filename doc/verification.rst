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
seen.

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
  whenever their station is empty. ``n_wr_ready`` or ``n_rd_ready`` can be
  low only in the cycle before a grant from the matching station.
* A grant follows its acceptance, falls in an eligible cycle and comes no
  later than the eighth eligible cycle. It never follows a north command on
  the matching port in the cycle before. A move-out is eligible only while
  fewer than four earlier move-outs hold a queue entry. An entry becomes free
  in the cycle after its data was taken.
* ``s_out_valid`` rises no earlier than 6 cycles after the grant. Move-out
  data leaves in acceptance order. ``s_out_valid`` and ``s_out_data`` hold
  until ``s_out_ready`` is high.

A reset may drop commands in flight. After a reset, the testbench treats an
element as unknown if a write or move-in touched it within 10 cycles before the
first low edge. It does the same for a move-in still waiting in its station,
and for every element of a tile whose zeroing packet came within 30 cycles of
that edge.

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
``+test=dependent``             A write followed by a read in each of the next   Forwarding at distances 0 to 4. The cases are
                                five cycles. Some rounds add writes to other     the same slice, rows 2m and 2m+1, columns j
                                tiles or two writes of one element in            and j+1, a crossing slice, two consecutive
                                consecutive cycles.                              writes and crowded indices.
``+test=zeroing``               Six zeroing packets under traffic on all four    The exact ready window, old data for the read
                                ports. Writes, reads and moves are aimed at the  in the packet's cycle, zeros from ``C+20`` on,
                                tile around each packet, and two packets come    and the new shape. All tiles are read back at
                                back to back.                                    the end.
``+test=shapes``                Packets with a read of their tile in the same    The old shape for the read in the packet's
                                cycle, then random packets (shapes 0 to 63,      cycle, zero in inactive lanes and inactive
                                some zeroing) among full north traffic and       elements left unchanged. The tiles are read
                                south moves.                                     back at 32 by 32 at the end.
``+test=south``                 Move-ins of both halves with a read in the       Moved data seen from the ready's rise, the
                                cycle that ``s_in_ready`` rises, and move-outs   8-cycle grant bound, ``s_out`` hold, grant
                                of both halves. Then full traffic, 300 cycles    ordering against writes and packets in cycle
                                of ``s_out_ready`` low with a move-out waiting   ``g-1``, and zeros from a move-out that waited
                                on a tile that is zeroed, a north write or       while its tile was zeroed.
                                packet on the moved slice in every cycle, and
                                random back-pressure.
``+test=reset_traffic``         Four resets of 4 to 7 edges with every port      The ready and valid windows, an access in the
                                offered in every cycle. One reset falls during   first ready cycle, and pre-reset data read back
                                zeroing, one with a full move-out queue.         afterwards.
``+test=reset_minimum``         A 4-edge first reset, then eight 4-edge resets   The same windows at the minimum length. Each
                                after random traffic, half of them with the      port must accept a command in the first ready
                                ports idle.                                      cycle.
``+test=workload``              Eight slices read and written back with an       Every read, and both ports busy in every cycle.
                                increment in the cycle their data returns, so    The run prints ``FIGURE read_slices_per_cycle``
                                each is read again one cycle after its write.    and ``FIGURE write_slices_per_cycle``. Both
                                The measured window is 1200 cycles.              must be 1.0.
``+test=random +seed=1`` to     Random traffic in eight segments, with focused   Everything above, under mixed conditions. All
``+test=random +seed=4``        tiles and indices, packets, zeroing,             tiles are read back at the end.
                                back-pressure and one reset.
==============================  ===============================================  ===============================================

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
supplies one from the Liberty. All runs together take about 1.5 s of
simulation on the RTL.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL over all
twelve runs and injects mutants into it. In the run of commit 36159d2
(``signoff run signoff/insula_trf.toml --only mutants,coverage``) coverage
passed, and the runs caught 30 of 30 mutants over all modules and 18 of 20 in
control logic. Two mutants survived. No port can see either of them, so no
test can catch them:

=====================================  ==========================================
Survivor                               Why no port shows it
=====================================  ==========================================
``write_accept`` stuck at 1 as the     ``write_index`` then loads in idle cycles
load enable of the north station's     too, but it is read only together with
``write_index``                        ``write_valid``, which is still exact.
``move_out_grant`` stuck at 1 in       The quadrants then read in every cycle,
``rd_valid``                           but the return path keeps its own valid
                                       bits, and the rotator and the output
                                       registers load only for real reads.
=====================================  ==========================================

Both are power-saving enables. The command's proof that they change no output
did not finish on a design of this size, so they count as survivors.
