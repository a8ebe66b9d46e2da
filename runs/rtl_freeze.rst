RTL freeze
==========

The RTL is frozen at commit ``cd1f54c`` ("Counter walk address cleared
outside reset"). After it, an RTL change needs a reason from a report, a
review or a failing test, and is recorded here.

At the freeze the bench passes at both levels, covers 100% of the RTL's lines
and branches at both levels, and catches 29 of 30 mutants over all modules
and 20 of 20 in control logic at the top (30 of 30 and 20 of 20 at the
slice), with the command's default draw. The slice rebuilt from this RTL
(run 10) passes its whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fic_slice``
     - ``fic_top``
   * - synthesized cells (buffers included)
     - 22,251 at ``DESC_DEPTH`` 9
     - 10,904
   * - estimate
     - 22,000
     - 12,000
   * - outline at 54% utilization
     - core 102.384 x 103.680 um, die 106.704 x 108.0 um
     - die from the slice abstract (run records of the top)

The slice core is sized by the floorplan for 54% utilization of cells, taps
and macros from the synthesized area. It reads 53% after floorplan and
58.7% at sign-off, after the clock tree, hold buffers and repair.

A draw of mutants with ``--seed 2`` caught only 25 of 30 at the top, below
the bar of 26, and 18 of 20 in the slice's control logic. The survivors are
listed in the project's open items with the reason each is believed to be
unobservable at the ports.
