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

Release 3.2 finishes the repair of release 3.0 (rows 41 to 45 of
`doc/design_review.rst`; records `runs/release_3_1.rst` and
`runs/release_3_2.rst`):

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
  Sign-off now times the pin at its 470 ps budget at both grades. Its
  registered copy is a mode constant where it enters the slices, as the
  slices' own constraints have always held their port, so no path is timed
  through the select of the counter macros' multiplexers. A checker bound
  into each counter macro fails a read of any word that the macro may have
  taken wrongly in the cycle after that copy changes. It found that with
  `bist_en` held high through a reset, the clear walk's last write fell in
  that cycle, so the copy now rises one cycle later: `bist_en` and
  `bist_start` are taken from cycle *n* + 3 after a reset (interface manual,
  section Reset).
* The slice's hand-off views, which the top's flow and sign-off read, had no
  arc at `bist_start`, because `bist_en` gates it inside and the views were
  written with `bist_en` at 0. They are now written with that case lifted,
  and the crossing from the top's `bist_start` register is timed at both
  levels (it had missed by 64.9 ps at 800 ps in flat timing).

The testbench gained `+test=snapshot_busy` and `+test=tag_clear_retire`
(chained onto `+test=registers` and `+test=latency`, because the sign-off
command takes at most 12 runs), which fail on the RTL of release 3.0, and
the bound checker `fic_mode_bound` with its fault target `make
bench-mode-fault`. The slice keeps its layout of release 3.1 (run 21). The
top was laid out again (run T28).

