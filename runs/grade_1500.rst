=====================
1.5 GHz grade: runs
=====================

The 1.5 GHz grade (``make ... GRADE=1500``) builds every level in
``build/1500`` from its own constraints (``constraints/1500``, clk at
666 ps and the partition budgets of the port budget notes, section
"1.5 GHz grade") and the flow's scripts, with the grade's settings in
``flow/grades/1500`` sourced after the flow's own. The first-order figures
of the design plan (1.0.1 slack less 43 ps: bank -16.8 ps, rule store
+4.8 ps, top -23.4 ps, flat -19.8 ps) assumed the 1.41 GHz layouts timed at
the shorter period; every run below placed, repaired and routed at
0.666 ns from synthesis on.

Run 3's layouts are those of release 1.1: the release run of commit
``0a45c08`` rebuilt all ten final DEF and GDS files of the grade from an
empty ``build/`` with the same SHA-256, and signed off all five levels
(``release.rst``, section Release 1.1). Run 4 is the top laid out again
after the ring slave change, with run 3's partitions; its layouts are
those of release 1.1.1.

Slacks are in ps at SS with the 5% derates, setup over both modes. "Router"
figures are the final stage's own timing; "sign-off" figures are those of
``signoff run`` on the same layout.

Run 1: the flow as released, cut resistances set
================================================

The first run kept the router's own extraction and gave each cut layer the
platform's via resistance before it (the 1.41 GHz grade's extraction gives
the cuts none).

.. list-table::
   :header-rows: 1

   * - Level
     - Router setup
     - Router hold
     - Sign-off setup (``--only slack``)
     - Sign-off hold
   * - bank
     - +5.8
     - +7.6
     - +9.3
     - +7.1
   * - rule store
     - +12.4
     - +10.3
     - +18.4
     - +10.2

The router was now pessimistic where in the 1.41 GHz grade it had been
optimistic. On the rule store's 20 worst sign-off endpoints
(``make correlate-atcam_rstore``), the router's timing on its own
extraction lay from 7.5 ps below to 5.7 ps above sign-off's slack, and the
check failed on 8 of the 20. That session read the constraints before the
extraction, so that the port budgets' reference register was picked on
unextracted wires (the comparison now reads them as the final stage does).
The same session on sign-off's SPEF of the same layout gave slacks 0.6 to
1.5 ps above sign-off's on 19 endpoints and 3.3 ps below on one. Between the
two extractions alone, in one session, the slack of these endpoints moved
from 5.7 ps down to 4.7 ps up: the difference was the extraction.

Run 2: OpenROAD's extraction in every stage
===========================================

Every extraction of the grade's stages is now OpenROAD's, of a DEF that the
stage writes, with the platform's rules and cut resistances
(``flow/grades/extract.tcl``; the tools notes say why). On the rule store
the SPEF it wrote equalled sign-off's ``SS.spef`` but for the date line.
Router setup: bank +9.1 ps, rule store +18.0 ps. The top, which takes its
partitions' routed views, went from -47.9 ps after repair on global-route
wires to +40.1 ps at the router after detailed routing and the repair on
routed wires; sign-off's slack check gave +40.2 ps setup and +9.5 ps hold.

Run 3: partition clk pins inside their outlines
===============================================

The partitions' floorplans centre the clk pin on the north edge, so that
it reaches 0.12 um past the outline. The grade's floorplans find the
overhang by query and place the pin inside (``pin clk: 0.000 um past the
outline in x, 0.120 in y; moved inside`` in both partitions' floorplan
logs), and the grade's floorplan check holds every level's pins inside.
The change of one pin gave another placement and tree:

.. list-table::
   :header-rows: 1

   * - Level
     - Router setup
     - Router hold
     - Worst path
   * - bank
     - +18.3
     - +5.9
     - ``ins_*`` input ports into the insert input register
   * - rule store
     - -3.4
     - +9.9
     - memory read (``u_ram12``) into ``u_mover.ins_value[44]``
   * - top
     - +16.1
     - +11.1
     - ``key_data[120]`` into ``u_key_dist.k0_data[120]``

