Slice runs 6 and 7: spine inputs, clock slew and the first routed slice
=======================================================================

Run 6 placed the slice again with the macros of each column 2.16 um apart
(see run 5) and a setup margin of 30 ps in the repair after the tree. Run 7
added super-low-Vt cells to timing repair, smaller clock clusters and fillers
of every flavour, and is the first slice routed to GDS. Run 7 also took the
functional constraints that time the scan ports against the spine budget, so
its placement differs slightly from that of run 6.

Spine inputs
------------

In run 6 every failing endpoint at global route was behind ``sreg_addr[10]``
or ``sreg_addr[11]``. The register write decode crosses the slice from the
spine pins to the counters of the link receivers and queues, 9 to 11 cells
after a 470 ps input budget::

    Startpoint: sreg_addr[10] (input port clocked by core_clk)
    Endpoint: g_link[1].u_queue.overflow_count[3]_reg
       470.0  683.9 v input external delay
     ... OR4x1, OR4x1, BUFx6f, OR3x1, OR3x2, BUFx6f, BUFx2, NAND3x1, AND4x1 ...
                             -26.3   slack (VIOLATED)

Every cell on these paths was already low Vt, so repair could only size and
buffer. Repair from the tree onwards may now also use super-low-Vt cells. The
database takes their library when the tree is built, and later sessions link
it to its Liberty. Flops and the clock tree keep the flavours of placement.

Clock slew
----------

Sign-off allows 60 ps at a clock pin at the typical corner. Leaves of up to
30 flops within 20 um reached 57 ps there with estimated wires. Clusters of 16
flops within 15 um (222 leaf buffers instead of 121) reach 47 ps, with the same
insertion and skew.

Fill
----

Detailed route of the first try of run 7 ended clean, and filler placement
then stopped with ``[ERROR DPL-0050] No fillers found for LVTN``. Each
threshold implant needs its own filler, so the fill list now holds the two
fillers of every flavour in use.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 6 setup, slow (ps)
     - Run 6 TNS, slow (ps)
     - Run 7 setup, slow (ps)
     - Run 7 TNS, slow (ps)
     - Run 7 hold, fast (ps)
   * - placement (ideal clocks)
     - -6.0
     - -186.1
     - -6.2
     - -112.1
     - not read
   * - after the tree and its repair
     - -19.2
     - -186.7
     - 11.2
     - 0
     - 10.0
   * - global route, after its repair
     - -26.3
     - -785.5
     - 30.1
     - 0
     - 10.1
