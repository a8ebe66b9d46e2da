Monrovia-FIC integration notes
==============================

Monrovia-FIC is the cell integrity and misordering checker of the line card's
fabric interface. It is delivered as one hard block, ``fic_top``, built in
ASAP7 for a 1.0625 GHz core clock (941 ps). It contains four hardened
partitions of ``fic_slice`` (``u_slice0`` to ``u_slice3``), each serving four
fabric links. The block taps the sixteen links on their way into the
reassembly buffer, returns one verdict for every cell to the reassembly
buffer, and drives the spray mask of the sprayer. Ports, registers and the
rules seen at them are given in the interface manual. This manual covers what
the chip needs to place, connect, time, power and test the block.

Connection
----------

The block has one clock and one reset, and every other port is synchronous
to ``clk``. Neither the links nor the verdict bus has backpressure.

.. list-table::
   :header-rows: 1
   :widths: 26 8 22 14 30

   * - Ports
     - Edge
     - Peer
     - Budget
     - Interface manual
   * - ``clk``
     - north
     - chip clock tree
     - 941 ps period
     - Top-level ports
   * - ``rst_n``
     - west
     - chip reset controller
     - asynchronous
     - Reset
   * - ``lnk_valid``, ``lnk_sop``, ``lnk_data``
     - north, south
     - fabric links
     - 380 ps input
     - Framing
   * - ``lnk_tag_clear``
     - north
     - reassembly buffer register
     - 380 ps input
     - Cell tags
   * - ``vrd_valid``, ``vrd_link``, ``vrd_tag``, ``vrd_code``
     - east
     - reassembly buffer
     - 420 ps output
     - Verdicts, Latency
   * - ``spray_mask``
     - west
     - sprayer
     - 515 ps output
     - Streaks and the spray mask
   * - ``reg_*``
     - west
     - chip register bus
     - 470 ps both ways
     - Register port
   * - ``bist_*``, ``scan_*``
     - west
     - test controller
     - see `Test pins`_
     - Memory BIST, Scan

Input and output delays count from the mean clock arrival at the block's
registers and have a minimum of 0 ps. The block's registers are clocked about
500 ps after ``clk`` at the slow corner, and never more than 595 ps after it
at any corner. The reassembly buffer, the sprayer and the register bus master
must be clocked from the chip tree with the same latency, so that the budgets
above hold at both ends.

Clock
~~~~~

``clk`` enters at the north edge in the channel between ``u_slice0`` and
``u_slice1`` and runs down that channel to the root buffer at the centre of
the spine. It must run at no more than 1.0625 GHz in ``func`` and ``bist``
and no more than 200 MHz in ``shift``. The block has no clock gates and no
other clock.

Reset
~~~~~

``rst_n`` is active low and may be asserted and released at any time relative
to ``clk``, because the block synchronizes it in two stages. It must be held
low for at least 320 cycles of ``clk`` with the clock running, which covers
the 256-word clearing walk of the counter macros (specification, section
Reset). While reset is applied, and for at most 4 cycles after its release,
``vrd_valid`` and ``reg_ack`` are low and ``spray_mask`` is all ones. No
register request is acknowledged until the walk has finished, so the register
bus master must not time out a request in this period. A cell that was open on
a link when reset was applied gets no verdict.

Cell tags
~~~~~~~~~

``lnk_tag_clear`` comes from a register of the reassembly buffer and is timed
like the links. The block registers it once and hands it to each slice
aligned with the link beats of the same cycle. The reassembly buffer must
raise it for at least one cycle after every reset of either block, so that
both sides number the cells of each link from 0. It may be raised at any other
time to realign the counts.

Verdicts and spray mask
~~~~~~~~~~~~~~~~~~~~~~~

The verdict bus carries at most one verdict per cycle and has no ready
signal, so the reassembly buffer must take ``vrd_*`` in every cycle in which
``vrd_valid`` is high. Without contention a verdict is on the pins 10 cycles
after the last beat of its cell, against a bound of 11 cycles. When cells
meet at the merges a verdict can come later. A descriptor that finds its
queue full is dropped, and its cell gets no verdict, which the reassembly
buffer sees as a skipped tag.

``spray_mask`` is driven straight from a register placed beside its pins. A
bit that a verdict clears is low 11 cycles after the last beat of the cell,
against a bound of 13 cycles. The 515 ps output delay allows for the sprayer
being the far neighbour on the chip.

Register port
~~~~~~~~~~~~~

