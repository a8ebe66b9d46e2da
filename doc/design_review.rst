Monrovia-FIC design review
==========================

The architecture of Monrovia-FIC was reviewed against its requirements by
working concrete cases through it. Only faults shown by a failing case are
listed. Rows 1 to 9 are the findings of the first review, rows 10 to 13 the
cases of a second review of the changed architecture, rows 14 to 18
faults found while writing the specification, the RTL and the testbench, and
rows 19 to 21 faults of release 1.0 found in its flat timing and hand-off
views. Rows 22 to 24 are holes in the testbench, found when the worst cases and
the meeting requests of the specification were derived, and rows 25 and 26
what the closed holes found in the interface manual of release 1.1. Rows 27
to 35 are faults that a review of the plan of release 2.0 (spare cells and
the early and late timing views) showed with concrete cases, before its
first layout run, by a reviewer who had no part in that plan. Rows 36 to 40
are faults that a review of the plan of release 3.0 (the 800 ps grade on the
same layout) showed with concrete cases on release 2.0's layout. That review
came while the first 800 ps slice run was under way, and its fixes went into
the second. Rows 41 to 44 are faults of release 3.0, found by tests at the
ports of ``fic_top`` and by reading the constraints and the flow, and row 45
what the flat timing of release 3.1's layout and a checker of its fix showed.
Row 41 also holds the fault of release 3.2 that snapshots polled just below
full rate showed. Every fix to the
design is part of the specification or the interface manual. The status gives the outcome of the named bench runs and of the layout runs
recorded in the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 14 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - All sixteen links run at full rate with every cell from sources 0 to
       127. Each register read of a word of that half stalls the top for a
       cycle that is never paid back (verdict latency 12 after the second
       read). Once the queue guard forbids stalls, the next read never
       completes and blocks every later register access, a mask restore
       included.
     - serious
     - The top does not stall for register reads. Per-source words are read
       only through a snapshot, acknowledged at once. It takes the words at
       a port cycle that no good cell uses with no write of the source in
       flight, or from a good cell of the source in the result register, or
       after 16 busy cycles by taking one issue slot, at most 8 between two
       cycles in which the merge has nothing to issue (row 41), and then
       sets done. No register access costs a cell.
     - ``+test=registers``, ``+test=snapshot_busy``,
       ``+test=snapshot_poll``, ``+test=snapshot_poll_status``
     - passes
   * - 2
     - ``lnk_sop`` stuck high on link 0 ends a short cell on every beat, and
       each result needs a read-modify-write of the counter macro, which
       manages one in two cycles. The result buffer overflows, and register
       accesses to that macro never find the port free.
     - serious
     - Framing errors are counted per link in flops and never reach the
       macro. Only full cells update counter words, at most one per 16
       cycles plus a drained queue, which a buffer of ``DESC_DEPTH``/2 + 3
       entries covers (row 17).
     - ``+test=malformed``
     - passes
   * - 3
     - An update of source 3 on link 2 reads the word (value N), and a
       register write of 0 takes the free port edge before the update writes
       N + 1. The word ends at N + 1, a value that neither order of the two
       requests gives.
     - serious
     - A register access waits until no read-modify-write is open on its
       macro and then goes ahead of buffered updates. The write lands after
       every update already read and before any later one.
     - ``+test=registers``
     - passes
   * - 4
     - After a reset in mid-traffic every ``next`` is 0. A source at
       sequence 40,000 gives a difference of -25,536, is judged STALE and
       writes nothing, so its next 25,471 cells are STALE too.
     - serious
     - A synchronized bit per source, cleared by the reset walk. The first
       good cell of a source after reset is taken as in order.
     - ``+test=reset``
     - passes
   * - 5
     - Links 0 to 3 of one slice end cells in cycles 0 to 3. With one top
       input register behind a registered ``dsc_ready``, descriptors cross
       every other cycle and link 3's verdict comes 13 cycles after its last
       beat without any contention at a merge.
     - minor
     - A two-entry input buffer per slice at the top.
     - ``+test=latency``
     - passes
   * - 6
     - Link 4 is removed with its streak one above the threshold and then
       goes idle. With a level clear, a restore always meets a clear in the
       same cycle and loses, so the bit stays clear.
     - minor
     - The mask bit is cleared on the event of a bad verdict, not on the
       level of the streak.
     - ``+test=mask``
     - passes
   * - 7
     - With one source point per bump at a 50 um pitch, a recorded ASAP7
       case read 2.7% at 1.6 W/mm2. This die draws about 1.5 W/mm2 (54 mW of
       macros and 25 to 35 mW of logic), which gives about 2.5% in the top
       alone against its 2.0% share.
     - serious
     - Each bump is given to sign-off as its 16 um footprint of source points
       on the M9 straps, with one bump of each rail over the spine's centre.
     - sign-off ``ir`` of ``fic_top`` and ``fic_slice``, ``make check-ir-sum``
     - passes: top 1.21% and 1.20%, with the slice 1.62% and 1.52% of 3%
       (top run T18 and slice run 13, the closure run)
   * - 8
     - With 200 ps of insertion in the top and 300 ps inside a slice, the
       ``dsc_*``, ``res_*`` and ``sreg_*`` registers on the two sides of the
       boundary are clocked about 300 ps apart, against a flat skew limit of
       100 ps.
     - serious
     - At most 250 ps from the port to each slice clock pin and 250 ps inside
       a slice. The top's registers and register file clock pins are delayed
       to the slices' mean register arrival, taken from the slice abstract.
     - ``make check-clock``
     - passes: flat skew 33.3 ps at SS and 34.9 ps at FF (top run T18, the
       closure run)
   * - 9
     - ``clk`` and ``rst_n`` of the slice were placed on its outer edge while
       the clock is fed from the spine, which adds about 100 um and 30 to
       40 ps to each branch.
     - minor
     - ``clk`` and ``rst_n`` sit at the middle of the slice's spine edge.
     - ``make check-floorplan``
     - passes (top run T18, the closure run)
   * - 10
     - The checker is reset while the reassembly buffer keeps running. The
       checker's tags restart at 0 and the buffer's do not, so every later
       verdict names the wrong cell.
     - serious
     - Input ``lnk_tag_clear`` from the reassembly buffer restarts the tags
       of all links. Both blocks number cells from 0 by the same rule.
     - ``+test=reset``
     - passes
   * - 11
     - The architecture did not say which verdicts count toward a streak. If
       sequence verdicts counted, a source that restarts its numbers would
       send STALE cells over every link it is sprayed on and remove links
       whose framing and CRC are good.
     - serious
     - Bad is CRC or FRAME only, and any other verdict ends the streak.
       Sequence checks follow merge order.
     - ``+test=mask``
     - passes
   * - 12
     - Link 6 fails with its streak at 20 under a threshold of 30. Software
       lowers the threshold to 10. With a clear on the streak rising above
       the threshold, the streak is already above it and the link is never
       removed.
     - serious
     - Every bad verdict that leaves the streak above the threshold in force
       clears the mask bit. The link goes at its next bad verdict.
     - ``+test=mask``
     - passes
   * - 13
     - Sign-off takes each hardened slice's power from its own run and
       feeds its current into the top grid at the slice's M6 supply pins. A
       top mesh sized for the spine's own logic and register files would
       carry the whole die's current and exceed the top's 2.0% share.
     - serious
     - The top's M8 and M9 mesh and the M7 straps to the slices are sized
       for the whole die.
     - sign-off ``ir`` of ``fic_top``
     - passes: with each slice at 31.4 mW the top reads 1.21% and 1.20%
       against its 2.0%, on M2-doubled rails, M7 straps at 5.4 um and 2.0 um
       M8 and M9 straps at 6.0 um (top run T18, the closure run)
   * - 14
     - Two full cells of source 5 on link 1 leave the merges in consecutive
       cycles. To finish one update every two cycles, the second update reads
       the counter word before the first one writes it, and ``cells`` ends
       one short.
     - serious
     - The second of two updates of one word takes the word written by the
       first from a register instead of the macro's read data.
     - ``+test=workload``, ``+test=random``
     - passes
   * - 15
     - A restore of link 3 lands on the same edge as a CRC verdict of link 3
       that increments its streak. The interface manual allowed the streak to
       read 0 or one more than before, so a testbench could not check it.
     - minor
     - The restore clears the streak first and the verdict is then counted,
       so the streak reads 1. The interface manual states it.
     - ``+test=mask``
     - passes
   * - 16
     - The interface manual gives the verdict four cycles after a descriptor
       wins the top merge. An isolated cell is chosen by the merge in cycle
       5, held in the issue register in cycle 6 and judged in cycle 10, five
       cycles after the merge chose it.
     - minor
     - The count starts from the cycle in which the descriptor is held in the
       issue register. The interface manual says so.
     - ``+test=latency``
     - passes
   * - 17
     - Link 2's queue is full after the top served other slices for a long
       time. When they fall idle, the queue, the ``dsc_*`` register, the two
       top buffer entries and one new cell reach the counter unit on
       consecutive cycles (``DESC_DEPTH`` + 4 results), and a register read
       of that macro takes the port just ahead. A buffer of
       ``DESC_DEPTH``/2 + 2 entries drops one update.
     - serious
     - The buffer holds ``DESC_DEPTH``/2 + 3 entries, and a register access
       waits for an empty result buffer as well as for no open update.
     - ``+test=malformed``, ``+test=registers``
     - passes
   * - 18
     - A register read of a counter word on an idle link is acknowledged 9
       cycles after ``reg_req`` rises: port register, slice bus, slice
       decode, two-cycle macro access and the answer back. The interface
       manual promised 8.
     - minor
     - The bound for a counter access on an idle macro is 10 cycles. No
       requirement sets it, and the path has no spare stage to remove.
     - ``+test=registers`` and every run that reads counters
     - passes
   * - 19
     - Flat timing of release 1.0 (top run T18) shows 24 of the 1,380 slice
       input pins above the Liberty limit of 320 ps at the slow corner
       (worst 409.4 ps, ``scan_in[2]`` of ``u_slice1``) and one at the fast
       corner. The top times the slices through views that carry no input
       transition limit, and the flat check read setup and hold only, so no
       check failed.
     - serious
     - The flat check judges transition, capacitance and fanout over the
       whole flat netlist in every mode at both corners, with the limits of
       each level's sign-off, and fails on any violator.
     - ``make check-flat-timing``, ``make check-flat-electrical-fault``
     - passes (release 1.1)
   * - 20
     - The long nets from the west pins and from the spine to ``u_slice1``
       and ``u_slice3`` (150 to 235 um, driven by ``BUFx3`` cells and
       inverters) cause the transitions of row 19.
     - serious
     - A post-release ECO on the released routed top adds one repeater on
       each such net and routes only the changed nets, with placement,
       clock tree, pins and logic frozen.
     - ``make release-eco``, ``signoff/fic_top_eco.toml``
     - passes (release 1.1)
   * - 21
     - The released timing views of ``fic_top`` put ``vrd_valid``,
       ``spray_mask[0]`` and ``reg_ack`` 38 to 41 ps earlier than flat
       timing, because they were written with an ideal edge at ``clk``,
       without the sign-off derates and with the output load at the driver.
       An optimistic view is a timing escape at the chip level.
     - serious
     - Every view is written with the clock transition that the chip
       delivers and its arcs are timed again on the routed level. Each arc
       is compared with level timing and must be within 5 ps or
       pessimistic.
     - ``make handoff-compare``, ``make handoff-compare-fault``
     - passes (release 1.1)
   * - 22
     - No bench run fills a counter unit's result buffer beyond 5 of its 7
       entries (the backlog bursts of ``+test=malformed``), while the ports
       can fill 6. A buffer that held only five entries would pass every run.
     - minor
     - The bench drives the worst case on every counter unit of one slice and
       on links of every slice: a backlog of ``DESC_DEPTH`` + 1 full cells on
       one link, drained back to back with one more cell ending during the
       drain and a counter read that takes the port in the cycle of the first
       result, followed by a read of every counter word touched. The seventh
       entry cannot be reached from the ports.
     - ``+test=malformed`` (``burst_run_11_link*``), ``make bench-bound``
       (``result_fill_6_link*``), ``tests/proofs/fic_result_fill.sby``
     - passes (release 1.2)
   * - 23
     - The reset run starts from Verilator's random reset, which gives every
       word of one macro the same value. The macros therefore never start
       from a random state, and the run does not show that a reset clears
       every word whatever the macros hold.
     - minor
     - The macro models take a per-word fill. With ``+mem_fill_seed`` every
       word starts from a value made of the seed, the instance name and the
       address, and the reset run checks that every word was written with
       zero during the reset.
     - ``+test=reset``
     - passes (release 1.2)
   * - 24
     - The reset run applies ``rst_n`` during a BIST run only in its first
       five cycles, in cycle 2,600 and in its last eight cycles. A reset in
       any other cycle, such as the write of a read-then-write element or an
       element turnaround, is never applied, so an engine or wrapper state
       that the reset leaves behind there would pass.
     - minor
     - ``make bench-long`` applies ``rst_n`` in every cycle of a BIST run and
       of one cell's transfer, spread over 128 runs of ``+test=reset``, and
       checks after each reset that the macro enables stay low and every word
       was cleared. ``make bench-sample`` runs a drawn sample of the offsets.
     - ``make bench-long``, ``make bench-sample``
     - passes (release 1.2, 5,129 BIST offsets and 64 transfer trials)
   * - 25
     - ``bist_en`` rises in a cycle in which link 0 carries the last beat of
       a cell and link 15 a ``lnk_sop`` beat. The interface manual said that
       beats are ignored while ``bist_en`` is high, but the block closes the
       cell on link 0 and opens one on link 15 (``LINK_STATUS`` 0x02c,
       expected 0x12c), and ignores a beat in the cycle in which ``bist_en``
       falls. The top registers ``bist_en`` once, and the receivers gate the
       input of their beat register with that copy.
     - minor
     - The interface manual now states that ``bist_en`` acts one cycle late.
       A receiver that gates its registered beat instead was built as an ECO
       of the routed slice (slice run 14) and passed the slice's sign-off
       checks but flat timing: the path from the top's ``bist_en`` register
       through the new gates misses setup by 389 ps at SS, and only a second
       copy of the pin in each slice could meet it. The design is unchanged.
     - ``+test=mask`` (``bist_start_at_beat_0`` to ``_15``)
     - passes (release 1.2)
   * - 26
     - Short cells flood one link of each slice, and a counter read of that
       link is requested while its backlog drains four cycles apart. Each
       result keeps the counter macro busy until the next one, and the read
       waited 61 cycles in a trial from the ports, against the interface
       manual's 40 cycles under full traffic, which did not cover this case.
     - minor
     - The interface manual gives 70 cycles after a backlog of short cells,
       derived in section Counter unit of the specification. The design is
       unchanged.
     - ``+test=malformed`` (``counter_access_after_backlog``, figure
       ``counter_wait_after_backlog_cycles``)
     - passes (release 1.2, longest wait 57 cycles)
   * - 27
     - A timer reads a view pair with ``read_liberty -min`` for the early file
       and ``-max`` for the late one. OpenSTA builds the arcs from the first
       file that it reads, so with hold only in the early file and setup only
       in the late one, one kind of check is dropped with a warning alone
       (Warning 1111, then no path to the input).
     - serious
     - Both files of a corner carry every arc (setup, hold, clock to output)
       with the same arc sets, and each side's values.
     - ``make handoff-compare``, which reads each pair as a user would
     - passes (release 2.0 record)
   * - 28
     - A spare NAND2x1 wired into a flop-to-flop path at the slow corner adds
       30 ps when it stands beside the path, 57 ps at the slice's bound of
       18 um and 110 ps at the top's bound of 44 um. The plan's 10 and 35 ps
       counted the wire alone, and the per-source update (17.2 ps flat slack
       in release 1.2) cannot take even an adjacent gate.
     - serious
     - The specification gives the cost of a spare gate with its load and
       says that a path needs that much slack to take one. The design and
       the cluster plan are unchanged, because no placement of spares makes
       an added gate free. The run record counts the setup endpoints whose
       slack is below the cost at their nearest cluster.
     - ``make spare-reach`` on the release 2.0 databases
     - measured: 30 endpoints of the slice and 146 of the top (runs 15 and T20, release 2.0 record)
   * - 29
     - The spare flop's clock pin is tied low, so ``check_setup`` reports 40
       unclocked register pins in the slice and 27 in the top, and the
       project's clock checks, which took every register clock pin, would
       stop at the first spare (``no clock arrival``) or take it into the
       mean arrival.
     - minor
     - The project's clock checks and the slice budget take the registers of
       ``core_clk`` only, and ``make check-clock`` counts the register pins
       without a clock and fails unless every one is a spare flop. Sign-off's
       ``constrained`` check passes with the spares.
     - ``make check-clock``, sign-off ``constrained``
     - passes (runs 15 and T20)
   * - 30
     - One tie cell drives the 24 inputs of its cluster. If the router's tree
       of the tie net branches at a spare's pin, cutting the wire at that pin
       leaves the inputs behind it floating.
     - minor
     - No change. The tie net is metal and vias only, so a metal-only change
       can route the rest of it again, and the integration notes say that a
       fix removes the via at the used pin and joins what hangs behind it.
       Whether each input is a leaf of its tie net is not checked.
     - not checked
     - open, listed in the release 2.0 record
   * - 31
     - The views were written with one clock edge at ``clk`` per corner. A
       ``BUFx4`` of the clock tree with 15 fF switches 8.5 ps earlier at the
       fast corner with a 35.4 ps edge than with the 80 ps of the view, so
       the early clock to output is late by about that much, which is hold's
       side.
     - serious
     - Each level's views hold for a stated range of edges at ``clk``. The
       early view is written at the fastest edge and the late view at the
       slowest, checks are timed at both ends and the larger kept, and
       ``clk`` carries the slowest edge as its ``max_transition``. The
       compare checks that the build delivers edges inside the range.
     - ``make handoff-compare``, ``make handoff-compare-fault`` (an early
       clock to output made 10 ps later must fail)
     - passes (release 2.0 record)
   * - 32
     - The sign-off command reads a hardened slice through one Liberty file
       per corner, so the top's sign-off times hold at the slow corner and
       setup at the fast corner through the slice on the other side's
       figures.
     - minor
     - The top is signed off with the slice's late view at the slow and
       typical corners and its early view at the fast corner, where hold
       binds, and flat timing of both routed netlists judges setup and hold
       at the slow and fast corners and fails on any negative slack.
     - ``make check-flat-timing``
     - flat timing runs in make signoff (release 2.0 record)
   * - 33
     - The plan's views were to be tables "over the range given below", but
       no range was given, and a timer extrapolates past a table's last
       point.
     - minor
     - The integration notes give the points of each index. The last data
       transition (320 ps) and the last load (128 fF) lie above every pin's
       ``max_transition`` and ``max_capacitance``.
     - ``make handoff-compare`` at 7, 60 and 250 ps and 3 and 20 fF
     - passes (release 2.0 record)
   * - 34
     - The compare took the worse of rise and fall, so an early clock to
       output made 10 ps later on its rising edge passed behind the earlier
       falling edge.
     - minor
     - The compare judges each edge on its own, at both ends of the clock
       range.
     - ``make handoff-compare-fault``
     - passes (release 2.0 record)
   * - 35
     - The integration notes still said that setup and hold were single
       values for an ideal edge, named only one Liberty file per corner, and
       left the input capacitance of a view unstated.
     - minor
     - The section on hand-off views was rewritten for the early and late
       pair.
     - reading of the integration notes
     - fixed
   * - 36
     - The plan counted the 85 ps of the 385 ps spine budget twice. The slice's
       register port paths were already timed at 385 ps, and with every cell
       on them SLVT they still miss by 12.6 ps at 800 ps (``sreg_addr[11]``
       to ``sreg_rdata[3]``: 313.5 ps from the pin, 37.5 ps of setup, the
       flop clocked 29.4 ps before the mean arrival). The tool's repair with
       SLVT ended at -26.5 ps.
     - blocks closure
     - The register port's requests take a 340 ps budget at 800 ps, so the
       slice's own part is 430 ps (specification, section Speed grades).
     - ``fic_slice_1g25`` sign-off and ``make check-flat-timing-1g25``
     - passes, setup +25.5 ps at 800 ps (slice run 17)
   * - 37
     - The crossing from ``u_regs.addr_q[3]`` to ``u_slice1/sreg_addr[3]``
       spends 474 ps in the top, one net of RVT buffers with a ``BUFx2`` at
       199 ps of slew, so the fix lies in the top and not in the slice's
       budget. The plan's rule of half the period also gives 455.5 ps at
       941 ps, not 470 ps.
     - weakens a claim
     - The top's repair uses SLVT from the clock tree onwards, which brings
       the crossing to about 272 ps after the mean arrival. The 941 ps grade
       keeps release 2.0's 470 ps, stated as such.
     - ``fic_top_1g25`` sign-off and ``make check-flat-timing-1g25``
     - open: flat passes at +10.5 ps, but the top's sign-off through the
       slice's late view misses by 5.9 ps on two ``sreg_wdata`` crossings
       (top run T24, ``signoff/pending``)
   * - 38
     - With 141 ps less slack on every path at 800 ps, endpoints too tight for
       one spare gate (30 ps and 1.8 ps a um) rise from 119 to 878 of 7,560
       in each slice and from 234 to 920 of 4,035 in the top.
     - weakens a claim
     - The specification states the shorter reach (section Spare cells at
       800 ps). More clusters would break the 2% share.
     - ``make spare-reach`` at both grades
     - stated; 169 of 7,745 slice and 1,285 of 5,443 top endpoints at
       800 ps (39 and 0 at 941 ps) on runs 17 and T24
   * - 39
     - The plan's logic power at 800 ps (30 to 41 mW) is below release 2.0's
       own sign-off figure scaled to 800 ps: 9.44 mW a slice and 5.15 mW in
       the top make 42.9 mW at 941 ps and about 50.5 mW at 800 ps.
     - weakens a claim
     - The specification uses the measured figures. IR still fits (about
       1.42% in the top and 0.49% in the slice at 800 ps).
     - sign-off of ``fic_top_1g25`` and ``fic_slice_1g25``, ``make
       check-ir-sum-1g25``
     - passes, 1.81% and 1.78% at 800 ps (runs 17 and T24)
   * - 40
     - The top's register and port class has 18 ``scan_out`` and 2
       ``scan_in`` endpoints (worst -47.8 ps) that the stated fix left out,
       the plan said that no macro path needed a change while 32 register
       file read addresses failed, and it put the top's link path at 40 ps
       where a 105 ps hold cell makes it 146 ps.
     - weakens a claim
     - The specification names the scan ports and the register file
       addresses in the classes and their fixes, and gives the link path as
       measured (it passes with 56.7 ps to spare). The scan ports take 30%
       of the period in ``func`` and ``bist`` (282 ps and 240 ps) in place of
       40%, after flat timing of top run T23 missed ``scan_out[63]`` by
       5.5 ps at 320 ps.
     - ``fic_top_1g25`` sign-off
     - passes on every port (top run T24)
   * - 41
     - All sixteen links send good full cells back to back, link *i* starting
       *i* cycles after link 0, so that the top merge issues a good cell of
       sources 3, 17, 64 and 100 in every cycle. A snapshot of 17 or of 50
       stays pending for as long as the traffic lasts, because it waited for
       a cycle with no cell of the half in the issue register. With a slot
       taken after every 16 busy cycles and nothing to bound them, software
       polling snapshots of source 50 at 99.3% of full rate makes the
       descriptor queues drop good full cells.
     - serious
     - The snapshot also takes its words from a CRC or FRAME cell's port
       cycle or from a good cell of the source in the result register, and
       after 16 busy cycles takes one issue slot, at most 8 between two
       cycles in which the merge has nothing to issue. Past that it waits
       for a cycle without a good cell of its half in the issue register.
       Done by *a* + 22 while a slot may be taken, and the contended verdict
       bounds grow by at most 8 cycles (interface manual, sections Snapshots
       and Latency).
     - ``+test=snapshot_busy``, ``+test=snapshot_poll``,
       ``+test=snapshot_poll_status``, ``make model``
     - passes (slice run 21, top run T31)
   * - 42
     - The reassembly buffer is reset alone and raises ``lnk_tag_clear`` with
       a one-beat cell on link 15 while sixteen older cells wait in the
       merges. The older cell of link 15 comes out as "link 15 tag 0 OK"
       after the new cell of tag 0 has ended, and with drops at full queues
       two cells of one link hold tag 0.
     - serious
     - A clear retires every cell whose ``lnk_sop`` beat came before it.
       The queues, merges and pipeline are emptied in the cycle after the
       clear, the open cell gives no descriptor, and no verdict after cycle
       *t* + 1 names an older cell.
     - ``+test=tag_clear_retire``
     - passes (slice run 21, top runs T26 and T28)
   * - 43
     - ``fic_top.func.sdc`` and ``fic_top.bist.sdc`` of the hand-off, which
       belong to the 941 ps grade, are written under the flow's environment
       with ``CORE_PERIOD_PS`` at 800 and give a period of 800 ps and 240 ps
       scan budgets.
     - wrong deliverable
     - Every hand-off file not named for the 800 ps grade is written at
       941 ps, and each SDC rule holds the written period to its grade.
     - ``make handoff``
     - the five constraint files of top runs T26 and T28 hold their
       periods, and the check stops on an 800 ps ``fic_top.func.sdc``.
       ``make handoff`` passes on T28.
   * - 44
     - The case value on ``bist_en`` in ``func`` and ``bist`` selects nothing,
       because the pin feeds only its own register, and removes the pin's
       setup check at both grades, against the 470 ps that the test
       interface gives.
     - weakens a claim
     - No case on the port in ``func`` and ``bist``. Sign-off times
       ``bist_en`` and ``bist_start`` at 470 ps at both grades.
     - ``fic_top`` and ``fic_top_1g25`` sign-off
     - passes in both sign-offs of top run T26 and top run T28. The flat
       miss that followed on T26 is row 45.
   * - 45
     - With no case value on the ``bist_en`` port, flat timing of top run T26
       times the top's ``bist_en`` register through each slice's BIST
       multiplexers into its counter macros and misses by 52.6 ps at 941 ps
       and 193.6 ps at 800 ps. The slice views that the top's flow and
       sign-off read had been written with the slice's case on ``bist_en``,
       so they had no arc at ``bist_start``, and the path from the top's
       ``bist_start`` register into the engines missed by 64.9 ps at 800 ps
       in flat ``bist`` timing unseen by either level. With ``bist_en`` held
       high through a reset, the clear walk's last write to each counter
       macro fell in the cycle in which the registered ``bist_en`` rose.
     - serious
     - The top's constraints hold the slices' ``bist_en`` pins at the mode's
       value, as the slices' own constraints hold the port, and the slice
       views are written with that case lifted, so they carry setup and hold
       at ``bist_start``. The registered ``bist_en`` rises no earlier than
       the cycle after the walk's last write (``bist_en`` and ``bist_start``
       taken from cycle *n* + 3). A bound checker fails any read of a counter
       word that a macro may have taken wrongly in the cycle after a change
       of the registered ``bist_en``.
     - ``make check-flat-timing``, ``make check-flat-timing-1g25``,
       ``make bench-bound``, ``make bench-mode-fault``, ``make bench-long``
     - passes (top run T28, slice run 21): flat setup +148.0 ps at 941 ps and
       +7.0 ps at 800 ps, 12 of 12 bound runs and 128 of 128 reset runs. The
       checker failed on the RTL before the reset change, in ``+test=reset``.
       No run drives a link beat in cycle *n* + 3 with ``bist_en`` held
       through the reset.
