====================
Top level sign-off
====================

Runs 1 to 5 were whole runs of ``signoff run signoff/atcam.toml`` on the
routed top, each after the fixes that the one before called for; the
sections after them follow the top's later layouts, up to the ninth, which
release 1.0.1 hands off. In runs 1 to 4 the partitions' layouts did not
change (their ``final.gds`` and ``final.def`` kept the same SHA-256), so
their own sign-off runs still stood, except that the rule store's bench is
the top's, and it was run again after the top's RTL changed (SIGNOFF PASS,
28 checks). Before run 5 both partitions were routed again and passed new
whole runs.

Run 1
=====

The first run was stopped in its DRC step, after every other check had
reported:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[15]
   FAIL  slack        fail hold/func/FF: -0.001014 ns (at least 0), key_data[127] to u_key_dist.k0_data[127]$_DFF_P_/D
   FAIL  routing      fail rules/Lef58EolKeepOut/M5: 2480 ... _04050_ and inst:u_bank0 at 70.752 16.096 um
   FAIL  ir           fail drop/VDD: 2.8189 % (at most 1.5), 19.7 mV at u_bank1 (285.596, 86.262)

* The stitch's new scan output gate drove ``scan_out[15]`` directly. The
  stitch now adds a buffer after each gate.
* The extra setup pass after the limit repair had taken the last hold
  margin. It now repairs hold with setup.
* Every routing fault lay at a partition's pin row, between a top wire
  that ends on a pin and the partition's metal that runs on from the pin,
  which the abstract wrote as an obstruction without a net. A script
  (``scripts/abstract_pin_metal.py``) now writes every obstruction shape
  that touches exactly one signal pin on its layer as part of that pin
  (459 shapes in the bank, 417 in the rule store, none touching two pins).
* Each bank draws about 270 mA through the top's M7 straps. The straps went
  from a 10.8 um pitch to 5.4 um.

Run 2
=====

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   FAIL  ir           fail drop/VDD: 1.993 % (at most 1.5), 14 mV at u_bank1 (285.596, 86.262)
   ERROR clocks       error run: [[timing.offset]] u_key_dist.k0_valid matches no register
   FAIL  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (415.95, 45.84) in atcam; stock blocks have none
   FAIL  levels       fail atcam_rstore: build/signoff/atcam_rstore/report.json says PASS, but changed since: rtl/atcam_column.sv, rtl/atcam.sv

* The floorplan's port buffers leave out ports that case analysis holds
  constant, and the scan outputs are constant in ``func``. The global route
  stage now gives every output port that is not driven by a buffer or an
  inverter a buffer of its own (three at the top).
* A static analysis of the floorplan grid with the banks' power, made by
  hand with the open power-grid analysis outside the flow (it gave 1.99% at
  5.4 um, as sign-off did), was repeated for other pitches. The layout
  column gives the final stage of ``make final-atcam`` at that pitch:

  .. list-table::
     :header-rows: 1

     * - M7 pitch (um)
       - Drop at bank 1
       - Layout
     * - 10.8
       - 2.82% (sign-off, run 1)
       - setup +5.1 ps, hold +0.3 ps
     * - 5.4
       - 1.99% (sign-off, run 2)
       - setup +13.8 ps, hold +10.8 ps
     * - 4.32
       - 1.45%
       - not built
     * - 3.96
       - 1.09%
       - setup -46.3 ps at the final stage
     * - 3.6
       - 1.02%
       - setup +25.9 ps, SLVT 28.4%
     * - 2.7
       - 1.27%
       - four router opens in the south band

  The drop does not fall steadily with the pitch, because it follows where
  the straps cross the banks' M6 pins. The top now uses 3.6 um, and gives
  slack beyond its margin back for leakage after the last repair, which
  brought the SLVT share from 28.4% to 27.6%.
* K0 and O are not on an early branch (review case S6 is still open). O sits
  within the window around the mean arrival, and K0, on the gated branch of
  the trunk's north tap, is clocked about 55 ps after it. The offset entry
  now names K0's registers alone (``u_key_dist.k0_*``); ``--only clocks``
  passes with it and fails without it (56 ps at K0, against 35 ps).
