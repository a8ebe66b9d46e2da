Slice run 9: DESC_DEPTH 9 and the first passing sign-off
========================================================

Run 9 rebuilt ``fic_slice`` from synthesis at ``DESC_DEPTH`` 9, the depth that
brings the slice nearest the 22,000 cells of the estimate (22,407 synthesized
cells against 21,318 at depth 8). The RTL also carries the counter walk that
wraps while reset is held. The flow and its settings are those of run 8, with
``make gds-slice`` at four threads.

The core grew by one site column to 102.816 x 103.680 um (die 107.136 x
108.0 um), since the floorplan sizes the core for 54% utilization from the
synthesized area. Global route had no overflow, and detailed route ended with
no marker after its fifth pass.

The sign-off command was run in full::

    signoff run signoff/fic_slice.toml --out build/signoff/fic_slice -j 6
    ...
    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
            note: 11109 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  gatesim      25 of 25 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS fic_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The first full run of this layout failed only ``gatesim`` on the final
netlist, in ``bist_stuck``: a BIST run took 6,328 cycles against 5,120 to
5,200. That run raised ``scan_en`` for 200 cycles inside the BIST run. In the
stitched netlist ``scan_en`` shifts every flop, the BIST engines included,
while the RTL only disables its macros, so the step tested RTL-only
behaviour. The bench no longer raises ``scan_en`` in a functional run, and
sign-off sets scan-mode mutants aside by its own rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (depth 8)
     - Run 9 (depth 9)
   * - synthesized cells
     - 21,318
     - 22,407
   * - setup slack, slow (ps)
     - 41.0
     - 37.5
   * - hold slack, fast (ps)
     - 6.2
     - 5.6
   * - mean clock arrival, slow (ps)
     - 161.9
     - 162.3
   * - skew over registers, slow (ps)
     - 25.1
     - 26.8
   * - clock-pin slew, typical (ps)
     - 50.5
     - 52.2
   * - workload power (mW)
     - 30.9
     - 31.3
   * - static IR drop (% of 0.7 V)
     - 0.33
     - 0.33
   * - utilization at sign-off (%)
     - 58
     - 58.5
   * - router markers, deck markers outside stock rules
     - 0, 0
     - 0, 0

Every timing figure through the counter macros rests on their typical-only
view and is an estimate. The deck ran on 36 of the die's 121 windows, as the
command draws them. Flat timing with the top level was not run here.

Run 10: the walk address
------------------------

The four-state reset simulation (``make check-reset-x``) then read unknown
counter words after reset: the wrapping walk address of run 9 starts unknown
in simulation and never resolves. The RTL now clears that address whenever
reset is released, as the register-file walk does, and run 10 rebuilt the
slice from synthesis with it. Synthesis gave 22,251 cells, and the core came
out one site column narrower (102.384 x 103.680 um, die 106.704 x 108.0 um).
The sign-off command passed every check again::

    SIGNOFF PASS fic_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - synthesized cells
     - 22,407
     - 22,251
   * - setup slack, slow (ps)
     - 37.5
     - 42.6
   * - hold slack, fast (ps)
     - 5.6
     - 4.0
   * - mean clock arrival, slow (ps)
     - 162.3
     - 170.8
   * - skew over registers, slow (ps)
     - 26.8
     - 23.9
   * - clock-pin slew, typical (ps)
     - 52.2
     - 48.3
   * - workload power (mW)
     - 31.3
     - 31.4
   * - static IR drop (% of 0.7 V)
     - 0.33
     - 0.42
   * - utilization at sign-off (%)
     - 58.5
     - 58.7

The figures of run 10 were recorded in ``runs/signoff.csv``.
