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

Every figure below was measured on the layouts of the last sign-off runs:
the top's seventh run (run record Top level sign-off, section Seventh run),
the bank's fourth run (run record Bank sign-off runs, section Fourth run)
and the rule store's run on its 340 x 116 um outline (run record Rule store
sign-off runs, section Outline at 64%). The hand-off views are built from
the same databases. The top's seventh run passed every check except the
record of its figures, since its setup slack had moved, and the figures
were recorded again after it.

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
limits. The constraints source sign-off's helper (``at_mean_arrival``) for
it, so a timer that reads them needs that helper, with ``clock_tree_built``
set to 1 once the tree is built. Without it the budgets count from the
clock edge. The minimum delays are 0. The constraints drive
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

The reference at the top's port registers was 498.4 ps at SS, 372.7 ps at
TT and 301.3 ps at FF after the ``clk`` pin (sign-off's report of the top's
seventh run). The budgets hold as written when the chip's tree clocks the
neighbouring registers at that arrival, that is, balanced to the block's
insertion delay rather than to the ``clk`` pin.

Timed flat across the whole hierarchy, against the hierarchy's mean arrival
rather than the top's port registers, the key inputs into K0 keep +19.7 ps
of setup at SS, against +45.0 ps in the top's own run (run record Top level
sign-off, section Seventh run). The gap is the later reference, since the
partitions' registers are clocked after the top's port registers.

Clock insertion delay
=====================

The chip's tree balances the block by its insertion delay from the ``clk``
pin. The figures below are copied from the design plan (section Clock
tree). They come from the clock report (``make clock-report``) on the
layouts above, with the router's extraction, over the clock pins of all
62,342 registers of the hierarchy in ``func``. The memories' clock pins are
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
     - 440.9
     - 499.5
     - 525.8
     - 520.1
     - 495.6
   * - TT
     - 325.0
     - 370.4
     - 397.5
     - 379.5
     - 365.0
   * - FF
     - 253.8
     - 297.5
     - 326.0
     - 299.7
     - 290.2

K0, the key input register, hangs on the gated branch of the trunk's north
tap. It is clocked 25 ps after O, the result register, at SS (15 ps at TT
and 10 ps at FF), and 21 ps after the hierarchy's mean at SS. Sign-off lists
K0's registers as clocked apart for pin timing, so the port registers' mean
is O's. No early branch for K0 or O is built.

The hand-off timing models carry the insertion delay in their clock tree
arcs and their clock-to-output arcs (``make check-handoff``). At the
tables' first index (no slew at ``clk``, no load beyond the pin):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` tree, min to max (ps)
     - ``clk`` to ``res_*`` (ps)
     - ``ring_clk`` tree, min to max (ps)
     - ``ring_clk`` to ``ring_out_*`` (ps)
   * - SS
     - 419.5 to 528.4
     - 631.2 to 754.6
     - 59.7 to 208.6
     - 325.8 to 493.8
   * - TT
     - 311.1 to 398.6
     - 461.7 to 540.9
     - 45.0 to 154.0
     - 220.2 to 326.1
   * - FF
     - 242.7 to 327.1
     - 363.7 to 418.2
     - 36.6 to 123.4
     - 160.7 to 232.8

The models are nominal. A session without the constraints' 5% derates
wrote the same model, so the chip's timing must apply its own. They also
leave out the constraints' driving cell on ``clk``, which adds 12.6 ps to
the latest clock arrival at SS in the same session. The models' earliest
tree delay at SS (419.5 ps) lies 21 ps below the clock report's minimum,
and their latest (528.4 ps) 2.6 ps above its maximum. About 13 ps of the
first is the driving cell. The rest was not traced, so the clock report's
table is the one to balance against.
At SS the latest result output (``res_id[5]``) leaves O's clock pin at
494.5 ps nominal and reaches the pin at 765.5 ps with 4 fF, which the
model's arc gives to within a picosecond.

Resets
======

