Slice run 5: clock tree and the stacked macros
==============================================

Run 5 took the placed slice of run 4 through the clock tree, timing repair at
the slow and fast corners and global route, and was stopped in detailed
route.

Clock tree
----------

The tree is built at the slow corner with clock wires estimated on M5, low-Vt
buffers (``BUFx4`` to ``BUFx12f``, ``BUFx16f`` at the root) and sink clusters
of at most 30 flops within 20 um. The four counter macros are taken off the
clock net before the tree is built and joined to the nearest leaf afterwards,
so that they are clocked with the registers and not on a tree of their own::

    [INFO CTS-0099]  Sinks 3514
    [INFO CTS-0100]  Leaf buffers 121
    [INFO CTS-0102]  Path depth 3 - 4
    g_link\[1\].u_sram.u_macro/clk on clknet_leaf_20_clk, 7.4 um from its driver

Clusters of 20 flops within 50 um left leaf nets between 10 and 37 fF, and
80 ps of skew with regular-Vt buffers. Smaller clusters and low-Vt buffers
gave the figures below. Insertion is counted from the ``clk`` port and
includes about 45 ps in the port's driving cell (``BUFx2``), so about 185 ps
of the 250 ps budget is spent inside the slice.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, slow (ps)
     - Skew, slow (ps)
   * - ``BUFx4`` to ``BUFx16f``, regular Vt, clusters of 20 within 50 um
     - 213.5 to 293.8
     - 80.4
   * - the same in low Vt
     - 171.5 to 229.6
     - 58.0
   * - low Vt, clusters of 30 within 20 um
     - 172.5 to 231.5
     - 59.0

The latest pins are the macros' clock pins, each an extra load at the end of
a leaf.

Repair and global route
-----------------------

Repair after the tree resized 727 cells (624 of them to low Vt) and inserted
1,346 hold buffers for 538 endpoints. The flow leaves ``scan_en`` free, so the
scan paths between neighbouring flops are repaired for hold too, and the link
inputs have a minimum input delay of 0.
Global route had no overflow (15.7% of the resources used) and the
incremental repair there left 62 endpoints failing, all behind
``sreg_addr[10]`` and ``sreg_addr[11]``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ps)
     - TNS, slow (ps)
     - Hold, slow (ps)
     - Hold, fast (ps)
   * - after the tree, before repair
     - -25.9
     - -5,751
     - not read
     - -22.6
   * - after repair
     - -2.5
     - -3.6
     - 30.4
     - 10.0
   * - global route, after its repair
     - -13.7
     - -59.2
     - 34.8
     - 10.1

Detailed route
--------------

The router fell from 5,051 markers to 2 by its third pass and then kept the
same 2 markers for more than 25 passes, so the run was stopped::

    violation type: Metal Spacing
        srcs: inst:g_link\[0\].u_sram.u_macro net:g_link\[1\].mem_rdata\[0\]
        bbox = (18.8560, 44.1600) - (18.8800, 44.2080) on Layer M4

The macros of each column were abutted. ``rd_out[0]`` lies 0.048 um above
the bottom edge of the upper macro, and every wire to it on M4 comes closer
than the M4 spacing to the lower macro's obstruction, which covers the whole
macro. The floorplan now places the upper macro of each column 2.16 um higher
(one step of the row and M4 track grids). The halos of the two macros cover
the gap, so no cell is placed there.

Not checked in this run: extracted timing, DRC and LVS of a GDS, and the
sign-off tool.
