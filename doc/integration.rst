===============================
Aniseed-ATCAM integration notes
===============================

Aniseed-ATCAM is delivered as one hard block, ``atcam``, a strip of
1,066.014 x 166 um in ASAP7 that runs at 1.41 GHz at SS (0.63 V, 100 C).
It holds its own logic, four instances of the bank partition
``atcam_bank`` and one of the rule store partition ``atcam_rstore``. The
top routes on M1 to M7 and the partitions on M1 to M6. These notes give
what the chip needs to place, clock, reset, test and power the block, with
each figure's source. The ports, registers and ordering rules are those of
the interface document, and the design itself is in the design plan.

Every figure below was measured on the layouts that release 1.1.1 hands
off: the top's eleventh layout (run record Top level sign-off, section
Eleventh run), the bank's fourth run (run record Bank sign-off runs,
section Fourth run) and the rule store's run on its 340 x 116 um outline
(run record Rule store sign-off runs, section Outline at 64%). The top's
figures are those of its whole sign-off run within the release run of
1.1.1 (release record, section Release 1.1.1), and the hand-off views are
those that the release run built.

Outline and pins
================

The block is placed as one macro, with no pins on its east edge. Pins are
on M4 and M5 at the edges and on M7 for ``clk`` and the supplies. The
edges follow the design plan (section Pins) and the floorplan targets, and
the positions below are read from the hand-off abstract.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 36

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - north
     - ``key_valid``, ``key_data[127:0]``
     - M5
     - x 323.8 to 340.5, in the western third
   * - north
     - ``clk``
     - M7
     - x 533.008, mid-strip
   * - south
     - ``res_valid``, ``res_hit``, ``res_id[15:0]``
     - M5
     - x 284.8 to 289.3, in the western third
   * - west
     - ``ring_clk``, ``ring_in_*``, ``ring_out_*``, ``rst_n``,
       ``ring_rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M4
     - y 0.7 to 133.3
   * - east
     - none
     -
     -
   * - over the strip
     - ``VDD``, ``VSS``
     - M7
     - straps at a 3.6 um pitch

The ``clk`` pin is a 0.032 x 0.32 um M7 shape centred on the north edge of
the routed layout, so 0.16 um of it lies outside the outline. The abstract
carries it as it is.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 0.709 ns (1.41 GHz)
     - 10 ns
     - the partitions and most of the top
   * - ``ring_clk``
     - 4.0 ns (250 MHz)
     - 10 ns
     - the ring slave in the west region

The two clocks are asynchronous, and every crossing between them is inside
the block. The uncertainty is 20 ps for setup and 8 ps for hold in both
modes. ``scan_en`` is 0 in ``func`` and 1 in ``shift``.

Port budgets
============

Each budget is the input or output delay of the top's constraints, counted
from the mean clock arrival at the block's port registers (the registers on
port paths). That is sign-off's reference and that of the specification's
limits. The project's constraints source sign-off's helper
(``at_mean_arrival``) for it, so a timer that reads them needs that helper,
with ``clock_tree_built`` set to 1 once the tree is built. Without it the
budgets count from the clock edge. The hand-off constraints have the
reference resolved and need neither (section Hand-off views). The minimum
delays are 0. The constraints drive
every input with a ``BUFx4_ASAP7_75t_R`` and load every output with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``key_valid``, ``key_data``
     - ``clk``
     - input 285
     - input 3,000
   * - ``res_valid``, ``res_hit``, ``res_id``
     - ``clk``
     - output 320
     - output 3,000
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 2,000
     - input 3,000
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 2,000
     - output 3,000
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - input held at 0, output 100 (nominal)
     - 3,000 each side
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - input held at 0, output 100 (nominal)
     - 3,000 each side
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 709 at most to the synchronizer, no hold check
     - held released

In ``func`` every ``scan_out`` pin is an AND of its chain's end with
``scan_en``, so it is constant and the nominal budget times no path.

The reference at the top's port registers was 504.5 ps at SS, 377.9 ps at
TT and 305.9 ps at FF after the ``clk`` pin (sign-off's report of the top's
eleventh layout). The budgets hold as written when the chip's tree clocks the
neighbouring registers at that arrival, that is, balanced to the block's
insertion delay rather than to the ``clk`` pin.

