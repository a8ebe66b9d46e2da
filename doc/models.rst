Protocol models
===============

The per-source sequence check is modelled in Murphi at two levels. The
message model follows the cells of one source from the sprayer over the
links into the checker and applies the rules of the interface manual,
section Verdicts. The pipeline model runs the per-source pipeline of
``fic_source_check`` edge by edge and compares it with an atomic model that
applies each cell at once in issue order. Both are checked with Rumur by
``make model``, which fails when either model finds an error, runs out of
states to explore without finishing, or takes longer than five minutes.

Sizes are cut down to the smallest at which cells meet, with every rule kept
in the same form. The sequence numbers wrap at 8 in the message model and at
4 in the pipeline model instead of 2\ :sup:`16`, and the window is 2 bits
and 1 bit instead of 64.

Message model
-------------

``model/fic_source_messages.m`` has one source, two links of two cells each
and a checker. The sprayer numbers its cells in order and may mark one bad.
Each link can lose or corrupt its head cell and can copy it to the tail of
either link. The checker takes the head of either link, so every merge order
is explored, and it can be reset at any time.

A ghost history records which of the last four cells sent were accepted
since the last reset. Each cell that reaches the checker is checked for the
following:

* exactly one row of the verdict table takes it
* a cell is never accepted (OK, GAP or LATE) twice
* a DUP cell was accepted before
* a cell inside the window that was not accepted before is LATE
* a STALE cell lies outside the window

Deadlock is checked as a state with no successor, and a liveness property
requires that from every state the checker can again reach the sprayer's
next number with its synchronized bit set.

The model leaves out a reorder spread of four or more cells and any state in
which the sprayer runs a full half span ahead of the checker (see
`Sequence range`_).

Pipeline model
--------------

``model/fic_source_pipeline.m`` has two sources in half 0, which share
``RF0`` and ``RF2``. Both words of a source are read and written together, so
they are modelled as one 1R1W memory. The sources are a scalarset, so that
Rumur's symmetry reduction can store states that differ only by an exchange
of the two as one. In every cycle the issue register holds one of the
following:

* a good or bad cell of either source
* a cell of half 1, which leaves the half-0 read port free
* nothing, because the merge has nothing to issue (an idle merge cycle)
* nothing, because ``snap_hold`` was high in the cycle before (the hold
  cycle), which is not an idle merge cycle

A snapshot request for either source can arrive in any cycle, which is more
often than the register port can make them.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Modelled register
   * - 7
     - read address captured, ``rdata_out`` updated
   * - 8
     - read data register, and the three source compares of the cell
       against the cells one, two and three ahead
   * - 9
     - result register: newest matching forward from the result register
       and the two history registers, then the update and the verdict
   * - 10
     - write captured from the result register, history registers shifted

A read and a write of one address on the same edge return the old word.

The snapshot engine is modelled register for register: pending with its read
and data stages, ``snap_wait``, ``snap_stolen``, ``snap_hold``,
``snap_hold_last`` and ``snap_slots``. A pending snapshot takes its words in
one of three ways.

* It reads the port in a cycle in which the issue register holds no good cell
  of the half and no good cell of the source is in stage 7, stage 8 or the
  result register. The word goes through the read data register into the
  snapshot registers two edges later.
* From ``snap_wait`` = 3 on, it takes the words that a good cell of the
  source in the result register is about to write (the cell-word path).
* When ``snap_wait`` has reached ``SNAP_WAIT`` without either, it takes an
  issue slot, provided that no good cell of the source is between the issue
  register and the result register, no slot was taken for the same request
  and ``snap_slots`` is below ``SNAP_SLOTS``. ``snap_hold`` is high in the
  next cycle, and the port is free in the hold cycle after it.

``snap_slots`` counts the slots whose hold cycle falls after the last idle
merge cycle. An idle merge cycle clears it, or sets it to 1 when
``snap_hold`` is high in it, because the hold cycle of that slot comes next.
A new request restarts the engine and drops a read in flight.

.. list-table:: Cut sizes
   :header-rows: 1
   :widths: 24 10 10 56

   * - Constant
     - Design
     - Model
     - Reason
   * - ``snap_wait`` for the cell-word path
     - 3
     - 3
     - Not cut. It is the distance from the issue register to the result
       register, so a cell issued in the cycle after the request is in the
       result register when the path opens.
   * - ``SNAP_WAIT``
     - 16
     - 4
     - The smallest value above 3, so that the cell-word path has one cycle
       to itself before a slot is due.
   * - ``SNAP_SLOTS``
     - 8
     - 2
     - The smallest figure at which ``snap_slots`` counts. A slot can be taken
       with another already counted, and a third is refused. At 1 the count
       would be a single flag.