* The DRC marker is a V0 of a mirrored OR2x2 beside an INVx1 inside bank 2,
  in the bank's own layout. The bank's sign-off samples other windows and
  did not see it. It is listed in ``signoff/pending``; the bank's placement
  must keep that pair apart, which changes the bank's layout and needs a
  new bank sign-off.
* The rule store's bench is the top's, so its run was made again.

Run 3
=====

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 2 pins over; worst remap17393/A 0.4045 ns (at most 0.32), remap17327/B 0.3499 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  drc          fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...' at (20.60, 54.14) in atcam, (415.95, 45.84) in atcam
   SIGNOFF FAIL atcam (not signed off): 27 passed; failed: electrical; open: drc

The two slow pins are inputs of cells that the leakage pass rebuilt, after
which no limit repair ran. The limit repair now follows that pass. The
second DRC marker lies among the top's own cells in the west region; which
cell pairs break this rule is not found yet, and the row in
``signoff/pending`` names both markers. This run wrote the top's figures to
``runs/signoff.csv`` for the first time.

Run 4
=====

The fourth run is on the layout that CI builds from this commit (a clean
build in a fresh checkout gave the same ``final.def``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 431 s
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed, 738 s
   OPEN  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (415.95, 45.84) in atcam; stock blocks have none [open: ...]
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF OPEN atcam (not signed off): 28 passed; open: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Setup slack (ps)
     - +46.8
     - +22.9
   * - Hold slack (ps)
     - +10.5
     - +11.3
   * - Static drop at bank 1
     - not kept
     - 1.23% (8.6 mV)
   * - Cell area of the top's own cells (um2)
     - 3,254.6
     - 3,307.8
   * - Power, partitions included (mW)
     - 914.5
     - 914.6

The top's 1.23% and the bank's own 1.15% make 2.4% against the 3% per rail.
Sign-off's clock figures are 0.498 ns (``clock_latency_ns``), 0.128 ns
(``clock_skew_ns``) and 0.104 ns (``port_skew_ns``). The figures are in
``runs/signoff.csv`` (written with ``--record``).

The run took about 31 minutes with ``-j 8`` and its DRC step ended last.
Only the DRC marker in bank 2 was left.

Run 5
=====

The marker in bank 2 came from the router's M1 segments over the cells'
pin stubs (``bank_signoff.rst``, fourth run). Every level is now routed
from M2 up, both partitions passed whole sign-off runs again, and the
top was rebuilt on their new views. Its SLVT share then reached 29.8%, of
which 1,025 cells were SLVT hold buffers, so the top bars those, and it
keeps a setup margin of 20 ps, without which two band hops ended 19 ps
short after routing. The fifth run:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (235.84, 16.05) in atcam; stock blocks have none
   PASS  levels       2 of 2 items passed
   SIGNOFF FAIL atcam (not signed off): 28 passed; failed: drc

Setup is +42.1 ps, hold +11.3 ps, the static drop 1.23%, and the top's own
cells take 3,275.8 um2; the figures are in ``runs/signoff.csv``. The V0
markers are gone. The new marker lies on a result pin of bank 1: the top's
routed DEF has a V5 at (235836, 16016), 16 nm into the pin, and the bank's
has its own V5 on the same pin 64 nm away (``VIA56`` at (31836, 80) in bank
coordinates). The partition's abstract carries no cut shapes, so the top's
router could not see it. The row in ``signoff/pending`` names it; the
abstract needs the partitions' cuts near the edge, which was not done in
this pass, so the design is not signed off.

Sixth run: cuts in the abstracts
================================

The partitions' abstracts now carry their own via cuts within 1 um of the
outline as obstructions (bank: 1 V2, 344 V3, 353 V4 and 50 V5; rule store:
2,497 V1, 223 V2, 511 V3, 496 V4 and 251 V5, counted by
``scripts/abstract_edge_cuts.py``), so the class of the fifth run's V5
marker is closed at every partition pin rather than at the one sampled
window. The rule store was floorplanned at 340 x 116 um at the same time
(``rstore_signoff.rst``). The top's second global route then read -119 ps
on the reset into K0 and the insert bus between columns, and detailed
routing ended at -34 ps, so the top now repairs once more on the second
route's wires before an incremental route. It routed with no router marker
at +12.3 ps setup and +10.2 ps hold. The sixth whole run, on commit
``4216020``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed, 1977 s
         fail pending/rule/V5.S.1-2-3: nothing fails under the pending row atcam:drc:rule/V5.S.1-2-3: remove the row
   SIGNOFF FAIL atcam (not signed off): 28 passed; failed: drc

The only failure is the pending row itself, which nothing fails any more,
so the row was removed. Setup is +22.5 ps, hold +10.3 ps, the static drop
1.25%, and the top's own cells take 3,227.1 um2 (``signoff.csv``). The deck
ran on 364 of the die's 1,819 windows, as in every run, so the cut class
rests on the abstracts, not on the sample.

On the same layout, flat timing reads -1.0 ps of setup at SS on the key
input into K0 against the whole hierarchy's mean arrival, which the top's
own run, against its port registers, reads at +22.5 ps. K0 sits behind its
clock gate, 28 ps before the flow's reference at SS but 72 ps after it at
FF, so hold repair put about 110 ps of delay cells on each key input at FF,
which cost about 300 ps at SS. The miss is listed in ``signoff/pending``.
The clock report, the scan shift simulation of all 16 chains, the SLVT
(22.3% at the top) and floorplan checks pass.

Seventh run: delay cells sized to the routed clock
==================================================

The flat miss came from hold repair, not from the key path itself. At the
global route, where the top's last hold repair ran, K0's registers were
estimated at 349.9 ps at FF against 326.7 ps for the flow's reference
register, and the routed tree clocks them at 300.4 ps against 291.9 ps.
Repair therefore padded each key input for a hold requirement that the
routed tree does not have. The three delay cells on ``key_data[17]`` gave
+64.2 ps of hold at FF with the router's extraction and cost 297 ps at SS.

The route stage now extracts the routed top, swaps each delay cell on the
key inputs for the smallest one that keeps 25 ps of hold (and only where
setup gains), and routes the touched nets again. The route log reads:

.. code-block:: text

   hold trim: hold20687 HB4xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R, ...
   hold trim: 197 of 616 delay cells swapped
   [INFO DRT-0199]   Number of violations = 0.

The partitions and the top's tree are unchanged (the partitions' DEFs are
byte-identical, and the clock report gives the same insertion delays). On
the layout of commit ``dd77911``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth run
     - Seventh run
   * - Router setup slack (ps)
     - +12.3
     - +25.4
   * - Sign-off setup slack (ps)
     - +22.5
     - +45.0
   * - Sign-off hold slack (ps)
     - +10.3
     - +10.3
   * - Flat setup slack at SS (ps)
     - -1.0
     - +19.7
   * - Flat hold slack at FF (ps)
     - +8.2
     - +8.2
   * - Static drop
     - 1.25%
     - 1.25%
   * - Top's cell area (um2)
     - 3,227.1
     - 3,222.4

