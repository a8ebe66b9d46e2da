Monrovia-FIC test interface
===========================

Monrovia-FIC is tested through memory BIST and full scan, both driven from
pins on the west edge of ``fic_top`` within the height of the spine. Each of
the 20 SRAM macros has its own March C- engine behind its wrapper, and all 20
run together at speed on ``clk``, at the core clock period of the grade
(941 ps, or 800 ps in the 1.25 GHz grade). Every flop of both levels except
the unclocked spare flops is an ASAP7 ``SDFHx1`` scan flop, 16,346 in all,
on 72 chains that the flow stitches in the layout. The block has one clock and no clock gates, so the same ``clk``
pin shifts, captures and runs the BIST. The modes are selected by
``scan_en`` and ``bist_en`` as given in the specification, section Modes.

The timing figures in this manual come from the sign-off of top run T31 and
slice run 21 (release 3.3) at 941 ps, and the BIST cycle count from their
bench. The chain figures come from the chain file of top run T31 and slice
run 21, on which the shift simulation also ran, and the ``scan_en`` arrival
from the routed layouts of top run T15 and slice run 10. Instance paths are those of the routed netlists, with ``/`` at
the slice boundary.

Test pins
---------

.. list-table::
   :header-rows: 1
   :widths: 16 6 10 10 18 40

   * - Pin
     - Dir
     - ``func``
     - ``bist``
     - Scan test
     - Function
   * - ``scan_en``
     - in
     - 0
     - 0
     - 1 in shift, 0 in capture
     - Shift enable of every scan flop. It also holds every macro idle.
   * - ``scan_in[71:0]``
     - in
     - any
     - any
     - chain data
     - Input of chain *n* on bit *n*.
   * - ``scan_out[71:0]``
     - out
     - moves
     - moves
     - chain data
     - Output of chain *n* on bit *n*. Each bit is the last flop of its chain
       through a buffer, so it moves with that flop in every mode.
   * - ``bist_en``
     - in
     - 0
     - 1
     - 0
     - Memory BIST mode, registered once before use.
   * - ``bist_start``
     - in
     - 0
     - pulse
     - 0
     - Starts a run. Taken only in a cycle in which ``bist_en`` is also high.
   * - ``bist_done``
     - out
     - 0
     - 0, then 1
     - moves
     - Every engine has finished. Held until reset.
   * - ``bist_fail``
     - out
     - 0
     - valid with ``bist_done``
     - moves
     - At least one macro failed.

The other pins must be held as below while a test runs.

.. list-table::
   :header-rows: 1
   :widths: 28 24 20 28

   * - Pins
     - Memory BIST
     - Scan shift
     - Scan capture
   * - ``clk``
     - period of the grade (941 or 800 ps) or more
     - period of 5.0 ns or more
     - one pulse, or two pulses one period of the grade apart
   * - ``rst_n``
     - high, because a reset ends the run
     - any
     - pattern input
   * - ``lnk_valid``, ``lnk_sop``, ``lnk_data``, ``lnk_tag_clear``
     - low
     - any
     - pattern inputs
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - low, except to read the results
     - any
     - pattern inputs
   * - ``vrd_*``, ``spray_mask``, ``reg_ack``, ``reg_rdata``
     - ``vrd_valid`` low, the register port answers as usual
     - move with the shifted data
     - pattern outputs

During a scan test the verdict bus, the spray mask and the register port
carry arbitrary values, so the reassembly buffer, the sprayer and the register
bus master must ignore them until the reset that follows the test. ``rst_n``,
``bist_en`` and ``bist_start`` reach only the D inputs of the first stage of
the reset synchronizer and of the two BIST control registers, so in a scan
test they are ordinary inputs of the pattern.

Timing
------

