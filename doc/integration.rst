Monrovia-FIC integration notes
==============================

Monrovia-FIC is the cell integrity and misordering checker of the line card's
fabric interface. It is delivered as one hard block, ``fic_top``, built in
ASAP7 for a 1.0625 GHz core clock (941 ps). It contains four hardened
partitions of ``fic_slice`` (``u_slice0`` to ``u_slice3``), each serving four
fabric links. The block taps the sixteen links on their way into the
reassembly buffer, returns one verdict for every cell to the reassembly
buffer, and drives the spray mask of the sprayer. Ports, registers and the
rules seen at them are given in the interface manual, and the test pins in
the test interface manual. This manual covers what the chip needs to place,
connect, clock, time, reset and power the block.

Unless a figure names another run, it was measured on top run T15, which was
built on the views of slice run 10.

Connection
----------

The block has one clock and one reset, and every other port is synchronous
to ``clk``. Neither the links nor the verdict bus has backpressure.

.. list-table::
   :header-rows: 1
   :widths: 34 12 26 28

   * - Ports
     - Edge
     - Peer
     - Interface manual
   * - ``clk``
     - north
     - chip clock tree
     - Top-level ports
   * - ``rst_n``
     - west
     - chip reset controller
     - Reset
   * - ``lnk_valid``, ``lnk_sop``, ``lnk_data``
     - north, south
     - fabric links
     - Framing
   * - ``lnk_tag_clear``
     - north
     - reassembly buffer register
     - Cell tags
   * - ``vrd_valid``, ``vrd_link``, ``vrd_tag``, ``vrd_code``
     - east
     - reassembly buffer
     - Verdicts, Latency
   * - ``spray_mask``
     - west
     - sprayer
     - Streaks and the spray mask
   * - ``reg_*``
     - west
     - chip register bus
     - Register port
   * - ``bist_*``, ``scan_*``
     - west
     - test controller
     - Memory BIST, Scan

Port budgets
~~~~~~~~~~~~

The constraints give each port group the delays below, as maximum input
and output delays. Every minimum delay is 0 ps. A port that is held by case
analysis in a mode is not timed in that mode. In ``shift`` the functional
ports keep their ``func`` delays against the 5.0 ns period.

.. list-table::
   :header-rows: 1
   :widths: 36 7 19 19 19

   * - Ports
     - Dir
     - ``func`` (941 ps)
     - ``bist`` (941 ps)
     - ``shift`` (5.0 ns)
   * - ``lnk_valid``, ``lnk_sop``, ``lnk_data``, ``lnk_tag_clear``
     - in
     - 380 ps
     - 380 ps
     - 380 ps
   * - ``vrd_valid``, ``vrd_link``, ``vrd_tag``, ``vrd_code``
     - out
     - 420 ps
     - 420 ps
     - 420 ps
   * - ``spray_mask``
     - out
     - 515 ps
     - 515 ps
     - 515 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 470 ps
     - 470 ps
     - 470 ps
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 470 ps
     - 470 ps
     - 470 ps
   * - ``bist_en``
     - in
     - case 0
     - case 1
     - 470 ps
   * - ``bist_start``
     - in
     - 470 ps
     - 470 ps
     - 470 ps
   * - ``bist_done``, ``bist_fail``
     - out
     - 470 ps
     - 470 ps
     - 470 ps
   * - ``scan_en``
     - in
     - case 0
     - case 0
     - case 1
   * - ``scan_in``
     - in
     - 376.4 ps
     - 376.4 ps
     - 2,000 ps
   * - ``scan_out``
     - out
     - 376.4 ps
     - 376.4 ps
     - 2,000 ps
   * - ``rst_n``
     - in
     - asynchronous
     - asynchronous
     - asynchronous

The link, verdict, spray mask and register port budgets in ``func`` and
``bist`` are the specification's, and sign-off holds the constraints to them.
The test pin budgets and those of ``shift`` are the block's own. The scan
pins take 40% of the period at either end. ``rst_n`` is not timed against
``clk``. Its path from the pin to the first stage of the reset synchronizer
is bounded to 400 ps inside the block and has no hold check.

