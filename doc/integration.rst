Monrovia-FIC integration notes
==============================

Monrovia-FIC is the cell integrity and misordering checker of the line card's
fabric interface. It is delivered as one hard block, ``fic_top``, built in
ASAP7 and released in two speed grades, with a core clock of 1.0625 GHz
(941 ps) or 1.25 GHz (800 ps). Both grades share one layout, which the flow
builds for 800 ps, so the netlists, DEF, GDS and timing views are the same.
Only the constraints of ``func`` and ``bist``, the slice budget and the
sign-off configuration differ between them (specification, section Speed
grades). The block contains four hardened partitions of ``fic_slice``
(``u_slice0`` to ``u_slice3``), each serving four fabric links. It taps the
sixteen links on their way into the reassembly buffer, returns one verdict
for every cell to the reassembly buffer, and drives the spray mask of the
sprayer. Ports, registers and the rules seen at them are given in the
interface manual, and the test pins in the test interface manual. This
manual covers what the chip needs to place, connect, clock, time, reset and
power the block.

Unless a figure names another run, it was measured in the closure run, in
which ``make signoff`` built top run T18 on the views of slice run 13 from a
clean checkout, at 941 ps.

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
and output delays. The delays are the same at both grades, except on
``scan_in`` and ``scan_out`` in ``func`` and ``bist``. Every minimum delay is
0 ps. A port that is held by case analysis in a mode is not timed in that
mode. In ``shift`` the functional ports keep their ``func`` delays against
the 5.0 ns period, which is the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 36 7 19 19 19

   * - Ports
     - Dir
     - ``func``
     - ``bist``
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
     - 470 ps
     - 470 ps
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
     - 282 ps at 941 ps, 240 ps at 800 ps
     - 282 ps at 941 ps, 240 ps at 800 ps
     - 2,000 ps
   * - ``scan_out``
     - out
     - 282 ps at 941 ps, 240 ps at 800 ps
     - 282 ps at 941 ps, 240 ps at 800 ps
     - 2,000 ps
   * - ``rst_n``
     - in
     - asynchronous
     - asynchronous
     - asynchronous

The link, verdict, spray mask and register port budgets in ``func`` and
``bist`` are the specification's, and sign-off holds the constraints to them.
They stay in picoseconds at both grades, because the neighbours' wires and
flops set them. The test pin budgets and those of ``shift`` are the block's
own. The scan pins take 30% of the period at either end in ``func`` and
``bist`` (282 ps at 941 ps, 240 ps at 800 ps), where ``scan_en`` holds
shifting off and the chain ends carry no data that the test controller
takes. ``rst_n`` is not timed against ``clk``. Its path from the pin to the first stage of the reset
synchronizer is bounded to 400 ps inside the block and has no hold check.

Every budget counts from the mean clock arrival at the block's registers.
The constraints take as reference the clock pin of the register nearest that
mean (``-reference_pin``), at each corner. Flat timing of both levels takes
the mean over every register of the top and the slices. Sign-off of the top
times the slices through their Liberty views, which contain no registers, so
there the mean is that of the top's own clock pins. At the slow corner the
flat clock check of top run T31 put the top's own clock pins at 332.0 ps
and the mean over both levels at 316.0 ps (see `Clock`_). Both analyses must
pass.

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving every input, a
``BUFx4_ASAP7_75t_R`` driving ``clk``, 5 fF on every output and 10 fF on
``spray_mask``. A chip driver that is weaker, or a load that is larger, must
be checked against the block's netlist and parasitics.

Clock
-----

``clk`` enters at the north edge in the channel between ``u_slice0`` and
``u_slice1`` and runs down that channel to the root buffer at the centre of
the spine. In ``func`` and ``bist`` it must run at no more than the
frequency of the grade, 1.0625 GHz or 1.25 GHz, and in ``shift`` at no more
than 200 MHz at either grade. The block has no clock gates and no other
clock.

