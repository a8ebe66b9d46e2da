Top run T1: tie cells in the macro halos
========================================

Run T1 took ``fic_top`` through placement against a stand-in slice abstract
drawn from the planned outline (104.0 x 101.0 um, with the ports of the
interface), before the slice flow had written its views. The power grid stage
stopped at the grid check:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_source_check.g_rf\[3\].u_rf.u_macro_248/VDD at location (160.405um, 136.944um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

All 262 unconnected shapes on VDD were the rails of tie cells. The floorplan
stage runs ``repair_tie_fanout``, which puts one tie cell on each load pin. The
wrapper ties ``wmask_in`` of every register file high, so 256 ``TIEHIx1``
cells stood on the macro pin edges inside the 1.08 um halo, where the rows are
cut and no rail runs. The ``TIELOx1`` cells of ``scan_out[71:64]`` stood on
the endcaps at the west edge.

The top's grid script now hands every tie cell back to the placer (placement
status NONE) before ``pdngen``. Global placement puts them in rows next to
their loads, and ``check_placement`` passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Unconnected shapes on VDD
     - Stage reached
   * - T1, as first run
     - 262
     - power grid
   * - T1, tie cells left to the placer
     - 0
     - placement

One tie cell a macro would serve ``wmask_in`` as well as 256 do. That is a
change to the generic floorplan stage or to the wrapper, and was not made.
The timing figures of T1 rest on the stand-in abstract and were discarded.