Every budget counts from the mean clock arrival at the block's registers.
The constraints take as reference the clock pin of the register nearest that
mean (``-reference_pin``), at each corner. Flat timing of both levels takes
the mean over every register of the top and the slices. Sign-off of the top
times the slices through their Liberty views, which contain no registers, so
there the mean is that of the top's own registers, about 20 ps later at the
slow corner (see `Clock`_). Both analyses must pass.

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving every input, a
``BUFx4_ASAP7_75t_R`` driving ``clk``, 5 fF on every output and 10 fF on
``spray_mask``. A chip driver that is weaker, or a load that is larger, must
be checked against the block's netlist and parasitics.

Clock
-----

``clk`` enters at the north edge in the channel between ``u_slice0`` and
``u_slice1`` and runs down that channel to the root buffer at the centre of
the spine. It must run at no more than 1.0625 GHz in ``func`` and ``bist``
and no more than 200 MHz in ``shift``. The block has no clock gates and no
other clock.

The block's own tree reaches every register and macro clock pin of both
levels as below, measured flat on the extracted layout with the late
arrival of each pin (``make check-clock``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Arrival after ``clk``
     - Slow (SS)
     - Fast (FF)
     - Limit
     - Run
   * - slice registers (4 x 3,640 pins)
     - 302.6 to 331.5 ps
     - 187.1 to 204.9 ps
     -
     - T15
   * - top registers and register files (1,801 pins)
     - 319.7 to 387.3 ps
     - 175.8 to 213.9 ps
     -
     - T15
   * - mean over all 16,361 pins
     - 311.1 ps
     - 190.2 ps
     -
     - T15
   * - insertion delay (latest pin)
     - 387.3 ps
     - 213.9 ps
     - 595 ps
     - T15
   * - skew
     - 84.7 ps
     - 38.1 ps
     - 100 ps
     - T15

The top's own registers have a mean of 332.0 ps at the slow corner and
185.8 ps at the fast corner. The sign-off run of T15 passed its clock checks
at every corner except the clock-pin slew of the top's register tree (see
`Status`_).

The reassembly buffer and the sprayer latch ``vrd_*`` and ``spray_mask``, and
the link sources, the register bus master and the test controller exchange
data with the block every cycle. The chip's tree must therefore clock those
registers at the block's mean register arrival, which is 311 ps after
``clk`` at the slow corner and 190 ps after it at the fast corner, and must
track that difference across corners. The specification caps the block's
insertion delay at 595 ps so that the chip's tree can be balanced against it.
An offset between the far-end registers and the block's mean is taken out of
the port budgets. A far end that is clocked late gains setup time on the
block's outputs and loses it on the block's inputs, and hold moves the other
way.

Reset
-----

``rst_n`` is active low and may be asserted and released at any time
relative to ``clk``, because the block synchronizes it in two stages. It
must be held low for at least 320 cycles of ``clk`` with the clock running.
That length covers the synchronizer, the distribution registers, the
clearing of every pipeline and handshake, and the 256-word walk that clears
the counter macros (specification, section Reset). A shorter reset can leave
macro words uncleared.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Time
     - Seen at the ports
   * - the first 4 cycles after ``rst_n`` falls
     - A verdict of a cell already in the pipeline can still appear.
   * - from then on while ``rst_n`` is low, and for at most 4 cycles after
       it rises
     - ``vrd_valid`` and ``reg_ack`` low, ``spray_mask`` all ones,
       ``bist_done`` and ``bist_fail`` low, link beats ignored
   * - every later cycle
     - A cell whose ``lnk_sop`` beat arrives is framed and checked, and
       register requests are answered.

A reset drops every transfer in flight without a result. A cell that was open
on a link, and every descriptor and result between the link input registers
and the ``vrd_*`` register, gets no verdict. The reassembly buffer must
therefore take every cell without a verdict by the 4th cycle after ``rst_n``
falls as lost. A register request that is open when reset is applied gets no
``reg_ack``. Every register and counter word that it could have written is
cleared by the reset, so the bus master should abandon it and issue it again
after the reset. A request raised in any cycle after ``rst_n`` rises is held
until the block answers it. A BIST run is stopped by a reset as given in the
test interface manual, section Reset during a run.