The test pins are timed like every other port, against the mean clock
arrival at the block's registers (integration notes, section Connection).
The budgets are the same at both grades, except those of ``scan_in`` and
``scan_out`` in ``func`` and ``bist``. Every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins
     - ``func``
     - ``bist``
     - ``shift`` (5.0 ns)
   * - ``bist_en``, ``bist_start`` (input delay)
     - 470 ps
     - 470 ps
     - 470 ps
   * - ``bist_done``, ``bist_fail`` (output delay)
     - 470 ps
     - 470 ps
     - 470 ps
   * - ``scan_in`` (input delay)
     - 282 ps at 941 ps, 240 ps at 800 ps
     - 282 ps at 941 ps, 240 ps at 800 ps
     - 2,000 ps
   * - ``scan_out`` (output delay)
     - 282 ps at 941 ps, 240 ps at 800 ps
     - 282 ps at 941 ps, 240 ps at 800 ps
     - 2,000 ps
   * - ``scan_en``
     - not timed
     - not timed
     - not timed

In ``func`` and ``bist`` the block's own copy of ``bist_en``, registered
once behind the pin, is held at the mode's value where it enters the slices,
as the slices' constraints hold their ``bist_en`` port. It changes only
between modes, when the steps of Memory BIST are followed, so its paths
through the select of the counter macros' multiplexers are not timed.

The scan budgets are 30% of the period at either end in ``func`` and
``bist`` (282 ps at 941 ps, 240 ps at 800 ps) and 2,000 ps in ``shift``. Shift runs at
200 MHz at both grades, and there a ``scan_in`` bit may change from 0 to
2.0 ns after a rising edge and must then hold until the next one. ``scan_out`` is stable from 3.0 ns after a rising
edge until the next rising edge, which is the window in which the tester
strobes it. The sign-off of top run T31 met these budgets in every mode at
both grades. In ``shift`` no setup path of the mode had less than 309.2 ps
of slack at SS, and no hold path less than 14.2 ps at FF.

``scan_en`` is held constant by case analysis in every mode, so its path to
the SE pins and the macro enables is not timed. It must change only while
``clk`` is stopped, with at least one shift period (5.0 ns) before the next
rising edge. A flat timing session on the routed netlists and parasitics of
runs T15 and 10 put its latest SE pin 2,148 ps after the port at SS
(``u_slice3/g_link[3].u_rx.beat_data[38]_reg``), at the end of a path of 17
buffers, 13 of them in a chain inside the slice.

Capture with ``scan_en`` low is timed by ``func``, so a transition pattern
can launch and capture with two pulses of ``clk`` one period of the grade
apart (941 or 800 ps). Launch on shift cannot be used, because ``scan_en``
is not timed.

Memory BIST
-----------

The engines, their March C- elements and their cycle count are described in
the specification, section Memory BIST. A run takes 5,128 cycles from the
first cycle in which ``bist_start`` is high to the first cycle in which
``bist_done`` is high (the bench run +test=bist, top run T31 sign-off),
against a bound of 8,000. The count is the same at both grades. A test
controller runs it as follows:

1. Hold ``scan_en`` low. Hold ``rst_n`` low for at least 320 cycles with
   ``clk`` running (interface manual, section Reset), then release it.
2. ``bist_en`` and ``bist_start`` are taken from cycle *n* + 3 after a
   reset, where edge *n* is the first rising edge of ``clk`` at which
   ``rst_n`` is high (interface manual, section Reset), so a ``bist_start``
   held high through the reset, with ``bist_en`` high, starts the run in that
   cycle.
3. Raise ``bist_en`` and keep it high until the results have been read. Hold
   the link inputs low.
4. Raise ``bist_start`` for at least one cycle, in or after the cycle in which
   ``bist_en`` rises. It may stay high, because a finished run does not
   restart.
5. Wait for ``bist_done``. A run that has not finished within the bound is a
   failure.
6. Sample ``bist_fail`` while ``bist_done`` is high. Read ``BIST_FAIL`` through
   the register port to find the failing macros.
7. Lower ``bist_start`` and ``bist_en``, then apply a full reset before
   traffic. The run leaves test patterns in the macros, and the reset clears
   them together with the results.

