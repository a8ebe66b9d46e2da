Monrovia-FIC interface
======================

Monrovia-FIC taps the sixteen fabric links of a line card and returns one
verdict for each cell to the reassembly buffer. This manual gives what is seen
at the ports and in the registers of ``fic_top`` and of its partition
``fic_slice``. Every timing figure counts cycles of ``clk`` (``core_clk``,
941 ps). Cycle *n* is the cycle after rising edge *n*.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - north
     - Core clock. Every flop of the block samples on its rising edge.
   * - ``rst_n``
     - in
     - west
     - Reset, active low, asynchronous to ``clk``. Synchronized inside.
   * - ``lnk_valid[15:0]``
     - in
     - north, south
     - Beat valid, one bit per link.
   * - ``lnk_sop[15:0]``
     - in
     - north, south
     - Start of cell, qualified by ``lnk_valid``.
   * - ``lnk_data[1023:0]``
     - in
     - north, south
     - Beat data. Link *i* uses bits ``[64*i+63:64*i]``.
   * - ``lnk_tag_clear``
     - in
     - north
     - Restarts the cell tags of all links (see `Cell tags`_). Driven from a
       register of the reassembly buffer.
   * - ``vrd_valid``
     - out
     - east
     - One verdict in this cycle.
   * - ``vrd_link[3:0]``
     - out
     - east
     - Link of the cell.
   * - ``vrd_tag[7:0]``
     - out
     - east
     - Tag of the cell on its link.
   * - ``vrd_code[2:0]``
     - out
     - east
     - Verdict code (see `Verdicts`_).
   * - ``spray_mask[15:0]``
     - out
     - west
     - Links that the sprayer may use. Bit *i* is link *i*. All ones after
       reset.
   * - ``reg_req``
     - in
     - west
     - Register request, held until ``reg_ack``.
   * - ``reg_we``
     - in
     - west
     - Write when high, read when low. Held with ``reg_req``.
   * - ``reg_addr[15:0]``
     - in
     - west
     - Word address. Held with ``reg_req``.
   * - ``reg_wdata[31:0]``
     - in
     - west
     - Write data. Held with ``reg_req``.
   * - ``reg_ack``
     - out
     - west
     - One-cycle acknowledge. Ends the request.
   * - ``reg_rdata[31:0]``
     - out
     - west
     - Read data, valid in the cycle of ``reg_ack`` for a read, zero
       otherwise.
   * - ``bist_en``
     - in
     - west
     - Memory BIST mode. Static for the length of a test.
   * - ``bist_start``
     - in
     - west
     - Starts the BIST run while ``bist_en`` is high.
   * - ``bist_done``
     - out
     - west
     - BIST run finished. Held until reset.
   * - ``bist_fail``
     - out
     - west
     - At least one macro failed. Valid while ``bist_done`` is high.
   * - ``scan_en``
     - in
     - west
     - Scan shift enable. Holds every macro's chip enable low.
   * - ``scan_in[71:0]``
     - in
     - west
     - Scan chain inputs. Chains 16\ *k* to 16\ *k*\ +15 lie in slice *k*,
       chains 64 to 71 in the top level.
   * - ``scan_out[71:0]``
     - out
     - west
     - Scan chain outputs, numbered as ``scan_in``.

Cell format
-----------

A cell is 128 bytes carried in 16 beats of 64 bits. Byte *b* of the cell is
in beat *b*/8 at bits ``[63-8*(b%8) : 56-8*(b%8)]``, so byte 0 is the most
significant byte of beat 0.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - Source number (0 to 255)
   * - 1 to 2
     - Sequence number, byte 1 most significant
   * - 3 to 123
     - Payload, not read
   * - 124 to 127
     - Frame check sequence

The frame check sequence is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7,
reflected, initial value 0xFFFFFFFF, final inversion) over bytes 0 to 123,
with each byte taken least significant bit first. The 32-bit result *c* is
carried least significant byte first: byte 124 holds ``c[7:0]`` and byte 127
holds ``c[31:24]``. This is the byte order of an Ethernet FCS, so the value
equals ``zlib.crc32(bytes[0:124])``.

Framing
-------

A beat is a cycle with ``lnk_valid`` high. Cycles with ``lnk_valid`` low are
ignored, also inside a cell. Each link is framed on its own.

