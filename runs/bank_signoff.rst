==================
Bank sign-off runs
==================

Each run is a whole ``signoff run signoff/atcam_bank.toml -j 4`` on the
routed bank (``final.def``, ``final.gds``). Slacks are sign-off's own, from
its extraction, with the 5% derates and 10% on the memories.

First run
=========

.. code-block:: text

   FAIL  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M1: 1 ... net6391 at 20.260 107.023 um
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 1 pins over; worst hold7852/Y 0.4127 ns (at most 0.32)
         fail port_buffers: 4 ports meet logic with no buffer or pad between:
              cfg_valid, ins_valid, key_valid, rst_n
   ERROR record       runs/signoff.csv has no row for atcam_bank

- The router left one M1 corner-spacing marker after two passes, at a pin
  of ``remap7407`` beside ``_54178_``. The route stage now moves the cells
  under a marker that two passes leave by four sites, takes the wires off
  their nets and routes again. In the next runs a second pass cleared the
  marker, so the move was not needed.
- A hold buffer drove a long net after the last repair. Slew, capacitance
  and fanout are now repaired after each timing repair.
- Four inputs reached gates directly. The tree stage now buffers every
  input port (``BUFx2``) ahead of the tree.

Second run
==========

.. code-block:: text

   PASS  routing      6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 18 pins over; worst rebuffer846/A 0.4589 ns (at most 0.32)

All 18 pins are on the buffer tree of ``scan_en``. Case analysis holds
``scan_en`` in both modes, so the router's timer gives those nets no slew,
and area recovery had shrunk four of the tree's buffers to ``HB1xp67``, one
of them driving 22 fF. The tree is now repaired with the case analysis
lifted, after every timing repair, and the constraints are read again after.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router markers
     - Failed checks
   * - 1
     - +12.5
     - +5.9
     - 1
     - routing, electrical, record
   * - 2
     - +30.9
     - +6.6
     - 0
     - electrical
   * - 3
     - +25.9
     - +6.4
     - 0
     - none (SIGNOFF PASS)
   * - 4, routed from M2 up
     - +26.2
     - +7.2
     - 0
     - none (SIGNOFF PASS)

Third run
=========

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF PASS atcam_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Its figures include 22.7 ps of clock skew and 12.1 ps of port skew at a
mean latency of 257 ps (SS), clock slew of 27.5 ps, 1.15% static drop
against the 1.5% share of this level, 191.6 mW (175 mW in the memories) and
0 router markers. The figures are recorded in ``signoff.csv``.

Both slacks come from sign-off's slow setup and fast hold reports. The
drc check ran on 51 of the 255 windows that its seed drew, and the memory
is a black box in drc and lvs, because it has no GDS.

Fourth run
==========

The top's sign-off sampled a window of bank 2 that the bank's own runs had
not, and found one marker of a rule that stock blocks do not break:

.. code-block:: text

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
   the direction perpendicular to the M1 length' at (415.95, 45.84) in atcam

In bank coordinates that is (37.94, 29.83) um, on the horizontal M1 stub of
pin B of a mirrored OR2x2. The bank's routed DEF had a vertical M1 segment
of the router over that stub (``NEW M1 ( 37953 29817 ) ( * 29835 )``), so
the M1 around the cell's V0 ran the other way. The router drew such M1
segments throughout the bank. It now starts at M2, as the stock flow does,
and reaches the pins through V1 alone. The routed DEF then holds no
M1 segment of the router, routing took 15 s as before with no marker, and
the fourth whole run passes:

.. code-block:: text

   SIGNOFF PASS atcam_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Setup is +26.2 ps, hold +7.2 ps and the static drop 1.15%, and the figures
are recorded in ``signoff.csv``. ``make loop-atcam_bank`` on this layout
gives the insert loop +91.8 ps at SS with sign-off's extraction
(``LOOP_SPEF=build/signoff/atcam_bank/parasitics/SS.spef``) and +80.2 ps
with the router's, against +95.2 ps and +79.2 ps before.
