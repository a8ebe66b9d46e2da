Release 3.2
===========

Release 3.2 finishes the repair of release 3.0 (design review, rows 41 to
45). Release 3.1 passed the sign-off command on all four configurations,
but flat timing failed from the top's ``bist_en`` register, because the
repair of row 44 had taken the case value off the ``bist_en`` port and so
off the register behind it. Release 3.2 defines ``bist_en`` as a mode
constant at the slices, gives the top the slice's ``bist_start`` arcs,
and moves the registered ``bist_en`` one cycle after a reset so that the
counter macros' multiplexers never switch under a write. The slice layout
is that of release 3.1 (run 21), and the top was laid out again (run T28).

Faults and fixes
----------------

**Flat timing from the bist_en register.** The top registers the pin once
and drives the four slices' ``bist_en`` ports with the copy, which selects
every counter macro's BIST multiplexer. Each slice holds its port at the
mode's value in its own constraints, and so did the top until release 3.1,
through the port's case value. Without it the flat session timed the
register into the macros:

.. code-block:: text

   top run T26, check-flat-timing, func SS, 941 ps
   u_bist.bist_en_reg -> u_slice3/g_link[2].u_sram.u_macro/wd_in[4]   -52.6 ps
   tns -8,553.7 ps at 941 ps, -113,294.6 ps at 800 ps (worst -193.6 ps)

``bist_en`` changes only between modes, so the top's ``func`` and ``bist``
constraints now hold the four slice pins at the mode's value, as the slices
hold their port. The pin itself is still timed at 470 ps into its register.

**bist_start unseen at the boundary.** With the slice pins held, a flat
session on T26 in ``bist`` at 800 ps still missed:

.. code-block:: text

   top run T26, flat bist SS, 800 ps, slice bist_en pins held at 1
   u_bist.bist_start_reg -> u_slice3/g_link[0].u_mbist.running_reg/D   -64.9 ps
     486.4 to 830.9 ps in the top (INVx2, BUFx2 at 217.7 ps edge, BUFx2)
     875.4 to 1067.6 ps in the slice (AND4, AO21, AND2)

The slice's hand-off views, which the top's flow and sign-off have read
since release 3.1, were written from the slice's ``func`` constraints, in
which ``bist_en`` is 0 and so gates ``bist_start`` off inside. The view
carried no arc at ``bist_start``, and neither the top's repair nor its
sign-off timed the crossing. The views are now written with the case on
``bist_en`` lifted, in the raw model and in the tables and comparison that
time each arc on the routed slice, and carry setup and hold at
``bist_start`` (117 to 179 ps setup at the slow corner) and at ``bist_en``.
Top run T27 was the flow with these two changes alone (final 24.8 ps setup
at 800 ps in the flow). It was not signed off, because of the next fault.

**A walk write under the switching multiplexers.** A checker bound into
each counter macro's wrapper (``fic_mode_bound``) makes the whole macro
unknown after an access in the cycle after the registered ``bist_en``
changes, and fails a read of an unknown word. On the RTL of release 3.1 it
failed ``+test=reset``:

.. code-block:: text

   fic_tb.dut.u_slice0.g_link[0].u_sram.u_macro: read of word 144 at 127158.742 ns,
     unknown since the access taken at 127079.698 ns after a bist_en change

With ``bist_en`` held high through a reset, the registered copy rose at the
edge at which the slices, which leave reset a cycle after the top, took the
clear walk's last write. The top now registers ``bist_en`` together with a
one-cycle delayed copy of its reset, so that ``bist_en`` and ``bist_start``
are taken from cycle *n* + 3 after a reset (``bist_start`` was taken from
*n* + 2). Register requests are still taken from cycle *n* + 2 and link
beats from *n* + 3. The only other effect is that the beat of cycle *n* + 3
is taken when ``bist_en`` is held high through the reset, which the
testbench's model of live links now follows. The checker's own arming had
to wait for 16 edges in reset, after three of 128 reset sweeps tripped it on
a random start before the pin's reset reached the slices. ``make
bench-mode-fault`` cuts a BIST run with a reset of 40 cycles and fails as it
must. The flop adds one scan flop to the top (16,341).

