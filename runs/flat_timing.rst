======================================
Timing across the hierarchy, first run
======================================

Sign-off times the top with its partitions as Liberty views, so no check of
its own sees a path from a register inside a bank to one in the top. We
therefore time the whole strip flat: the top's netlist with the four bank
copies and the rule store linked under it, each with its own parasitics, and
the top's functional and shift constraints. The same session then measures
the clock arrival at every register of ``clk``.

``make flat-timing`` and ``make clock-report`` run the router's timer once
for each mode and corner (func and shift, slow and fast) and judge the four
reports together. A run fails when a report or one of its sections is
missing, when a net of any level has no parasitics, or when the worst setup
or hold slack of a mode and corner is negative and ``signoff/pending`` has no
row ``flat_timing/CHECK/MODE/CORNER`` for it (``clock_report/slew/MODE/CORNER``
for the clock pin slew).

Inputs
======

The top is not routed yet. Its latest database (after global routing) was
written out as a netlist, with parasitics estimated from the global routes,
so every top-level figure below rests on estimated wires, not an
extraction. Once the top has a final stage, its own netlist and SPEF take
their place without any change to the scripts.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Parasitics
   * - ``atcam``
     - global-route database, written as a netlist
     - global-route estimate
   * - ``atcam_bank`` (``u_bank0`` to ``u_bank3``)
     - final stage
     - final stage extraction, and once sign-off's extraction
   * - ``atcam_rstore`` (``u_rstore``)
     - final stage
     - final stage extraction

Every driver of every level was annotated (0 unannotated at each level,
both with the final stage's extraction of the bank and with sign-off's). The
memories have a typical view only, so the flat run applies the same 10%
derate to them as the partitions' constraints do, and every figure that
passes through a memory is an estimate.

Flat figures against the levels
===============================

Slacks are in ps, worst over the named corner in func mode. "Within" takes
only paths that start and end in the level, so that it can be set against
the level's own figure. A level's own figure also counts its port paths
against the budgets of the port budget notes, which the flat run replaces
by the real paths on the other side.