``scan_en`` must stay low for the whole run. In the stitched netlist a high
``scan_en`` shifts the engines' own registers and holds every macro idle, so
the result of such a run means nothing.

Results
~~~~~~~

The results are top-level registers (``reg_addr[15:14]`` = 0), answered
within 4 cycles like any other (interface manual, section Register port).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Address
     - Name
     - Contents
   * - 0x0001
     - ``STATUS``
     - [0] BIST done and [1] BIST fail, as on the pins
   * - 0x0004
     - ``BIST_FAIL``
     - [19:0] one bit per macro, 1 = failed

Each engine's fail bit is sticky, and ``BIST_FAIL`` follows the 20 of them
during the run, so it is final only while ``bist_done`` is high.
``bist_fail`` is their OR, taken once every engine has finished. The bits
name the macros below.

===  ======================  =======================================  ======================================
Bit  Macro                   Instance                                 Contents
===  ======================  =======================================  ======================================
0    ``fakeram_256x64``      ``u_slice0/g_link[0].u_sram.u_macro``    counters of link 0
1    ``fakeram_256x64``      ``u_slice0/g_link[1].u_sram.u_macro``    counters of link 1
2    ``fakeram_256x64``      ``u_slice0/g_link[2].u_sram.u_macro``    counters of link 2
3    ``fakeram_256x64``      ``u_slice0/g_link[3].u_sram.u_macro``    counters of link 3
4    ``fakeram_256x64``      ``u_slice1/g_link[0].u_sram.u_macro``    counters of link 4
5    ``fakeram_256x64``      ``u_slice1/g_link[1].u_sram.u_macro``    counters of link 5
6    ``fakeram_256x64``      ``u_slice1/g_link[2].u_sram.u_macro``    counters of link 6
7    ``fakeram_256x64``      ``u_slice1/g_link[3].u_sram.u_macro``    counters of link 7
8    ``fakeram_256x64``      ``u_slice2/g_link[0].u_sram.u_macro``    counters of link 8
9    ``fakeram_256x64``      ``u_slice2/g_link[1].u_sram.u_macro``    counters of link 9
10   ``fakeram_256x64``      ``u_slice2/g_link[2].u_sram.u_macro``    counters of link 10
11   ``fakeram_256x64``      ``u_slice2/g_link[3].u_sram.u_macro``    counters of link 11
12   ``fakeram_256x64``      ``u_slice3/g_link[0].u_sram.u_macro``    counters of link 12
13   ``fakeram_256x64``      ``u_slice3/g_link[1].u_sram.u_macro``    counters of link 13
14   ``fakeram_256x64``      ``u_slice3/g_link[2].u_sram.u_macro``    counters of link 14
15   ``fakeram_256x64``      ``u_slice3/g_link[3].u_sram.u_macro``    counters of link 15
16   ``fakeregfile_128x64``  ``u_source_check.g_rf[0].u_rf.u_macro``  ``RF0``, windows of sources 0 to 127
17   ``fakeregfile_128x64``  ``u_source_check.g_rf[1].u_rf.u_macro``  ``RF1``, windows of sources 128 to 255
18   ``fakeregfile_128x64``  ``u_source_check.g_rf[2].u_rf.u_macro``  ``RF2``, states of sources 0 to 127
19   ``fakeregfile_128x64``  ``u_source_check.g_rf[3].u_rf.u_macro``  ``RF3``, states of sources 128 to 255
===  ======================  =======================================  ======================================

While ``bist_en`` is high, link beats are ignored, counter words read 0 and
ignore writes, and snapshot writes are dropped. Other registers work as usual
(interface manual, section Memory BIST).

Reset during a run
~~~~~~~~~~~~~~~~~~

