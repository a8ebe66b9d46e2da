Runs
====

Every run of ``fic_slice`` below was made with ``make place-slice`` at
``DESC_DEPTH`` 8, four threads, at the slow corner (SS, 0.63 V, 100 C) with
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

Area counts cells, taps and macros, with the utilization of the core in
parentheses. Runs 1 and 2 used the RTL before the counter unit took a result
buffer of ``DESC_DEPTH``/2 + 3 entries. Runs 3 and 4 used the current RTL.

The picture ``fic_slice_place.png`` shows run 4 (``make slice-image``).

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