The register port is a held request with a one-cycle acknowledge, and one
request is served at a time. Top-level registers answer within 4 cycles and
slice registers within 8. A counter access under full traffic can take up to
40 cycles, so the bus master must allow at least that before it flags a
timeout.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/``. It takes the
routed databases as they stand: the top from ``build/fic_top/`` and the slice
that the top was built with from ``build/fic_top/slice_views/``. It never
rebuilds a level, so both levels and the flat SPEF of ``make
check-flat-timing`` must exist first, as ``make signoff`` leaves them. Before
any view is written, the target checks that the top's database is complete,
that the top's copy of the slice views still matches its checksums, and that
``build/fic_slice/`` still holds that slice. A failed step or a missing file
fails the target. Each file is a make target of its own, for example
``make build/handoff/fic_top_slow.lib``.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - View
     - Files
     - Source
   * - GDS
     - ``fic_top.gds``, ``fic_slice.gds``
     - the top's ``8_final.gds``, which contains the slice layout, and the
       slice layout merged into it
   * - LEF abstract
     - ``fic_top.lef``, ``fic_slice.lef``
     - the top's abstract written from its ``8_final.odb``, and the trimmed
       slice abstract with which the top was placed and routed
   * - Liberty
     - ``fic_top_slow.lib``, ``fic_top_fast.lib``, ``fic_top_typical.lib``,
       and the same for ``fic_slice``
     - written from ``8_final.odb`` and ``8_final.spef`` with the ``func``
       constraints, one OpenROAD session per corner
   * - Netlist with scan
     - ``fic_top.v``, ``fic_slice.v``
     - ``8_final.v``, routed, with the stitched chains
   * - Netlist without scan
     - ``fic_top_noscan.v``, ``fic_slice_noscan.v``
     - ``1_synth.v``, the synthesized netlist
   * - SPEF
     - ``fic_top.spef``, ``fic_slice.spef``
     - ``8_final.spef``, for both corners
   * - SDC
     - ``fic_top.func.sdc``, ``fic_top.bist.sdc``, ``fic_top.shift.sdc``
     - each mode's constraints, written as plain SDC from ``8_final.odb``
   * - Slice budget
     - ``fic_slice.budget.slow.sdc``, ``fic_slice.budget.fast.sdc``,
       ``fic_slice.budget.sdc``, ``fic_slice.budget.txt``
     - flat timing of both routed netlists and the merged SPEF, in ``func``
   * - Scan chains
     - ``fic_top.chains``
     - ``make handoff-chains``, from both routed netlists

The netlist without scan is the synthesized netlist, before the flow replaces
its flops with scan flops at placement. It has no chains (``scan_out`` is tied
low), no clock tree and none of the later buffering and repair, so it serves
equivalence checking and simulation but not timing.

The kit has one set of extraction rules. The flow therefore extracts each
level once, and the slow and fast analyses read the same parasitics from one
SPEF per level.

The Liberty views are written without driving cells, because
``write_timing_model`` adds a driving cell's delay to every arc. Their arcs
start from an ideal edge at ``clk``. Setup and hold are single values, and
clock to output depends on the load alone, so the views do not see the
transition of the clock or of an input at the pins.

The mode SDC counts port delays from the clock pin of the register nearest
the block's mean clock arrival (``-reference_pin``), as the flow's constraints
do. It therefore applies to the block's netlist and not to its Liberty view,
which has no such pin.

Slice budget
~~~~~~~~~~~~

The slice budget gives the boundary of ``fic_slice`` as the top delivers it in
``func``, at every slice pin and worst over the four slices: input and output
delays, the source latency and transition of the clock at ``clk``, the
transition at each input and the load on each output. The delays exclude
clock uncertainty, which the slice's own constraints add. Maximum input
delays count from the late clock arrival at the slice's clock pin and minimum
input delays from the early one, and output delays the other way round. The
early and late source latency carry the top's own spread, which reconvergence
removes again on paths inside the slice. The latest input arrival is taken at
the slice's first cells and the earliest at the top's driver. Output
requirements are taken at the top's first pin after the slice, because the
slice times its port with the whole top load lumped on it. That load is the
top's extracted wire plus the pin capacitance that it drives.

