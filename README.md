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

Release 3.0 adds the 1.25 GHz grade. The flow now builds the layout for
800 ps, and the same netlists, DEF and GDS are signed off at 941 ps under
`signoff/fic_slice.toml` and `signoff/fic_top.toml` and at 800 ps under
`signoff/fic_slice_1g25.toml` and `signoff/fic_top_1g25.toml`. The RTL
(frozen at `cd1f54c`), the testbench, the outline, the pins, the macro
places, the power grid and the spare cell plan are those of release 2.0. What
changed, and why (specification, section Speed grades, and
`runs/release_3_0.rst`):

* Release 2.0 timed at 800 ps failed on 291 endpoints of the slice, 397 of
  the top and 2,001 flat (worst -77.7, -122.2 and -119.7 ps), sorted into
  classes by cause in `runs/grade_01_release_2_0_at_800.rst` (`make
  grade-paths`). No class needed an RTL change, so every latency stays.
* The top maps with the slice's ABC delay script. The stock script had left
  a nine-deep chain of OR3 cells in the per-source check (-158 ps before
  placement at 800 ps, -66 ps with the new script).
* Timing repair at both levels may use SLVT cells from the clock tree
  onwards, where release 2.0 allowed them in the slice alone. SLVT is
  6.2% of the cells (slice 6.5%, top 4.2%), against 32%.
* The slice's spine budget is 385 ps at 800 ps (470 ps at 941 ps), and the
  register port's requests take 340 ps, because the slice decodes them into
  every counter in the cycle that they arrive and needs about 398 ps with
  every cell SLVT. The top's scan ports take 30% of the period in `func` and
  `bist` (282 ps and 240 ps), where their chain ends carry no data.
* The ECO stage on the routed database also repairs setup, by sizing and
  threshold, and the top repairs setup to 20 ps, because flat timing reads
  the crossings into the slices 5 to 10 ps worse than the top's own timing.
* Sign-off configurations, design files and bench runs at 800 ps, flat
  timing and IR sums at both grades, and hand-off constraints and slice
  budgets of the 800 ps grade (`make handoff`).

An independent review of the plan, from the specification and the plan
alone, found five faults on release 2.0's layout (rows 36 to 40 of
`doc/design_review.rst`). It came back while the first 800 ps slice run was
under way, so that run (slice run 16) followed the first plan, and its fixes
went into the next.

**Release 3.0 is signed off at 941 ps at both levels and at 800 ps for the
slice, but not for the top at 800 ps.** The release run is one `make signoff`
from a clean checkout of commit `206c1af` with six threads, on a machine with
15 cores and 47 GB, with CI running beside it for part of the time. It
rebuilt both levels and gave `SIGNOFF PASS` on `fic_slice` and
`fic_slice_1g25` (slice run 17, 28 checks passed each) and on `fic_top` (top
run T24, 29 passed), and every project check passed at both grades, flat
timing at 800 ps included (+10.5 ps). `fic_top_1g25` failed one check:
setup at the slow corner misses by 5.9 ps on two register port crossings
from `u_regs.wdata_q` into `u_slice1/sreg_wdata`, which the top's sign-off
times through the slice's late hand-off view and the top's flow, timed on
its own slice views, did not repair. `make signoff` therefore ended "NOT
SIGNED OFF, failed: fic_top_1g25" (exit 2) after 1 h 59 min 43 s. The miss
stands in `signoff/pending` with its figure and cause. Top runs T22 to T24
are three attempts at 800 ps, and T24 is the best. `make handoff` then passed
in the same checkout in 25 min 12 s, with every timing arc within 1.0 ps of
level timing or pessimistic, and `signoff run --release` passed on
`fic_slice` and `fic_slice_1g25` (29 passed each) and on `fic_top`
(30 passed). It was not run on `fic_top_1g25`, which cannot pass it with
an open miss.
CI (`.ci/run`, with an empty `HOME`) passed in a
fresh clone of `206c1af` (21 passed, 0 failed) and of `5d687de`, which
runs the two 800 ps bench checks side by side (18 passed, 0 failed). Alone
on the machine the latter took 21 min 21 s, over the 20-minute aim (open,
below). Release 2.0 stays buildable from commit `b69a689`, and release
1.2 from `a45f3a0`.

Open, and listed in `signoff/pending`: the top's setup at 800 ps (above), and
the bound checkers of the testbench run outside the sign-off command (`tool:`; sign-off 1.6d still refuses a bench
that binds into the design). Timing through the macros rests on their
typical-only views and is an estimate, and so are power and IR drop at both
grades. The sign-off command reads a hardened slice through one Liberty file
per corner, so flat timing at both grades judges the crossings. At 800 ps
the spare cells reach fewer paths: one spare gate is too slow for 169 setup endpoints of each slice and 1,285 of the top at 800 ps, against 39 and 0 at 941 ps (`make spare-reach`). Whether each spare
input is a leaf of its routed tie net is not checked. The counter access
bound of 70 cycles after a backlog is derived and measured (57), not proved.
CI takes 21 min 21 s, of which the mutants and coverage of both levels take
11.5 min.
The weaknesses of earlier releases are listed in `runs/release_1_0.rst` to
`runs/release_2_0.rst`.

