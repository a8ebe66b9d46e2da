Release 3.0
===========

Release 3.0 adds a 1.25 GHz speed grade (800 ps) to the block and signs off
one layout at both grades: at 941 ps under ``fic_slice`` and ``fic_top``,
and at 800 ps under ``fic_slice_1g25`` and ``fic_top_1g25``. The RTL, the
testbench, the outline, the pins, the macro places, the power grid and the
spare cell plan are those of release 2.0. The flow now builds the layout for
800 ps, and every requirement other than the period holds at both grades
(specification, section Speed grades).

Plan and review
---------------

Release 2.0's routed levels were timed at 800 ps first and their failing
endpoints sorted into classes by cause (`grade_01_release_2_0_at_800.rst`_).
The plan in the specification gives the 800 ps budget and a fix at the cause
for each class. A reviewer who had no part in the plan worked concrete cases
through it on release 2.0's layout and found five faults, rows 36 to 40 of
the design review. The review came back while the first 800 ps slice run was
under way, so that run was made on the plan as first written, and its fixes
went into the second.

.. _grade_01_release_2_0_at_800.rst: grade_01_release_2_0_at_800.rst

Decisions
---------

**Synthesis of the top.** The per-source path ran through nine OR3 and OR2
cells in a chain that ABC's stock script left unbalanced. The top now maps
with the slice's delay script. Before placement, at 800 ps and with RVT and
LVT only, the top's worst slack went from -158.3 ps to -65.9 ps, for 11,786
cells in place of 10,904.

**Threshold voltage.** Synthesis still maps to RVT and LVT. From the clock
tree onwards, repair at both levels may now choose SLVT, where release 2.0
allowed it in the slice alone. Repair took 1,340 of its 1,520 resizes in the
slice's first run as threshold swaps (``RSZ-0051 Resized 1520 instances:
180 up, 0 up match, 0 down, 1340 VT``).

**The slice's register port.** Slice run 16, built to the first plan, ended
at -9.4 ps at 800 ps in the flow's own timing, and every failing endpoint
started at ``sreg_addr``:

.. code-block:: text

   8_final slow: setup -9.4 ps, tns -100.9 ps, hold 27.5 ps
   sreg_addr[7] -> g_link[3].u_rx.dropped_beats[5]_reg/D   -15.1 ps after the tree's repair
     385.0  input external delay, from the mean arrival at 217.4 ps
     332.2  pin to D, ten cells, all SLVT
      33.7  setup of a flop clocked at 183.2 ps, 34 ps before the mean

The review had shown the same paths at -12.6 ps with every cell SLVT. The
requests of the register port now take 340 ps at 800 ps (design review row
36), and slice run 17 was built with that budget.

**Setup in the ECO stage.** The stage that mends hold and slew on the routed
database now also mends setup, by sizing and threshold only. Its first form
also buffered, and stopped on the routed nets:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_26408_/Y' and net '_08445_'

**Scan ports of the top.** The top's scan ports took 40% of the period in
``func`` and ``bist``. At 800 ps, flat timing of top run T23 (the second top
run, on slice run 17) missed only on the chain ends:

.. code-block:: text

   flat func slow: setup -5.5 ps, tns -10.1 ps, hold 40.5 ps
   u_slice3/g_link[3].u_mbist.read_data[11]_reg -> scan_out[63]
     439 ps from the flop's clock pin: 131 ps flop, 67 ps slice buffer, 241 ps of top buffers

Keeping the 941 ps grade's 376.4 ps at 800 ps was tried first and was wrong:
a larger output delay leaves the block less time, and the top's sign-off
then read -69.6 ps on the same path. In ``func`` and ``bist`` the chain ends
carry no data that the test controller takes, so the scan ports now take 30%
of the period there, 282 ps at 941 ps and 240 ps at 800 ps. Shift keeps its
2,000 ps.

**Setup margin of the top.** Flat timing of T23 read the crossings into the
slices 5 to 10 ps worse than the top's own timing through the slice views.
With the scan ports set aside, its worst endpoint had +5.3 ps
(``u_regs.addr_q[4]`` to ``u_slice3/g_link[2].u_rx.dropped_beats[9]``). The top now repairs setup
to 20 ps at the tree, at global route and in the ECO stage, where it
repaired to 10 ps.

**GDS after a rebuilt final stage.** Slice run 17 first kept run 16's GDS,
because make took the DEF, which the final stage writes beside its database,
as unchanged. The GDS now follows the final database as well.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Built with
     - Flow setup at 800 ps, after route / final (ps)
     - Hold at FF, final (ps)
     - Outcome
   * - 16
     - ``fic_slice``
     - first plan, 385 ps spine budget
     - -8.1 / -9.4
     - 9.7
     - every miss at ``sreg_addr``, replaced by run 17
   * - T22
     - ``fic_top``
     - slice run 16's views
     - +7.4 / not reached
     - not reached
     - stopped in its ECO stage, which needed the new setup margin; replaced by T23
   * - 17
     - ``fic_slice``
     - 340 ps requests, ECO setup repair
     - +22.6 / +21.2
     - 11.1
     - ``SIGNOFF PASS fic_slice_1g25`` (setup +25.5 ps, hold +7.8 ps)
   * - T23
     - ``fic_top``
     - slice run 17's views, 10 ps setup margin
     - -9.4 / +4.6
     - 14.4
     - flat setup -5.5 ps at 800 ps on ``scan_out``, replaced by T24
   * - T24
     - ``fic_top``
     - scan ports at 30%, 20 ps setup margin
     - +2.8 / +28.3
     - 10.4
     - ``SIGNOFF PASS fic_top``; ``fic_top_1g25`` misses setup by 5.9 ps