``fic_slice.budget.slow.sdc`` and ``fic_slice.budget.fast.sdc`` hold each
corner's budget. ``fic_slice.budget.sdc`` takes the worse of the two for a
flow that times both corners with one file, which makes it pessimistic for
hold. ``fic_slice.budget.txt`` gives the clock at each slice's clock pin and
every port group at each corner, with the delays also counted from the
slice's mean register arrival, the reference of the slice's own
constraints. ``bist`` and ``shift`` are not budgeted.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - At the slice pins
     - Slow
     - Fast
   * - clock arrival at ``clk``, early to late
     - 133.2 to 154.8 ps
     - 81.7 to 96.0 ps
   * - clock transition at ``clk``
     - 59.6 to 64.1 ps
     - 51.9 to 56.0 ps
   * - clock latency inside the slice, to the mean register
     - 142.7 ps
     - 88.5 to 88.6 ps
   * - input transition, link pins
     - 10.6 to 21.8 ps
     - 5.0 to 10.3 ps
   * - input transition, spine pins
     - 14.4 to 498.2 ps
     - 7.2 to 342.6 ps
   * - output load
     - 0.8 to 27.5 fF
     - 0.9 to 27.6 fF

Views as read
~~~~~~~~~~~~~

Every view was read once on top run T15 and slice run 10.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Found
   * - GDS
     - ``fic_top`` is the only top cell of 177. ``fic_slice`` is placed four
       times and holds 217,134 shapes of its own and 131 cells, over
       106.704 x 108.0 um. ``fakeram_256x64`` and ``fakeregfile_128x64`` are
       empty, because the kit has no layout of either macro.
   * - LEF abstract
     - ``fic_top`` is 226.584 x 270.0 um. Its 1,056 link pins are on M5, 528
       on each of the north and south edges in line with the slice pins, and
       ``clk`` and ``lnk_tag_clear`` are on M5 in the north channel at x =
       113.4 and 114.6 um. The 16 verdict pins on the east edge and the 249
       west pins are on M4 between y = 111.3 and 158.7 um, inside the spine
       (110.16 to 159.84 um). No signal pin is on M6. The supply pins are on
       M9. ``fic_slice`` has its 264 link pins on the outer edge and its 174
       spine pins on M5 between x = 36.4 and 69.7 um, the middle third of the
       106.7 um edge, with ``clk`` at 53.3 um.
   * - Liberty, top
     - With ``BUFx4_ASAP7_75t_R`` driving ``clk`` and the loads of the
       constraints, ``fic_top_slow.lib`` puts ``vrd_valid``,
       ``spray_mask[0]`` and ``reg_ack`` at 549.6, 528.8 and 508.2 ps, 34 to
       38 ps earlier than flat timing (586.1, 566.5 and 542.5 ps), because it
       does not see the 71 ps transition at ``clk``. Its setup value at
       ``lnk_data[0]`` (-82.3 ps) is 14 ps above the flat figure.
   * - Liberty, slice
     - Against its corner's budget, ``fic_slice_slow.lib`` gives setup slacks
       within 9 ps of flat timing on the link inputs. On spine inputs with slow
       edges it reads up to 80 ps optimistic (``scan_in[2]`` 192.4 ps against
       112.5 ps flat), and on outputs between 37 ps pessimistic (``sreg_ack``)
       and 35 ps optimistic (``dsc_valid``). At the fast corner the figures
       compared lie within 39 ps. Timing of the top on the slice views is
       therefore no substitute for flat timing.
   * - Slice budget
     - The routed slice, timed alone with its SPEF, 30 and 8 ps of
       uncertainty and 5% derate, has 3.7 ps of setup slack (``scan_out[0]``,
       12.7 ps in flat timing) and 38.8 ps of hold slack against the slow
       budget, and 267.7 and 1.9 ps against the fast one. Against the
       combined file it misses hold by 33.2 ps at the slow corner and
       44.4 ps at the fast corner. At the slow corner 55 of the 1,380 input
       pins of the four slices have a transition above the 320 ps limit of
       sign-off, up to 498 ps on
       ``scan_in``, ``sreg_wdata``, ``sreg_addr`` and ``bist_start``, from the
       top's long nets to the west pins.
   * - SDC
     - On the routed top netlist with the slice's slow view, the three files
       give 28.7 ps (``func``, ``bist``) and 310.9 ps (``shift``) of setup
       slack and 8.4 ps of hold slack at the slow corner. In each,
       ``u_reset_sync.meta_n_reg/D`` is reported as unconstrained, since only
       the 400 ps maximum delay from ``rst_n`` bounds it.
   * - Netlist
     - The routed netlists hold 1,789 (top) and 3,632 (slice) ``SDFH`` scan
       flops, and the netlists without scan the same number of ``DFF``
       flops and no ``SDFH``.

