========================
Rule store sign-off runs
========================

The rule store went through the same stages as the bank, with the fixes
that the bank's sign-off runs had asked for already in the flow: input port
buffers, slew repair after each timing repair, the scan enable tree
repaired with its case analysis lifted, and setup and hold margins of 10 and
12 ps. Global routing used 17.6% of the tracks with no overflow, and the
detailed route closed with no marker.

First run
=========

Every layout and timing check stopped before it ran:

.. code-block:: text

   ERROR slack        0 of 1 items passed, 0 s
         error run: macro ram_1r1w_128x64: there is no file (no lef given)

The configuration names the bank's memory, because the top testbench
simulates the banks around the rule store, but gave it a model only. Its
LEF and Liberty views were added to that entry, as the top's configuration
has them. The layout was not changed.

Second run
==========

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 82 of the die's 408 windows; --seed draws others
   SIGNOFF PASS atcam_rstore: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Router (final stage)
     - Sign-off
   * - Setup WNS (ps)
     - +39.6
     - +46.5
   * - Hold WNS (ps)
     - +6.7
     - +1.2
   * - Clock skew, port skew (ps)
     -
     - 17.3, 11.5
   * - Clock latency at SS (ps)
     -
     - 211
   * - Static drop
     -
     - 0.38%
   * - Power (mW)
     -
     - 136.2 (134.7 in the memories)
   * - Cells, area (um2)
     - 7,245, 1,022
     - 7,245, 1,022
   * - SLVT share
     - 18.6%
     -

Hold at sign-off is 5.5 ps below the router's figure, so the margin of 12 ps
at the tree and global route stages leaves little. The memories have no GDS
and are black boxes in drc and lvs.

Later runs
==========

The rule store's bench is the top's, so a whole run was made again after
the top's RTL changed (SIGNOFF PASS, 28 checks, same layout). Once every
level was routed from M2 up (``bank_signoff.rst``, fourth run), the rule
store was routed again with no router marker and passed once more:

.. code-block:: text

   SIGNOFF PASS atcam_rstore: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Setup is +42.8 ps, hold +4.8 ps and the static drop 0.38%, recorded in
``signoff.csv``.

Outline at 64%
==============

The specification's derivation first kept the rule store at 119 um, the
height that the strip leaves, at 62.3% against the 64% target. The height is
free, since the banks set the strip's, so the outline was derived from the
target like the bank's: 340 x 116 um, 63.8% at floorplan on the same frozen
netlist. The top region above the rule store grows from 21 to 24 um. The
floorplan check's tolerance on starting utilization went from 2 points to
half a point, because synthesis repeats exactly and a row of the outline
moves the figure by about 0.2 points.

The rule store routed with no router marker at +41.9 ps setup and +10.2 ps
hold, and its whole run passed (sign-off run on commit ``4216020``, recorded
in ``signoff.csv``):

.. code-block:: text

   PASS  goals        1 of 1 items passed
   goals die_area_um2 39440 (at most 39500)
   ir drop/VSS 0.50114 % (at most 1.5), 3.51 mV at clkbuf_leaf_13_clk (59.13, 112.86)
   SIGNOFF PASS atcam_rstore: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 340 x 119 um
     - 340 x 116 um
   * - Die, core area (um2)
     - 40,460, 39,530
     - 39,440, 38,523
   * - Utilization at floorplan
     - 62.3%
     - 63.8%
   * - Setup, hold at sign-off (ps)
     - +42.8, +4.8
     - +47.8, +9.1
   * - Static drop, worst rail
     - 0.38%
     - 0.50%
   * - Cell area (um2)
     - 1,022
     - 1,026
   * - Wire length (um)
     - 426,351
     - 425,331

The drop rose with the smaller grid area under the same memory power and
stays well inside the 1.5% share of this level.
