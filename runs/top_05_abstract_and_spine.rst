Top runs T9 to T11: slice abstract, spine height and pin access
================================================================

Runs T9 to T11 took ``fic_top`` from the floorplan through global route and
into the pin access step of detailed route. All three used slice views
written from a routed slice (``build/fic_slice/8_final.odb`` with its
extracted parasitics). T9 and T10 used the slice routed at 10:57, whose
database has since been replaced. T11 used the slice routed at 11:26, copied
with its layout by ``make top-slice-views`` (the checksums are in
``build/fic_top/slice_views/sources.md5``). Both slices have the same outline
and pins, and their views give a clock tree path of 117 ps early and 152 to
153 ps late at the slow corner.

Slice abstract (T9)
-------------------

``flow/fic_top/slice_abstract.tcl`` cuts the abstract's M5 obstruction back
from the two pin edges in the top's copy: 0.288 um deep (the 0.24 um pins
and one pitch) along the pin rows, with the slice's own metal inside the
strips kept obstructed. T9 ran with that abstract and the 41.04 um spine,
and global route came out as T8 did:

.. code-block:: text

   Total          2115318        344475           16.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 229242 um
   6_groute_before_repair slow: setup -1595.0 ps, tns -254889.4 ps, hold -424.3 ps
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (210, 48) usage=65533 limit=3400

Trimming changed nothing at global route, so the obstruction over the pins
was not what forced the detours. The trimmed abstract is kept, so that the
detailed router finds each pin clear of the obstruction. A global route
without congestion iterations (168,181 um) showed where the overflow was. Of
the first 1,000 overflowing gcell edges in its report, 547 lay in the spine
with 1,143 tracks of overflow, nearly all horizontal and beside the register
files (x = 60 to 100 um and 140 to 160 um). The other 449 were routes through
the slices, whose horizontal layers are all obstructed. A cut through RF1
(x = 78 um) was crossed by 665 nets: the descriptor buses of the west slices,
``sreg_*`` and ``scan_in`` for the east slices, and the port and repair
buffers on them. The register files block M2 to M4 over 33.6 um of the
41 um spine, which leaves M6 and two 3.7 um strips for that traffic.

Spine height (T10)
------------------

T10 raised the spine from 40.5 to 48.6 um (49.68 um between the slice rows
after rounding to the row grid), which leaves 7 um above and below each
register file. The die grew from 225.72 x 261.36 to 225.72 x 270.0 um. The
channels between slices stay at 10.8 um. Global route needed one extra
iteration:

.. code-block:: text

   Total          2405801        236887            9.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 163525 um
   6_groute_before_repair slow: setup -24.9 ps, tns -2451.3 ps, hold 23.7 ps
   6_groute slow: setup 10.3 ps, tns 0.0 ps, hold 23.7 ps
   6_groute fast: setup 215.8 ps, tns 0.0 ps, hold 10.6 ps

Detailed route then stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/lnk_data[255] (fic_slice).
   [ERROR DRT-0073] No access point for u_slice2/lnk_data[255] (fic_slice).

The obstruction beyond the end of each pin row counts as wide metal, which
needs 0.072 um of spacing on M5, and one pitch left 0.048 um beside the last
pin. The strips now run two pitches past the end pins. The same run gave 840
``DRT-0419`` warnings (no routing track through the centre of a pin) on the
register files, which stood at y = 113.94 um, half an M4 pitch off the
tracks that their pins are drawn on. They are now placed on a 2.16 um grid,
common to the rows and the M4 tracks, and the warnings are gone.

Register file ties
------------------

The floorplan's tie repair puts one tie cell beside every load, which gave
256 ``TIEHIx1`` cells on the ``wmask_in`` pins inside the register file
halos. The generic floorplan script has no setting to keep a shared tie, so
``flow/fic_top/floorplan.tcl`` gives each register file one low-Vt tie for
its 64 mask pins, a cell that the tie repair does not touch. From T10 on the
floorplan has 4 such ties and 8 ``TIELOx1``.

Pin access (T11)
----------------

T11 stopped in pin access once more, on ``u_slice0/scan_in[2]`` and
``u_slice2/scan_in[2]``. The slice has a via 0.061 um beside that pin, and
the script had kept the outline of each via on both its layers, so the
0.046 um M4 enclosure stood on M5 as wide metal. The script now keeps each
via layer's own shape, which reduced the kept shapes from 563 to 503.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Wirelength (um)
     - Setup slow before repair (ps)
     - Setup slow (ps)
     - Hold fast (ps)
     - Result
   * - T8
     - 41.04
     - 232,932
     - -1,817.0
     - not reached
     - not reached
     - GRT-0229
   * - T9
     - 41.04
     - 229,242
     - -1,595.0
     - not reached
     - not reached
     - GRT-0229
   * - T10
     - 49.68
     - 163,525
     - -24.9
     - 10.3
     - 10.6
     - DRT-0073, end pin
   * - T11
     - 49.68
     - 164,072
     - -28.1
     - 10.3
     - 10.2
     - DRT-0073, kept via

After the tree, T11 repaired hold at 1,445 endpoints with 1,378 delay cells
and buffers. Not checked in these runs: detailed routing, the GDS and the
flat checks.
