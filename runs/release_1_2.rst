Release 1.2
===========

Release 1.2 is the layout of release 1.1 (slice run 13, top runs T18 and
T19), unchanged, with the testbench that closes the three holes listed in
release 1.0 and the interface manual corrected where that testbench showed it
wrong. No fault of the design was found, so no layout changed. One fault of
the interface manual was found, and a slice ECO that would have made the
design follow the old text was built and withdrawn (slice run 14, below).

Verification closure
--------------------

The specification gained section Storage and worst cases, with every storage,
its depth and its worst fill derived from the ports, and subsection Requests
that meet, with every place where two requests meet and its outcome from the
interface manual. Each row names the bench run and the cover point that drive
it. A run fails when a cover point that it requires is not reached.

.. list-table::
   :header-rows: 1

   * - Hole of release 1.0
     - Closed by
     - Result
   * - the result buffer reached a fill of 5 of its 7 entries
     - a burst on each of the 16 links in ``+test=malformed``: the link's
       queue is filled with full cells behind short ones, the other links of
       its slice run dry first, and a counter write takes the port in the
       cycle of the first result; a read then waits behind the burst and
       every counter word touched is read back
     - 11 results back to back on all 16 links (``burst_run_11_link*``), fill
       6 on all 16 counter units (``result_fill_6_link*``, ``make
       bench-bound``), every counter word as the model says
   * - one random value for every word of a macro
     - the macro models fill each word from ``+mem_fill_seed``, the
       instance name and the address; the reset run prints its seeds and
       checks that every word was written with zero during the reset
     - pass; a power-up reset of 200 cycles in a copy of the bench left 57
       words of each counter macro uncleared and failed
   * - resets at the start, middle and end of a BIST run only
     - ``make bench-long``: ``rst_n`` of 320 cycles at every offset of one
       BIST run and of one cell's transfer (`bench_long.rst`_); three
       offsets of each in ``+test=reset``; ``make bench-sample`` in CI
     - 128 of 128 runs pass, 5,129 BIST offsets and 64 transfer trials, in
       2 min 58 s at commit ``bb87a83``

The worst fill that the ports can bring is 6, not the 7 entries that section
Counter unit sizes the buffer for. That sizing counts every place ahead of the
counter unit as holding the link's cells (``DESC_DEPTH`` + 4 = 13 results);
the merges let at most ``DESC_DEPTH`` + 2 = 11 through back to back, because a
descriptor leaves the slice's ``dsc_*`` register and the top's buffer within
12 cycles of its grant, before a second full cell can refill the queue. A
unit-level sweep gives fill 7 only with 12 results and the access ahead, or
13 without, and a drop with 14. ``tests/proofs/fic_result_fill.sby`` bounds
the fill by proof (below).

The proof takes one slice with the top's input buffer, merge and result path
as the RTL has them, the other slices' heads free, and any of the four merge
positions. A credit of each link in the harness splits it in two:

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Time
     - Verdict
   * - ``stream``: no full-cell result finds less than 16 credit (16 taken a
       result, 1 back a cycle, at most 176), on the uncut model
     - smtbmc yices, induction
     - 115 s
     - pass
   * - ``prove``: with that rule assumed, every result buffer's fill stays
       at 6 or below and no update is dropped, on all four links
     - abc pdr
     - 22 s
     - pass
   * - ``reach``: a fill of 6 is reached
     - smtbmc cover
     - 40 s
     - reached at step 205 (10 results after a register access)
   * - ``flawed_frame``: short cells counted as updates
     - smtbmc bmc, depth 40
     - 2 s
     - fails as it must, fill 7 on link 1 at step 27

``stream`` rests on written invariants (a queue keeps at most 9 - *n* older
entries while *n* of its link's descriptors are past it, a descriptor reaches
the issue register within 13 cycles of leaving its queue, full cells end at
least 16 cycles apart), which the induction proves. ``abc pdr`` did not decide
the bound in one piece (stopped after 39 and 55 minutes) nor the credit rule
(40 minutes), and z3 gave no answer on the induction in 5 minutes; yices is
used there, and no sum in that cone is wider than 10 bits. ``reach`` follows a
fixed traffic schedule, with reset, modes, verdict codes and the register bus
free, because a free search stalled near step 40. The flawed task breaks the
one-piece bound and does not exercise the split. With the limit set to 5,
``prove`` fails at step 25. ``tests/proofs/prove.sh`` at commit ``0a4f3cc``
ran every task of the three proofs in 2 min 8 s, each with the verdict that
it expects.

The checkers of ``tb/fic_bind.sv`` are bound into the counter units, queues,
top buffers, per-source pipeline and BIST engines. They fail on any update
that a result buffer drops and on any descriptor that a queue drops without
counting it as the interface manual says, and report the cover points seen
only inside. The sign-off command refuses a testbench that binds into the
design::

    bench/inside: 2 places where the bench reaches inside the design: tb/fic_bind.sv:152 bind fic_counter_unit, tb/fic_bind.sv:173 bind fic_desc_queue

