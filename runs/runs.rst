====
Runs
====

One row per layout run that decided something. Slacks are in ps, with the
five percent derates, over both modes (func, shift) and the slow and fast
corners. Up to global routing they rest on estimated wires, and from the
final stage on the router's extraction. Sign-off rows give sign-off's own
figures. Area is that of the standard cells without fill and taps, and the
memory figures rest on a typical-only view, so every slack is an estimate. In the
1.5 GHz rows, n/r marks a figure that was not kept for that run, and the
overflow is the global router's last count of gcell edges short of tracks,
which detailed routing then cleared.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Record
   * - bank, first route
     - ``atcam_bank``
     - detailed route
     - +6.9
     - 0
     - +4.9
     - 0
     - 81
     - 8,690
     - ``bank_route_pins.rst``
   * - bank, sign-off 1
     - ``atcam_bank``
     - sign-off
     - +12.5
     - 0
     - +5.9
     - 0
     - 1
     - 8,694
     - ``bank_signoff.rst``
   * - bank, sign-off 2
     - ``atcam_bank``
     - sign-off
     - +30.9
     - 0
     - +6.6
     - 0
     - 0
     - 8,865
     - ``bank_signoff.rst``
   * - bank, sign-off 3
     - ``atcam_bank``
     - sign-off (PASS)
     - +25.9
     - 0
     - +6.4
     - 0
     - 0
     - 8,844
     - ``bank_signoff.rst``
   * - rule store, sign-off 2
     - ``atcam_rstore``
     - sign-off (PASS)
     - +46.5
     - 0
     - +1.2
     - 0
     - 0
     - 1,022
     - ``rstore_signoff.rst``
   * - top, first route
     - ``atcam``
     - global route
     - -469.9
     - -33,700
     - -349.1
     - 0
     - not routed
     - 135,587 with partitions
     - ``top_global_route.rst``
   * - top, second route
     - ``atcam``
     - global route
     - -748.8
     - -40,898
     - -40.4
     - 0
     - not routed
     - 135,608 with partitions
     - ``top_global_route.rst``
   * - top, own clock trunk
     - ``atcam``
     - global route
     - -662.7
     - -43,236
     - -1.8
     - 1
     - not routed
     - 135,608 with partitions
     - ``top_clock_tree.rst``
   * - top, band regions
     - ``atcam``
     - global route
     - -307.9
     - -4,004
     - +10.2
     - 1
     - not routed
     - 135,608 with partitions
     - ``top_regions.rst``
   * - top, scan gates, two-stage reset, regions
     - ``atcam``
     - global route
     - -173.4
     - -3,306
     - -18.1
     - 0
     - not routed
     - not measured
     - ``top_route.rst``
   * - top, setup pass after limit repair
     - ``atcam``
     - detailed route
     - -22.6 (global route)
     - -68 (global route)
     - -1.4 (global route)
     - 0
     - 2,407
     - not measured
     - ``top_route.rst``
   * - top, edge-detailed partition abstracts
     - ``atcam``
     - final
     - +5.1
     - 0
     - +0.3
     - 0
     - 0
     - 135,580 with partitions
     - ``top_route.rst``
   * - rule store, sign-off 3
     - ``atcam_rstore``
     - sign-off (PASS)
     - +46.5
     - 0
     - +1.2
     - 0
     - 0
     - 1,022
     - ``top_signoff.rst``
   * - top, sign-off 1
     - ``atcam``
     - sign-off (stopped in DRC)
     - not kept
     -
     - -1.0
     - 0
     - 0
     - not kept
     - ``top_signoff.rst``
   * - top, sign-off 2
     - ``atcam``
     - sign-off
     - +28.4
     - 0
     - +11.1
     - 0
     - 0
     - 3,236
     - ``top_signoff.rst``
   * - top, sign-off 3
     - ``atcam``
     - sign-off
     - +46.8
     - 0
     - +10.5
     - 0
     - 0
     - 3,255
     - ``top_signoff.rst``
   * - top, sign-off 4
     - ``atcam``
     - sign-off (OPEN)
     - +22.9
     - 0
     - +11.3
     - 0
     - 0
     - 3,308
     - ``top_signoff.rst``
   * - bank, sign-off 4, routed from M2
     - ``atcam_bank``
     - sign-off (PASS)
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 8,844
     - ``bank_signoff.rst``
   * - rule store, sign-off 4, routed from M2
     - ``atcam_rstore``
     - sign-off (PASS)
     - +42.8
     - 0
     - +4.8
     - 0
     - 0
     - 1,022
     - ``top_signoff.rst``
   * - top, sign-off 5, routed from M2
     - ``atcam``
     - sign-off
     - +42.1
     - 0
     - +11.3
     - 0
     - 0
     - 3,276
     - ``top_signoff.rst``
   * - rule store at 340 x 116 um, sign-off
     - ``atcam_rstore``
     - sign-off (PASS)
     - +47.8
     - 0
     - +9.1
     - 0
     - 0
     - 1,026
     - ``rstore_signoff.rst``
   * - top, first route with cuts in the abstracts
     - ``atcam``
     - final (router)
     - -34.0
     - -286.6
     - +9.7
     - 0
     - 0
     -
     - ``top_signoff.rst``
   * - top, repair on the second route
     - ``atcam``
     - final (router)
     - +12.3
     - 0
     - +10.2
     - 0
     - 0
     -
     - ``top_signoff.rst``
   * - top, sign-off 6
     - ``atcam``
     - sign-off (pending row only)
     - +22.5
     - 0
     - +10.3
     - 0
     - 0
     - 3,227
     - ``top_signoff.rst``
   * - bank ECO, scripted stage
     - ``atcam_bank``
     - final (router)
     - +22.7
     - 0
     - +8.2
     - 0
     - 0
     -
     - ``eco_bank.rst``
   * - top, delay cells trimmed after routing
     - ``atcam``
     - final (router)
     - +25.4
     - 0
     - +10.2
     - 0
     - 0
     -
     - ``top_signoff.rst``
   * - top, sign-off 7
     - ``atcam``
     - sign-off (record only)
     - +45.0
     - 0
     - +10.3
     - 0
     - 0
     - 3,222
     - ``top_signoff.rst``
   * - bank ECO, sign-off 1
     - ``atcam_bank``
     - sign-off (PASS)
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 8,847
     - ``eco_bank.rst``
   * - top ECO, sign-off 1
     - ``atcam``
     - sign-off (PASS)
     - +45.0
     - 0
     - +10.3
     - 0
     - 0
     - 3,222
     - ``eco_bank.rst``
   * - release 1.0, bank
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 8,844
     - ``release.rst``
   * - release 1.0, rule store
     - ``atcam_rstore``
     - sign-off (PASS, release bars)
     - +47.8
     - 0
     - +9.1
     - 0
     - 0
     - 1,026
     - ``release.rst``
   * - release 1.0, top
     - ``atcam``
     - sign-off (PASS, release bars)
     - +45.0
     - 0
     - +10.3
     - 0
     - 0
     - 3,222
     - ``release.rst``
   * - release 1.0, bank ECO
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 8,847
     - ``release.rst``
   * - release 1.0, top ECO
     - ``atcam``
     - sign-off (PASS, release bars)
     - +45.0
     - 0
     - +10.3
     - 0
     - 0
     - 3,222
     - ``release.rst``
   * - top, clk pin inside the outline (placed and routed again)
     - ``atcam``
     - final (router)
     - -22.9
     - -57.7
     - +10.1
     - 0
     - 0
     -
     - ``top_signoff.rst``
   * - top, delay cell trim on short paths
     - ``atcam``
     - final (router)
     - +1.5
     - 0
     - +10.1
     - 0
     - 0
     -
     - ``top_signoff.rst``
   * - top, sign-off 8
     - ``atcam``
     - sign-off (record only)
     - +0.3
     - 0
     - +10.1
     - 0
     - 0
     - 3,302
     - ``top_signoff.rst``
   * - release 1.0.1 first run (``2d5597a``), bank
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 8,844
     - ``release.rst``
   * - release 1.0.1 first run (``2d5597a``), rule store
     - ``atcam_rstore``
     - sign-off (PASS, release bars)
     - +47.8
     - 0
     - +9.1
     - 0
     - 0
     - 1,026
     - ``release.rst``
   * - release 1.0.1 first run (``2d5597a``), top
     - ``atcam``
     - sign-off (PASS, release bars)
     - +0.3
     - 0
     - +10.1
     - 0
     - 0
     - 3,302
     - ``release.rst``
   * - release 1.0.1 first run (``2d5597a``), bank ECO
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 8,847
     - ``release.rst``
   * - release 1.0.1 first run (``2d5597a``), top ECO
     - ``atcam``
     - sign-off (PASS, release bars)
     - +0.3
     - 0
     - +10.1
     - 0
     - 0
     - 3,302
     - ``release.rst``
   * - top, setup repair on routed wires at 20 ps
     - ``atcam``
     - final (router)
     - +20.3
     - 0
     - +10.1
     - 0
     - 0
     -
     - ``top_signoff.rst``
   * - top, slack check after the 20 ps repair
     - ``atcam``
     - sign-off (slack only)
     - +12.9
     - 0
     - +10.1
     - 0
     - 0
     -
     - ``top_signoff.rst``
   * - top, setup repair on routed wires at 50 ps
     - ``atcam``
     - final (router)
     - +47.0
     - 0
     - +10.1
     - 0
     - 0
     -
     - ``top_signoff.rst``
   * - top, sign-off 9 (slack only, recorded)
     - ``atcam``
     - sign-off (slack only)
     - +19.6
     - 0
     - +10.1
     - 0
     - 0
     -
     - ``top_signoff.rst``
   * - release 1.0.1 (``c00e0a7``), bank
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 8,844
     - ``release.rst``
   * - release 1.0.1 (``c00e0a7``), rule store
     - ``atcam_rstore``
     - sign-off (PASS, release bars)
     - +47.8
     - 0
     - +9.1
     - 0
     - 0
     - 1,026
     - ``release.rst``
   * - release 1.0.1 (``c00e0a7``), top
     - ``atcam``
     - sign-off (PASS, release bars)
     - +19.6
     - 0
     - +10.1
     - 0
     - 0
     - 3,302
     - ``release.rst``
   * - release 1.0.1 (``c00e0a7``), bank ECO
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 8,847
     - ``release.rst``
   * - release 1.0.1 (``c00e0a7``), top ECO
     - ``atcam``
     - sign-off (PASS, release bars)
     - +19.6
     - 0
     - +10.1
     - 0
     - 0
     - 3,302
     - ``release.rst``
   * - 1.5 GHz run 1, bank (router's extraction, cut resistances)
     - ``atcam_bank``
     - sign-off slack check
     - +9.3
     - 0
     - +7.1
     - n/r
     - 0
     - n/r
     - ``grade_1500.rst``
   * - 1.5 GHz run 1, rule store (router's extraction, cut resistances)
     - ``atcam_rstore``
     - sign-off slack check
     - +18.4
     - 0
     - +10.2
     - n/r
     - 0
     - n/r
     - ``grade_1500.rst``
   * - 1.5 GHz run 2, top (OpenROAD's extraction in the stages)
     - ``atcam``
     - sign-off slack check
     - +40.2
     - 0
     - +9.5
     - n/r
     - 0
     - n/r
     - ``grade_1500.rst``
   * - 1.5 GHz run 3, bank (clk pin inside)
     - ``atcam_bank``
     - sign-off (every check but record, which had no row yet)
     - +18.6
     - 0
     - +5.9
     - 1 edge
     - 0
     - 8,985
     - ``grade_1500.rst``
   * - 1.5 GHz run 3, rule store (clk pin inside)
     - ``atcam_rstore``
     - detailed route
     - -3.4
     - -3.4
     - +9.9
     - n/r
     - 0
     - n/r
     - ``grade_1500.rst``
   * - 1.5 GHz run 3, rule store (setup repair below 20 ps)
     - ``atcam_rstore``
     - sign-off (PASS)
     - +15.7
     - 0
     - +9.9
     - 12 edges
     - 0
     - 1,049
     - ``grade_1500.rst``
   * - 1.5 GHz run 3, top (delay cells trimmed to 25 ps)
     - ``atcam``
     - detailed route; -1.6 across the hierarchy
     - +16.1
     - 0
     - +11.1
     - n/r
     - 0
     - n/r
     - ``grade_1500.rst``
   * - 1.5 GHz run 3, top (delay cells trimmed to 15 ps)
     - ``atcam``
     - sign-off (every check but levels, on the bank's record)
     - +40.7
     - 0
     - +11.2
     - 1 edge
     - 0
     - 3,226
     - ``grade_1500.rst``
   * - release 1.1 (``0a45c08``), 1.41 GHz bank
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 8,844
     - ``release.rst``
   * - release 1.1 (``0a45c08``), 1.41 GHz rule store
     - ``atcam_rstore``
     - sign-off (PASS, release bars)
     - +47.8
     - 0
     - +9.1
     - 0
     - 0
     - 1,026
     - ``release.rst``
   * - release 1.1 (``0a45c08``), 1.41 GHz top
     - ``atcam``
     - sign-off (PASS, release bars)
     - +19.6
     - 0
     - +10.1
     - 0
     - 0
     - 3,302
     - ``release.rst``
   * - release 1.1 (``0a45c08``), 1.41 GHz bank ECO
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 8,847
     - ``release.rst``
   * - release 1.1 (``0a45c08``), 1.41 GHz top ECO
     - ``atcam``
     - sign-off (PASS, release bars)
     - +19.6
     - 0
     - +10.1
     - 0
     - 0
     - 3,302
     - ``release.rst``
   * - release 1.1 (``0a45c08``), 1.5 GHz bank
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +18.6
     - 0
     - +5.9
     - 1 edge
     - 0
     - 8,985
     - ``release.rst``
   * - release 1.1 (``0a45c08``), 1.5 GHz rule store
     - ``atcam_rstore``
     - sign-off (PASS, release bars)
     - +15.7
     - 0
     - +9.9
     - 12 edges
     - 0
     - 1,049
     - ``release.rst``
   * - release 1.1 (``0a45c08``), 1.5 GHz top
     - ``atcam``
     - sign-off (PASS, release bars)
     - +40.7
     - 0
     - +11.2
     - 1 edge
     - 0
     - 3,226
     - ``release.rst``
   * - release 1.1 (``0a45c08``), 1.5 GHz bank ECO
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +18.9
     - 0
     - +5.5
     - n/r
     - 0
     - 8,988
     - ``release.rst``
   * - release 1.1 (``0a45c08``), 1.5 GHz top ECO
     - ``atcam``
     - sign-off (PASS, release bars)
     - +40.7
     - 0
     - +11.2
     - 1 edge
     - 0
     - 3,226
     - ``release.rst``
   * - 1.41 GHz top, tenth run (``8d1b2c0``, ring slave change)
     - ``atcam``
     - sign-off (FAIL: hold at FF, record)
     - +63.6
     - 0
     - -0.9
     - 3 edges
     - 0
     - 3,248
     - ``top_signoff.rst``
   * - 1.5 GHz run 4, top (``8d1b2c0``, ring slave change)
     - ``atcam``
     - sign-off, slack check (record run)
     - +25.6
     - 0
     - +10.7
     - 3 edges
     - 0
     - 3,307
     - ``grade_1500.rst``
   * - release 1.1.1 (``3b37122``), 1.41 GHz bank
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 8,844
     - ``release.rst``
   * - release 1.1.1 (``3b37122``), 1.41 GHz rule store
     - ``atcam_rstore``
     - sign-off (PASS, release bars)
     - +47.8
     - 0
     - +9.1
     - 0
     - 0
     - 1,026
     - ``release.rst``
   * - release 1.1.1 (``3b37122``), 1.41 GHz top
     - ``atcam``
     - sign-off (PASS, release bars)
     - +63.5
     - 0
     - +11.5
     - 3 edges
     - 0
     - 3,249
     - ``release.rst``
   * - release 1.1.1 (``3b37122``), 1.41 GHz bank ECO
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 8,847
     - ``release.rst``
   * - release 1.1.1 (``3b37122``), 1.41 GHz top ECO
     - ``atcam``
     - sign-off (PASS, release bars)
     - +63.5
     - 0
     - +11.5
     - 3 edges
     - 0
     - 3,249
     - ``release.rst``
   * - release 1.1.1 (``3b37122``), 1.5 GHz bank
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +18.6
     - 0
     - +5.9
     - 1 edge
     - 0
     - 8,985
     - ``release.rst``
   * - release 1.1.1 (``3b37122``), 1.5 GHz rule store
     - ``atcam_rstore``
     - sign-off (PASS, release bars)
     - +15.7
     - 0
     - +9.9
     - 12 edges
     - 0
     - 1,049
     - ``release.rst``
   * - release 1.1.1 (``3b37122``), 1.5 GHz top
     - ``atcam``
     - sign-off (PASS, release bars)
     - +25.6
     - 0
     - +10.7
     - 3 edges
     - 0
     - 3,307
     - ``release.rst``
   * - release 1.1.1 (``3b37122``), 1.5 GHz bank ECO
     - ``atcam_bank``
     - sign-off (PASS, release bars)
     - +18.9
     - 0
     - +5.5
     - n/r
     - 0
     - 8,988
     - ``release.rst``
   * - release 1.1.1 (``3b37122``), 1.5 GHz top ECO
     - ``atcam``
     - sign-off (PASS, release bars)
     - +25.6
     - 0
     - +10.7
     - 3 edges
     - 0
     - 3,307
     - ``release.rst``
   * - release 1.1.1 rebuilt from empty folders (``696699b``), 1.41 GHz, all five levels (top shown)
     - ``atcam``
     - sign-off (PASS, release bars)
     - +63.5
     - 0
     - +11.5
     - 3 edges
     - 0
     - 3,249
     - ``release.rst``
   * - release 1.1.1 rebuilt from empty folders (``696699b``), 1.5 GHz, all five levels (top shown)
     - ``atcam``
     - sign-off (PASS, release bars)
     - +25.6
     - 0
     - +10.7
     - 3 edges
     - 0
     - 3,307
     - ``release.rst``
