==============================
Insert loop on the routed bank
==============================

The plan reserves at least 50 ps of setup slack in the insert loop for the
reserved-slot ECO, judged on the routed bank at the slow corner with
propagated clocks and extracted parasitics. The loop runs from the
allocator's occupancy registers through the way-or-stash choice to the
grant register (and the stash count).

We read it in two ways on the routed bank of the third sign-off run, both
at SS with the constraints' 5% derates and 20 ps setup uncertainty:

- with sign-off's own extraction (its ``SS.spef``), in a session that loads
  the slow corner alone (``make loop-atcam_bank LOOP_SPEF=...``),
- with the router's extraction, in the final stage, where both corners are
  loaded.

.. code-block:: text

   Startpoint: u_allocator.occupancy[445]$_SDFFE_PP0P_
   Endpoint: u_allocator.grant_slot[0]$_SDFF_PP0_
   u_allocator.occupancy[445]/CLK    285.1   (clock, through u_allocator.u_gate)
   u_allocator.occupancy[445]/QN     399.7
   _40250_/Y (NAND2x1)               788.7
   u_allocator.grant_slot[0]/D       813.3
   u_allocator.grant_slot[0]/CLK     944.1
   library setup time                -35.4
   slack (MET)                        95.2

.. list-table::
   :header-rows: 1

   * - Figure
     - Slack (ps)
   * - Placement, ideal clocks
     - 62.8
   * - Routed, router's extraction, worst loop path
     - 79.2
   * - Routed, sign-off's extraction, worst loop path
     - 95.2

The worst path is the same in both readings, from the occupancy bits of the
addressed bucket to ``grant_slot[0]``, eleven cells deep. The occupancy
registers sit behind the allocator's clock gate (``u_allocator.u_gate``)
and are clocked at 285 ps, while the grant register is on a free branch at
235 ps, so the tree takes about 50 ps from the loop, less 20 ps of
reconvergence credit. The reserve of 50 ps holds by 29 ps on the more
pessimistic reading. The memory timing rests on a typical-only view, so the
figures are estimates.

Once the bank was routed from M2 up (the fourth bank sign-off run in
``bank_signoff.rst``), the loop read +91.8 ps with sign-off's extraction and
+80.2 ps with the router's, so the reserve of 50 ps still holds.