.. code-block:: text

   PASS  slack        36 of 36 items passed, 474 s
   PASS  ir           2 of 2 items passed, 944 s
   PASS  drc          3 of 3 items passed, 1922 s
   FAIL  record       17 of 18 items passed, 0 s
         fail setup_slack_ns: 0.045027, recorded as 0.022511 (within 0.0142)
   SIGNOFF FAIL atcam (not signed off): 29 passed; failed: record

Every check passes. The record fails because setup moved by more than 2%
of the period, so the slack figures were recorded again with
``--only slack --record``. Flat timing and the clock report pass with an
empty pending list.

Own checks on the same layout
=============================

.. code-block:: text

   func   slow   setup  design                   9.9         0.0
   func   fast   hold   design                   6.7         0.0
   shift  fast   hold   design                   6.7         0.0
   FLAT TIMING PASS
   CLOCK REPORT PASS
   PASS  scan_in[13]: 1576 flops, the pattern returns after 1576 cycles (3521 bits compared)
   PASS  atcam SLVT share 27.4% (at most 28%): 6748 SLVT, 3282 LVT, 14561 RVT of 24591 logic cells

``make flat-timing clock-report``, the scan shift simulation of the top
(all 16 chains return their pattern, the partitions' chains through the new
gates), ``make check-vt``, ``make check-floorplan`` and
``make equiv-atcam EQUIV_STAGE=final`` (EQUIVALENT) passed on the layout of
run 4, and again on that of run 5, where flat timing reads +7.8 ps of setup
at SS and +8.2 ps of hold at FF and the top's SLVT share is 23.8%.