* A beat with ``lnk_sop`` high starts a cell. The cell is full when it has
  received 16 beats. Its 16th beat is its last beat.
* A beat with ``lnk_sop`` high that arrives while a cell has fewer than 16
  beats ends that cell as a short cell, and starts a new cell.
* A beat with ``lnk_sop`` low while no cell is open is dropped and counted in
  the link's ``DROPPED_BEATS`` register.
* A short cell gets verdict FRAME. Its descriptor carries the source and
  sequence number of its ``lnk_sop`` beat, which are not checked, and
  ``dsc_stat`` = 2'b10, with the CRC bit low.

Cell tags
---------

Each link numbers its cells, full and short, with an 8-bit tag that wraps
from 255 to 0. The cell whose ``lnk_sop`` beat arrives in cycle *t* gets tag
0 if ``lnk_tag_clear`` is high in cycle *t*. Otherwise it gets one more than
the tag of the previous cell on its link, or 0 if no cell has arrived on that
link since the last cycle in which ``lnk_tag_clear`` was high or since reset
ended. The reassembly buffer numbers its cells by the same rule. It raises
``lnk_tag_clear`` for at least one cycle after each reset of either block,
and can raise it at any time to realign the two counts.

A clear also retires every cell whose ``lnk_sop`` beat came before it, so that
no tag is given twice in one count. If ``lnk_tag_clear`` is high in cycle *t*,
such a cell has its verdict on ``vrd_*`` by cycle *t* + 1 or never gets one.
The block empties its descriptor queues, merges and per-source pipeline in
cycle *t* + 1, and a cell that is still open on its link at the clear gives no
descriptor when it ends. From cycle *t* + 2 on, every verdict names a cell
whose ``lnk_sop`` beat came in cycle *t* or later, and the reassembly buffer
takes every earlier cell without a verdict as lost. A retired cell changes no
per-source word, counter or streak. The link counters count as usual:
``FRAME_ERRORS`` counts a cell that the ``lnk_sop`` beat of the clear cuts
short, and ``OVERFLOW`` counts a descriptor that meets a full queue in cycle
*t* + 1, but never one that the clear empties from a queue.

A descriptor that finds its queue full is dropped with its tag, even when the
queue's head leaves in the same cycle. Its cell gets
no verdict, so the reassembly buffer sees a tag skipped.

Verdicts
--------

Every cell that is neither dropped nor retired by a clear (section
`Cell tags`_) gets one verdict on ``vrd_*``, with
``vrd_link`` and ``vrd_tag`` naming the cell. Verdicts of one link come out in
the order of their cells. Verdicts of different links come out in the order
in which their descriptors win the slice and top merges, so a later cell can
be checked before an earlier cell of the same source that arrived on another
link. Sequence checks follow that merge order.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - In order, or the first good cell of its source since reset.
   * - 1
     - GAP
     - Ahead of the next expected number. Accepted.
   * - 2
     - LATE
     - 1 to 64 behind the next expected number, not seen before. Accepted.
   * - 3
     - DUP
     - 1 to 64 behind, already seen.
   * - 4
     - STALE
     - More than 64 behind.
   * - 5
     - CRC
     - Frame check sequence wrong. Not checked for sequence.
   * - 6
     - FRAME
     - Short cell. Not checked.

FRAME takes priority over CRC, and CRC over the sequence codes.

Each source *s* keeps a next expected number ``next[s]`` (16 bits), a
synchronized bit ``sync[s]`` and a 64-bit window ``win[s]``. Bit *i* of the
window stands for sequence number ``next[s] - 1 - i`` (modulo 2\ :sup:`16`).
Reset clears all three. For a cell with CRC and framing good, source *s* and
sequence *q*, let *d* be ``q - next[s]`` taken modulo 2\ :sup:`16` as a signed
number from -32768 to 32767.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Condition
     - Code
     - Update
   * - ``sync[s]`` = 0
     - OK
     - ``next`` = *q* + 1, ``win`` = 1, ``sync`` = 1
   * - *d* = 0
     - OK
     - ``next`` = *q* + 1, ``win`` = ``(win << 1) | 1``
   * - *d* > 0
     - GAP
     - ``next`` = *q* + 1, ``win`` = ``(win << (d+1)) | 1``, where the shift
       gives zero when *d* + 1 is 64 or more, so ``win`` = 1
   * - -64 <= *d* <= -1, bit -*d*-1 clear
     - LATE
     - bit -*d*-1 of ``win`` set
   * - -64 <= *d* <= -1, bit -*d*-1 set
     - DUP
     - none
   * - *d* < -64
     - STALE
     - none

