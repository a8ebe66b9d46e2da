Monrovia-FIC specification
==========================

Monrovia-FIC is the cell integrity and misordering checker of a line card's
fabric interface. It taps the sixteen fabric links on their way into the
reassembly buffer, which holds the payload, and returns one verdict for every
128-byte cell. It checks framing and the CRC-32 of each cell, checks sequence
continuity and duplicates for 256 sources, keeps per-source counters, and
removes a failing link from the spray mask that the sprayer uses. Each link
delivers one 64-bit beat per cycle without backpressure. At full rate the
block judges one cell per cycle (1,088 Gb/s at 1.0625 GHz).

The block is built in ASAP7 at 1.0625 GHz (941 ps) as four hardened slices and
a top level. The ports, registers and the rules seen at them are given in the
interface manual. This specification gives the structure behind them and the
figures that the implementation is held to.

.. list-table::
   :header-rows: 1
   :widths: 14 16 50 20

   * - Level
     - Module
     - Instances
     - Sign-off name
   * - partition
     - ``fic_slice``
     - ``u_slice0`` (north-west, links 0 to 3), ``u_slice1`` (north-east,
       links 4 to 7), ``u_slice2`` (south-west, links 8 to 11), ``u_slice3``
       (south-east, links 12 to 15)
     - ``fic_slice``
   * - top
     - ``fic_top``
     - the block, with ``u_source_check`` holding the per-source pipeline
     - ``fic_top``

Each slice contains, for each of its four links, a framer with a 64-bit
parallel CRC-32, a descriptor queue and a counter unit with its counter
macro, and a merge of the four queues onto one valid/ready bus to the top. The
top merges the four slice buses into one descriptor per cycle, runs the
per-source check, drives the verdict outputs, returns each result to its
slice, and keeps the streak counters, the spray mask, the register port and
the BIST controller.

Cells and framing
-----------------

A cell is 16 beats of 64 bits. Beat 0 carries the source number and the
16-bit sequence number, and the last four bytes carry the IEEE 802.3 CRC-32
of the first 124 bytes. Byte order, field positions and the CRC rules are in
the interface manual, section Cell format. The CRC is computed 64 bits a
cycle. The CRC state after the last beat is registered at edge 2 and compared
at edge 3.

Each link is framed on its own by a beat counter (interface manual, section
Framing). A cell cut short by an early ``lnk_sop`` is closed with the FRAME
status, and its descriptor is written like any other. Beats outside a cell
are dropped and counted. Because a faulty link can end a short cell on every
beat, framing errors, dropped beats and queue overflows are counted in flops
per link and never reach the counter macro.

The framer numbers the cells of its link with an 8-bit tag by the rule of the
interface manual, section Cell tags. The reassembly buffer numbers its cells
by the same rule and restarts both counts with ``lnk_tag_clear``. The top
registers ``lnk_tag_clear`` once and feeds it to every slice as
``tag_clear``, so that it arrives together with the beat of the same cycle at
the slice's link input register.

A clear retires every cell numbered before it (interface manual, section Cell
tags), so that no two cells in flight share a link and tag. In the cycle in
which ``tag_clear`` is high, every descriptor queue, the slice merge's output
register, the top's input buffers and the top merge issue nothing and are
emptied, the per-source pipeline drops its cells with their writes and
verdicts, and the framer writes no descriptor for a cell that ends in that
cycle or that was open then. Cells reach the queues at least three cycles
after their ``lnk_sop`` beat, so no cell numbered after the clear is lost.

Descriptor
----------

When a cell ends, its framer writes a descriptor into the link's queue.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Contents
   * - link
     - 2
     - Link within the slice. The queue number, added by the slice merge.
       The top prefixes the slice number, giving ``iss_link[3:0]``.
   * - tag
     - 8
     - Cell tag on its link
   * - source
     - 8
     - Byte 0 of the cell
   * - sequence
     - 16
     - Bytes 1 and 2 of the cell
   * - stat
     - 2
     - [0] CRC bad, [1] FRAME (short cell)

A queue entry therefore holds 34 bits, and the slice bus carries 36.

Verdicts
--------

The verdict codes and the update of the per-source state are defined in the
interface manual, section Verdicts. The following decisions lie behind them.

Sequence checks follow merge order. Cells of one source can arrive on
several links, and no single point sees them in arrival order except the top
merge. The check is made there, one cell a cycle. A cell that was overtaken
in the merges by a later cell of its source is judged LATE rather than OK,
and the later one GAP. Arrival order between links is not
reconstructed.

The first good cell of a source after reset is taken as in order. The reset
walk clears every source's synchronized bit, and a cell with CRC and framing
good that finds the bit clear sets it, takes ``next`` from its own number and
gets OK. Without the bit, a source whose numbers lie between 32,768 and
65,471 after a reset would read as STALE, write nothing and stay STALE for up
to 32,767 cells. Only a reset clears the bit.

Sequence numbers wrap from 65,535 to 0 and are compared modulo 2\ :sup:`16`
as a signed difference. A cell more than 32,767 numbers ahead therefore reads
as behind and is judged STALE. Verdicts are exact only while fewer than
32,768 cells of a source are sent after its last accepted cell, and while
every cell arrives before 32,768 later cells of its source have been sent.
Outside that range a cell is judged on the wrapped distance and can be called
STALE, LATE or DUP wrongly, or be accepted a second time, until the numbers
come round or the block is reset. The Murphi models described in Protocol
models exclude such states.

The duplicate window covers the 64 numbers below ``next``. It is one 64-bit
word per source, and a cell reads and writes it in one access, beside one
access to the state word. A LATE cell sets its bit, and a second copy of it is
judged DUP.

For the streak, a bad verdict is CRC or FRAME and nothing else. GAP, LATE,
DUP and STALE describe the source and the merge order rather than the link
that carried the cell. They end a streak like OK.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which a cell's last beat is on ``lnk_*``. Every
register below is loaded at the rising edge of its number.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Level
     - Register
   * - 1
     - slice
     - link input register
   * - 2
     - slice
     - CRC state with the last beat
   * - 3
     - slice
     - CRC and framing check, descriptor written into the queue
   * - 4
     - slice
     - slice merge into the ``dsc_*`` output register
   * - 5
     - top
     - two-entry input buffer of the slice
   * - 6
     - top
     - top merge into the issue register
   * - 7
     - top
     - read address captured by ``RF0`` to ``RF3``
   * - 8
     - top
     - read data register
   * - 9
     - top
     - result register (forwarding, update, verdict code)
   * - 10
     - top
     - ``vrd_*`` and ``res_*`` registers, streak counter, write captured by
       the register files
   * - 11
     - top
     - ``spray_mask`` register

An empty queue passes its descriptor to the slice merge in the cycle it is
written. An uncontended cell therefore crosses the queue without a cycle of its
own. The verdict is on ``vrd_*`` in cycle 10 against the bound of 11, and a
mask bit that it clears is low in cycle 11 against the bound of 13. The verdict
reaches the slice on ``res_*`` in cycle 10 as well. A descriptor held in the
issue register in cycle *t* has its verdict on ``vrd_*`` in cycle *t* + 4.

Every crossing between a slice and the top runs from register to register,
and no stage is spare between them. A stage added at either boundary costs
the verdict margin of one cycle.

Per-source check
----------------

The issue register drives the read addresses of the four register files
through their BIST multiplexers only. Source bit 7 selects the half (``RF0``
and ``RF2`` for sources 0 to 127, ``RF1`` and ``RF3`` for 128 to 255), and
source bits 6 to 0 select the word. The read data register takes the window
and state words straight from ``rdata_out``. In cycle 8 the update computes
the verdict and the new words, which the result register drives into the
write ports for capture at edge 10.

Every cell with CRC and framing good writes both words back, changed or not.
A CRC or FRAME cell writes nothing and takes no part in forwarding.

A write is captured three edges after its read address, so the three cells
behind a cell can read a stale word. The cell one behind reads at edge 8 and
the cells two and three behind at edges 9 and 10. A read and a write of one
address on the same edge return the old word, which makes the read at edge 10
stale as well. The result register and two history registers behind it hold the
last three results with their sources. The update takes the newest of them
whose source matches, and the register file word otherwise.

The source compares are made one stage early. In the cycle in which the
register files return a cell's words, its source is compared with the cell in
the read data register, the result register and the first history register, and
the three match bits are registered with the read data. The update then starts
from registered selects. This update, with the forward from the cell just
ahead, is the longest path of the design (about 25 gate levels), and the window
shift is driven by the low six bits of the difference with the range tests
computed beside it.