A reset stops a run wherever it is, and nothing of it survives. Within 5
cycles of ``rst_n`` falling, the registered ``bist_en`` and ``bist_start``,
``bist_done``, ``bist_fail`` and ``BIST_FAIL`` are cleared, and every engine
returns to idle with its fail bit cleared. The macro multiplexers then select
the functional side, and the clearing walk writes zero to every word while
reset is held, so a full reset clears every macro, as it does at any other
time. After the release, a new run starts from its first element as soon as
``bist_en`` and ``bist_start`` are both high again. Both are taken from
cycle *n* + 3 after a reset, once the walk has made its last write, so a
``bist_start`` held high through the reset starts the run in that cycle. ``make bench-long`` applies ``rst_n`` at
every cycle offset of a BIST run (specification, section Verification).

Scan
----

The flow swaps every flop for its ``SDFH`` twin at placement and stitches the
chains by location (specification, section Scan). Chains 16\ *k* to
16\ *k*\ +15 lie in ``u_slice``\ *k*, where chain 16\ *k*\ +\ *j* is the
slice's own chain *j* on its ports ``scan_in[j]`` and ``scan_out[j]``. Chains
64 to 71 lie in the top level. The four slices are one netlist, so their
chains hold the same cells in the same order. Between its pins a chain holds
only scan flops and non-inverting buffers (hold and port buffers). It has no
inverter, and no lockup latch, because every chain stays inside one level on
one clock tree and its shift paths are timed like any other.

Every slice chain has 227 or 228 flops and every top chain 224 to 226, as
traced by ``make handoff-chains`` on the routed netlists of top run T31 and
slice run 21. A full load therefore takes 228 shift cycles, or 1.14 us at
200 MHz. The table below is generated from that chain file by
``scripts/chain_table.py``.

.. chain table, generated by scripts/chain_table.py from the hand-off chain file