**Release 3.2 is signed off.** `make signoff THREADS=7
SIGNOFF_FLAGS=--record` in a clean clone of commit `ae4326d` (the RTL,
constraints and flow of this release) with an empty `build/` ran from 20:12
to 22:11 UTC and ended with "make signoff: SIGNED OFF, both levels pass at
both grades and every check passes": `SIGNOFF PASS` on `fic_slice`,
`fic_slice_1g25`, `fic_top` and `fic_top_1g25`, and every project check
with its fault twin. It rebuilt slice run 21 and top run T28 byte for byte
(netlists and DEFs). The sign-off command's `lock` item is not applicable
in such a clone, which has no lock beside it; in the working build the same
databases gave 28 and 29 passed with the lock compared. In the working build
`make handoff` passed (worst view arc 1.0 ps optimistic), and `signoff run
--release` passed on `fic_slice` and `fic_slice_1g25` (29 passed each) and
on `fic_top` and `fic_top_1g25` (30 passed each). CI (`.ci/run`, with an empty `HOME`) passed in a fresh clone of `3a22e52` (19 passed, 0 failed, 20 min 38 s, beside the top's release runs).

Release 3.1 stays buildable from commit `23b2180`, release 3.0 from
`206c1af`, release 2.0 from `b69a689`, and release 1.2 from `a45f3a0`.

Figures below come from slice run 21 and top run T28 (the release run
above), with release 3.1 (slice run 21, top run T26) in parentheses where a
row changed.

Open, and listed in `signoff/pending`: the bound checkers of the testbench
run outside the sign-off command (`tool:`; sign-off 1.6d still refuses a
bench that binds into the design, tried again for this release). Timing through the macros rests on their
typical-only views and is an estimate, and so are power and IR drop at both
grades. The top's power figure also depends on the sign-off command's thread
count: on the same database it gave 190.9 mW with `-j 7` (the release run)
and `-j 6`, and 168.9 mW with `-j 4`, the difference lying in the register
files' share. The sign-off command reads a hardened
slice through one Liberty file per corner, so flat timing at both grades
judges the crossings. Flat setup at 800 ps passes by 7.0 ps. A snapshot that
takes its issue slot under sustained full rate delays every later verdict by
a cycle until the links pause (interface manual, sections Snapshots and
Latency), which software must allow for. No testbench run drives a link beat
in cycle *n* + 3 with `bist_en` held through a reset. Whether each spare
input is a leaf of its routed tie net is not checked. The counter access
bound of 70 cycles after a backlog is derived and measured (57), not proved.
CI takes longer than its 20-minute aim (20 min 38 s at `3a22e52`). The weaknesses of earlier releases
are listed in `runs/release_1_0.rst` to `runs/release_3_1.rst`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 1.0625 GHz grade | 941 ps, 30 ps uncertainty, 5% OCV | slice +44.1 ps; top +148.8 ps; flat +148.0 ps (release 3.1: +44.1, +142.7, -52.6 from the `bist_en` register) | slice run 21, top run T28, `make check-flat-timing` |
| Clock, setup at SS, 1.25 GHz grade | 800 ps, 30 ps uncertainty, 5% OCV | slice +31.0 ps; top +21.3 ps; flat +7.0 ps (release 3.1: +31.0, +22.0, -193.6) | slice run 21, top run T28, `make check-flat-timing-1g25` |
| Hold at FF (and SS), 8 ps uncertainty, both grades | 0 ps | slice +10.0 ps; top +8.0 ps; flat +10.0 ps FF, +5.6 ps SS (release 3.1: +10.0, +13.1, +10.0, +32.4) | slice run 21, top run T28 |
| Throughput | at least 1,085 Gb/s at 941 ps, 1,276 Gb/s at 800 ps | 1,088 Gb/s and 1,279.7 Gb/s | bench `+test=workload` at both periods, sign-off of T28 |
| Verdict latency | at most 11 cycles | 10 cycles at both grades | bench `+test=latency` |
| Mask latency | at most 13 cycles | 11 cycles at both grades | bench `+test=latency` |
| Full BIST of 20 macros | at most 8,000 cycles | 5,128 cycles at both grades | bench `+test=bist` |
| Flat transition, capacitance and fanout | Liberty limits of both levels (320 ps) | no pin over a limit; worst transition slack 89.3 ps SS, 127.1 ps FF | `make check-flat-timing`, run T28 |
| Hand-off timing views | each arc within 5 ps of level timing or pessimistic, early and late | within 1.0 ps at every corner of both levels (`scan_in[45]` of the top, slow setup) | `make handoff-compare` in `make handoff`, runs 21 and T28 |
| Spare cells | about 2% of each level's logic cells, every logic cell within the planned distance of a cluster | slice 480 gates and 40 ties, largest distance 15.9 um of 18; top 324 and 27, 32.3 um of 44 | `make check-spares`, runs 21 and T28 |
| Clock wiring | no router marker on a clock net | 0 markers at both levels | `make check-clock-wiring`, runs 21 and T28 |
| Insertion delay, flat | at most 595 ps | 358.3 ps SS, 210.2 ps FF (release 3.1: 364.8, 212.2) | `make check-clock`, run T28 |
| Skew, flat | at most 100 ps | 50.4 ps SS, 34.4 ps FF (release 3.1: 55.1, 32.3) | `make check-clock`, run T28 |
| SLVT share | at most 32% of cells | 5.4% (slice 5.0%, top 8.1%; release 3.1: 5.2%, 5.0%, 6.3%) | `make check-slvt`, runs 21 and T28 |
| Static IR drop at 941 ps | slice 1.0%, top 2.0%, 3% in all | slice 0.33% VDD, 0.32% VSS; top 1.41%, 1.41%; sum 1.74%, 1.73% | runs 21 and T28, `make check-ir-sum` |
| Static IR drop at 800 ps | as above, macros at 2.95 and 4.12 mW | slice 0.38% VDD, 0.37% VSS; top 1.42%, 1.42%; sum 1.80%, 1.79% | runs 21 and T28, `make check-ir-sum-1g25` |
| Power (estimate) | none | slice 31.5 mW at 941 ps, 37.0 mW at 800 ps; top with the four slices 190.9 mW, and 198.4 mW at 800 ps (168.9 and 176.4 mW from a sign-off run with `-j 4`) | sign-off `power`, runs 21 and T28 |
| Die | slice 11,530 um2, top 61,200 um2 | 11,524 um2, 61,178 um2 | sign-off `goals` |
| Channels between slices | at most 12 um | 10.8 um | `make check-floorplan-top` |
| Scan chains | at most 300 flops, none across a slice | 72 chains, 16,341 flops: 16 chains of 227 or 228 in each slice, 8 of 224 to 226 in the top; all shifted; no spare flop on a chain | `make check-scan`, `make check-floorplan`, `make check-spares`, runs 21 and T28 |
| Slice utilization at the start | 54.2% planned, 52% to 58% | 57.4% at placement without the spares, 57.9% with them; 60% at sign-off | slice run 21 |
| Cells | slice about 22,000, top about 12,000 | slice 22,369, top 12,310 synthesized (release 3.1: 22,369, 12,084); placed logic cells 24,486 a slice and 15,506 in the top, and 2,431 spare cells apart | synthesis, runs 21 and T28 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage`, runs 21 and T28 |
| Mutants | 26 of 30, 14 of 20 | top 30/30 and 20/20, slice 30/30 and 20/20 | sign-off `mutants`, runs 21 and T28 |
| Worst cases and meetings | every one of the specification driven, with a cover point | every required cover point reached | the twelve bench runs and `make bench-bound` |
| Resets in every cycle | `rst_n` at 320 cycles at every offset of a BIST run and a cell's transfer | 128 of 128 runs pass, 5,129 BIST offsets and 64 transfer trials, with the bound checker of the counter macros | `make bench-long` on the RTL of `ae4326d` |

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
