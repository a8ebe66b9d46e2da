# Monrovia-FIC

Monrovia-FIC is the cell integrity and misordering checker of a line card's
fabric interface. It taps the sixteen fabric links (64 bits a cycle each, no
backpressure), checks framing and the CRC-32 of every 128-byte cell, checks
sequence continuity and duplicates for 256 sources, and returns one verdict
a cell to the reassembly buffer. A link whose bad cells run past a programmed
threshold is removed from the sprayer's mask. The block is built in ASAP7 as
four hardened slices (`fic_slice`) around a spine that holds the top level
(`fic_top`), with 16 `fakeram_256x64` and 4 `fakeregfile_128x64` macros. It
comes in two speed grades on one layout: 1.0625 GHz (941 ps) and 1.25 GHz
(800 ps).

![routed top level with its four slices](runs/fic_top_route.png)

## Status

Release 3.1 repairs four faults of release 3.0 (rows 41 to 44 of
`doc/design_review.rst`, `runs/release_3_1.rst`):

* A snapshot never completed while its half's read port carried a good cell
  in every cycle (all sixteen links at full rate). It now also takes its
  words from a CRC or FRAME cell's port cycle or from a good cell of its
  source in the result register, and after 16 busy cycles takes one issue
  slot. Done comes by 22 cycles after the write's `reg_ack` under any
  traffic (interface manual, section Snapshots, which states the cost of the
  slot at sustained full rate).
* After `lnk_tag_clear`, one verdict could name two cells of a link. A clear
  now retires every cell whose `lnk_sop` beat came before it: the queues,
  merges and per-source pipeline are emptied in the next cycle, and no
  verdict after cycle *t* + 1 names an older cell (interface manual, section
  Cell tags).
* The hand-off constraints of the 941 ps grade were written at 800 ps. Every
  hand-off file not named for the 800 ps grade is now written at 941 ps, and
  each SDC rule holds its file to the grade's period.
* `bist_en` carried a case value in `func` and `bist` and so was never timed.
  Sign-off now times it at its 470 ps budget at both grades.

The RTL therefore changes for the first time since the freeze at `cd1f54c`.
The testbench gained `+test=snapshot_busy` and `+test=tag_clear_retire`,
chained onto `+test=registers` and `+test=latency` because the sign-off
command takes at most 12 runs. Both fail on the RTL of release 3.0 and pass
now. Both levels were laid out again. On the way the top's flow moved to the
slice views that its sign-off reads (the cause of release 3.0's 5.9 ps miss
at 800 ps), the slice's utilization to 54.2% (which keeps the 102.384 um
core and so the die), and the top's ECO stage gained threshold swaps on the
extracted routes.

