Release 3.1
===========

Release 3.1 repairs four faults of release 3.0, found by tests at the ports
of ``fic_top`` and by reading its constraints and flow (design review, rows
41 to 44). Two change the RTL, and two the constraints and the flow. Both
levels were laid out again from the repaired RTL and signed off at both
grades. The outline, pins, macro places, power grid, spare cell plan and port
budgets are those of release 3.0.

Faults and fixes
----------------

**Snapshots under full traffic.** With one good cell issued in every cycle,
a snapshot waited for a cycle in which the issue register held no cell of
its source's half, and never completed. Every good cell needs its half's
read port, so traffic of good cells of other sources of the half leaves no
free port cycle at all, and only an issue slot can serve such a snapshot. The
engine now takes the words from a port cycle that no good cell uses (CRC and
FRAME cells need none), from a good cell of the source in the result
register, or, after 16 pending cycles with neither, in the cycle after one in
which the merge issues nothing (interface manual, section Snapshots). The
testbench measured done from 4 to 22 cycles after the ``reg_ack`` and, with
snapshots of an idle source back to back under sustained full rate, 0.98
cycles of verdict latency a snapshot, 145 snapshots until the first full
cell was dropped (``+test=snapshot_busy``, bench of the release run).

**Cell identity across a tag clear.** ``lnk_tag_clear`` restarted the tags
while older cells still waited in the queues and merges, so one verdict
could name two cells. A clear now retires every cell whose ``lnk_sop`` beat
came before it. In the cycle of the registered clear the queues, the slice
merge's output register, the top's input buffers and the top merge issue
nothing and are emptied, the per-source pipeline drops its cells, and the
framer gives no descriptor for a cell that ends then or was open. No verdict
after cycle *t* + 1 names an older cell (``+test=tag_clear_retire``). The
flushes override the write or pop of their cycle. A first version gated the
queue's write with ``tag_clear`` and so put the slice's ``tag_clear`` port on
the ``OVERFLOW`` counter's increment:

.. code-block:: text

   slice run 18, 6_groute before repair, slow, 800 ps
   tag_clear (in) -> g_link[0].u_queue.overflow_count[10]_reg/D   -48.8 ps
     385.0  input external delay
     324.7  pin to D, OR2, OR5, AO31, OR5, OR3, OR2, XNOR2, AO21, AND2

**Hand-off constraints of the 941 ps grade.** The rule for
``fic_top.%.sdc`` ran under the flow's environment, whose ``CORE_PERIOD_PS``
is 800, so ``fic_top.func.sdc`` and ``fic_top.bist.sdc`` were the 800 ps
files under the 941 ps names. Every hand-off rule that writes a file not
named for the 800 ps grade now sets the period to 941 ps after the flow's
environment (the top's SDC, the raw views and LEFs, the view tables and
comparisons, and the slice budget of 941 ps), and each SDC rule holds the
written ``create_clock`` to its grade's period and deletes a file that
misses. With the old environment put back on the command line
(``HANDOFF_PERIOD=CORE_PERIOD_PS=800``, into a scratch hand-off folder), the
rule stopped as it must:

.. code-block:: text

   fic_top.func.sdc does not give core_clk a period of 941 ps
   create_clock -name core_clk -period 800.000 [get_ports {clk}]

**bist_en untimed.** The case value on ``bist_en`` in ``func`` and ``bist``
was taken to select nothing, because the pin feeds only its own register,
and it removed the pin's setup check. Neither mode sets it now, and the top's
sign-off at both grades times ``bist_en`` and ``bist_start`` at 470 ps and
passes.

Runs
----

Slice run 18 was stopped at global route on the path above. Slice run 19
and top run T25 were the first layout of the repaired RTL. The flushes added
about 90 cells, and the slice's core side, derived from the cell area at 54%
utilization, came out at 102.404 um and was rounded up one 0.432 um step to
102.816 um. Sign-off read a slice die of 11,571 um2 against 11,530 and a
top die of 61,411 um2 against 61,200. At 800 ps, ``fic_top_1g25`` missed
setup by 33.9 ps on 11 crossings from ``u_regs.wdata_q`` into
``u_slice1/sreg_wdata``:

