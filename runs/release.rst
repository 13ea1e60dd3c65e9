=============
Release 1.1.1
=============

Release 1.1.1 is release 1.1 with the ring slave's read return mended: a
core reset after an odd number of completed reads set the ring ready bit
again, so a collect during or after the reset returned the previous read's
data with status 1 (the top testbench's test ``resets``, whose new case
failed on release 1.1's RTL with ``collect 4 around a core reset got
status 1 with no read in flight``). Commit ``4720380`` qualifies the
capture with the ring domain's view of both resets. The top was laid out again in both
grades. The first 1.41 GHz top missed hold in sign-off by 0.9 ps, and
commit ``3b37122`` gives the route stage's delay cell trim a margin of its
own on the paths short of setup (``top_signoff.rst``, sections Tenth run
and Eleventh run; ``grade_1500.rst``, section Run 4).

The release runs used two clones of ``3b37122``, each with the shared lock
copied beside it and an empty home folder, on one machine (15 cores,
47 GB):

.. code-block:: text

   make release-1410 SIGNOFF_WHOLE_JOBS=12 SIGNOFF_LOCK=/var/cache/atcam-signoff.lock
   make release-1500 SIGNOFF_WHOLE_JOBS=12 SIGNOFF_LOCK=/var/cache/atcam-signoff.lock

Both builds had been made in the same clones by earlier commands, which
were stopped before their whole sign-off runs:

- 1.41 GHz. A fresh clone of ``3b37122`` with an empty ``build/`` ran
  ``make release-1410 SIGNOFF_WHOLE_JOBS=8`` from 09:27 and built every
  level to its final layout in 17 minutes. It was stopped at 10:10 while
  waiting for the lock.
- 1.5 GHz. A fresh clone of ``8d1b2c0`` with an empty ``build/`` ran
  ``make release-1500 SIGNOFF_WHOLE_JOBS=8`` from 08:26, built every level
  and passed the bank's and the rule store's whole runs, and was stopped at
  10:10 while waiting for the lock. The clone was then brought to
  ``3b37122``. The stages whose inputs changed ran again (every level's
  route stage, and the top from its clock tree on) and rebuilt the same
  databases: the top's route database, final DEF and GDS have the SHA-256
  that they had at ``8d1b2c0``, and the partitions' final DEF and GDS those
  of ``runs/release_1.1_1500.sums``.

In both clones a ``make signoff`` with ``SIGNOFF_FLAGS="--release
--record"`` followed from 10:10 to 10:31. Sign-off refuses that pair
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so it ran no whole check. The tops' figures were
then recorded with ``signoff run ... --only slack,size,placement,routing
--record`` on the base and ECO tops of both grades, after ``make eco-top``
had built the ECO revision, and committed as ``ef7b7d1`` and ``69e26f8``.
The release runs read the figures that ``69e26f8`` holds for their levels
in ``runs/signoff.csv``. Every stage
was up to date when they started, so they ran the whole sign-off runs, the
own checks, the ECO stage checks and the hand-off steps.

.. list-table::
   :header-rows: 1

   * - Grade
     - Command
     - Started
     - Ended
     - Wall time
     - Exit status
   * - 1.41 GHz
     - ``make release-1410``
     - 10:40:06
     - 13:12:34
     - 152 minutes
     - 0
   * - 1.5 GHz
     - ``make release-1500``
     - 10:40:21
     - 13:50:32
     - 190 minutes
     - 0

The wall times are those of the whole sign-off runs, taken in turns, with
the own checks and hand-off steps of each grade beside the other's runs.

Verdicts
========

Every run compared its figures with ``runs/signoff.csv`` (record passed at
every level), the lock check ran and passed at every level against the
shared lock copied beside each clone, and ``signoff/pending`` was empty.