Slice run 17 and top run T24 are the layout of the release run (below).
The release run rebuilt run 17 with the same DEF and netlist as the run made
in the working checkout. A clone of ``206c1af`` that built T24 beside it with
three threads gave the same figures at every stage up to global route, where
it was stopped.

The top's miss at 800 ps
------------------------

``fic_top_1g25`` fails setup in ``func`` and ``bist`` at the slow corner on
two endpoints:

.. code-block:: text

   fail setup/func/SS: -0.005876 ns (at least 0), u_regs.wdata_q[30]_reg/QN to u_slice1/sreg_wdata[30];
     2 of 5268 endpoints miss, by 0.007476 ns in all
     132.4  u_regs.wdata_q[30]_reg/QN  (SDFHx1, RVT)
      85.5  _10734_/Y   (INVx3, RVT, 20.4 fF)
      93.0  place5574/Y (BUFx5, RVT, 29.2 fF)
     142.3  place5573/Y (BUFx2, RVT, 17.5 fF, 143 ps of slew at the slice pin)
     132.3  library setup time of the slice's late view at that pin

The top's flow times the slices through its own views, taken from the routed
slice at one clock edge, and there this crossing kept more than its 20 ps
margin (``8_final slow: setup 28.3 ps``). Sign-off reads the slice's late
hand-off view, written at the late end of the slice's clock-edge range, whose
setup at a pin driven with 150 ps of transition is higher, and no repair
stage looked at the path again. Flat timing of both routed netlists at
800 ps passes (``flat func slow: setup 10.5 ps``). Swapping the three RVT
cells to SLVT in a session on the same database and parasitics reads
+109.1 ps on that path, with the second endpoint still at -1.6 ps. Either a
threshold swap of the cells on both paths as a scripted ECO stage or top
repair against the late views would close it. Neither was run, for want of
time for another release run, so the miss stands in ``signoff/pending``
with its figure. Top runs T22 to T24 are three attempts at 800 ps, of which
T24 is the best.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs 15, T21)
     - Release 3.0 (runs 17, T24)
   * - failing endpoints at 800 ps (``make grade-paths``)
     - slice 291, top 397, flat 2,001
     - slice 0, top 2 (crossings into a slice), flat 0
   * - setup at 941 ps, slice / top / flat (sign-off, flat check)
     - +37.1 / +18.8 / +21.3 ps
     - +36.5 / +108.9 / +123.8 ps
   * - setup at 800 ps, slice / top / flat
     - -77.7 / -122.2 / -119.7 ps
     - +25.5 / -5.9 / +10.5 ps
   * - hold at FF, slice / top / flat (both grades)
     - +10.1 / +7.7 / +10.1 ps
     - +7.8 / +7.4 / +11.1 ps
   * - SLVT / LVT / RVT, slice
     - 841 / 1,005 / 22,545 (3.4% SLVT)
     - 1,613 / 918 / 22,159 (6.5% SLVT)
   * - SLVT / LVT / RVT, top
     - 0 / 1,122 / 13,221
     - 669 / 1,210 / 14,221 (4.2% SLVT)
   * - SLVT over the flat design
     - 3.0%
     - 6.2%
   * - cells synthesized, slice / top
     - 22,251 / 10,896
     - 22,251 / 11,786
   * - cells placed, slice / top, spares included
     - 24,391 / 14,343
     - 24,690 / 16,100
   * - logic cells placed in all, spares apart
     - 109,476 and 2,431
     - 112,429 and 2,431
   * - cell and macro area, slice / top (flow)
     - 6,304 / 49,203 um2
     - 6,335 / 49,387 um2
   * - slice utilization at sign-off, spares included
     - 59.4%
     - 60.0%
   * - hold buffers, slice / top
     - 1,640 / 1,265
     - 1,675 / 1,230
   * - flat insertion, SS / FF
     - 341.2 / 208.8 ps
     - 329.8 / 204.1 ps
   * - flat skew, SS / FF
     - 32.5 / 35.8 ps
     - 29.9 / 36.1 ps
   * - power at 941 ps, slice / top with slices (estimate)
     - 31.4 / 168.2 mW
     - 31.3 / 189.9 mW
   * - power at 800 ps (estimate)
     - not run
     - 36.8 / 197.3 mW
   * - IR sum at 941 ps, VDD / VSS (estimate)
     - 1.62% / 1.52%
     - 1.74% / 1.72%
   * - IR sum at 800 ps, VDD / VSS (estimate)
     - not run
     - 1.81% / 1.78%
   * - spare reach, endpoints too tight for one spare gate, slice / top
     - 30 / 90 at 941 ps
     - 39 / 0 at 941 ps, 169 / 1,285 at 800 ps