.. list-table::
   :header-rows: 1

   * - Level
     - Own setup
     - Own hold
     - Flat setup within (slow)
     - Flat hold within (fast)
     - Source of the own figure
   * - ``atcam_bank``
     - +25.9
     - +6.4
     - +22.6 (+24.1 with sign-off's SPEF)
     - +6.9 (+6.5)
     - sign-off timing reports of the bank, third run
   * - ``atcam_rstore``
     - +39.6
     - +6.7
     - +75.4
     - +6.7
     - final stage
   * - ``atcam``
     - -469.9
     - -349.1
     - -350.7
     - -37.8
     - global route, partitions as views

The banks' own paths agree with the bank's sign-off within 2 ps once the
same extraction is read. The four copies give the same figure to 0.1 ps, as
they should, since only the arrival at their clock pin differs.

Across the whole design:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, slow
     - -583.5
     - -304,944.6
     - -37.8
     - -3,069.4
   * - func, fast
     - -49.9
     - -92.4
     - -37.8
     - -3,780.7
   * - shift, slow
     - +311.4
     - 0
     - -37.8
     - -3,069.4
   * - shift, fast
     - +520.6
     - 0
     - -37.8
     - -3,780.7

Worst setup paths across each partition edge in func mode at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Partition
     - Into it
     - Out of it
   * - ``u_bank0``
     - -117.2
     - -102.8
   * - ``u_bank1``
     - -122.6
     - -127.0
   * - ``u_bank2``
     - -42.0
     - -340.7
   * - ``u_bank3``
     - -76.7
     - -583.5
   * - ``u_rstore``
     - -318.3
     - -364.0

No edge path misses hold. The narrowest is the scan chain into ``u_bank0``
in shift mode at the fast corner, at +0.3 ps.

What fails
==========

The worst path is the end of a scan chain in bank 3, which reaches
``scan_out[11]`` at the west edge through about twenty buffers in func mode.
It is the scan output group of the top's global route record, now with the
bank's share of the path added.

.. code-block:: text

   Startpoint: u_bank3/u_key.b2_key_stash[77]$_DFF_P_
   Endpoint: scan_out[11] (output port clocked by clk)
            1066.1 1066.1   clock network delay (propagated)
                   2154.8   data arrival time
            -100.0 1571.3   output external delay
                   -583.5   slack (VIOLATED)

The setup misses into and out of the rule store are the band paths of the
same record, and the clock report below shows part of their cause.

The hold miss (-37.8 ps at both corners) is ``key_data[115]`` into its K0
register. Note that the input delay counts from the reference pin that the
top's constraints choose as the register nearest the mean arrival. In the
flat session that mean is taken over every register of the hierarchy, so
the reference lies inside ``u_bank1``, where the top's own sign-off would
take one of the top's registers. The hold figure of the top's ports
therefore differs from what sign-off will report for the top.

Nothing here is in ``signoff/pending``, so both targets fail until the top
is closed or the misses are listed there.

Clock tree across the hierarchy
===============================

Insertion delay of ``clk`` at the register clock pins, in ps, at the slow
corner. Clock gates are left out. Each level's spread is its own, and the
last row takes every register of the design.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Earliest
     - Mean
     - Latest
     - Spread
   * - ``atcam``
     - 3,146
     - 971.6
     - 1,004.5
     - 1,059.5
     - 87.9
   * - ``u_bank0``
     - 14,520
     - 955.9
     - 966.8
     - 980.6
     - 24.7
   * - ``u_bank3``
     - 14,520
     - 978.4
     - 989.3
     - 1,003.1
     - 24.7
   * - ``u_rstore``
     - 1,111
     - 980.8
     - 986.3
     - 992.8
     - 12.0
   * - all levels
     - 62,337
     - 955.9
     - 982.2
     - 1,059.5
     - 103.6

At the fast corner the range is 618.2 to 682.8 ps (64.6 ps). Over the port
registers alone, each level spreads 12.0 to 32.4 ps at the slow corner. The
port budget notes give each side of a partition edge 35 ps around a common
mean (Cell and wire figures). The flat run shows how far apart the two
means are. The top's band registers that talk to the rule store are clocked
46.1 ps after the rule store's own port registers on ``cfg_*``, 39.0 ps on
``cmd_*`` and 34.9 ps on ``ins_*``, which costs the same on each path out
of the top. The top's registers on either side of the banks' edges run 6 to
35 ps after the banks' own port registers, the most on ``ins_*`` and
``key_*`` of bank 0 and on ``ack_*`` of bank 3.

No constraint file of any level sets ``set_max_transition -clock_path``, so
the slew at the clock tree pins was not measured. The report says so at each
mode and corner. To check that branch we ran it once with a test limit of
20 ps added. It walked 73,714 tree pins, found the worst slew at 76.1 ps and
failed.

Checks seen to fail
===================

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - SPEF of the rule store missing
     - timer stops (``no SPEF for u_rstore``), make fails
   * - Half of the rule store's SPEF (4,758 of 9,516 nets)
     - ``4342 nets of u_rstore have no parasitics`` at every mode and corner
   * - One report section removed
     - ``no section hold u_bank2 output``
   * - A report cut short by a failed session
     - ``section parasitics has no end``
   * - Clock pin slew limit of 20 ps
     - ``68659 clock tree pins over the limit``
   * - Every flat miss listed in a pending file
     - passes, as intended

Run time
========

Each session links 246,182 instances in about a second and takes 8 to 10 s
in all with four threads. ``make flat-timing`` took 38 s for the estimate of
the top and four sessions, and ``make clock-report`` 39 s.

As a cross-check we ran the func session at the slow corner in sta
(``XTIMING_TOOL=sta``), on the same netlists and parasitics. It took 3 min
19 s against 9 s, and annotated every net. Its worst hold slack was -37.2 ps
against -37.8 ps, and its worst setup slack -515.8 ps against -583.5 ps. The
arrival at ``scan_out[11]`` is the same in both (2,154.7 ps), and the
difference lies in the required time, since each timer takes a different
reference pin for the output delay through the constraints' mean-arrival
procedure. The edge and within sections came out empty in sta, so that run
fails the check (32 sections without a path). We have not found why yet.

Not checked
===========

- The top's wires are global-route estimates. No figure of the top, and no
  path through it, is final.
- Only the slow and fast corners were timed, as sign-off does for slack.
- The top's partition views were not compared with the flat run on the same
  paths.
- sta was run for one mode and corner only, and its edge sections are
  empty.
