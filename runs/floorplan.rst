=====================
First floorplan sizes
=====================

The plan sized the outlines from an estimate of 0.13 um2 per cell. We
resized them from the synthesized netlists, with the scan flops that the
floorplan stage swaps in, and kept the strip height of 166 um that the
neighbours fix. Utilization here counts cells, taps and macros over the core
(the row area), as sign-off does.

Bank
====

At ``STASH_ENTRIES`` = 40 the bank has 38,506 cells in 6,578 um2 besides its
17 memories. The scan swap replaces 14,520 flops (``DFFHQNx1`` of 1.08 um
by ``SDFHx1`` of 1.35 um), which adds 1,059 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Synthesized cells
     - 6,578
   * - Scan swap
     - 1,059
   * - Taps
     - 50
   * - 17 ``ram_1r1w_128x64`` (16.72 x 21.6 um)
     - 6,140
   * - Total
     - 13,827

At 62% this needs a core of 22,300 um2. The core is 137.7 um high inside the
140 um bank, so it is 161.8 um wide and the bank is 164 x 140 um, against the
plan's 176 x 140. The floorplan database reads 62% and the placed one 64%.

The macro rows set a lower bound of their own. Four mirrored pairs of
16.72 um macros with 6 um pin channels take 4 x 39.44 = 157.8 um, so the
1.36 um left between pairs carries no rows. We keep 4.32 um of rows between
each macro row and the outline, so that the row area spans the whole
outline, and the middle region is 86 um high.

Each column of the bank holds one way: value macros ``u_ram 4w`` and
``4w+1`` on the south edge and mask macros ``4w+2`` and ``4w+3`` on the
north edge. The ID macro ``u_ram16`` sits in the centre.

Rule store
==========

The single row of 17 ``fakeram_256x128`` macros (16.72 x 84 um) sets the
width. Eight mirrored pairs share 6 um channels, and the ID macro ``u_ram16``
in the middle of the row has its own 6 um channel on its west side, so the
row is 17 x 16.72 + 9 x 6 = 338.2 um in a core of 338.9 um. The rule store
is therefore 340 um wide, and 119 um high as the strip leaves it (166 um less
both bands and the 21 um top region above it).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Synthesized cells (4,140 cells)
     - 647
   * - Scan swap (1,111 flops)
     - 81
   * - Taps
     - 27
   * - 17 macros
     - 23,876
   * - Total
     - 24,631

This gives 62.3% of the 39,530 um2 core, under the 64% target because the
logic is a third of the planned 1,950 um2. A height of 116 um reaches 64%, but
the macros fill the utilization either way and the logic strip below them is
about 8% full, so we kept the plan's height.

Top
===

The strip is the sum of its parts: the 20 um west region, four banks of
164 um, the 340 um rule store and five 10 um channels, 1,066 um in all,
rounded up to whole sites (1,066.014 um). With the 16 um south band and the
10 um north band around the 140 um banks it is 1,066 x 166 um, or 6.4 to 1.
The top has 9,186 cells of its own in 1,573 um2, and its utilization with the
partitions is 77%.

The rows left in the channels are narrower than the 14 um that the tap step
needs, so it removes them and the channels hold no top logic. Only the ring
side (ring slave, FIFO, register file and the synchronizers) is held to the
west region, by an inclusive placement region on its registers.

Pins
====

.. list-table::
   :header-rows: 1

   * - Level
     - North
     - South
     - West
   * - Bank
     - ``key_*``, ``clk`` (centre)
     - ``ins_*``, ``ack_*``, ``res_*``, ``sts_*``, ``cfg_*``, ``rst_n``, ``scan_*``
     -
   * - Rule store
     - ``cfg_*``, ``cmd_*``, ``sts_*``, ``clk`` (centre)
     - ``ins_*``, ``ack_*``, ``rst_n``, ``scan_*``
     -
   * - Top
     - ``key_*`` (western third), ``clk`` (mid-strip)
     - ``res_*`` (western third)
     - ``ring_*``, ``rst_n``, ``ring_rst_n``, ``scan_*``

Power grid
==========

Each partition has M1 and M2 rails on the rows and M5 and M6 straps at a
5.4 um pitch over the whole outline, macros included, so every memory's M4
supply pins meet the M5 straps above them. The M6 straps are the
partition's supply pins. The top adds M7 straps at a 10.8 um pitch and joins
them to the partitions' M6 pins with a 0.34 x 0.08 um cut pitch, because
pdngen's default V6 cuts stand closer than the spacing rule allows. The
static drop has not been analysed yet.
