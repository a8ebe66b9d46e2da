Slice run 1: CRC depth after synthesis
======================================

The first placement of ``fic_slice`` missed setup by 386 ps. All the worst
paths ended in the CRC state registers of the link receivers::

    Startpoint: g_link[3].u_rx.beat_sop_reg
    Endpoint: g_link[3].u_rx.crc_state[23]_reg
      ... 27 cells, 25 of them XOR2 or XNOR2 ...
                               1253.3   data arrival time
                               -385.6   slack (VIOLATED)

The CRC is written as a loop over 64 bits, which elaboration turns into a
chain of XOR gates 64 deep per state bit. Each bit of the next state is the
XOR of at most 96 inputs, so a balanced tree needs about seven levels. ABC's
default delay script does not rebalance XOR chains, because it sees each XOR
as three AND nodes. The RTL is not at fault.

Synthesis now gathers the chains into reduction cells (``extract_reduce
-allow-off-chain``) before technology mapping, which expands them as balanced
trees, and maps with a delay script (``&syn2``, ``&if -g``, ``&synch2``,
``&nf``, then sizing to the clock period). Measured on the current RTL
without wires:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Worst setup slack (ps)
     - Worst path
   * - default ABC script
     - 19,771
     - -286.9
     - ``crc_state`` of a link receiver
   * - reduction cells and delay script
     - 21,648
     - +362.3
     - ``op_wdata`` of a counter unit

Cell counts include about 1,800 synthesis buffers, which the floorplan
removes before repair inserts its own.

Descriptor queue depth
----------------------

``make -j2 slice-depths`` synthesizes the slice at three depths side by side.
The default in the RTL was not changed.

.. list-table::
   :header-rows: 1

   * - ``DESC_DEPTH``
     - Cells
     - Flops
     - Synthesis buffers
     - Cell area (um2)
   * - 4
     - 17,828
     - 2,850
     - 1,406
     - 2,389
   * - 8
     - 21,648
     - 3,490
     - 1,817
     - 2,860
   * - 12
     - 25,107
     - 4,142
     - 2,110
     - 3,301

Depth 8 comes nearest the planned 22,000 cells a slice. After placement the
slice at depth 8 has 21,177 cells besides 1,225 taps and the four macros.