.. code-block:: text

   SIGNOFF PASS atcam_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam_rstore: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS atcam_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS atcam_bank-1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam_rstore-1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-1500: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS atcam_bank-eco-1500: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-eco-1500: 31 passed; not applicable: antenna, rebuilt, faults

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
     - +63.5
     - +11.5
     - 1.25%
     - 3,249.3
     - 914.8
   * - ``atcam_bank-eco``
     - +26.2
     - +7.2
     - 1.15%
     - 8,847
     - 191.6
   * - ``atcam-eco``
     - +63.5
     - +11.5
     - 1.25%
     - 3,249.3
     - 914.4
   * - ``atcam_bank-1500``
     - +18.6
     - +5.9
     - 1.20%
     - 8,984.7
     - 201.7
   * - ``atcam_rstore-1500``
     - +15.7
     - +9.9
     - 0.38%
     - 1,048.9
     - 140.4
   * - ``atcam-1500``
     - +25.6
     - +10.7
     - 1.30%
     - 3,307.3
     - 959.6
   * - ``atcam_bank-eco-1500``
     - +18.9
     - +5.5
     - 1.20%
     - 8,987.8
     - 201.6
   * - ``atcam-eco-1500``
     - +25.6
     - +10.7
     - 1.30%
     - 3,307.3
     - 959.2

Every level had no DRC marker in the judged rules and no router marker.
The partitions' figures equal release 1.1's in both grades, and each ECO
top's equal its base top's but for power. The ECO banks' goals check
bounds cells added and resized together: 140 (1.41 GHz) and 194
(1.5 GHz), at most 400.

After the runs, the reasons of the top configurations' K0 offset were
given the new layouts' figures (14 ps at 1.41 GHz, 23 ps at 1.5 GHz, from
the clock reports); the runs read the earlier text, which no check judges.

Layouts
=======

``make check-1410`` in the 1.41 GHz clone compared the partitions of both
revisions with ``runs/release_1.0.1.sums``: ``all 8 layouts equal
runs/release_1.0.1.sums``. The tops' final DEF
and GDS of both grades and revisions, and the partitions', were then
recorded from the two release builds into ``runs/release_1.1.1.sums`` and
``runs/release_1.1.1_1500.sums`` by ``scripts/grade_sums.py record``. The
two files differ from the earlier records only in the top's DEF and GDS of
each revision. ``make check-1410`` and ``make check-1500`` compare all
twelve layouts of a grade with them, and CI the eight that it builds.

Own checks
==========

Both clones ran the recipe's own checks, each passing:

.. code-block:: text

   1.41 GHz grade
   check-floorplan, check-vt, check-scan, check-selftest ("every bad input was caught"), sim-xcheck
   PASS  atcam SLVT share 23.0% (at most 28%): 5448 SLVT, 3973 LVT, 14243 RVT of 23664 logic cells
   FLAT TIMING PASS      func slow setup +23.2 ps, func fast hold +8.2 ps, shift fast hold +8.2 ps    (base)
   CLOCK REPORT PASS                                                                                  (base)
   HAND-OFF CHECK PASS, HAND-OFF TIMING CHECK PASS (max difference 0.00 ps)                         (base)
   PASS  frozen except list signoff/atcam_bank_eco.frozen.toml matches the ECO build: 29 instances (23 removed, 5 moved, 1 clock tree)
   the ECO checks reject all three bad cases
   the rule store is the same in both revisions (6 sources)
   FLAT TIMING PASS      func slow setup +23.2 ps, func fast hold +8.2 ps, shift fast hold +8.2 ps    (ECO)
   CLOCK REPORT PASS                                                                                  (ECO)
   HAND-OFF CHECK PASS, HAND-OFF TIMING CHECK PASS (max difference 0.00 ps)                         (ECO)
   all 8 layouts equal runs/release_1.0.1.sums

.. code-block:: text

   1.5 GHz grade
   check-floorplan (partition pins inside their outlines), check-vt, check-scan, check-selftest ("every bad input was caught"), sim-xcheck
   PASS  atcam SLVT share 25.4% (at most 28%): 6602 SLVT, 5699 LVT, 13725 RVT of 26026 logic cells
   FLAT TIMING PASS      func slow setup +15.2 ps, func fast hold +6.6 ps, shift fast hold +6.6 ps    (base)
   CLOCK REPORT PASS                                                                                  (base)
   HAND-OFF CHECK PASS, HAND-OFF TIMING CHECK PASS (max difference 0.00 ps)                         (base)
   PASS  frozen except list signoff/atcam_bank_eco_1500.frozen.toml matches the ECO build: 54 instances (35 removed, 18 moved, 1 clock tree)
   the ECO checks reject all three bad cases
   the rule store is the same in both revisions (6 sources)
   FLAT TIMING PASS      func slow setup +14.8 ps, func fast hold +6.6 ps, shift fast hold +6.6 ps    (ECO)
   CLOCK REPORT PASS                                                                                  (ECO)
   HAND-OFF CHECK PASS, HAND-OFF TIMING CHECK PASS (max difference 0.00 ps)                         (ECO)
   router against sign-off at the 20 worst endpoints, largest difference against 2.0 ps:
   1.1 ps (bank), 0.4 ps (rule store), 0.5 ps (top), 1.4 ps (ECO bank), 0.5 ps (ECO top)

