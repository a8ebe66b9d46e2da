Release 3.3
===========

Release 3.3 repairs a fault of release 3.2 in the snapshot engine (design
review, rows 1 and 41). A snapshot whose half's read port stays busy takes an
issue slot from the top merge, and nothing bounded how many such slots were
taken before the merge could make them up, so software that polls snapshots
made the descriptor queues drop good full cells below full rate. The design
change is in ``fic_source_check`` alone. The slice keeps its layout of release 3.1
(run 21), and the top was laid out again (runs T29 to T31, T31 released).

Fault and fix
-------------

**Slots taken without a bound.** Since release 3.1 a snapshot that finds its
half's read port busy with good cells for 16 cycles holds the top merge for
one cycle and reads in the next. The merge makes that cycle up only in a
later cycle in which it has nothing to issue. Once one slot has left a
backlog, the merge issues a cell in every cycle, so the next snapshot again
finds the port busy and takes a slot as well. With snapshots polled back to
back faster than the links leave idle cycles, the backlog grew by a cycle a
snapshot until a queue overflowed. The new bench run shows it on the RTL of
release 3.2:

.. code-block:: text

   +test=snapshot_poll, RTL of release 3.2, 99.3% of full rate, 40,000 cycles
   910 snapshots, each with an issue slot
   verdict latency up to 165 cycles, 487 to 493 good full cells dropped (4 seeds)

The engine now counts the slots taken since the last cycle in which the
issue register was empty other than by a slot, and takes none once the
count reaches 8 (``SNAP_SLOTS``). A snapshot that finds 8 taken waits for a
cycle without a good cell of its half in the issue register, which every
cycle with nothing to issue gives, or for a cell of its source. The
contended verdict bounds grow by at most 8 cycles (33 and 171), far inside
what a queue covers, and the specification derives them (section Storage
and worst cases).

A first version cleared the count in any idle cycle. A slot decided in the
cycle before an idle cycle is held after it, so that held cycle went
uncounted and 9 held cycles could fall between two idle cycles. The new run
``+test=snapshot_poll_status`` found it on 14 of 16 seeds before any layout
of the version was signed off:

.. code-block:: text

   BENCH FAIL cycle 6666: issue cycle 6662 held, 9 held cycles since the top
   merge last had nothing to issue, at most 8 expected

The count now starts at 1 when the idle cycle carries a hold. Top run T29 had
been built from the first version and was set aside.

Testbench
---------

``+test=snapshot_poll`` drives the case above for 12,000 cycles of polling
with the four words read, and ``+test=snapshot_poll_status`` polls
``STATUS`` only at 97.0% of full rate. Both require no drop, ``OVERFLOW`` at
0 on every link, every snapshot within its bound and every verdict within 33
cycles, and both fail on the RTL of release 3.2. The back-to-back snapshots
of ``+test=snapshot_busy`` now require exactly 8 slots at sustained full
rate, the next snapshot pending until the links pause and done 3 cycles
after the first free cycle, and a slot again after the pause. Four mutants
of the new lines, each built by hand into the bench, failed line 8 of the
bench list:

.. list-table::
   :header-rows: 1

   * - Change to ``fic_source_check``
     - First failure in ``+test=registers,snapshot_busy,snapshot_poll,snapshot_poll_status``
   * - idle cycle without the held-cycle term
     - the 9th snapshot done at *a* + 22 where pending is expected
   * - count cleared to 0 in an idle cycle (the first version)
     - 9 held cycles between two idle cycles
   * - bound of 9 slots
     - the 9th snapshot done at *a* + 22 where pending is expected
   * - count never cleared
     - a snapshot after the pause takes no slot

The sign-off command's own draw of mutants (seed of the release run) put
none on the new lines.

