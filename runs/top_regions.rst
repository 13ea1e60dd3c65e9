===========================
Top level placement regions
===========================

The top's band registers are now held near the partition pins they serve by
placement regions, set up in ``flow/atcam/floorplan.tcl`` with the trunk
tree of ``flow/atcam/trunk.tcl`` unchanged. Before this, the placer spread
each column's registers far along the bands (column 3 from x = 333 to
779 um), while the port budgets of ``doc/budgets.rst`` assume at most about
100 um from the pin. With the regions, setup at global route goes from
-663 ps to -308 ps and the failing paths left are mostly the functional
``scan_out`` budget.

Regions
=======

Every region is inclusive and holds registers and clock gates only, because
the combinational cells of the flat netlist carry no module name.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells held
     - Box (um)
   * - ``west``
     - ring side, register file, synchronizers (unchanged)
     - x 0 to 19, full height
   * - ``column0`` to ``column2``
     - the column's bank registers: insert, ack, bank configuration,
       status counts, ``u_ins_gate``, ``rst_repeat_n``
     - x from the bank's west edge + 50 to + 160, y 8 to 15
   * - ``column3``
     - the same registers of the last column
     - x 602 to 930, y 8 to 15
   * - ``key0`` to ``key3``
     - ``u_key_dist.g_k1[c]`` (K1 and its gate)
     - x from the bank's west edge + 60 to its east edge, y 157 to 159.6
   * - ``bus0`` to ``bus2``
     - the column's rule store bus: ``east_rs_cfg_*``, ``east_cmd_*``,
       ``west_sts_*`` and their gates
     - 90 um wide, centered at x = 235, 450 and 665, y 161 to 164.9
   * - ``bus3``
     - the last column's rule store bus
     - x 840 to 940, y 136 to 150

The boxes follow the pins. A bank's south pins lie 58 to 152 um from its west
edge and its key pins 104 to 150 um, so the column boxes span the first and
the K1 boxes the second, each in the half of its band next to the bank. The
rule store bus runs from ``u_regfile`` through all four columns to the rule
store's north pins (x = 855 to 920 um, y = 135 um), so its stages are spaced
evenly between the west region and the box above the rule store, about
215 um apart. The north boxes leave the trunk row at y = 160 um free.

R1 and the merge are left free. The merge compares all four R1 registers in
one cycle, so R1 held beside each bank puts up to 500 um into that compare
(the earlier trial in ``runs/place.rst``).

Why regions failed before
=========================

``runs/place.rst`` held the ring side, K1, the column stages and R1 in
inclusive regions covering their bands. The top ended at -2,322 ps with
8,132 repair buffers, with R1 of bank 3 to ``u_merge.m_id[15]`` worst. A
further region for K0 and the merge overlapped the column regions and failed
legalization (DPL-0036).

Our first run here showed a second cause. The global placer places each
region's cells inside its box and every other cell outside all boxes, and the
legalizer keeps repair and clock buffers out of the boxes too. With boxes over
the full south band under the banks and the full north band above them, the
top's free cells had 4.5% of the core (``GPL-0019`` for ``top-level``). K0,
R1, the merge and the columns' logic went above the rule store and to the
east end of the south band, placement repair added about 24,000 buffers, and
the first global route of the tree stage stopped with congestion:

.. code-block:: text

   [WARNING GRT-1285] 4151 nets must cross the edge of the area from (0.0, 0.0) to (30.2, 166.0) um
   [ERROR GRT-0116] Global routing finished with congestion.

We therefore keep each box to the half of its band next to the pins and to
the span of those pins, so that the logic, repair buffers and tree buffers
have room beside every box.

Runs
====

Each run is ``make global-route-atcam`` from a new placement. Setup and hold
are the worst over both modes and both corners from ``grt_summary.rpt``, and
overflow is that of the last global route. Failing ends were counted in a
separate session on the global-route database with its guides, in the
functional mode at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow (tracks, edges)
     - Failing ends
   * - Before (ring side only)
     - -662.7
     - -43,236
     - -1.8
     - 1, 1
     - not counted
   * - 1, full band boxes for columns and K1
     - -4,780 at placement
     - -6,583,841 at placement
     -
     - tree stage stopped (GRT-0116)
     -
   * - 2, half band boxes, last column's bus above the rule store
     - -624.2
     - -18,771
     - -4.1
     - 8, 8
     - 223
   * - 3, as 2 with the bus of columns 0 to 2 and the reset repeaters free
     - -684.4
     - -22,879
     - -7.5
     - 165, 55
     - 288
   * - 4, as 2 with the bus stages spaced along the north band
     - -307.9
     - -4,004
     - +10.2
     - 1, 1
     - 50

