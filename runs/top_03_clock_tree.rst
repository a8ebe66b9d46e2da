Top runs T5 to T7: clock tree and hold repair
=============================================

Runs T5 to T7 took ``fic_top`` from placement through the clock tree and the
timing repair after it (``make cts-top``). The slice's final views did not
exist yet, and the placed-slice views have an ideal clock (clock tree path
0 ps, a 1,664 fF clock pin), which would have balanced the top against no
internal latency at all. The top therefore used views written by hand from
the slice's clock tree database (``build/fic_slice/5_cts.odb``, propagated
clock, placement parasitics, one corner per session) and copied into
``build/fic_top/slice_views``. Their clock tree path is 177 to 188 ps early
and 231 to 237 ps late at the slow corner, and the clock pin loads 10.5 fF.
Every figure below rests on these views and on placement parasitics, so all
are estimates.

Clock tree
----------

``flow/fic_top/cts.tcl`` takes the register file clock pins off the net,
builds the tree, reads the slice's internal latency from its slow view and
would add ``BUFx2`` stages at the foot of the register tree until the top's
registers meet the slices' mean register arrival. The tree builder already
balanced the two: it built the four slice pins as a macro tree and, having
read the same clock tree path from the view, put four ``BUFx16f`` delay
buffers in front of the register tree. The script then added none.

.. code-block:: text

   register tree branches off clk at delaybuf_0_core_clk/A
   registers 402.4 ps, slices 401.7 ps, 0 delay buffers
   u_slice0 clock pin 198.3 ps, registers inside 402.5 ps
   u_slice3 clock pin 197.6 ps, registers inside 401.8 ps
   top registers 403.8 ps

The register file clock pins joined leaf nets 3.8 to 8.4 um from their
drivers. The slice clock pins are at 198 ps against the plan's 250 ps.

Hold at the ports
-----------------

Before repair the slow corner read -49.8 ps of setup and -84.0 ps of hold,
and the fast corner -58.5 ps of hold, over 1,433 endpoints. Every input has a
minimum delay of 0 ps from the mean register arrival, and with 5% OCV on some
400 ps of insertion that has no common path, the link inputs into the slices
and the scan inputs miss hold by 30 to 80 ps.

T5 repaired hold with buffers alone and stopped at the resizer's buffer limit:

.. code-block:: text

   [INFO RSZ-0032] Inserted 3284 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

T6 freed the kit's ``HB1xp67`` to ``HB4xp67`` delay cells for the hold repair
(``flow/fic_top/cts_repair.tcl``) and met hold with 2,396 cells, but
legalization failed on 747 cells, the link port buffers and their delay
cells. The tap step cut the rows 1.08 um short of every macro, so the
2.16 um link margins held two rows each. T7 keeps the 1.08 um halo beside
the macros and one row (0.27 um) above and below them, which leaves five
rows in each link margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells
     - Setup slow (ps)
     - Hold slow (ps)
     - Hold fast (ps)
     - Result
   * - T5, buffers
     - 3,284
     - 10.2
     - -29.6
     - not read
     - RSZ-0060
   * - T6, delay cells
     - 2,396
     - 10.2
     - 10.2
     - not read
     - DPL-0036, 747 cells
   * - T7, five margin rows
     - 2,375
     - 10.1
     - 15.2
     - 10.0
     - ``5_1_repair.odb``

The fast corner keeps 228.6 ps of setup. Not checked here: flat insertion and
skew over both levels, which need both levels' routed netlists, and the
slice's real latency after routing.
