Top run T16: the top's power grid sized for the whole die
==========================================================

Top run T15 failed static IR drop against the top's 2.0% share and broke
``V1.S.3`` 40 times in the spine's grid::

    fail drop/VDD: 2.7324 % (at most 2), 19.1 mV at clkbuf_leaf_35_clk_regs (160.974, 152.55)
    fail drop/VSS: 3.43 % (at most 2), 24 mV at clkbuf_leaf_35_clk_regs (160.974, 152.28)

Cause
-----

The drop map of T15 (the per-instance voltages of the ``ir`` check, binned
in 12 x 15 um tiles) showed two parts. The spine read 10 to 24 mV, highest
at the large clock buffers in its centre, where each cell draws its current
along 18 nm M1 rails to the nearest M5 strap. The slices' supply pins read
15 to 18 mV, and even the empty rows at the die's north and south edges read
8 to 11 mV. That is the mesh above M6, which carries all four slices (31.4 mW
each) from bumps 50 um apart, with M7 straps every 10.8 um and 1.6 um M8
and M9 straps every 10.8 um.

The ``V1.S.3`` markers sit where the spine's M1 rails meet an M5 strap
through a stacked via, three V1 cuts side by side on each rail. The slice
cleared the same rule in slice run 8 by doubling its rails on M2 and stopping
the straps at M2.

Fix
---

Each change was judged on the routed database of T15, with the power grid
rebuilt on it and the ``ir`` check alone run on a scratch configuration with
bump sources taken again from the new M9 straps (same 50 um pattern, same
16 um footprint). Signal wires were left as they were, so these figures say
nothing about DRC.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst node
   * - T15 as built
     - 2.73%
     - 3.43%
     - clock buffer in the spine's centre
   * - M1 rails doubled on M2, straps from M2
     - 2.47%
     - 2.62%
     - a register file, a slice's supply pins
   * - and M8, M9 at 2.0 um on a 6.0 um pitch
     - 1.81%
     - 1.54%
     - a slice's supply pins, a clock buffer
   * - and M7 on a 5.4 um pitch
     - 1.20%
     - 1.36%
     - a register file, a clock buffer

The top grid (``flow/fic_top/pdn.tcl``) now has all three: rails on M1 and
M2 with straps from M2, M7 straps at 5.4 um and the widest M8 and M9 straps
that the kit allows (2.0 um) at 6.0 um. The bump pattern is unchanged. The
source points under each pad rose from 270 to 495 (VDD) and 585 (VSS),
because more straps lie under a 16 um pad.

Top run T16 was built with this grid from synthesis, on the views of slice
run 10, together with the changes of the top's clock tree and the ECO stage
(see `top_09_eco.rst`_ and `top_10_clock_leaves.rst`_).

.. _top_09_eco.rst: top_09_eco.rst
.. _top_10_clock_leaves.rst: top_10_clock_leaves.rst

Result
------

T16 reached GDS and was signed off without the bench groups (``signoff run
... --only logic,layout,decks,timing,goals``, on the views of slice run 10).
The deck ran clean and the drop came in a little under the probe:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 1.1589 % (at most 2), 8.11 mV at u_source_check.g_rf[1].u_rf.u_macro (79.132, 135.744)
           pass drop/VSS: 1.1266 % (at most 2), 7.89 mV at clkbuf_leaf_54_clk_regs (164.214, 153.36)

With slice run 12 (0.42% and 0.32%) the sum is 1.58% on VDD and 1.45% on
VSS against 3%. Global route had no overflow with the M2 rails and the
denser M7 (10.2% of the tracks used, 0.14% on M7). Setup after routing and
the ECO was 23.2 ps at the slow corner (sign-off), against 28.7 ps in T15.