* The rule store now repairs setup on routed wires below 20 ps, as the top
  does (``flow/grades/1500/atcam_rstore/route.tcl``): +15.9 ps.
* The top's key input path carried four delay cells (260 ps) for hold. It
  met setup at the top, but timing across the hierarchy
  (``make flat-timing GRADE=1500``) missed it by 1.6 ps, because the mean
  clock arrival, which the key input delay counts from, takes in the
  partitions' registers there and lies 17.7 ps later. The delay cells on
  the key inputs are now trimmed to a hold margin of 15 ps in place of 25
  (``flow/grades/1500/atcam/route.tcl``). The top then gave +38.8 ps setup
  and +11.1 ps hold at the router, and timing across the hierarchy +23.4 ps
  setup at SS and +6.6 ps hold at FF.

Bank memory clocks
==================

The design plan expected the bank's worst path to be the memory read into
the way-hit register, with the memories clocked about 40 ps after the
capture registers. ``make macro-clock-atcam_bank GRADE=1500`` on the run 3
bank gives (router timing on sign-off's extraction):

.. code-block:: text

   corner slow, 17 memories
   memory clock pins                     34 pins  mean   282.7  min   274.3  max   289.3 ps
   way-hit registers (capture)            4 pins  mean   285.5  min   281.4  max   287.2 ps
   fold and grant registers (launch)    137 pins  mean   276.4  min   271.3  max   278.4 ps
   setup out of the memories:    36.0 ps  u_ways.b3_hit[2]$_DFF_P_/D
   setup into the memories:     112.6 ps  u_ram3.u_macro/din0[45]
   hold out of the memories:    148.8 ps  u_ways.b3_id[52]$_DFF_P_/D
   hold into the memories:       76.9 ps  u_ram9.u_macro/addr1[1]
   corner fast, 17 memories
   memory clock pins                     34 pins  mean   167.2  min   162.6  max   170.3 ps
   way-hit registers (capture)            4 pins  mean   168.7  min   165.6  max   169.9 ps
   fold and grant registers (launch)    137 pins  mean   164.2  min   160.6  max   165.8 ps
   setup out of the memories:   199.5 ps  u_ways.b3_hit[2]$_DFF_P_/D
   setup into the memories:     342.6 ps  u_ram2.u_macro/din0[17]
   hold out of the memories:    166.0 ps  u_ways.b3_id[53]$_DFF_P_/D
   hold into the memories:       13.8 ps  u_ram0.u_macro/din0[0]

At 0.666 ns the memories are clocked 2.8 ps before the way-hit registers,
not 40 ps after, and the memory read meets setup by 36.0 ps, while the
bank's worst path is the insert input ports (+18.3 ps). An earlier memory
clock would move slack from the memory inputs (112.6 ps at SS) to the read,
which does not bind, and would take hold out of the memories at FF
(166.0 ps) for nothing. The grade therefore keeps the flow's tree for the
memories; the schedule stays open as the first lever should the read bind
in a later layout.

ECO at 1.5 GHz
==============

``make eco-layout equiv-eco GRADE=1500`` runs the ECO stage of the 1.41 GHz
grade on the 1.5 GHz routed bank, with the floorplan, macros, pins and
clock tree frozen:

.. code-block:: text

   base instances, fill aside                                      56255
   cells added                                                        65
   cells resized                                                     129
   added and resized                                                 194  at most 400
   cells removed                                                      35
   cells moved                                                        18  at most 1687 (3%)
   insert loop slack, to the grant register (ps)        +109.2 -> +130.4
   insert loop slack, worst path (ps)                   +109.2 -> +103.1  at least 0
   worst setup slack (ps)                                 +18.3 -> +22.9  at least 0
   worst hold slack (ps)                                    +5.9 -> +5.8  at least 0
   router markers                                                      0  none

The equivalence proof of the ECO netlist against the patched RTL ended
``EQUIVALENT (exit 0)``. The grade's own except list
(``signoff/atcam_bank_eco_1500.frozen.toml``, 35 removed, 18 moved, 1 clock
tree) was generated by ``make eco-frozen GRADE=1500``.

Whole sign-off runs of run 3
============================

One whole run at a time in the development build, each with ``--record``
but the bank's first:

.. code-block:: text

   SIGNOFF FAIL atcam_bank-1500 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam_rstore-1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL atcam-1500 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
           fail atcam_bank: build/signoff/atcam_bank-1500/report.json says FAIL
   SIGNOFF PASS atcam_bank-eco-1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atcam-eco-1500: 30 passed; not applicable: antenna, rebuilt, faults, record

The bank's one miss was its record, since ``runs/signoff.csv`` had no row
for the new level; its figures were then recorded with ``--only`` on the
checks that make them, which gave the same figures. The top's one miss
follows from the bank's. The ECO bank reports ``cells_added_or_resized=194``
against the goal of 400. Timing across the ECO hierarchy gives +22.6 ps of
setup at SS and +6.6 ps of hold at FF.

Router against sign-off
=======================

``make correlate-LEVEL GRADE=1500`` times each level's 20 worst setup
endpoints of its whole sign-off run on the level's final database with the
final stage's extraction, the constraints read as the final stage reads
them, and fails when one differs from sign-off by more than 2 ps. Largest
differences on the run 3 layouts: bank 1.1 ps, rule store 0.4 ps, top
0.5 ps, ECO bank 1.4 ps, ECO top 0.5 ps. The top's list, for one:

.. code-block:: text

   endpoint                                           sign-off (ps)  router (ps)  router - sign-off (ps)
   u_key_dist.k0_data[106]$_DFF_P_/D                           40.7         40.7                    -0.1
   u_merge.m_id[11]$_SDFF_PP0_/D                               50.7         50.4                    -0.3
   u_merge.m_id[6]$_SDFF_PP0_/D                                51.0         50.7                    -0.3
   u_key_dist.k0_data[27]$_DFF_P_/D                            51.2         51.2                    -0.1
   u_merge.m_id[9]$_SDFF_PP0_/D                                51.3         51.0                    -0.3
   ...
   u_key_dist.k0_data[97]$_DFF_P_/D                            59.7         59.6                    -0.1
   20 endpoints, largest difference 0.5 ps against 2.0 ps

The check failed as it should on the run 1 rule store (8 of 20 endpoints
over 2 ps, on the router's own extraction), and once more on the run 3
rule store in a session that read the constraints before the extraction
(all 20 endpoints 6.2 to 6.6 ps over sign-off, since the port budgets'
reference register was picked on unextracted wires); the comparison has
read them after the extraction since.

Insert bus at the top
=====================

Review case G4 asked for the worst insert-bus paths before and after. The
band registers' placement, the repeater spacing and wide or spaced M6 were
not needed: with sign-off's extraction in the route stage, the repair on
routed wires sized the bus's gates to the right target.

.. list-table::
   :header-rows: 1

   * - Layout
     - Period
     - Worst insert-bus path (sign-off, SS)
     - Slack (ps)
   * - 1.41 GHz, release 1.0.1
     - 0.709 ns
     - column 3 to column 2, ``west_ins_mask[34]``
     - +19.6
   * - 1.5 GHz, run 3
     - 0.666 ns
     - column 1 to column 0, ``west_ins_value[54]``
     - +62.0

Run 4: the top after the ring slave change
==========================================

The ring slave now counts a read return only while the core is out of reset
(commit ``4720380``). The top's netlist went from 9,221 to 9,216 cells, and
the top was synthesized, placed, given its tree and routed again from an
empty build of commit ``8d1b2c0``. The bank and the rule store are run 3's:
their final DEF and GDS, in both revisions, have release 1.1's SHA-256.
Commit ``3b37122``, which gives the 1.41 GHz top's delay cell trim a hold
margin of its own on the paths short of setup, sets this grade's to its
15 ps as before, and rebuilt the same route and final databases byte for
byte.

.. code-block:: text

   hold trim: 477 of 555 delay cells swapped
   hold trim: 241 endpoints below 50 ps of setup slack
   hold trim: 725 of 900 delay cells swapped
   setup repair: 111 endpoints below 50 ps, 1115 cells in their fan-in

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Router setup slack (ps)
     - +38.8
     - +20.8 (``key_data[43]`` into K0)
   * - Sign-off setup slack (ps)
     - +40.7
     - +25.6
   * - Sign-off hold slack (ps)
     - +11.2
     - +10.7
   * - Top's cell area (um2)
     - 3,225.6
     - 3,307.3
   * - Wire length (um)
     - 593,773
     - 599,128

Sign-off's worst setup endpoints are the merged ID (``u_merge.m_id[6]``,
+25.6 ps), the key input register (``u_key_dist.k0_data[43]``, +25.7 ps)
and the insert bus into column 2 and the rule store's response pins, all
within 5 ps. The router's +20.8 ps is the key input into K0 against the
router's own reference for the port budget, which sign-off reads at
+25.7 ps. The worst hold endpoints are scan hops into column 3's gated
insert registers at +10.7 ps (``west_ins_mask[72]``). At sign-off's 20
worst endpoints the router agrees within 0.5 ps (``make correlate-atcam
GRADE=1500`` on the record run). The moved figures were recorded with
``--only slack,size,placement,routing --record`` before the release run.

From 1.41 to 1.5 GHz
====================

Whole sign-off runs of each grade's layouts: the 1.41 GHz figures are those
of release 1.0.1 (``release.rst``), the 1.5 GHz ones those of the run 3
layouts in the development build. SLVT is the share of the level's own
logic cells in its final layout (``make check-vt``).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Cells placed
     - Cell area (um2)
     - Power (mW)
     - Static drop
     - SLVT
   * - bank, 1.41 GHz
     - +26.2
     - +7.2
     - 53,813
     - 8,844
     - 191.7
     - 1.15%
     - 4.3%
   * - bank, 1.5 GHz
     - +18.6
     - +5.9
     - 54,528
     - 8,985
     - 201.7
     - 1.20%
     - 4.1%
   * - rule store, 1.41 GHz
     - +47.8
     - +9.1
     - 7,279
     - 1,026
     - 136.2
     - 0.50%
     - 18.6%
   * - rule store, 1.5 GHz
     - +15.7
     - +9.9
     - 7,641
     - 1,049
     - 140.4
     - 0.38%
     - 21.2%
   * - top, 1.41 GHz
     - +19.6
     - +10.1
     - 25,981
     - 3,302
     - 914.6
     - 1.25%
     - 21.4%
   * - top, 1.5 GHz
     - +40.7
     - +11.2
     - 22,937
     - 3,226
     - 959.9
     - 1.30%
     - 22.5%
   * - across the hierarchy, 1.41 GHz
     - +23.2
     - +8.2 (FF)
     -
     -
     -
     -
     -
   * - across the hierarchy, 1.5 GHz
     - +23.4
     - +6.6 (FF)
     -
     -
     -
     -
     -

The first-order figures of the plan (1.0.1 slack less 43 ps) were not
reached because each level was placed, repaired and routed at 0.666 ns: the
bank lost 7.6 ps, the rule store 32.1 ps and the top gained 21.1 ps. The
top's repair on routed wires aims at 50 ps in both grades; at 1.41 GHz
30 ps of that went to the gap between the router's extraction and
sign-off's, while at 1.5 GHz it reads sign-off's extraction and stops only
at the key input path (+40.7 ps).
