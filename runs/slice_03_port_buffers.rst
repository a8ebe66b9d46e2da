Slice run 3: spine inputs
=========================

In run 3 every failing path started at a spine input, whose budget of 470 ps
leaves about 370 ps inside the slice after uncertainty and setup:

.. list-table::
   :header-rows: 1

   * - Start
     - Endpoints
     - Worst slack (ps)
     - Worst path
   * - ``sreg_addr[*]``
     - 228
     - -105.1
     - ``sreg_addr[1]`` to ``u_regs.sreg_rdata[2]_reg``, 6 cells
   * - ``sreg_we``
     - 174
     - -81.1
     - ``sreg_we`` to ``g_link[3].u_rx.frame_errors[9]_reg``, 10 cells
   * - ``res_code[*]``
     - 104
     - -21.8
     - ``res_code[2]`` to ``g_link[3].u_counters.buffer[5][6]_reg``, 10 cells
   * - ``dsc_ready``
     - 3
     - -10.9
     - ``dsc_ready`` to ``g_link[2].u_queue.fill[2]_reg``, 8 cells

Each port drove its whole fanout straight from the pin (``sreg_we`` reached
45 loads and spent 140 ps on its input net). Placement now puts a buffer
behind every port (``buffer_ports``) and runs ``repair_timing -setup`` after
``repair_design``. Repair resized 380 cells (297 of them to LVT), cloned 23
and inserted 9 buffers. No SLVT cell is used.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Violating endpoints
     - Area (um2)
   * - 3
     - -105.1
     - -16,404
     - 509
     - 5,963
   * - 4
     - -0.7
     - -1.2
     - 3
     - 5,957

Run 4 meets the placement target of -47 ps. The remaining paths still start
at ``res_code`` and ``sreg_addr`` and pass 8 to 11 cells before their first
register, which leaves no margin for the clock tree.

Not checked in these runs: hold with a built clock tree, global routing
(overflow), detailed routing (DRC), scan stitching and the fast corner.