**Release 3.1 passes the sign-off command on all four configurations, but
not every project check, so it is not signed off.** The layout is slice run
21 and top run T26. `make signoff THREADS=7 SIGNOFF_FLAGS=--record` at commit
`6844ccd` (in the working build, whose flows had just run from the same
files) gave `SIGNOFF PASS` on `fic_slice` and `fic_slice_1g25` (28 passed
each). Its top half was stopped when the first threshold stage of the top's
ECO turned out to drop the routed wires' patches (13,135 Min_Area markers).
After the fix (`a31ef66`) the top's flow was rerun from its ECO stage, and
`signoff run --record` on the new database gave `SIGNOFF PASS` on `fic_top`
(29 passed) and on `fic_top_1g25` (29 passed, after the stale pending row
of release 3.0's miss was removed). The project's checks were then run one by
one with make on the same databases. Every one passed except flat timing:
with no case value on `bist_en`, the flat session now times the top's
`bist_en` register through each slice's BIST multiplexers into its counter
macros, and misses by 52.6 ps at 941 ps and 193.6 ps at 800 ps (listed in
`signoff/pending`). The
slice's own constraints hold its `bist_en` port at the mode's value, and the
old case on the top's port had held the register constant as well. The five
hand-off constraint files were written from T26 (941 ps for `fic_top.func.sdc`
and `fic_top.bist.sdc` with 282 ps on the scan ports and 470 ps on
`bist_en`, 5,000 ps for `shift`, 800 ps for the `_1g25` files), and their new
period check stopped as it must on an 800 ps `fic_top.func.sdc`. The rest of
`make handoff` (views, slice budgets, comparison) was not run on this layout,
and neither was `signoff run --release`. A single `make signoff` from a clean
checkout of this release has not been run. CI (`.ci/run`, with an empty
`HOME`) passed in a fresh clone of `96c0ffd` (18 passed, 0 failed).

Release 3.0 stays buildable from commit `206c1af`, release 2.0 from
`b69a689`, and release 1.2 from `a45f3a0`.

Figures below come from slice run 21 and top run T26 (the sign-off runs
above and the make checks on their databases), with release 3.0 (slice run
17, top run T24) in parentheses where a row changed.

Open, and listed in `signoff/pending`: flat timing at both grades from the
`bist_en` register (above), and the bound checkers of the testbench
run outside the sign-off command (`tool:`; sign-off 1.6d still refuses a
bench that binds into the design, tried again for this release). Timing
through the macros rests on their typical-only views and is an estimate, and
so are power and IR drop at both grades. The sign-off command reads a
hardened slice through one Liberty file per corner, so flat timing at both
grades judges the crossings. A snapshot that takes its issue slot under
sustained full rate delays every later verdict by a cycle until the links
pause (interface manual, sections Snapshots and Latency), which software must
allow for. Whether each spare input is a leaf of its routed tie net is not
checked. The counter access bound of 70 cycles after a backlog is derived and
measured (57), not proved. CI takes longer than its 20-minute aim
(25 min 11 s at `96c0ffd`, beside the top's sign-off runs). The weaknesses of earlier releases are listed in
`runs/release_1_0.rst` to `runs/release_3_0.rst`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 1.0625 GHz grade | 941 ps, 30 ps uncertainty, 5% OCV | slice +44.1 ps; top +142.7 ps; flat **-52.6 ps** from the `bist_en` register into the slices' macros (open) (release 3.0: +36.5, +108.9, +123.8) | slice run 21, top run T26, `make check-flat-timing` |
| Clock, setup at SS, 1.25 GHz grade | 800 ps, 30 ps uncertainty, 5% OCV | slice +31.0 ps; top +22.0 ps; flat **-193.6 ps**, the worst paths from the `bist_en` register (open) (release 3.0: +25.5, -5.9, +10.5) | slice run 21, top run T26, `make check-flat-timing-1g25` |
| Hold at FF (and SS), 8 ps uncertainty, both grades | 0 ps | slice +10.0 ps; top +13.1 ps; flat +10.0 ps FF, +32.4 ps SS (release 3.0: +7.8, +7.4, +11.1) | slice run 21, top run T26 |
| Throughput | at least 1,085 Gb/s at 941 ps, 1,276 Gb/s at 800 ps | 1,088 Gb/s and 1,279.7 Gb/s | bench `+test=workload` at both periods, sign-off of T26 |
| Verdict latency | at most 11 cycles | 10 cycles at both grades | bench `+test=latency` |
| Mask latency | at most 13 cycles | 11 cycles at both grades | bench `+test=latency` |
| Full BIST of 20 macros | at most 8,000 cycles | 5,128 cycles at both grades | bench `+test=bist` |
| Flat transition, capacitance and fanout | Liberty limits of both levels (320 ps) | no pin over a limit; worst transition slack 77.4 ps SS, 127.1 ps FF | `make check-flat-timing`, run T26 |
| Hand-off timing views | each arc within 5 ps of level timing or pessimistic, early and late | not run on release 3.1 (release 3.0: within 1.0 ps on runs 17 and T24) | `make handoff-compare` |
| Spare cells | about 2% of each level's logic cells, every logic cell within the planned distance of a cluster | slice 480 gates and 40 ties, largest distance 15.9 um of 18; top 324 and 27, 34.3 um of 44 | `make check-spares`, runs 21 and T26 |
| Clock wiring | no router marker on a clock net | 0 markers at both levels | `make check-clock-wiring`, runs 21 and T26 |
| Insertion delay, flat | at most 595 ps | 364.8 ps SS, 212.2 ps FF (release 3.0: 329.8, 204.1) | `make check-clock`, run T26 |
| Skew, flat | at most 100 ps | 55.1 ps SS, 32.3 ps FF (release 3.0: 29.9, 36.1) | `make check-clock`, run T26 |
| SLVT share | at most 32% of cells | 5.2% (slice 5.0%, top 6.3%; release 3.0: 6.2%, 6.5%, 4.2%) | `make check-slvt`, runs 21 and T26 |
| Static IR drop at 941 ps | slice 1.0%, top 2.0%, 3% in all | slice 0.33% VDD, 0.32% VSS; top 1.41%, 1.41%; sum 1.74%, 1.73% (release 3.0: 1.74%, 1.72%) | runs 21 and T26, `make check-ir-sum` |
| Static IR drop at 800 ps | as above, macros at 2.95 and 4.12 mW | slice 0.38% VDD, 0.37% VSS; top 1.42%, 1.42%; sum 1.80%, 1.79% (release 3.0: 1.81%, 1.78%) | runs 21 and T26, `make check-ir-sum-1g25` |
| Power (estimate) | none | slice 31.5 mW at 941 ps, 37.0 mW at 800 ps; top with the four slices 190.9 mW and 198.3 mW at 800 ps (release 3.0: 31.3, 36.8, 189.9, 197.3) | sign-off `power`, runs 21 and T26 |
| Die | slice 11,530 um2, top 61,200 um2 | 11,524 um2, 61,178 um2 | sign-off `goals` |
| Channels between slices | at most 12 um | 10.8 um | `make check-floorplan-top` |
| Scan chains | at most 300 flops, none across a slice | 72 chains, 16,340 flops: 16 chains of 227 or 228 in each slice, 8 of 223 to 226 in the top; all shifted; no spare flop on a chain | `make check-scan`, `make check-floorplan`, `make check-spares`, runs 21 and T26 |
| Slice utilization at the start | 54.2% planned, 52% to 58% | 57.4% at placement without the spares, 57.9% with them; 60% at sign-off | slice run 21 |
| Cells | slice about 22,000, top about 12,000 | slice 22,369, top 12,084 synthesized (release 3.0: 22,251, 11,786); placed logic cells 24,486 a slice and 15,159 in the top, and 2,431 spare cells apart | synthesis of the repaired RTL, runs 21 and T26 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage`, runs 21 and T26 |
| Mutants | 26 of 30, 14 of 20 | top 30/30 and 20/20, slice 30/30 and 20/20 | sign-off `mutants`, runs 21 and T26 |
| Worst cases and meetings | every one of the specification driven, with a cover point | every required cover point reached, with those of the two new tests (the counts of release 3.0 were not recounted) | the twelve bench runs and `make bench-bound` in CI |
| Resets in every cycle | `rst_n` at 320 cycles at every offset of a BIST run and a cell's transfer | 128 of 128 runs pass on the repaired RTL | `make bench-long` at `6844ccd` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the simulation models of the two macros |
| `tb/` | self-checking testbench of `fic_top`, its reference model and the checkers bound into the RTL |
| `model/` | Murphi models of the per-source protocol (`make model`) |
| `constraints/` | SDC of each level and mode (`func`, `bist`, `shift`) |
| `flow/` | Yosys and OpenROAD stage scripts and their make rules |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items (`signoff/pending`) |
| `doc/` | specification, interface manual, integration notes, design review, protocol models |
| `runs/` | table of runs, run records, sign-off figures and layout pictures |
| `tests/` | test cases (`tests/cases/`) and the project's own checks |
| `scripts/` | CI driver and small flow helpers |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. `make model` needs
Rumur (`apt-get install rumur`). The sign-off command `signoff` must be on
the path. It is the project's sign-off, and only its `SIGNOFF PASS` counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: lock, design, bench, mutants and coverage at both levels, lock, design and bench of both levels at 800 ps side by side, the generated design files of the 800 ps grade with their check's fault twin, drawn samples of the reset sweeps at both periods, the bench with its bound checkers, the slice flow through placement and its spare cells with the spare check and its fault twin, early sign-off of both levels and the floorplan check |
| `make bench-bound` | the twelve bench runs with the checkers of `tb/fic_bind.sv` bound into the RTL; `make bench-bound-fault` and `make bench-mode-fault` must fail |
| `make bench-long`, `make bench-sample` | `rst_n` at every cycle offset of a BIST run and of a cell's transfer (outside CI, about 3 min), or a few offsets from a new seed; `BENCH_PERIOD_NS=0.8` runs them at 800 ps |
| `make gds-slice`, `make gds-top` | the flow of one level to GDS |
| `make signoff` | both levels to GDS, the sign-off command on each level at both grades (`fic_slice`, `fic_slice_1g25`, `fic_top`, `fic_top_1g25`), and the project's own checks on the final databases, flat timing and IR sums at both grades |
| `make handoff` | the hand-off views in `build/handoff/`, from the routed slice and top, the constraints and slice budgets of both grades, with `make handoff-compare` of every early and late timing view against level timing |
| `make spare-reach` | the setup endpoints of each level that one spare gate of the nearest cluster could not serve in time, at 800 ps (`FLOW_PERIOD=941` for the other grade) |
| `make grade-paths` | the failing endpoints of the routed levels and of the flat design at `GRADE_PERIOD` (800 ps), sorted into classes by cause; `GRADE_BUILD` names another build |
| `tests/proofs/prove.sh` | the SBY proofs: the bound on the result buffers' fill and the mutants that no port test can reach, each with a flawed variant that must fail |
| `make model` | the Murphi models |
| `make check-scan`, `make check-reset-x`, `make check-floorplan`, `make check-spares`, `make check-clock-wiring`, `make check-flat-timing`, `make check-clock`, `make check-slvt`, `make check-ir-sum` | the project's own checks, each with a `-fault` twin that must fail; `make check-flat-timing-1g25` and `make check-ir-sum-1g25` (with their twins) judge the 800 ps grade; `make check-flat-electrical-fault` runs the flat check with one slice input net made 30 times as resistive, which must fail on transition |

`build/` is the output folder. It can be a link to a cache folder and is
never committed.