Timed flat across the whole hierarchy, against the hierarchy's mean arrival
rather than the top's port registers, the block keeps +23.2 ps of setup at
SS and +8.2 ps of hold at FF (``make flat-timing`` on the top's eleventh
layout). The worst setup path is a bank's memory read into its way-hit
register, and the worst hold path a bank's grant register into a memory's
write port. The top's own worst, the merge from bank 1's R1 register into
the merged ID, meets setup by +63.5 ps in its sign-off run.

Clock insertion delay
=====================

The chip's tree balances the block by its insertion delay from the ``clk``
pin. The figures below come from the clock report (``make clock-report``)
on the top's eleventh layout (run record Top level sign-off, section
Eleventh run) and the partitions' layouts of release 1.0, with the router's
extraction, over the clock pins of all 62,342 registers of the hierarchy in
``func``. The latest arrivals (585.0 ps at SS) are the top's insert bus
registers of the last column, which drive the insert pins of bank 3 and the
rule store from behind their clock gate. The memories' clock pins are
not counted, since they hang on their partition's register tree.

.. list-table::
   :header-rows: 1

   * - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - K0 mean (ps)
     - O mean (ps)
   * - SS
     - 444.0
     - 501.8
     - 585.0
     - 518.9
     - 504.5
   * - TT
     - 333.2
     - 372.2
     - 448.6
     - 380.0
     - 372.1
   * - FF
     - 258.3
     - 299.0
     - 371.9
     - 301.6
     - 295.8

K0, the key input register, hangs on the gated branch of the trunk's north
tap. It is clocked 14 ps after O, the result register, at SS (8 ps at TT
and 6 ps at FF), and 17 ps after the hierarchy's mean at SS. Sign-off lists
K0's registers as clocked apart for pin timing, so the port registers' mean
is O's. No early branch for K0 or O is built.

