Release 1.0
===========

Release 1.0 is commit ``a5309dc``. In one clean checkout of it (a fresh
clone with an empty ``build/``, four threads) the following were run in
turn:

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``make signoff``
     - 105 min 22 s
     - ``make signoff: SIGNED OFF, both levels pass and every check passes``
       (`closure_signoff.rst`_)
   * - ``make handoff``
     - 4 min 28 s
     - exit 0, every view below written
   * - ``signoff run signoff/fic_slice.toml --release``
     - 12 min (beside the next one)
     - ``SIGNOFF PASS fic_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/fic_top.toml --release``
     - 27 min
     - ``SIGNOFF PASS fic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``

The release runs compare the figures with ``runs/signoff.csv`` as the
``make signoff`` run wrote it, which is committed after the release commit
with the records of these runs.

Hand-off contents
-----------------

``build/handoff/`` (214 MB, never committed):

.. list-table::
   :header-rows: 1

   * - Files
     - View
   * - ``fic_top.gds``, ``fic_slice.gds``
     - layout; the top's holds the slice four times
   * - ``fic_top.lef``, ``fic_slice.lef``
     - abstracts; the slice's as the top was routed with it
   * - ``fic_top_{slow,fast,typical}.lib``, ``fic_slice_{slow,fast,typical}.lib``
     - timing models, each corner written in a session of its own
   * - ``fic_top.v``, ``fic_slice.v``, ``fic_top_noscan.v``, ``fic_slice_noscan.v``
     - routed netlists with scan, synthesized netlists before scan
   * - ``fic_top.spef``, ``fic_slice.spef``
     - parasitics; ASAP7 has one set of extraction rules, so one file serves
       both corners
   * - ``fic_top.{func,bist,shift}.sdc``
     - the top's constraints of each mode, as the chip uses them
   * - ``budget/fic_slice.budget.{slow,fast}.sdc``, ``budget/fic_slice.budget.txt``
     - the slice's boundary as the top delivers it, from flat timing
   * - ``fic_top.chains``
     - 72 chains, each cell in shift order, traced through both netlists

Views as read
-------------

Each view was read once on the release build:

* GDS: ``fic_top`` is the only top cell of 187; ``fic_slice`` is placed four
  times with 218,290 shapes of its own and 130 child cells over 106.704 x
  108.000 um; the two macro cells are empty, because the kit has no layout of
  either.
* LEF: ``fic_top`` is 226.584 x 270.0 um. Link pins are on M5, 528 on each
  of the north and south edges; ``clk`` and ``lnk_tag_clear`` on M5 in the
  north channel (x = 113.39 and 114.59 um); the 16 verdict pins on M4 on the
  east edge and the spray mask, register port, scan and BIST pins on M4 on
  the west edge, all between y = 111.3 and 158.7 um, inside the spine. This is
  the pin plan of the specification. ``fic_slice`` has its 264 link pins on
  its north (outer) edge and its spine pins on M5 on its south edge, with
  ``clk`` at x = 53.34 um.
* Liberty: with a ``BUFx4`` driving ``clk``, ``fic_top_slow.lib`` puts
  ``vrd_valid``, ``spray_mask[0]`` and ``reg_ack`` at 559.1, 525.3 and
  519.5 ps, against 599.1, 566.0 and 557.4 ps in flat timing of the same
  build, 38 to 41 ps early, because the model does not see the clock
  transition inside the block. Flat timing, not the model, is the sign-off
  of the block's outputs.
* Chain file: 72 chains and 16,317 flops, matching the flow's chain reports
  and the scan shift check of the closure run.

Open and weak
-------------

* The mutant ``reg_busy`` of the counter unit survives every draw. An SBY
  proof (``tests/proofs/fic_slice_counter.sby``) shows that it never decides
  whether an access starts; it stays in ``signoff/pending``.
* The macros have typical-only views, so timing through them, power and IR
  drop are estimates.
* The bench's random start gives every word of one macro the same value
  (Verilator randomizes per array), resets during BIST land at its start,
  middle and end rather than in every cycle, and the result buffer reaches a
  fill of 5 of its 7 entries.
* The top's Liberty model reads its outputs 38 to 41 ps early (above).
* In flat timing, 24 of the 1,380 slice input pins see a transition above
  320 ps at the slow corner (worst 409.4 ps on ``scan_in[2]`` of
  ``u_slice1``), on the top's long nets from the west pins. Neither level's
  sign-off sees them, because the top times the slices through their views,
  and they stand in ``signoff/pending``.
* ``scan_en`` is held by case analysis in every mode and not timed; the test
  interface manual requires it to change only with the clock stopped. No ATPG
  pattern has been generated, so stuck-at coverage is unknown.

.. _closure_signoff.rst: closure_signoff.rst
