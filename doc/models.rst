Models
======

Insula-TRF has two models that are written from the interface specification
and the implementation plan, not from the RTL. The Python reference model gives
the behaviour at the ports cycle by cycle, and the testbench can compare the
design against it. The Murphi model checks the read and write pipelines, the
pending-write buffers and the zeroing sequence exhaustively at a reduced size.

You run them from the top of the checkout:

.. code-block:: sh

   python3 -m unittest discover -s tests -p 'test_*.py'
   make model

``make model`` calls ``model/run_murphi.sh``. It needs the ``rumur`` package
(``apt-get install -y rumur``) and writes its C code, binaries and logs to
``build/models``.

Python reference model
----------------------

``model/insula_trf_model.py`` contains ``InsulaTrfModel``. You call
``step(Inputs(...))`` once per clock cycle with the inputs of that cycle, and
it returns the ``Outputs`` of the same cycle. Every output of Insula-TRF is
registered, so the outputs never depend on the inputs of the call. A slice is
a tuple of 32 lane values and a half slice a tuple of 16. An element that is
unknown is ``None``, and ``slice_mismatches()`` never judges such a lane.

The model holds the storage in banks with the mapping of the plan (bank
``(i+j) mod 32``, word ``{t, i[4:1]}``, half ``i[0]``). It does not model the
pipeline. Each cycle is one slot in which the reads and then the writes take
effect, so a north command accepted in cycle ``n`` and a south command granted
in cycle ``n+1`` act in slot ``n``. Read data appears 7 cycles after the slot,
on ``n_rd_data`` or at the tail of the move-out queue.

It covers tile storage that is unknown until written, shapes and
configuration packets, zeroing with its ready window, north reads and writes,
both south stations with their grant rules, aging, the four-entry move-out
queue and reset timing. Scan is not modelled, ``scan_out`` is 0, and
``scan_en`` high raises an error.

``tests/test_model.py`` checks the model against the rules of the
specification: the storage mapping, the read latency, every row of the
ordering table, shapes, the zeroing window, the south grant bound and the
queue limit, and reset timing. One test feeds a wrong expectation and checks
that the comparison reports it. The tests finish in well under a second.

Decisions in the Python model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification leaves the following open, and the model decides them as
shown. If the RTL decides differently, the testbench must allow for it.

* A south command is granted in the first cycle in which it is eligible and the
  matching north port accepted nothing in the cycle before. A command accepted
  in cycle ``a`` can therefore be granted in cycle ``a+1``.
* The north ready of a port is held low in the seventh cycle in which the
  waiting station has been eligible, so the grant comes in the eighth. It is
  held only when the station is eligible in that cycle, because eligibility is
  lost only to zeroing and a grant follows zeroing at once.
* A configuration packet without ``zero`` accepted in cycle ``C`` does not act
  on a move-out granted in cycle ``C+1``. That move-out runs in slot ``C``
  like a north read accepted in ``C``, as the specification states.
* ``s_out_data`` holds its last value while ``s_out_valid`` is low, as
  ``n_rd_data`` does.
* A reset takes effect one edge after the pin, so the outputs of cycle ``n+1``
  are unchanged. Writes accepted from cycle ``n-5`` to ``n+1`` leave their
  elements unknown, and so does a zeroing packet accepted within 24 cycles
  before ``n`` for its whole tile. These windows are wider than the
  specification's (writes from ``n-1``, zeroing from ``n-17``), so the model
  judges fewer elements after a reset than the testbench does. Read data due
  in cycle ``n+2`` or later is dropped.
* At power-up the ports are not ready until a reset of at least 4 edges has
  ended. A shorter reset raises an error.

Murphi model
------------

``model/murphi/trf_pipeline.m`` runs one rule per clock cycle. In each cycle
it chooses a read (row or column, index, or none) and a write (row or column,
index and value, a zeroing packet, or none), and the zeroing sequence chooses
when its tile word is written. It is the smallest design in which requests
collide.

* One tile with two banks. Element ``(i, j)`` with ``i`` and ``j`` in 0 and 1
  is in bank ``(i+j) mod 2``, word ``i[4:1] = 0`` and half ``i[0]``. Each
  bank holds one word of the tile, so row 0 and row 1 share every word in
  different halves, and every column slice uses both halves. The fine rotate
  is by ``r mod 2`` and the coarse part of ``r`` is always 0.
* ``PENDING_DEPTH`` is 3, the window of the plan.
* A write carries one bit, the same for both lanes. Only one write at a time
  may carry the new value 1, while no 1 is held anywhere in the model. A read
  that returns data from the wrong write is therefore seen whenever the
  model can make the two writes differ, and it always can.
* The tile starts zeroed, so every element is known.