Eighth run: the clk pin inside the outline
==========================================

The top's ``clk`` pin was a 0.032 x 0.32 um M7 shape centred on the north
edge, so 0.16 um of it lay outside the die. The pin script now places the
pin, reads the overhang from the placed shape and the die area, and places
it again that far down, so that it touches the north edge from inside. The
floorplan check holds every pin of the top inside the outline
(``pins inside outline``, 252 of 252), and its selftest sees a copy with
the pin back on the edge fail. The partitions were not placed again. Their
DEFs and GDS are byte-identical to the seventh run's.

Moving the pin changes the floorplan, so the top was placed, given its tree
and routed again. The new placement left the router at -22.9 ps of setup.
The failing paths were scan hops in column 3 from the free register branch
into the gated insert registers, each with five or six delay cells that
hold repair had put in on estimated wires. Once routed they held +124.8 ps
of hold at FF. The functional mode's case analysis holds ``scan_en`` low
but does not stop the setup check at the scan input, so the delay cost
functional setup.

- The route stage's delay cell trim now also takes the delay cells on the
  paths into every endpoint with under 50 ps of setup slack, and may swap a
  delay cell for a ``BUFx2_ASAP7_75t_R`` where hold allows. The swapped
  cells alone are legalized (25 moved, the farthest 9.8 um), and the
  touched nets are routed again with no marker.
- The final stage read the constraints before the extraction, so the
  port budgets' reference register was picked on estimated wires, 35 ps
  early, and the report missed a result output's budget (-6.8 ps) that
  sign-off meets. It now reads them again once the extraction is in.
- A first cut of the trim gave its endpoint limit in seconds where the
  session counts in ps, and so took only the failing endpoints. A second
  swapped delay cells for wider buffers without legalizing them, and
  detailed routing ended with 370 markers. Both were fixed before this run.

The route log reads:

.. code-block:: text

   hold trim: 361 of 561 delay cells swapped
   hold trim: 52 endpoints below 50 ps of setup slack
   hold trim: 144 of 210 delay cells swapped

Sign-off (31 minutes at eight jobs):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 893 s
   PASS  drc          3 of 3 items passed
   FAIL  record       16 of 18 items passed, 0 s
         fail cell_area_um2: 3301.9, recorded as 3227.1 (within 64.5)
         fail setup_slack_ns: 0.000342, recorded as 0.045027 (within 0.0142)

Every check passes, and the record fails on the two figures that the new
layout moved, which were recorded again with ``--only`` on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh run
     - Eighth run
   * - Router setup slack (ps)
     - +25.4
     - +1.5
   * - Sign-off setup slack (ps)
     - +45.0
     - +0.3
   * - Sign-off hold slack (ps)
     - +10.3
     - +10.1
   * - Flat setup slack at SS (ps)
     - +19.7
     - +1.5
   * - Flat hold slack at FF (ps)
     - +8.2
     - +8.2
   * - Static drop (VDD, VSS)
     - 1.02%, 1.25%
     - 1.02%, 1.25%
   * - Top's cell area (um2)
     - 3,222.4
     - 3,301.9
   * - Power (mW)
     - 914.5
     - 914.6