=====  ===============  ================  =========  ============  ===========  =====  ============
Chain  Input            Output            Level      Instance      Slice chain  Flops  Polarity
=====  ===============  ================  =========  ============  ===========  =====  ============
0      ``scan_in[0]``   ``scan_out[0]``   partition  ``u_slice0``  0            228    noninverting
1      ``scan_in[1]``   ``scan_out[1]``   partition  ``u_slice0``  1            228    noninverting
2      ``scan_in[2]``   ``scan_out[2]``   partition  ``u_slice0``  2            228    noninverting
3      ``scan_in[3]``   ``scan_out[3]``   partition  ``u_slice0``  3            228    noninverting
4      ``scan_in[4]``   ``scan_out[4]``   partition  ``u_slice0``  4            227    inverting
5      ``scan_in[5]``   ``scan_out[5]``   partition  ``u_slice0``  5            227    inverting
6      ``scan_in[6]``   ``scan_out[6]``   partition  ``u_slice0``  6            227    inverting
7      ``scan_in[7]``   ``scan_out[7]``   partition  ``u_slice0``  7            227    inverting
8      ``scan_in[8]``   ``scan_out[8]``   partition  ``u_slice0``  8            227    inverting
9      ``scan_in[9]``   ``scan_out[9]``   partition  ``u_slice0``  9            227    inverting
10     ``scan_in[10]``  ``scan_out[10]``  partition  ``u_slice0``  10           227    inverting
11     ``scan_in[11]``  ``scan_out[11]``  partition  ``u_slice0``  11           227    inverting
12     ``scan_in[12]``  ``scan_out[12]``  partition  ``u_slice0``  12           227    inverting
13     ``scan_in[13]``  ``scan_out[13]``  partition  ``u_slice0``  13           227    inverting
14     ``scan_in[14]``  ``scan_out[14]``  partition  ``u_slice0``  14           227    inverting
15     ``scan_in[15]``  ``scan_out[15]``  partition  ``u_slice0``  15           227    inverting
16     ``scan_in[16]``  ``scan_out[16]``  partition  ``u_slice1``  0            228    noninverting
17     ``scan_in[17]``  ``scan_out[17]``  partition  ``u_slice1``  1            228    noninverting
18     ``scan_in[18]``  ``scan_out[18]``  partition  ``u_slice1``  2            228    noninverting
19     ``scan_in[19]``  ``scan_out[19]``  partition  ``u_slice1``  3            228    noninverting
20     ``scan_in[20]``  ``scan_out[20]``  partition  ``u_slice1``  4            227    inverting
21     ``scan_in[21]``  ``scan_out[21]``  partition  ``u_slice1``  5            227    inverting
22     ``scan_in[22]``  ``scan_out[22]``  partition  ``u_slice1``  6            227    inverting
23     ``scan_in[23]``  ``scan_out[23]``  partition  ``u_slice1``  7            227    inverting
24     ``scan_in[24]``  ``scan_out[24]``  partition  ``u_slice1``  8            227    inverting
25     ``scan_in[25]``  ``scan_out[25]``  partition  ``u_slice1``  9            227    inverting
26     ``scan_in[26]``  ``scan_out[26]``  partition  ``u_slice1``  10           227    inverting
27     ``scan_in[27]``  ``scan_out[27]``  partition  ``u_slice1``  11           227    inverting
28     ``scan_in[28]``  ``scan_out[28]``  partition  ``u_slice1``  12           227    inverting
29     ``scan_in[29]``  ``scan_out[29]``  partition  ``u_slice1``  13           227    inverting
30     ``scan_in[30]``  ``scan_out[30]``  partition  ``u_slice1``  14           227    inverting
31     ``scan_in[31]``  ``scan_out[31]``  partition  ``u_slice1``  15           227    inverting
32     ``scan_in[32]``  ``scan_out[32]``  partition  ``u_slice2``  0            228    noninverting
33     ``scan_in[33]``  ``scan_out[33]``  partition  ``u_slice2``  1            228    noninverting
34     ``scan_in[34]``  ``scan_out[34]``  partition  ``u_slice2``  2            228    noninverting
35     ``scan_in[35]``  ``scan_out[35]``  partition  ``u_slice2``  3            228    noninverting
36     ``scan_in[36]``  ``scan_out[36]``  partition  ``u_slice2``  4            227    inverting
37     ``scan_in[37]``  ``scan_out[37]``  partition  ``u_slice2``  5            227    inverting
38     ``scan_in[38]``  ``scan_out[38]``  partition  ``u_slice2``  6            227    inverting
39     ``scan_in[39]``  ``scan_out[39]``  partition  ``u_slice2``  7            227    inverting
40     ``scan_in[40]``  ``scan_out[40]``  partition  ``u_slice2``  8            227    inverting
41     ``scan_in[41]``  ``scan_out[41]``  partition  ``u_slice2``  9            227    inverting
42     ``scan_in[42]``  ``scan_out[42]``  partition  ``u_slice2``  10           227    inverting
43     ``scan_in[43]``  ``scan_out[43]``  partition  ``u_slice2``  11           227    inverting
44     ``scan_in[44]``  ``scan_out[44]``  partition  ``u_slice2``  12           227    inverting
45     ``scan_in[45]``  ``scan_out[45]``  partition  ``u_slice2``  13           227    inverting
46     ``scan_in[46]``  ``scan_out[46]``  partition  ``u_slice2``  14           227    inverting
47     ``scan_in[47]``  ``scan_out[47]``  partition  ``u_slice2``  15           227    inverting
48     ``scan_in[48]``  ``scan_out[48]``  partition  ``u_slice3``  0            228    noninverting
49     ``scan_in[49]``  ``scan_out[49]``  partition  ``u_slice3``  1            228    noninverting
50     ``scan_in[50]``  ``scan_out[50]``  partition  ``u_slice3``  2            228    noninverting
51     ``scan_in[51]``  ``scan_out[51]``  partition  ``u_slice3``  3            228    noninverting
52     ``scan_in[52]``  ``scan_out[52]``  partition  ``u_slice3``  4            227    inverting
53     ``scan_in[53]``  ``scan_out[53]``  partition  ``u_slice3``  5            227    inverting
54     ``scan_in[54]``  ``scan_out[54]``  partition  ``u_slice3``  6            227    inverting
55     ``scan_in[55]``  ``scan_out[55]``  partition  ``u_slice3``  7            227    inverting
56     ``scan_in[56]``  ``scan_out[56]``  partition  ``u_slice3``  8            227    inverting
57     ``scan_in[57]``  ``scan_out[57]``  partition  ``u_slice3``  9            227    inverting
58     ``scan_in[58]``  ``scan_out[58]``  partition  ``u_slice3``  10           227    inverting
59     ``scan_in[59]``  ``scan_out[59]``  partition  ``u_slice3``  11           227    inverting
60     ``scan_in[60]``  ``scan_out[60]``  partition  ``u_slice3``  12           227    inverting
61     ``scan_in[61]``  ``scan_out[61]``  partition  ``u_slice3``  13           227    inverting
62     ``scan_in[62]``  ``scan_out[62]``  partition  ``u_slice3``  14           227    inverting
63     ``scan_in[63]``  ``scan_out[63]``  partition  ``u_slice3``  15           227    inverting
64     ``scan_in[64]``  ``scan_out[64]``  top        ``fic_top``   none         225    inverting
65     ``scan_in[65]``  ``scan_out[65]``  top        ``fic_top``   none         225    inverting
66     ``scan_in[66]``  ``scan_out[66]``  top        ``fic_top``   none         225    inverting
67     ``scan_in[67]``  ``scan_out[67]``  top        ``fic_top``   none         224    noninverting
68     ``scan_in[68]``  ``scan_out[68]``  top        ``fic_top``   none         226    noninverting
69     ``scan_in[69]``  ``scan_out[69]``  top        ``fic_top``   none         225    inverting
70     ``scan_in[70]``  ``scan_out[70]``  top        ``fic_top``   none         226    noninverting
71     ``scan_in[71]``  ``scan_out[71]``  top        ``fic_top``   none         226    noninverting
=====  ===============  ================  =========  ============  ===========  =====  ============