In run 2 the bus stage of column 2 sat under bank 2 and the one of column 3
above the rule store, about 400 um apart, so that hop failed
(``west_sts_rdata`` -287 ps on 16 ends, ``east_rs_cfg_wdata`` -242 ps on 22
ends), and the reset repeater of column 3 missed by 321 ps from
``u_core_reset_sync.second``. Freeing the bus stages (run 3) let the placer
pull column 0's stage east, so the register file to column 0 failed by
303 ps, and overflow rose to 165 tracks. Spacing the stages evenly (run 4)
removed the bus paths from the failing list. Runs 2 and 4 were each run
twice and gave the same figures.

Run 4 is kept. Compared with the state before:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Run 4
   * - Repair buffers at global route
     - 14,492
     - 14,400
   * - SLVT share at global route
     - 16.4%
     - 23.4%
   * - Clock buffers
     - 403
     - 399

The SLVT share rises but stays under the limit of 28% (``check_vt_share.py``
passes on ``grt.def``). ``check_floorplan.py`` passes on the new placement.

What still fails
================

.. list-table::
   :header-rows: 1

   * - Group
     - Ends
     - Worst (ps)
   * - ``u_bank3`` to ``scan_out``
     - 3
     - -296
   * - ``u_rstore`` to ``scan_out[12]``
     - 1
     - -293
   * - ``u_bank1`` and ``u_bank2`` to ``scan_out``
     - 6
     - -193
   * - Column bus register to ``scan_out[14]``
     - 1
     - -105
   * - ``u_merge.r1_id`` to ``u_merge.m_id``
     - 16
     - -90
   * - Column ``west_sts_rdata`` to ``u_regfile.read_data``
     - 4
     - -52
   * - ``u_key_dist.k0_data`` to K1
     - 6
     - -49
   * - ``u_rstore`` to ``g_column[3].u_column.u_ins_gate``
     - 1
     - -47
   * - ``u_core_reset_sync.second`` to ``rst_repeat_n``
     - 1
     - -43
   * - ``rst_repeat_n`` to ``u_rstore/rst_n``
     - 1
     - -33
   * - Column ``west_sts_result`` to ``u_regfile.region_map``
     - 3
     - -24
   * - Other column and register file paths
     - 5
     - -12

The ``scan_out`` paths carry no data in the functional mode and need the
budget or false path asked for in ``runs/top_clock_tree.rst``. Placement
cannot meet them, because the partitions' scan outputs are 300 to 1,000 um
from the west edge. The rest are within 90 ps:

- R1 to the merge (-90 ps). R1 spans x = 140 to 585 um and the merge sits at
  x = 300 um under the result pins. A region for R1 and the merge together
  was not tried.
- K0 to K1 (-49 ps). K0 is left free (x = 195 to 647 um), and K1 of bank 3
  is held above the bank's key pins at x = 622 to 662 um, up to 660 um from
  the key ports in the western third.
- The reset repeaters still take the synchronized reset from the west region
  in one cycle, and the repeater of column 3 drives both ``u_bank3`` and
  ``u_rstore``. The register split of ``runs/top_clock_tree.rst`` still
  applies.

Not checked
===========

Only the first placement seed was run. The top was not routed in detail and
sign-off was not run on this placement. The failing ends of the state before
were not counted in the same way (``runs/top_clock_tree.rst`` gives 330 for
its run 11).

Clean build
===========

The first CI run from a fresh checkout after this change gave other
figures at the top's global route than the rebuild above:

.. code-block:: text

   OPEN  flow/atcam/grt/setup   worst setup slack -331.3 ps, total -4743.0 ps
   FAIL  flow/atcam/grt/hold    worst hold slack -19.0 ps

A clean build placed the top from the placed partitions' abstracts and
then built its tree from the routed views, which were written under the
same file names, so our rebuild had placed the top a second time from the
routed views. The top's floorplan now waits for the routed views, and their
copies carry content stamps of their own. A clean build in a fresh
checkout then gave exactly the rebuild's figures.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Clean, placed from the abstracts (before)
     - -331.3
     - -4,743
     - -19.0
   * - Clean, placed from the routed views
     - -307.9
     - -4,004
     - +10.2
   * - Rebuild
     - -307.9
     - -4,004
     - +10.2