The worst path in sign-off, and at the router, is no longer a port path.
It is the insert bus from column 1's west register to column 0's
(``g_column[1].u_column.west_ins_value[69]`` to
``g_column[0].u_column.west_ins_value[69]``), register to register with no
delay cell, whose long wire the new placement made longer. It meets setup
by 0.3 ps. The area grew 2.5% with the wider buffers. The clock report, the
floorplan check, the SLVT share (21.3%) and the scan shift simulation of
the top's own chains pass on this layout.

Ninth run: setup repair on the routed wires
===========================================

The eighth run met setup by 0.3 ps. Its worst path, the insert bus from
column 1 to column 0 (``west_ins_value[69]``), is register to register
with eleven buffers on the wire. Its launching register is clocked
117 ps after the capturing one, since the two columns' gated branches sit
on trunk chains of different depth. The repairs on global-route wires had
stopped at -30.7 ps on that path, and detailed routing then brought it to
+1.5 ps at the router.

The route stage of a level that sets ``setup_repair_below`` now extracts
the routed wires, opens only the gates in the fan-in of every endpoint
below that setup slack (registers and clock cells stay fenced), sizes them
with the timing repair to the same slack, legalizes the changed cells
alone and routes the touched nets again (``flow/lib/route_repair.tcl``).
The placement, the clock tree and the partitions do not change: the
partitions' DEF and GDS kept their SHA-256.

A first run at 20 ps, the top's setup margin, changed 9 cells on 3
endpoints and gave +20.3 ps at the router but +12.9 ps in sign-off's slack
check (``--only slack``). Its worst path there was the insert mask bus from
column 3 to column 2, which the router read at +43.1 ps. Timed in one
session with each extraction, the path was 30.1 ps slower with sign-off's:
the launching clock arrives 18.5 ps later (the trunk's chain to column 3
on M5 and above), the data 16.3 ps later (10.4 ps of it on one long wire)
and the capturing clock 4.7 ps later. The top therefore sets 50 ps, its
margin and that gap. On 27 endpoints, 61 resizings (19 up, 3 down, 39
threshold swaps) left 56 cells changed, none moved, and detailed routing
ended clean.

.. code-block:: text

   setup repair: 27 endpoints below 50 ps, 370 cells in their fan-in
   [INFO RSZ-0051] Resized 61 instances: 19 up, 0 up match, 3 down, 39 VT
   setup repair: 56 cells changed

Both tops' slack figures were recorded again with ``--only slack
--record`` on this layout. The whole run of the top in the release run of
commit ``c00e0a7`` (``release.rst``, section Release 1.0.1) then gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 441 s
   PASS  ir           2 of 2 items passed, 743 s
   PASS  drc          3 of 3 items passed, 1676 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atcam: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth run
     - First repair (20 ps)
     - Ninth run (50 ps)
   * - Router setup slack (ps)
     - +1.5
     - +20.3
     - +47.0
   * - Sign-off setup slack (ps)
     - +0.3
     - +12.9 (slack check only)
     - +19.6
   * - Sign-off hold slack (ps)
     - +10.1
     - +10.1 (slack check only)
     - +10.1
   * - Flat setup slack at SS (ps)
     - +1.5
     -
     - +23.2
   * - Flat hold slack at FF (ps)
     - +8.2
     -
     - +8.2
   * - Static drop (VDD, VSS)
     - 1.02%, 1.25%
     -
     - 1.02%, 1.25%
   * - Top's cell area (um2)
     - 3,301.9
     -
     - 3,302.2
   * - Power (mW)
     - 914.6
     -
     - 914.6
   * - SLVT share of the top
     - 21.3%
     - 21.4%
     - 21.4%

The worst path in sign-off is now the insert mask bus from column 3 to
column 2 (``g_column[3].u_column.west_ins_mask[101]`` to
``g_column[2].u_column.west_ins_mask[101]``) at +19.6 ps; hold is unchanged
at +10.1 ps. The 30 ps allowance for the router's extraction was measured
on this one layout. A layout whose long wires or trunk chains differ may
need another figure, and the route stage cannot see sign-off's extraction
to check it.

