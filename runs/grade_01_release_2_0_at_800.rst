Release 2.0 at 800 ps
=====================

Release 2.0's routed levels (commit ``b69a689``, slice run 15, top run T21)
were timed at 800 ps before any work on the faster grade, to sort the paths
that fail into classes by cause. The command was ``make grade-paths
GRADE_BUILD=<release 2.0 build>`` at the slow corner, with each level's
extracted parasitics and the flat parasitics of the release run. The slice
was timed with its 800 ps spine budget of 385 ps, the top with release 2.0's
slice views. ``func`` and ``bist`` give the same classes (``bist`` has four
fewer reset paths in the slice).

.. code-block:: text

   grade func: period 800 ps, worst setup -77.7 ps, tns -4279.4 ps, 291 failing endpoints     (slice)
   grade func: period 800 ps, worst setup -122.2 ps, tns -22023.4 ps, 397 failing endpoints   (top)
   grade func: period 800 ps, worst setup -119.7 ps, tns -116919.7 ps, 2001 failing endpoints (flat)

.. list-table::
   :header-rows: 1

   * - Class (``func``)
     - Level
     - Endpoints
     - Worst (ps)
     - Cell levels
     - Worst path
   * - per-source update and forwarding
     - top
     - 130
     - -106.5
     - 11 to 18
     - ``g_mbist[3].u_mbist.read_data[35]`` to ``s3_state[45]``, 79 um
   * - crossings into the slices
     - top
     - 71
     - -122.2
     - 3 to 4
     - ``u_regs.addr_q[3]`` to ``u_slice1/sreg_addr[3]``, 227 um
   * - register and port paths
     - top
     - 122
     - -94.6
     - 1 to 11
     - ``u_regs.addr_q[2]`` to ``u_regs.reg_rdata[28]``, 188 um
   * - register file inputs
     - top
     - 32
     - -87.3
     - 10 to 11
     - ``snap_source[7]`` to ``g_rf[2]`` ``raddr_in[0]``, 160 um
   * - descriptor queues and merges
     - top
     - 42
     - -86.7
     - 12 to 15
     - ``g_buffer[1].u_buffer.read_ptr`` to ``u_merge.iss_stat[1]``
   * - slice counter update
     - slice
     - 71
     - -77.7
     - 9 to 11
     - ``u_counters.modify_forward`` to ``op_wdata[42]``, 77 um
   * - descriptor queues and merges
     - slice
     - 32
     - -77.6
     - 9 to 11
     - queue state to ``u_merge.dsc_tag[5]``, 94 um
   * - CRC and framing
     - slice
     - 39
     - -57.8
     - 9 to 10
     - ``u_rx.beat_sop`` to ``u_rx.crc_state[4]``, 83 um
   * - reset distribution
     - slice
     - 6
     - -52.0
     - 6 to 9
     - ``local_rst_n`` to ``u_rx.beat_valid``, 262 um
   * - register and port paths
     - slice
     - 143
     - -18.9
     - 5 to 14
     - ``sreg_addr[11]`` to ``u_regs.sreg_rdata[4]``, 88 um

Lengths are the sums of the half-perimeters of the path's nets. No path from
a macro's read data to its first register fails, and no BIST path into a
macro. Flat timing adds the crossings: 1,217 of its 2,001 failing endpoints
run between the top and a slice, worst ``u_regs.addr_q[3]`` to
``u_slice1/u_regs.sreg_rdata[4]`` at -119.7 ps.

Causes
------

The per-source path of the top runs through a chain of nine OR3 and OR2
cells (``_17197_`` to ``_17205_``, 480 ps of the path) that the top's
synthesis left as a chain. Its synthesis used ABC's stock script, where the
slice's uses a delay script. Synthesized again with the slice's script, the
top's worst path before placement went from -158.3 ps to -65.9 ps at 800 ps,
for 11,786 cells against 10,904.

The slice's worst internal path is the forwarding select of the counter
update, whose register drives 57 loads through two RVT buffers
(``place2860``, ``place2859``, 168 ps) ahead of nine RVT levels. At 941 ps
repair had no reason to use faster cells there. The top had no SLVT cells at
all, and the slice 3.4%.

Release 2.0's register port crossing spends 469 ps from the clock pin of
``u_regs.addr_q[3]`` to the slice pin, nearly all of it one net of 227 um
with a few RVT buffers. The 941 ps budget gave it 470 ps.

The verdict outputs run from ``res_link[6]``, which also drives the result
bus to the slices, through an inverter with three loads and two buffers to
the east edge. It takes 443 ps from the register's clock pin, where 800 ps
leaves 350 ps after the 420 ps budget and the uncertainty (-90.7 ps).

What followed is in the specification (section Speed grades) and in the
records of the 800 ps runs.