Each source also has three saturating counters in the top level: ``ok_count``
(16 bits, OK verdicts), ``late_count`` (16 bits, LATE verdicts) and
``stale_count`` (15 bits, STALE verdicts). Only a reset clears them. A
snapshot reads them without clearing. A CRC or FRAME cell changes no
per-source state.

Latency
-------

Without contention at the merges, the verdict of a cell whose last beat is on
``lnk_*`` in cycle 0 is on ``vrd_*`` in cycle 10, and a mask bit that its
verdict clears is low on ``spray_mask`` in cycle 11. The bounds are 11 and 13
cycles. For a short cell, cycle 0 is the cycle of the ``lnk_sop`` beat that
ends it. Until that beat arrives, the cell has no verdict.

The top level never stalls after its merge. A descriptor that is held in the
top's issue register in cycle *t* has its verdict on ``vrd_*`` in cycle
*t* + 4, unless a clear retires it. With contention a verdict comes at most
25 cycles after the last beat when only full cells arrive, which is the last
of sixteen full cells ending in one cycle, and at most 163 cycles when it
waits behind a full descriptor queue of its link. The issue slots that
snapshots take raise both bounds by at most 8 cycles (section
`Snapshots`_), to 33 and 171 cycles. The specification derives them in
section Storage and worst cases.

Streaks and the spray mask
--------------------------

A bad verdict is CRC or FRAME. Each link has an 8-bit streak counter,
saturating at 255, that a bad verdict of the link increments and any other
verdict of the link clears. When a bad verdict leaves the streak above
``STREAK_THRESHOLD``, the link's mask bit is cleared in the next cycle. The
comparison uses the threshold in force when the verdict is counted, so
lowering the threshold below a running streak removes the link at its next
bad verdict. A ``STREAK_THRESHOLD`` write takes effect at the edge that raises
``reg_ack``, so a verdict counted at that edge is still compared with the old
threshold.

Software restores a link by writing 1 to its bit of ``SPRAY_MASK``. The write
takes effect at the edge that raises ``reg_ack``. It sets the bit and clears
the link's streak. A verdict of the link counted at the same edge is counted
after the restore, so a bad verdict leaves the streak at 1 and clears the bit
only if the threshold is 0. A clear that a bad verdict of the previous cycle
ordered wins against a restore at the same edge: the bit is left clear and the
streak is cleared. Software reads the register back to see which won.

Register port
-------------

A request is ``reg_req`` high with ``reg_we``, ``reg_addr`` and ``reg_wdata``
held. The block answers with ``reg_ack`` for exactly one cycle, at least two
cycles after it first sees the request, and ``reg_req`` must be low in the
cycle after ``reg_ack``. Requests are served one at a time. While reset is
applied, no request is acknowledged.
Counted from the first cycle in which ``reg_req`` is high, top-level
registers answer within 4 cycles and per-link slice registers within 8 cycles.
A write to a top-level register takes effect at the edge that raises
``reg_ack``, and a read returns the value that the register held in the cycle
before ``reg_ack`` is high. A write to a per-link slice register takes effect
one edge earlier, and a read of one returns its value of two cycles before
``reg_ack`` is high. A
counter access answers within 10 cycles when no update is open or waiting on
its macro, and within 40 cycles under full traffic of full cells. After short
cells have built a backlog on a link, the link's results can keep its counter
macro busy until the backlog has drained, and an access to that macro then
answers within 70 cycles.

Addresses are word addresses. An address that no register uses reads 0,
ignores writes and is acknowledged within the bound of its level (4 cycles
when ``reg_addr[15:14]`` is not 1, 8 cycles in a slice). Bits that a register
does not define read 0 and ignore writes.

