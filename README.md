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

Both levels are routed to GDS at full size. `fic_slice` is signed off:
its whole sign-off run gives `SIGNOFF PASS` (slice run 10). `fic_top` is
**not signed off**: its first full sign-off run (top run T15) fails on one
hold path short by 0.112 ps at the fast corner, 21 port buffers over the
slew limit, clock-pin slew on one branch, static IR drop above the top's 2.0%
share, and 40 DRC markers of one via rule in the spine's power grid. Flat timing across both levels misses hold by 5.6 ps at the slow
corner. Every miss stands in `signoff/pending` with its figure, and the run
records in `runs/` give causes and the next fixes. CI (`make ci`) passes.

Figures below come from commit `97ae134` and the runs named beside
them. The RTL is frozen at `cd1f54c` (see `runs/rtl_freeze.rst`).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C | 941 ps, 30 ps uncertainty, 5% OCV | slice +42.6 ps; top +28.7 ps (flow); flat +12.7 ps | slice run 10, top run T15, `make check-flat-timing` |
| Hold at FF (and SS), 8 ps uncertainty | 0 ps | slice +4.0 ps; top -0.112 ps (one path); flat -5.6 ps at SS | slice run 10, top run T15 |
| Throughput | at least 1,085 Gb/s | 1,088.2 Gb/s | bench `+test=workload` |
| Verdict latency | at most 11 cycles | 10 cycles | bench `+test=latency` |
| Mask latency | at most 13 cycles | 11 cycles | bench `+test=latency` |
| Full BIST of 20 macros | at most 8,000 cycles | 5,128 cycles | bench `+test=bist` |
| Insertion delay, flat | at most 595 ps | 387.3 ps SS, 213.9 ps FF | `make check-clock` on run T15 |
| Skew, flat | at most 100 ps | 84.7 ps SS, 38.1 ps FF | `make check-clock` on run T15 |
| SLVT share | at most 32% of cells | 3.3% (slice 3.7%, top 0%) | `make check-slvt` on runs 10 and T15 |
| Static IR drop | slice 1.0%, top 2.0%, 3% in all | slice 0.42%; top 2.73% VDD, 3.43% VSS (fails) | slice run 10, top run T15 |
| Channels between slices | at most 12 um | 10.8 um | `make check-floorplan-top` |
| Scan chains | at most 300 flops, none across a slice | 16 chains of 227 in each slice, 8 of 223 to 224 in the top | `make check-scan`, `make check-floorplan` |
| Slice utilization at the start | 54% | 53% at floorplan, 58.7% at sign-off | slice run 10 |
| Cells | slice about 22,000, top about 12,000 | slice 22,251 (`DESC_DEPTH` 9), top 10,904; 105,376 placed in all | synthesis of the frozen RTL |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | top 29/30 and 20/20, slice 30/30 and 20/20 | sign-off `mutants` (default draw) |

Timing through the macros rests on their typical-only views and is an
estimate, and so are power and IR drop.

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
| `make handoff` | the hand-off views in `build/handoff/` |
| `make model` | the Murphi models |
| `make check-scan`, `make check-reset-x`, `make check-floorplan`, `make check-flat-timing`, `make check-clock`, `make check-slvt` | the project's own checks |

`build/` is the output folder. It can be a link to a cache folder and is
never committed.