The model has a cover for each of the following, and Rumur fails a run in
which a cover is never reached: a snapshot completed by the cell-word path,
the cell-word path after a slot was taken, a read in the hold cycle, a slot
taken with another already counted, an idle merge cycle between a slot and
its hold cycle, and a slot refused by the bound. So the three ways and the
bound all meet at the cut sizes.

The atomic model applies each cell when its read address is captured. The
model checks the following:

* every verdict and every written word equal the atomic model
* memory equals the atomic model for every source with no update in flight
* a snapshot read returns the word that the atomic model holds at that edge,
  which includes every cell issued up to the cycle after the request
* the captured read belongs to the request in force
* no good cell of the source that was issued up to the cycle after the
  request is younger than the cell whose words the cell-word path takes, and
  with no younger good cell of the source in flight those words equal the
  atomic model's
* the issue register is empty in the hold cycle
* in the hold cycle the snapshot reads or has its read in flight, unless a new
  request has restarted it or a good cell of its source was issued while
  ``snap_hold`` was high (the cell-word path then takes that cell's words)
* a ghost count of hold cycles, cleared only in cycles in which the merge
  has nothing to issue, never exceeds ``SNAP_SLOTS``. It counts the hold
  cycles themselves, which are what the merge must make up, and not the slot
  decisions, because a count of decisions passes variant 11.
* the completion bounds below
* every state has a successor (deadlock)

Completion is checked by two invariants on ghost counters, which hold under
any traffic:

* A snapshot is pending for at most ``SNAP_WAIT`` + 5 cycles after its
  request, unless the slot figure was used up in one of its cycles from the
  fourth pending cycle on, before it took a slot of its own. At full size
  that is 21 cycles, so done is set by the 22nd cycle after the request.
* From a free port cycle in the fourth pending cycle or later, a snapshot is
  pending for at most two more cycles. In a free port cycle the issue
  register holds no good cell of the half, as in every idle merge cycle.

Both bounds are exact, because the model fails with either of them one cycle
shorter. Between them they leave one case open, which is also open in the
design: once the slot figure is used up, a snapshot waits for as long as the
merge issues a good cell of the half in every cycle.

Rumur's ``liveness`` property requires only that from every reachable state a
state with the property can be reached. The property "snapshot can complete"
therefore says that some continuation of the traffic completes a pending
snapshot, not that every continuation does. The second bound implies it,
because the merge can leave the port free in any cycle. It is kept as a
cross-check and takes most of the run time.

The model leaves out the following:

* ``tag_clear``, which voids the cells in the pipeline and closes the
  cell-word path for its cycle
* reset, the reset walk (taken as done), BIST and scan
* the counters other than ``stale_count``, and saturation
* the snapshot registers and ``snap_done``, which are replaced by checks at
  the capture
* half 1 beyond the free half-0 port that its cells leave
* ``snap_wait`` and ``snap_slots`` at their design values, so an error in
  their width or compare that shows only at 16 or 8 is not seen

Only ``stale_count`` is kept, as one parity bit, because OK and LATE verdicts
also change ``next`` or the window and a lost update shows there. Each source
is renumbered after every edge so that its atomic next expected number is 0,
which is a symmetry of the rules and divides the state count by 4 per
source. Words that no stage will read are undefined: the word of a source in
memory while a newer write of it is in flight (variants 1, 3 and 5 read it,
so they keep it), read data that a forward replaces, and history registers
that no compare has selected.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time (4 threads)
   * - ``fic_source_messages``
     - 405,800
     - 2,723,008
     - 7 s
   * - ``fic_source_pipeline``
     - 529,039
     - 18,996,986
     - 183 s, of which about 145 s prove the liveness property

The constant ``VARIANT`` in each model selects a broken design.
``make model-variants`` builds each and fails unless the model rejects it.
The pipeline counterexamples count cycles from the first cycle of the trace.
With four threads the verifier can return a different trace in each run, and
the table gives one for each variant.

.. list-table::
   :header-rows: 1
   :widths: 12 6 40 42

   * - Model
     - Variant
     - Change
     - Counterexample
   * - messages
     - 1
     - a LATE cell leaves its window bit clear
     - cells 1, 0, 0: the second 0 is accepted again
   * - messages
     - 2
     - a GAP shifts the window by *d*
     - cells 0, 2, 1: cell 1 is called DUP
   * - pipeline
     - 1
     - two-deep forwarding
     - cells 0 and 2 three cycles apart: the second reads the word before
       the first is written and is called OK instead of GAP
   * - pipeline
     - 2
     - the oldest match is forwarded
     - cells 0, 1, 2 at 2 and 1 cycles: cell 2 gets the words of cell 0
   * - pipeline
     - 3
     - a bad cell is forwarded
     - cells 0, bad, 2 one cycle apart: cell 2 gets the stale word that the
       bad cell read
   * - pipeline
     - 5
     - the snapshot ignores the write on its own read edge
     - a cell of source 0 in cycle 2 and a request for source 0 in cycle 4:
       the snapshot reads in cycle 5, with the cell in the result register
   * - pipeline
     - 6
     - a new snapshot request keeps the read in flight
     - request for source 1 in cycle 1, its read in cycle 3 and a request for
       source 0 in cycle 4: the words of source 1 are returned for source 0
   * - pipeline
     - 7
     - ``snap_slots`` never stops a slot
     - slots in cycles 11, 18 and 24 for three requests, with cells of the
       other source keeping the port busy and no idle merge cycle after cycle
       9: the third hold cycle comes in cycle 26
   * - pipeline
     - 8
     - the hold cycle counts as an idle merge cycle
     - slots in cycles 6, 13 and 19, whose hold cycles 8, 15 and 21 follow
       the idle merge cycle 7 with only cells and cells of half 1 between
       them: the hold cycles clear ``snap_slots``, so the third slot is taken
   * - pipeline
     - 9
     - the cell-word path opens at ``snap_wait`` = 2
     - a request with a cell of the source in cycle 1 and a second cell of the
       source in cycle 2: in cycle 4 the path takes the words of the first
       cell and misses the second
   * - pipeline
     - 10
     - the slot ignores a cell of the source in the issue register
     - request for source 0 in cycle 5, cells of source 1 in cycles 7 to 9,
       and the slot taken in cycle 10 with a cell of source 0 in the issue
       register: in the hold cycle (12) that cell is in stage 8, so the freed
       port is not used
   * - pipeline
     - 11
     - an idle merge cycle with ``snap_hold`` high clears ``snap_slots``
     - a slot in cycle 6 and an idle merge cycle in cycle 7: the count starts
       again at 0 and not 1, so after the slots of cycles 18 and 24 a third
       hold cycle comes in cycle 26 with no idle merge cycle since cycle 7

Variant 4 gives the macro new data on a same-edge read. The model finds no
error with it, because the forward from the second history register covers
exactly that write.

Decisions
---------

Every good cell writes both words, DUP included, so that a source compare
made one stage early already knows whether the cell ahead will write. Bad
cells (CRC and FRAME) write nothing and are never a forwarding source.

The snapshot counts a good cell of the source in the result register as in
flight, because its write lands on the edge of the snapshot read and the
read returns the old word. A new request while a read is in flight drops
that read and waits for a free cycle again.

Sequence range
~~~~~~~~~~~~~~

The checker judges a cell on its distance taken in the half span. The rules
give the verdicts above only while fewer than 32,768 cells of a source have
been sent since its last accepted cell and every cell arrives before 32,768
later cells of its source have been sent. Past that a cell is judged on a wrapped distance, so it
can be called STALE, LATE or DUP wrongly and can be accepted twice, until
the numbers come round again or the block is reset.

Test cases
----------

Each counterexample above that the bench can drive through the links, and
the cells of one source arriving at the per-source check 1, 2, 3 and 4 cycles
apart, are kept in ``tests/cases/model_cases.memh``. Every case uses its own
sources, so it holds after a reset or after the cases before it. The file
ends with ``FFFFFFFFFFFFFFFF``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63:48]
     - start cycle of the cell's first beat from the start of its case
   * - [47:44]
     - link
   * - [43:36]
     - source
   * - [35:20]
     - sequence number
   * - [19]
     - CRC bad
   * - [18:16]
     - expected code (7 is not checked)
   * - [15]
     - last cell of its case
   * - [14:0]
     - zero

Cells of one case run on links of different slices in the order 0, 4, 8,
12, 1, 5 and so on, so they meet at no merge and a cell's last beat leads
its issue by six cycles. Their spacing at the per-source check is the spacing
of their start cycles. The snapshot counterexamples (variants 5 to 11) need
register-port stimulus and are not in this file.