The hand-off timing models carry the insertion delay in their clock tree
arcs and their clock-to-output arcs (``make check-handoff``). The figures
below are those of the functional models in the hand-off of the top's
eleventh layout with sign-off's extraction, at the tables' first index (no
slew at ``clk``, no load beyond the pin):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` tree, min to max (ps)
     - ``clk`` to outputs (ps)
     - ``ring_clk`` tree, min to max (ps)
     - ``ring_clk`` to outputs (ps)
   * - SS
     - 433.0 to 616.5
     - 610.6 to 719.6
     - 55.6 to 191.3
     - 302.9 to 441.3
   * - TT
     - 325.2 to 478.2
     - 445.9 to 521.1
     - 42.0 to 137.0
     - 206.1 to 295.0
   * - FF
     - 251.2 to 399.1
     - 350.2 to 407.6
     - 33.9 to 107.3
     - 150.0 to 213.3

The shift models carry the same tree delays, and their ``clk`` arcs reach
2,145.6 ps at SS through the scan outputs' paths. The models are nominal
and leave out the constraints' driving cell on ``clk``, so the chip's
timing applies its own derates and driving cell.

The clock report above uses the router's extraction, and sign-off's
extraction puts the top's registers about 15 ps later. On the top's seventh
layout the models, then written with the router's extraction, gave 419.5 ps
as the earliest tree delay at SS, 21.4 ps below the clock report's minimum
of 440.9 ps. We traced the gap in a session of the router on that layout
and extraction. Both figures belong to the same register, the top's earliest,
``g_column[0].u_column.west_sts_result[2]`` on the north tap's register
branch. No memory or clock gate pin is involved. The model's minimum is the
early arrival at that pin with no slew at ``clk``, no driving cell and no
derate. The clock report takes the midway between the early and the late
arrival, with the driving cell and the derates.

.. list-table::
   :header-rows: 1

   * - Session at SS, router's extraction
     - Early (ps)
     - Late (ps)
     - Midway (ps)
   * - no driving cell, no derate (the model)
     - 419.5
     - 439.0
     - 429.2
   * - ``BUFx4_ASAP7_75t_R`` driving ``clk``
     - 429.7
     - 451.0
     - 440.3
   * - and the 5% derates (the clock report)
     - 408.2
     - 473.5
     - 440.9

So 10.2 ps of the gap is the driving cell on the early side, 10.7 ps is
half the spread between early and late arrival, and 0.5 ps is the derates.
Without derates the early and late arrivals still differ by 19.5 ps,
because the timer gives each clock net less capacitance on the early side
(2.4 against 3.0 fF on the ``clk`` port's net, 32.6 against 34.9 fF after
the root buffer). With sign-off's extraction, the same register reads
434.8 ps early in the model's session, 444.8 ps with the driving cell and
455.9 ps midway with the derates. The model's minimum is the earliest
insertion that the chip's hold timing needs, so we keep it as written. The
clock report's midway figures are the ones to balance the chip's tree
against.

Resets
======

Both resets are asynchronous and active low at the pins. Each is
synchronized in two stages into its own domain, and the flops reset
synchronously, so the synchronized reset asserts two cycles after the pin.
What each reset does, its minimum length, and when the ports accept again
are given in the interface document, section Resets. The reset pins are
bounded to 709 ps into their synchronizers, with no hold check, and in
``shift`` both are held released.

Scan
====

Scan uses mux-D scan flops with only a QN output, so every chain inverts.
Each chain stays in one partition or in the top and on one clock, so no
chain has a lockup latch. ``scan_out`` is 0 while ``scan_en`` is 0.

.. list-table::
   :header-rows: 1

   * - Pins
     - Chain
     - Clock
     - Flops
   * - ``scan_in/out[3b+2:3b]``
     - bank b, three chains
     - ``clk``
     - 4,840 each
   * - ``scan_in/out[12]``
     - rule store
     - ``clk``
     - 1,111
   * - ``scan_in/out[14:13]``
     - top core logic
     - ``clk``
     - 1,576 and 1,575
   * - ``scan_in/out[15]``
     - top ring slave
     - ``ring_clk``
     - 898

The tester shifts both clocks at 100 MHz with ``scan_en`` at 1 and both
resets released (the shift constraints), and the tester and the chip's scan
routing take 3 ns of each cycle on each side of the block. The flop counts
are those of the scan shift simulation (``make check-scan``) on the hand-off
layouts, in which every chain returned its pattern. Each flop inverts, so
the chains with an odd count (``[12]`` and ``[14]``) return their pattern
inverted. The longest chains take 4,840 shift cycles, 48.4 us at 100 MHz.
No test patterns were generated and no fault coverage was measured.

Power grid and static drop
==========================

Each partition has M1 rails, M5 and M6 straps and its supply pins on M6.
The top adds M7 straps at a 3.6 um pitch over the whole strip and joins
them to the partitions' M6 pins. The chip's grid connects to the block's
M7 straps, which are the block's supply pins.

The static drop allowed is 3% per rail, split into 1.5% in the top and 1.5%
in each partition, because the drops of the two levels add. Sign-off feeds
each level over its supply pins on their highest layer, so the drop in the
chip's grid above M7 is not in these figures. For the analysis each
memory is taken to draw 2.5 mW (``ram_1r1w_128x64``) or 4.0 mW
(``fakeram_256x128``).

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - top
     - 1.02% (at ``u_bank0``)
     - 1.25% (at ``u_rstore``)
     - 1.5%
     - top, eleventh layout
   * - bank
     - 1.15%
     - 1.13%
     - 1.5%
     - bank, fourth run
   * - rule store
     - 0.42%
     - 0.50%
     - 1.5%
     - rule store, 340 x 116 um outline
   * - top and bank added
     - 2.17%
     - 2.38%
     - 3%
     -
   * - top and rule store added
     - 1.44%
     - 1.75%
     - 3%
     -

The sums add each level's worst point, which is the pessimistic reading.
The per-rail figures are from each run's sign-off report, and the run
records give the worst rail (1.25%, 1.15% and 0.50%). The block draws
914.8 mW with its partitions in the top's eleventh layout. The bank's own run
gives 191.7 mW and the rule store's 136.2 mW. Sign-off does not judge current density, and
the kit's technology LEF sets no limit for it.

Threshold voltage mix
=====================

Cells are RVT by default, with LVT and SLVT on critical paths, and SLVT
stays at or below 28% of the logic cells at each level. The shares below
are those of ``make check-vt`` on the routed layouts above (taps, fill and
macros not counted), the top's from its eleventh layout.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT
     - LVT
     - RVT
     - SLVT share
   * - top
     - 5,448
     - 3,973
     - 14,243
     - 23.0%
   * - bank (each)
     - 2,323
     - 5,620
     - 45,870
     - 4.3%
   * - rule store
     - 1,353
     - 2,814
     - 3,112
     - 18.6%

Typical-only memory views
=========================

Both memories, the project's ``ram_1r1w_128x64`` in the banks and the kit's
``fakeram_256x128`` in the rule store, have a typical Liberty only. It
serves every corner with a 10% derate, early and late. Every figure that
rests on a memory path is therefore an estimate: the partitions' slacks,
the memory arcs inside the partitions' timing views, and the power and
static drop, whose memory currents are assumed. The memories have no GDS
either, so they are black boxes in the block's GDS, DRC and LVS.

The block's own port paths start and end at the top's registers and hold
no memory, and the insertion delay table leaves the memories' clock pins
out, so the port budgets and the insertion delay do not rest on the
memory views. The insert loop figure does not either (the note Insert loop
slack).

Revisions
=========

Two revisions are delivered. The base revision ships first, because the
control software must accept the ECO's new outcome before the ECO revision
is used. The ECO changes only the bank's allocator decision, and the top
and the rule store are the same in both. Its one new outcome is an insert
of a rule that fits the owner bank finishing with code 2 (bank full) while
the bank's stash still has free slots, at a stash count of 36 to 39
(interface document, section ECO revision). VERSION and every other
register read the same in both revisions, so software cannot tell them
apart by VERSION.

The ECO keeps the floorplan, macros, pins and clock tree, so the outline
and pins are those of the base revision, and the top's layout is the base
top's with the ECO bank inside. Each bank gains one register on an
existing clock leaf, so the clock report counts 62,346 registers, and the
insertion delay's minimum and maximum equal the base's at every corner (the
mean rises by at most 0.1 ps). The ECO top's whole sign-off run gives the
base's slack (+63.5 ps setup, +11.5 ps hold), a static drop of 1.25% and
914.4 mW, and timing across its hierarchy reads +23.2 ps of setup at SS and
+8.2 ps of hold at FF (release record, section Release 1.1.1). Its views come from the same rules
with ``HANDOFF_REVISION=eco``.

1.5 GHz grade
=============

The block comes in two speed grades of the same function, pins and
outline: the released 1.41 GHz grade (``clk`` at 0.709 ns) and a 1.5 GHz
grade (``clk`` at 0.666 ns at SS, 0.63 V, 100 C), built with ``GRADE=1500``
in ``$(BUILD)/1500`` from its own constraints (``constraints/1500``) and
flow settings (``flow/grades/1500``). The 1.41 GHz partitions are those of
release 1.0.1, byte for byte (``make check-1410``). Ring, scan shift,
uncertainties, derates, the key input delay (285 ps) and the result output
delay (320 ps) are the same in both grades, so at 0.666 ns the block keeps
361 ps from the key pin to K0 and 326 ps from O to the result pin. The
partitions' clk pins lie inside their own outlines in the 1.5 GHz grade;
the top's pins are the same in both.

Both grades are signed off in release 1.1.1 (release record, section
Release 1.1.1), whose 1.5 GHz layouts are run 3's partitions and run 4's
top, byte for byte (``make check-1500``). Every figure below is the 1.5 GHz
grade's, on its layouts of the run record 1.5 GHz grade (runs 3 and 4),
with the final stage's extraction, which in this grade equals sign-off's. The clock report (``make clock-report
GRADE=1500``) over all 62,342 registers in ``func``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - K0 mean (ps)
     - O mean (ps)
   * - SS
     - 456.0
     - 506.1
     - 597.0
     - 531.8
     - 508.9
   * - TT
     - 334.3
     - 376.5
     - 460.4
     - 390.8
     - 377.2
   * - FF
     - 258.0
     - 303.4
     - 382.9
     - 310.1
     - 301.0

K0 is clocked 23 ps after O at SS (14 ps at TT and 9 ps at FF), and its
constraint entry in the grade's top configuration says so. The functional
hand-off models of the base revision (``make handoff GRADE=1500``), at the
tables' first index:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` tree, min to max (ps)
     - ``clk`` to output arcs (ps)
     - ``ring_clk`` tree (ps)
   * - SS
     - 433.5 to 598.8
     - 573.6 to 640.9
     - 53.3 to 182.9
   * - TT
     - 318.5 to 462.3
     - 422.7 to 468.9
     - 40.6 to 132.6
   * - FF
     - 247.1 to 384.7
     - 334.9 to 369.1
     - 33.4 to 104.3

