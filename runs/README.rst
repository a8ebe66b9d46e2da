Runs
====

Runs 1 to 8 of ``fic_slice`` were made at ``DESC_DEPTH`` 8 and runs 9 and 10 at 9,
all with four threads, at the slow corner (SS, 0.63 V, 100 C) with
the functional constraints. Placement timing uses ideal clocks and estimated
wire parasitics, and the counter macros have a typical view only, so every
figure here is an estimate. Hold at placement is given for completeness and
means little before the clock tree is built.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - ``fic_slice``
     - placement
     - -385.6
     - -152,105
     - -5.1
     - not routed
     - not routed
     - 5,806 (57%)
     - `slice_01_crc_depth.rst`_
   * - 2
     - ``fic_slice``
     - placement
     - -365.7
     - -160,491
     - -5.0
     - not routed
     - not routed
     - 5,883 (57%)
     - `slice_02_test_enables.rst`_
   * - 3
     - ``fic_slice``
     - placement
     - -105.1
     - -16,404
     - -5.0
     - not routed
     - not routed
     - 5,963 (56%)
     - `slice_03_port_buffers.rst`_
   * - 4
     - ``fic_slice``
     - placement
     - -0.7
     - -1.2
     - 20.5
     - not routed
     - not routed
     - 5,957 (56%)
     - `slice_03_port_buffers.rst`_
   * - 5
     - ``fic_slice``
     - detailed route, stopped
     - -13.7
     - -59.2
     - 10.1
     - 0
     - 2
     - 6,108 (58%)
     - `slice_04_clock_tree.rst`_
   * - 6
     - ``fic_slice``
     - global route
     - -26.3
     - -785.5
     - 10.1
     - 0
     - not routed
     - 6,126 (58%)
     - `slice_05_first_route.rst`_
   * - 7
     - ``fic_slice``
     - GDS, sign-off
     - 44.3
     - 0
     - 5.2
     - 0
     - 0 (39 in the deck)
     - 6,130 (58%)
     - `slice_06_signoff.rst`_
   * - 8
     - ``fic_slice``
     - GDS, sign-off
     - 41.0
     - 0
     - 6.2
     - 0
     - 0
     - 6,130 (58%)
     - `slice_06_signoff.rst`_
   * - 9
     - ``fic_slice``
     - GDS, sign-off PASS
     - 37.5
     - 0
     - 5.6
     - 0
     - 0
     - 6,238 (58.5%)
     - `slice_07_depth9_signoff.rst`_
   * - 10
     - ``fic_slice``
     - GDS, sign-off PASS
     - 42.6
     - 0
     - 4.0
     - 0
     - 0
     - 6,229 (58.7%)
     - `slice_07_depth9_signoff.rst`_
   * - 11
     - ``fic_slice``
     - detailed route
     - 42.0
     - 0
     - 9.8
     - 0
     - 0
     - see record
     - `slice_08_boundary.rst`_
   * - 12
     - ``fic_slice``
     - GDS, sign-off without bench groups PASS
     - 43.3
     - 0
     - 9.8
     - 0
     - 0
     - 6,248 (58.9%)
     - `slice_08_boundary.rst`_
   * - 13
     - ``fic_slice``
     - GDS, sign-off PASS (closure run)
     - 43.3
     - 0
     - 9.8
     - 0
     - 0
     - 6,248 (58.9%)
     - `closure_signoff.rst`_
   * - T1
     - ``fic_top``
     - placement
     - -0.3
     - -0.3
     - not read
     - not routed
     - not routed
     - 44,824 (82%)
     - `top_01_grid_ties.rst`_
   * - T2
     - ``fic_top``
     - placement
     - 1.7
     - 0
     - not read
     - not routed
     - not routed
     - 48,732 (83%)
     - `top_02_first_place.rst`_
   * - T3
     - ``fic_top``
     - placement
     - 5.5
     - 0
     - 41.6
     - not routed
     - not routed
     - 48,643 (83%)
     - `top_02_first_place.rst`_
   * - T4
     - ``fic_top``
     - placement
     - -19.5
     - -89.0
     - 13.4
     - not routed
     - not routed
     - 48,644 (83%)
     - `top_02_first_place.rst`_
   * - T5
     - ``fic_top``
     - clock tree, hold repair stopped
     - 10.2
     - 0
     - -29.6
     - not routed
     - not routed
     - not read
     - `top_03_clock_tree.rst`_
   * - T6
     - ``fic_top``
     - clock tree, legalization failed
     - 10.2
     - 0
     - 10.2
     - not routed
     - not routed
     - not read
     - `top_03_clock_tree.rst`_
   * - T7
     - ``fic_top``
     - clock tree and repair
     - 10.1
     - 0
     - 15.2
     - not routed
     - not routed
     - 48,840 (84%)
     - `top_03_clock_tree.rst`_
   * - T8
     - ``fic_top``
     - global route
     - -1,817.0
     - -333,603
     - -470.4
     - 0
     - not routed
     - 48,840 (84%)
     - `top_04_global_route.rst`_
   * - T9
     - ``fic_top``
     - global route, repair stopped
     - -1,595.0
     - -254,889
     - -367.4
     - 0
     - not routed
     - 48,870 (84%)
     - `top_05_abstract_and_spine.rst`_
   * - T10
     - ``fic_top``
     - detailed route, pin access failed
     - 10.3
     - 0
     - 10.6
     - 0
     - not routed
     - 48,965 (81%)
     - `top_05_abstract_and_spine.rst`_
   * - T11
     - ``fic_top``
     - detailed route, pin access failed
     - 10.3
     - 0
     - 10.2
     - 0
     - not routed
     - 48,969 (81%)
     - `top_05_abstract_and_spine.rst`_
   * - T12
     - ``fic_top``
     - detailed route, stopped
     - 10.3
     - 0
     - 10.2
     - 0
     - 5,013
     - 48,969 (81%)
     - `top_06_detailed_route.rst`_
   * - T13
     - ``fic_top``
     - detailed route, fill failed
     - 10.2
     - 0
     - 10.2
     - 0
     - 0
     - 48,969 (81%)
     - `top_06_detailed_route.rst`_
   * - T14
     - ``fic_top``
     - final database and GDS
     - 14.9
     - 0
     - -7.2
     - 0
     - 0
     - 48,969 (81%)
     - `top_06_detailed_route.rst`_
   * - T15
     - ``fic_top``
     - GDS, sign-off FAIL
     - 28.7
     - 0
     - -0.1
     - 0
     - 40
     - see record
     - `top_07_signoff.rst`_
   * - T16
     - ``fic_top``
     - ECO stopped after routing
     - 20.2
     - 0
     - 3.8
     - 0
     - 0
     - see record
     - `top_08_grid.rst`_
   * - T17
     - ``fic_top``
     - global route
     - 10.6
     - 0
     - 10.5
     - 0
     - not routed
     - see record
     - `top_10_clock_leaves.rst`_
   * - T18
     - ``fic_top``
     - GDS, sign-off PASS (closure run)
     - 23.3
     - 0
     - 13.8
     - 0
     - 0
     - see record
     - `closure_signoff.rst`_
   * - T19
     - ``fic_top``
     - post-release ECO of T18, GDS, sign-off of the ECO
     - 24.3
     - 0
     - 8.5
     - 0
     - 0
     - see record
     - `top_11_slice_input_eco.rst`_
   * - 14
     - ``fic_slice``
     - functional ECO of run 13, sign-off of the slice, flat timing (withdrawn)
     - 43.4
     - 0
     - 9.8
     - 0
     - 0
     - see record
     - `release_1_2.rst`_
   * - 15
     - ``fic_slice``
     - GDS, sign-off PASS (release 2.0, spare cells and clock rule)
     - 37.1
     - 0
     - 10.1
     - 0
     - 0
     - 6,304 (59.4%), 55 of it spares
     - `release_2_0.rst`_
   * - T20
     - ``fic_top``
     - GDS, sign-off PASS, flat setup -2.9 ps
     - 12.3
     - 0
     - 6.3
     - 0
     - 0
     - see record
     - `release_2_0.rst`_
   * - T21
     - ``fic_top``
     - GDS, sign-off PASS (release run of release 2.0)
     - 18.8
     - 0
     - 7.7
     - 0
     - 0
     - see record
     - `release_2_0.rst`_
   * - 16
     - ``fic_slice``
     - GDS at 800 ps, first plan (flow timing)
     - -9.4
     - -100.9
     - 9.7
     - 0
     - not run
     - not recorded
     - `release_3_0.rst`_
   * - T22
     - ``fic_top``
     - detailed route at 800 ps, on run 16's views (flow timing)
     - 7.4
     - 0
     - 2.2
     - 0
     - not run
     - 49,301 (81%)
     - `release_3_0.rst`_
   * - 17
     - ``fic_slice``
     - GDS, sign-off PASS at 800 and 941 ps
     - 25.5 (800 ps), 36.5 (941 ps)
     - 0
     - 7.8
     - 0
     - 0
     - 6,335 (60.0%), 55 of it spares
     - `release_3_0.rst`_
   * - T23
     - ``fic_top``
     - GDS at 800 ps, flat setup -5.5 ps on ``scan_out`` (flow timing)
     - 4.6
     - 0
     - 14.4
     - 0
     - not run
     - 49,391 (81%)
     - `release_3_0.rst`_
   * - T24
     - ``fic_top``
     - GDS, sign-off PASS at 941 ps, FAIL at 800 ps (release run of release 3.0)
     - 108.9 (941 ps), -5.9 (800 ps)
     - -7.5 (800 ps)
     - 7.4
     - 0
     - 0
     - 49,387 (81%)
     - `release_3_0.rst`_
   * - 18
     - ``fic_slice``
     - global route, stopped (``tag_clear`` on the ``OVERFLOW`` increment)
     - -48.8 (800 ps, before repair)
     - -573.7
     - not judged
     - not judged
     - not run
     - not kept
     - `release_3_1.rst`_
   * - 19
     - ``fic_slice``
     - GDS, die 11,571 um2 over 11,530
     - 27.8 (800 ps)
     - 0
     - 9.0
     - 0
     - not judged
     - not kept
     - `release_3_1.rst`_
   * - T25
     - ``fic_top``
     - GDS, die 61,411 um2 over 61,200, sign-off setup -33.9 ps at 800 ps
     - -33.9 (800 ps)
     - -135.1 (800 ps)
     - 11.6
     - 0
     - not judged
     - not kept
     - `release_3_1.rst`_
   * - 20
     - ``fic_slice``
     - floorplan, stopped (core 101.952 um wide at 54.5%)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
     - `release_3_1.rst`_
   * - 21
     - ``fic_slice``
     - GDS, sign-off PASS at 941 and 800 ps
     - 44.1 (941 ps), 31.0 (800 ps)
     - 0
     - 10.0
     - 0
     - 0
     - 6,356 (60%)
     - `release_3_1.rst`_
   * - T26
     - ``fic_top``
     - GDS, sign-off PASS at 941 and 800 ps; flat timing misses on the ``bist_en`` register (release run of release 3.1)
     - 142.7 (941 ps), 22.0 (800 ps)
     - 0
     - 13.1
     - 0
     - 0
     - 49,302 (81%)
     - `release_3_1.rst`_
   * - T27
     - ``fic_top``
     - GDS, not signed off (slice pins of ``bist_en`` held, views with ``bist_start`` arcs; RTL of release 3.1)
     - 24.8 (800 ps)
     - 0
     - 14.6
     - 0
     - not judged
     - 49,305 (81%)
     - `release_3_2.rst`_
   * - T28
     - ``fic_top``
     - GDS, sign-off PASS at 941 and 800 ps, flat timing passes (release 3.2)
     - 148.8 (941 ps), 21.3 (800 ps)
     - 0
     - 8.0
     - 0
     - 0
     - 49,346 (81%)
     - `release_3_2.rst`_
   * - T29
     - ``fic_top``
     - GDS, not signed off (first version of the slot count, set aside)
     - 21.8 (800 ps)
     - 0
     - 8.6
     - 0
     - not judged
     - 49,311 (81%)
     - `release_3_3.rst`_
   * - T30
     - ``fic_top``
     - GDS, sign-off PASS at 941 and 800 ps (clean-clone run of ``a9fd27b``), set aside for its SLVT swaps on the clock tree
     - 149.9 (941 ps), 20.5 (800 ps)
     - 0
     - 1.9
     - 0
     - 0
     - 49,401 (81%)
     - `release_3_3.rst`_
   * - T31
     - ``fic_top``
     - GDS, sign-off PASS at 941 and 800 ps, flat timing passes (release 3.3)
     - 145.9 (941 ps), 12.5 (800 ps)
     - 0
     - 12.2
     - 0
     - 0
     - 49,401 (81%)
     - `release_3_3.rst`_

