Release 1.1
===========

Release 1.1 is release 1.0 with the ECO of top run T19
(`top_11_slice_input_eco.rst`_) and hand-off timing views written with the
clock transition at ``clk``.

Release run
-----------

The release procedure ran in a fresh clone of commit ``c307495`` with an
empty ``build/`` and four threads for the flow:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Start and end (UTC, 2026-12-26)
     - Result
   * - ``make signoff THREADS=4``
     - ``c307495``
     - 03:58:32 to 06:06:17 (2 h 7 min 45 s)
     - exit 0, ``make signoff: SIGNED OFF``. ``SIGNOFF PASS fic_slice`` (28
       passed), ``SIGNOFF PASS fic_top`` (29 passed), ``SIGNOFF PASS
       fic_top_eco`` (30 passed), and every project check on the ECO
       database with its fault twin, ``check-flat-timing`` among them
   * - ``make handoff THREADS=4``
     - ``882f368``
     - 06:11:39 to 06:21:00 (9 min 21 s)
     - exit 0; every view written from the ECO's database, and ``make
       handoff-compare`` passes at the slow, fast and typical corners (below)
   * - ``signoff run signoff/fic_top_eco.toml --release``
     - ``882f368``
     - 06:11:39 to 06:41:38 (29 min 59 s), beside ``make handoff``
     - ``SIGNOFF PASS fic_top_eco: 31 passed; not applicable: antenna,
       rebuilt, faults``; its ``record`` check found every figure equal to
       ``runs/signoff.csv``

Commit ``882f368`` follows ``c307495`` with two changes only: ``make
handoff-compare`` also compares the typical views, and ``signoff/pending``
loses the row ``fic_top-slice-input-slew``, since the flat check passed in
the run above. No file of the flow of either level, of the
ECO or of the sign-off configurations changed between them. The run's ``--record`` wrote
``runs/signoff.csv`` with the figures already committed, so the file is
unchanged.

The run rebuilt ``8_final.v`` and ``8_final.def`` of the slice and the top
and ``9_eco.v`` and ``9_eco.def`` of the ECO byte for byte equal to those of
release 1.0 and run T19. The project checks gave the figures of the README:
flat setup 17.2 ps at SS, hold 9.8 ps at FF and 41.5 ps at SS, no pin over a
transition or capacitance limit (worst transition slack 25.2 ps at SS, at
``u_slice3/input344/A``, and 89.5 ps at FF), flat insertion 341.8 and
210.0 ps, skew 35.0 and 34.4 ps, SLVT 3.0%, IR drop 1.62% and 1.52% summed
over both levels, 72 chains of 16,317 flops shifted. The sign-off of the ECO
gave setup +24.3 ps and hold +8.5 ps, power 168.2 mW, and DRC 0.

The last lines of its output::

    slow timing view of fic_slice
    fast timing view of fic_slice
    typical timing view of fic_slice
    SIGNOFF PASS fic_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    pass  check-floorplan
    pass  check-floorplan-fault
    pass  check-floorplan-top
    pass  check-floorplan-top-fault
    pass  check-scan
    pass  check-scan-fault
    pass  check-reset-x
    pass  check-reset-x-fault
    pass  check-flat-timing
    pass  check-flat-timing-fault
    pass  check-flat-electrical-fault
    pass  check-clock
    pass  check-clock-fault
    pass  check-slvt
    pass  check-slvt-fault
    SIGNOFF PASS fic_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    pass  check-ir-sum
    pass  check-ir-sum-fault
    make signoff: SIGNED OFF, the slice, the released top and its ECO pass and every check passes

Earlier steps
-------------