.. list-table:: Top-level registers (``reg_addr[15:14]`` = 0)
   :header-rows: 1
   :widths: 10 22 8 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x46494301
   * - 0x0001
     - ``STATUS``
     - RO
     - [0] BIST done, [1] BIST fail, [2] snapshot pending, [3] snapshot done
   * - 0x0002
     - ``SPRAY_MASK``
     - R/W1S
     - [15:0] the mask. Writing 1 to a bit restores its link. Bits written
       0 are unchanged.
   * - 0x0003
     - ``STREAK_THRESHOLD``
     - RW
     - [7:0], reset value 8
   * - 0x0004
     - ``BIST_FAIL``
     - RO
     - [19:0] one bit per macro, 1 = failed (see `Memory BIST`_)
   * - 0x0005
     - ``SNAPSHOT_SOURCE``
     - RW
     - [7:0] source. A write starts a snapshot of that source.
   * - 0x0006
     - ``SNAPSHOT_WINDOW_LO``
     - RO
     - ``win[31:0]`` of the snapshot
   * - 0x0007
     - ``SNAPSHOT_WINDOW_HI``
     - RO
     - ``win[63:32]``
   * - 0x0008
     - ``SNAPSHOT_STATE_LO``
     - RO
     - state word [31:0]
   * - 0x0009
     - ``SNAPSHOT_STATE_HI``
     - RO
     - state word [63:32]
   * - 0x0010 + *n*
     - ``STREAK``\ *n*
     - RO
     - [7:0] streak of link *n*, for *n* = 0 to 15

The state word holds ``next`` in [15:0], ``sync`` in [16], ``ok_count`` in
[32:17], ``late_count`` in [48:33] and ``stale_count`` in [63:49].

Snapshots
~~~~~~~~~

The top's per-source words are read only through a snapshot, so that the
register port never waits on traffic. A write to ``SNAPSHOT_SOURCE`` is
acknowledged at once. It sets the snapshot pending and clears done. The
snapshot takes the source's window and state words in one of three ways,
whichever comes first:

* It reads them in a cycle in which the read port of their half is not used by
  a good cell (CRC and FRAME cells need no words) and no update of that
  source is in flight.
* It takes the new words of a good cell of that source as the cell's verdict
  is formed, from the fourth cycle after the ``reg_ack`` on.
* When neither has happened by the 17th cycle after the ``reg_ack``, and no
  good cell of the source is between the issue register and the write, it
  takes one issue slot: the top merge issues nothing for one cycle, and the
  snapshot reads the words in the next.

It then clears pending and sets done. If the ``reg_ack`` of the write is in
cycle *a*, done is set in cycle *a* + 4 when the port is free, and by cycle
*a* + 22 under any traffic while a slot may be taken (below). A clear in
cycle *c* while the snapshot is pending can drop the cell whose words it
waits for, and done is then set by cycle *c* + 5 if that is later. The
snapshot gives the words as they stand after every cell whose verdict is on
``vrd_*`` up to cycle *a* + 5, and possibly some later ones.

A snapshot takes at most one issue slot per write, and only when the half's
port has been busy with good cells in each of 16 cycles, which needs a cell
issued in each of them. The cells waiting at the merges then wait one cycle
more, and the merge makes the cycle up in its next cycle with nothing to
issue. Between two cycles in which the top merge has nothing to issue, at
most 8 slots are taken, so snapshots raise the contended verdict bounds by
at most 8 cycles (section `Latency`_). A snapshot that finds the 8 slots
taken does not take one, and waits for the first or the second way. Done is
then set by 3 cycles after the first cycle from the 17th after the
``reg_ack`` on in which the issue register holds no good cell of its half.
Below full rate the merge has cycles with nothing to issue, and each of them
is such a cycle. At sustained full rate the snapshot waits until the links
pause.

With full cells at any load, and however often snapshots are taken, no
snapshot makes a descriptor queue drop a cell, because the 8 cycles and the
contention together stay far inside what a queue covers (specification,
section Storage and worst cases). A link that ends short cells faster than
its share can fill its queue with or without snapshots.

A new write to ``SNAPSHOT_SOURCE`` while pending restarts it. The new source
is read back from the edge that raises ``reg_ack``, and the snapshot starts
one edge later, so a pending snapshot that would complete at that edge is
restarted. The snapshot registers hold their value until the next snapshot
completes. Reset clears ``SNAPSHOT_SOURCE``, pending, done and the snapshot
registers.

Slice registers
~~~~~~~~~~~~~~~