Area counts cells, taps and macros, with the utilization of the core in
parentheses. Runs 1 and 2 used the RTL before the counter unit took a result
buffer of ``DESC_DEPTH``/2 + 3 entries. Runs 3 and 4 used the current RTL.

The picture ``fic_slice_place.png`` shows run 4 (``make slice-image``).

From run 5 on, a slice run goes on through the clock tree, timing repair at the
slow and fast corners, global and detailed route (``make gds-slice``). Its WNS
and TNS are those of the slow corner and its hold is that of the fast corner,
read at the last stage reached, with global-route parasitics up to global route
and extracted ones after detailed route. Overflow is that of global route, and
DRC counts the router's markers.

.. _slice_04_clock_tree.rst: slice_04_clock_tree.rst
.. _slice_05_first_route.rst: slice_05_first_route.rst
.. _slice_06_signoff.rst: slice_06_signoff.rst
.. _slice_07_depth9_signoff.rst: slice_07_depth9_signoff.rst

The picture ``fic_slice_route.png`` shows the routed slice of run 7
(``make slice-route-image``).

Figures of runs 7 and later are sign-off's own, with its extraction. The
counter macros have a typical view only, so every path through them is an
estimate.

.. _slice_01_crc_depth.rst: slice_01_crc_depth.rst
.. _slice_02_test_enables.rst: slice_02_test_enables.rst
.. _slice_03_port_buffers.rst: slice_03_port_buffers.rst

