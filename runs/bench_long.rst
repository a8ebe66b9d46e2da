Reset sweeps of the testbench
=============================

The runs below were made on the RTL of release 1.1 and, for the second row,
again on the RTL of release 1.2 (``eco/fic_link_rx.patch``) with the checkers
of ``tb/fic_bind.sv`` bound into it, as ``make bench-long`` now builds it.

The reset run of the testbench (``+test=reset``) applies ``rst_n`` in every
cycle of one BIST run and of one cell's transfer. ``make bench-long`` runs
every offset of both sweeps and ``make bench-sample`` a few offsets drawn from
a new seed. Both build the bench with the sign-off command's Verilator options
into ``build/bench_long``, and the sign-off runs of the testbench take a fixed
sample of three offsets of each sweep.

Each trial holds ``rst_n`` low for 320 cycles, the minimum of the interface
manual (section Reset). Counting the cycle in which ``rst_n`` rises as cycle
0, the testbench then checks the following:

* a register access issued in cycle 4, the first cycle after the reset, is
  answered within the manual's bound with the manual's value,
* ``bist_done`` and ``bist_fail`` are low and ``BIST_FAIL`` reads 0,
* the enables of all 20 macros stay low in cycles 5 to 20, read at the pins of
  the macro models,
* every word of every macro has been written with zero since the reset began.

The BIST sweep holds ``bist_en`` high and asserts ``rst_n`` at each offset
from the rise of ``bist_start`` (offset 0) to the cycle in which ``bist_done``
is first seen (offset 5,128). A full BIST run follows every trial and must
pass. The transfer sweep places one cell in its link's slot of a stagger of
the other fifteen links at full rate, so that it meets no contention and its
verdict comes 10 cycles after its last beat. ``rst_n`` is asserted at each
offset from the cell's first beat (0) to offset 31, past its verdict (25), the
mask clear of a CRC error at threshold 0 (26) and the write of its counter
word (30). Every offset is run with a good cell and with a CRC error, and the
link moves on by seven each trial. After the reset the model judges the
counter word of the cell's source on its link, the link's streak, the mask
and the source's words through a snapshot, while the other links go on.

Random start
------------

With ``+verilator+rand+reset+2`` Verilator gives each variable its own value,
drawn from the seed, the instance and the variable. Every flop therefore
starts at its own value, but every element of an unpacked array takes the same
one. In the macro models this left all words of a macro equal, so a read of
the wrong word could not be told from the right one, and all 128 state words
of a register file shared one synchronized bit. The models now fill each word
from ``+mem_fill_seed``, the instance name and the address, and the run prints
its seeds::

    random start: +verilator+seed+1, +mem_fill_seed=1 in 20 of 20 macros

The descriptor queue entries and the counter units' result buffers are RTL
arrays and still start with one value per array. Their pointers are reset, so
no entry is read before it is written. A run with two ``+verilator+seed+``
arguments, as the gate-level runs of the sign-off command have, prints the
first while the simulator takes the last.

A power-up reset of 200 cycles, made in a copy of the testbench, left 57 of
the 256 words of each counter macro uncleared, which both checks report::

    BENCH FAIL cycle 204: the power-up reset left 57 words of fic_tb.dut.u_slice0.g_link[0].u_sram.u_macro uncleared, the first at address 199
    BENCH FAIL cycle 2961: counter field 2 of link 0 source 201 reads 45379, expected 0 to 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Offsets
     - Cycles simulated
     - Wall time
     - Result
     - Seed
   * - ``make bench-long``, 128 runs, 4 at a time, release 1.1 RTL
     - 5,129 BIST, 32 transfer with two cells each
     - 62.3 million
     - 2 min 42 s, of which the build 41 s
     - 128 of 128 pass
     - 1 to 128, one a run
   * - ``make bench-long``, 128 runs, 4 at a time, release 1.2 RTL with
       the bound checkers
     - 5,129 BIST, 32 transfer with two cells each (64 trials)
     - about 62 million
     - 2 min 11 s, of which the build about 40 s
     - 128 of 128 pass
     - 1 to 128, one a run
   * - ``make bench-sample``, 4 runs
     - 16 BIST, 16 transfer trials
     - 0.75 million
     - 3.6 s
     - pass
     - 14389 to 14392
   * - sign-off, ``+test=reset``, RTL
     - 3 BIST, 3 transfer trials
     - 174,000
     - 1.0 s
     - pass at both levels
     - 1
   * - sign-off, gate level, both levels
     - 3 BIST, 3 transfer trials
     - 174,000 a run
     - 2 to 13 s a run
     - pass from three random starts and all ones, synthesized and final
     - 1
   * - copy, power-up reset of 200 cycles
     - none
     - 3,000
     - 0.1 s
     - fail, 57 words of each counter macro uncleared
     - 1

Each run of ``bench-long`` also runs the rest of the reset run from its own
random start, so the sweeps account for 43 million of the 62.3 million cycles.
The longest run took 495,000 cycles, below the testbench's limit of 600,000.

The last write of each counter walk
-----------------------------------

The macro enables were first judged from cycle 4, and every transfer trial
failed at the 16 counter macros::

    BENCH FAIL cycle 183662: reset at transfer offset 4 (link 8, good cell), cycle 4 after the reset: an enable of fic_tb.dut.u_slice0.g_link[0].u_sram.u_macro is high with nothing to do

The slice registers its ``rst_n`` once more than the top, so its counter units
leave reset one cycle later and the port register of each unit holds the last
write of the walk in cycle 4. That write clears a word like the rest of the
walk, and nothing else can use the macro so early: a counter read issued in
cycle 4, tried in a copy of the testbench, drives the macro's pins from cycle
8, and a cell needs 25 cycles from its first beat to its verdict. The
specification allows the reset registers up to 5 cycles to act, so the
enables are judged from cycle 5. The BIST trials did not show the write,
because ``bist_en`` steers the macro inputs to the idle BIST engine. The
interface manual (section Reset) now says that the walk's last writes can fall
in the 4 cycles after the release.

Not checked
-----------

The gate-level runs take only the fixed sample, and every offset was run on
the RTL alone. The enables are watched for 16 cycles after each reset, and the
transfer sweep moves one cell while the other links run a regular stagger.
