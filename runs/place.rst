=====================
First placement
=====================

All three levels were synthesized, floorplanned and placed at full size with
``make place``, which also builds the partition views that the top places
its partitions from. Timing is at the SS corner with the functional
constraints of ``constraints/``: 5% early and late derates on cells and
nets, 10% on the memories, 20 ps setup uncertainty and ideal clocks. Setup
repair ran at placement (``repair_design``, then ``repair_timing``), with
parasitics estimated from the placement.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Cells placed
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - ``atcam_bank``
     - 164 x 140
     - 43,217
     - 64%
     - +29.9
     - 0
     - 6.7%
   * - ``atcam_rstore``
     - 340 x 119
     - 6,119
     - 63%
     - +21.9
     - 0
     - 10.3%
   * - ``atcam``
     - 1,066 x 166
     - 14,983
     - 77%
     - +8.3
     - 0
     - 8.3%

Cells exclude taps and memories. The top's figures rest on the slow-corner
timing views of the placed partitions, which the router wrote with ideal clocks,
and every figure rests on memories with a typical view only, so all of them
are estimates.

Worst paths
===========

The bank's worst paths are the compares of stage B3. The way compare from
the key copy ``u_key.b2_key_way`` into ``u_ways.b3_hit[0]`` has +29.9 ps.
The compare of the memory's read data follows, from ``u_ram13`` (way 3,
value bits 127:64) into ``u_ways.b3_hit[3]`` at +35.6 ps, where the memory's
derated clock-to-output takes a third of the period:

.. code-block:: text

    0.0  u_ram13.u_macro/clk1 (ram_1r1w_128x64)
  239.8  u_ram13.u_macro/dout1[38]
  323.7  AO33x2    first compare gate
  493.4  OR4x1     first stage of the 128-bit OR
  609.7  OR5x1     last stage
  621.1  u_ways.b3_hit[3]/D                required 649.5

The stash compare (``u_key.b2_key_stash`` to ``u_stash.b3_hit``) follows at
+39.4 ps.

In the rule store the worst paths start at the ``cfg_addr`` port and end in
the read data register ``u_regs.sts_rdata`` (+21.9 ps), so they use the
input budget of 315 ps.

At the top the worst path is the reset repeater of column 3
(``g_column[3].u_column.rst_repeat_n``) to the rule store's ``rst_n`` pin:
ten repeaters and 355 ps, against 364 ps that the rule store's view leaves
(+8.3 ps). The rule store access bus from the same column follows at
+24.1 ps and the status return into ``u_regfile`` at +35.3 ps.

No level is worse than -35 ps, so no RTL change is asked for at this stage.

Insert loop
===========

The loop runs from the allocator's occupancy flops through the bucket read,
the way or stash choice and back to the occupancy, the stash count and the
grant register. Its worst placed slack is +100.6 ps, from
``u_allocator.occupancy[141]`` to ``u_allocator.grant_slot[0]``:

.. code-block:: text

  103.3  occupancy[141]/QN    SDFHx1
  386.7  AND3x1               end of the 128-to-1 occupancy read (five gates)
  536.1  NAND2x1              way encoding
  563.1  grant_slot[0]/D      required 663.7

The ECO needs 50 ps on the routed database with clocks propagated, so the
loop must keep about half of its placed margin through the tree and routing.

The padding of the allocator's registers decides both the room for the ECO
and the loop's slack, and the placement draw moves the loop by about 20 ps.
We took four sites a side.

.. list-table::
   :header-rows: 1

   * - Padding (sites a side)
     - Seed
     - Bank WNS (ps)
     - Loop slack (ps)
   * - 0
     - 1
     - +36.3
     - +98.5
   * - 1
     - 1
     - +47.3
     - +104.9
   * - 2
     - 1
     - +28.4
     - +62.8
   * - 2
     - 2
     - +22.8
     - +83.4
   * - 4
     - 1
     - +29.9
     - +100.6

Changes that decided the result
===============================

Rule store SLVT share
---------------------

The first placement of the rule store met timing with 29.9% of its cells in
SLVT, over the limit of 28%. Most of them were repeaters that
``repair_design`` put on the insert bus and on the memory write data, which
cross the whole rule store. We barred SLVT buffers, inverters and hold
buffers in the rule store's layout (``extra_dont_use`` in its setup).

