ECO stage after routing: port slew and the last hold misses
===========================================================

Top run T15 left two classes of misses that only show with extracted
parasitics::

    fail hold/func/FF: -0.000112 ns (at least 0), lnk_tag_clear to tag_clear_reg/D; 1 of 5267 endpoints miss
    fail slew/func/SS: 21 pins over; worst input1131/Y 0.4225 ns (at most 0.32)

and flat timing over both levels missed hold by 5.6 ps at the slow corner.

Cause
-----

The 21 slew misses are input port buffers on the west edge, which drive long
nets into the spine. The flow repairs slew at placement and at global route,
on estimated parasitics, and the detailed routes of these nets came out
longer. The hold miss at the fast corner and the flat miss are one path, the
``lnk_tag_clear`` port to ``tag_clear_reg``. Its minimum input delay of 0 ps
counts from the mean register arrival, and the flow's hold repair at 10 ps on
global-route parasitics left it at 0 after extraction. Flat timing counts the
same budget from the mean arrival over both levels, so there the path read
-5.6 ps. The flat run's worst hold path inside a slice was 7.1 ps at the fast
corner, against 4.0 ps in the slice's own sign-off, so no slice path missed.
The T15 record read the flat miss as a slice path, which was wrong.

Fix
---

A new stage, ``flow/scripts/eco.tcl`` (``make eco-slice``, ``make eco-top``),
runs at both levels between detailed route and the final database:

* extraction of the routed database, read at both corners,
* ``repair_design`` with a slew and capacitance margin (25% at the top, 10%
  in the slice),
* ``repair_timing -hold`` with the kit's delay cells to 15 ps at the top
  and 10 ps in the slice,
* legalization of the new and resized cells only, with every other cell
  locked,
* and, when any net changed, a new detailed route of every signal net on its
  global route.

The detailed router cannot route a few changed nets beside the old wires. On
T15 it routed every guide again on top of them and reached 265,330 markers
in its first pass, so that attempt was stopped. With every signal wire
removed first it routed clean. When nothing changes, the routed database is
kept as it is, because ending the incremental global route still dropped
detailed wires of nets that it had rerouted (slice run 12 read 1.9 ps of
hold where the unchanged layout had 9.8 ps, and sign-off's ``routing`` check
failed on it).

Tried on the routed database of T15 (flow figures, both corners with the
flow's extraction):

.. list-table::
   :header-rows: 1

   * - T15
     - Setup SS
     - Hold SS
     - Hold FF
     - Slew misses
   * - before the ECO
     - 28.7 ps
     - 8.4 ps
     - -0.3 ps
     - 33 (flow's count)
   * - after (10% slew margin)
     - 29.1 ps
     - 12.0 ps
     - 13.7 ps
     - 2, by 8.9 and 7.2 ps

The ECO added 56 hold buffers and 4 slew buffers, resized 19 cells and
changed 156 nets, and the new detailed route ended with no marker. Two slew
misses remained after the new route, so the top's margin was raised to 25%.

In run T16 the stage found 38 slew misses and 65 hold endpoints under 15 ps
after routing (setup 20.2 ps, hold 3.8 ps at the fast corner, the flow's
extraction), added 66 cells and changed 207 nets. The new detailed route ended
with no marker. Sign-off of T16 (without the bench groups) then read:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
           pass slew/func/SS: 0 pins over; worst _10093_/Y 0.2746 ns (at most 0.32)
   PASS  slack        54 of 54 items passed
           pass setup/func/SS: 0.023229 ns (at least 0)
           pass hold/func/FF: 0.01442 ns (at least 0), u_streak.clear[7]_reg/QN to u_streak.streak[56]_reg/SI

The first attempt of T16's ECO stopped after its detailed route with ``invalid
command name "eco_drc.rpt"``, which did not happen on T15 without the
router's per-iteration DRC reports, so the stage writes only the final
report.