Both macros (``fakeram_256x64`` and ``fakeregfile_128x64``) have a typical
model only. Every timing figure in the slow and fast Liberty views that passes
through a macro is therefore an estimate. Sign-off derates the macro arcs by
10% instead of the 5% used on cells.

Partition abstracts and budgets
-------------------------------

The four slices are one abstract. ``u_slice0`` and ``u_slice1`` are placed R0
in the north row, and ``u_slice2`` and ``u_slice3`` are placed MX in the south
row, so that the link edge of every slice faces the die edge. Every crossing
between a slice and the top runs from register to register. The port budgets
of the slice are given in the specification, section Slice port budgets, and
are what the slice Liberty views are built against.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``fic_slice``
     - ``fic_top``
   * - outline
     - 106.704 x 108.0 um (core 102.384 x 103.680 um)
     - 226.584 x 270.0 um die
   * - routing layers
     - M1 to M6
     - M1 to M7
   * - supply pins
     - M6
     - M9
   * - clock latency at SS
     - 250 ps inside the slice
     - 250 ps from ``clk`` to each slice clock pin
   * - static IR drop per rail
     - 1.0%
     - 2.0%
   * - macros
     - 4 ``fakeram_256x64``
     - 4 ``fakeregfile_128x64``

Flat insertion delay over both levels is held within 595 ps and skew within
100 ps at each corner. The top's own registers and register file clock pins
are delayed to the slices' mean register arrival, which the top's tree takes
from the slice abstract. Because the IR drops of the two levels add, their
shares sum to the 3% limit of each rail.

Test pins
---------

Every test pin is on the west edge, within the height of the spine. The
modes are selected by ``scan_en`` and ``bist_en`` as given in the
specification, section Modes. The test controller must drive both as static
levels.

.. list-table::
   :header-rows: 1
   :widths: 18 7 12 63

   * - Pin
     - Dir
     - Mode
     - Timing and use
   * - ``bist_en``
     - in
     - ``bist``
     - 470 ps input delay. High for the whole BIST run, low in ``func``. May
       be either value in ``shift``.
   * - ``bist_start``
     - in
     - ``bist``
     - 470 ps input delay. Taken only while ``bist_en`` is high.
   * - ``bist_done``
     - out
     - ``bist``
     - 470 ps output delay. High from the end of the run until reset.
   * - ``bist_fail``
     - out
     - ``bist``
     - 470 ps output delay. Valid while ``bist_done`` is high.
   * - ``scan_en``
     - in
     - all
     - Case constant in every mode, not timed. High in ``shift``, low in
       ``func`` and ``bist`` and during capture.
   * - ``scan_in[71:0]``
     - in
     - ``shift``
     - 1,000 ps input delay at 5.0 ns (200 MHz).
   * - ``scan_out[71:0]``
     - out
     - ``shift``
     - 1,000 ps output delay at 5.0 ns (200 MHz).

BIST procedure
~~~~~~~~~~~~~~

The BIST runs March C- with two data backgrounds on all 20 macros at once, at
speed on ``clk``.

1. Hold ``scan_en`` low and ``rst_n`` low for at least 320 cycles with
   ``clk`` running, then release ``rst_n``.
2. Raise ``bist_en`` and hold it high until the results have been read.
3. Raise ``bist_start`` for at least one cycle, no earlier than the cycle in
   which ``bist_en`` rises. A run that has finished does not restart while
   ``bist_start`` stays high.
4. Wait for ``bist_done``. It must rise within 8,000 cycles of
   ``bist_start``. The run is expected to take about 5,200 cycles, and a run
   that has not finished by 8,000 cycles is a failure.
5. Sample ``bist_fail`` while ``bist_done`` is high. To locate a failing
   macro, read ``BIST_FAIL`` (address 0x0004) through the register port. Its
   bit numbering is given in the interface manual, section Memory BIST.
6. Lower ``bist_en`` and apply a reset of at least 320 cycles before any
   traffic, because the run leaves test patterns in the macros. The reset
   also clears ``bist_done``, ``bist_fail`` and ``BIST_FAIL``, so the results
   must be read first.

While ``bist_en`` is high, link beats are ignored and ``vrd_valid`` stays low.
Register access to the counters is restricted as given in the interface
manual, section Memory BIST.

Scan
~~~~

