=========================================================
Release 1.1, 1.5 GHz grade: first run (``c2e6407``)
=========================================================

Release 1.1 is not made yet. The first release run of the 1.5 GHz grade,
``make release-1500 SIGNOFF_WHOLE_JOBS=8`` in a fresh clone of commit
``c2e6407`` with an empty ``build/`` and an empty home folder, alone on the
machine, ran from 16:24 to 17:46 and ended with exit status 2: the disk
filled up during the ECO bank's sign-off run (``OSError: [Errno 28] No
space left on device`` in its parasitics, slack and coverage steps), with
the development build, this run, an earlier release folder and two CI
clones on it. Older folders were then deleted (36 GB free).

Up to that point every step passed. The base revision's layouts equal the
development build's (final DEF and GDS of all three levels, by SHA-256),
and its runs, with the release bars:

.. code-block:: text

   SIGNOFF PASS atcam_bank-1500: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam_rstore-1500: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-1500: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT TIMING PASS
   CLOCK REPORT PASS
   HAND-OFF CHECK PASS
   HAND-OFF TIMING CHECK PASS

The lock check was not applicable in these runs, because the clone's
parent folder held no copy of the shared lock when they started; with the
copy in place, ``signoff run ... --only lock`` passed at all three levels
(3 of 3 items each). Record passed at every level (15, 17 and 18 items),
and ``signoff/pending`` was empty.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Static drop
     - Cell area (um2)
     - Power (mW)
   * - ``atcam_bank-1500``
     - +18.6
     - +5.9
     - 1.20%
     - 8,985
     - 201.7
   * - ``atcam_rstore-1500``
     - +15.7
     - +9.9
     - 0.38%
     - 1,049
     - 140.4
   * - ``atcam-1500``
     - +40.7
     - +11.2
     - 1.30%
     - 3,226
     - 959.9