so ``make bench-bound`` builds the bench with them and runs all twelve runs.
At commit ``bb87a83`` it passed 12 of 12 with 271 required cover points
reached (173 at the ports, 98 inside), and at ``ac49105``, in CI, with 288
(190 at the ports, after the tests of ``bist_en`` falling and of the counter
wait after a backlog), and ``make bench-bound-fault``, which requires a fill of 7, fails
as it must::

    %Error: fic_bind.sv:135: Assertion failed in fic_tb.dut.u_slice0.g_link[0].u_counters.u_result_bound.unnamedblk3: ... result buffer fill reached 6, 7 required

``signoff/pending`` keeps this as a ``tool:`` row. With a random start in
every run, ``make bench-long`` first failed 5 of 128 runs at cycle 2 in the
buffer checker, which judged before the reset had reached the slices; it now
judges from two cycles after a reset of four cycles or more (``bb87a83``).

Each new check was seen to fail once on a copy of the RTL with one fault
planted (forwarding off, an access that takes the port while updates wait, a
restore counted after the verdict, a tag clear ignored in an open cell, the
merges' grant order, the snapshot hazard, a write that loses to a count, a
buffer that is ready when full, a slice that loads while not ready, a BIST
done before its last compare, an engine that runs twice). The copies are not
part of the project.

Faults found
------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Test, seed and cycle
     - Outcome
   * - The interface manual said that link beats are ignored while
       ``bist_en`` is high. The top registers ``bist_en`` once and the
       receivers gate the input of their beat register with that copy, so a
       beat in the cycle in which ``bist_en`` rises is taken and one in the
       cycle in which it falls is ignored.
     - ``+test=mask`` (``+verilator+seed+1``), cycle 6923: ``LINK_STATUS of
       link 0 reads 0000002c, expected 0000012c``; cycle 7028: link 15 reads
       ``0000010a``, expected ``00000009``
     - manual corrected, design unchanged (below); the test stays and checks
       both cycles
   * - The interface manual gave a counter access 40 cycles under full
       traffic and no bound after a backlog of short cells, when results four
       cycles apart keep the counter macro busy. A trial from the ports
       outside the project measured 61 cycles.
     - found by derivation; ``+test=malformed`` now reads a counter of each
       slice 0 to 23 cycles into the drain of a backlog on all four links
     - manual gives 70 cycles after a backlog, derived (67) in section
       Counter unit of the specification; the bench measured at most 57
       (``FIGURE counter_wait_after_backlog_cycles 57``)
   * - Several meetings had no outcome in the interface manual: the cycle in
       which a register write takes effect and which count it meets, a
       threshold write at a bad verdict, a ``SNAPSHOT_SOURCE`` write while
       pending, the snapshot's reset values, the top merge's order, a
       ``reg_ack`` in the 4 cycles after ``rst_n`` falls, the last walk
       writes after the release, BIST entry with cells in flight
     - the cover points of the meeting table
     - manual gives each outcome as the RTL behaves; the bench checks them

Slice run 14, the withdrawn ECO
-------------------------------

The first answer to the BIST fault was a functional ECO of the routed slice
(commit ``a106aad``): ``eco/fic_link_rx.patch`` let the beat register take
every beat and gated the registered beat with ``bist_en``. ``make slice-eco``
reconnected one NOR input (``_38981_/B`` from ``net3149`` to ``net2811``) to
take ``bist_en`` off the four register inputs and added one ``OR2x2`` a link
on the inverted beat, in free sites beside the registers::

    eco: 4 cells added, 10 nets routed again (0 of them in the way): _03564_, _03589_, _03612_, _03634_, eco_beat_gate_0_net, eco_beat_gate_1_net, eco_beat_gate_2_net, eco_beat_gate_3_net, net2811, net3149
    eco: 0 router markers left, none on a touched net; 14 fill cells gave way and 4 were placed

Its sign-off (``signoff/fic_slice_eco.toml``) passed 28 checks with setup
+43.4 ps at SS and hold +9.8 ps at FF. Its ``equiv`` first failed on 130
registers, because a new synthesis of the patched RTL numbers its unnamed
registers anew and the check pairs registers by name; with the same edit
applied to the released synthesized netlist, ``rtl`` against the patched RTL
and ``equiv`` against the layout both passed. The flat check then failed:

.. list-table::
   :header-rows: 1

   * - Flat timing, SS
     - Release 1.1
     - With the slice ECO
   * - setup, ``func`` and ``bist``
     - +17.2 ps
     - -389.1 ps (TNS -345,664.5 ps)
   * - hold, FF
     - +9.8 ps
     - +9.8 ps