Tenth run: the ring slave change
================================

The ring slave now counts a read return only while the core is out of
reset (commit ``4720380``), which changes the top's netlist by 13 cells
(9,202 to 9,215 synthesized), so the top was synthesized, placed, given its
tree and routed again in both grades. The partitions are unchanged: their
final DEF and GDS equal release 1.0.1's sums. The 1.41 GHz top of commit
``8d1b2c0`` routed with +51.1 ps of setup and +10.9 ps of hold at the
router, and its whole sign-off run failed on hold at FF, in ``func`` and in
``shift``:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 430 s
         fail hold/func/FF: -0.000895 ns (at least 0), g_column[3].u_column.east_ack_slot[17]$_SDFF_PP0_/QN to g_column[3].u_column.west_ins_value[17]$_DFF_P_/SI; 1 of 9886 endpoints miss
   PASS  drc          3 of 3 items passed, 1777 s
   FAIL  record       17 of 18 items passed, 0 s
         fail setup_slack_ns: 0.063637, recorded as 0.019561 (within 0.0142)

The path is a scan hop from the free register branch of column 3 into the
gated insert registers, whose clock arrives 165 ps later at FF. Four more
endpoints of those registers kept under 2 ps (``west_ins_mask[41]``,
``[40]``, ``west_ins_value[49]`` and ``west_ins_mask[7]``). The route
stage's delay cell trim had sized the path's last delay cell down to 25.2 ps
of hold on the router's extraction, its margin, and the router still read
the level at +10.9 ps of hold after routing. Sign-off's extraction reads
these paths about 26 ps worse for hold, as it reads the insert bus into
column 2 about 30 ps worse for setup (Ninth run).

The trim now keeps a margin of its own on the paths into endpoints short of
setup (``hold_trim_setup_margin``): 55 ps at the 1.41 GHz top, the 25 ps
margin and the 30 ps allowance, while the key inputs keep 25 ps. The
1.5 GHz grade extracts as sign-off does and keeps its 15 ps on both, so its
top routes as before (its route and final databases are byte-identical
with and without the change).

Eleventh run: hold margin on the trimmed scan paths
===================================================

The route log of commit ``3b37122`` reads:

.. code-block:: text

   hold trim: 555 of 641 delay cells swapped
   hold trim: 100 endpoints below 50 ps of setup slack
   hold trim: 402 of 527 delay cells swapped

against 429 of 527 on the paths short of setup in the tenth run. Sign-off's
slack check on the layout, and its whole run in the release run of
1.1.1 (release record, section Release 1.1.1), which passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   figures: period_ns=0.709 setup_slack_ns=0.063515 hold_slack_ns=0.011528

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth run
     - Tenth run
     - Eleventh run
   * - Router setup slack (ps)
     - +47.0
     - +51.1
     - +50.7
   * - Router hold slack (ps)
     -
     - +10.9
     - +10.9
   * - Sign-off setup slack (ps)
     - +19.6
     - +63.6
     - +63.5
   * - Sign-off hold slack (ps)
     - +10.1
     - -0.9
     - +11.5
   * - Top's cell area (um2)
     - 3,302.2
     - 3,248.1
     - 3,249.3
   * - Wire length (um)
     - 600,844
     - 592,163
     - 592,161

The worst hold endpoints are now scan hops into column 3's and column 0's
registers at +11.5 to +11.9 ps (``west_ins_value[33]``, ``west_ins_mask[51]``,
``west_sts_rdata[10]``). The worst setup path is the merge, from bank 1's
R1 register into the merged ID (``u_merge.r1_id[1][0]`` to
``u_merge.m_id[12]``), at +63.5 ps. The insert bus between columns, the
ninth run's worst at +19.6 ps, now meets setup by +76.2 ps at worst (into
``g_column[3].u_column.west_ins_value[109]``). The moved figures (setup and hold slack,
cell area, wire length and synthesized cells) were recorded with
``--only slack,size,placement,routing --record`` on this layout before the
release run.
