Closure run: make signoff from a clean checkout
===============================================

``make signoff`` was run once on commit ``a5309dc`` in a fresh clone, with an
empty ``build/`` (a link to a new cache folder) and ``THREADS=4``, as a user
runs it. It rebuilt both levels from synthesis to GDS, ECO stages included,
ran the sign-off command at each level with ``--record`` and then every
project check. It started at 17:37 UTC and exited 0 after 105 min 22 s.

Its last lines:

.. code-block:: text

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
   pass  check-clock
   pass  check-clock-fault
   pass  check-slvt
   pass  check-slvt-fault
   pass  check-ir-sum
   pass  check-ir-sum-fault
   make signoff: SIGNED OFF, both levels pass and every check passes

The slice is slice run 13 and the top is top run T18 in the table of runs.

Flow
----

.. code-block:: text

   slice  6_groute slow: setup 29.7 ps, hold 44.1 ps; fast: hold 15.0 ps
   slice  7_1_eco_before fast: setup 190.5 ps, hold 9.8 ps; eco: 0 cells added, 0 nets changed
   top    6_groute slow: setup 9.6 ps, hold 40.0 ps; fast: hold 10.2 ps
   top    7_1_eco_before slow: setup 28.3 ps, hold 16.3 ps; fast: hold 3.2 ps
   top    eco: 103 cells added, 279 nets changed (64 slew misses, 104 hold endpoints under 15 ps)
   top    8_final slow: setup 26.9 ps, hold 46.5 ps; fast: hold 13.8 ps

Both detailed routes, and the top's new route after its ECO, ended with no
marker. The slice came out identical to slice run 12, since the flow repeats
exactly at a fixed thread count.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fic_slice``
     - ``fic_top``
   * - setup, worst over modes and corners
     - 43.3 ps
     - 23.3 ps
   * - hold, worst
     - 9.8 ps (FF)
     - 13.8 ps (FF)
   * - static IR drop, VDD and VSS
     - 0.42%, 0.32% (at most 1%)
     - 1.21%, 1.20% (at most 2%)
   * - clock-pin slew at TT
     - 48.5 ps (at most 60)
     - 27.5 ps (at most 60)
   * - port register skew at SS
     - 14.7 ps (at most 47.05)
     - 5.1 ps (at most 47.05)
   * - DRC deck, LVS
     - clean
     - clean
   * - die
     - 11,524 um2 (at most 11,530)
     - 61,178 um2 (at most 61,200)
   * - synthesized, placed cells
     - 22,251, 23,869
     - 10,896, 13,860
   * - power (bench workload)
     - 31.4 mW
     - 168.2 mW with the slices
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20

Project checks
--------------

.. code-block:: text

   flat func slow: setup 16.9 ps, tns 0.0 ps, hold 41.5 ps
   flat func fast: setup 242.2 ps, tns 0.0 ps, hold 9.8 ps
   flat bist and shift: the same hold, setup 16.9 ps and 304.5 ps slow
   flat slow: insertion 340.1 ps (at most 595), skew 33.3 ps (at most 100), 16361 sinks
   flat fast: insertion 210.0 ps (at most 595), skew 34.9 ps (at most 100), 16361 sinks
   flat       109336 cells, SLVT 3.0%, at most 32%
   ir VDD: top 1.21% + slice 0.42% = 1.62% (at most 3%) pass
   ir VSS: top 1.20% + slice 0.32% = 1.52% (at most 3%) pass
   scan shift: 16 chains, 3632 flops, all shifted
   scan shift: 72 chains, 16317 flops, all shifted

Classes of top run T15, closed
------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - T15
     - This run
     - Record
   * - static IR drop, top
     - 2.73%, 3.43%
     - 1.21%, 1.20%
     - `top_08_grid.rst`_
   * - DRC ``V1.S.3``
     - 40 markers
     - 0
     - `top_08_grid.rst`_
   * - port slew at SS
     - 21 pins, up to 422.5 ps
     - 0 pins, worst 289.3 ps (``input1165/Y``)
     - `top_09_eco.rst`_
   * - clock-pin slew at TT
     - 114.0 ps on 96 pins
     - 27.5 ps, 0 pins over
     - `top_10_clock_leaves.rst`_
   * - hold at FF, top
     - -0.112 ps
     - 13.8 ps
     - `top_09_eco.rst`_
   * - flat hold at SS
     - -5.6 ps
     - 41.5 ps (9.8 ps at FF)
     - `slice_08_boundary.rst`_

The view of the routed top is ``fic_top_route.png``, from this run.

.. _top_08_grid.rst: top_08_grid.rst
.. _top_09_eco.rst: top_09_eco.rst
.. _top_10_clock_leaves.rst: top_10_clock_leaves.rst
.. _slice_08_boundary.rst: slice_08_boundary.rst
