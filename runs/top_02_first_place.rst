Top runs T2 to T4: placement on the slice abstract
==================================================

Runs T2 to T4 placed ``fic_top`` against the abstract and timing views
written from the placed slice. The abstract measures 106.272 x 108.0 um, not
the 104 x 101 um of the plan, because it carries the slice's own 2.16 um
margin on every side. The die follows from it:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - margin to the die edge
     - 1.296 west, 1.08 east
     - 2.16 north and south
   * - two slices
     - 2 x 106.272
     - 2 x 108.0
   * - channel between slices
     - 10.8
     -
   * - spine
     -
     - 41.04
   * - die
     - 225.72
     - 261.36

Slices stand on a 0.432 um grid in x (sites and M3 and M5 tracks) and a
2.16 um grid in y (rows and M4 tracks), so the spine comes out at 41.04 um
for a target of 40.5 um. The north and south margins hold one row of link
port buffers (512 ``BUFx2`` a side). Every link pin of the die stands at the
x of its slice pin. The register files stand at y = 113.94 um, 3.78 um above
the spine's floor, with RF0 at x = 55.40 and RF1 at 74.52 (both MY), RF2 at
142.88 and RF3 at 162.05 (both R0), which leaves 60 um for the update logic
and a 10.8 um access channel in front of RF0 and RF3.

T2 used a 2.16 um margin on all four sides. The rows beside the slices were
then 0.54 um stubs that held only endcaps (6,759 tap cells in all). T3 moved
the east and west margins to 1.08 um, which removes those rows, and set the
port driving cell to ``BUFx2_ASAP7_75t_R`` to match the slice. T4 rebuilt T3
from synthesis after a change to the slice RTL that left the top's logic and
the slice ports as they were.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Tap cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Placed cells (um2)
   * - T2
     - 227.66 x 261.36
     - 6,759
     - 1.7
     - 0
     - not read
     - 1,644
   * - T3
     - 225.72 x 261.36
     - 3,483
     - 5.5
     - 0
     - 41.6
     - 1,644
   * - T4
     - 225.72 x 261.36
     - 3,483
     - -19.5
     - -89.0
     - 13.4
     - 1,644

Figures are at the slow corner in the ``func`` mode, with ideal clocks and
estimated wire parasitics. The register files have a typical view only, and
the slice paths rest on the slice's placement-stage view, so all are
estimates. The ``bist`` mode reads the same. Synthesis gives 8,286 standard
cells, synthesis buffers aside, for the top's own logic against the estimate
of 12,000. After placement there are 1,746 scan flops, 1,306 port buffers, 256
tie cells and 1,260 repair buffers (T4). LVT makes up 3.0% of the standard
cells, and no SLVT cell is used.

T3 and T4 ran the same scripts on netlists synthesized from the same top RTL,
so the 25 ps between them is the spread of placement and repair on this
design. The worst path in both is the per-source update. In T4 it runs from
``s2_select[1]`` to ``s3_state[46]`` (``late_count``), 15 cells and 3
placement buffers:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        2    4.4   81.6  105.0  105.0 ^ u_source_check.s2_select[1]_reg/QN (SDFHx1_ASAP7_75t_R)
        6    4.2   37.6   65.8  247.8 ^ place4275/Y (BUFx2_ASAP7_75t_R)
        1    1.2   23.7   58.2  306.1 ^ _09868_/Y (OA222x2_ASAP7_75t_R)
        4    2.9   36.7   58.4  829.7 v _10147_/Y (OR4x1_ASAP7_75t_L)
                   16.6    0.0  898.8 v u_source_check.s3_state[46]_reg/D (SDFHx1_ASAP7_75t_R)
                                -19.5   slack (VIOLATED)

Each select bit drives a 64-bit word of both the window and the state, so
its fanout takes three buffers and 140 ps. The saturating increments of
``ok_count``, ``late_count`` and ``stale_count`` are taken on the selected
state, after the five-way select, and the 11 cells from the select to the
register take 590 ps. This is logic depth in the RTL. The range tests of
``fic_source_update`` are already computed for each candidate before the
select, and the counter increments could be done the same way, which would
take about six levels off the path. A duplicated select register for the
state word would take off one of the buffers. The path still meets the
placement target of -47 ps, with little left for the clock tree. The slice
boundary paths keep more than 129 ps.

Early sign-off of T4 (``signoff run signoff/fic_top.toml --early
build/fic_top/4_place.odb``) passed lock, placement, exceptions and
constrained, and failed ``sdc``, because the configuration gives no
``[[timing.port]]`` entry for the ``bist_*`` and ``scan_*`` budgets, for the
``shift`` mode, or for the drivers and loads. With such entries added in a
scratch configuration the same run ended in SIGNOFF PARTIAL.

Not checked in these runs: the clock tree, hold with a built tree, global and
detailed routing, static IR drop on the mesh, scan stitching and the fast
corner.
