# Monrovia-FIC

Monrovia-FIC is the cell integrity and misordering checker of a line card's
fabric interface. It taps the sixteen fabric links (64 bits a cycle each, no
backpressure), checks framing and the CRC-32 of every 128-byte cell, checks
sequence continuity and duplicates for 256 sources, and returns one verdict
a cell to the reassembly buffer. A link whose bad cells run past a programmed
threshold is removed from the sprayer's mask. The block is built in ASAP7 at
1.0625 GHz (941 ps) as four hardened slices (`fic_slice`) around a spine that
holds the top level (`fic_top`), with 16 `fakeram_256x64` and 4
`fakeregfile_128x64` macros.

![routed top level with its four slices](runs/fic_top_route.png)

## Status

Release 1.0. Both levels are signed off: one `make signoff` from a clean
checkout of commit `a5309dc` (the release commit) rebuilt the slice and the
top from synthesis to GDS, ECO stages included, gave `SIGNOFF PASS` for
`fic_slice` and `fic_top`, and passed every project check (flat timing,
insertion and skew, SLVT share, scan shift through all 72 chains, the
four-state reset, floorplan and the IR sum) in 105 min. The run is recorded in
`runs/closure_signoff.rst` (slice run 13, top run T18) and its figures in
`runs/signoff.csv`. `make handoff` and `signoff run --release` at each level
(`SIGNOFF PASS` at both) were run on the same checkout;
`runs/release_1_0.rst` gives their results and the hand-off contents. CI (`.ci/run`) passes in a fresh clone in 10 min.

Open, and listed in `signoff/pending`: the mutant `reg_busy` in
`rtl/fic_counter_unit.sv` survives every draw, and an SBY proof
(`tests/proofs/fic_slice_counter.sby`) shows that it never decides whether an
access starts. In flat timing 24 of the 1,380 slice input pins see a
transition above 320 ps at the slow corner (worst 409.4 ps, on the top's long
nets from the west pins), which neither level's sign-off sees.
Timing through the macros rests on their typical-only views and is an
estimate, and so are power and IR drop. The weaknesses of the bench and the
views are listed in `runs/release_1_0.rst`.

Figures below come from the closure run on commit `a5309dc`. The RTL is
frozen at `cd1f54c` (see `runs/rtl_freeze.rst`).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 941 ps, 30 ps uncertainty, 5% OCV | slice +43.3 ps; top +23.3 ps; flat +16.9 ps | slice run 13, top run T18, `make check-flat-timing` |
| Hold at FF (and SS), 8 ps uncertainty | 0 ps | slice +9.8 ps; top +13.8 ps; flat +9.8 ps FF, +41.5 ps SS | slice run 13, top run T18 |
| Throughput | at least 1,085 Gb/s | 1,088.2 Gb/s | bench `+test=workload` |
| Verdict latency | at most 11 cycles | 10 cycles | bench `+test=latency` |
| Mask latency | at most 13 cycles | 11 cycles | bench `+test=latency` |
| Full BIST of 20 macros | at most 8,000 cycles | 5,128 cycles | bench `+test=bist` |
| Insertion delay, flat | at most 595 ps | 340.1 ps SS, 210.0 ps FF | `make check-clock`, run T18 |
| Skew, flat | at most 100 ps | 33.3 ps SS, 34.9 ps FF | `make check-clock`, run T18 |
| SLVT share | at most 32% of cells | 3.0% (slice 3.4%, top 0%) | `make check-slvt`, runs 13 and T18 |
| Static IR drop | slice 1.0%, top 2.0%, 3% in all | slice 0.42% VDD, 0.32% VSS; top 1.21%, 1.20%; sum 1.62%, 1.52% | runs 13 and T18, `make check-ir-sum` |
| Die | slice 11,530 um2, top 61,200 um2 | 11,524 um2, 61,178 um2 | sign-off `goals` |
| Channels between slices | at most 12 um | 10.8 um | `make check-floorplan-top` |
| Scan chains | at most 300 flops, none across a slice | 16 chains of 227 in each slice, 8 of 223 to 224 in the top | `make check-scan`, `make check-floorplan` |
| Slice utilization at the start | 54% | 53% at floorplan, 58.9% at sign-off | slice run 13 |
| Cells | slice about 22,000, top about 12,000 | slice 22,251 (`DESC_DEPTH` 9), top 10,896 synthesized; 109,336 placed in all | synthesis of the frozen RTL, run T18 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | top 29/30 and 20/20, slice 30/30 and 20/20 (seed 2: top 28/30 and 19/20) | sign-off `mutants` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the simulation models of the two macros |
| `tb/` | self-checking testbench of `fic_top` and its reference model |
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
| `make ci` | the test command, run by `.ci/run`: lock, design, bench, mutants and coverage at both levels, the slice flow through placement with its checks, early sign-off of both levels and the floorplan check |
| `make gds-slice`, `make gds-top` | the flow of one level to GDS |
| `make signoff` | both levels to GDS, the sign-off command at each level and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/`, from the signed-off databases |
| `tests/proofs/prove.sh` | the SBY proofs of the mutants that no port test can reach, each with a flawed variant that must fail |
| `make model` | the Murphi models |
| `make check-scan`, `make check-reset-x`, `make check-floorplan`, `make check-flat-timing`, `make check-clock`, `make check-slvt`, `make check-ir-sum` | the project's own checks, each with a `-fault` twin that must fail |

`build/` is the output folder. It can be a link to a cache folder and is
never committed.
