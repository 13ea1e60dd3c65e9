=================
Bank sizing sweep
=================

The bank has one sizing parameter, ``STASH_ENTRIES`` (accepted 12 to 40), and
the plan asks for the value that brings the bank nearest 65,000 cells. We
synthesized the bank at four settings with the flow's own synthesis script,
the slow-corner libraries and ``constraints/atcam_bank_func.sdc``. Each run
was made by::

    make synth-atcam_bank STASH_ENTRIES=N BUILD=build/flow/sizing/N

and the figures are from ``build/flow/sizing/N/atcam_bank/synth/results.rpt``.
Cell counts include the 17 memories, and the area includes their 6,140 um2.

.. list-table::
   :header-rows: 1

   * - ``STASH_ENTRIES``
     - Cells
     - Registers
     - Area (um2)
     - Cell area without memories (um2)
   * - 12
     - 20,980
     - 6,667
     - 9,474
     - 3,335
   * - 24
     - 28,029
     - 10,035
     - 10,857
     - 4,718
   * - 32
     - 33,014
     - 12,269
     - 11,782
     - 5,642
   * - 40
     - 38,506
     - 14,520
     - 12,718
     - 6,578

Each stash entry costs about 630 cells, of which about 280 are registers
(the entry's value, mask, ID and valid bit) and most of the rest its compare. The count stays well below the planned 65,000 across
the whole range, so 40 is the nearest setting. The planned size is corrected
to about 38,500 cells rather than padded, and the RTL default is 40.

The synthesized cells are also smaller than the plan assumed: 0.17 um2 per
cell against 0.13, but with 41% fewer cells the logic area is 6,578 um2
against 8,450. The outline that follows from this is derived in the
floorplan record.

Note that the sweep was run on the RTL of this checkout. A change of the
stash entry or the compare moves every row by about the same share.