Memories
--------

Every macro sits behind a wrapper (``fic_sram_sp256x64``,
``fic_sram_rf128x64``) whose only added cell level is the BIST multiplexer on
each input. On functional paths nothing but buffers lies between a macro's
read data and its first register.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 16 34

   * - Use
     - Macro
     - Count
     - Address
     - Word
   * - counters of one link
     - ``fakeram_256x64``, single port, 16.72 x 42.0 um
     - 4 per slice
     - source
     - counter word (interface manual, section Slice registers)
   * - window, sources 0 to 127 (``RF0``) and 128 to 255 (``RF1``)
     - ``fakeregfile_128x64``, 1R1W, 8.36 x 33.6 um
     - 2, top
     - source[6:0]
     - ``win[63:0]``
   * - state, sources 0 to 127 (``RF2``) and 128 to 255 (``RF3``)
     - ``fakeregfile_128x64``
     - 2, top
     - source[6:0]
     - state word (interface manual, section Top-level registers)

Both macros have a typical view only. Every timing, power and IR figure that
rests on them is an estimate, and sign-off derates them by 10% in place of
the 5% on cells.

Counters
--------

The counters are kept where their events are seen.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Counters
     - Kept in
     - Updated by
   * - cells, CRC errors, gaps, duplicates per link and source
     - counter macro of the link, in the slice
     - ``res_*`` of a full cell
   * - OK, LATE and STALE verdicts per source
     - state word, in ``RF2`` and ``RF3``
     - the per-source update
   * - framing errors, dropped beats, overflows per link
     - flops in the slice
     - the framer and the queue

Every counter saturates. Counter words are written only for full cells. A
link therefore brings at most one update per 16 cycles in steady traffic.

Counter unit
------------

Each link has a counter unit in front of its single-port macro. An update
reads the word at edge *e*, registers it at edge *e* + 1 and writes the
incremented word at edge *e* + 2. The next update's read takes the free edge
*e* + 1, and the macro completes one update every two cycles. When two
updates in a row address the same word, the second read comes before the
first write and returns a stale word. The second update must then take the
word that the first one wrote, kept in a register at the write edge.

A result buffer of ``DESC_DEPTH``/2 + 3 entries holds updates that wait for
the port. It is sized as if every place ahead of the counter unit held the
link's cells and they arrived back to back: the link's full queue, the
slice's ``dsc_*`` register, the top's two input buffer entries and one cell
that ends on the link during the drain, ``DESC_DEPTH`` + 4 results in all. At
one update every two cycles that leaves ``DESC_DEPTH``/2 + 2 results waiting,
and one more entry covers a register access that took the port just ahead of
the burst. The merges let fewer results through (section Storage and worst
cases). FRAME results do not enter the buffer.

A register access to the macro waits until no update is open on it and the
result buffer is empty, and then takes the port. This places a register write after
every update whose read has started and before every later one, which is the
order given in the interface manual. While reset is low the unit walks all
256 words to zero.

Results that reach the unit at most four cycles apart keep it busy without a
break, because each keeps the port or the buffer occupied until the next one
arrives. With full cells alone a link brings one result in 16 cycles, and an
access waits for at most the updates already open. After short cells a link
holds at most ``DESC_DEPTH`` + 1 full cells (section Storage and worst cases),
and while the slice merge serves its four links in turn they arrive four
cycles apart. A train of *n* such results spans 4(*n* - 1) cycles, in which
(*n* - 1)/4 new cells can end, so *n* <= ``DESC_DEPTH`` + 2 + (*n* - 1)/4 gives
at most 14 results and 52 cycles. The last update frees the port 5 cycles
after its result, and with the 10 cycles of an access on an idle macro the
access answers within 67 cycles. The interface manual gives 70.

Descriptor queue depth
----------------------

``DESC_DEPTH`` is the depth of each link's descriptor queue and the parameter
that moves the slice's size most. Throughput holds at any depth, because the
sixteen links together bring at most one descriptor a cycle and the top takes
one in every cycle but a snapshot's issue slots, of which at most 8 fall
between two cycles with nothing to issue (section Register port and
snapshot). The depth sets how long the top can leave a link unserved before a
descriptor is dropped: each entry covers 16 cycles, one cell time.

``DESC_DEPTH`` is 9. The legal range is 4 to 12, and the value is the depth
that brings the slice nearest the 22,000 cells of the estimate. The
synthesized cell counts (``make slice-depths``, synthesis buffers included)
were:

.. list-table::
   :header-rows: 1

   * - ``DESC_DEPTH``
     - Cells
     - Against 22,000
   * - 4
     - 18,023
     - -18.1%
   * - 8
     - 21,322
     - -3.1%
   * - 9
     - 22,411
     - +1.9%
   * - 10
     - 23,451
     - +6.6%
   * - 12
     - 25,241
     - +14.7%

With an odd depth the result buffer holds (``DESC_DEPTH`` - 1)/2 + 3 = 7
entries, which still covers the burst of ``DESC_DEPTH`` + 4 results with a
register access ahead of it. ``fic_slice`` is never instantiated with an
override.

Streaks and the spray mask
--------------------------

Each link's 8-bit streak counter is updated at edge 10 from the result register
and compared with ``STREAK_THRESHOLD``. Every bad verdict that leaves the
streak above the threshold clears the link's mask bit at edge 11. The clear is
an event of a bad verdict, not a level. An idle link whose streak still stands
above the threshold is not cleared again after a restore. Because each bad
verdict is compared afresh, lowering the threshold below a running streak
removes the link at its next bad verdict.

A restore through ``SPRAY_MASK`` sets the bit and clears the streak. The rules for a
restore that meets a verdict or a clear are given in the interface manual. A threshold of 255
never removes a link, because the streak saturates at 255.

Register port and snapshot
--------------------------

The register port (interface manual, section Register port) decodes top
registers in the spine near the west pins and forwards slice addresses over
each slice's ``sreg_*`` bus, a held request with a one-cycle acknowledge like
the top port. The slice answers counter accesses through the counter unit's
interlock and all other registers from flops.

The top does not stall its pipeline for register reads. At full rate all
sixteen links bring one cell per cycle, so a stall is never paid back, and a
register read of a per-source word could wait forever. Per-source words are
therefore read only through a snapshot. A write to ``SNAPSHOT_SOURCE`` is
acknowledged at once, and the snapshot engine in ``u_source_check`` takes the
two words in one of three ways:

* A read through the half's read port in a cycle in which the issue register
  holds no good cell of that half and no good cell of that source stands
  between the read address and the write. CRC and FRAME cells take no words,
  so their cycle serves the snapshot. The snapshot reads the macros without
  forwarding, which is why it waits for the source's writes. A good cell of
  the source in the result register counts as in flight, because its write
  lands on the edge of the snapshot's read.
* The new words of a good cell of the source in the result register, which
  are the words that its write will store. They hold every cell of the source
  issued up to three cycles earlier, so they are taken only once the snapshot
  has been pending for three cycles.
* After 16 pending cycles with neither, and with no good cell of the source
  from the issue register to the result register, one cycle in which the top
  merge issues nothing. The port is free in the next cycle and the source has
  no write in flight, so the read follows. A cell of the source that the merge
  issued in the same cycle as the decision reaches the result register
  instead.

Every good cell of a half needs the half's read port, so traffic of good cells
of other sources of the half, one in every cycle, leaves no free cycle at all.
Only a taken slot or larger macros can serve that case, and the slot is the
cheaper. The merge makes a slot up only in a later cycle in which it has
nothing to issue, so slots taken faster than such cycles come would build a
backlog without end. The engine therefore counts the slots taken since the
last cycle in which the issue register was empty other than by a slot, and
takes none once the count reaches 8 (``SNAP_SLOTS``). A snapshot that finds
the count there waits for a free port cycle, and every cycle with nothing to
issue gives one. The figure of 8 adds 8 cycles to the contended verdict
bounds and still leaves a link's queue far from full (section Storage and
worst cases). With it, most snapshots polled back to back at loads just
below full rate still complete by a slot within 22 cycles rather than wait
for an idle cycle (80 of 90 in ``+test=snapshot_poll``). The bounds are given in the interface manual (section
Snapshots). A new request drops a read already under way and clears the wait.
The snapshot holds every cell issued up to the cycle after its request.

Reset
-----

