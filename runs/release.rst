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
