Top runs T16 and T17: clock-pin slew of the top's register tree
================================================================

Top run T15 failed the clock-pin slew limit at the typical corner in every
mode::

    fail slew/func/TT: 113.97 ps (at most 60), u_source_check.s3_tag[3]_reg/CLK; 96 of 1789 pins over

Cause
-----

The first reading was that the leaves of the top's delayed register branch
were too long, since the tree was built with clusters of 24 flops within
40 um. Run T16 built the tree with the slice's clusters of 16 flops within
15 um, and at global route it still had 62 clock pins over 60 ps at the
typical corner, worst 100.1 ps (global-route parasitics, the flow's own
reading). The four leaves over the limit were each driven by a ``BUFx8`` and
carried 56 to 58 fF of pin load for 9 to 18 flops::

    clknet_leaf_30_clk_regs: 18 pins over, driver clkbuf_leaf_30_clk_regs/Y BUFx8_ASAP7_75t_R, fanout 18
     Pin capacitance: 55.7-57.6
     Wire capacitance: 5.0-5.0

The load came from the register files. Their clock pins are held back from
the tree builder and joined afterwards to the nearest leaf, and each macro
has two clock pins (``rclk`` and ``wclk``) of 25 fF each, as much as 100 flops.

Fix
---

``flow/fic_top/cts.tcl`` now gives each register file a ``BUFx12f`` of its
own, driven by the net that feeds the nearest leaf buffer, so that the macro
is still clocked with the registers of that leaf. The leaf clusters stay at
16 flops within 15 um.

Run T17 took T16's placement through the new tree, its repair and global
route. The results below are the flow's, on global-route parasitics, and
the typical-corner slews come from an ad hoc OpenSTA reading, not from
sign-off:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree
     - Worst clock-pin slew, TT
     - Pins over 60 ps
     - Setup SS
     - Hold FF
   * - T16
     - clusters of 16 within 15 um, register files on leaves
     - 100.1 ps
     - 62 of 1,801
     - 7.2 ps
     - 10.0 ps
   * - T17
     - as T16, register files on buffers of their own
     - 54.4 ps (a register file's ``wclk``, with a ``BUFx8``)
     - 0 of 1,801
     - 10.6 ps
     - 10.5 ps

T16 was taken on to GDS with its tree, and sign-off confirmed the reading::

    fail slew/func/TT: 94.017 ps (at most 60), u_source_check.h2_state[50]_reg/CLK; 54 of 1789 pins over

T17 ran with a ``BUFx8`` for the register files, and the flow then took the
largest buffer of the tree (``BUFx12f``) for a wider margin. The sign-off
figure comes from the closure run.