The block has one clock domain and one reset. ``rst_n`` is asynchronous at
the top pin, passes a two-stage synchronizer (``fic_reset_sync``, two plain
flops), then a top distribution register, and reaches each slice through one
more register. Every flop has a synchronous reset or none, because no ASAP7
scan flop has an asynchronous one. Data registers have no reset where a reset
valid bit covers them.

A reset clears every valid bit, queue, handshake, streak, threshold, tag
count and BIST result, sets the spray mask to all ones, and walks every macro
to zero: 256 words in each counter macro and 128 in each register file. The
walk addresses wrap while reset is held, so the walk does not depend on the
state the flops power up in. It leaves the link framers waiting for a start
of cell. While it is applied no
port accepts a transfer: link beats are ignored, ``dsc_valid``, ``res_valid``,
``vrd_valid``, ``reg_ack`` and ``sreg_ack`` are low.

The minimum length is 320 cycles of ``clk``. The terms below are added as if
they ran one after another, although the synchronizer and distribution delays
move both edges of the reset alike and the clearing overlaps the walk.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Cycles
   * - asynchronous edge sampled one cycle late
     - 1
   * - synchronizer, two stages
     - 2
   * - distribution registers, top and slice
     - 2
   * - pipeline clearing, edges 1 to 11
     - 11
   * - handshakes in flight (``reg_*``, ``sreg_*``, ``dsc_*``)
     - 3
   * - counter macro walk
     - 256
   * - sum
     - 275
   * - margin
     - 45
   * - minimum reset length
     - 320

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - Mode
     - Period
     - Case settings
     - Use
   * - ``func``
     - 941 ps
     - ``scan_en`` = 0, ``bist_en`` = 0
     - traffic and register access
   * - ``bist``
     - 941 ps
     - ``bist_en`` = 1, ``scan_en`` = 0
     - memory BIST at speed on the core clock
   * - ``shift``
     - 5.0 ns
     - ``scan_en`` = 1
     - scan shift at 200 MHz

Capture with ``scan_en`` low is timed by ``func``. The pin ``bist_en`` is
timed into its register, and the case value of ``func`` and ``bist`` is put on
the registered copy where it enters the slices, as the slices' own
constraints put it on their port.

Memory BIST
-----------

Each macro has its own ``fic_mbist`` engine behind its wrapper: four in each
slice and four in ``u_source_check``. All 20 run at once. The engine runs
March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0) with
the backgrounds 0x0000000000000000 and 0x5555555555555555, the inverse of each
being written by the w1 elements. It registers the read data before comparing
and keeps a sticky fail bit.

A March C- pass makes 10 operations a word, so a 256-word macro takes
2 x 10 x 256 = 5,120 cycles, and with start, element turnaround and the done
and fail registers the run takes 5,120 to 5,200 cycles (5,128 in the
bench's BIST run) against the bound of 8,000. The 128-word register files finish in half that time. The controller
in the top registers ``bist_en`` and ``bist_start``, forwards them to the
slices and to ``u_source_check``, and gathers the 20 fail bits into
``BIST_FAIL``.

Scan
----

Each slice has 16 scan chains and the top 8, which gives the 72 chains of
``scan_in`` and ``scan_out``. A chain holds at most 300 flops and never
crosses a slice boundary. A slice can hold up to 4,800 scan flops and the
top 2,400. The flops are swapped for scan flops and stitched in the layout,
in order of placement. In the RTL each ``scan_out`` is held low or passed
through from a slice.

ASAP7 scan flops have only a QN output. Every stage inverts, and a chain of
odd length returns its input inverted. The design has no clock gates, and
every flop is clocked in shift as in functional mode. Synchronous resets do
not disturb a shift. ``scan_en`` holds every macro's chip, read and write
enables low, folded into the enable logic ahead of the BIST multiplexer so
that it adds no second cell level.

Floorplan
---------

The slice is drawn for the north row. It holds about 2,900 um2 of cells
(22,000 cells at 0.13 um2) and 2,809 um2 of macros (four 16.72 x 42.0 um
counter macros). At 54% utilization this needs a core of 10,500 um2, about
104 x 101 um. The flow derives the core's side from the synthesized cell
area at 54.2% and rounds it up to the 0.432 um grid, which gives 102.384 x
103.68 um. At 54% the cells of the clear's flushes would round the width up
by one step, and the top die would exceed its 61,200 um2. The counter macros stand in two columns of two, flush with the
west and east core edges and with the spine edge. All macro pins are on M4 on
one side. The west column is placed MY, and every pin edge faces the logic
in the middle. The framers and CRC sit along the outer edge under the 264 link
pins, the queues and merge below them, and each counter unit beside its
macro's pin edge with room for about five hold buffers a macro input. The 174
spine-edge pins sit in the middle third of that edge (about 35 um, four M5
tracks a pin), with ``clk`` and ``rst_n`` at its centre. The slice routes on
M1 to M6, with M1 rails and M5 and M6 straps, and its supply pins on M6.

The top die is 226.584 x 270.0 um. The slice abstract is 106.704 x 108.0 um,
because it carries the slice's own 2.16 um margin around its core. Two slice
widths and a 10.8 um channel, with about 1.1 um at the west and east edges,
give the width. Two slice heights and a spine of 49.68 um, with 2.16 um at the
north and south edges for one row of link port buffers, give the height.
Slices stand on a 0.432 um grid in x and a 2.16 um grid in y, so the spine
comes out at 49.68 um for a target of 48.6 um. The register files block M2 to
M4 across 33.6 um of the spine and every east-west bus passes beside them: a
spine of 41 um overflowed at global route, and 48.6 um leaves about 7 um above
and below each register file. The plan's estimate was about 222 x 246 um, for
a slice of 104 x 101 um without margins and a 40 um spine.

The south row is the same slice abstract placed MX, with
its outer edge facing south. Link pins of the top line up with the slices' link
pins.

The register files (33.6 um) stand upright in the spine with routing room
above and below. It holds about 1,650 um2 of top cells and 1,124 um2 of
register files in about 11,200 um2, which leaves room for the
four descriptor buses, the result returns, the register bus and the BIST and
scan wiring that converge there. From west to east it holds the register port
and BIST controller, the streak and mask logic with the ``spray_mask``
register by its pins, the merge and the per-source pipeline around the four
register files at the centre (``RF0`` and ``RF1`` placed MY west of the
update logic, ``RF2`` and ``RF3`` east of it, pin edges toward the logic),
and the ``vrd_*`` register by the east pins.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Top-level ports
   * - north
     - ``lnk_*`` of links 0 to 7, ``lnk_tag_clear``, ``clk`` (in the channel
       between ``u_slice0`` and ``u_slice1``)
   * - south
     - ``lnk_*`` of links 8 to 15
   * - east
     - ``vrd_*``, within the spine's height
   * - west
     - ``spray_mask``, ``reg_*``, ``bist_*``, ``scan_*``, ``rst_n``, within
       the spine's height

The 249 west pins are held to the spine's height because beside a slice only
M7 is free for the top. On M4 that is about three tracks a pin. The top routes
on M1 to M7, and M8 and M9 carry the power mesh.

Spare cells
~~~~~~~~~~~

Each level carries clusters of spare cells, so that a fault found after
tape-out can be mended by a change of the metal and via masks alone. The
spares are not part of the planned sizes above, and the cell counts,
utilization and area figures of both levels are given with and without
them. Every spare instance name begins with ``spare_``.

A cluster holds twelve gates of the types that the design uses most, and one
tie cell.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Count
     - Use
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - inversion, a small repeater
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - repeater, delay for a hold fix
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - two-input logic, with an inverter any AND or OR
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     - two-input logic
   * - ``AND2x2_ASAP7_75t_R``
     - 1
     - an enable or a gated condition
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - a parity, compare or inversion under control
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - a multiplexer from two cells, or a condition added to a term
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a register, with the scan flop's multiplexer as a data select
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every input of the cluster low

The slice has 40 clusters, 480 spare gates against its 23,869 logic cells
of release 1.2 (2.0%). The top has 27 clusters, 324 gates against 13,860
(2.3%). The four slices bring 1,920 more, so the block holds 2,244 spare
gates and 187 tie cells.

Clusters follow the data flow. In the slice one cluster stands beside each
link's receiver and CRC, each counter unit at its macro's pin edge, each
descriptor queue, the merge and the register bus (14 clusters). In the top
one stands beside the per-source pipeline, at the pin edge of each of its
four register files, by the streak and mask unit, the register port, the
merge, the descriptor buffer of each slice and the verdict register (13).
The rest fill the largest gaps: each is placed where the distance from the
farthest logic cell to its nearest cluster is largest. The distance is
Manhattan, to the mean position of the cluster's cells. The clock tree's
buffers are not counted, because the tree is not mended with spare gates and
its buffers are placed after the spares, the trunk's in the channel where
the clock enters the top. On the placements
of release 1.2 it came to 15.6 um in the slice, and the plan's bound is
18 um. In the top the cells along the die edges set it, the link port
buffers on the north and south edges (more than 100 um from the spine) and
the cells by the east pins. With 23 clusters (2%) they stood up to 55 um
from the nearest one, with 27 at most 40.4 um, and the bound is 44 um.

A fix wires a spare into a net and back, so a cluster at the bound adds
twice that distance of wire to the net. At the slow corner one spare
``NAND2x1`` in a flop-to-flop path, with the wire taken as a lumped load
(0.19 fF/um), adds about 30 ps beside the path, 57 ps at the slice's bound
and 110 ps at the top's, the gate and the extra load on the driver together.
A path takes a fix with one spare gate only if its setup slack covers that
cost, about 30 ps plus 1.8 ps for each um to the nearest cluster. No
placement of spares makes an added gate free, and paths with less slack,
such as the per-source update, can take a metal-only fix only where it
removes or replaces logic.

The flow places the clusters after placement and before the clock tree, on
free sites found by query near each cluster's point. They are legal and
fixed, so that the tree, every repair and the router work around them, and
the gates are kept from repair. Every input of a spare, the flop's clock,
data, scan input and scan enable included, is tied low through the
cluster's tie cell. Outputs are left open. The spare flop is on no scan
chain and takes no clock. A metal-only change cuts the tie wire at a pin
and wires the pin to its new net. A spare flop that becomes a register is
then clocked from the nearest leaf of the tree, which changes that leaf's
load and skew, and it stays off the scan chains, so its faults are not
tested by scan.

Clocking
--------

The clock enters at the north edge in the channel between ``u_slice0`` and
``u_slice1``, runs down the channel to a root buffer at the spine's centre
and branches to the four slice clock pins, the top's registers and the
register files. The slow-corner budget is 250 ps from the port to each slice
clock pin and 250 ps inside a slice, which clocks the slice registers near
500 ps. Slice and top registers exchange data every cycle. The top's own
registers and the register file clock pins are therefore delayed to the
slices' mean register arrival. The tree builder does not see a hardened
block's internal latency, and the top's tree takes it from the slice
abstract. The register file clock pins join the register tree after clock
tree synthesis.

Flat insertion delay must stay within 595 ps and skew within 100 ps over both
levels at each corner. The 500 ps arrival leaves 95 ps of insertion margin for
the spread of the slice trees and the corners. The insertion cap leaves no
skew to lend to the macro paths.

Clock wiring rule
~~~~~~~~~~~~~~~~~

The trunk and branch nets of the tree, each net whose loads are all tree
buffers or inverters, are routed under the non-default rule ``CLOCK_TREE``.
It keeps the PDK's width on every layer, doubles the spacing on M4 and above
(to M6 in the slice and M7 in the top) and keeps the PDK's spacing on M1 to
M3. The leaf nets, each of which reaches the clock pins of registers, macros
or a slice, keep the PDK's rules. The slice has 54 trunk and branch nets and
229 leaf nets, the top 26 and 121. The flow assigns the rule at the end of
the clock tree stage, and the tree builder's own rule, double spacing on
every layer of its root nets, is not used.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Part
     - Rule
     - Reason
   * - spacing on M4 and above
     - twice the PDK's (48 nm on M4 and M5, 64 nm on M6 and M7)
     - A neighbour switching beside a trunk wire moves the arrival of the
       whole subtree below it, which shows as skew between subtrees. With
       100 ps of flat skew and 595 ps of insertion the tree has no margin
       for crosstalk. These nets carry about 1.4% of the slice's wire and
       0.9% of the top's, almost all on M4 and M5.
   * - width
     - the PDK's
     - On M2 to M7 every shape must be a rectangle, and a wire wider than
       its vias' enclosure forms a notch where they meet. A trial at twice
       the width left 24 such markers on trunk nets in the slice after ten
       router passes. The tree is sized for M5 resistance at this width.
   * - M1 to M3
     - the PDK's spacing
     - Each tree buffer pin is reached by a V1 via whose M2 landing lies one
       PDK spacing from the rail. The tree builder's rule, which doubled the
       spacing on every layer, left 11 markers of this kind at tree buffer
       pins in the top of release 1.2 and 8 in the slice.
   * - leaf nets
     - the PDK's rules
     - A leaf drives up to 16 registers within 15 um, mostly on M2 and M3
       between register rows, where a double space would take the tracks
       that neighbouring cells need for their pins. Variation on a leaf
       moves one cluster only.

A router check of each level's final database with no net changed reports no
marker on a clock net (``make check-clock-wiring``).

Power grid and IR drop
----------------------

The static IR limit of 3% per rail is divided as 1.0% in the slice and
2.0% in the top, whose drops add. At the typical corner (0.7 V) these are
7 mV and 14 mV. The slice grid is M1 rails doubled on M2, with M5 and M6
straps. The top's spine and channels have the same rails and straps. Over the
whole die the top has M7 straps of 0.544 um at a 5.4 um pitch, which join the
slices' M6 supply pins, and an M8 and M9 mesh of 2.0 um straps (the widest
that the kit allows) at a 6.0 um pitch.