Cell tags
~~~~~~~~~

``lnk_tag_clear`` comes from a register of the reassembly buffer and is timed
like the links. The block registers it once and hands it to each slice
aligned with the link beats of the same cycle. The reassembly buffer must
raise it for at least one cycle after every reset of either block, no later
than the cycle of the first ``lnk_sop`` beat after that reset, so that both
sides number the cells of each link from 0. It may be raised at any other
time to realign the counts.

Verdicts and spray mask
~~~~~~~~~~~~~~~~~~~~~~~

The verdict bus carries at most one verdict per cycle and has no ready
signal, so the reassembly buffer must take ``vrd_*`` in every cycle in which
``vrd_valid`` is high. Without contention a verdict is on the pins 10 cycles
after the last beat of its cell, and a mask bit that it clears is low 11
cycles after that beat, against bounds of 11 and 13 cycles (bench run
``+test=latency`` in the sign-off of T15). When cells meet at the merges a
verdict can come later. A descriptor that finds its queue full is dropped,
and its cell gets no verdict, which the reassembly buffer sees as a skipped
tag. ``spray_mask`` is driven straight from a register placed beside its
pins.

Register port
~~~~~~~~~~~~~

The register port is a held request with a one-cycle acknowledge, and one
request is served at a time. A counter access under full traffic can take
up to 40 cycles (interface manual, section Register port), so the bus master
must allow at least that before it flags a timeout.

Test pins in functional operation
---------------------------------

The test pins, their timing, the BIST procedure and the scan chains are
given in the test interface manual, sections Test pins, Timing, Memory BIST
and Scan. Outside a test the chip must hold the test pins as below.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Pin
     - Functional operation
     - Reason
   * - ``scan_en``
     - low
     - High shifts every flop and holds every macro idle. It is a case
       constant in every mode, so it must change only while ``clk`` is
       stopped.
   * - ``bist_en``
     - low
     - High selects the BIST mode, in which link beats are ignored and
       ``vrd_valid`` stays low. It is registered once before use.
   * - ``bist_start``
     - low
     - Taken only in a cycle in which ``bist_en`` is also high, so any value
       is ignored while ``bist_en`` is low. Holding it low avoids a run
       starting when ``bist_en`` is raised.
   * - ``scan_in[71:0]``
     - driven, any value
     - Reaches only the scan input of the first flop of its chain, through
       buffers, which is ignored while ``scan_en`` is low. The pins must not
       float.
   * - ``scan_out[71:0]``
     - not used
     - Each bit follows the last flop of its chain in every mode.
   * - ``bist_done``, ``bist_fail``
     - not used
     - Low after reset until a BIST run ends.

The constraints do not assume the levels of ``scan_in`` and ``bist_start``.
``scan_in`` is timed in ``func`` like any other input and ``scan_out`` like
any other output, so the test controller can stay connected in functional
operation. ``bist_start`` reaches its register only through a gate with
``bist_en``, so in ``func`` its path is held constant by the case value of
``bist_en``.

Floorplan
---------

The die is 226.584 x 270.0 um, 61,177.7 um2 against the specification's
limit of 61,200 um2 (sign-off of T15). The four slices stand in two rows,
with a channel of 10.8 um between the two slices of a row, against a limit
of 12 um, and a spine between the rows that holds the top logic and its four
register files. The derivation is given in the specification, section
Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 20 34 16 30

   * - Instance
     - Lower left corner
     - Orientation
     - Links
   * - ``u_slice0``
     - 1.296, 159.84 um
     - R0
     - 0 to 3
   * - ``u_slice1``
     - 118.8, 159.84 um
     - R0
     - 4 to 7
   * - ``u_slice2``
     - 1.296, 2.16 um
     - MX
     - 8 to 11
   * - ``u_slice3``
     - 118.8, 2.16 um
     - MX
     - 12 to 15

Each slice is 106.704 x 108.0 um. The channel runs from x = 108.0 to
118.8 um and the spine from y = 110.16 to 159.84 um (49.68 um).

Pins
~~~~