Runs T1 to T4 of ``fic_top`` were made with ``make place-top`` in the same
way, with the slices as hardened blocks. T1 used a stand-in slice abstract of
the planned outline, and T2 to T4 the views written from the placed slice.
At the top the area is dominated by the four slice abstracts. The picture
``fic_top_place.png`` shows run T4 (``make top-image``).

.. _top_01_grid_ties.rst: top_01_grid_ties.rst
.. _top_02_first_place.rst: top_02_first_place.rst
.. _top_03_clock_tree.rst: top_03_clock_tree.rst
.. _top_04_global_route.rst: top_04_global_route.rst
.. _top_05_abstract_and_spine.rst: top_05_abstract_and_spine.rst
.. _top_06_detailed_route.rst: top_06_detailed_route.rst
.. _top_07_signoff.rst: top_07_signoff.rst
.. _top_08_grid.rst: top_08_grid.rst
.. _top_09_eco.rst: top_09_eco.rst
.. _top_10_clock_leaves.rst: top_10_clock_leaves.rst
.. _slice_08_boundary.rst: slice_08_boundary.rst
.. _closure_signoff.rst: closure_signoff.rst
.. _top_11_slice_input_eco.rst: top_11_slice_input_eco.rst

Runs T5 to T8 were made with ``make cts-top`` and ``make groute-top`` on
slice views written by hand from the slice's clock tree database, because the
placed-slice views carry no clock latency. From T5 on, hold is read at the
slow corner after the clock tree with placement parasitics, and at global
route with its parasitics. T5 to T7 placed a netlist synthesized from newer
top RTL than T4 (10,870 cells before buffering). The placement of T7 read
-10.0 ps of setup with ideal clocks.