.. list-table::
   :header-rows: 1

   * - Figure (bench, seed 1, 941 ps)
     - Release 3.2
     - Release 3.3
   * - ``snapshot_poll``: load, snapshots, slots
     - 99.3%, 274, not counted
     - 99.3%, 90, 80 (10 waited)
   * - ``snapshot_poll``: verdict latency at most, cells dropped
     - 165, 46 in 12,000 cycles
     - 26, 0
   * - ``snapshot_poll_status``: load, verdict latency at most
     - 97.0%, 114 cycles
     - 97.0%, 24 cycles
   * - longest wait of a snapshot that found the slots taken
     - none found them taken
     - 1,056 cycles (99.3%), 178 cycles (97.0%)
   * - ``snapshot_busy``: back-to-back snapshots at full rate
     - 145 until a full cell was dropped, verdict latency up to 166
     - 8 slots, the 9th done 3 cycles after the first free cycle, none
       dropped, verdict latency up to 24

The figures of release 3.2 come from a build of the same bench on the RTL of
release 3.2 with the bench's stop after 8 failures lifted.

On the RTL of ``a9fd27b``, which is the released RTL, ``make bench-bound``
passed 12 of 12 runs, ``make bench-long`` 128 of 128 (5,129 BIST offsets and
64 transfer trials), and ``make bench-bound-fault`` and ``make
bench-mode-fault`` failed as they must. ``make model`` passed (529,039 states
for the pipeline model in 190 s), and ``make model-variants`` rejected every
variant.

Runs
----

Top run T30 was built from the repaired RTL on slice run 21 with
``THREADS=7`` (flow 24 min). The rerouted design came out of the ECO stage at
-26.2 ps at 800 ps, and its SLVT swap step swapped 179 cells to close at 18.3
ps in the flow. A clean clone of commit ``a9fd27b`` ran ``make signoff
THREADS=7 SIGNOFF_FLAGS=--record`` with an empty ``build/`` from 23:58:11 to
01:43:18 UTC, rebuilt slice run 21 and top run T30 byte for byte and ended:

.. code-block:: text

   SIGNOFF PASS fic_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fic_slice_1g25: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fic_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fic_top_1g25: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   make signoff: SIGNED OFF, both levels pass at both grades and every check passes

T30 is signed off, but its swaps were not what the step was meant to do. A
path's pins include the clock tree that launches it, and only ``DFF``
masters were excluded, which after scan insertion is none. Among the 179
cells were 12 clock-tree buffers (the root, the trunk and the delay buffers
that balance the top against the slices) and 4 scan flops of the per-source
pipeline (``s3_window[32]`` and three bits of ``s2_seq``):

.. code-block:: text

   top run T30, make check-clock, slow corner
   top       1814 sinks   225.1 to  282.5 ps, mean  258.6 ps
   u_slice0  3644 sinks   284.3 to  313.2 ps, mean  289.1 ps
   flat slow: insertion 313.2 ps (at most 595), skew 88.1 ps (at most 100)

   top run T28 (release 3.2), the same check
   top       1809 sinks   322.3 to  358.3 ps, mean  333.7 ps
   flat slow: insertion 358.3 ps (at most 595), skew 50.4 ps (at most 100)

The swaps took the fast-corner hold of ``u_source_check.s3_window[29]_reg``
into the write data of ``RF1`` from 12.2 to 1.9 ps, which is also T30's hold
at sign-off. A trial that took back each
swap on a hold path below 10 ps restored 10.0 ps of hold but left setup at
800 ps at -20.6 ps, so it was set aside. The step now skips sequential
masters and cells that drive a clock net. Top run T31 is the ECO stage of
T30 run again with that step: it swapped 74 cells and closed at 12.5 ps
setup at 800 ps in the flow, with hold 33.7 ps at slow and 12.2 ps at fast.
T31 is the layout of release 3.3.

Sign-off
--------

Top run T31 was signed off in the working build at commit ``b6dfd58``,
after both slice sign-offs were run again on run 21 (their reports must
follow the changed RTL):

.. code-block:: text

   SIGNOFF PASS fic_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fic_slice_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fic_top_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The two top runs used ``--record`` and ``-j 6`` and ``-j 5``. Every project
check of ``make signoff`` and its fault twin passed when run one by one with
make on T31 and run 21. ``make handoff`` passed: every arc of the early and
late views of both levels lies within 1.1 ps of level timing or is
pessimistic (worst
``scan_in[70]`` of the top, fast setup), and the chain file holds 72 chains
of 16,346 flops.