.. code-block:: text

   top run T25, fic_top_1g25 sign-off, func SS
   u_regs.wdata_q[24]_reg/QN -> u_slice1/sreg_wdata[24]   -33.9 ps
     0.7783  data arrival, INVx3, BUFx3, BUFx3 (RVT), 121 ps edge at the pin
    -0.1614  library setup time of the slice's late hand-off view

The top's flow read that pin through ``write_timing_model``'s copy of the
slice, which gives one setup value a pin (105.3 and 108.5 ps at
``sreg_wdata[24]``), while sign-off reads the hand-off tables, which follow
the data transition. Release 3.0's miss of 5.9 ps on two such crossings had
the same cause. The top's environment now reads the hand-off slice views
(late at slow and typical, early at fast), written from the same routed
slice before the top's floorplan, and the slice's utilization is 54.2%,
which gives a side of 102.22 um and the 102.384 um core of release 3.0
(slice run 20 was stopped after its floorplan at 54.5%, which gave
101.952 um and would have narrowed the top die).

Slice run 21 and top run T26 are the release layout. With the hand-off
views every crossing into a slice passed, and the first sign-off of T26 at
800 ps (slack alone) missed by 5.7 ps on two register port inputs:

.. code-block:: text

   top run T26 before the threshold stage, fic_top_1g25 sign-off, func SS
   reg_addr[7] -> u_regs.addr_q[7]_reg/D   -5.674 ps, 2 of 5,284 endpoints
     hold7024 HB4xp67 (R) 114.9, hold6968 BUFx2 (R) 45.7, hold6630 BUFx4 (SL) 29.9,
     input1080 BUFx2 (R) 31.7 ps

The ECO's hold repair had added hold cells there while its setup repair saw
+21.6 ps, on estimated wires, and the rerouted nets then read -6.7 ps in the
flow. Hold at those endpoints stood at +60 ps at FF. The top's ECO stage now
ends with ``flow/fic_top/eco_vt.tcl``, which extracts the rerouted database
and swaps to SLVT every cell on a setup path below 10 ps. The swaps keep
each footprint and pin, so the routes stand. It swapped 33 cells, and the
flow's slow setup went from -6.7 to +22.0 ps with hold unchanged (+48.9 ps
at slow, +13.1 ps at fast). The slice's ECO is unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (runs 17, T24)
     - Release 3.1 (runs 21, T26)
   * - sign-off, slice / top at 941 ps, at 800 ps
     - PASS, PASS / PASS, FAIL (-5.9 ps)
     - PASS, PASS / PASS, PASS
   * - setup at 941 ps, slice / top / flat
     - +36.5 / +108.9 / +123.8 ps
     - +44.1 / +142.7 / -52.6 ps (``bist_en`` register, open)
   * - setup at 800 ps, slice / top / flat
     - +25.5 / -5.9 / +10.5 ps
     - +31.0 / +22.0 / -193.6 ps (``bist_en`` register, open)
   * - hold at FF, slice / top / flat
     - +7.8 / +7.4 / +11.1 ps
     - +10.0 / +13.1 / +10.0 ps
   * - cells synthesized, slice / top
     - 22,251 / 11,786
     - 22,369 / 12,084
   * - SLVT over the flat design (slice, top)
     - 6.2% (6.5%, 4.2%)
     - 5.2% (5.0%, 6.3%)
   * - power at 941 / 800 ps, slice; top with slices (estimates)
     - 31.3 / 36.8; 189.9 / 197.3 mW
     - 31.5 / 37.0; 190.9 / 198.3 mW
   * - static IR sum at 941 / 800 ps, VDD
     - 1.74% / 1.81%
     - 1.74% / 1.80%
   * - die, slice / top
     - 11,524 / 61,178 um2
     - 11,524 / 61,178 um2
   * - scan flops, chains
     - 16,317, 72
     - 16,340, 72
   * - flat insertion and skew, SS / FF
     - 329.8, 29.9 / 204.1, 36.1 ps
     - 364.8, 55.1 / 212.2, 32.3 ps
   * - snapshot done after ``reg_ack`` under full traffic
     - never
     - 4 to 22 cycles

