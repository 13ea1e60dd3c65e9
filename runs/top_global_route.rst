=========================
Top level to global route
=========================

We took the top from its placement through the clock tree and global
routing, with the partitions timed by their routed views (one session per
corner). Global routing is clean (8.2% of the tracks in use, no overflow),
but timing is far from met, so the top was not routed in detail.

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - 1, tree built, before repair
     - -859
     - -7,960
     - -671
   * - 1, tree stage, after repair
     - -346
     - -3,322
     - -238
   * - 1, global route, after repair
     - -470
     - -33,700
     - -349
   * - 2, tree built, before repair
     - -858
     - -7,651
     - -122
   * - 2, tree stage, after repair
     - -345
     - -5,542
     - +0.7
   * - 2, global route, after repair
     - -749
     - -40,898
     - -40

The second run differs from the first only in the constraints, where
``scan_out[15]`` is now timed against ``ring_clk``, its own clock.

What fails
==========

The tree of ``clk`` is 20 to 31 buffers deep, with a latency of 713 to
974 ps and 261 ps of skew at the slow corner (728 to 999 ps and 270 ps in
the second run). The tree builder itself reports it as very deep and joins
far clusters in twos to fours. The tree of ``ring_clk`` is 5 deep with
12 ps of skew.

The worst endpoints at global route fall into four groups.

- ``scan_out[*]`` in func mode (-524 ps on ``scan_out[10]`` in the second
  run). The chains end in the banks and the rule store, 300 to 1,000 um
  from the west edge, and the functional constraints now give these ports a
  budget of 100 ps.
- ``scan_out[15]`` in func mode (-361 ps in the first run). Its chain runs
  on ``ring_clk``, but the output delay was set against ``clk``, so the
  timer paired edges of two clocks with no common period, and repair padded the chain with hold buffers. With the output delay against
  ``ring_clk`` the worst hold went from -349 to -40 ps.
- Column registers in the south band (-272 ps on
  ``g_column[2].u_column.west_sts_result[1]``). The column's reset repeater
  reaches its registers through 15 buffers (about 850 ps), and the capture
  clock is 105 ps earlier than the launch.
- Rule store inputs from the columns (-205 ps on ``u_rstore/ack_slot[15]``),
  which cross about 300 um of the south band in one cycle.

The skew of the tree runs through every one of these paths. Taking the
partitions' insertion delays out of the balance (``-no_insertion_delay``)
left the tree 24 to 31 deep, and a longer buffer distance changed nothing,
so the depth comes from the strip itself: the sinks lie in thin bands over
1,114 um, and the tree joins clusters in twos to fours along them.

Next
====

- A trunk of our own along the north band, from the pin at mid-strip to
  taps above each bank and the rule store, with the tree builder run on the
  tap nets only.
- The scan outputs need a functional budget that the distance to the west
  edge allows, or none (constraints).
- The column reset repeater and the band paths to the rule store need a
  register stage per column, as the plan allows in the south band (RTL).

Nothing past global route was run on the top, and the top was not signed
off.
