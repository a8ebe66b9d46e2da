Top runs T12 to T14: detailed route, final database and sign-off
================================================================

Runs T12 to T14 took ``fic_top`` through detailed route (``make
route-top``) with the 48.6 um spine and the views of the slice routed at
11:26 (``build/fic_top/slice_views/sources.md5``). Both met timing at global
route after its repair, with 10.3 and 10.2 ps of setup at the slow corner and
10.2 ps of hold at the fast corner, over 164,072 um (T12) and 164,125 um (T13
and T14) of wire.

Markers at the slice pins (T12)
-------------------------------

T12 passed pin access and then converged slowly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10510.
   [INFO DRT-0199]   Number of violations = 7218.
   [INFO DRT-0199]   Number of violations = 6980.
   [INFO DRT-0199]   Number of violations = 5665.
   [INFO DRT-0199]   Number of violations = 5468.
   [INFO DRT-0199]   Number of violations = 5013.

The marker file after the fifth iteration placed every one of the 5,013 at a
slice pin:

.. list-table::
   :header-rows: 1

   * - Rule
     - Layer
     - Markers
     - Place
   * - ``Lef58EolKeepOut``
     - M5
     - 3,744
     - inner end of every slice pin (1,872 in each row)
   * - ``Short`` with the slice
     - M3, M4
     - 939
     - upper edge of each slice (y = 267.84 and 110.16 um)
   * - ``Recheck``
     - M5
     - 314
     - the same vias
   * - other
     - M3, M5
     - 16
     - spine and link margin

The abstract kept the slice's own wire beyond each pin as obstruction, which
abutted the pin's inner end, and a pin that ends against other metal breaks
the end-of-line keep-out. At an upper slice edge the first M4 track lies
0.012 um outside the slice, and the vias that reach the pins from M4 stood
on it, with their M3 and M4 enclosures 1 to 5 nm inside the slice's
obstruction. At a lower edge the first track lies 0.036 um outside, and no
marker was found there. The run was stopped after the fifth iteration,
because none of these can be repaired by the router.

The abstract now leaves a pin's own metal in line with the pin open, and
opens M5 two pitches (0.096 um) beyond the pin ends and M3 and M4 0.096 um
into the slice along each pin row, where the wide obstruction needs 0.072 um
of spacing. Other slice metal in the strips stays obstructed: 31 shapes on
M5, 4 on M3 and 1 on M4.

T13 and T14
-----------

T13 ran with that abstract. Pin access found every pin, and the router
converged in five iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3496.
   [INFO DRT-0199]   Number of violations = 287.
   [INFO DRT-0199]   Number of violations = 123.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [ERROR DPL-0050] No fillers found for LVTN.

Fill then stopped, because the flow offered only the regular-Vt fillers and
the top has low-Vt cells (the register file ties among them). T14 fills with
the fillers of every flavour in use and is otherwise the same run: it
reached the same five counts, 137,379 um of wire and 149,143 vias, and wrote
the final database, the GDS with the slice layout merged in, and the
extracted parasitics.

.. code-block:: text

   8_final slow: setup 14.9 ps, tns 0.0 ps, hold 8.1 ps
   8_final fast: setup 218.5 ps, tns 0.0 ps, hold -7.2 ps

Sign-off of T14
---------------

``signoff run signoff/fic_top.toml --out build/signoff/fic_top -j 4`` read
the final database and the merged GDS. Routing (no router marker, short or
open), LVS, macros, grid, placement, equivalence, crossings, parasitics and
slack in every mode and corner passed, among others. Its own timing of the
flat layout, one corner a session, met hold at the fast corner where the
flow's two-corner session read -7.2 ps.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 278 s
   PASS  lvs          7 of 7 items passed, 331 s
   PASS  slack        54 of 54 items passed, 336 s
   FAIL  electrical   16 of 19 items passed, 336 s
   FAIL  ir           0 of 2 items passed, 485 s
   FAIL  clocks       6 of 15 items passed, 594 s

The failures stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Cause
   * - electrical, slew
     - 411 ps on 23 pins
     - 320 ps
     - input port buffers on long nets from the west pins
   * - ir
     - 2.76% (VDD), 2.70% (VSS)
     - 2.0%
     - worst beside RF1 in the spine
   * - clocks, slew at TT
     - 201 ps on 72 pins
     - 60 ps
     - one weak leaf net by the verdict registers
   * - clocks, port skew at SS
     - 104 ps
     - 47 ps
     - the same leaf (``vrd_tag[7]_reg`` at 383 ps)

Flat checks
-----------

The flat checks read the final netlists of both levels and one flat SPEF
(``flow/fic_top/merge_spef.py``), in which the parasitics of each slice
port's net join the top net that reaches it. With a SPEF for each slice
copy, OpenSTA kept only the last one read, and with separate nets across the
instance pins it left 1,601 drivers without their loads inside the slices.
The merged file annotates every driver that has a load.

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
   * - ``make check-clock``, insertion
     - 414.4 ps
     - 233.9 ps
   * - ``make check-clock``, skew
     - 123.5 ps (fails, limit 100)
     - 70.5 ps
   * - ``make check-flat-timing``, func and bist
     - setup -10.4 ps, TNS -156.2 ps, hold 15.8 ps
     - setup 246.5 ps, hold 6.3 ps
   * - ``make check-flat-timing``, shift
     - setup 328.9 ps, hold 15.8 ps
     - setup 363.7 ps, hold 6.3 ps

Both checks fail on a bad input, a copy of the flat SPEF in which the clock
net that reaches ``u_slice1/clk`` (and ``u_slice3/clk``) has 200 times its
resistance (``make check-clock-fault check-flat-timing-fault``):

.. code-block:: text

   u_slice1  3498 sinks  4033.6 to 4061.7 ps, mean 4038.4 ps
   flat slow: insertion 4070.6 ps (at most 595), skew 3779.7 ps (at most 100), 15793 sinks
   flat func slow: setup -3596.2 ps, tns -785123.4 ps, hold -3518.7 ps

The registers of the top spread from 290.9 to 414.4 ps at the slow corner
and those of the slices from 299.5 to 331.1 ps, so the skew comes from the
same late leaf that fails the port skew at sign-off.

Not checked: the slice views are those of the slice routed at 11:26, before
the slice's sign-off at ``DESC_DEPTH`` 9 and its later RTL change, so the
top's ``levels`` check cannot pass on them. The figures rest on typical-only
register file and counter macro views and are estimates.