``reg_addr[15:14]`` = 1 selects slice *k* = ``reg_addr[13:12]``, which holds
links 4\ *k* to 4\ *k*\ +3. The low 12 bits are the slice's own address.

.. list-table:: Per-link registers (address bit 11 = 0)
   :header-rows: 1
   :widths: 18 22 8 52

   * - Slice address
     - Name
     - Access
     - Contents
   * - 4\ *j* + 0
     - ``FRAME_ERRORS``
     - RW
     - [15:0] short cells of link *j* of the slice, saturating
   * - 4\ *j* + 1
     - ``DROPPED_BEATS``
     - RW
     - [15:0] beats outside a cell, saturating
   * - 4\ *j* + 2
     - ``OVERFLOW``
     - RW
     - [15:0] descriptors dropped at a full queue, saturating; [16] set at
       the first drop
   * - 4\ *j* + 3
     - ``LINK_STATUS``
     - RO
     - [7:0] tag of the next cell, [8] cell open. A beat or
       ``lnk_tag_clear`` in cycle *c* shows from cycle *c* + 2.

A write to one of the first three replaces the value. When a write and a
count fall in the same cycle the write wins. Counted from the cycle in which
``reg_ack`` is high, that is a short cell or a dropped beat whose beat is on
``lnk_*`` three cycles earlier, or a descriptor dropped at a full queue whose
cell ended with a beat on ``lnk_*`` four cycles earlier (the last beat of a full
cell, or the ``lnk_sop`` beat that ends a short one).

.. list-table:: Counter words (address bit 11 = 1)
   :header-rows: 1
   :widths: 30 70

   * - Address bits
     - Meaning
   * - [10:9]
     - link *j* of the slice
   * - [8:1]
     - source
   * - [0]
     - 0: ``{crc_errors, cells}``, 1: ``{duplicates, gaps}``, each 16 bits,
       the first in [31:16]

Each link has a 256-word counter macro with one 64-bit word for each source:
``cells`` [15:0], ``crc_errors`` [31:16], ``gaps`` [47:32] and
``duplicates`` [63:48], all saturating. Each verdict of a full cell (OK to
CRC) increments ``cells``, a CRC verdict ``crc_errors``, a GAP ``gaps`` and a
DUP ``duplicates``. FRAME verdicts touch no counter word.

A counter update is a read-modify-write of the word. A register access to a
counter macro waits until no read-modify-write is open on that macro and no
update waits in its result buffer. A register write therefore lands after
every update whose read has started and before any later one, and a register read returns the word with every such
update applied. At the ports, an update whose ``res_*`` comes before the
request's first cycle is applied before the access, and one whose ``res_*``
comes in or after the cycle of ``reg_ack`` is applied after it. Between them
the order is free. A write replaces the addressed half and keeps the other
half.

Memory BIST
-----------

With ``bist_en`` high, a high ``bist_start`` starts a March C- test with the
data backgrounds 0x0000000000000000 and 0x5555555555555555 (and their
inverses) on all 20 macros at once. ``bist_done`` rises within 8,000 cycles
and stays high until reset. ``bist_fail`` and ``BIST_FAIL`` show the result.
Macro numbers in ``BIST_FAIL`` are 4\ *k*\ +\ *j* for the counter macro of link
*j* of slice *k*, and 16 to 19 for the per-source macros ``RF0`` to ``RF3``.

``scan_en`` must stay low during a run, because it puts every flop into shift
and holds every macro's enables low. The block registers ``bist_en`` once
before it acts, so its rules hold one cycle late. A link beat is ignored when
``bist_en`` was high in the cycle before it: the beat in the cycle in which
``bist_en`` rises is still taken, and the beat in the cycle in which it falls
is ignored. While the registered ``bist_en`` is high, register writes to
counter words are acknowledged and ignored, counter reads return 0, and
snapshot writes are acknowledged and leave ``SNAPSHOT_SOURCE`` unchanged.
Other registers work as usual. ``bist_start`` is taken only while ``bist_en`` is
high. The slices' ``bist_fail`` bits are sticky and are meaningful once
``bist_done`` is high. A BIST run
leaves test patterns in the macros, so a reset is required before traffic.
``bist_en`` must rise only when every cell that reached the links has its
verdict and no register request is open. A cell still in flight when it rises
can get no verdict, and a counter access or snapshot open at that time
returns an undefined value.

