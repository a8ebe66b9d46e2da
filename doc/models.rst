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
in the same form. The sequence numbers wrap at 8 instead of 2\ :sup:`16`,
the half span is 4 instead of 32,768, and the window is 2 bits instead of
64 in the message model and 1 bit in the pipeline model.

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
they are modelled as one 1R1W memory. In every cycle the issue register holds
a good or bad cell of either source, or a cell of half 1, which frees the
half-0 read port. A snapshot request for either source can arrive in any
cycle.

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
The snapshot engine reads in the first cycle in which the issue register
holds no cell of the half and no good cell of the source is in the stage 7,
stage 8 or result register. The word goes through the read data register
into the snapshot registers two edges later.

The atomic model applies each cell when its read address is captured. The
model checks the following:

* every verdict and every written word equal the atomic model
* memory equals the atomic model for every source with no update in flight
* a snapshot reads the word that the atomic model holds at that edge, which
  includes every cell issued before the request
* the captured snapshot belongs to the request in force
* a snapshot can always complete (liveness)

The counters are kept as one parity bit for ``stale_count``, because OK and
LATE verdicts also change ``next`` or the window and a lost update shows
there. Saturation is not modelled. Each source is renumbered after every
edge so that its atomic next expected number is 0, which is a symmetry of
the rules and divides the state count by 4 per source. The snapshot
registers are not held after a snapshot completes.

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
     - 993,021
     - 32,769,693
     - 195 to 215 s, of which about 150 s prove the liveness property

The constant ``VARIANT`` in each model selects a broken design.
``make model-variants`` builds each and fails unless the model rejects it.

.. list-table::
   :header-rows: 1
   :widths: 12 6 44 38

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
     - snapshot of a source whose cell sits in the result register
   * - pipeline
     - 6
     - a new snapshot request keeps the read in flight
     - request for source 0, then for source 1 one cycle later: the words
       of source 0 are returned for source 1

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
of their start cycles. The two snapshot counterexamples need register-port
stimulus and are not in this file.