The hand-off timing checks match sign-off's slack at every port to 0.00 ps
at SS, TT and FF in both modes in both grades and revisions (428 ports a
table in ``func``, 464 in ``shift``). Across the hierarchy the 1.5 GHz
grade's smallest margins are the key input into K0 at SS (+15.2 ps, +14.8
ps in the ECO revision) and hold at FF inside bank 0 (+6.6 ps in both
modes). The shift-mode hold from ``scan_in[1]`` into bank 0, +3.6 ps in
release 1.1, is no longer the worst. ``make check-1500`` was not part of
the release target; the sums recorded from this build are the ones that it
now compares.


Rebuilt from empty folders
==========================

Release 1.1.1 was then built and signed off again from nothing, at
``696699b``, whose design, constraints and scripts are those of
``3b37122`` (the commits between them change records, documents, the
sums, the grade checks and the text of the top configurations' K0
reasons). Two fresh clones of ``696699b``, each with an empty ``build/``,
an empty home folder and the shared lock copied beside it, on the same
machine (15 cores, 47 GB), ran one command each and nothing else:

.. code-block:: text

   make release-1410 SIGNOFF_WHOLE_JOBS=12 SIGNOFF_LOCK=/var/cache/atcam-signoff.lock
   make release-1500 SIGNOFF_WHOLE_JOBS=12 SIGNOFF_LOCK=/var/cache/atcam-signoff.lock

.. list-table::
   :header-rows: 1

   * - Grade
     - Command
     - Started
     - Ended
     - Wall time
     - Exit status
   * - 1.41 GHz
     - ``make release-1410``
     - 14:58:13
     - 18:07:25
     - 189 minutes
     - 0
   * - 1.5 GHz
     - ``make release-1500``
     - 14:58:15
     - 18:49:38
     - 231 minutes
     - 0

The wall times include the synthesis and layout of every level of both
revisions (the 1.41 GHz bank's whole sign-off passed 27 minutes after the
start) and each grade's waits for the lock. Both runs gave SIGNOFF PASS
with the release bars at all ten levels, with the lock and record checks
passing at every level and ``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS atcam_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam_rstore: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS atcam_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS atcam_bank-1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam_rstore-1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-1500: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS atcam_bank-eco-1500: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-eco-1500: 31 passed; not applicable: antenna, rebuilt, faults

Every ``figures:`` line that the ten sign-off runs printed equals, to the
last digit, the one of the same level in the release runs above (bench,
size, power, slack and counts), so the table in section Verdicts stands
for both. The own checks, the ECO checks, the hand-off checks and the
router-against-sign-off comparison gave the figures listed in section Own
checks again: flat timing +23.2/+8.2/+8.2 ps (1.41 GHz, both revisions),
+15.2/+6.6/+6.6 ps (1.5 GHz base) and +14.8/+6.6/+6.6 ps (1.5 GHz ECO);
largest router difference 1.1, 0.4, 0.5, 1.4 and 0.5 ps. The only FAIL
lines in either log are the self-tests' bad inputs, each followed by its
``caught`` line. The layouts are the same bytes:

.. code-block:: text

   make check-1410  (in the release run)      all 12 layouts equal runs/release_1.1.1.sums
   make check-1500  (after the release run)   all 12 layouts equal runs/release_1.1.1_1500.sums

``make release`` runs the two targets one after the other. Without the
waits for the lock each grade would take less than above, but one such
command would still take over five hours on this machine, and it was not
run.

===========
Release 1.1
===========