From T9 on, top runs use slice views written from the routed slice (``make
top-slice-views``) and go on from the floorplan as far as they can (``make
route-top`` and later stages). WNS and TNS are those of the slow corner and
hold that of the fast corner, at the last stage reached, after the global
route's repair where it ran. T9 stopped before that repair and gives its
figures before it. The die of T10 and later runs is 225.72 x 270.0 um, so
their utilization is taken over a larger core.

T14 gives its figures from the final database with extracted parasitics, read
in one session for both corners, and its DRC count is that of the router.
The pictures ``fic_top_route.png`` and ``fic_slice_route.png`` show runs T31
and 21 (``make top-route-image``, ``make slice-route-image``), and
``fic_top_spares.png`` and ``fic_slice_spares.png`` the spare clusters of
runs T24 and 17, numbered (``make top-spares-image``, ``make
slice-spares-image``), which were not drawn again for releases 3.1 to 3.3.

Runs 11 to 13 and T16 to T18 give WNS, TNS and hold of sign-off where it ran
(T16 and slice run 12 without the bench groups) and of the flow elsewhere.
Slice run 13 and top run T18 are the closure run, ``make signoff`` from a
clean checkout of commit ``a5309dc``, which signs off both levels.

Run T19 is the ECO of release 1.1 (``make release-eco``) on the routed
database of T18. Its WNS and hold are those of its own sign-off
(``signoff/fic_top_eco.toml``), which times the slices through the views
written with the clock transition, and its DRC count is that of the router.
Slice run 13 and top runs T18 and T19 were built again, byte for byte, by the
release run of release 1.1, ``make signoff`` from a clean checkout of commit
``c307495`` (`release_1_1.rst`_).