Before the release run, the same steps were run one by one in another clean
checkout, made at commit ``f311051``, whose flow builds the slice and the
top exactly as release 1.0 does, and brought forward to ``6dd084e``,
``1d44e83``, ``118afcc`` and ``d66ec3f`` as the ECO was finished. The flow
files of the slice and the top are the same in all five commits.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Wall time
     - Result
   * - ``make gds-slice slice-views gds-top``
     - ``f311051``
     - 76 min 32 s
     - exit 0. ``8_final.v`` and ``8_final.def`` of both levels equal release
       1.0's byte for byte, and their SPEF differ only in the date line.
   * - ``make release-eco handoff-slice-views``
     - ``6dd084e``
     - 14 min 28 s
     - exit 0; ``9_eco.v`` and ``9_eco.def`` equal those of T19 byte for
       byte, and ``eco/eco_config.py --check`` passed on the configuration
       of ``1d44e83`` and, by hand, on that of ``d66ec3f``
   * - ``signoff run signoff/fic_top_eco.toml --record``
     - ``1d44e83``
     - 19 min
     - ``SIGNOFF FAIL``, failed ``levels`` and ``goals``: no run of
       ``fic_slice`` of its own had judged the slice layout in this
       checkout, and the configuration of that commit bounded
       ``nets_rerouted`` at the plan's 86 against 93 measured
       (`top_11_slice_input_eco.rst`_)
   * - project checks on the ECO database (``ECO_CHECK_VARS``)
     - ``1d44e83``
     - 20 min
     - every check and its fault twin passes, except ``check-ir-sum``, which
       found no slice sign-off report in this checkout
   * - ``signoff run signoff/fic_slice.toml``
     - ``d66ec3f``
     - 8 min
     - ``SIGNOFF PASS fic_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/fic_top_eco.toml --record``
     - ``d66ec3f``
     - 10 min 39 s
     - ``SIGNOFF PASS fic_top_eco: 30 passed; not applicable: antenna,
       rebuilt, faults, record``
   * - ``make check-ir-sum check-ir-sum-fault`` (ECO variables)
     - ``d66ec3f``
     - under 1 s
     - both pass: top 1.21% plus slice 0.42% on VDD, 1.20% plus 0.32% on VSS
   * - ``signoff run signoff/fic_top_eco.toml --release``
     - ``d66ec3f``
     - 11 min 19 s
     - ``SIGNOFF PASS fic_top_eco: 31 passed; not applicable: antenna, rebuilt,
       faults``
   * - ``make handoff``
     - ``d66ec3f``
     - 7 min 45 s
     - exit 0, every view written from the ECO's database, and ``make handoff-compare`` passes (below)

The sign-off of ``fic_top`` (the released top) and of ``fic_slice`` with
``--release`` were not run again. Release 1.0 signed both off on the same
netlists and layouts (`release_1_0.rst`_).

Sign-off of the ECO
-------------------

``signoff/fic_top_eco.toml`` judges the ECO's database with the limits of
``fic_top`` and the slice views written with the clock transition:

.. list-table::
   :header-rows: 1

   * - Figure
     - Released top on the released views (T18)
     - Released top on the new views
     - ECO (T19)
   * - Setup, worst over modes and corners
     - 23.3 ps
     - 21.4 ps
     - 24.3 ps (``spray_mask[4]``, SS)
   * - Hold, worst over modes and corners
     - 13.8 ps
     - 7.8 ps
     - 8.5 ps (FF)
   * - Static IR drop, VDD and VSS
     - 1.21%, 1.20%
     - not run
     - 1.21%, 1.20%
   * - Power at TT (workload)
     - 168.2 mW
     - not run
     - 168.2 mW
   * - DRC of the deck
     - 0
     - not run
     - 0

The middle column is ``signoff run --only timing`` on the released database
with the new slice views. The new views move the top's hold from 13.8 to
7.8 ps at the fast corner (``lnk_data[760]`` into ``u_slice2``), because their
hold checks carry the 5% OCV of sign-off. The ECO's own timing differs from
it by less than 3 ps.

