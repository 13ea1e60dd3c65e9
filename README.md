# Aniseed-ATCAM

Aniseed-ATCAM is the algorithmic ternary-match ACL engine of one ingress
pipeline of a switch. It takes one 128-bit key every cycle and returns, 13
cycles later, whether any rule matched and the lowest matching 16-bit rule
ID. The rules live in four bank partitions, each a hashed table of 128
buckets of four ways in 17 two-port SRAM macros plus a 40-entry flop stash,
and are mirrored in a rule store partition of 17 SRAM macros that also
streams a whole bank into a spare one when software picks new hash
positions. The block is built in ASAP7 for 1.41 GHz at SS, 0.63 V, 100 C,
with a 1.5 GHz speed grade of the same design, and is configured over a
250 MHz register ring.

![Routed top level: the west region, banks 0 to 3 and the rule store, with the top's M7 wires over them](doc/images/atcam_final.png)

![Routed top level of the 1.5 GHz grade, run 3: the same floorplan and pins](doc/images/atcam_1500_final.png)

The design is specified in `doc/spec.rst` (the plan, floorplan and
clocking) and `doc/interface.rst` (ports, registers, ring frames and the
outcome wherever requests meet). The review of the plan is in
`doc/design_review.rst`.

## Status

Release 1.1.1 is release 1.1 with one fault of the ring slave mended. A
core reset after an odd number of completed reads set the ring ready bit
again, so a collect during or after the reset returned the previous read's
data with status 1. The ring slave now counts a read return only while the
core is out of reset (commit `4720380`). The change is in the top alone:
the top of each grade was synthesized and laid out again, and the 1.41 GHz
top's delay cell trim keeps a larger hold margin on the scan paths that
sign-off's extraction reads worse than the router's
(`runs/top_signoff.rst`, sections Tenth run and Eleventh run;
`runs/grade_1500.rst`, section Run 4). The banks and the rule store are
unchanged in both grades and both revisions.

Both grades were built from empty `build/` folders in two clones, the
1.5 GHz one begun at `8d1b2c0` and brought to `3b37122`, which rebuilt the
same layouts. At `3b37122` they were signed off at every level of both
revisions by `make release-1410` and `make release-1500` (with
`SIGNOFF_WHOLE_JOBS=12`), side by side and taking turns at the whole
sign-off runs through one lock file (`SIGNOFF_LOCK`). The tops' moved figures had been recorded in
`runs/signoff.csv` by sign-off's own `--record` on the same layouts
(commits `ef7b7d1` and `69e26f8`), and the release runs read that record.
Both ended with exit status 0: SIGNOFF PASS with the release bars at all
ten levels, `signoff/pending` empty, every own check and both grades'
hand-off checks passing (`runs/release.rst`, section Release 1.1.1).

Release 1.1.1 was then built and signed off again from nothing at
`696699b` (the same design, constraints and scripts as `3b37122`): two
fresh clones with empty `build/` and home folders ran `make release-1410`
and `make release-1500` side by side, and nothing before them. Both exited
0 (189 and 231 minutes), with SIGNOFF PASS and the release bars at all ten
levels, every sign-off figure equal to the runs above, and all twelve
layouts of each grade equal to their sums (`make check-1410`,
`make check-1500`; `runs/release.rst`, section Rebuilt from empty
folders). `make release` runs the same two targets one after the other;
it was not run as one command.

The block comes in two speed grades of the same function, pins and
outline (`doc/integration.rst`, section 1.5 GHz grade):

- **1.41 GHz grade.** SIGNOFF PASS at `atcam_bank`, `atcam_rstore` and
  `atcam` (base) and at `atcam_bank-eco` and `atcam-eco` (ECO). The
  partitions of both revisions are release 1.0.1's (commit `c00e0a7`) byte
  for byte, and the grade's RTL, constraints and scripts changed only for
  the top. `make check-1410` compares all twelve final DEF and GDS with the
  sums recorded from the release 1.1.1 build (`runs/release_1.1.1.sums`),
  whose bank, rule store and ECO bank sums are those of
  `runs/release_1.0.1.sums`; CI compares the eight that it builds.
- **1.5 GHz grade.** `make ... GRADE=1500` builds it in `build/1500` from
  its own constraints (`constraints/1500`, clk at 0.666 ns and the
  partition budgets derived again) and settings (`flow/grades/1500`).
  SIGNOFF PASS at `atcam_bank-1500`, `atcam_rstore-1500` and `atcam-1500`
  (base) and at `atcam_bank-eco-1500` and `atcam-eco-1500` (ECO). Its
  partitions are release 1.1's byte for byte, and `make check-1500`
  compares all twelve layouts with `runs/release_1.1.1_1500.sums`. Its
  stages extract the routed layouts as sign-off does, and the router's
  slack at each level's 20 worst sign-off endpoints agreed with sign-off's
  within 1.1 ps (bank), 0.4 ps (rule store), 0.5 ps (top), 1.4 ps (ECO
  bank) and 0.5 ps (ECO top) in the release run.

CI (`make ci`) builds both grades side by side to detailed routing at full
size, with early sign-off, the layout checks, the ECO stage and both
equivalence proofs, then compares both grades' layouts with release
1.1.1's (`runs/release_1.1.1.sums`, `runs/release_1.1.1_1500.sums`). It
last ran locally on a fresh clone of commit `0a9e9e6` with an empty home
folder, where it passed in 38 minutes against release 1.0.1's and 1.1's
sums; it was not run locally on the release 1.1.1 commits.

Releases 1.0 (commit `cfc63dd`) and 1.0.1 (commit `c00e0a7`) are kept in
`runs/release.rst`. From 1.0 to 1.0.1:

- The top's `clk` pin lies inside the outline, touching the north edge,
  and the floorplan check holds every top pin there. The top was placed and
  routed again (the partitions' DEF and GDS are unchanged), and its delay
  cell trim now also takes the paths into endpoints with under 50 ps of
  setup slack (`runs/top_signoff.rst`, section Eighth run).
- After routing, the top's route stage sizes the gates on the paths into
  every endpoint under 50 ps of setup on the extracted wires (56 cells,
  none moved, clock tree and placement unchanged). The top's sign-off setup
  slack went from +0.3 ps to +19.6 ps (`runs/top_signoff.rst`, section
  Ninth run).
- The hand-off constraints stand alone: each mode's SDC is written at each
  corner with the port budgets' reference resolved into a register clock
  pin, the hand-off SPEF is sign-off's extraction, and `make check-handoff`
  times the SDC on the hand-off views alone and holds every port to
  sign-off's slack within 1 ps. Shift-mode timing models are written at
  each corner, and the gap between the models' earliest tree delay and the
  clock report is traced in `doc/integration.rst`.
- The ECO bank's frozen except list names only the 29 cells that the ECO
  stage removes, moves or adds to the clock tree. It is generated from the
  ECO layout and compared in CI (`make check-eco-frozen`). The ECO top has
  a frozen table of its own, with no except.
- The bank bench's crowd run reaches bank-full in random traffic in both
  revisions, and in the ECO revision fills the reserved slots and turns a
  no-fit rule away. The ECO bench has a rehash case that meets a full
  reserve, on RTL and netlists.

`make signoff` takes four jobs per sign-off run by default
(`SIGNOFF_WHOLE_JOBS`, set on the command line). From a fresh clone of
`9232e11` with the default it took 241 minutes; release 1.0 took 147
minutes at eight jobs, release 1.0.1 153 minutes at eight jobs (its
first run, of `2d5597a`, 139 minutes beside a CI run), and release 1.1 145
minutes (1.41 GHz grade) and 181 minutes (1.5 GHz grade) at eight jobs,
side by side with one whole sign-off run at a time. Release 1.1.1's runs
took 152 minutes (1.41 GHz grade) and 190 minutes (1.5 GHz grade) at
twelve jobs, side by side, from builds already made
(`runs/release.rst`, section Release 1.1.1).

The two revisions differ only in the bank's allocator:

- The base revision places a rule that overflows its bucket in the bank's
  stash while any stash slot is free.
- The ECO revision keeps the last four stash slots for rules that fit no
  bank's positions, so an overflow finishes with bank full (code 2) at a
  stash count of 36 to 39 and raises the reselection trigger
  (`doc/spec.rst` and `doc/interface.rst`, sections ECO revision). It was
  made as a scripted change of the routed base bank (`make eco-layout`: 49
  cells added, 91 resized, 5 moved, no router marker) with the floorplan,
  macros, pins and clock tree frozen. The top and the rule store are the
  same in both revisions (`make check-eco-rstore`).

The hand-off views of each revision build with `make handoff
HANDOFF_REVISION=base` or `eco`, and the integration notes are in
`doc/integration.rst`, with the insert loop's slack at each level in
`doc/insert_loop.rst`. The RTL is frozen (`doc/spec.rst`, section RTL
freeze).

## Targets and results

### 1.41 GHz grade

Figures are those of the release 1.1.1 run unless a run record is named.
The partitions' figures are the same as in releases 1.0.1 and 1.1.

| Target | Specification | Base | ECO | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.709 ns | sign-off setup slack +26.2 ps (bank), +47.8 ps (rule store), +63.5 ps (top); flat +23.2 ps | +26.2 ps (bank), +63.5 ps (top); flat +23.2 ps | `runs/release.rst`, `runs/top_signoff.rst`, `runs/eco_bank.rst` |
| Hold at FF | met | +7.2 ps (bank), +9.1 ps (rule store), +11.5 ps (top); flat +8.2 ps | +7.2 ps (bank), +11.5 ps (top); flat +8.2 ps | same runs |
| Key-to-result latency | 18 cycles or less | 13 cycles | 13 cycles | sign-off bench |
| Searches per key, migration included | 100% | 100% | 100% | sign-off bench |
| Full-bank rehash | 2,200 cycles or less | 565 cycles (upper bound) | 565 cycles | sign-off bench |
| Insert loop setup slack, routed bank | 50 ps or more | +91.8 ps (sign-off's extraction), +80.2 ps (the router's) | +107.8 ps, +96.8 ps | `doc/insert_loop.rst` |
| ECO cells added or resized per bank | 400 or less each | | 49 added, 91 resized | `runs/eco_bank.rst` |
| ECO instances moved | 3% or less | | 5 (0.01%) | `runs/eco_bank.rst` |
| SLVT share of cells | 28% or less per level | 4.3% (bank), 18.6% (rule store), 23.0% (top) | 4.5% (bank) | `make check-vt`, `runs/eco_bank.rst` |
| Static IR drop | 1.5% per level (3% per rail shared) | 1.15% (bank), 0.50% (rule store), 1.25% (top) | 1.15% (bank), 1.25% (top) | sign-off runs |
| Starting utilization | bank 62%, rule store 64% | 62%, 63.8% (340 x 116 um) | same | `runs/floorplan.rst`, `runs/rstore_signoff.rst` |
| Channels between partitions | 12 um or less | 10 um | same | `runs/floorplan.rst` |
| Outline | strip of about 6.5:1 | 1,066 x 166 um (6.4:1) | same | `runs/floorplan.rst` |
| Cells | about 293,000 placed | about 246,000 placed: 53,813 per bank, 7,245 in the rule store, 23,664 of the top's own (the plan's estimate was high; nothing is padded) | about 246,000 | `runs/sizing.rst`, `runs/runs.rst` |

### 1.5 GHz grade

Figures are those of the release 1.1.1 run, whose layouts are the
development build's run 3 with run 4's top (`runs/grade_1500.rst`), unless
a run record is named. Targets that the table leaves out are those of the 1.41 GHz grade,
with the same results or those in `runs/grade_1500.rst`.

| Target | Specification | Base | ECO | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.666 ns | sign-off setup slack +18.6 ps (bank), +15.7 ps (rule store), +25.6 ps (top); flat +15.2 ps | +18.9 ps (bank), +25.6 ps (top); flat +14.8 ps | `runs/release.rst`, `runs/grade_1500.rst` |
| Hold at FF | met | +5.9 ps (bank), +9.9 ps (rule store), +10.7 ps (top); flat +6.6 ps (func and shift) | +5.5 ps (bank), +10.7 ps (top); flat +6.6 ps (func and shift) | same |
| Key-to-result latency, searches, rehash | as at 1.41 GHz | 13 cycles, 100%, 601 cycles | same bench | sign-off bench |
| Router against sign-off, 20 worst endpoints | within 2 ps | 1.1 ps (bank), 0.4 ps (rule store), 0.5 ps (top) | 1.4 ps (bank), 0.5 ps (top) | `make correlate GRADE=1500` |
| Insert loop setup slack, routed bank | 50 ps or more | +109.2 ps | +103.1 ps | `doc/insert_loop.rst` |
| ECO cells added or resized per bank | 400 or less together | | 194 (65 added, 129 resized) | `runs/grade_1500.rst` |
| ECO instances moved | 3% or less | | 18 (0.03%) | `runs/grade_1500.rst` |
| SLVT share of cells | 28% or less per level | 4.1% (bank), 21.2% (rule store), 25.4% (top) | 4.3% (bank) | `make check-vt GRADE=1500` |
| Static IR drop | 1.5% per level | 1.20% (bank), 0.38% (rule store), 1.30% (top) | 1.20% (bank), 1.30% (top) | sign-off runs |
| Partition pins inside their outlines | every pin | bank and rule store, held by `make check-floorplan GRADE=1500` | same | `make check-pins-selftest` |
| 1.41 GHz partitions unchanged | release 1.0.1's, byte for byte | 8 of 8 equal (release 1.1.1 run) | | `make check-1410` |

Figures that rest on the SRAM macros' typical-only timing views are
estimates. Flat timing (`make flat-timing`, `make flat-timing-eco`) reads
every level's final netlist and extraction.

## Open items and known weaknesses

- Releases 1.1 and 1.1.1 were each made by one release run per grade,
  side by side in two clones, not by one `make release`. The two-grade
  target last ran whole on `6a9e9b4`, where the 1.41 GHz ECO bank's record
  check failed on a figure missing from `runs/signoff.csv` and the run was
  stopped (`runs/release.rst`, section Stopped run of `6a9e9b4`). Release
  1.1.1 was then rebuilt at `696699b` from empty folders by one command a
  grade, with the same layouts and figures (`runs/release.rst`, section
  Rebuilt from empty folders); one command for both grades would take over
  five hours here.
- The smallest setup margin across the 1.5 GHz hierarchy is the key input
  into K0 at SS, +15.2 ps (`key_data[43]`, against the hierarchy's mean
  clock arrival; +14.8 ps in the ECO revision); the top's own sign-off
  reads +25.7 ps there. The key
  inputs keep delay cells trimmed to a 15 ps hold margin, against 25 ps at
  1.41 GHz. Hold across the hierarchy is +6.6 ps in both modes at FF,
  inside bank 0.
- In the 1.41 GHz grade the router's extraction and sign-off's disagree on
  the top's long wires and gated clock branches by up to about 30 ps. The
  route stage allows for that with fixed figures: its setup repair aims at
  50 ps (the top's 20 ps margin and 30 ps, measured on the ninth layout),
  and its delay cell trim keeps 55 ps of hold on the paths short of setup
  (25 ps and 30 ps, after the tenth layout missed hold by 0.9 ps in
  sign-off). On the eleventh layout sign-off reads +63.5 ps of setup and
  +11.5 ps of hold, against +50.7 ps and +10.9 ps at the router. The
  1.5 GHz grade extracts as sign-off does and has no allowance.
- The 1.5 GHz bank keeps the flow's clock tree for its memories: they are
  clocked 2.8 ps before the way-hit registers, and the memory read meets
  setup by 36.0 ps, so an earlier memory clock, the plan's lever, was not
  needed and was not tried (`runs/grade_1500.rst`, section Bank memory
  clocks).
- The bank bench's random runs other than the crowd run draw some stimulus
  in an order that depends on the simulator, so one seed can give another
  run in the day-to-day simulator than in sign-off's.
- The ECO's removed cells (23) have no goal of their own. Cells that the
  ECO adds off the clock tree or resizes in place are bounded by the goals
  alone, since they change no frozen item.
- The hand-off Liberty models are nominal (the memories' derate is not in
  them). The hand-off constraints and their check read the cell Liberty
  that sign-off's own session read, which on the seventh layout were copies
  of the kit's sequential files and since the eighth the kit's own. OpenSTA
  left the registers behind the clock gates unclocked in `shift` with the
  kit's own files on the seventh layout (`doc/integration.rst`, section
  Hand-off views).
- In the 1.41 GHz grade the partitions' `clk` pins reach 0.12 um past
  their own outlines into the top's north band. The top's router reaches
  them there, and only the top is handed off as a macro. The 1.5 GHz
  grade places them inside.
- Sign-off's DRC samples 364 of the top's 1,819 windows in each run.

## Building

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, and
OpenROAD, KLayout, Verilator and Python 3 with pytest. The ASAP7 platform
is read where it lies (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan and placement of every level |
| `make final` | clock tree, routing, fill, final DEF and GDS of every level |
| `make signoff` | both revisions of one grade (the 1.41 GHz grade by default) to GDS, the whole sign-off of each level, the project's own checks and the hand-off views (outside CI) |
| `make release` | both grades, with the release bars |
| `make handoff` | the top's hand-off views of one revision (`HANDOFF_REVISION=base` or `eco`), after its sign-off run, and their checks |
| `make equiv` | equivalence of each level's last layout netlist with the RTL |
| `make sim-top sim-bank` | the testbenches in the simulator |
| `make check-floorplan` | the floorplan and scan targets of every placed level |
| `make eco-layout eco-top` | the ECO revision: patched sources, synthesis, the scripted change of the routed bank and the ECO top |
| `make ci` | what CI runs (the test command below) |
| `make TARGET GRADE=1500` | the same targets for the 1.5 GHz grade, in `build/1500` |
| `make release-1410`, `make release-1500` | `make release` for one grade |
| `make check-1410` | the 1.41 GHz layouts against release 1.0.1's sums |
| `make check-1500` | the 1.5 GHz layouts against release 1.1's sums |
| `make correlate GRADE=1500` | the router's slack at each level's 20 worst sign-off endpoints against sign-off's |
| `make macro-clock-atcam_bank` | the bank memories' clock arrivals and the slack on both sides of them |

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
| `constraints/` | SDC by level and mode; `constraints/1500` for the 1.5 GHz grade |
| `flow/` | the Tcl flow library and each level's setup, floorplan and clock scripts; `flow/grades` for the 1.5 GHz grade's settings |
| `scripts/` | database checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the project's own tools |
| `doc/` | specification, interface, budgets and review |
