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

The design is **not signed off**. Every level is routed (from M2 up) and
has GDS. The latest whole sign-off runs, one per level on the layouts of
commit `4216020` (the same layouts at `3b757d8`), end in SIGNOFF PASS at the
bank and the rule store. The top's sixth run passes every check, and its
only failure was the pending row of the fifth run's V5 marker, which no
longer fails and was removed; the partitions' abstracts now carry their own
cuts near the edge. One own check misses: flat timing reads -1.0 ps of
setup on the key input into K0 at SS, listed in `signoff/pending` with its
cause. One `make signoff` from a fresh clone of commit `f0dd74e` gave
SIGNOFF PASS at the bank (29 checks) and the rule store (29 checks); its top
run had not ended when this was written, so no single run yet gives
SIGNOFF PASS at every level.

The ECO revision (stash reserve, `doc/spec.rst` section ECO revision) has
its RTL patch, model, vectors and bench tests in `eco/`, its scripted
change of the routed bank (`make eco-layout`: 49 cells added, 91 resized,
5 moved, no router marker, insert loop +96.8 ps against +80.2 ps on the
base, the router's extraction) and an ECO top built from the base top
(`make eco-top`). The ECO's whole sign-off runs and the release are not done. The top's
hand-off views build with `make handoff`, and the integration notes are in
`doc/integration.rst`. The RTL is frozen (`doc/spec.rst`, section RTL
freeze).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.709 ns | sign-off setup slack +26.2 ps (bank), +47.8 ps (rule store), +22.5 ps (top); flat -1.0 ps (pending) | `runs/bank_signoff.rst`, `runs/rstore_signoff.rst`, `runs/top_signoff.rst` |
| Hold at FF | met | sign-off hold slack +7.2 ps (bank), +9.1 ps (rule store), +10.3 ps (top); flat +8.2 ps | same runs |
| Key-to-result latency | 18 cycles or less | 13 cycles | bench run `workload` |
| Searches per key, migration included | 100% | 100% | bench run `workload` |
| Full-bank rehash | 2,200 cycles or less | 565 cycles (upper bound) | bench run `workload` |
| Insert loop setup slack, routed bank | 50 ps or more | +91.8 ps (sign-off's extraction), +80.2 ps (the router's); ECO bank +107.8 ps and +96.8 ps | `runs/bank_insert_loop.rst`, `runs/bank_signoff.rst`, `runs/eco_bank.rst` |
| SLVT share of cells | 28% or less per level | 4.3% (bank), 18.6% (rule store), 22.3% (top) | `make check-vt` on the final layouts |
| Static IR drop | 1.5% per level (3% per rail shared) | 1.15% (bank), 0.50% (rule store), 1.25% (top) | the three sign-off runs |
| Starting utilization | bank 62%, rule store 64% | 62%, 63.8% (340 x 116 um) | `runs/floorplan.rst`, `runs/rstore_signoff.rst` |
| Channels between partitions | 12 um or less | 10 um | `runs/floorplan.rst` |
| Outline | strip of about 6.5:1 | 1,066 x 166 um (6.4:1) | `runs/floorplan.rst` |
| Cells | about 293,000 placed | about 247,000 placed: 53,813 per bank, 7,245 in the rule store, 25,203 of the top's own (the plan's estimate was high; nothing is padded) | `runs/sizing.rst`, `runs/runs.rst` |

Figures that rest on the SRAM macros' typical-only timing views are
estimates. Flat timing (`make flat-timing`) reads every level's final
netlist and extraction (`runs/top_signoff.rst`).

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
| `make eco-layout eco-top` | the ECO revision: patched sources, synthesis, the scripted change of the routed bank and the ECO top |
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