.. end of chain table

Shift and capture
~~~~~~~~~~~~~~~~~

1. Stop ``clk``. Hold ``bist_en`` low and raise ``scan_en``.
2. Shift 227 cycles at up to 200 MHz. A chain of *L* flops takes 227 − *L*
   padding bits first, which fall out at ``scan_out``. The response of the
   previous pattern leaves on ``scan_out`` in the same cycles.
3. Stop ``clk`` and lower ``scan_en``. Apply the pattern's values on the
   functional inputs.
4. Capture with one rising edge of ``clk``, or with two rising edges one
   period of the grade apart (941 or 800 ps) for an at-speed pattern.
5. Stop ``clk``, raise ``scan_en``, and continue at step 2 with the next
   pattern.
6. After the last response, lower ``scan_en`` and apply a full reset before
   traffic, because capture cycles can write the macros and leave every
   pipeline in an arbitrary state.

The block has no clock gates, so every flop is clocked in every shift cycle.
``scan_en`` holds the chip enable of every counter macro and the read and
write enables of every register file inactive, so no macro is read or
written during shift and each keeps its contents and its read data. This
gating sits in the enable logic ahead of the BIST multiplexer and wins over
``bist_en``. In capture, ``scan_en`` is low and the macros follow the
functional logic, so a capture cycle can write a word. Each macro's read data
reaches only registers, through buffers at most, so a pattern tool that does
not model the macros must take those registers as unknown after a capture.
Synchronous resets act through D, which SE bypasses, so ``rst_n`` may be at
either level during shift.

Polarity
~~~~~~~~

An ``SDFH`` flop takes the bit at its SI and drives it inverted on QN, its
only output, so every stage of a chain inverts. The flop at position *k*,
counted from 1 at ``scan_in``, therefore drives on QN the bit that it took
from ``scan_in`` inverted when *k* is odd and true when *k* is even. A chain
of odd length returns its input inverted at ``scan_out``. Chains 0 to 66
invert and chains 67 to 71 do not. For a pattern this means:

* To give the QN of the flop at position *k* the value *v*, shift in *v*
  inverted when *k* is odd and *v* itself when *k* is even. The bit shifted
  in first ends at position *L*.