Release 1.1 is commit ``0a45c08``: the 1.41 GHz grade as released in
1.0.1, and the 1.5 GHz grade, each in the base and the ECO revision. Both
grades were built and signed off from two fresh clones of that commit, each
with an empty ``build/`` and an empty home folder, started 20 seconds apart
on one machine (15 cores, 47 GB):

.. code-block:: text

   make release-1410 SIGNOFF_WHOLE_JOBS=8 SIGNOFF_LOCK=/var/cache/atcam-signoff.lock
   make release-1500 SIGNOFF_WHOLE_JOBS=8 SIGNOFF_LOCK=/var/cache/atcam-signoff.lock

``make release`` runs the same two targets one after the other. Side by
side, each whole sign-off run waited for the shared lock file, so only one
ran at a time, while the other clone's layouts, own checks, ECO stage and
hand-off steps went on beside it (the most memory in use, sampled every 20
seconds, was 32.8 GB). One unbroken ``make release`` would have taken
about 4 hours 45 minutes (145 minutes for the 1.41 GHz grade here, and
about 140 for the 1.5 GHz grade alone, as in its first run below), more
than the time then left for the run after the stopped run of ``6a9e9b4``
(section Stopped run of ``6a9e9b4``). The 1.5 GHz grade's wall time below
includes its waits for the lock.

.. list-table::
   :header-rows: 1

   * - Grade
     - Command
     - Started
     - Ended
     - Wall time
     - Exit status
   * - 1.41 GHz
     - ``make release-1410``
     - 21:33:11
     - 23:58:31
     - 145 minutes
     - 0
   * - 1.5 GHz
     - ``make release-1500``
     - 21:33:31
     - 00:34:47
     - 181 minutes
     - 0

Verdicts
========

Every run compared its figures with ``runs/signoff.csv`` (record passed at
every level), the lock check ran and passed at every level against the
shared lock copied beside each clone, and ``signoff/pending`` was empty.

.. code-block:: text

   SIGNOFF PASS atcam_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam_rstore: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS atcam_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS atcam_bank-1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam_rstore-1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-1500: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS atcam_bank-eco-1500: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS atcam-eco-1500: 31 passed; not applicable: antenna, rebuilt, faults

The lock check is not named among the not-applicable items above: it ran
in every run. The ECO bank's frozen check holds the generated except list
of each grade (29 instances at 1.41 GHz, 54 at 1.5 GHz), and its goals
check bounds cells added and resized together: 140 (1.41 GHz) and 194
(1.5 GHz), at most 400.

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
   * - ``atcam_bank-1500``
     - +18.6
     - +5.9
     - 1.20%
     - 8,984.7
     - 201.7
   * - ``atcam_rstore-1500``
     - +15.7
     - +9.9
     - 0.38%
     - 1,048.9
     - 140.4
   * - ``atcam-1500``
     - +40.7
     - +11.2
     - 1.30%
     - 3,225.6
     - 959.9
   * - ``atcam_bank-eco-1500``
     - +18.9
     - +5.5
     - 1.20%
     - 8,987.8
     - 201.6
   * - ``atcam-eco-1500``
     - +40.7
     - +11.2
     - 1.30%
     - 3,225.6
     - 959.4

Every level had no DRC marker in the judged rules and no router marker.
The figures of the 1.41 GHz grade equal release 1.0.1's, and those of the
1.5 GHz grade the whole runs of the development build's run 3.

Layouts
=======

``make check-1410`` in the 1.41 GHz clone: ``all 12 layouts equal
runs/release_1.0.1.sums`` (final DEF and GDS of the bank, rule store and
top of both revisions). The 1.5 GHz clone's ten final DEF and GDS files
of the bank, rule store and top in both revisions have the same SHA-256 as
those of the development build's run 3, from which the grade's figures in
``grade_1500.rst`` come. Their sums, with the ECO revision's rule store
(twelve files), were recorded from the release clone's build into
``runs/release_1.1_1500.sums`` by ``scripts/grade_sums.py record``; ``make
check-1500`` compares a build with them (12 of 12 equal in the development
build), and CI compares the eight that it builds (``check-1500-ci``).

Own checks
==========

Both clones ran the recipe's own checks, each passing:

.. code-block:: text

   1.41 GHz grade
   check-floorplan, check-vt, check-scan, check-selftest ("every bad input was caught"), sim-xcheck
   FLAT TIMING PASS      func slow setup +23.2 ps, func fast hold +8.2 ps    (base)
   CLOCK REPORT PASS                                                          (base)
   HAND-OFF CHECK PASS, HAND-OFF TIMING CHECK PASS (max difference 0.00 ps) (base)
   PASS  frozen except list signoff/atcam_bank_eco.frozen.toml matches the ECO build: 29 instances (23 removed, 5 moved, 1 clock tree)
   the ECO checks reject all three bad cases
   the rule store is the same in both revisions (6 sources)
   FLAT TIMING PASS      func slow setup +23.2 ps, func fast hold +8.2 ps    (ECO)
   CLOCK REPORT PASS                                                          (ECO)
   HAND-OFF CHECK PASS, HAND-OFF TIMING CHECK PASS (max difference 0.00 ps) (ECO)
   all 12 layouts equal runs/release_1.0.1.sums

.. code-block:: text

   1.5 GHz grade
   check-floorplan (partition pins inside their outlines), check-vt, check-scan, check-selftest ("every bad input was caught"), sim-xcheck
   FLAT TIMING PASS      func slow setup +23.4 ps, func fast hold +6.6 ps, shift fast hold +3.6 ps    (base)
   CLOCK REPORT PASS                                                                                  (base)
   HAND-OFF CHECK PASS, HAND-OFF TIMING CHECK PASS (max difference 0.00 ps)                         (base)
   PASS  frozen except list signoff/atcam_bank_eco_1500.frozen.toml matches the ECO build: 54 instances (35 removed, 18 moved, 1 clock tree)
   the ECO checks reject all three bad cases
   the rule store is the same in both revisions (6 sources)
   FLAT TIMING PASS      func slow setup +22.6 ps, func fast hold +6.6 ps, shift fast hold +3.6 ps    (ECO)
   CLOCK REPORT PASS                                                                                  (ECO)
   HAND-OFF CHECK PASS, HAND-OFF TIMING CHECK PASS (max difference 0.00 ps)                         (ECO)
   router against sign-off at the 20 worst endpoints, largest difference against 2.0 ps:
   1.1 ps (bank), 0.4 ps (rule store), 0.5 ps (top), 1.4 ps (ECO bank), 0.5 ps (ECO top)

The hand-off timing checks match sign-off's slack at every port to 0.00 ps
at SS, TT and FF in both modes in both grades and revisions (427 to 464
ports a table). The smallest margin across the 1.5 GHz hierarchy is the
shift-mode hold at FF from ``scan_in[1]`` into the first scan flop of bank
0 (+3.6 ps, +12.3 ps at 1.41 GHz); the func-mode hold is +6.6 ps.

Stopped run of ``6a9e9b4``
==========================

Before these runs, one ``make release SIGNOFF_WHOLE_JOBS=8`` in a fresh
clone of ``6a9e9b4`` started at 19:34. Its 1.41 GHz part built every level
(the same layouts) and gave SIGNOFF PASS with the release bars at
``atcam_bank``, ``atcam_rstore`` and ``atcam``, with the base checks and
hand-off passing; then ``atcam_bank-eco`` failed its record check:

.. code-block:: text

   FAIL  record       14 of 15 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): cells_added_or_resized
   SIGNOFF FAIL atcam_bank-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL atcam-eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

The goal on cells added and resized together came into the 1.41 GHz ECO
bank's configuration with the 1.5 GHz grade (design review finding G1), and
that level had no whole run since, so ``runs/signoff.csv`` had no figure
for it. The ECO top failed only its levels check, which reads the bank's
run. The run was stopped at 21:30, during the ECO checks. Sign-off's own
``--record`` (``--only frozen,goals`` on the 1.41 GHz ECO build) then wrote
the figure, 140, into ``runs/signoff.csv``, and commit ``0a45c08`` holds it
together with ``SIGNOFF_LOCK``.


=========================================================
Release 1.1, 1.5 GHz grade: first run (``c2e6407``)
=========================================================

This run came before release 1.1 (section Release 1.1). The first release
run of the 1.5 GHz grade,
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
not release 1.1.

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