Both resets are asynchronous and active low at the pins. Each is
synchronized in two stages into its own domain, and the flops reset
synchronously, so the synchronized reset asserts two cycles after the pin.
Either reset can be asserted alone (interface document, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Domain
     - Effect
   * - ``rst_n``
     - ``clk``
     - Keys are ignored and ``res_valid`` is 0. The banks are emptied and
       the registers return to their reset values. The rule store writes
       every ID row and is busy for 256 ``clk`` cycles, and a command in
       that time gets code 1. The ring keeps forwarding, and write and read
       requests get status 2.
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``ring_out_valid`` is 0 and the ring input is ignored. The overflow
       flag, the ready bit and the read data are cleared. The core keeps
       its rules and finishes a command in progress.

* Each reset must be held for at least 8 ``ring_clk`` cycles (32 ns) with
  both clocks running. The longest chain, a reset reaching the other
  domain's side of the FIFO, takes 18.1 ns for ``rst_n`` and 14.8 ns for
  ``ring_rst_n`` (design plan, section Resets).
* Keys are accepted from the second ``clk`` cycle after the first edge at
  which ``rst_n`` is sampled high. Frames are taken from the second
  ``ring_clk`` cycle after the first edge at which ``ring_rst_n`` is sampled
  high. Up to 4 ``ring_clk`` cycles after ``rst_n`` rises, a request frame
  can get status 1 or 2.
* Either reset empties the FIFO from both sides, and entries in it at the
  start of the reset are lost. The documents set no order between the two
  resets.
* The reset pins are bounded to 709 ps into their synchronizers, with no
  hold check. In ``shift`` both are held released.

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
     - top, sixth run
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
records give the worst rail (1.25%, 1.15% and 0.50%). The block draws 914.5 mW with
its partitions in the top's sixth run. The bank's own run gives 191.7 mW
and the rule store's 136.2 mW. Sign-off does not judge current density, and
the kit's technology LEF sets no limit for it.

Threshold voltage mix
=====================

Cells are RVT by default, with LVT and SLVT on critical paths, and SLVT
stays at or below 28% of the logic cells at each level. The shares below
are those of ``make check-vt`` on the routed layouts above (taps, fill and
macros not counted). The trim of the delay cells after routing swaps RVT cells
for RVT cells, so the counts are those of the sixth and seventh runs alike.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT
     - LVT
     - RVT
     - SLVT share
   * - top
     - 5,612
     - 5,657
     - 13,934
     - 22.3%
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
insertion delay equals the base's to a tenth of a picosecond at every
corner. The ECO top's whole sign-off run gives the base's slack (+45.0 ps
setup, +10.3 ps hold), a static drop of 1.25% and 914.1 mW, and flat
timing reads +18.1 ps of setup at SS (run record ECO on the bank, section
Whole sign-off run of the ECO top). Its views come from the same rules
with ``HANDOFF_REVISION=eco``.

Hand-off views
==============

``make handoff`` builds the views under ``$(BUILD)/handoff/base`` from the
routed top and the partitions' routed views, which ``make final-atcam
views`` makes first. It never rebuilds a layout, and stops if one of its
inputs is missing. ``HANDOFF_REVISION=eco`` takes the ECO revision's build
folder (``$(BUILD)/eco``) and writes ``$(BUILD)/handoff/eco``. Each view is
made again only when the content of its inputs changes, and the target
ends with the check below. The views are build outputs and are never
committed. The base views were built from the databases that the sign-off
runs above read (the top's DEF and GDS have the same SHA-256).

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
   * - ``atcam.v``
     - the top's routed netlist, with the partitions as instances
     - 2.6 MB
   * - ``atcam.spef``
     - the top's own nets, the router's extraction
     - 73 MB
   * - ``atcam_func.sdc``, ``atcam_shift.sdc``
     - the top's constraints of both modes
     - 5 kB each
   * - ``atcam_bank.*``, ``atcam_rstore.*``
     - each partition's abstract, timing models at the three corners,
       routed netlist and SPEF
     - 137 MB in all
   * - ``SHA256SUMS``
     - the checksum of every view
     -

The netlist is hierarchical. ``atcam.v`` instantiates ``atcam_bank`` and
``atcam_rstore``, whose netlists are ``atcam_bank.v`` and
``atcam_rstore.v``, and the three SPEF files annotate them in the same way.
The timing models are written from the routed top with propagated clocks,
the partitions timed by their own views of the same corner, the router's
extraction, and the functional constraints without their driving cell. No
model of ``shift`` is written. The constraints source sign-off's helper for
the mean-arrival reference (section Port budgets above).

``make check-handoff`` reads the three models and fails unless each carries
a clock tree delay on both clocks, no clock-to-output arc is shorter than
that corner's earliest insertion delay, and SS, TT and FF fall in that
order. ``make check-handoff-selftest`` judges copies of the models with the
corners swapped, with the tree delay taken out and with the insertion taken
off the arcs, and fails unless the check rejects all three.

Not measured
============

* The chip's grid above M7 and its bumps, which the static drop leaves out,
  and current density at every level.
* Test patterns and fault coverage.
* Timing of the memories at SS and FF, which rests on typical views.
* Every figure of the ECO revision's layout.
* A timing model of ``shift``.