* After a capture, ``scan_out`` shows the QN of the flop at position *L*
  before the first shift. After *s* shifts it shows the QN of the flop at
  position *L* − *s*, inverted when *s* is odd.

The chain file gives this sense for every cell, so a pattern tool that reads
it needs no rule of its own.

Chain file
----------

``make handoff-chains`` writes ``build/handoff/fic_top.chains``. It reads the
routed netlist of the top and the top's copy of the routed slice netlist, and
follows every chain through the connectivity from ``scan_in`` through SI and
QN of each flop, through any buffer, inverter or latch on the way, and into
and out of a slice instance, to ``scan_out``. No file is written, and the
target fails, when:

* a chain cannot be followed from end to end, or reaches another
  ``scan_out`` than its own,
* an SE pin on a chain is not driven from ``scan_en`` through buffers,
* a scan flop of either level is on no chain,
* a chain leaves the level that it belongs to,
* a chain's length or polarity differs from the chain report that the flow
  wrote when it stitched the chains,
* the slice's own build holds another netlist than the one that the top was
  built with, because its chain report would then describe another slice.

``make handoff-chains-fault`` leaves one SI of the slice netlist open and
requires the generator to stop at the chain that it cannot follow.

Lines that begin with ``#`` are comments. The line ``chains 72`` gives the
count. Each chain opens with a header and closes with ``end``::

   chain 0 scan_in[0] scan_out[0] level u_slice0 flops 227 inverting
      - buffer   input1119 BUFx2_ASAP7_75t_R noninverting true
      - buffer   u_slice0/hold4375 BUFx2_ASAP7_75t_R noninverting true
      - buffer   u_slice0/hold3918 BUFx2_ASAP7_75t_R noninverting true
      1 flop     u_slice0/g_link[0].u_mbist.read_data[17]_reg SDFHx1_ASAP7_75t_R inverting inverted
      2 flop     u_slice0/g_link[0].u_mbist.read_data[21]_reg SDFHx1_ASAP7_75t_R inverting true

The header gives the chain, its pins, its level (a slice instance or
``top``), its number of flops and its polarity from end to end. Between header
and ``end`` there is one line per cell in shift order, from ``scan_in`` to
``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Field
     - Contents
   * - 1
     - Position of a flop on its chain, from 1 at ``scan_in``, or ``-`` for
       any other cell
   * - 2
     - ``flop``, ``buffer``, ``inverter`` or ``latch``
   * - 3
     - Instance path. Inside a slice it is the slice instance, ``/`` and the
       cell's name in the slice netlist. Brackets and dots belong to the flat
       name, which the netlists write as an escaped identifier.
   * - 4
     - Library cell
   * - 5
     - ``inverting`` or ``noninverting``, from the cell's scan input to its
       output
   * - 6
     - ``true`` or ``inverted``, the value at the cell's output against the
       bit shifted in at ``scan_in``

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Check
     - Result
     - Run
   * - Chain trace of the routed netlists (``make handoff-chains``)
     - 72 chains, 16,346 flops, longest 228, lengths and polarities as in
       the chain reports
     - T31 and 21
   * - Shift simulation of the routed netlists of both levels through all 72
       chains, with the project's shift testbench (``make check-scan``)
     - all shifted, lengths and polarities as in the chain file
     - T31 and 21
   * - Bench run +test=bist
     - 5,128 cycles, no macro failed
     - T31 sign-off
   * - Bench run +test=bist_stuck, faults planted in random macros
     - ``BIST_FAIL`` names exactly the faulty macros
     - T31 sign-off
   * - Timing of the ``bist`` and ``shift`` modes
     - met at SS, TT and FF, ``bist_en`` and ``bist_start`` timed at 470 ps
     - T31 sign-off

``make bench-long`` applies ``rst_n`` at every cycle offset of a BIST run
and checks the restart (specification, section Verification). No scan pattern has been
generated or simulated through a capture cycle, because the project has no
pattern tool, so the fault coverage is not known. The ``scan_en`` arrival
above is a single flat measurement at SS and is not checked by any target.
