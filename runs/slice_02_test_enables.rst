Slice run 2: unbuffered test enables
====================================

With the CRC balanced, placement still missed by 366 ps. The worst path went
through a counter macro's chip enable, where one ``BUFx2`` took 823 ps::

    Startpoint: g_link[0].u_counters.op_read_reg
    Endpoint: g_link[0].u_sram.u_macro
       1.4 5685.9   26.6  178.0 v _38340_/Y (AOI211x1_ASAP7_75t_R)
       7.6  211.3  822.6 1000.8 v place1526/Y (BUFx2_ASAP7_75t_R)
                                -143.2   slack (VIOLATED)

The AOI gate also takes ``scan_en`` and ``bist_en``. After the scan swap,
``scan_en`` drives all 3,449 scan flops and read 33.8 ns of slew, and
``bist_en`` 547 ps. Both are held constant by case analysis in the functional
constraints, so ``repair_design`` left their nets alone, while the timer still
carried their slew through the gate to its output.

The flow now reads the functional constraints and lifts the case analysis on
``scan_en`` and ``bist_en`` in every stage, so that repair buffers both nets
and the BIST paths are timed as well. Sign-off still holds each mode by its
own case analysis, and the stage reports read the constraints unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Violating endpoints
   * - 2, enables held constant
     - -365.7
     - -160,491
     - 1,064
   * - 3, enables free in the flow
     - -105.1
     - -16,404
     - 509
