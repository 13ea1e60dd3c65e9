=====================
Top level first route
=====================

The top left global routing at -307.9 ps (``top_regions.rst``). Five changes
took it through detailed routing to a final database that meets setup and
hold on the router's extraction. Each run is ``make final-atcam`` or
``make global-route-atcam`` from a new synthesis of the top. The partitions
were rebuilt by the same commands and came out bit for bit the same (the
SHA-256 of each partition's ``final.def`` and ``final.gds`` did not change),
so their sign-off runs still stand.

Causes and fixes
================

* Scan outputs. The thirteen worst paths (down to -296 ps) ran from the
  partitions' chain ends to the ``scan_out`` pins, which have a nominal
  100 ps budget in the functional mode. Every ``scan_out`` pin is now an AND
  of its chain's end and ``scan_en``: the RTL gates the partitions' chains,
  and the stitch adds the gate for the top's three own chains. In ``func``
  the pins are constant and start no path.
* Reset repeaters. One register per column carried the core reset up to
  600 um from the west region (-43 ps) and on into the rule store's reset pin
  (-33 ps), whose budget leaves the top about 370 ps. Each column now has two
  registers, one halfway that resets K1 and R1 and one under the bank's pins,
  and the rule store has a register of its own beside its pins.
* Regions. K0 is held at the east end of the key pins, with the outer K1
  boxes on the half of their bank that faces it. Each column's first reset
  register sits halfway between the west region and its loads. R1, the merge
  and O share a box under the result pins, and the first rule store bus
  stage moved 65 um nearer the register file.
* Repair order. The limit repair that follows hold repair at global routing
  put slew buffers into the merge's compare, so that the top went from
  +2.3 ps after setup repair to -173 ps at the end of the stage. The top now
  asks for one more setup pass after the limit repair.
* Partition abstracts. The first detailed route left 2,407 router markers,
  all at the key pins of the banks (y = 156 um) and the north pins of the
  rule store (y = 135 um), as shorts and spacing faults against the
  partition's own obstruction. The abstract closed every occupied layer over
  the whole outline and reached 0.12 um past it, over the pins:

  .. code-block:: text

     violation type: Short
         srcs: net:_04717_ inst:u_bank0
         bbox = (103.6800, 155.9160) - (103.7040, 156.0110) on Layer M5

  The abstract now keeps the real shapes within 1 um of the outline and
  closes every layer inside that (the abstract settings in
  ``tools/flow.mk``).

Runs
====

Setup and hold are the worst over both modes and both corners from the
stage summary; up to global routing they rest on estimated wires and at the
final stage on the router's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router markers
   * - Before (``top_regions.rst``, run 4)
     - global route
     - -307.9
     - -4,004
     - +10.2
     - 1
     - not routed
   * - 1, gates, two-stage reset, regions with a 100 um merge box
     - global route
     - stopped
     -
     -
     - GRT-0116 at (358, 16) um
     - not routed
   * - 2, as 1 with a 40 um merge box
     - global route
     - -173.4
     - -3,306
     - -18.1
     - 0
     - not routed
   * - 3, as 2 with a setup pass after the limit repair
     - global route
     - -22.6
     - -68
     - -1.4
     - 0
     - not routed
   * - 3, detailed route
     - route
     - not timed
     -
     -
     -
     - 2,407
   * - 4, as 3 with the new abstracts
     - global route
     - +2.7
     - 0
     - -9.8
     - 0
     - not routed
   * - 4, final
     - final
     - +5.1
     - 0
     - +0.3
     - 0
     - 0

In run 1 the merge box took the lower half of the south band from x = 250
to 350 um, where the insert bus and the free logic of column 1 had run, and
the router found 158% of what it can fill at its east edge. The smaller box
of run 2 routed clean. In run 2, 51 ends missed, the merge compare
(-173 ps) and the insert bus between columns 1 and 0 (-74 ps) worst. In
run 3 six ends were left: the rule store's insert outputs into column 3
(-22.6 ps) and the merge compare (-18.4 ps). With the new abstracts the
placement moved a little and run 4 met setup at global routing.

Run 4's detailed route took 30 s and left no marker, against 105 s and
2,407 markers in run 3. The final top has 22,880 cells of its own, an SLVT
share of 21.4% and a placed area of 135,580 um2 with the partitions (78%).

Across the hierarchy
====================

``make flat-timing clock-report`` on the final top, with every bank copy and
the rule store read from their own netlists and SPEF, passes:

.. code-block:: text

   func   slow   setup  design                   5.6         0.0
   func   slow   hold   design                   2.6         0.0
   func   fast   hold   design                   4.0         0.0
   shift  slow   hold   design                   2.6         0.0
   shift  fast   hold   design                   4.0         0.0
   FLAT TIMING PASS
   CLOCK REPORT PASS

The two flat rows of ``signoff/pending`` (-312.1 ps setup in ``func`` and
-13.9 ps hold in ``shift``, both with the top at global routing) are met and
were removed. ``make equiv-atcam EQUIV_STAGE=final`` proves the final top's
netlist equal to the RTL (EQUIVALENT, exit 0).

Not checked
===========

Only the first placement seed was run. Review case S6 (an early branch for
K0 and O) stays open; K0 and O hang on the trunk like the other registers.
The clock slew at the tree's pins is not measured by an own script, because
no level's constraints set a clock-path slew limit.
