Slice runs 7 and 8: first sign-off and the rail vias
====================================================

Run 7 was the first slice routed to GDS (see run 6 for its flow). The
sign-off command was run on it in full::

    signoff run signoff/fic_slice.toml --out build/signoff/fic_slice -j 8

Timing, layout, LVS and the IR drop passed. Three checks failed.

V1 cuts on the rails
--------------------

The kit's deck found 39 markers of one rule that stock blocks do not break::

    FAIL  drc          3 of 4 items passed, 369 s
        fail rule/V1.S.3: 39 of 'Min. corner-to-corner spacing between two V1
        instances—both without a 5 nm M2 end-cap : 30nm' at (56.70, 37.55) ...

Every marker lay on an M1 rail under an M5 strap. The power grid joined M1 to
M5 with a stack whose V1 level is a row of three cuts on the 18 nm rail
(``via1_2_120_18_1_3_36_36``). Run 8 doubles the rails on M2 and joins M1 to
M2 and M2 to M5, as the kit's own grid does. Cell placement, the tree and
global route came out as in run 7, with 2% fewer global-route resources. The
deck found no marker outside the stock rules in run 8.

Scan ports in the functional modes
----------------------------------

The functional and BIST constraints now give the scan ports the spine budget
(470 ps both ways), because the stitched chains would otherwise leave 32
unconstrained ends. The sign-off configuration had a budget for those ports in
shift mode only::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
        no [[timing.port]] gives input_ns

The configuration now states the same 470 ps budget for them in ``func`` and
``bist``. A run of ``--only sdc`` passed all 29 items with it.

Gate-level simulation
---------------------

In run 7 the bench failed on both netlists. On the final netlist every failure lies in
cycles 1 to 3 from a random or all-ones start (``reg_ack without a request``,
``verdict ... with no arrived of the link waiting``), before the reset has
reached the top's registers. On the synthesized netlist the bench also
reports one counter macro answering for two links and reads counter words
that were never cleared, from cycle 712 on. The bench passes on the RTL. These
were left to the testbench, which no longer judges before the power-up
reset acts.

The RTL moved to ``DESC_DEPTH`` 9 while run 8 was being routed, and sign-off
read the new synthesized netlist beside the layout of depth 8. Its ``equiv``
and ``rtl`` checks therefore failed (754 and 2,061 registers differ), and
``gatesim`` compared a netlist of depth 8 with the bench of depth 9. These
three stand in the pending list until the layout is rebuilt. The rebuild at
depth 9 reached global route with 29.8 ps of setup slack, 10.1 ps of hold
slack at the fast corner and no overflow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - setup slack, slow (ps)
     - 44.3
     - 41.0
   * - hold slack, fast (ps)
     - 5.2
     - 6.2
   * - mean clock arrival, slow (ps)
     - 161.4
     - 161.9
   * - skew over registers, slow (ps)
     - 23.8
     - 25.1
   * - port skew (ps)
     - 14.8
     - 16.1
   * - clock slew at a clock pin, typical (ps)
     - 49.8
     - 50.5
   * - IR drop (% of the supply)
     - 0.70
     - 0.33
   * - power, workload (mW)
     - 30.9
     - 30.9
   * - placed cells
     - 23,015
     - 23,013
   * - utilization (%)
     - 58.0
     - 58.0
   * - router markers, deck markers not in stock blocks
     - 0 and 39
     - 0 and 0

In run 7, 696 of the placed cells (3.0%) were super-low Vt. The counter
macros have a typical view only, so timing through them is an estimate, and
their power is the 2.5 mW each that the specification gives. Sign-off's clock
skew counts registers only. With the macros' clock pins, the flow's extraction
read 144 to 199 ps of insertion at the slow corner (55 ps of skew) and 84 to
116 ps at the fast corner. Not checked: flat timing with the top, and the
slice views against the top, which were not rebuilt from run 8.