The mesh was sized on the routed layout of top run T15. Its drop was
2.73% on VDD and 3.43% on VSS, worst at a clock buffer in the spine's centre,
with 15 to 18 mV at the slices' supply pins. Doubling the rails on M2 gave
2.47% and 2.62%, after which the worst node was a slice's supply pins.
Widening M8 and M9 from 1.6 um at 10.8 um gave 1.81% and 1.54%, and halving
the M7 pitch gave 1.20% and 1.36%. The drop thus lay in the spine's M1 rails
and in the M7 to M9 mesh that spreads each bump's current to the slices.

Sign-off takes each hardened slice's power from its own run, so the top's
analysis carries the slices' current into the top grid at their M6 pins. The
top mesh and the M7 straps are therefore sized for the whole die. The macros
draw 54 mW (16 at 2.5 mW and 4 at 3.5 mW) and the logic an estimated 25 to
35 mW, about 1.5 W/mm2 over 0.055 mm2.

Power comes from the chip's bump array at a 50 um pitch for each rail. VSS
bumps are offset from VDD by half a pitch along the spine, and one bump of
each rail lies over the spine's centre. Each bump is given to sign-off as its
16 um footprint of source points on the M9 straps, not as one point, because a
single point per bump concentrates the current enough to break the top's
share at this power density.

Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Target
   * - clock ``core_clk``
     - 941 ps in ``func`` and ``bist``, 5.0 ns in ``shift``
   * - uncertainty
     - 30 ps setup, 8 ps hold
   * - corners
     - setup at SS (0.63 V, 100 C), hold also at FF, flat with extracted
       parasitics
   * - OCV derate
     - 5% early and late
   * - ``lnk_*`` (with ``lnk_tag_clear``) input delay
     - 380 ps
   * - ``vrd_*`` output delay
     - 420 ps
   * - ``spray_mask`` output delay
     - 515 ps (far neighbour)
   * - ``reg_*`` input and output delay
     - 470 ps
   * - ``bist_en``, ``bist_start``, ``bist_done``, ``bist_fail``
     - 470 ps both ways, as for the register port
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 30% of the period both ways in ``func`` and ``bist`` (282 ps at
       941 ps, 240 ps at 800 ps), 2,000 ps in ``shift``
   * - ``rst_n``
     - asynchronous, bounded by 400 ps to the first synchronizer flop, no
       hold check
   * - SLVT cells
     - at most 32% of cells

Minimum input and output delays are 0 ps on every port. ``scan_en`` is held
by case analysis in each mode. The flow leaves it free, so that shift paths get
hold repair, and its input delay serves that run. In ``shift`` the functional
ports keep their ``func`` delays, which a 5.0 ns period meets with a wide
margin.

Speed grades
------------