Runs
----

Top run T28 is the layout of release 3.2, built from the top's synthesis
onwards with ``THREADS=7`` (flow 23 min 29 s). Its flow closed at 17.5 ps
setup at 800 ps with hold 23.0 ps at slow and 10.9 ps at fast. The first
sign-off of T28 failed only the item ``levels``, because the slice's
sign-off reports predated the changed RTL file. The slice's two sign-offs
were run again on run 21 and passed, and then both top sign-offs passed.

In the working build the slice's two sign-offs were run again on run 21
and passed, then both top sign-offs passed, and every project check and
fault twin passed when run one by one with make. ``make handoff`` passed
(every arc of the early and late views within 1.0 ps of level timing or
pessimistic), and ``signoff run --release`` passed on all four
configurations:

.. code-block:: text

   SIGNOFF PASS fic_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fic_slice_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fic_top_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release run
-----------

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` ran in a clean clone of
commit ``ae4326d`` with an empty ``build/``, from 20:12:28 to 22:11:00 UTC,
beside the working build's runs. It rebuilt slice run 21 and top run T28
byte for byte (``8_final.v`` and ``8_final.def`` of both levels) and ended
with:

.. code-block:: text

   SIGNOFF PASS fic_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fic_slice_1g25: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fic_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fic_top_1g25: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   make signoff: SIGNED OFF, both levels pass at both grades and every check passes

The clone has no lock beside it, so the ``lock`` item is not applicable
there. ``runs/signoff.csv`` holds the figures that this run recorded.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (runs 21, T26)
     - Release 3.2 (runs 21, T28)
   * - flat setup at 941 ps, func / bist (SS)
     - -52.6 / -52.6 ps
     - +148.0 / +148.0 ps
   * - flat setup at 800 ps, func / bist (SS)
     - -193.6 ps
     - +7.0 / +7.0 ps
   * - flat hold, SS / FF
     - +32.4 / +10.0 ps
     - +5.6 / +10.0 ps
   * - hand-off views against level timing, worst optimistic
     - not run
     - -1.0 ps (``scan_in[45]``, top, slow setup)
   * - flat insertion and skew, SS / FF
     - 364.8, 55.1 / 212.2, 32.3 ps
     - 358.3, 50.4 / 210.2, 34.4 ps
   * - SLVT share, flat (slice, top)
     - 5.2% (5.0%, 6.3%)
     - 5.4% (5.0%, 8.1%)
   * - scan flops, chains
     - 16,340, 72
     - 16,341, 72 (longest 228)
   * - top cells synthesized
     - 12,084
     - 12,310
   * - static IR sum at 941 / 800 ps, VDD
     - 1.74% / 1.80%
     - 1.74% / 1.80%
   * - top power with the slices at 941 / 800 ps (estimate)
     - 190.9 / 198.3 mW
     - 190.9 / 198.4 mW

What failed or went unchecked
-----------------------------

* No run of the testbench drives a link beat in cycle *n* + 3 with
  ``bist_en`` held high through a reset, so the changed term of the model
  is not exercised, and a model without it passes as well.
* A snapshot or counter access that is open when the registered ``bist_en``
  changes still returns an undefined value, as the interface manual states.
  The checker treats the macro as unknown after such an access and found no
  read of it in any run.
* The top's power figure depends on the sign-off command's thread count. A
  sign-off run of T28 with ``-j 4`` gave 168.9 and 176.4 mW, against 190.9
  and 198.4 mW with ``-j 6`` and ``-j 7``, the difference lying in the
  register files' share. With it, the top's IR drop at 941 ps read 1.21%
  in place of 1.41%. The figures above are those of the release run.
* Flat hold at the slow corner fell from 32.4 to 5.6 ps, on the ``bist_en``
  pin into its register through the new AND gate, a register that the tree
  clocks 65 ps after the flat mean on which the pin's budget counts. It is
  met, and the fast corner is unchanged at 10.0 ps.