Figures below come from the release run of commit `206c1af` (slice
run 17 and top run T24), with release 2.0 (slice run 15, top run T21) in
parentheses where a row changed.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 1.0625 GHz grade | 941 ps, 30 ps uncertainty, 5% OCV | slice +36.5 ps; top +108.9 ps; flat +123.8 ps (release 2.0: +37.1, +18.8, +21.3) | slice run 17, top run T24, `make check-flat-timing` |
| Clock, setup at SS, 1.25 GHz grade | 800 ps, 30 ps uncertainty, 5% OCV | slice +25.5 ps; top **-5.9 ps** on two register port crossings through the slice's late view (open); flat +10.5 ps (release 2.0 at 800 ps: -77.7, -122.2, -119.7) | slice run 17, top run T24, `make check-flat-timing-1g25` |
| Hold at FF (and SS), 8 ps uncertainty, both grades | 0 ps | slice +7.8 ps; top +7.4 ps; flat +11.1 ps FF, +30.0 ps SS (release 2.0: +10.1, +7.7, +10.1 and +41.9) | slice run 17, top run T24 |
| Throughput | at least 1,085 Gb/s at 941 ps, 1,276 Gb/s at 800 ps | 1,088.2 Gb/s and 1,280 Gb/s | bench `+test=workload` at both periods |
| Verdict latency | at most 11 cycles | 10 cycles at both grades | bench `+test=latency` |
| Mask latency | at most 13 cycles | 11 cycles at both grades | bench `+test=latency` |
| Full BIST of 20 macros | at most 8,000 cycles | 5,128 cycles at both grades | bench `+test=bist` |
| Flat transition, capacitance and fanout | Liberty limits of both levels (320 ps) | no pin over a limit; worst transition slack 22.9 ps SS, 111.4 ps FF | `make check-flat-timing`, run T24 |
| Hand-off timing views | each arc within 5 ps of level timing or pessimistic, early and late | within 1.0 ps at SS, FF and TT, early and late, at three input transitions, two loads and both ends of the clock-edge range; none optimistic by more than 5 ps (release 2.0: 1.0 ps) | `make handoff-compare`, runs 17 and T24 |
| Spare cells | about 2% of each level's logic cells, every logic cell within the planned distance of a cluster | slice 480 gates and 40 ties (2.0%), largest distance 15.1 um of 18; top 324 and 27 (2.1%), 34.9 um of 44 | `make check-spares`, runs 17 and T24 |
| Clock wiring | no router marker on a clock net | 0 markers at both levels | `make check-clock-wiring`, runs 17 and T24 |
| Insertion delay, flat | at most 595 ps | 329.8 ps SS, 204.1 ps FF (release 2.0: 341.2, 208.8) | `make check-clock`, run T24 |
| Skew, flat | at most 100 ps | 29.9 ps SS, 36.1 ps FF (release 2.0: 32.5, 35.8) | `make check-clock`, run T24 |
| SLVT share | at most 32% of cells | 6.2% (slice 6.5%, top 4.2%; release 2.0: 3.0%, 3.4%, 0%) | `make check-slvt`, runs 17 and T24 |
| Static IR drop at 941 ps | slice 1.0%, top 2.0%, 3% in all | slice 0.33% VDD, 0.32% VSS; top 1.41%, 1.41%; sum 1.74%, 1.72% (release 2.0: sum 1.62%, 1.52%) | runs 17 and T24, `make check-ir-sum` |
| Static IR drop at 800 ps | as above, macros at 2.95 and 4.12 mW | slice 0.39% VDD, 0.37% VSS; top 1.42% VDD, 1.41% VSS; sum 1.81%, 1.78% | runs 17 and T24, `make check-ir-sum-1g25` |
| Power (estimate) | none | slice 31.3 mW at 941 ps, 36.8 mW at 800 ps; top with the four slices 189.9 mW and 197.3 mW at 800 ps (release 2.0: 31.4 and 168.2 mW at 941 ps) | sign-off `power`, runs 17 and T24 |
| Die | slice 11,530 um2, top 61,200 um2 | 11,524 um2, 61,178 um2 | sign-off `goals` |
| Channels between slices | at most 12 um | 10.8 um | `make check-floorplan-top` |
| Scan chains | at most 300 flops, none across a slice | 16 chains of 227 in each slice, 8 of 223 to 224 in the top; no spare flop on a chain | `make check-scan`, `make check-floorplan`, `make check-spares` |
| Slice utilization at the start | 54% | 57.1% at placement without the spares; 60.0% at sign-off with them (release 2.0: 59.4%) | slice run 17 |
| Cells | slice about 22,000, top about 12,000 | slice 22,251, top 11,786 synthesized (release 2.0: 10,896); placed logic cells 24,170 a slice and 15,749 in the top, 112,429 in all (release 2.0: 109,476), and 2,431 spare cells apart; hold buffers 1,675 a slice and 1,230 in the top (release 2.0: 1,640 and 1,265) | synthesis of the frozen RTL, runs 17 and T24 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage`, runs 17 and T24 |
| Mutants | 26 of 30, 14 of 20 | top 30/30 and 20/20, slice 30/30 and 20/20 | sign-off `mutants`, runs 17 and T24 |
| Worst cases and meetings | every one of the specification driven, with a cover point | 190 cover points at the ports and 98 inside reached, none missed | the twelve bench runs and `make bench-bound` in CI |
| Resets in every cycle | `rst_n` at 320 cycles at every offset of a BIST run and a cell's transfer | 5,129 BIST offsets and 64 transfer trials, 128 of 128 runs pass | `make bench-long` at `bb87a83` |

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
| `make bench-bound` | the twelve bench runs with the checkers of `tb/fic_bind.sv` bound into the RTL; `make bench-bound-fault` must fail |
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