The block's own tree reaches every register and macro clock pin of both
levels as below, measured flat on the extracted layout of top run T31 and
slice run 21 (release 3.3) with the late arrival of each pin (``make
check-clock``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arrival after ``clk``
     - Slow (SS)
     - Fast (FF)
     - Limit
   * - slice registers (4 x 3,644 pins)
     - 308.8 to 338.4 ps
     - 190.6 to 209.4 ps
     -
   * - top registers and register files (1,814 pins)
     - 322.6 to 353.3 ps
     - 176.7 to 197.4 ps
     -
   * - mean over all 16,390 pins
     - 316.0 ps
     - 192.9 ps
     -
   * - insertion delay (latest pin)
     - 353.3 ps
     - 209.4 ps
     - 595 ps
   * - skew
     - 44.5 ps
     - 32.7 ps
     - 100 ps

The top's own registers have a mean of 332.0 ps at the slow corner and
183.8 ps at the fast corner. The sign-offs of top run T31 at 941 and 800 ps
passed every clock check. The figures are the same at both grades, because
both share one layout.

The reassembly buffer and the sprayer latch ``vrd_*`` and ``spray_mask``, and
the link sources, the register bus master and the test controller exchange
data with the block every cycle. The chip's tree must therefore clock those
registers at the block's mean register arrival, which is 316 ps after
``clk`` at the slow corner and 193 ps after it at the fast corner, and must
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
     - A verdict, a ``reg_ack`` or an earlier value of ``spray_mask``,
       ``bist_done`` and ``bist_fail`` can still appear.
   * - from then on while ``rst_n`` is low, and for up to 4 cycles after
       it rises
     - ``vrd_valid`` and ``reg_ack`` low, ``spray_mask`` all ones,
       ``bist_done`` and ``bist_fail`` low, link beats ignored
   * - from cycle *n* + 2, where edge *n* is the first rising edge of
       ``clk`` at which ``rst_n`` is high
     - Register requests are taken. Link beats, ``bist_en`` and
       ``bist_start`` are taken from cycle *n* + 3, and a cell whose
       ``lnk_sop`` beat comes then is framed and checked.

A reset drops every transfer in flight without a result. A cell that was open
on a link, and every descriptor and result between the link input registers
and the ``vrd_*`` register, gets no verdict. The reassembly buffer must
therefore take every cell without a verdict by the 4th cycle after ``rst_n``
falls as lost. A register request that is open when reset is applied can
still be acknowledged in the first 4 cycles after ``rst_n`` falls, and
otherwise gets none while the reset acts. One that the master still holds is
answered after the reset, as a request raised in cycle *n* + 2 (interface
manual, section Reset). A request raised in any cycle after ``rst_n`` rises is
held until the block answers it. A BIST run is stopped by a reset as given in the
test interface manual, section Reset during a run.

Cell tags
~~~~~~~~~

``lnk_tag_clear`` comes from a register of the reassembly buffer and is timed
like the links. The block registers it once and hands it to each slice
aligned with the link beats of the same cycle. The reassembly buffer must
raise it for at least one cycle after every reset of either block, no later
than the cycle of the first ``lnk_sop`` beat after that reset, so that both
sides number the cells of each link from 0. It may be raised at any other
time to realign the counts. A clear in cycle *t* retires every cell whose
``lnk_sop`` beat came before it (interface manual, section Cell tags), so the
reassembly buffer must take every such cell without a verdict by cycle
*t* + 1 as lost. Every later verdict names a cell numbered after the clear.

Verdicts and spray mask
~~~~~~~~~~~~~~~~~~~~~~~

The verdict bus carries at most one verdict per cycle and has no ready
signal, so the reassembly buffer must take ``vrd_*`` in every cycle in which
``vrd_valid`` is high. Without contention a verdict is on the pins 10 cycles
after the last beat of its cell, and a mask bit that it clears is low 11
cycles after that beat, against bounds of 11 and 13 cycles (bench run
``+test=latency`` in the sign-off of top run T18). The latencies are counted
in cycles and are the same at both grades. When cells meet at the
merges a verdict can come later. A descriptor that finds its queue full is
dropped, and its cell gets no verdict, which the reassembly buffer sees as a
skipped tag. ``spray_mask`` is driven straight from a register placed beside
its pins.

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
operation. ``bist_en`` and ``bist_start`` reach only their own registers and
are timed at 470 ps in every mode.

Floorplan
---------

The die is 226.584 x 270.0 um, 61,177.68 um2 against the specification's
limit of 61,200 um2. The four slices stand in two rows, with a channel of
10.8 um between the two slices of a row, against a limit of 12 um, and a
spine between the rows that holds the top logic and its four register files.
The derivation is given in the specification, section Floorplan.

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
below are read from the LEF abstract of top run T18, which gives every pin.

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

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells for a fix after tape-out that
changes only metal and via masks. Each cluster is named ``spare_NN`` and
holds ``spare_NN_0`` to ``spare_NN_11`` and the tie cell ``spare_NN_tie``
on the net ``spare_NN_low``: two ``INVx1``, two ``BUFx2``, two ``NAND2x1``, a
``NOR2x1``, an ``AND2x2``, an ``XOR2x2``, an ``AOI21x1``, an ``OAI21x1`` and
an ``SDFHx1`` (all ``_ASAP7_75t_R``) and a ``TIELOx1``. The slice holds 40
clusters and the top 27, so the block holds 2,244 spare gates, 1,920 of
them in the four slices. A slice's spares are the same cells in all four
instances, so a fix inside a slice changes every slice.

Every input, including the flop's ``CLK``, ``D``, ``SI`` and ``SE``, is tied
low by the cluster's tie cell, and every output is open. To use a spare,
the via onto its input is removed and the input is wired to the new net.
Where the router's tree of the tie net passes through that pin, the inputs
behind it are joined to the tie net again by a new wire. A
spare flop is on no scan chain and has no clock until a fix connects one.
The spares are fixed in place and no repair step sized or moved them. They
are in the netlists with scan, the DEF and the GDS, and not in the
synthesized netlists. Equivalence and LVS of the hand-off views include
them as unconnected cells. The places of the clusters are those of the run
record of release 2.0, which lists each cluster's centre.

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
the two levels add, it is shared as 1.0% in the slice and 2.0% in the top
at both grades. Millivolts are at the typical corner (0.7 V).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - VDD
     - VSS
     - Limit
   * - slice (slice run 13)
     - 0.42% (2.9 mV)
     - 0.32% (2.2 mV)
     - 1.0%
   * - top (top run T18)
     - 1.21% (8.44 mV)
     - 1.20% (8.42 mV)
     - 2.0%
   * - slice and top
     - 1.62%
     - 1.52%
     - 3%

The worst VDD node of the top is the register file ``RF1`` (79.1, 135.7 um)
and the worst VSS node lies over ``u_slice0`` (54.6, 213.8 um).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Power on the workload (``+test=workload``, TT)
     - Power
   * - one slice, four ``fakeram_256x64`` included
     - 31.4 mW
   * - whole block, four slices included
     - 168.2 mW

The block draws about 2.7 W/mm2 over its 0.0612 mm2. Both macros have a
typical view only, and the activity comes from a simulation without cell
delays, so these figures are estimates. Macro power scales with the clock,
so the IR analysis takes 2.5 mW for each ``fakeram_256x64`` and 3.5 mW for
each ``fakeregfile_128x64`` at 941 ps, and 2.95 and 4.12 mW at 800 ps. The
power and IR figures of the 800 ps grade are in the run record of release
3.0.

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
``make build/handoff/fic_top_slow_late.lib``.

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
     - ``fic_top_slow_early.lib``, ``fic_top_slow_late.lib``, the same pair
       at the fast and typical corners, and the same six files for
       ``fic_slice``, with ``fic_slice_slow.lib``, ``fic_slice_fast.lib``
       and ``fic_slice_typical.lib`` for sign-off
     - written from ``8_final.odb`` and ``8_final.spef`` with the ``func``
       constraints, one OpenROAD and one OpenSTA session per corner and
       side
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
     - ``fic_top.func.sdc``, ``fic_top.bist.sdc``, ``fic_top.shift.sdc``,
       and ``fic_top_1g25.func.sdc`` and ``fic_top_1g25.bist.sdc`` for the
       800 ps grade
     - each mode's constraints, written as plain SDC from ``8_final.odb``,
       with ``CORE_PERIOD_PS`` at 800 for the ``_1g25`` files
   * - Slice budget
     - ``fic_slice.budget.slow.sdc``, ``fic_slice.budget.fast.sdc``,
       ``fic_slice.budget.sdc``, ``fic_slice.budget.txt``, and the same
       four files named ``fic_slice_1g25.budget`` for the 800 ps grade
     - flat timing of both routed netlists and the merged SPEF, in ``func``
       at 941 ps and at 800 ps
   * - Scan chains
     - ``fic_top.chains``
     - ``make handoff-chains``, from both routed netlists

Only the SDC of ``func`` and ``bist`` and the slice budget differ between
the grades, and the files of the 800 ps grade carry ``_1g25`` in their
names. ``fic_top.shift.sdc`` serves both grades, because ``shift`` runs at
5.0 ns in both. Every other view comes from the one layout and serves both
grades. This holds for the Liberty views too, because a timing view holds
arcs that do not depend on the period.

The netlist without scan is the synthesized netlist, before the flow replaces
its flops with scan flops at placement. It has no chains (``scan_out`` is tied
low), no clock tree and none of the later buffering and repair, so it serves
equivalence checking and simulation but not timing.

The kit has one set of extraction rules. The flow therefore extracts each
level once, and the slow and fast analyses read the same parasitics from one
SPEF per level.

The Liberty views are written without driving cells, because
``write_timing_model`` adds a driving cell's delay to every arc. Each level's
views hold instead for a range of clock transitions at ``clk``, and the chip
must deliver an edge within the range of ``fic_top`` at every corner:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Corner
     - Fastest edge at ``clk``
     - Slowest edge at ``clk``
   * - ``fic_top``
     - slow
     - 15 ps
     - 80 ps
   * - ``fic_top``
     - fast
     - 5 ps
     - 40 ps
   * - ``fic_top``
     - typical
     - 10 ps
     - 55 ps
   * - ``fic_slice``
     - slow
     - 40 ps
     - 70 ps
   * - ``fic_slice``
     - fast
     - 30 ps
     - 60 ps
   * - ``fic_slice``
     - typical
     - 35 ps
     - 65 ps

A slower edge delays the clock through the block's tree, and with it every
clock to output. The early view is therefore written with the fastest edge
of its range and the late view with the slowest. A check binds at either
end, since a fast edge makes setup harder and a slow edge makes hold harder,
so setup and hold are timed at both ends and the larger requirement is kept.
``clk`` carries the slowest edge as its ``max_transition``, which lies below
the limit of its first cell at every corner.

The slowest edge of ``fic_top`` is that of the ``BUFx4_ASAP7_75t_R`` of the
sign-off constraints, rounded up to 5 ps. On the layout of release 1.2 that
driver gives 79.2 ps at the slow corner, 51.0 ps at the typical corner and
35.4 ps at the fast corner, in timing of the routed top with its
parasitics. The fastest edge is that of the strongest buffer of the kit
driving ``clk`` with no wire, rounded down to 5 ps: 18.9 ps from
``BUFx24_ASAP7_75t_R`` at the slow corner, 10.7 ps from
``BUFx16f_ASAP7_75t_R`` at the typical corner and 7.0 ps from
``BUFx12f_ASAP7_75t_R`` at the fast corner. Any single buffer of the kit
can therefore drive ``clk``, provided that its edge is no slower than the
sign-off driver's.

The range of ``fic_slice`` holds what the top's tree delivers at the clock
pins of the four slices in the same timing, with about 10 ps to spare at
each end, so that one pair of slice views serves every slice instance and a
rebuilt tree stays inside it. On the layout of release 1.2 this was 49.6 to
60.8 ps at the slow corner, 42.0 to 49.8 ps at the fast corner and 44.0 to
52.9 ps at the typical corner. Note that the slice
budget gives the clock transition at the slice's first clock buffer, after
the slice's own wire from ``clk``. In the slice's own timing of the same
layout that wire turns 57 ps at the pin into 69.2 ps at the buffer at the
slow corner, so the budget's figures lie above those at the pin.

``write_timing_model`` gives each view its pins and the latency of its clock
pin, one OpenROAD session per corner and side. It leaves the derates out,
takes the latest path for clock to output at every corner, and places the
output load at the driver instead of at the end of the output wire. Every
arc of a view is therefore timed again on its routed level, in one OpenSTA
session per corner and side. A Liberty arc has one table for both sides, so
each corner has two views. The late view gives the latest clock to output
and output transition, and the early view the earliest. A timer reads the
two as a pair, in OpenSTA for example as follows.

.. code-block:: tcl

   read_liberty -corner slow -min fic_top_slow_early.lib
   read_liberty -corner slow -max fic_top_slow_late.lib

Setup then takes the late clock to output and hold the early one at every
corner, so hold at the slow corner and setup at the fast corner are timed on
the paths that bind them. Setup and hold carry the 5% OCV of sign-off but no
clock uncertainty, because the user of a view cannot derate a check. Both
views of a corner carry the same checks. Clock to output and the output
transitions carry no derate, so they are derated like any cell. The top's
views time the slices through the slice's early and late views of the same
corner. ``rst_n`` of ``fic_top`` has no arc, because the block takes it
asynchronously (see `Port budgets`_).

Setup and hold are tables over the transition of the data at the input, and
clock to output and output transition are tables over the load at the
output. The tables cover every transition and load that the block can
legally see:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Index
     - Points
     - Range
   * - data transition at an input
     - 5, 10, 20, 40, 80, 160 and 320 ps
     - The fastest slice input of the slice budget sees 5.2 ps, and no
       input may exceed its own limit, which is 319 ps at most.
   * - load at an output
     - 0.5, 1, 2, 4, 8, 16, 32, 64 and 128 fF
     - The slice budget puts 0.8 to 26.1 fF on the slice outputs and the
       constraints put 5 and 10 fF on the block's outputs. No output may
       carry more than its own limit, which is 92.05 fF at most.

An input pin's capacitance is that of its net inside the level, the
extracted wire and the cell pins together (0.80 fF at ``bist_en`` of the
slice on release 1.2, of which 0.26 fF is wire). Output pins have no
capacitance of their own, because their tables are indexed by the load
outside the block.

Every data input of a view carries a ``max_transition`` and every output a
``max_capacitance``, taken from the routed level at the view's corner. The
input limit is the largest transition at the pin for which every cell input
on its net inside the level stays within its own Liberty limit. That limit is
320 ps on every cell of both levels, and at the top's inputs that run
straight to a slice it is the slice pin's own limit. The level is timed alone
with 200 and 400 ps at every input, the transition at each cell input is
solved for its limit, and the result is rounded down to a whole ps and timed
once more to confirm it. The output limit is the driver's own
``max_capacitance`` less the wire and pins inside the level, rounded down to
0.01 fF. A chip timer and the top's own repair therefore report, at the
slice or block pin, any transition that would take the first cell inside over
its limit. On the layout of release 1.2 the limits are these:

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Level
     - Corner
     - ``max_transition`` at data inputs
     - ``max_capacitance`` at outputs
   * - ``fic_slice``
     - slow
     - 306 to 319 ps
     - 84.15 to 91.97 fF
   * - ``fic_slice``
     - fast
     - 305 to 319 ps
     - 84.15 to 91.97 fF
   * - ``fic_slice``
     - typical
     - 306 to 319 ps
     - 84.15 to 91.97 fF
   * - ``fic_top``
     - slow
     - 291 to 319 ps
     - 74.17 to 92.05 fF
   * - ``fic_top``
     - fast
     - 291 to 319 ps
     - 74.17 to 92.05 fF
   * - ``fic_top``
     - typical
     - 291 to 319 ps
     - 74.17 to 92.05 fF

Most inputs of either level get 319 ps. The lowest limits are those of
``scan_in`` pins of the top (291 ps) and of ``dsc_ready`` in the slice
(305 ps at the fast corner), whose net inside the slice carries 8.1 fF. The
outputs with the lowest limits are ``scan_out`` pins of the top.

The sign-off command reads a hardened slice through one Liberty file per
corner. For it, ``fic_slice_slow.lib`` and ``fic_slice_typical.lib`` are
copies of the late views and ``fic_slice_fast.lib`` of the early view, with
the same limits, so that setup at the slow corner and hold at the fast
corner bind on their own side. Hold at the slow corner and setup at the fast
corner are optimistic on these files, by up to 24.3 and 12.2 ps on the layout
of release 1.2. The slice views are written from the slice's ``func``
constraints with the case value on ``bist_en`` lifted, because ``bist_en``
gates ``bist_start`` into the BIST engines. They therefore carry setup and
hold at ``bist_start`` and at ``bist_en``. The slice views in
``build/handoff/slice_views/`` (``make handoff-slice-views``) are those with
which the top's views are written, and the top's flow and its sign-off at
both grades read ``fic_slice_slow.lib``, ``fic_slice_fast.lib`` and
``fic_slice_typical.lib`` from that folder.

``make handoff-compare`` times the early and late views of each corner
together, as the one cell of a wrapper, and the level as its routed netlist
with parasitics. Both use the level's constraints with zero port delays and
no clock uncertainty. Every arc is judged at data transitions of 7, 60 and
250 ps and at loads of 3 and 20 fF, which lie between the points of the
tables, at both ends of the level's clock range and for the rising and the
falling edge at the pin: the late and the early clock to output at every
output, and setup and hold at every input. Each
must be within 5 ps of the level or pessimistic, unless
``flow/handoff/optimistic_arcs.txt`` lists it with its cause. The target
also fails where the top's sign-off timing delivers a transition outside the
range at ``clk`` or at the clock pin of any slice. The report is
``build/handoff/compare.txt``, with every arc and point in
``build/handoff/compare_pins.txt``. On the layout of release 1.2 the views
compare with their levels as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Points judged at each corner
     - Most optimistic
     - Most pessimistic
   * - ``fic_top``
     - 2,224 clock to output, 28,296 setup and hold
     - 1.1 ps (setup of ``scan_in[71]`` at 60 ps, fast, 5 ps at ``clk``)
     - 17.3 ps (late clock to output of ``vrd_code[2]`` at 20 fF, slow,
       15 ps at ``clk``)
   * - ``fic_slice``
     - 1,456 clock to output, 8,232 setup and hold
     - 0.4 ps (setup of ``sreg_wdata[8]`` at 60 ps, slow, 45 ps at
       ``clk``)
     - 3.8 ps (hold of ``sreg_wdata[2]`` at 60 ps, slow, 45 ps at ``clk``)

At the end of the range at which an arc binds, every arc is within 1.1 ps
of its level. The pessimism is that of the range
itself. Against the other end, the top's arcs are pessimistic by up to
17.3 ps at the slow corner, 10.3 ps at the typical corner and 6.6 ps at the
fast corner, and the slice's by up to 3.8 ps.

``make handoff-compare-fault`` runs the comparison on two faulty sets of
slice views and must see it fail on both. Read for both sides, the slice's
one file per corner fails at every slice output and point, optimistic by
13.4 to 24.3 ps on the early side at the slow corner, 9.1 to 16.2 ps on the
early side at the typical corner and 7.3 to 12.2 ps on the late side at the
fast corner. A copy of the slow early view in which the rising clock to
output of ``dsc_valid`` is 10 ps later fails on exactly that arc, optimistic
by 9.5 ps against the 45 ps edge and 6.4 ps against the 65 ps edge.

The mode SDC counts port delays from the clock pin of the register nearest
the block's mean clock arrival (``-reference_pin``), as the flow's constraints
do. It therefore applies to the block's netlist and not to its Liberty view,
which has no such pin.

ECO of release 1.1
~~~~~~~~~~~~~~~~~~

Release 2.0 has no ECO. The slice views carry the transition limit of each
input, so the top's own repair holds the slice inputs, and flat timing of
release 2.0 finds no pin over a limit. The ECO below belongs to releases 1.1
and 1.2, whose commit keeps its scripts.

Release 1.1 is release 1.0 with one ECO on the routed top (``make
release-eco``, ``eco/``). It adds a ``BUFx4f_ASAP7_75t_R`` repeater on each top
net that brought a slice input within 10% of its 320 ps transition limit:
the ``scan_in`` nets of ``u_slice1`` and ``u_slice3`` from the west pins, and
the ``sreg_addr``, ``sreg_wdata`` and ``res_src`` nets from the spine to the
east slices. Ports, pins, the die, every released cell and its place, the
clock tree and the logic are those of release 1.0, as the ECO's sign-off
configuration (``signoff/fic_top_eco.toml``, section ``[frozen]``) checks
against the released database. Only the fill under the repeaters gave way,
and only the split nets, the new ones and the few that the router needed
were routed again.

For the chip the ECO changes the following views. The GDS, the netlist with
scan, the SPEF and the mode SDC of ``fic_top`` come from the ECO's database,
and its netlist has the repeaters, named ``eco_slice_input_0`` to
``eco_slice_input_42``, on nets named after them. The LEF abstract, the
netlist without scan, the slice's views and the chain file are unchanged,
since the repeaters sit on the scan inputs ahead of the first flop of each
chain. The timing views are new in any case, as the previous paragraphs
describe. The slice budget is written from the ECO's flat timing, in which
no slice input is over its limit.

Slice budget
~~~~~~~~~~~~

The slice budget gives the boundary of ``fic_slice`` as the top delivers it in
``func``, at every slice pin and worst over the four slices. It is written
for each grade from flat timing at that grade's period, and holds input and
output delays, the source latency and transition of the clock at ``clk``,
the transition at each input and the load on each output. The delays exclude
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
corner's budget at 941 ps. ``fic_slice.budget.sdc`` takes the worse of the
two for a flow that times both corners with one file, which makes it
pessimistic for hold. ``fic_slice.budget.txt`` gives the clock at each
slice's clock pin and every port group at each corner, with the delays also
counted from the slice's mean register arrival, the reference of the slice's
own constraints. The four ``fic_slice_1g25.budget`` files do likewise at
800 ps. ``bist`` and ``shift`` are not budgeted. The slice's own port
budgets at each grade are given in `Partition abstracts and budgets`_.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - At the slice pins
     - Slow
     - Fast
   * - clock arrival at ``clk``, early to late
     - 136.0 to 161.8 ps
     - 82.7 to 100.1 ps
   * - clock transition at the slice's first clock buffer
     - 57.6 to 69.5 ps
     - 50.2 to 61.0 ps
   * - clock latency inside the slice, to the mean register
     - 142.3 to 143.6 ps
     - 88.4 to 89.0 ps
   * - input transition, link pins
     - 10.9 to 21.8 ps
     - 5.2 to 10.3 ps
   * - input transition, spine pins
     - 13.6 to 409.4 ps
     - 6.8 to 333.0 ps
   * - output load
     - 0.8 to 26.0 fF
     - 0.9 to 26.1 fF

The slice budget figures of the 800 ps grade are in the run record of
release 3.0.

Views as read
~~~~~~~~~~~~~

Every view of release 1.0 was read once. The release build is that of the
closure run, and a row that names top run T15 gives an older reading that
was not repeated. The views of releases 1.1 and 2.0 were not read by hand again. Its
timing views were compared arc by arc with level timing by ``make
handoff-compare``, and the 24 slice inputs of the slice budget row below are
within their limit after the ECO (267.0 ps at worst at the slow corner).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Found
   * - GDS
     - ``fic_top`` is the only top cell of the 187 in the file.
       ``fic_slice`` is placed four times and holds 218,290 shapes of its
       own and 130 child cells, over 106.704 x 108.0 um.
       ``fakeram_256x64`` and ``fakeregfile_128x64`` are empty, because the
       kit has no layout of either macro.
   * - LEF abstract
     - ``fic_top`` is 226.584 x 270.0 um. Its 1,056 link pins are on M5, 528
       on each of the north and south edges in line with the slice pins, and
       ``clk`` and ``lnk_tag_clear`` are on M5 in the north channel at x =
       113.39 and 114.59 um. The 16 verdict pins on the east edge and the
       249 west pins are on M4 between y = 111.3 and 158.7 um, inside the
       spine. This is the pin plan of the specification, and every position
       in `Pins`_ is unchanged from top run T15. ``fic_slice`` has its 264
       link pins on M5 on its outer edge and its 174 spine pins on M5
       between x = 36.4 and 69.7 um, with ``clk`` at 53.34 um.
   * - Liberty, top
     - With ``BUFx4_ASAP7_75t_R`` driving ``clk``, ``fic_top_slow.lib`` puts
       ``vrd_valid``, ``spray_mask[0]`` and ``reg_ack`` at 559.1, 525.3 and
       519.5 ps, 38 to 41 ps earlier than flat timing of the same build
       (599.1, 566.0 and 557.4 ps), because the model does not see the clock
       transition inside the block. The block's outputs must be signed off
       with flat timing, not with this model.
   * - Liberty, slice (top run T15)
     - Against its corner's budget, ``fic_slice_slow.lib`` gave setup slacks
       within 9 ps of flat timing on the link inputs, up to 80 ps optimistic
       on spine inputs with slow edges, and between 37 ps pessimistic and
       35 ps optimistic on outputs. Timing of the top on the slice views is
       therefore no substitute for flat timing.
   * - Slice budget
     - At the slow corner 24 of the 1,380 input pins of the four slices see
       a transition above 320 ps, the slew limit of sign-off, up to 409.4 ps
       (``scan_in[2]`` of ``u_slice1``), all on ``scan_in``, ``sreg_wdata``
       and ``sreg_addr``. At the fast corner one pin does (``scan_in``). The
       sign-off of either level, which times it alone, reports no pin over
       the limit. On top run T15 the routed slice, timed alone, passed hold
       against each corner's file (38.8 ps slow, 1.9 ps fast) and missed it
       by 33.2 and 44.4 ps against the combined file.
   * - Scan chains
     - ``fic_top.chains`` lists 72 chains and 16,317 flops, the same as the
       flow's chain reports and the scan shift check of the closure run.

Both macros (``fakeram_256x64`` and ``fakeregfile_128x64``) have a typical
model only. Every timing figure in the slow and fast Liberty views that passes
through a macro is therefore an estimate. Sign-off derates the macro arcs by
10% instead of the 5% used on cells.

Partition abstracts and budgets
-------------------------------

The four slices are one abstract. ``u_slice0`` and ``u_slice1`` are placed R0
in the north row, and ``u_slice2`` and ``u_slice3`` are placed MX in the south
row, so that the link edge of every slice faces the die edge. Every crossing
between a slice and the top runs from register to register. What the top
delivers at the slice pins is given in `Slice budget`_.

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

The slice's port budgets depend on the grade, as the specification derives
them in sections Slice port budgets and Speed grades, and the slice is signed
off against those of each grade. At 800 ps the register port's requests get
less than the other spine inputs, because the slice decodes their address
into every counter in the cycle that they arrive. Flat timing judges the
whole crossing at both grades. ``bist_en`` selects the slice's BIST
multiplexers directly. It is a mode constant: the slice's constraints hold
the port at the mode's value, and the top's hold the four slice pins, which
its ``bist_en`` register drives, at the same value. No level and no flat
session times a path through the select of those multiplexers. The register
changes only between modes, under the rules of the interface manual (section
Memory BIST) and of the test interface, and ``make bench-bound`` checks that
no word that a counter macro takes in the cycle after a change is read
before it is written again. ``bist_start`` is timed across the boundary at
both grades through the arcs of the slice views.

.. list-table::
   :header-rows: 1
   :widths: 46 10 22 22

   * - Slice ports
     - Dir
     - 941 ps
     - 800 ps
   * - ``lnk_valid``, ``lnk_sop``, ``lnk_data``
     - in
     - 420 ps
     - 420 ps
   * - ``sreg_req``, ``sreg_we``, ``sreg_addr``, ``sreg_wdata``
     - in
     - 470 ps
     - 340 ps
   * - ``tag_clear``, ``rst_n``, ``dsc_ready``, ``res_*``, ``bist_start``
     - in
     - 470 ps
     - 385 ps
   * - ``bist_en``
     - in
     - case 0 in ``func``, 1 in ``bist``
     - case 0 in ``func``, 1 in ``bist``
   * - ``dsc_valid``, ``dsc_link``, ``dsc_tag``, ``dsc_src``, ``dsc_seq``,
       ``dsc_stat``, ``sreg_ack``, ``sreg_rdata``, ``bist_done``,
       ``bist_fail``
     - out
     - 470 ps
     - 385 ps
   * - ``scan_in``, ``scan_out`` in ``func`` and ``bist``
     - in, out
     - 470 ps
     - 385 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - in, out
     - 1,000 ps
     - 1,000 ps

Status
------

Release 3.3 is the layout of slice run 21 and top run T31, and serves both
speed grades (specification, section Speed grades). It passes the sign-off
of each level at 941 ps under the configurations ``fic_slice`` and
``fic_top`` and at 800 ps under ``fic_slice_1g25`` and ``fic_top_1g25``,
flat timing at both grades and every project check, and its figures are in
the run record of release 3.3. Releases 3.0 to 3.2 were earlier layouts of
the 800 ps flow, each buildable from its commit.

Release 2.0 is a layout of both levels for 941 ps alone, rebuilt by the
flow from the RTL, testbench and constraints of release 1.2, with spare
cells, slice inputs held by the top's own repair, the clock wiring rule and
early and late timing views. It has no ECO. Its release run (``make
signoff`` from a clean checkout of the release commit) gives the sign-off
verdict of each level and of every project check, and its figures are those
of the README's table of targets and of the release 2.0 record. Releases 1.1
and 1.2 keep the layout of top runs T18 and T19, buildable from their
commit.

One item stays open in ``signoff/pending``. The checkers that the testbench
binds into the RTL run outside the sign-off command, which refuses a bench
that binds into the design.

Both macros have a typical view only, so every figure that rests on them is
an estimate: timing through a macro in the slow and fast views, the power
figures and the IR drop. No ATPG pattern has been generated for the scan
chains, so their stuck-at coverage is not known.
