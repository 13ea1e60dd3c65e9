=================
Insert loop slack
=================

The insert loop is the single-cycle path of the bank's allocator, from the
occupancy registers of the addressed bucket through the way-or-stash choice
to the grant register and the stash count. The ECO changes the decision
inside this loop, so the design plan (section ECO) reserves 50 ps of setup
slack in it at SS on the routed bank, with propagated clocks and extracted
parasitics.

The loop lies wholly inside the bank. The top only carries the insert bus
and the responses through fixed register stages, and the rule store streams
rules into that bus, so neither level contains the loop and neither has a
figure for it.

We read the loop with ``make loop-atcam_bank`` in a session that loads the
slow corner alone, with the constraints' 5% derates and 20 ps of setup
uncertainty. ``LOOP_SPEF`` selects the extraction. The loop runs from
register to register and holds no memory, so its figure does not rest on
the typical-only memory views.

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 12 20

   * - Level
     - Layout
     - Extraction
     - Slack at SS (ps)
     - Source
   * - bank, base
     - routed from M2 up, the layout of the fourth bank sign-off run
     - sign-off's (``SS.spef``)
     - +91.8
     - run record Insert loop on the routed bank, last paragraph
   * - bank, base
     - the same layout
     - the router's
     - +80.2
     - the same run record
   * - bank, ECO
     - the routed ECO bank
     - sign-off's (``SS.spef``), from the ECO bank's whole run of release 1.0
     - +107.8
     - run record ECO on the bank
   * - bank, ECO
     - the routed ECO bank
     - the router's
     - +96.8
     - run record ECO on the bank (``make eco-loop``)
   * - top
     - none
     - none
     - no loop
     - the loop is inside the bank
   * - rule store
     - none
     - none
     - no loop
     - the loop is inside the bank

The base bank keeps the 50 ps reserve by 41.8 ps with sign-off's extraction
and by 30.2 ps with the router's. The ECO bank's loop, read on its own routed
layout in the same way, is 16 ps better than the base's, because the repair
of the changed cones sized up gates of the shared bucket read. Its figure
with sign-off's extraction was read on the extraction of the ECO bank's
whole sign-off run in release 1.0 (``make eco-loop`` with ``ECO_LOOP_SPEF``
naming that run's ``SS.spef``). An earlier run of single groups gave the
same +107.8 ps, and the base bank's release run gives +91.8 ps as before.

1.5 GHz grade
=============

The 1.5 GHz grade reads the loop in the same way on its own layouts, at the
0.666 ns period, where the base loop must keep the same 50 ps reserve. Its
final stage extracts with OpenROAD and the platform's rules and cut
resistances, as sign-off does, so the router's figure is read on
sign-off's extraction (``make eco-loop GRADE=1500``).

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 12 20

   * - Level
     - Layout
     - Extraction
     - Slack at SS (ps)
     - Source
   * - bank, base
     - the 1.5 GHz routed bank (run 3)
     - sign-off's rules, in the final stage
     - +109.2
     - run record 1.5 GHz grade, section ECO at 1.5 GHz
   * - bank, ECO
     - the 1.5 GHz routed ECO bank
     - the same
     - +103.1 (to the grant register +130.4)
     - the same run record
   * - top, rule store
     - none
     - none
     - no loop
     - the loop is inside the bank

The 1.5 GHz base bank keeps the 50 ps reserve by 59.2 ps, more than the
1.41 GHz base at its longer period, since the bank was placed, repaired
and routed at 0.666 ns and the ECO's padding around the allocator kept its
room. The ECO bank's worst loop path is 6.1 ps below the base's; the path
to the grant register gains 21.2 ps.