The registers follow the pipeline table of the plan:

====  ===================================================  =============================================
Edge  Read                                                 Write
====  ===================================================  =============================================
E1    read command (north station)                         write or packet (north station)
E2    quadrant command                                     write or zero write (arbiter)
E3    macro address sampled, X on bits written at E3       quadrant input register
E4    bank output register (youngest pending write per     bank write register, pushed into the buffers
      half, else macro data)
E5    quadrant output register (fine rotate)               macro input register
E6    rotator register                                     macro write
E7    ``n_rd_data``, checked here                          buffer entry retired
====  ===================================================  =============================================

Each buffer entry holds one write for 3 cycles and leaves at E7 of its write,
when a read of the macro returns the data. In the half that a write does not
enable, the bank write register holds X.

A zeroing packet accepted in cycle ``C`` holds both north ready registers low
from ``C+1`` to ``C+19``. It issues 16 zero writes in consecutive cycles, the
first in any slot from ``C`` to ``C+3``. One of them, in any step, writes the
tile word, and the other 15 stand for the other words of the tile. A south
command granted in cycle ``g`` is a command in slot ``g-1``, so a read or a
write is also allowed in slot ``C+19`` for a move-out or a move-in granted in
``C+20``.

The model checks these properties in every state:

* A read never returns X.
* A read returns, in each lane, the value of the last write accepted in an
  earlier cycle.
* Both north ready outputs are low in exactly the cycles ``C+1`` to ``C+19``
  after a zeroing packet.
* Once no write is in flight, the macro contents equal the tile.
* No zero write meets another write in the arbiter.

Rumur also reports any state without a successor. The ready window ends after
19 cycles in every state, and a write is enabled whenever ``n_wr_ready`` is
high, so some command is always accepted again. The model states this as the
bounded window above rather than as a Rumur liveness property, which would
double the run time.

What the Murphi model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Only one read is in flight at a time. Reads change no state, so each read
  is checked against every sequence of writes around it.
* South ports are present only as the slot they take. Stations, aging and the
  move-out queue are covered by the Python model.
* Shapes, inactive lanes, packets without ``zero``, reset and scan.
* Tiles other than the one modelled, and words other than its one word, except
  as zero writes that fill the buffers.

Results
~~~~~~~

``model/run_murphi.sh`` runs the model and three broken variants, each made by
changing one constant. The script fails if the model fails, if a variant is
not caught with the expected property, or if a run takes more than 300 s. It
uses 8 threads and compiles with ``cc -O2 -mcx16``.

====================  ============================  ==========================  ===========  ======
Run                   Change                        Result                      States       Time
====================  ============================  ==========================  ===========  ======
trf_pipeline          none                          no error                    5,686,340    76 s
broken_depth2         ``PENDING_DEPTH`` 2           read data is X              3,286,625    28 s
broken_whole_word     youngest match per word,      read data is X              3,569,600    11 s
                      not per half
broken_late_zero      first zero write up to        zero write meets a write    4,145,348    36 s
                      slot ``C+4``                  in the arbiter
====================  ============================  ==========================  ===========  ======

The whole script takes about 3 minutes. The model also passes with
``PENDING_DEPTH`` 4, the planned value, with the same 5,686,340 states,
because entries retire by age and never more than 3 are held. The state
counts of the broken variants change from run to run, because the search
stops at the first error that any thread finds.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample is a testbench case at full size.

``PENDING_DEPTH`` 2
  Write row 1 in cycle 0, row 0 in cycles 1 and 2, and read row 1 in cycle 3.
  The read samples the macro at the edge that writes row 1, so the macro
  returns X, and the entry for row 1 has already been pushed out. At full size
  you write row ``2m+1``, then two writes that do not touch it, and read row
  ``2m+1`` three cycles after the first write.

Whole-word forwarding
  Write column 0 in cycle 0 and read row 0 in cycle 1. In bank 1 the youngest
  entry for the word writes only the odd half, so lane 1 is X. At full size a
  column ``j`` write followed by a row ``i`` read at distance 1 to 3 exposes
  lane ``j+1`` for an even ``i`` and lane ``j-1`` for an odd ``i``. That lane
  shares its bank word with element ``(i xor 1, j)`` of the column write, and
  it must come from storage.

Zero writes starting in slot ``C+4``
  The last zero write reaches the arbiter in cycle ``C+20`` and meets a
  move-in granted in that cycle. Without the move-in, a move-out granted in
  ``C+20`` reads the last zeroed word before its zero write and returns old
  data. The zero sequence must therefore issue its last write no later than
  slot ``C+18``. At full size you hold a move-out and a move-in in their
  stations across a zeroing packet so that both are granted in ``C+20``, and
  aim them at the rows of the last zeroed word.