Release run
-----------

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` ran at commit
``6844ccd`` in the working build from 16:25, after the flows of both levels
had run from the same files. It gave:

.. code-block:: text

   SIGNOFF PASS fic_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fic_slice_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its sign-off of the top, then under way, failed ``lvs`` (two wires missing
from the GDS) and ``routing`` (13,135 Min_Area markers on M2, Corner_Spacing
on M2 to M5), and ``make check-clock-wiring`` failed on broken nets: the
first threshold stage had written the database after extracting it. The run
was stopped. With the stage split into a choosing and an applying session
(``a31ef66``), ``make gds-top`` reran the top from its ECO stage (the ECO again added 87 cells and changed 169 nets, and the stage swapped
33 cells), and the sign-off command ran
on each top configuration with ``--record``:

.. code-block:: text

   SIGNOFF PASS fic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fic_top_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first ``fic_top_1g25`` run of this database passed every timing path and
failed only on release 3.0's pending row ("nothing fails under the pending
row ... remove the row"). The row was removed and the run repeated. The
project's checks then ran one by one with make on the same databases:
every check and fault twin passed except ``check-flat-timing``, which missed
by 52.6 ps at 941 ps on paths from ``u_bist.bist_en_reg`` into the slices'
counter macros, and ``check-flat-timing-1g25``, which missed by 193.6 ps
at 800 ps (tns -113,294.6 ps). The ten worst paths of each start at that
register. Whether any other endpoint misses was not separated. CI passed in a fresh clone of ``96c0ffd`` with
an empty ``HOME`` (18 passed, 0 failed, 25 min 11 s beside the top's
sign-off). ``make bench-long`` passed 128 of 128 runs on the repaired RTL.

What failed or went unchecked
-----------------------------

* Flat timing misses at 941 ps (and 800 ps) from the top's ``bist_en``
  register through each slice's BIST multiplexers into its counter macros.
  The old case value on the ``bist_en`` port, which the repair removed, held
  that register constant in the flat session. ``bist_en`` changes only
  between modes, so the fix is a mode constant on the register's output or a
  false path with a testbench assertion. Neither was made. The miss stands in
  ``signoff/pending``. This also shows that the port's case value did select
  logic inside, through its register.
* The release is not one ``make signoff`` from a clean checkout. The slice
  sign-offs come from ``make signoff`` at ``6844ccd``, the top's from direct
  ``signoff run`` at ``a31ef66``, and the project's checks from make on the
  same databases.
* ``make handoff`` beyond the five constraint files (timing views, slice
  budgets, ``make handoff-compare``), ``signoff run --release`` and the
  integration notes' clock and pin tables were not redone on this layout.
  The notes' clock figures are those of the release run's ``make
  check-clock``.
* A snapshot that takes its issue slot under sustained full rate adds a
  cycle to every later verdict until the links pause. The testbench measured
  the cost, and the interface manual states it.
* A snapshot's bound of 22 cycles does not hold across a clear that drops
  the cell whose words it waits for, and done then comes 5 cycles after the
  clear. Found by the testbench's author with a directed stimulus, and
  stated in the interface manual.
* The chain trace and shift simulation of the test interface's verification
  table were not repeated on T26, though ``make check-scan`` shifted all 72
  chains (16,340 flops) of T26 and run 21.
* CI took 25 min 11 s, over its 20-minute aim.