Release run
-----------

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` ran in a clean clone of
commit ``b6dfd58`` with an empty ``build/``, from 02:31:51 to 04:14:34 UTC.
It rebuilt slice run 21 and top run T31 byte for byte (``8_final.v`` and
``8_final.def`` of both levels) and ended with:

.. code-block:: text

   SIGNOFF PASS fic_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fic_slice_1g25: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fic_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fic_top_1g25: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   make signoff: SIGNED OFF, both levels pass at both grades and every check passes

The figures that it recorded equal those of ``runs/signoff.csv`` from the
working build, the top's power included (``-j 7`` there, ``-j 6`` and
``-j 5`` here). The clone has no lock beside it, so the ``lock`` item is not
applicable there.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (runs 21, T28)
     - T30 (not released)
     - Release 3.3 (runs 21, T31)
   * - top setup at 941 / 800 ps (sign-off)
     - +148.8 / +21.3 ps
     - +149.9 / +20.5 ps
     - +145.9 / +12.5 ps
   * - top hold, FF (sign-off)
     - +8.0 ps
     - +1.9 ps
     - +12.2 ps
   * - flat setup at 941 / 800 ps (SS)
     - +148.0 / +7.0 ps
     - +159.4 / +18.4 ps
     - +148.3 / +7.3 ps
   * - flat hold, SS / FF
     - +5.6 / +10.0 ps
     - +24.3 / +1.9 ps
     - +38.3 / +10.0 ps
   * - flat insertion and skew, SS
     - 358.3, 50.4 ps
     - 313.2, 88.1 ps
     - 353.3, 44.5 ps
   * - flat insertion and skew, FF
     - 210.2, 34.4 ps
     - 200.6, 56.6 ps
     - 209.4, 32.7 ps
   * - SLVT swaps of the ECO stage
     - 0
     - 179 (12 clock buffers, 4 flops)
     - 74
   * - SLVT share, flat (top)
     - 5.4% (8.1%)
     - 6.5% (15.8%)
     - 6.4% (15.1%)
   * - scan flops, chains
     - 16,341, 72
     - 16,346, 72
     - 16,346, 72 (longest 228)
   * - top cells synthesized
     - 12,310
     - 12,238
     - 12,238
   * - static IR sum at 941 / 800 ps, VDD
     - 1.74% / 1.80%
     - 1.74% / 1.80%
     - 1.74% / 1.80%
   * - top power with the slices at 941 / 800 ps (estimate)
     - 190.9 / 198.4 mW
     - 191.3 / 198.8 mW
     - 191.2 / 198.7 mW

CI (``.ci/run`` with an empty ``HOME``) passed in a fresh clone of
``b6dfd58``: 19 passed, 0 failed, in 22 min 11 s beside the hand-off and a
sign-off run, over its 20-minute aim.

What failed or went unchecked
-----------------------------

* The first version of the slot count let 9 held cycles fall between two
  idle merge cycles. The bench found it, and no layout of it was signed off.
* ``signoff run --release`` was not run on release 3.3. Runs of it on the
  working build were started and stopped to give the release run the
  machine.
* The sign-off command's draw of mutants put none on the new lines of
  ``fic_source_check``. Four mutants of them were built into the bench by
  hand and each failed the bench (above); they are not part of any make
  target.
* The polling runs in the sign-off bench use one seed. The three snapshot
  runs passed on 16 seeds while they were written, on the RTL that is
  released.
* The counterexamples of the pipeline model's variants 9 and 10 are not
  replayed as bench cases. The model cuts ``SNAP_WAIT`` to 4 and
  ``SNAP_SLOTS`` to 2, so a fault in the width or compare of the counters
  that shows only at 16 or 8 is left to the bench.
* Once 8 slots are taken, a snapshot at sustained full rate waits until the
  links pause. That is the design, as the interface manual states, and the
  bench checks it, but software that needs a snapshot under sustained full
  rate must allow for it.
* The top's power figure depends on the sign-off command's thread count (a
  weakness found on release 3.2); the figures above come from ``-j 5`` to
  ``-j 7``.