.. list-table::
   :header-rows: 1

   * - Rule store
     - WNS (ps)
     - SLVT
   * - All flavours
     - +31.7
     - 29.9%
   * - No SLVT repeaters
     - +42.9
     - 13.4%

These two runs had the pins placed before the power grid. Pins now follow
the grid, because the M5 straps run to the outline and a pin under one
shorted to it, and the rule store then reads +21.9 ps and 10.3% SLVT.

A trial in which repair changed only the cells of failing paths kept SLVT at
26.8% but ended at +10.8 ps, and at -148.6 ps with the repeaters barred as
well, so it was not taken.

Top regions
-----------

We first held the top's registers to the plan's regions with inclusive
placement regions: the ring side in the west region, K1 above its bank, and
the column stage and R1 under their bank. The top then ended at -2,322 ps
(TNS -417 ns), with 1,277 failing ends and 8,132 repair buffers. The worst
path ran from R1 of bank 3 (``u_merge.r1_id[3]``) to the merge register
``u_merge.m_id[15]``: the merge logic had no region, so the placer spread the
four-way compare between R1 registers 500 um apart, and single unbuffered
stages took 300 to 420 ps each. A first attempt that also held K0 and the
merge in the western third failed legalization outright (DPL-0036 on 852
column registers), as those regions overlapped the column regions.

We now hold only the ring side to the west region and let the timed
placement place the rest. K1 then lands above its bank on its own, the merge
and the output register under the result pins, and R1 between the banks and
the merge.

.. list-table::
   :header-rows: 1

   * - Top regions
     - WNS (ps)
     - TNS (ps)
     - Failing ends
   * - Ring side, K1, columns and R1
     - -2,322
     - -416,917
     - 1,277
   * - Ring side only
     - +27.5
     - 0
     - 0

The top now reads +8.3 ps with the pins after the grid and the bank padding
of four sites.

Checks
======

``make check-floorplan`` passes at every level: outline, utilization,
macros inside the core, mirrored pairs, macro keep-outs, pin edges, routing
layers, scan flops, the scan enable of every flop, and the chains (bank 3 x
4,840 flops, rule store 1,111, top 1,573 + 1,573 on ``clk`` and 898 on
``ring_clk``). Each synchronizer's stages stay together in their chain,
first stage first. The scan enable gets its buffer tree from
``repair_design``, and every SE pin sees it without inversion:

.. list-table::
   :header-rows: 1

   * - Level
     - SE pins
     - Tree cells
     - Depth
     - Largest fanout
   * - ``atcam_bank``
     - 14,580
     - 832
     - 10
     - 32
   * - ``atcam_rstore``
     - 1,125
     - 110
     - 29
     - 33
   * - ``atcam``
     - 4,083 and 5 partition pins
     - 224
     - 15
     - 33

The rule store's tree is a chain of about 30 buffers along the macro row. That is
slow but harmless at the 10 ns shift period, and ``scan_en`` is constant in
functional mode.

``signoff run --early`` on each level's placed DEF, with the partitions' own
placed views at the top, first passed the tap rule and the SDC checks but
failed ``constrained`` at every level, because the functional SDC gave the
stitched ``scan_out`` ports no output delay, so its false path to them
matched no path either (``exceptions``). The functional SDCs now give
``scan_out`` a nominal output budget of 100 ps in place of the false path,
and ``--early`` passes lock, placement, sdc, constrained and exceptions at
every level (SIGNOFF PARTIAL, its best verdict).

Make targets
============

A clean ``make -j2 place`` (two placement jobs of 8 threads) takes about 40 s:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``atcam_bank``
     - ``atcam_rstore``
     - ``atcam``
   * - ``synth-LEVEL``
     - 4 s
     - 1 s
     - 1 s
   * - ``floorplan-LEVEL`` (with scan swap and grid)
     - 1 s
     - 1 s
     - 1 s
   * - ``place-LEVEL`` (with scan stitch and repair)
     - 13 s
     - 9 s
     - 11 s
   * - ``abstract-LEVEL`` (LEF and three timing views)
     - 7 s
     - 7 s
     -
   * - picture
     - 2 s
     - 1 s
     - 1 s

A second ``make place`` after ``touch`` on every input reruns nothing, and the
same inputs give the same slacks.

Not run
=======

Hold, clock tree, routing, parasitic extraction, the fast corner, IR drop and
equivalence of the placed netlists were not run at this stage.