The block has 72 scan chains. Chains 16\ *k* to 16\ *k*\ +15 lie in slice
*k* and chains 64 to 71 in the top level. Chain *n* runs from
``scan_in[n]`` to ``scan_out[n]``. No chain holds more than 300 flops, and
none crosses a slice boundary. The chains are stitched in the layout in order
of placement, so their exact lengths are not known yet and will be entered
from the routed layout of each level.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Chains
     - Level
     - Length
     - Inverts
   * - 0 to 15
     - ``u_slice0``
     - at most 300, not yet known
     - when the length is odd
   * - 16 to 31
     - ``u_slice1``
     - at most 300, not yet known
     - when the length is odd
   * - 32 to 47
     - ``u_slice2``
     - at most 300, not yet known
     - when the length is odd
   * - 48 to 63
     - ``u_slice3``
     - at most 300, not yet known
     - when the length is odd
   * - 64 to 71
     - ``fic_top``
     - at most 300, not yet known
     - when the length is odd

Every scan flop is an ASAP7 ``SDFH`` cell, which has only an inverting output
(``QN``). Each stage of a chain inverts, so a chain with an odd number of
flops delivers its input inverted at ``scan_out`` and a chain with an even
number delivers it true. The test patterns must take this into account per
chain.

A scan test runs as follows:

1. Raise ``scan_en`` while ``clk`` is stopped. Because ``scan_en`` is not
   timed in any mode, it must change only while the clock is stopped.
2. Shift the load through ``scan_in`` at up to 200 MHz. While ``scan_en`` is
   high, the chip, read and write enables of every macro are held low, so no
   macro is accessed during the shift.
3. Lower ``scan_en`` with ``clk`` held, apply the capture cycles, and raise
   ``scan_en`` again with ``clk`` held. Capture is timed by ``func``.
4. Shift the response out on ``scan_out`` while the next load shifts in.
5. After the last pattern, lower ``scan_en`` and apply a reset of at least
   320 cycles before traffic, because capture cycles can write the macros and
   leave the pipeline in an arbitrary state.

Synchronous resets do not disturb a shift, so ``rst_n`` may be at either
level while ``scan_en`` is high.

Floorplan and power
-------------------

The die is 226.584 x 270.0 um. The four slices stand in two rows, with a
channel of 10.8 um (at most 12 um) between the two slices of a row and a
spine 49.68 um high between the rows that holds the top logic and its four register
files. The derivation is given in the specification, section Floorplan. The
final outline will be taken from the top-level LEF abstract.

The link pins are on the north edge (links 0 to 7) and the south edge (links
8 to 15), each placed straight across from its slice pin on the same
layer. ``clk`` and
``lnk_tag_clear`` sit on the north edge in the channel between ``u_slice0``
and ``u_slice1``. The verdict pins are on the east edge and the 249 west pins
(``spray_mask``, ``reg_*``, ``bist_*``, ``scan_*`` and ``rst_n``) on the west
edge. Both side groups are held to the height of the spine and use M4 and M6,
because beside a slice only M7 is free for the top.

The block routes signals on M1 to M7. M8 and M9 carry a power mesh over the
whole die, joined to the slices' M6 supply pins through M7 straps. The M9
straps are the block's supply pins, and no layer above the block is free for
chip signals.

Power is taken from the chip's bump array at a pitch of 50 um for each rail.
The VSS bumps are offset from the VDD bumps by half a pitch along the spine,
and one bump of each rail lies over the centre of the spine. IR analysis
takes each bump as a 16 um footprint of source points on the M9 straps. A
chip bump plan that differs from this must be checked against the block's IR
figures, because one source point per bump concentrates the current enough to
break the top's share at this power density.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Load
     - Count
     - Each
     - Total
     - Placed in
   * - ``fakeram_256x64``
     - 16
     - 2.5 mW
     - 40 mW
     - slices
   * - ``fakeregfile_128x64``
     - 4
     - 3.5 mW
     - 14 mW
     - spine
   * - standard cells, estimate
     -
     -
     - 25 to 35 mW
     - whole die

The total of about 80 to 90 mW over 0.055 mm\ :sup:`2` is about 1.5 W/mm\
:sup:`2`. The macro powers are the values given for IR analysis, and the logic
power is an estimate until the workload simulation gives its activity on the
routed netlist. The static IR limit is 3% of the supply on each rail, shared
as given in `Partition abstracts and budgets`_.

Status
------

The block is not signed off. Neither level has been routed, so the hand-off
views, the chain lengths, the measured clock latencies and the IR figures do
not exist yet. Every size, latency and power figure in this manual is the
planned value from the specification.
