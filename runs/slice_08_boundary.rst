Slice runs 11 and 12: the slice's boundary as the top delivers it, and its hold margin
======================================================================================

Flat timing of top run T15 missed hold at the slow corner in every mode::

    flat func slow: setup 12.7 ps, tns 0.0 ps, hold -5.6 ps

and the slice had signed off (slice run 10) with 4.0 ps of hold at the fast
corner.

Cause
-----

The flat path reports of T15 show that the miss is not inside a slice. The
worst flat hold path at the slow corner is the top's input ``lnk_tag_clear``
to ``tag_clear_reg`` (-5.6 ps), and the next ten are top paths of 15.5 ps
and more. At the fast corner the worst slice path reads 7.1 ps flat, against
4.0 ps in the slice's own sign-off. The top path is closed by the top's ECO
stage (`top_09_eco.rst`_).

The boundary that the top delivers at the slice pins was then measured in
flat timing of T15 (``flow/handoff/slice_budget.tcl``, both corners, each in
a session of its own) and compared with the slice's constraints:

* the clock transition at ``clk`` is 60 to 64 ps at the slow corner. It
  reaches every slice register through the slice's tree and moves the mean
  arrival that the slice's budgets count from by the same amount.
* the earliest input arrivals are 269 ps (spine pins) and 436 ps (link pins)
  after the slice's mean register arrival, where the slice's constraints
  assume 0 ps for hold.
* the top loads the slice outputs with 0.8 to 27.6 fF, where the slice's
  constraints put 2 fF on every output.
* 55 of the 1,380 slice input pins see transitions over 320 ps at the slow
  corner, all on the top's long nets from the west pins, which are the port
  slew misses of T15.

Fix
---

The slice's constraints take the output loads of the top's nets, rounded up
(8 fF on the register port, 25 fF on the descriptor bus, 26 fF on
``scan_out``, 28 fF on ``bist_done`` and ``bist_fail``). The input minimum
delays of 0 ps and the ``BUFx2`` drivers stay, since they are no easier than
what the top delivers for hold. The hold margin of the flow's repair went from
10 to 15 ps, and the new ECO stage repairs the routed slice to 10 ps with
extracted parasitics. The specification derives these figures (section Slice
boundary and hold margin).

Slice run 11 took run 10's placement through repair, global route and
detailed route with the 15 ps margin. Slice run 12 added the output loads:
placement and the repairs gave the same databases as run 11 (the output
buffers already meet slew at 28 fF), so run 12 is run 11's route through the
ECO stage, which changed nothing. Sign-off of slice run 12, without the bench
groups (``--only logic,layout,decks,timing,goals``), passed all 22 groups:

.. list-table::
   :header-rows: 1

   * - Slice run
     - Setup SS
     - Hold FF
     - Hold SS
     - IR VDD, VSS
     - Cell area
   * - 10
     - 42.6 ps
     - 4.0 ps
     -
     - 0.42%, 0.32%
     - 3,384.9 um2
   * - 12
     - 43.3 ps
     - 9.8 ps
     - 41.5 ps
     - 0.42%, 0.32%
     - 3,403.7 um2

.. _top_09_eco.rst: top_09_eco.rst
