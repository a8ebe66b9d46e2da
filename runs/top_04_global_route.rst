Top run T8: global route around the slice abstracts
===================================================

Run T8 routed the T7 database globally (``make groute-top``) with 50%, 30%
and 20% of the M2, M3 and M4 tracks held back and 10% above. The router
removed every overflow, but only after long detours:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2116834        348094           16.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 232932 um
   [INFO GRT-0303] Global routing runtime = 00:05:07
   6_groute_before_repair slow: setup -1817.0 ps, tns -333602.7 ps, hold -470.4 ps
   6_groute_before_repair fast: setup -1018.6 ps, tns -112718.4 ps, hold -396.3 ps

The clock reached a top register 966 ps after ``clk``, and the worst path ran
from ``u_slice0/sreg_rdata[25]`` through a 98.8 fF net and a 1,458 ps gate.
The repair that followed started from -829 ps and the incremental route
after it stopped:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (52, 205) usage=65535 limit=3400

The route guides show the cause. The nets of the slice buses span the whole
die: ``sreg_wdata[25]`` covers x = 2.9 to 222.9 um and y = 0.6 to 151.6 um,
although its five pins lie within the spine. The slice abstract obstructs M1
to M6 over the whole slice core (x = 2.16 to 104.112 um, y = 0 to 108 um),
and that obstruction covers its own pins, 438 of which are M5 shapes at
y = 0 (the spine edge) and y = 107.76 um (the link edge). The router then
reaches a slice pin only from M7, the one layer free over a slice, and since
M7 runs north to south, a net that must move east or west crosses the slice
to the die margin and back.

A second global route with ``pin_access`` ahead of it, as the kit's stock
flow does, took more overflow iterations (20 against 8) and was stopped.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ps)
     - Hold slow (ps)
     - Hold fast (ps)
     - Overflow
   * - T7, after the clock tree
     - 10.1
     - 15.2
     - 10.0
     - not routed
   * - T8, global route before repair
     - -1,817.0
     - -470.4
     - -396.3
     - 0

The fix lies in the slice abstract, which must leave each pin reachable on
its own layer from outside the slice. The abstract should be written with the
obstruction held back from the two pin edges (by at least one global routing
cell), or with ``-bloat_factor`` instead of ``-bloat_occupied_layers``, so
that a pin is reached on M5 from the spine or the link margin. Detailed
routing was not started, because the run was far from timing.

Not checked: detailed routing, fill, the GDS and the flat checks, none of
which could be reached in this run.