Every link pin is placed straight across from its slice pin on the same
layer, so each link takes a group of 66 pins (64 data, ``lnk_sop`` and
``lnk_valid``) about 25 um wide. The side pins are held to the height of the
spine, because beside a slice only M7 is free for the top. The positions
below are read from the LEF abstract of T15, which gives every pin.

.. list-table::
   :header-rows: 1
   :widths: 14 38 10 38

   * - Edge
     - Pins
     - Layer
     - Position
   * - north
     - ``lnk_*`` of links 0 to 7, 528 pins
     - M5
     - x = 4.14 to 105.13 um (links 0 to 3) and 121.64 to 222.64 um
       (links 4 to 7)
   * - north
     - ``clk``, ``lnk_tag_clear``
     - M5
     - x = 113.39 and 114.59 um, in the channel
   * - south
     - ``lnk_*`` of links 8 to 15, 528 pins
     - M5
     - as links 0 to 7, link 8 under link 0
   * - east
     - ``vrd_*``, 16 pins
     - M4
     - y = 111.28 to 135.47 um
   * - west
     - ``spray_mask``, ``reg_*``, ``bist_*``, ``rst_n``, 104 pins
     - M4
     - y = 128.84 to 139.40 um
   * - west
     - ``scan_en``, ``scan_in``, ``scan_out``, 145 pins
     - M4
     - y = 111.28 to 158.70 um

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Link
     - North edge, x
     - South edge, x
   * - 0, 8
     - 4.14 to 29.10 um
     - 4.14 to 29.10 um
   * - 1, 9
     - 29.48 to 54.44 um
     - 29.48 to 54.44 um
   * - 2, 10
     - 54.83 to 79.79 um
     - 54.83 to 79.79 um
   * - 3, 11
     - 80.17 to 105.13 um
     - 80.17 to 105.13 um
   * - 4, 12
     - 121.64 to 146.60 um
     - 121.64 to 146.60 um
   * - 5, 13
     - 146.99 to 171.95 um
     - 146.99 to 171.95 um
   * - 6, 14
     - 172.33 to 197.29 um
     - 172.33 to 197.29 um
   * - 7, 15
     - 197.68 to 222.64 um
     - 197.68 to 222.64 um

The block routes signals on M1 to M7. M8 and M9 carry a power mesh over the
whole die, and the M9 straps are the block's supply pins. No layer above the
block is free for chip signals.

Power and IR drop
-----------------

The top's grid has M1 rails doubled on M2, M5 and M6 straps in the spine and
channels, M7 straps of 0.544 um at a 5.4 um pitch over the whole die, which
join the slices' M6 supply pins, and M8 and M9 straps of 2.0 um at a 6.0 um
pitch. The slice grid is given in the specification, section Power grid and
IR drop.

Power is taken from the chip's bump array at a pitch of 50 um for each rail.
The VSS bumps are offset from the VDD bumps by half a pitch to the east, and
one bump of each rail lies beside the centre of the spine. The IR analysis
takes each bump as a 16 um pad whose source points lie every 2 um along the
M9 straps under it.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 18 18

   * - Rail
     - Bumps
     - Centres
     - Nearest the spine's centre
     - Source points
   * - VDD
     - 25
     - x = 0.79 + 50\ *i* um, y = 35.0 + 50\ *j* um, *i* and *j* = 0 to 4
     - 100.79, 135.0 um
     - 495
   * - VSS
     - 25
     - x = 25.79 + 50\ *i* um, y = 35.0 + 50\ *j* um, *i* and *j* = 0 to 4
     - 125.79, 135.0 um
     - 585

A chip bump plan that differs from this must be checked against the block's
IR figures, because the drop depends on where the current enters the mesh.
One source point per bump concentrates the current enough to break the top's
share at this power density.

The static IR limit is 3% of the supply on each rail. Because the drops of
the two levels add, it is shared as 1.0% in the slice and 2.0% in the top.
Millivolts are at the typical corner (0.7 V).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 10 24

   * - Level
     - VDD
     - VSS
     - Share
     - Run
   * - slice
     - 0.42% (2.9 mV)
     - 0.32% (2.2 mV)
     - 1.0%
     - slice run 12, sign-off
   * - top, grid of T15
     - 2.73% (19.1 mV)
     - 3.43% (24.0 mV)
     - 2.0%
     - T15, sign-off
   * - top, present grid
     - 1.20% (8.4 mV)
     - 1.36% (9.5 mV)
     - 2.0%
     - T15 layout, present grid
   * - slice and top, present grid
     - 1.62%
     - 1.68%
     - 3%
     -