The hand-off constraints timed on the hand-off views alone give every
port sign-off's worst setup and hold slack to 0.00 ps at SS, TT and FF in
both modes (``HAND-OFF TIMING CHECK PASS``). The top's sign-off run gives
+25.6 ps setup and +10.7 ps hold, a static drop of 1.30% and 959.6 mW
(against 914.8 mW at 1.41 GHz); the top's own cells are 25.4% SLVT, the
bank's 4.1% and the rule store's 21.2%. Timed across the hierarchy, the
grade keeps +15.2 ps of setup at SS, on the key input into K0, and +6.6 ps
of hold at FF in both modes, inside bank 0. The partitions' port budgets of the
grade are in the port budget notes, section "1.5 GHz grade".

The ECO revision of the grade (``make handoff HANDOFF_REVISION=eco
GRADE=1500``) has the same model figures at every corner in both modes and
passes the same checks (0.00 ps at every port), since its top is the base
top's layout with the ECO bank's views, whose abstract equals the base
bank's. Its whole run gives +25.6 ps setup, +10.7 ps hold, 1.30% static
drop and 959.2 mW, and timing across its hierarchy +14.8 ps of
setup at SS and +6.6 ps of hold at FF.

Hand-off views
==============

``make handoff`` builds the views under ``$(BUILD)/handoff/base`` from the
routed top, the partitions' routed views (``make final-atcam views``) and
sign-off's run on the same top (``$(BUILD)/signoff/atcam``, or
``HANDOFF_SIGNOFF``), which must all come first. It never rebuilds a
layout, and stops if one of its inputs is missing. ``HANDOFF_REVISION=eco``
takes the ECO revision's build folder (``$(BUILD)/eco``) and sign-off's
run of the ECO top (``$(BUILD)/signoff/atcam-eco``), and writes
``$(BUILD)/handoff/eco``. Each view is made again only when the content of
its inputs changes, and the target ends with the checks below. The views
are build outputs and are never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - File
     - Contents
     - Size
   * - ``atcam.gds``
     - the top's GDS with the partitions' GDS merged in
     - 243 MB
   * - ``atcam.lef``
     - abstract with real shapes within 1 um of the outline and every
       layer closed inside that, metal that runs on from a pin drawn as
       part of the pin, and the top's via cuts in that band as obstructions
     - 1.5 MB
   * - ``atcam_slow.lib``, ``atcam_typical.lib``, ``atcam_fast.lib``
     - timing models in ``func`` at SS, TT and FF, one session per corner
     - 0.6 MB each
   * - ``atcam_shift_slow.lib``, ``atcam_shift_typical.lib``,
       ``atcam_shift_fast.lib``
     - timing models in ``shift``, one session per corner
     - 0.7 MB each
   * - ``atcam.v``
     - the top's routed netlist, with the partitions as instances
     - 2.6 MB
   * - ``atcam.spef``
     - the top's own nets, sign-off's extraction
     - 77 MB
   * - ``atcam_func_<corner>.sdc``, ``atcam_shift_<corner>.sdc``
     - the top's constraints of both modes at SS, TT and FF, with the
       port budgets' reference resolved
     - 0.13 MB each
   * - ``atcam_bank.*``, ``atcam_rstore.*``
     - each partition's abstract, timing models at the three corners,
       routed netlist and SPEF
     - 131 MB in all
   * - ``SHA256SUMS``
     - the checksum of every view
     -