The frozen check found no change of ports, logic, placement, clock tree,
pins, pin order or outline against the released database. Its figures are
``cells_added`` 43, ``cells_removed``, ``cells_resized`` and ``cells_moved``
0, and ``nets_rerouted`` 93, each within the configuration's goals (43 and
93). The 93 are the 86 nets that the ECO split or created, the six clock nets
whose double-spacing rule was set aside while the router ran, which it wrote
back with the same shapes and their default-width segments tagged ``TAPER``,
and ``dsc_link[1]``, on which it added one M4 patch at a via.

Hand-off views
--------------

``make handoff`` of the release run compared every view of the hand-off with
timing of its routed level (``build/handoff/compare.txt``)::

    Hand-off Liberty views against timing of the routed level, in ps. A positive difference
    is pessimistic. Clock to output is the late arrival at the slow and typical corners and the
    early one at the fast corner, and setup and hold are the requirements at each input.

    level      corner  group             arcs  optimistic  pin                pessimistic  pin
    fic_top    slow    clock to output    139        -0.1  scan_out[66]               0.2  spray_mask[5]
    fic_top    slow    setup             1179         0.0  lnk_data[726]              0.0  scan_in[0]
    fic_top    slow    hold              1179         0.0  lnk_tag_clear              0.0  scan_in[0]
    fic_top    fast    clock to output    139        -0.2  spray_mask[5]              0.1  scan_out[9]
    fic_top    fast    setup             1179         0.0  lnk_tag_clear              0.0  scan_in[0]
    fic_top    fast    hold              1179         0.0  lnk_data[297]              0.0  scan_in[0]
    fic_top    typical clock to output    139        -0.1  vrd_tag[3]                 0.2  spray_mask[5]
    fic_top    typical setup             1179         0.0  lnk_tag_clear              0.0  scan_in[0]
    fic_top    typical hold              1179         0.0  lnk_tag_clear              0.0  scan_in[0]
    fic_slice  slow    clock to output     91        -0.1  sreg_rdata[25]             0.2  scan_out[2]
    fic_slice  slow    setup              343         0.0  dsc_ready                  0.0  sreg_wdata[0]
    fic_slice  slow    hold               343         0.0  dsc_ready                  0.0  sreg_wdata[0]
    fic_slice  fast    clock to output     91        -0.1  dsc_link[1]                0.2  scan_out[6]
    fic_slice  fast    setup              343         0.0  dsc_ready                  0.0  sreg_wdata[0]
    fic_slice  fast    hold               343         0.0  dsc_ready                  0.0  sreg_wdata[0]
    fic_slice  typical clock to output     91        -0.2  dsc_stat[1]                0.1  scan_out[2]
    fic_slice  typical setup              343         0.0  dsc_ready                  0.0  sreg_wdata[0]
    fic_slice  typical hold               343         0.0  dsc_ready                  0.0  lnk_data[224]

    Arcs optimistic by more than 5.0 ps:
    none

The released views of release 1.0 were up to 58 ps optimistic by the same
comparison at the slow and fast corners (``scan_in[18]`` hold at the slow
corner), and 3,338 of their arcs beyond 5 ps. The clock transitions that the build delivers, measured by the
same target, are 79.2 ps (SS), 35.4 ps (FF) and 51.0 ps (TT) at ``clk``
against the 80 ps stated, and 60.7, 49.8 and 52.8 ps at the slices' clock
pins against 61, 50 and 53 ps.

Weaknesses
----------

* ``make handoff`` and ``signoff run --release`` ran at commit ``882f368``,
  not at ``c307495`` of ``make signoff``; the two commits differ only in the
  comparison of the typical views and in ``signoff/pending``.
* The timing views give one table per arc. Hold at the slow corner and setup
  at the fast corner on them are therefore optimistic, and their checks take
  an ideal edge at the input, so a chip that drives a slow edge into the
  block must time it on the netlist. The comparison with level timing agrees
  by construction on the checks, because the views' checks are timed on the
  level in the same way. It catches a bad view, not a bad method.
* The remaining weaknesses of release 1.0 stand (`release_1_0.rst`_).

.. _top_11_slice_input_eco.rst: top_11_slice_input_eco.rst
.. _release_1_0.rst: release_1_0.rst