Reset
-----

``rst_n`` must be held low for at least 320 cycles of ``clk``, with the clock
running. The synchronizer and the distribution registers take up to 5 cycles
to act, so a verdict, a ``reg_ack`` or an earlier value of ``spray_mask``,
``bist_done`` and ``bist_fail`` can still appear in the first 4 cycles after
``rst_n`` falls. The block synchronizes it in two stages and distributes it by
register. The memory walks run only while reset is held, and their addresses
wrap, so any 256 cycles of reset clear every word whatever state the block
starts in. A reset shorter than the minimum can leave words uncleared.

From the fifth cycle after ``rst_n`` falls until up to 4 cycles after it is
released, ``vrd_valid`` and ``reg_ack`` are low, ``spray_mask`` is all ones,
``bist_done`` and ``bist_fail`` are low, link beats are ignored and every
memory is cleared by an address walk, whose last writes can fall in those
4 cycles. If edge *n* is the first rising edge of ``clk`` at which ``rst_n``
is high, register requests are taken from cycle *n* + 2, and link beats,
``bist_en`` and ``bist_start`` from cycle *n* + 3, after the last walk write
of the counter macros. With ``bist_en`` held high through a reset, the first
beat ignored is that of cycle *n* + 4, and a ``bist_start`` counts only if it
is still high in cycle *n* + 3. A request raised earlier counts from cycle
*n* + 2 for the bounds of section `Register port`_. A cell that was open when
reset was applied gets no verdict.

Scan
----

With ``scan_en`` high, every flop shifts from its chain's ``scan_in`` toward
``scan_out`` on each rising edge of ``clk`` at up to 200 MHz. No chain has
more than 300 flops or crosses a slice boundary. The chains are stitched in
the layout, so in the RTL the ``scan_out`` bits are held low.

Partition ports
---------------

``fic_slice`` has one parameter, ``DESC_DEPTH``, the depth of each descriptor
queue. Link ports face the outer edge. All others face the spine.

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from a top-level register
   * - ``lnk_valid[3:0]``, ``lnk_sop[3:0]``, ``lnk_data[255:0]``
     - in
     - Links 0 to 3 of the slice, as at the top
   * - ``tag_clear``
     - in
     - ``lnk_tag_clear`` registered once in the top, so it is aligned with
       the slice's link input register. In a cycle in which it is high the
       slice empties its queues and ``dsc_*`` register, and the top takes no
       descriptor.
   * - ``dsc_valid``, ``dsc_ready``
     - out, in
     - Descriptor handshake. A descriptor moves on an edge where both are
       high. ``dsc_ready`` is registered in the top.
   * - ``dsc_link[1:0]``, ``dsc_tag[7:0]``, ``dsc_src[7:0]``,
       ``dsc_seq[15:0]``, ``dsc_stat[1:0]``
     - out
     - Descriptor. ``dsc_stat[0]`` is CRC bad, ``dsc_stat[1]`` is FRAME
       (short cell). Held while ``dsc_valid`` is high and ``dsc_ready`` low.
   * - ``res_valid``, ``res_link[1:0]``, ``res_src[7:0]``, ``res_code[2:0]``
     - in
     - Verdict of a cell of this slice, registered in the top, in the same
       cycle as on ``vrd_*``
   * - ``sreg_req``, ``sreg_we``, ``sreg_addr[11:0]``, ``sreg_wdata[31:0]``
     - in
     - Slice register request, held until ``sreg_ack``, as at the top
   * - ``sreg_ack``, ``sreg_rdata[31:0]``
     - out
     - One-cycle acknowledge and read data. A write to a per-link register
       takes effect at the edge that raises ``sreg_ack``, and a read returns
       its value of the cycle before.
   * - ``bist_en``, ``bist_start``
     - in
     - From top-level registers
   * - ``bist_done``, ``bist_fail[3:0]``
     - out
     - Slice BIST finished; fail bit of the counter macro of each link
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - Scan
   * - ``scan_out[15:0]``
     - out
     - Scan, held low in the RTL

Descriptors of one link leave the slice in the order of their cells. The
slice merge serves its four queues round robin, one descriptor a cycle, and
the top merge serves the four slices round robin. After reset both start with
link 0 and slice 0.