The netlist is hierarchical. ``atcam.v`` instantiates ``atcam_bank`` and
``atcam_rstore``, whose netlists are ``atcam_bank.v`` and
``atcam_rstore.v``, and the three SPEF files annotate them in the same way.
The timing models are written from the routed top with propagated clocks,
the partitions timed by their own views of the same corner, sign-off's
extraction, and each mode's constraints without their driving cell.

Parasitics
----------

We hand off sign-off's extraction of the top, not the router's. Sign-off
extracts the top once and times every corner with that file, and the rule
stops unless its SS, TT and FF files are the same. With the router's
extraction instead, the hand-off constraints below give port slacks that
differ from sign-off's by up to 24.1 ps at SS (``key_data[2]`` hold, 89.9
against 65.8 ps) and 9.9 ps at FF (``res_id[10]`` setup) in ``func``, and
by up to 97.2 ps at SS in ``shift`` (``scan_out[10]`` setup). These are
OpenSTA sessions on the hand-off of the top's seventh layout.

Constraints
-----------

The project's constraints count the port budgets from the mean clock
arrival at the port registers, which they get from sign-off's helper
(section Port budgets above). The chip's timer has no such helper. For each
mode and corner, an OpenROAD session reads the routed top, sign-off's
extraction and the mode's constraints with the helper, and writes them
back with ``write_sdc``. Each budget then names the register clock pin
that the helper chose as its ``-reference_pin``, as sign-off's own session
does. The pin differs by corner, so each mode has a file per corner. In
the hand-off of the top's eleventh layout both modes name these pins, the
same as sign-off's run of that layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` reference
     - ``ring_clk`` reference
   * - SS
     - ``u_fifo.u_wr_gray_sync.stage[0][2]$_SDFF_PP0_/CLK``
     - ``u_fifo.g_entry[2].data[40]$_DFF_P_/CLK``
   * - TT
     - ``u_regfile.u_ack_sync.stage[0]$_SDFF_PP0_/CLK``
     - ``u_fifo.g_entry[2].data[40]$_DFF_P_/CLK``
   * - FF
     - ``u_merge.m_id[3]$_SDFF_PP0_/CLK``
     - ``u_fifo.g_entry[7].data[7]$_DFF_P_/CLK``

