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

![Routed top level: the west region, banks 0 to 3 and the rule store, with the top's M7 wires over them](doc/images/atcam_final.png)

The design is specified in `doc/spec.rst` (the plan, floorplan and
clocking) and `doc/interface.rst` (ports, registers, ring frames and the
outcome wherever requests meet). The review of the plan is in
`doc/design_review.rst`.

## Status

The design is **not signed off**. The bank and the rule store are routed and
each has a whole sign-off run that ends in SIGNOFF PASS. The top is placed
and its clock, built from a trunk of its own along the strip, and global
route are done, with its band registers held beside their partitions, but
setup misses by about 310 ps on long paths in the bands, so it is not
routed and not signed off. The RTL is not frozen, and the ECO revision is not
started. Open items stand in `signoff/pending` and in the table below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.709 ns | sign-off setup slack +25.9 ps (bank), +46.5 ps (rule store); top at global route -308 ps | `runs/bank_signoff.rst`, `runs/rstore_signoff.rst`, `runs/top_regions.rst` |
| Hold at FF | met | sign-off hold slack +6.4 ps (bank), +1.2 ps (rule store); top +10.2 ps at global route | same runs |
| Key-to-result latency | 18 cycles or less | 13 cycles | bench run `workload` |
| Searches per key, migration included | 100% | 100% | bench run `workload` |
| Full-bank rehash | 2,200 cycles or less | 564 cycles (upper bound) | bench run `workload` |
| Insert loop setup slack, routed bank | 50 ps or more | +95.2 ps (sign-off's extraction), +79.2 ps (the router's) | `runs/bank_insert_loop.rst` |
| SLVT share of cells | 28% or less per level | 4.3% (bank), 18.6% (rule store), 23.4% (top at global route) | `runs/runs.rst` |
| Static IR drop | 1.5% per level (3% per rail shared) | 1.15% (bank), 0.38% (rule store); top not run | bank and rule store sign-off runs |
| Starting utilization | bank 62%, rule store 64% | 62%, 62.3% | `runs/floorplan.rst` |
| Channels between partitions | 12 um or less | 10 um | `runs/floorplan.rst` |
| Outline | strip of about 6.5:1 | 1,066 x 166 um (6.4:1) | `runs/floorplan.rst` |
| Cells | about 293,000 placed | about 246,000 placed: 53,813 per bank, 7,245 in the rule store, 23,731 of the top's own at global route (the plan's estimate was high; nothing is padded) | `runs/sizing.rst`, `runs/runs.rst` |

Figures that rest on the SRAM macros' typical-only timing views are
estimates. Flat timing across the hierarchy (`make flat-timing`) runs on
the top's global-route estimate; its misses are listed in
`signoff/pending` (`runs/flat_timing.rst`).

## Building

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, and
OpenROAD, KLayout, Verilator and Python 3 with pytest. The ASAP7 platform
is read where it lies (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan and placement of every level |
| `make final` | clock tree, routing, fill, final DEF and GDS of every level |
| `make signoff` | every level to GDS, the whole sign-off of each level, and the project's own checks (outside CI) |
| `make equiv` | equivalence of each level's last layout netlist with the RTL |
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
