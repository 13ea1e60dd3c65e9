====================
Top level clock tree
====================

The stock tree builder gave the top's ``clk`` a tree 19 to 31 buffers deep,
with 728 to 999 ps of latency (Top level to global route). We replaced it with
a trunk of our own, built by ``flow/atcam/trunk.tcl``, and run the tree
builder only on the nets at the ends of the trunk. Every figure below is at
the slow corner, with the latency taken midway between early and late, as
sign-off takes it, unless marked otherwise.

The trunk
=========

The root buffer sits under the ``clk`` pin at mid-strip. A chain runs along
the north band to each column (banks 0 to 3 and the rule store), with a
``BUFx12f`` about every 85 um. Bank 0 is farthest from the pin (421 um, five
stages), so the chains to the nearer columns are padded with ``BUFx2`` delay
cells (0, 4, 6, 6 and 2 cells) to reach their partition pins together. At the
end of each chain one buffer drives the partition's clock pin and the others
feed the taps of the top's own sinks.

- The top's registers and clock gates are grouped by column and by band
  (north band, south band, west region). The tree builder places buffers on
  rows only and the partitions cut every row between the bands, so a tap
  that fed the south band from the north walked round the west end of the
  strip (run 3, 12 levels and 835 ps for eight registers under the rule
  store). Each band now has taps of its own, and a riser buffer in the north
  band drives the south and west taps with a wire across the partition.
- In each group the clock gates and the plain registers hang on separate
  taps. With a list of nets the builder balances each net on its own, so a
  gated tree ends one gate and two or three levels later than a plain tap.
  The plain register taps are delayed by four cells to match.
- After the tree is built, the groups are timed on a first global route and
  any group that arrives more than one delay cell before the mean of all
  groups gets delay cells at its root (9 cells in the last run). The trunk's
  long wires are routed on M6 and M7, which the M5 estimate of the tree
  missed by up to 60 ps per group.
- The trunk cells and nets are kept from repair. In run 6 repair put slow
  ``BUFx3`` and ``HB1xp67`` cells into trunk wires after global routing.