The remaining steps of the same recipe were then run by hand in the same
clone, from 17:54 to 18:49 (55 minutes), and all passed (exit status 0):
``eco-top`` and ``equiv-eco``, the ECO bank's and ECO top's whole runs with
``--release`` (the lock in place), the ECO checks (``check-eco``, the
frozen list, the ECO selftest, the rule store's identity), timing across
the ECO hierarchy and its clock report, the ECO hand-off with its checks,
and ``correlate`` at all five levels.

.. code-block:: text

   SIGNOFF PASS atcam_bank-eco-1500: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-eco-1500: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  ECO bank within its limits
   PASS  frozen except list signoff/atcam_bank_eco_1500.frozen.toml matches the ECO build: 54 instances (35 removed, 18 moved, 1 clock tree)
   the rule store is the same in both revisions (6 sources)
   FLAT TIMING PASS
   CLOCK REPORT PASS
   HAND-OFF CHECK PASS
   HAND-OFF TIMING CHECK PASS
   router against sign-off, largest difference at the 20 worst endpoints:
   1.1 ps (bank), 0.4 ps (rule store), 0.5 ps (top), 1.4 ps (ECO bank), 0.5 ps (ECO top)

Every level of the 1.5 GHz grade has thus passed sign-off with the release
bars from one clone of ``c2e6407``, but not in one unbroken make run, and
the 1.41 GHz grade's run of that commit is still to be made, so this is
not yet release 1.1.

=============
Release 1.0.1
=============

Release 1.0.1 is commit ``c00e0a7``. Its layouts and sign-off runs were made
by one ``make release SIGNOFF_WHOLE_JOBS=8`` in a fresh clone of that
commit with an empty ``build/``, from 09:11 to 11:44 (153 minutes of wall
time, alone on the machine). The make run ended with exit status 0: every
sign-off run, own check and hand-off step passed. Since the first run of
1.0.1 below, the hand-off reads the Liberty list of sign-off's own session
(``d69e1f9``), and the top's route stage repairs setup on the routed wires
(``c00e0a7``; ``top_signoff.rst``, section Ninth run).

Verdicts
========

.. code-block:: text

   SIGNOFF PASS atcam_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam_rstore: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS atcam_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run compared its figures with ``runs/signoff.csv`` (record passes at
every level), and ``signoff/pending`` was empty. The ECO bank's frozen
check (6 items) holds the generated list of 29 cells, and the ECO top's
(5 items) holds the base top's routed layout with no except.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Static drop
     - Cell area (um2)
     - Power (mW)
   * - ``atcam_bank``
     - +26.2
     - +7.2
     - 1.15%
     - 8,844
     - 191.7
   * - ``atcam_rstore``
     - +47.8
     - +9.1
     - 0.50%
     - 1,025.8
     - 136.2
   * - ``atcam``
     - +19.6
     - +10.1
     - 1.25%
     - 3,302.2
     - 914.6
   * - ``atcam_bank-eco``
     - +26.2
     - +7.2
     - 1.15%
     - 8,847
     - 191.6
   * - ``atcam-eco``
     - +19.6
     - +10.1
     - 1.25%
     - 3,302.2
     - 914.2

Own checks
==========

.. code-block:: text

   PASS         pins inside outline         252 of 252 inside
   PASS  atcam SLVT share 21.4% (at most 28%): 5572 SLVT, 5891 LVT, 14518 RVT of 25981 logic cells
   PASS  scan_in[15]: 898 flops, the pattern returns after 898 cycles (4199 bits compared)
   every bad input was caught
   func   slow   setup  design                  23.2         0.0
   func   fast   hold   design                   8.2         0.0
   FLAT TIMING PASS
   CLOCK REPORT PASS
   HAND-OFF CHECK PASS                                             (base, both modes' models)
   func   slow      428 ports  max difference 0.00 ps             (base)
   shift  slow      464 ports  max difference 0.00 ps             (base)
   HAND-OFF TIMING CHECK PASS                                      (base)
   PASS  frozen except list signoff/atcam_bank_eco.frozen.toml matches the ECO build: 29 instances (23 removed, 5 moved, 1 clock tree)
   the ECO checks reject all three bad cases
   the rule store is the same in both revisions (6 sources)
   func   slow   setup  design                  23.2         0.0    (ECO hierarchy)
   func   fast   hold   design                   8.2         0.0    (ECO hierarchy)
   FLAT TIMING PASS
   CLOCK REPORT PASS
   HAND-OFF CHECK PASS                                             (ECO, both modes' models)
   func   slow      428 ports  max difference 0.00 ps             (ECO)
   shift  slow      464 ports  max difference 0.00 ps             (ECO)
   HAND-OFF TIMING CHECK PASS                                      (ECO)

The base's checks were ``check-floorplan``, ``check-vt``, ``check-scan``,
``check-selftest``, ``sim-xcheck``, ``flat-timing`` and ``clock-report``;
the ECO's were ``check-eco``, ``check-eco-frozen``, ``check-eco-selftest``,
``check-eco-rstore``, ``flat-timing-eco`` and ``clock-report-eco``. The
hand-off checks of both revisions match sign-off's slack at every port to
0.00 ps at SS, TT and FF in both modes (427 to 464 ports a table). The
flat worst setup path is a bank's memory read; the top's own worst is the
insert mask bus from column 3 to column 2 (+19.6 ps).

The top's layout is the ninth (``top_signoff.rst``): its DEF has the same
SHA-256 as in the build where it was first made, and the partitions' DEF
and GDS are those of release 1.0.

CI
==

``.ci/run`` in a fresh clone of commit ``4500a4e`` (these records, on
``c00e0a7``), with an empty home folder, passed in 37 minutes after the
release run, alone on the machine. The hand-off is not part of CI.

Not checked
===========

- Sign-off's DRC ran on a sample of windows at each level, as in every run.
- The memories' timing views are typical only, so every slack through a
  memory is an estimate.

========================================
Release 1.0.1, first run (``2d5597a``)
========================================

This run was first meant as release 1.0.1. It was one ``make release
SIGNOFF_WHOLE_JOBS=8`` in a fresh clone of commit ``2d5597a`` with an empty
``build/``, from 04:27 to 06:46 (139 minutes of wall time, beside a CI run
for the first 42). The top's layout was then the eighth, which met setup
by 0.3 ps, and commit ``d69e1f9`` changed the hand-off scripts after it.
The release is the run of ``c00e0a7`` above.

In that run the base hand-off stopped before its check. Its constraint
session looked for sign-off's copies of the kit's sequential Liberty, which
sign-off's run of the top had not written, because it read the kit's own
files. Commit ``d69e1f9`` makes the hand-off read the Liberty list of
sign-off's own session of the same mode and corner. It was pulled into the
clone while the ECO sign-off runs went on, and ``make handoff
HANDOFF_REVISION=base`` was run again in the same build (6 minutes), which
passed. The release run's own ECO hand-off ran later with that commit. The
make run therefore ended with exit status 2, from the base hand-off alone,
and every other step passed.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS atcam_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam_rstore: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS atcam_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run compared its figures with ``runs/signoff.csv`` (record passes),
and ``signoff/pending`` was empty. The ECO bank's frozen check now holds
the generated list of 29 cells, and the ECO top's frozen check holds the
base top's routed layout with no except.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Static drop
     - Cell area (um2)
     - Power (mW)
   * - ``atcam_bank``
     - +26.2
     - +7.2
     - 1.15%
     - 8,844
     - 191.7
   * - ``atcam_rstore``
     - +47.8
     - +9.1
     - 0.50%
     - 1,025.8
     - 136.2
   * - ``atcam``
     - +0.3
     - +10.1
     - 1.25%
     - 3,301.9
     - 914.6
   * - ``atcam_bank-eco``
     - +26.2
     - +7.2
     - 1.15%
     - 8,847
     - 191.6
   * - ``atcam-eco``
     - +0.3
     - +10.1
     - 1.25%
     - 3,301.9
     - 914.2

Own checks
==========

.. code-block:: text

   PASS  atcam SLVT share 21.3% (at most 28%): 5546 SLVT, 5904 LVT, 14531 RVT of 25981 logic cells
   PASS  scan_in[15]: 898 flops, the pattern returns after 898 cycles (4199 bits compared)
   caught  clock pin past the outline: exit 1; FAIL  pins inside outline  16 of 17 inside; past the outline: clk
   every bad input was caught
   func   slow   setup  design                   1.5         0.0
   func   fast   hold   design                   8.2         0.0
   FLAT TIMING PASS
   CLOCK REPORT PASS
   PASS  frozen except list signoff/atcam_bank_eco.frozen.toml matches the ECO build: 29 instances (23 removed, 5 moved, 1 clock tree)
   the ECO checks reject all three bad cases
   the rule store is the same in both revisions (6 sources)
   func   slow   setup  design                   1.5         0.0    (ECO hierarchy)
   FLAT TIMING PASS
   CLOCK REPORT PASS
   HAND-OFF CHECK PASS                                             (ECO, both modes' models)
   func   slow      428 ports  max difference 0.00 ps             (ECO)
   shift  slow      464 ports  max difference 0.00 ps             (ECO)
   HAND-OFF TIMING CHECK PASS                                      (ECO; base on d69e1f9, same build)

The base's checks were ``check-floorplan`` (every top pin inside the
outline), ``check-vt``, ``check-scan``, ``check-selftest``, ``sim-xcheck``,
``flat-timing`` and ``clock-report``. The ECO's were ``check-eco``,
``check-eco-frozen``, ``check-eco-selftest``, ``check-eco-rstore``,
``flat-timing-eco`` and ``clock-report-eco``. The hand-off checks of both
revisions time each mode's hand-off constraints on the hand-off views alone
and match sign-off's slack at every port to 0.00 ps at SS, TT and FF.

The top's layout is that of the eighth sign-off run (``top_signoff.rst``):
its DEF and GDS have the same SHA-256 in both builds, and the partitions'
are those of release 1.0.

CI
==

``.ci/run`` in a fresh clone of commit ``2d5597a``, with an empty home
folder, passed in 42 minutes beside the release run, and in a fresh clone
of ``cfe940c`` (these records) in 37 minutes alone. The hand-off is not
part of CI.

Not checked
===========

- Sign-off's DRC ran on a sample of windows at each level, as in every run.
- The memories' timing views are typical only, so every slack through a
  memory is an estimate.

===========
Release 1.0
===========

Release 1.0 was made by one ``make release SIGNOFF_WHOLE_JOBS=8`` in a
fresh clone of commit ``cfc63dd`` with an empty ``build/``. The target is
``make signoff`` with every sign-off run held to the release bars
(``--release``): both revisions to GDS, the whole sign-off of every level
of both, the project's own checks and the hand-off views of both. It ran
from 17:58 to 20:25 (147 minutes of wall time), with the layout of every level
done in 21 minutes.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS atcam_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam_rstore: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS atcam_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run compared its figures with ``runs/signoff.csv`` (record passes),
and ``signoff/pending`` was empty. No level lists a ``[[fault]]``.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Static drop
     - Cell area (um2)
     - Power (mW)
   * - ``atcam_bank``
     - +26.2
     - +7.2
     - 1.15%
     - 8,844
     - 191.7
   * - ``atcam_rstore``
     - +47.8
     - +9.1
     - 0.50%
     - 1,025.8
     - 136.2
   * - ``atcam``
     - +45.0
     - +10.3
     - 1.25%
     - 3,222.4
     - 914.5
   * - ``atcam_bank-eco``
     - +26.2
     - +7.2
     - 1.15%
     - 8,847
     - 191.6
   * - ``atcam-eco``
     - +45.0
     - +10.3
     - 1.25%
     - 3,222.4
     - 914.1

Own checks
==========

.. code-block:: text

   PASS  atcam SLVT share 22.3% (at most 28%): 5612 SLVT, 5657 LVT, 13934 RVT of 25203 logic cells
   PASS  scan_in[15]: 898 flops, the pattern returns after 898 cycles (4199 bits compared)
   every bad input was caught
   func   slow   setup  design                  19.7         0.0
   func   fast   hold   design                   8.2         0.0
   FLAT TIMING PASS
   CLOCK REPORT PASS
   HAND-OFF CHECK PASS
   PASS  scan_in[0]: 4841 flops, the pattern returns after 4841 cycles, inverted (257 bits compared)
   the ECO checks reject both bad cases
   the rule store is the same in both revisions (6 sources)
   func   slow   setup  design                  18.1         0.0    (ECO hierarchy)
   FLAT TIMING PASS
   CLOCK REPORT PASS
   HAND-OFF CHECK PASS

The base's checks were ``check-floorplan``, ``check-vt``, ``check-scan``
(all 16 chains of the top and the partitions' chains flush),
``check-selftest`` (every check rejects its bad inputs), ``sim-xcheck``,
``flat-timing`` and ``clock-report``. The ECO's were ``check-eco`` (the
three chains of the ECO bank flush, and the router left no marker),
``check-eco-selftest``, ``check-eco-rstore``, ``flat-timing-eco`` and
``clock-report-eco``. The ECO netlist is EQUIVALENT to the patched RTL
(``make equiv-eco``), and the ECO changes report reads 49 cells added, 91
resized, 23 removed and 5 moved, with the insert loop at +96.8 ps against
+80.2 ps on the base (the router's extraction).

The layouts are those of the separate runs recorded in ``top_signoff.rst``
(seventh run) and ``eco_bank.rst``: the top's and the ECO bank's GDS have
the same SHA-256 in both builds, and every figure above equals those runs'
figures. The make run ended with exit status 0.

CI
==

``.ci/run`` in a fresh clone of commit ``b58f048``, with an empty home
folder, passed in 38 minutes on an otherwise idle machine, the ECO stage,
its equivalence and its checks included. An earlier run on ``cd42c95``
passed in 49 minutes beside two sign-off runs.

Not checked
===========

- Sign-off's DRC ran on a sample of windows at each level (364 of the top's
  1,819), as in every run.
- The memories' timing views are typical only, so every slack through a
  memory is an estimate.