The block is released in two speed grades on one layout: 1.0625 GHz (941 ps)
and 1.25 GHz (800 ps), at which the sixteen links bring one cell a cycle at
1.28 Tb/s. The flow builds the layout for 800 ps. The same netlists, DEF and
GDS are signed off at each grade under its own configuration, ``fic_slice``
and ``fic_top`` at 941 ps, ``fic_slice_1g25`` and ``fic_top_1g25`` at 800 ps.
Every requirement other than the period holds at both grades as written in
this specification: the latencies in cycles, the BIST cycle count, scan shift
at 200 MHz, uncertainty and OCV, insertion delay and skew, the SLVT share, the
IR shares, the outline, the macro rules and the spare cells. The top's port
budgets are set by the neighbours' wires and flops and stay in picoseconds.
The slice's spine budget stays at release 2.0's 470 ps at 941 ps, a little
over half of what the setup uncertainty leaves (455.5 ps). At 800 ps each side
gets half, 385 ps, except the register port's requests (``sreg_req``,
``sreg_we``, ``sreg_addr``, ``sreg_wdata``), which the slice decodes into
every counter in the cycle that they arrive. Their path from the pin to the
counters needs about 398 ps at 800 ps with every cell SLVT, while the top
drives them from its ``u_regs`` registers over one buffered net, which SLVT
repeaters bring to about 272 ps. They take 340 ps at 800 ps, so the slice's
own part is 430 ps. Flat timing judges the whole crossing at both grades.
The constraints take the grade from ``CORE_PERIOD_PS`` (941 when unset).

Budget of a register-to-register path at the slow corner, with the figures of
release 2.0's routed slice (derated delays):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 941 ps
     - 800 ps
   * - period less 30 ps of setup uncertainty
     - 911 ps
     - 770 ps
   * - clock OCV past the common path (5% each way, after pessimism removal)
     - 16 ps
     - 16 ps
   * - ``SDFHx1`` setup
     - 23 to 34 ps
     - 23 to 34 ps
   * - ``SDFHx1`` (RVT) clock to output at 5 fF
     - 115 ps
     - 115 ps
   * - left for logic and wire
     - about 750 ps
     - about 610 ps

A path that used the whole period at 941 ps therefore needs about 140 ps
(19%) less logic and wire delay at 800 ps. Moving one cell from RVT to LVT
saves about 15% of its delay, and from LVT to SLVT another 15 to 20%.

The macros' own paths keep their margin at 800 ps. The counter macro's read
data reaches its first register 240 ps after the macro's clock pin (a typical
view with 10% derate), which leaves 456 ps of slack at 800 ps, and the
register files' read data 450 ps. The counter macro's inputs need 50 ps of
setup and had 415 ps of slack. The register files' read addresses from the
snapshot select fail (below). The rule of buffers only between read data and
the first register stays.

Paths at 800 ps
~~~~~~~~~~~~~~~

Release 2.0's routed levels were timed at 800 ps at the slow corner with
their extracted parasitics, the slice with its 385 ps spine budget and the
top with release 2.0's slice views (``make grade-paths``, run record of
release 3.0). The failing endpoints of ``func`` fall into the classes below.
Depth counts cell levels after the launching register.

.. list-table::
   :header-rows: 1
   :widths: 26 9 11 9 45

   * - Class
     - Endpoints
     - Worst
     - Depth
     - Fix at the cause
   * - per-source update and its forwarding (top)
     - 130
     - -106.5 ps
     - 11 to 18
     - The top's synthesis maps with the slice's delay script, which turns
       the nine-deep OR3 chain behind the window and state compare into a
       balanced tree (-158 ps becomes -66 ps before placement). SLVT on
       the path from the clock tree onwards.
   * - crossings from the top into the slices
     - 71
     - -122.2 ps
     - 3 to 4
     - The top's part is 474 ps from its register's clock pin on one net of
       RVT buffers (a ``BUFx2`` at 199 ps of slew). The top's repair with
       SLVT and upsizing brings it to about 272 ps after the mean arrival,
       inside the requests' 340 ps (design review).
   * - register and port paths, top
     - 122
     - -94.6 ps
     - 1 to 11
     - SLVT and sizing on the address decode of the register port, SLVT
       output buffers and repeaters on the verdict, spray-mask and
       ``scan_out`` ports (18 ``scan_out`` and 2 ``scan_in`` endpoints).
       The scan ports take 30% of the period in ``func`` and ``bist``,
       where their chain ends carry no data that the test controller
       takes. At 40% of 800 ps, flat timing of top run T23 missed
       ``scan_out[63]`` by 5.5 ps, where the chain end crosses 190 um of
       the top, and its own sign-off by 13.6 ps on the slice's late
       view.
   * - register and port paths, slice
     - 143
     - -18.9 ps
     - 5 to 14
     - Already timed at the 385 ps budget, and still -12.6 ps with every
       cell on these paths SLVT (design review), because the address decode
       spends 313 ps from the pin and the capturing flops sit 29 ps before
       the mean arrival. The requests take a 340 ps budget (above).
   * - register file read address from the snapshot select (top)
     - 32
     - -87.3 ps
     - 10 to 11
     - SLVT and sizing, which gives +150 ps on 22 cells. The address pins
       face the logic already.
   * - descriptor queues and merges
     - 42 top, 32 slice
     - -86.7 ps
     - 9 to 15
     - SLVT and sizing by repair from the clock tree onwards.
   * - slice counter update (read, modify, write with forwarding)
     - 71
     - -77.7 ps
     - 9 to 11
     - The forwarding select fans out to 57 loads through two RVT buffers.
       Repair with SLVT buffers and sizing. Stays one cycle.
   * - CRC and framing
     - 39
     - -57.8 ps
     - 9 to 10
     - SLVT on the CRC's XOR levels.
   * - reset distribution (slice)
     - 6
     - -52.0 ps
     - 6 to 9
     - The local reset register drives the whole slice over 262 um of
       net. Repair buffers it with SLVT cells.
   * - BIST paths into the macros
     - 0
     -
     -
     -
   * - macro read data to the first register
     - 0
     -
     -
     -

Flat timing at 800 ps counts 2,001 failing endpoints (worst -119.7 ps), of
which 1,217 cross between the top and a slice. The rest are the classes
above, once at the top and four times in the slices.

No class needs a change to the RTL on these figures, so every latency of
section Pipeline and latency stays. The per-source update, forwarding from
the cell just ahead included, still finishes in one cycle.

The link inputs keep the slice's 420 ps (the top's 380 ps and 40 ps for its
buffer and wire). In release 2.0 the top's link path takes 146 ps, since each
link input carries a 105 ps hold cell, and it still passes at 800 ps with
56.7 ps to spare, because the slice's own link paths are short.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps to RVT and LVT, and the flops, tie cells, clock buffers and
spare cells keep their placement flavours. From the clock tree onwards timing
repair may also choose SLVT cells, at both levels, where release 2.0 used them
in the slice alone. SLVT enters only where a path needs it. The share is
counted over each level's cells, spare cells included, and over the flat
design, against the 32% limit (``make check-slvt``).

Faster cells shorten the early paths too. Hold is repaired at the fast
corner with the margins of section Slice boundary and hold margin, and the
number of hold buffers is reported with each run.

Power and IR at 800 ps
~~~~~~~~~~~~~~~~~~~~~~

Macro power scales with the clock: 2.95 mW for each 256x64 macro and
4.12 mW for each 128x64 macro at 800 ps (2.5 and 3.5 mW at 941 ps), 63.7 mW
in all. Release 2.0's sign-off gave the cells 9.44 mW in each slice and
5.15 mW in the top, 42.9 mW at 941 ps, which scales to about 50.5 mW at
800 ps. SLVT cells add leakage, about 0.2 mW at the share that the plan
expects. The IR shares of 1.0% in the
slice and 2.0% in the top stay. Release 2.0 read 1.62% and 1.52% over both
levels at 941 ps, which scales to about 1.9% at 800 ps, inside the 3% limit.
The macro figures rest on typical-only views, so power and drop are
estimates.

Spare cells at 800 ps
~~~~~~~~~~~~~~~~~~~~~

The spare clusters stay as section Spare cells places them, about 2% of each
level. A fix with one spare gate costs about 30 ps and 1.8 ps for each um to
the nearest cluster, and every path of the shared layout has 141 ps less
slack at 800 ps than at 941 ps. A fix that fits at 941 ps can therefore miss
at 800 ps. More clusters would shorten the distance only by breaking the 2%,
so the plan accepts the shorter reach, and ``make spare-reach`` counts the
endpoints too tight for one spare gate at each grade on the final layout
(run record of release 3.0).

Slice port budgets
------------------

