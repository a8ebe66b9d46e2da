Top run T15: the top on the signed-off slice, and its first full sign-off
=========================================================================

Run T15 rebuilt ``fic_top`` from synthesis on the views of slice run 10, the
slice that passes its own sign-off on the frozen RTL (106.704 x 108.0 um),
with the flow of run T14: a 48.6 um spine target, the trimmed slice abstract
and the register files on the M4 track grid. The die is 226.584 x 270.0 um.
Global route had no overflow (setup +10.2 ps slow, hold +10.1 ps fast), and
detailed route ended with no marker.

The sign-off command was run in full::

    signoff run signoff/fic_top.toml --out build/signoff/fic_top -j 8 --record
    FAIL  slack        51 of 54 items passed
            fail hold/func/FF: -0.000112 ns (at least 0), lnk_tag_clear to tag_clear_reg/D; 1 of 5267 endpoints miss
    OPEN  electrical   16 of 19 items passed
            fail slew/func/SS: 21 pins over; worst input1131/Y 0.4225 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.7324 % (at most 2), 19.1 mV at clkbuf_leaf_35_clk_regs (160.974, 152.55)
            fail drop/VSS: 3.43 % (at most 2), 24 mV at clkbuf_leaf_35_clk_regs (160.974, 152.28)
    OPEN  clocks       12 of 15 items passed
            fail slew/func/TT: 113.97 ps (at most 60), u_source_check.s3_tag[3]_reg/CLK; 96 of 1789 pins over

Equivalence, RTL comparison, gate simulation, crossings, routing, LVS, the
constraints checks, bench, coverage and mutants passed. The project's own
checks on the same layout gave:

.. code-block:: text

   flat func slow: setup 12.7 ps, tns 0.0 ps, hold -5.6 ps
   flat func fast: setup 257.1 ps, tns 0.0 ps, hold 4.6 ps
   flat slow: insertion 387.3 ps (at most 595), skew 84.7 ps (at most 100), 16361 sinks
   flat fast: insertion 213.9 ps (at most 595), skew 38.1 ps (at most 100), 16361 sinks
   fic_top     10896 cells, SLVT     0 (0.0%)
   fic_slice   23620 cells, SLVT   864 (3.7%)
   flat       105376 cells, SLVT 3.3%, at most 32%

Causes and next fixes
---------------------

The hold miss of 0.112 ps is one input path, ``lnk_tag_clear`` to its
register, which has a minimum input delay of 0 and sits by the north pins.
One delay cell inserted by an ECO on the routed database closes it. The flat
hold miss of 5.6 ps at the slow corner comes from the slices' internal hold
paths, which read 4 to 6 ps worse flat than alone, as the slice leaves only
4.0 ps of hold margin at the fast corner. The slice's hold margin must be
raised by that much.

The 21 port buffers over the slew limit drive long nets from the west pins
across the spine's west end, and routing left them unrepaired. The clock slew
of 114 ps at TT is on the leaves of the top's delayed branch, which were built
at the slow corner with long leaf nets. Both want a repair after routing.

The IR drop of 2.73% and 3.43% against the top's 2.0% share lies in the
spine's centre, where the per-source pipeline and its clock leaves draw their
current from M1 rails fed by M7 straps between the register files. Together
with the slice's 0.42% it also breaks the 3% total. The mesh there needs more
straps or a denser M8 and M9 pitch over the spine.

The deck found 40 markers of ``V1.S.3`` (corner-to-corner spacing of V1
cuts) in the spine, on 125 of the die's 621 windows. They are the stacked
M1-to-strap vias that the slice removed in its run 8 by doubling its rails on
M2, which the top's grid does not do yet::

    FAIL  drc          3 of 4 items passed, 880 s
            fail rule/V1.S.3: 40 of 'Min. corner-to-corner spacing between two V1 instances'

None of these was fixed in this run. The items stand in the open list with
their figures. The run ended::

    SIGNOFF FAIL fic_top (not signed off): 23 passed; failed: drc, slack, levels; open: ir, clocks, electrical

``levels`` failed only on a stale open-list row from run T14, which is gone;
the slice's own run under the same GDS and RTL passes. Total power on the
workload is 167.6 mW, four slices of 31.4 mW included.
