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

Checks made on the ECO bank with single sign-off groups (not a whole run):
frozen and goals pass (cells_added 49, cells_resized 91, cells_moved 5,
nets_rerouted 358), equiv passes against the ECO netlist, slack passes 36
of 36, and the die area goal passes. The ECO netlist of the layout is
equivalent to the patched RTL. All three scan chains flush (14,521 flops).
Not run yet: the ECO bank's and the ECO top's whole sign-off runs, flat
timing and the clock report of the ECO hierarchy.