.. _release_1_1.rst: release_1_1.rst

Slice run 14 is the ECO of commit ``a106aad`` on the routed database of run
13, four gates that made the receivers gate their registered beats with
``bist_en``. Its WNS and hold are those of its own sign-off; flat timing with
it failed setup by 389.1 ps at SS, and it was withdrawn (`release_1_2.rst`_).
Release 1.2 keeps the layout of runs 13, T18 and T19.

.. _release_1_2.rst: release_1_2.rst

Slice run 15 and top runs T20 and T21 are the layout of release 2.0, rebuilt
from placement onwards with spare cells, the clock rule and slice views that
carry pin limits (`release_2_0.rst`_). Run 15 and T20 were the first rebuild,
in a clone of commit ``c17348d``, whose flat timing missed setup by 2.9 ps.
T21 is the top of the release run, ``make signoff`` from a clean checkout of
commit ``b69a689`` (and of ``ffe7954`` before it, with the same netlists and
DEFs), which rebuilt run 15 byte for byte. WNS and hold of these
runs are those of sign-off, and the area of run 15 that of its final
database, spare cells included.

.. _release_2_0.rst: release_2_0.rst

Slice runs 16 and 17 and top runs T22 to T24 are the layout of release 3.0,
built for 800 ps and signed off at 800 and 941 ps (`release_3_0.rst`_). Run
16 and T22 followed the first plan. Run 17 and T23 carry the register port's
340 ps budget, the top's SLVT repair and the ECO stage's setup repair. T23
missed on the top's scan ports at 800 ps. T24 is the top of the release run,
``make signoff`` from a clean checkout, which rebuilt run 17 byte for byte.
WNS, TNS and hold of runs 16, T22 and T23 are the flow's own timing at
800 ps, and those of 17 and T24 sign-off's.

.. _release_3_0.rst: release_3_0.rst

Slice runs 18 to 21 and top runs T25 and T26 are the layout of release 3.1,
the repair of the snapshot engine and of the tag clear (`release_3_1.rst`_).
Run 18 was stopped at global route, run 19 and T25 went over the die limits
and missed at 800 ps, and run 20 was stopped after its floorplan. Run 21 and
T26 are the release layout. WNS, TNS and hold of runs 18 and 19 are the
flow's own timing at 800 ps, those of T25 its 800 ps sign-off, and those of
21 and T26 sign-off's. The builds of runs 18 to 20 and T25 were not kept.

.. _release_3_1.rst: release_3_1.rst

Top runs T27 and T28 are the layout of release 3.2 on slice run 21
(`release_3_2.rst`_). T27 took the new constraints and slice views on the
RTL of release 3.1 and was set aside when the registered ``bist_en`` moved a
cycle; its figures are the flow's own at 800 ps. T28 is the release layout,
and a clean clone of commit ``ae4326d`` rebuilt runs 21 and T28 byte for
byte. WNS and hold of T28 are those of sign-off.

.. _release_3_2.rst: release_3_2.rst

Top runs T29 to T31 are the layout of release 3.3 on slice run 21
(`release_3_3.rst`_), the bounded issue slot of the snapshot engine. T29 was
built from a first version of the slot count, which the testbench then
failed, and was set aside; its figures are the flow's own at 800 ps. T30 was
signed off in a clean-clone ``make signoff`` and set aside, because its ECO
stage had swapped clock-tree buffers and registers to SLVT. T31 is the ECO
stage of T30 run again without those swaps, and is the release layout; a
clean clone of commit ``b6dfd58`` rebuilt runs 21 and T31 byte for byte. WNS
and hold of T30 and T31 are those of sign-off.

.. _release_3_3.rst: release_3_3.rst

The reset sweeps of the testbench (``make bench-long``) are recorded in
`bench_long.rst`_.

.. _bench_long.rst: bench_long.rst