* The session runs in OpenROAD, the timer of sign-off, rather than the
  router, whose timer can pick other ``clk`` registers from the same
  extraction.
* The files are in ps, the kit's Liberty unit. They keep the project's
  clocks, uncertainty, case analysis, driving cell, loads, 5% derates and
  exceptions, and set every clock propagated. They name no file and source
  nothing.
* The session and the check below read the cell Liberty that sign-off's
  own session of the same mode and corner read, taken from the run's
  timing script. Sign-off's run of the seventh layout read copies of the
  kit's sequential files without the condition on the clock gates' ``CLK``
  to ``GCLK`` fall arc, and its runs since the eighth read the kit's own
  files. On the seventh layout, the kit's own files left the registers behind the
  clock gates unclocked in ``shift`` in OpenSTA, so that the key input
  registers lost their setup check and the ``ring_clk`` reference moved by
  121.9 ps at SS. The chip's timing must clock through the gates in
  ``shift``.

Checks
------

``make check-handoff`` reads the models of both modes and fails unless each
carries a clock tree delay on both clocks, no clock-to-output arc is
shorter than that corner's earliest insertion delay, and SS, TT and FF fall
in that order.

It then times the hand-off constraints in an OpenSTA session that reads
only ``atcam.v``, ``atcam.spef``, the partitions' models, the cell
Liberty that sign-off's session read and one of the SDC files, in both modes at SS, TT and FF. The
session sets on-chip variation and the recovery, removal and clock gating
checks, as sign-off does, since these are timer settings rather than
constraints. Each port's figure is the worst setup and hold slack over the
endpoints whose worst path ends or starts at it, taken the same way from
sign-off's endpoint table of that mode and corner. The check fails when a
port differs from sign-off by more than 1 ps, when a port of sign-off's
table has no figure, when a view or sign-off's report is missing, when a
view names a path of this machine, when an SDC still calls the helper, and
when sign-off's run read another top DEF than the views. The full table is
``work/port_slacks.txt`` beside the views. In the hand-off of the top's
eleventh layout, against sign-off's run of the top in the release run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Port figures
     - Largest difference (ps)
   * - ``func``
     - SS, TT, FF
     - 428, 428, 428
     - 0.00
   * - ``shift``
     - SS, TT, FF
     - 464, 464, 464
     - 0.00

``make check-handoff-selftest`` judges copies of the models of each mode
with the corners swapped, with the tree delay taken out and with the
insertion taken off the arcs. It also times copies of the slow functional
constraints with one port's input delay dropped, with the reference pins
left out, and with the file missing. It fails unless the checks reject
every copy.

Not measured
============

* The chip's grid above M7 and its bumps, which the static drop leaves out,
  and current density at every level.
* Test patterns and fault coverage.
* Timing of the memories at SS and FF, which rests on typical views.
* Every figure of the ECO revision's layout.