The present grid was read on the routed layout of T15 with the grid rebuilt
and the bump sources taken again from its M9 straps, with the ``ir`` check of
sign-off alone. It is not a sign-off figure of a run built with that grid,
and the top's figure will be replaced by that of the first such run. With the
present grid the worst VDD node is ``RF1`` (79.1, 135.7 um) and the worst
VSS node a clock buffer in the spine (161.0, 152.3 um).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Power on the workload (``+test=workload``, TT)
     - Power
     - Run
   * - one slice, four ``fakeram_256x64`` included
     - 31.4 mW
     - slice run 10
   * - whole block, four slices included
     - 167.6 mW
     - T15

The block draws about 2.7 W/mm2 over its 0.0612 mm2. Both macros have a
typical view only, and the activity comes from a simulation without cell
delays, so these figures are estimates. The IR analysis takes 2.5 mW for
each ``fakeram_256x64`` and 3.5 mW for each ``fakeregfile_128x64``.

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
are what the slice Liberty views are built against. What the top delivers at
the slice pins is given in `Slice budget`_.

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
   * - clock latency budget at SS
     - 250 ps inside the slice
     - 250 ps from ``clk`` to each slice clock pin
   * - static IR drop share per rail
     - 1.0%
     - 2.0%
   * - macros
     - 4 ``fakeram_256x64``
     - 4 ``fakeregfile_128x64``

Flat insertion delay over both levels is held within 595 ps and skew within
100 ps at each corner (see `Clock`_). The top's own registers and register
file clock pins are delayed to the slices' mean register arrival, which the
top's tree takes from the slice abstract.

Status
------

The block is not signed off. ``fic_slice`` signs off: its full sign-off run
gave SIGNOFF PASS on slice run 10, the slice that T15 was built on. Slice run
12 raises the slice's hold margin and takes the top's output loads, and its
sign-off passes every group that was run (all but the bench groups).

``fic_top`` failed its sign-off in run T15. Its misses stand in the open list
(``signoff/pending``) with their figures.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Open item
     - Figure (T15)
     - Change made since
   * - hold at FF
     - 1 of 5,267 endpoints misses by 0.112 ps, ``lnk_tag_clear`` to
       ``tag_clear_reg``
     - ECO stage after routing, repairs hold to 15 ps
   * - flat hold at SS, both levels
     - -5.6 ps on the same path, flat setup +12.7 ps SS, flat hold
       +4.6 ps FF
     - as above
   * - input slew at SS
     - 21 port buffers up to 422.5 ps against 320 ps, on the nets from the
       west pins
     - ECO stage, slew repair with a 25% margin
   * - static IR drop
     - 2.73% VDD, 3.43% VSS against 2.0%
     - present grid, 1.20% and 1.36% on the T15 layout
   * - clock-pin slew at TT
     - 114.0 ps on 96 of 1,789 top clock pins against 60 ps
     - register files on clock buffers of their own
   * - DRC ``V1.S.3``
     - 40 markers in the spine's grid
     - rails doubled on M2, straps from M2
   * - mutants with ``--seed 2``
     - 25 of 30 at the top (bar 26), 18 of 20 in the slice's control logic
     - none
   * - mutant ``reg_busy`` in the counter unit
     - survives with every seed, because the flag is redundant with the
       access pipeline
     - none, the flag stays in the design

No top run has yet been signed off with these changes. Run T16 was built
with the present grid and stopped in the ECO stage after routing, and run
T17, with the present clock tree, reached global route. On the routed
database of T15 the ECO stage gave 12.0 ps of hold at SS and 13.7 ps at FF
with the flow's extraction (run record "ECO stage after routing"), and T17
read 54.4 ps of clock-pin slew at TT on global-route parasitics. Neither is
a sign-off figure.