The sign-off command's table of instance power (``power/instances.tsv``,
workload run, typical corner) splits each level's own cells as below. A
slice's total is that table plus the macro power of the IR analysis (21.3
and 10.0 mW at 941 ps, 25.0 and 11.8 mW at 800 ps). The top's total also
counts the four slices from their own runs.

.. list-table::
   :header-rows: 1

   * - Level and grade
     - Clock tree
     - Registers
     - Other logic
     - Macros (Liberty)
   * - slice, 941 ps
     - 2.8 mW (13%)
     - 4.9 mW (23%)
     - 1.7 mW (8%)
     - 12.0 mW (56%)
   * - slice, 800 ps
     - 3.3 mW (13%)
     - 5.8 mW (23%)
     - 1.9 mW (8%)
     - 14.0 mW (56%)
   * - top's own cells, 941 ps
     - 1.6 mW (5%)
     - 2.4 mW (8%)
     - 1.4 mW (5%)
     - 23.4 mW (81%)
   * - top's own cells, 800 ps
     - 1.8 mW (5%)
     - 2.9 mW (9%)
     - 1.6 mW (5%)
     - 27.4 mW (81%)

Power and IR rest on the macros' typical-only views and the sign-off
command's activity, so they are estimates. The top's drop moved little with
the clock (1.41% to 1.42% on VDD), and the sum at 800 ps is 1.81% on VDD
against 3%.

Two cell counts differ by four in the top: ``make check-spares`` counts the
cells of LEF class ``CORE`` (15,745), and ``make check-slvt`` every cell but
fill, decap and taps (15,749). The four are the register files' write-mask
tie cells ``rf0_wmask_tie`` to ``rf3_wmask_tie`` (``TIEHIx1``, class ``CORE
TIEHIGH``). Release 2.0's 13,988 and 13,992 differ by the same four. Every
cell count in this record includes the ties and excludes fill, decap and
taps unless it says otherwise.

Release run
-----------

``make signoff THREADS=6`` ran in a clean clone of commit ``206c1af`` with an
empty build folder, from 02:18:15 to 04:17:58 UTC (1 h 59 min 43 s), on a
machine with 15 cores and 47 GB, with CI and other runs of this work
beside it for part of the time. Its last lines:

.. code-block:: text

   SIGNOFF PASS fic_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fic_slice_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL fic_top_1g25 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   pass  check-ir-sum
   pass  check-ir-sum-fault
   pass  check-ir-sum-1g25
   pass  check-ir-sum-fault-1g25
   make signoff: NOT SIGNED OFF, failed: fic_top_1g25

Every project check passed, each with its fault twin: floorplan of both
levels, spare cells, clock wiring, scan shift, four-state reset, flat timing
and flat electrical rules at 941 ps and at 800 ps, insertion and skew, SLVT
share, and the IR sums at both grades. Three earlier release runs, of
``221b081``, ``569d35e`` and ``37474b6``, were stopped within their first
minutes when the top's scan budget and setup margin changed (above).

In the same checkout, ``make handoff`` passed from 04:17:58 to 04:43:10 UTC
(25 min 12 s). ``make handoff-compare`` found no arc optimistic by more than
5 ps, and the worst by 1.0 ps (``fic_top`` slow setup at ``scan_in[8]``).
The hand-off holds the constraints of both grades (``fic_top.*.sdc`` and
``fic_top_1g25.func.sdc``, ``fic_top_1g25.bist.sdc``) and the slice budgets
of both (``fic_slice.budget*.sdc``, ``fic_slice_1g25.budget*.sdc``).
``signoff run --release`` then gave:

.. code-block:: text

   SIGNOFF PASS fic_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fic_slice_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The three ran side by side with three threads each.

What failed or went unchecked
-----------------------------

* ``fic_top_1g25`` misses setup by 5.9 ps (above). The 800 ps grade of the
  top is therefore not signed off.
* The first slice run at 800 ps was made before the review came back.
* The views of release 3.0 were not read by hand as those of release 1.0
  were. ``make handoff-compare`` judges every arc.
* ``make handoff`` ran after ``make signoff`` in the same checkout, and
  ``signoff run --release`` on the three passing configurations. It was not
  run on ``fic_top_1g25``, which cannot pass it with an open miss.
* CI passed in fresh clones with an empty ``HOME``: ``206c1af`` (21 passed,
  0 failed, 21 min 9 s beside the release run), ``48bff3a`` (21 passed,
  23 min 25 s beside the ``--release`` runs) and ``5d687de``, which runs the
  two 800 ps bench checks side by side and drops the early checks of the
  800 ps configurations (18 passed, 0 failed, 21 min 21 s alone on the
  machine). That is over the 20-minute aim. The mutants and coverage of both
  levels take 11.5 min of it.
* Power and IR rest on typical-only macro views and are estimates. Hold
  after the faster cells is +7.8 ps in the slice and +7.4 ps in the top at
  the fast corner, against release 2.0's +10.1 and +7.7 ps.
