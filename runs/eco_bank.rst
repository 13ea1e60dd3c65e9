===================
ECO on the bank
===================

The ECO revision reserves the last four stash slots for rules that fit no
bank's positions (design plan, section ECO revision). The RTL change is
``eco/rtl.patch``: a flag ``stash_reserved``, registered beside
``stash_full`` and set with the count from 36, closes the stash to a
bucket overflow, so the insert loop gains one gate input. Synthesized as
the base bank, the patched RTL gives 38,555 cells against 38,506, with one
more register, and equivalence proves it equal to the patched RTL (the base
netlist against the patched RTL fails, as it must).

``make eco-layout`` changes the routed base bank. The registers whose
next-state function differs are found by simulating both synthesized
netlists on 4,096 random patterns with ``scan_en`` at 0, and their cones are
copied into the layout, reusing every layout net that already carries the
same function. The patched layout netlist is simulated again against the
ECO netlist before it is written.

.. code-block:: text

   registers with new next-state logic: 16, new: 1, removed: 0
   cells to add: 39 gates and 1 registers, 55 layout nets reused
   patched layout matches the ECO netlist at all 30787 endpoints over 4096 patterns
   u_allocator.stash_reserved$_SDFFE_PP0P_: clock clknet_leaf_18__15609_ and scan after u_allocator.occupancy\[377\]$_SDFFE_PP0P_, 0.7 um away
   sweep: 23 dead cells removed
   setup repair: WNS -239.3 -> +17.1 (153 resized, 8 buffers); hold: 1 buffer

The -239 ps right after the edit comes from the ECO netlist's unsized gates,
which the repair of the changed cones sized.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Cells added, resized (at most 400 together)
     -
     - 49, 91
   * - Cells removed, moved (at most 1,666, 3% of 55,540)
     -
     - 23, 5
   * - Insert loop, router's extraction (ps)
     - +80.2
     - +96.8
   * - Insert loop, sign-off's extraction at SS (ps)
     - +91.8
     - +107.8
   * - Router's setup, hold (ps)
     - +22.7, +8.2
     - +22.7, +8.2
   * - Router markers
     - 0
     - 0
   * - SLVT share
     - 4.3%
     - 4.5%

The loop gained slack because the repair of the new stash count paths sized
up gates of the shared bucket read. The ECO bank's abstract is
byte-identical to the base bank's, so the top is not routed again
(``make eco-top``). Three runs of the stage from the same inputs gave
identical files at 4 threads.

Whole sign-off run of the ECO bank
==================================

The first whole run of ``signoff/atcam_bank_eco.toml``, on the ECO layout
built from the base bank of commit ``dd77911`` (the base bank's DEF is
byte-identical to that of the earlier runs), ends in SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 200 s
         note: clock_tree: frozen.except allows 1 changes
         note: placement: frozen.except allows 28 changes
   PASS  slack        36 of 36 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 642 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atcam_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are cells_added 49, cells_resized 91, cells_moved 5 and
cells_removed 23 (no goal), setup +26.2 ps, hold +7.2 ps (the same worst
paths as the base bank's), a static drop of 1.15% and 8,847 um2 of cells.
The record was written by this run, so it was not compared. All three scan
chains of the ECO layout flush (``make check-eco``: 4,841, 4,840 and 4,840
flops), and the ECO checks' own selftest rejects both bad cases.

Whole sign-off run of the ECO top
=================================

The ECO top (``make eco-top``) is the base top's routed layout of commit
``dd77911`` with the ECO bank's views and GDS. Its first whole run of
``signoff/atcam_eco.toml`` reads the ECO bank's run above for the levels
check and ends in SIGNOFF PASS:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 111 s
   PASS  slack        36 of 36 items passed, 435 s
   PASS  ir           2 of 2 items passed, 910 s
   PASS  drc          3 of 3 items passed, 1948 s
   PASS  levels       2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atcam-eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +45.0 ps and hold +10.3 ps, as on the base top, since the bank's
views differ only inside the bank. The static drop is 1.25% and the block
draws 914.1 mW (914.5 mW for the base).

Flat timing of the ECO hierarchy (``make flat-timing-eco``) reads +18.1 ps
of setup at SS and +8.2 ps of hold at FF, against +19.7 ps and +8.2 ps for
the base. The clock report of the ECO hierarchy (``make clock-report-eco``)
counts 62,346 registers, the base's 62,342 and one new flop in each bank,
with the base's insertion delay to a tenth of a picosecond (SS
440.9/499.5/525.8 ps, TT 325.0/370.4/397.5 ps, FF 253.8/297.5/326.0 ps
as min/mean/max). Both checks pass.

The rule store is the same in both revisions. ``make check-eco-rstore``
finds its six sources unchanged in the patched copy and its layout copied
as it is:

.. code-block:: text

   a957761f2d44e30e8c17c3a5a8182168a58751c22dfe7579975fc45eafeacb4d final.gds (base and ECO)
   27ae31d157ffd3f15686d9de7f6dbbcd79a591068e7b048a681bb7e61ce838a1 final.def (base and ECO)
   the rule store is the same in both revisions (6 sources)

The hand-off views of both revisions build (``make handoff`` with
``HANDOFF_REVISION=base`` and ``eco``), and each ends with HAND-OFF CHECK
PASS.