Every spine-edge port of the slice is one end of a register-to-register
crossing with the top. Of the 941 ps period, 30 ps of setup uncertainty leaves
911 ps for clock to output, wire and setup on both sides. Each side is given
the other side's share as its port delay, 470 ps, about half the period. The
slice's own part of a crossing is then 941 - 30 - 470 = 441 ps, and in flat
timing the top's part has the remaining 470 ps, since the uncertainty counts
once. The shares are derated delays. At 5% OCV, 441 ps holds about 420 ps
of logic and wire before the derate. Budgets count from the mean clock arrival
at the registers, which the clock tree holds within the skew limit on both
sides.

The link pins of the slice lie under those of the top. The link input delay
is the top's 380 ps plus 40 ps for the top's port buffer and the short
wire to the slice pin.

.. list-table::
   :header-rows: 1
   :widths: 40 10 20 30

   * - Slice ports
     - Dir
     - Port delay
     - Slice's own part
   * - ``lnk_valid``, ``lnk_sop``, ``lnk_data``
     - in
     - 420 ps
     - 491 ps
   * - ``tag_clear``, ``rst_n``
     - in
     - 470 ps
     - 441 ps
   * - ``dsc_valid``, ``dsc_link``, ``dsc_tag``, ``dsc_src``, ``dsc_seq``,
       ``dsc_stat``
     - out
     - 470 ps
     - 441 ps
   * - ``dsc_ready``
     - in
     - 470 ps
     - 441 ps
   * - ``res_valid``, ``res_link``, ``res_src``, ``res_code``
     - in
     - 470 ps
     - 441 ps
   * - ``sreg_req``, ``sreg_we``, ``sreg_addr``, ``sreg_wdata``
     - in
     - 470 ps
     - 441 ps
   * - ``sreg_ack``, ``sreg_rdata``
     - out
     - 470 ps
     - 441 ps
   * - ``bist_en``, ``bist_start``
     - in
     - 470 ps
     - 441 ps
   * - ``bist_done``, ``bist_fail``
     - out
     - 470 ps
     - 441 ps
   * - ``scan_in`` (``shift`` only)
     - in
     - 1,000 ps
     - 3,970 ps
   * - ``scan_out`` (``shift`` only)
     - out
     - 1,000 ps
     - 3,970 ps

These apply in ``func`` and ``bist`` unless marked. ``scan_en`` is a case
constant in every mode, as at the top.

Slice boundary and hold margin
------------------------------

