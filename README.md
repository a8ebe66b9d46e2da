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

![placed top level](runs/fic_top_place.png)

## Status

FIGURES_COMMIT

STATUS_TEXT

## Targets and results

TARGET_TABLE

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
| `runs/` | table of runs, run records and layout pictures |
| `tests/` | test cases (`tests/cases/`) and the project's own checks |
| `scripts/` | CI driver and small flow helpers |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. `make model` needs
Rumur (`apt-get install rumur`). The sign-off tool `signoff` must be on the
path: it is the project's sign-off, and only its `SIGNOFF PASS` counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and lock at both levels, the slice flow through placement, early sign-off of both levels and the floorplan checks |
| `make place-slice`, `make place-top` | the flow of one level through placement |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks |
| `make model` | the Murphi models |
| `make check-scan`, `make check-reset-x`, `make check-floorplan` | the project's own checks |

`build/` is the output folder. It can be a link to a cache folder and is
never committed.