The tree builder runs with the flow's own settings, on the tap nets and the
gated nets only. It still delays one tree by 37 ps to spare hold cells (the
rule store's south gated tap, 612 ps). The partitions' own trees (about
255 ps in a bank and 215 ps in the rule store, from their views) put their
port registers next to the top's registers.

.. list-table:: Latency at global route, last run
   :header-rows: 1

   * - Sinks
     - Slow (ps)
     - Fast (ps)
   * - Partition clock pins
     - 274 to 321
     - 153 to 199
   * - Top registers (3,146)
     - 511 to 642, mean 553
     - 285 to 394, mean 331
   * - Stock tree, top registers
     - 968 to 1,084, mean 1,019
     - 616 to 703, mean 655

Partition pins are 7 to 10 buffers from the ``clk`` pin and registers 14 to
19, against 19 to 31 before. 336 registers arrive after 600 ps, 150 of them
on the delayed tree. The trunk adds 121 cells, and the builder 400 more on
the taps, gated nets and ``ring_clk``, against 577 for the stock tree.

Runs
====

Each run is the tree stage, its repair and, where given, global routing with
its repair. Setup and hold are the worst over both modes and both corners.

.. list-table::
   :header-rows: 1

   * - Run, change
     - Register latency, tree built unless marked (ps)
     - Tree built (setup / hold, ps)
     - Tree stage repaired
     - Global route repaired
   * - Stock tree (Top level to global route, run 2)
     - 968 to 1,084 (global route)
     - -858 / -122
     - -345 / +0.7
     - -749 / -40
   * - 1, five-stage chains, partition pins on the tap nets
     - 416 to 1,043
     - -616 / -750
     - -344 / -426
     -
   * - 2, partition pins on a buffer of their own, six delay cells before
       the register taps, no waiting between trees
     - 460 to 1,206
     - -622 / -648
     - -398 / -270
     -
   * - 3, no delay before the register taps, nearer chains padded
     - 420 to 1,162
     - -776 / -639
     - -330 / -91
     -
   * - 4, as 3 without timing-driven skew
     - 420 to 1,162
     - -776 / -639
     - -329 / -160
     -
   * - 5, taps by band and by gates and plain registers, risers
     - 494 to 635
     - -886 / -372
     - -361 / -6.3
     -
   * - 6, K0 on the balanced taps
     - 494 to 635
     - -882 / -353
     - -342 / -18
     - -379 / -6.2
   * - 7, trunk nets kept from repair
     - 494 to 635
     - -882 / -353
     - -342 / -18
     - -404 / -0.6
   * - 8, O on the balanced taps
     - 474 to 645 (global route)
     - -807 / -87
     - -338 / -13.5
     - -603 / +6.9
   * - 9, groups balanced by delay cells
     - 480 to 630 (global route)
     - -849 / -87
     - -338 / +11.5
     - -465 / +1.6
   * - 10, groups timed on a first global route
     - 505 to 636 (global route)
     - -811 / -75
     - -337 / -11.7
     - -483 / +1.2
   * - 11, as 10 without the router's own tree options
     - 511 to 642 (global route)
     - -854 / -89
     - -341 / +11.2
     - -645 / +1.9

Runs 2 to 10 kept the trees from waiting for one another, and runs 4 to 10
kept them from being skewed for data paths, by two options of the router's
own. Run 11 leaves them out, so that the script keeps to OpenROAD's options. Its
tree differs from run 10 only by the delayed rule store tap. Setup TNS in
run 11 is -2.5 ns after the tree stage and -27.4 ns at global route, against
-5.5 and -40.9 ns with the stock tree. Global routing overflows by 8 tracks
on 8 gcell edges. The worst path at global route moves
by up to 240 ps from run to run (runs 7 to 11), always on ``scan_out`` or on a
band wire of 300 um or more, because repair at global route buffers these
wires differently each time. Repair at global route also makes matters worse
in every run (run 11: -345 ps and -4.8 ns after the first route, -645 ps and
-27.4 ns after repair and the second route).

K0 and O
========

The specification (Clock tree) clocks K0 and O from an early branch with at
most 150 ps from the pin. We built that branch (K0 in runs 1 to 5, O in runs
1 to 7) and then took both registers back onto the balanced taps.

- The branch is not fast enough. O is 243 um west of the pin and 158 um down,
  across bank 1 where no buffer can be placed. The best branch (three
  ``BUFx16f`` cells in SLVT and a ``BUFx12f`` tap) reached O's clock pin in
  207 ps after global routing and 273 ps with the M5 estimate (run 7). K0,
  195 um from the pin, took 277 ps with the M5 estimate (run 5).
- K0 fails the key input budget. The budget counts from the mean arrival of
  the top's registers, about 550 ps, which must sit near the partitions' port
  registers (about 300 ps at the pin and 255 ps inside). The plan allows K0
  at most about 340 ps ahead of that mean (490 ps against 150 ps). In run 5
  K0 was about 390 ps ahead of the register the budget counted from, and
  ``key_data[5]`` to ``u_key_dist.k0_data[5]`` missed by 53 ps. The
  synchronized reset and the gate enable into K0 also come from the west
  region on balanced clocks and missed by 170 ps
  (``u_core_reset_sync.second`` to ``u_key_dist.k0_valid``) and 163 ps
  (``u_key_dist.u_k0_gate.u_icg/ENA``).
- O gains nothing under the present constraints. The result ports are timed
  against the mean arrival with a minimum delay of 0, so an early O fails
  hold at the port, and repair put seven hold cells (565 ps) between each
  result register and its port (run 7, ``res_id[8]``). The result then leaves
  no earlier than from a balanced O.

.. code-block:: text

   run 7, global route, res_id[8]
     206.6 ^ u_merge.res_id[8]$_SDFF_PP0_/CLK
     302.2 v u_merge.res_id[8]$_SDFF_PP0_/QN
     387.9 v hold11864/Y (HB3xp67) ... 867.4 v hold13257/Y (HB2xp67)
     915.1 ^ res_id[8] (out)

An early branch needs the result and key ports timed against the ``clk``
pin, and 200 ps in place of 150 ps in the plan, or the ``clk`` pin moved
towards the western third.

What still fails
================

At global route 330 endpoints miss setup and none miss hold. All of the worst
ones are band paths of 200 to 900 um between the partitions and registers of
the column stages, which the placer has spread far along the bands (column 0
registers from x = 23 to 364 um, column 3 from 333 to 779 um). On these
paths the capture edge is 60 to 110 ps before the launch edge in the
reports, of which about 55 ps is the 5% derate on either side of a 550 ps
tree.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path at global route (run 11)
     - Slack (ps)
     - Cause
   * - Functional ``scan_out`` budget
     - ``u_bank3/scan_out[1]`` to ``scan_out[10]``
     - -654
     - The bank's pin is at x = 612 um, and the bank takes 522 ps from its
       clock pin to the pin. 927 ps of buffered wire to the west edge remain
       against a budget of 100 ps.
   * - Rule store to column 3
     - ``u_rstore/sts_rdata[5]`` to
       ``g_column[3].u_column.west_sts_rdata[5]``
     - -393
     - The register sits in the north band near x = 374 um, about 500 um
       from the rule store's pin at x = 879 um. The rule store takes 402 ps
       from its clock pin to the output, and the wire 855 ps.
   * - Column 3 to rule store
     - ``g_column[3].u_column.east_cmd_entry[4]`` to ``u_rstore/cmd_entry[4]``,
       and the ``ack_slot`` and ``ack_stash`` inputs
     - -348
     - The same spread of column 3 registers, 711 ps of wire to the rule
       store's pins.
   * - Column reset repeater
     - ``g_column[2].u_column.rst_repeat_n`` to ``u_bank2/rst_n``
     - -150
     - The repeater sits under bank 1 (x = 261 um), 186 um from bank 2's pin,
       and drives the pin and the column's reset loads through seven buffers
       and an inverter (375 ps), against 15 buffers and about 850 ps with the
       stock tree. ``u_rstore/rst_n`` misses by 166 ps in the same way.
   * - Status back to the register file
     - ``g_column[0].u_column.west_stash_count[23]`` to
       ``u_regfile.trigger[3]``
     - -234
     - The column register reaches the west region through 693 ps of
       buffered wire.

The key bus (K0 to K1 of bank 3, -249 ps) and the result repeaters
(``u_merge.r1_*``, -106 ps) also miss, for the same reason.

Changes outside the clock scripts
=================================

- Tree stage script. ``flow/lib/run_cts.tcl`` must source
  ``flow/$design/trunk.tcl`` in place of its own ``clock_tree_synthesis``
  call when the level has one. Until then ``make global-route-atcam`` still
  builds the stock tree. The runs above used a copy of the stage script with
  that one change.
- Stage stamps. ``flow/backend.mk`` should leave ``trunk.tcl`` out of
  ``level_scripts`` and add it to ``backend_scripts``, so that an edit of the
  trunk reruns the tree stage only. As it stands, it floorplans and places
  the top again and reaches the tree stage through the placement.
- Placement. Each column's band registers should be held in a region under
  their own bank (and the last column's next to the rule store's pins), as
  Partition port budgets (Where the paths run) assumes 100 um at most. This
  is the largest single cause of the misses above.
- RTL. The column reset repeater should drive the bank's ``rst_n`` alone
  from a register beside the pin, with the column's own loads on a second
  register. The rule store's ``sts_rdata`` and the column 3 responses need
  a register stage at the rule store's edge if the columns cannot be held
  within 100 um of its pins.
- Constraints. The functional budget of ``scan_out`` cannot be met from the
  banks and the rule store, which are 300 to 1,000 um from the west edge. A
  budget from that distance, or a written false path in ``func`` (the port
  carries no data there), is needed. If K0 and O are to be clocked early,
  the key and result ports must be timed against the ``clk`` pin.
- Repair at global route. The second route after repair is worse than the
  first in every run, by 100 to 300 ps and about 20 ns of TNS.
- Router options. The two options left out in run 11 can be given from the
  tools folder if the integration wants them there. They saved the 37 ps
  wait and 3.8 ns of TNS at global route, which is within the run-to-run
  spread.

Not done
========

Setup is far from met, so the top was not routed in detail. The clock slew
limit and the port register window of sign-off were not checked on this
tree. All runs started from the same placement, and the global-route figures
vary by up to 240 ps from run to run, as noted above.