The slice's sign-off holds ``bist_en`` by case analysis in every mode, so it
never times the new gates from ``bist_en``. Flat timing does, from the top's
``bist_en`` register, and the path into ``crc_state``, ``frame_errors``,
``dropped_beats``, ``next_tag`` and ``desc_*`` of every receiver is a whole
cycle of logic after a register far from the slices. A slice sees the pin
only through that register, one cycle late, so no gate inside it can meet the
old text, and a correct timed design would need a second copy of the pin
registered in each slice, with new ports at both levels. The released
behaviour is fully timed. The ECO was withdrawn (``80808aa``), and the
interface manual now states that ``bist_en`` acts one cycle late: a beat is
ignored when ``bist_en`` was high in the cycle before it. ``+test=mask``
raises ``bist_en`` with the sixteen links at beats 0 to 15 of a cell, lowers
it with each link at another beat or at a ``lnk_sop``
(``bist_end_at_beat_0`` to ``_15``), and passes on the released RTL. With the
bench's model taking the beat of the falling cycle instead, it failed on every
link.

Release run
-----------

The release procedure ran in a fresh clone of commit ``80808aa`` with an
empty ``build/`` and four threads for the flow:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Start and end (UTC, 2026-12-26)
     - Result
   * - ``make signoff THREADS=4``
     - ``80808aa``
     - 13:24:09 to 15:34:01 (2 h 9 min 52 s)
     - exit 0, ``make signoff: SIGNED OFF``. ``SIGNOFF PASS fic_slice`` (28
       passed), ``SIGNOFF PASS fic_top`` (29 passed), ``SIGNOFF PASS
       fic_top_eco`` (30 passed), and
       every project check on the ECO database with its fault twin

It rebuilt ``8_final.v`` and ``8_final.def`` of the slice and the top byte for
byte equal to those of release 1.1's release run. Since the layout did not
change, ``make handoff`` and ``signoff run --release`` were not run again;
the views of release 1.1 stand. The bench of this run is that of ``80808aa``.
Later commits added the test of the falling ``bist_en``, the counter reads
after a backlog and the reset fix of the bound buffer checker, and changed
documents and the proof; their function checks (bench, mutants, coverage at
both levels) passed in CI of ``ac49105``, and its gate-level runs
(``--only gatesim`` on the released netlists) passed 24 of 24 at each level.

The last lines of its output::

    pass  check-slvt
    pass  check-slvt-fault
    SIGNOFF PASS fic_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    pass  check-ir-sum
    pass  check-ir-sum-fault
    make signoff: SIGNED OFF, the slice, the released top and its ECO pass and every check passes

Its ``--record`` left ``runs/signoff.csv`` unchanged, and ``9_eco.v`` and
``9_eco.def`` of the ECO equal those of run T19.

Mutants and coverage
--------------------

The function checks of CI on commits ``80808aa`` and ``ac49105`` (the final
bench) each gave 100% of lines (656 of
656) and branches (321 of 321) at the top and 30 of 30 mutants, 20 of 20 in
control logic. The mutant ``reg_busy`` of ``rtl/fic_counter_unit.sv`` (the
value after ``reg_busy <= 1'b1`` inverted), which survived every draw of
release 1.0 and 1.1, is now caught by ``+test=malformed``::

    BENCH FAIL cycle 21623: cover point burst_access_waits_link12 not reached
    BENCH FAIL cycle 21623: cover point burst_write_ahead_link12 not reached

The burst no longer meets the counter access as the test arranges it, so the
mutant moves the access at the ports. The form stuck at 0 is proved
equivalent by the sign-off command. The row ``fic_top-mutant-reg_busy`` left
``signoff/pending``. The slice's function checks in the same CI run gave 100%
of lines (347) and branches (178) and 30 of 30 and 20 of 20 mutants.

A second draw (``--seed 2``) gave 30 of 30 and 20 of 20 at the slice and 29
of 30 and 19 of 20 at the top, above the bars, with two survivors that no
new test was written for:

* ``rtl/fic_slice.sv:222``, ``local_rst_n`` stuck at 1 as the condition of
  the reset of ``bist_done`` and ``bist_fail`` in ``u_slice2``. Without it
  the registers follow the engines, which reset a cycle later, and the top
  holds its copies in reset over those cycles, so the difference does not
  reach a port by this argument. No proof was run.
* ``rtl/fic_sram_sp256x64.sv:24``, ``!scan_en`` stuck at 1 in the BIST select
  of one wrapper. Every bench run holds ``scan_en`` low, where the mutant
  changes nothing; only scan mode can see it, and the bench does not shift.

Weaknesses
----------

* The bound checkers run outside the sign-off command (``tool:`` row), and
  only on the RTL. Netlist runs of the sign-off command take the twelve runs
  without them.
* RTL arrays (queue entries, result buffer entries) still start with one
  random value per array in Verilator; their pointers are reset, so no entry
  is read before it is written. Netlist runs give every flop its own value.
* The counter access bound of 70 cycles after a backlog is derived and the
  bench measured 57, from one link position of each slice; it is not
  proved. The bench applies 70 to a whole slice for a while after any short
  cell, so it checks 40 less often than it could.
* Every offset of the reset sweeps ran on the RTL; the netlist runs take the
  fixed sample of three offsets of each.
* The remaining weaknesses of release 1.1 stand (`release_1_1.rst`_).

.. _bench_long.rst: bench_long.rst
.. _release_1_1.rst: release_1_1.rst