The top delivers the following at the slice pins, measured over the four
slices in the flat timing of top run T15 (``func``, the flow's extraction).
Input delays are counted from the slice's mean register clock arrival, as
the slice's constraints count them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At the slice pins
     - Slow corner
     - Fast corner
   * - clock transition at the slice's first clock buffer
     - 60 to 64 ps
     - 52 to 56 ps
   * - clock arrival at ``clk``, early and late
     - 133 and 155 ps
     - 82 and 96 ps
   * - latency inside the slice to its mean register arrival
     - 143 ps
     - 89 ps
   * - earliest input arrival, spine pins
     - 269 ps
     -
   * - earliest input arrival, link pins
     - 436 ps
     -
   * - input transition, link pins
     - 11 to 22 ps
     - 5 to 10 ps
   * - input transition, spine pins
     - 14 to 498 ps
     - 7 to 343 ps
   * - output load
     - 0.8 to 27.6 fF
     - 0.9 to 27.6 fF

The slice's constraints take this boundary as follows. The clock transition
at ``clk`` reaches every slice register through the slice's common tree, so
it moves the registers and the mean arrival that the budgets count from
together, and the slice keeps the ``BUFx2`` driver at ``clk``. Input minimum
delays stay at 0 ps, below the earliest arrivals of 269 and 436 ps, so the
slice's hold checks at its inputs are no easier than the top's. Output loads
follow the top's nets, rounded up: 8 fF on the register port, 25 fF on the
descriptor bus, 26 fF on ``scan_out`` and 28 fF on ``bist_done`` and
``bist_fail``. The spine inputs slower than the 320 ps slew limit are the
top's long nets from the west pins, which the top's ECO stage repairs, so the
slice keeps its ``BUFx2`` input driver.

Flat timing of run T15 read every slice register path 3 to 4 ps better at the
fast corner than the slice alone (7.1 against 4.0 ps), and its only hold miss
was a top input path, ``lnk_tag_clear`` to ``tag_clear_reg``. A partition's
hold can still read 4 to 6 ps worse flat than alone where the top's tree
reaches its clock pin with less common path. Hold is therefore repaired in the
slice to 15 ps at the clock tree and global route (8 ps of uncertainty is in
the constraints as well), which leaves about 10 ps after extraction, and the
ECO stage repairs the routed slice to 10 ps with extracted parasitics. The top
repairs its routed database to 15 ps. That covers the flat miss of 5.6 ps on
``lnk_tag_clear`` at the slow corner, where the port budget counts from the
flat mean register arrival, which includes the slices' registers, rather than
from the top's own.

Hand-off
--------

The block is handed to chip integration as:

* the GDS of ``fic_top`` with the four slices,
* the slice abstract (LEF, Liberty at the slow, fast and typical corners,
  netlist) with the port budgets above,
* Liberty views of both levels at the slow, typical and fast corners, each
  as an early and a late file. The early file gives the earliest clock to
  output and the hold checks, and the late file the latest clock to output
  and the setup checks, so that hold at the slow corner and setup at the
  fast corner come from the paths that bind them. Setup and hold are
  indexed by the transition at the input and clock to output by the load on
  the output, over the range that the integration notes give, and every pin
  carries its transition or capacitance limit. A slice input's limit is the
  transition at the pin that keeps every cell input inside the slice on that
  net within the cells' own limit, so that the top's repair holds it,
* the netlists, SDC of each mode and SPEF of both levels,
* a BIST and scan pin description for the chip's test controller: the BIST
  sequence (``bist_en`` high, ``bist_start`` high, ``bist_done`` within 8,000
  cycles, ``bist_fail`` and ``BIST_FAIL``, then a reset), and for each of the
  72 chains its ``scan_in`` and ``scan_out`` bits, its length and whether it
  inverts.

The netlists and the GDS contain the spare cells (section Spare cells),
which the integration notes list with their places.

The design is handed over when both levels pass sign-off and flat timing
passes.

Storage and worst cases
-----------------------

Every storage is sized from what the ports can bring. A link ends at most one
full cell in 16 cycles, but it can end a short cell on every beat, and each
short cell makes a FRAME descriptor. The slice merge serves each waiting queue
at least once in four grants, and the top merge serves each slice with a
waiting descriptor at least once in four cycles in which it issues. With all
sixteen links busy, a link is therefore served at least once in 16 such
cycles, as often as it can end full cells. Full cells alone build no lasting
backlog, because the sixteen links then bring at most one descriptor a cycle,
and the top takes one in every cycle but the issue slots that snapshots take,
at most 8 between two cycles in which it has nothing to issue.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 38 18

   * - Storage
     - Depth
     - Worst fill
     - Derivation
     - Reached by
   * - descriptor queue, each link
     - ``DESC_DEPTH`` (9)
     - 9, further descriptors dropped and counted in ``OVERFLOW``
     - Short cells bring up to one descriptor a cycle against a share that
       can fall to one in 16 cycles.
     - ``+test=malformed`` (``queue_overflow_link*``)
   * - ``dsc_*`` register, each slice
     - 1
     - 1, held
     - Held while the top's input buffer of the slice is full.
     - ``+test=malformed`` (``dsc_held_slice*``)
   * - top input buffer, each slice
     - 2
     - 2
     - Full while the slice has a backlog and the top serves other slices.
       ``dsc_ready`` is high only in a cycle with a free slot, so the buffer
       never overflows.
     - ``+test=malformed`` (``top_buffer_full_slice*``)
   * - result buffer, each counter unit
     - ``DESC_DEPTH``/2 + 3 (7)
     - 6
     - ``DESC_DEPTH`` + 2 results back to back, with a register access just
       ahead (below).
     - ``+test=malformed`` (``burst_run_11_link*``,
       ``result_fill_6_link*``), ``tests/proofs/fic_result_fill.sby``
   * - per-source pipeline (issue, read, read data and result registers)
     - 4 cells
     - 4
     - No stage after the issue register stalls, so each stage holds the
       cell issued that many cycles earlier, or none after an issue slot.
     - ``+test=workload`` (``source_pipeline_4``)
   * - forwarding (result register and two history registers)
     - 3 results
     - 3
     - A write lands three edges after its read address, so the three cells
       behind a good cell can read a stale word. CRC and FRAME cells neither
       write nor forward.
     - ``+test=sequence`` (``forward_3_results``)
   * - register port of the top
     - 1 request
     - 1
     - ``reg_req`` is held until ``reg_ack`` and is low in the cycle after it.
     - ``+test=registers`` (``request_at_first_free_cycle``)
   * - ``sreg_*`` bus, each slice
     - 1 request
     - 1, in one slice at a time
     - The top forwards its one request to one slice, and the slice to one
       counter unit at most.
     - ``+test=registers``
   * - snapshot
     - 1 request
     - 1 pending, done by 22 cycles after the ``reg_ack`` of the write or 5
       after a clear, or, with 8 slots taken since the top last had nothing
       to issue, 3 cycles after the next cycle without a good cell of the
       half in the issue register
     - A new write to ``SNAPSHOT_SOURCE`` restarts it. A read port busy in
       every cycle costs one issue slot after 16 cycles, and at most 8 slots
       are taken between two cycles with nothing to issue.
     - ``+test=registers`` (``snapshot_restart_while_pending``),
       ``+test=snapshot_busy`` (``snapshot_done_by_issue_slot``,
       ``issue_slots_all_taken``, ``snapshot_finds_slots_taken``),
       ``+test=snapshot_poll``
   * - streak counter, each link
     - 8 bits
     - 255, saturating
     - One count for each bad verdict in a row, and a link with ``lnk_sop``
       stuck high brings one a cycle.
     - ``+test=mask`` (``streak_saturated``)
   * - tag count, each link
     - 8 bits
     - 255, then 0
     - One count for each cell, full or short.
     - ``+test=workload`` (``tag_wrap_255_to_0``)
   * - BIST controller
     - 20 engines, 3 reads in flight each
     - 3 reads in flight, one run a reset
     - The last element reads every cycle. ``bist_done`` waits for the last
       compare, and a finished engine does not start again until reset.
     - ``+test=bist``, ``+test=bist_stuck`` (``bist_reads_3_*``)

The names in the last column are the bench's cover points. A run fails when
a point that it requires is not reached. The points of the ``dsc_*`` register,
the top's input buffer, the per-source pipeline, the forwarding, the result
buffer and the BIST engines are seen inside the design by checkers bound into
the RTL (``tb/fic_bind.sv``), which also fail on any update that a result
buffer drops and on any descriptor that a queue drops without counting it.
The sign-off command does not accept a testbench that binds into the design,
so these checkers run under ``make bench-bound``, which runs every run of the
testbench with them.

The result buffer is sized in section Counter unit as if every place ahead of
the counter unit held the link's own cells. The merges let fewer through. A
link's full cells can fill its queue and one of the three places in the
``dsc_*`` register and the top's input buffer, ``DESC_DEPTH`` + 1 in all. Any
further place that the link holds was taken from its queue, and a descriptor
leaves the three places within 12 cycles of its grant, before a second full
cell can end and refill the queue. One more cell can end during the drain, so at
most ``DESC_DEPTH`` + 2 = 11 results reach the counter unit back to back.

The unit starts one update every two cycles. A register access that took the
port in the cycle of the first result delays the first update by one cycle, and
11 results then leave 11 - 5 = 6 waiting. The seventh entry is spare, and a
full buffer cannot be reached from the ports. Dropping an update would take 14
results in 14 cycles, three more than the ports can bring. The SBY proof
``tests/proofs/fic_result_fill.sby`` shows that no fill above 6 can be
reached, and ``+test=malformed`` reaches 6 on every counter unit.

The contended verdict bounds of the interface manual (section Latency) follow
from the same service rates. A descriptor in the issue register in cycle *t*
has its verdict in cycle *t* + 4, and an uncontended full cell is issued in
cycle 6 after its last beat in cycle 0. When all sixteen links end a full cell
in cycle 0, each slice holds four of them, and the top serves each slice at
least once in four cycles, so the last is issued by cycle 6 + 15 = 21 and its
verdict is in cycle 25. The next cells of those links end in cycle 16 and
cannot delay them further, because round robin serves a waiting slice or
queue ahead of any that was served after it. A cell whose descriptor finds
its link's queue holding 8 others is written at edge 3. The queue is served at
least once in 16 cycles, so the cell is granted by edge 3 + 9 x 16 = 147,
leaves the three places ahead of the issue register within 12 cycles (above)
and is issued by cycle 159, with its verdict in cycle 163.

An issue slot that a snapshot takes is a cycle in which the top serves no
slice, so it lengthens by one cycle the service interval that it falls in.
In a cycle in which the top merge has nothing to issue, every input buffer is
empty, so the ``dsc_*`` registers were empty a cycle earlier and every queue
two cycles earlier. No descriptor therefore waits across such a cycle, and at
most the 8 slots of one count fall inside the wait of one descriptor. The
bounds with snapshots are 25 + 8 = 33 and 163 + 8 = 171 cycles. A link ends
at most one full cell in 16 cycles, so with full cells alone no more than two
of its descriptors wait at once, however often snapshots are taken, against
the 9 entries of its queue.

Requests that meet
~~~~~~~~~~~~~~~~~~

The table gives every place where two requests meet on one word, port or
register, with its outcome and the section of the interface manual that gives
it.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 14 12

   * - Meeting
     - Outcome
     - Interface manual
     - Test
     - Cover point
   * - two updates of one counter word in consecutive update slots
     - Both are counted. The second update takes the word that the first one
       wrote.
     - Slice registers
     - ``+test=registers``
     - ``counter_update_spacing_1`` to ``_4``
   * - register access to a counter word against an open read-modify-write
       or a waiting result
     - The access waits for both. A write lands after those updates and
       before any later one, and a read returns the word with them applied.
     - Slice registers
     - ``+test=registers``
     - ``counter_write_after_update_*``, ``counter_read_after_update_*``, ``counter_write_behind_backlog_*``, ``counter_read_behind_backlog_*``, ``access_waits_link*``
   * - result that reaches the counter unit in the cycle in which a register
       access takes the port
     - The update follows the access.
     - Slice registers
     - ``+test=registers``
     - ``burst_write_ahead_link*``, ``access_ahead_link*``
   * - good cell with a good cell of its source one, two or three places
       ahead in the top
     - Judged on the words that the cell ahead left, taken from the result
       and history registers.
     - Verdicts
     - ``+test=sequence``
     - ``source_update_distance_1`` to ``_3``
   * - good cell with a good cell of its source four or more places ahead,
       or with a CRC or FRAME cell ahead
     - Judged on the register file's words. A CRC or FRAME cell changes
       nothing.
     - Verdicts
     - ``+test=sequence``
     - ``source_update_distance_4``, ``source_behind_crc_cell``,
       ``source_behind_frame_cell``
   * - descriptors of two links or two slices ready in the same cycle
     - Verdicts come out in the order in which the descriptors win the
       merges, and sequence checks follow it. The slice merge serves its
       queues round robin.
     - Verdicts, Partition ports
     - ``+test=latency``, ``+test=sequence``
     - ``merge_two_links_same_cycle``, ``merge_two_slices_same_cycle``
   * - snapshot read against a cell on the half's read port or an update of
       its source in flight
     - The cell goes first. The snapshot holds every cell whose verdict is on
       ``vrd_*`` up to 5 cycles after the ``reg_ack`` of its write.
     - Snapshots
     - ``+test=registers``, ``+test=workload``
     - ``snapshot_waits_read_port``, ``snapshot_waits_update``
   * - ``SNAPSHOT_SOURCE`` write while a snapshot is pending
     - The snapshot restarts with the new source. The snapshot registers keep
       their words until one completes.
     - Snapshots
     - ``+test=registers``
     - ``snapshot_restart_while_pending``
   * - ``SPRAY_MASK`` restore and a bad verdict of the link counted at the
       same edge
     - The restore acts first. The streak reads 1, and the bit is cleared
       only with a threshold of 0.
     - Streaks and the spray mask
     - ``+test=mask``
     - ``mask_restore_bad_verdict_*``
   * - ``SPRAY_MASK`` restore and a clear ordered by a bad verdict of the
       cycle before
     - The clear wins, and the streak is cleared.
     - Streaks and the spray mask
     - ``+test=mask``
     - ``mask_restore_bad_over_threshold_*``
   * - ``SPRAY_MASK`` restore and a good verdict of the link at the same edge
     - The bit is set, and the streak reads 0.
     - Streaks and the spray mask
     - ``+test=mask``
     - ``mask_restore_good_verdict_*``
   * - ``STREAK_THRESHOLD`` write against a running streak
     - The next bad verdict is compared with the new threshold.
     - Streaks and the spray mask
     - ``+test=mask``
     - ``threshold_below_running_streak``, ``threshold_write_bad_verdict_m1``, ``_0``, ``_p1``
   * - write of ``FRAME_ERRORS``, ``DROPPED_BEATS`` or ``OVERFLOW`` and a
       count of the same register in the same cycle
     - The write wins.
     - Slice registers
     - ``+test=registers``, ``+test=malformed``
     - ``frame_errors_write_meets_count``, ``dropped_beats_write_meets_count``, ``overflow_write_meets_count``
   * - descriptor at a full queue whose head leaves in the same cycle
     - Dropped with its tag and counted in ``OVERFLOW``.
     - Cell tags
     - ``+test=malformed``
     - ``queue_drop_as_head_leaves``
   * - ``lnk_sop`` beat in a cycle with ``lnk_tag_clear`` high, on a link
       with traffic
     - The cell gets tag 0, and the next cell of the link tag 1.
     - Cell tags
     - ``+test=latency``, ``+test=reset``
     - ``tag_clear_beat_0`` to ``_15``
   * - ``lnk_tag_clear`` and ``rst_n``
     - The tags of every link start at 0 after either.
     - Cell tags
     - ``+test=reset``
     - ``tag_clear_with_reset_low``, ``tag_clear_after_reset_release``
   * - ``rst_n`` against traffic
     - Beats are ignored, and an open cell gets no verdict. Verdicts can
       appear for 4 cycles after ``rst_n`` falls. A cell whose ``lnk_sop``
       beat arrives in the first cycle after the reset is framed and checked.
     - Reset
     - ``+test=reset``
     - ``make bench-long``, every offset from a cell's first beat to its counter write
   * - ``rst_n`` against a register request
     - No acknowledge once the reset acts. A request is acknowledged once,
       in the first 4 cycles after ``rst_n`` falls or after the reset.
     - Register port, Reset
     - ``+test=reset``
     - ``reset_falls_on_open_request``, ``request_acked_as_reset_falls``, ``request_acked_after_reset``
   * - ``rst_n`` during a BIST run
     - The run stops, ``bist_done``, ``bist_fail`` and ``BIST_FAIL`` are
       cleared and every word is cleared. A ``bist_start`` still high starts
       a new run after the reset.
     - Memory BIST, Reset
     - ``+test=reset``
     - ``make bench-long``, every offset of a BIST run
   * - ``bist_en`` and ``bist_start`` against traffic and register accesses
     - ``bist_en`` acts a cycle late. Beats from the cycle after it rises
       are ignored, the beat of the cycle in which it rises is taken, counter
       writes are acknowledged and ignored, counter reads return 0 and
       snapshot writes leave ``SNAPSHOT_SOURCE`` unchanged. Traffic needs a
       reset after the run.
     - Memory BIST
     - ``+test=mask``, ``+test=registers``
     - ``bist_start_at_beat_0`` to ``_15``
   * - ``bist_start`` with ``bist_en`` low
     - Ignored.
     - Memory BIST
     - ``+test=bist``
     - ``bist_start_without_bist_en``

Verification
------------

The self-checking testbench of ``fic_top`` tests each slice where it stands,
against a reference model written from this specification and the interface
manual.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Checks
     - Figure
   * - ``+test=workload``
     - all sixteen links at full rate, every verdict and counter; gives the
       activity for power
     - throughput, at least 1,085 Gb/s
   * - ``+test=latency,tag_clear_retire``
     - isolated cells, the four links of one slice ending cells in
       consecutive cycles, cells of two links and of two slices ending in one
       cycle, ``lnk_tag_clear`` at each beat of a cell. Then, after a reset,
       sixteen full cells that end together just before a clear carried by a
       one-beat cell on link 15, and a clear one to four cycles after the
       tags wrap with one-beat cells on every link from reset. A model of the
       reassembly buffer that numbers cells from the pins requires every
       verdict to name exactly one cell that it holds, and none after cycle
       *t* + 1 to name a cell whose ``lnk_sop`` beat came before the clear.
       Counters, streaks, per-source words and ``OVERFLOW`` show that retired
       cells and flushed descriptors are not counted.
     - verdict latency, mask latency
   * - ``+test=bist``, ``+test=bist_stuck``
     - BIST on clean macros, and with a stuck bit in one macro reported in
       ``BIST_FAIL``
     - BIST cycles
   * - ``+test=malformed``
     - short cells, ``lnk_sop`` stuck high or on every other beat, beats
       outside cells, queue overflow, and on every link the longest run of
       its results (11) with a counter write taking the port just ahead and
       a read waiting behind it, and counter reads during the drain of a
       backlog on all four links of a slice
     - longest counter wait after a backlog
   * - ``+test=sequence``
     - gaps, late cells, duplicates, stale cells, wrap, merge order between
       links, forwarding at each distance, a CRC or FRAME cell of the source
       just ahead
     -
   * - ``+test=reset``
     - from a random start of every flop (Verilator's random reset) and of
       every macro word (``+mem_fill_seed``), ``rst_n`` of minimum length alone and in mid-traffic with an
       access in the first cycle after it, ``lnk_tag_clear`` alone and with
       ``rst_n`` in each cycle around the release, a reset in each cycle of a
       register request and acknowledge at both levels, of a snapshot and
       around the start, the middle and the end of a BIST run,
       ``lnk_tag_clear`` alignment, sources above 32,768, and three offsets
       of each reset sweep below
     -
   * - ``+test=registers,snapshot_busy,snapshot_poll,snapshot_poll_status``
     - every register, counter writes at each offset of an update, two
       updates of one word one to four results apart, counter accesses behind
       an open update and a waiting result, snapshots under full traffic in
       one half and restarted while pending. Then, after a reset, all sixteen
       links send good full cells back to back, one ending in every cycle, so
       that the read port of half 0 is never free. Snapshots of a source of
       the other half, of a busy source and of an idle source of the half
       must be done in cycle *a* + 4, by *a* + 22 and in *a* + 22, with the
       reference model's words. Back-to-back snapshots of the idle source
       must take exactly 8 issue slots, the next must stay pending while the
       links stay at full rate and be done 3 cycles after the first free
       cycle once they pause, and a snapshot after the pause must take a slot
       again, with no ``OVERFLOW`` count. Then link *i* waits *i* cycles and
       sends good full cells, resting a cycle before each at a chance of 10%
       (99.3% of full rate) while software polls snapshots of source 50 with
       the four words read, and at 33% (97.0%) while it polls ``STATUS``
       only, for 12,000 cycles each. No cell may be dropped, every snapshot
       must meet its bound, and every verdict must come within 33 cycles.
     - snapshot completion cycles, latency growth a slot, slots held at most,
       load, slots taken and refused, longest wait and verdict latency of
       each polling run
   * - ``+test=mask``
     - streaks, thresholds (also lowered below a running streak and written
       at the edge of a bad verdict), restores against clears and verdicts
       at offsets -2 to +2, ``bist_en`` rising and falling at each beat of a
       cell
     -
   * - ``+test=cases``
     - the files of ``tests/cases``
     -
   * - ``+test=random``
     - random traffic, errors and register accesses against the model
     -

The sign-off command runs these twelve runs on the RTL and on the netlists.
Three further targets run the same testbench outside it, built the same way:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Runs
   * - ``make bench-bound``
     - the twelve runs with the checkers of ``tb/fic_bind.sv`` bound into the
       RTL (section Storage and worst cases), which require a result buffer
       fill of 6 on every counter unit in ``+test=malformed``;
       ``make bench-bound-fault`` requires 7 and must fail. The checker of
       each counter macro fails a read of a word that the macro may have
       taken wrongly in the cycle after the registered ``bist_en`` changed
       and that no write has set since (``bist_en`` is a mode constant for
       timing), and ``make bench-mode-fault`` cuts a BIST run with a reset of
       40 cycles and must fail
   * - ``make bench-long``
     - ``rst_n`` at the minimum length at every cycle offset of one BIST run
       and of one cell's transfer from its first beat to its counter write,
       in 128 runs of ``+test=reset``; after each reset, the BIST outputs,
       the macro enables, every macro word, a register access in the first
       cycle and a full BIST or the model's verdicts and counters are checked
   * - ``make bench-sample``
     - a few offsets of both sweeps from a new seed, printed first; run in CI
