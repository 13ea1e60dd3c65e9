# Aniseed-ATCAM

Aniseed-ATCAM is the algorithmic ternary-match ACL engine of one ingress
pipeline of a switch. It takes one 128-bit key every cycle and returns, 13
cycles later, whether any rule matched and the lowest matching 16-bit rule
ID. The rules live in four bank partitions, each a hashed table of 128
buckets of four ways in 17 two-port SRAM macros plus a 40-entry flop stash,
and are mirrored in a rule store partition of 17 SRAM macros that also
streams a whole bank into a spare one when software picks new hash
positions. The block is built in ASAP7 for 1.41 GHz at SS, 0.63 V, 100 C,
and is configured over a 250 MHz register ring.

![Placed top level: the west region, banks 0 to 3 and the rule store](doc/images/atcam_place.png)

The design is specified in `doc/spec.rst` (the plan, floorplan and
clocking) and `doc/interface.rst` (ports, registers, ring frames and the
outcome wherever requests meet). The review of the plan is in
`doc/design_review.rst`.

## Status

The design is **not signed off**. Every level is synthesized, floorplanned
and placed at full size, and the bank is being taken through the clock tree
and routing. The RTL is not frozen. Open items stand in `signoff/pending`
and in the table below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.709 ns | placed WNS +29.9 ps (bank), +21.9 ps (rule store), +8.3 ps (top), ideal clocks | `runs/place.rst` |
| Key-to-result latency | 18 cycles or less | 13 cycles | bench run `workload` |
| Searches per key, migration included | 100% | 100% | bench run `workload` |
| Full-bank rehash | 2,200 cycles or less | 564 cycles (upper bound) | bench run `workload` |
| SLVT share of cells | 28% or less per level | 6.7% (bank), 10.3% (rule store), 8.3% (top), placed | `runs/place.rst` |
| Starting utilization | bank 62%, rule store 64% | 62%, 62.3% | `runs/floorplan.rst` |
| Channels between partitions | 12 um or less | 10 um | `runs/floorplan.rst` |
| Outline | strip of about 6.5:1 | 1,066 x 166 um (6.4:1) | `runs/floorplan.rst` |
| Insert loop setup slack, routed | 50 ps or more | +100.6 ps at placement; routed figure pending | `runs/place.rst` |
| Static IR drop | 3% per rail | not measured yet | |
| Cells | about 293,000 placed | about 193,000 placed (the plan's estimate was high; nothing is padded) | `runs/sizing.rst` |

Figures that rest on the SRAM macros' typical-only timing views are
estimates.

## Building

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, and
OpenROAD, KLayout, Verilator and Python 3 with pytest. The ASAP7 platform
is read where it lies (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan and placement of every level |
| `make sim-top sim-bank` | the testbenches in the simulator |
| `make check-floorplan` | the floorplan and scan targets of every placed level |
| `make ci` | what CI runs (the test command below) |

The test command is `make ci`, which `.ci/run` calls. Stages rerun when the
content of their inputs changes. Build results go to `build/`, which is
never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the top and bank testbenches |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `views/` | the generator and views of the two-port bank SRAM, and a model of the rule store SRAM |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and each level's setup, floorplan and clock scripts |
| `scripts/` | database checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the project's own tools |
| `doc/` | specification, interface, budgets and review |
