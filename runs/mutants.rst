=====================
Top mutant survivors
=====================

The top's mutants check left three survivors out of the fixed draw: two of
the 30 drawn over all modules and one of the 20 in control logic. The bars
(26 of 30 and 14 of 20) were met, but each survivor showed a behaviour that
no run of the top testbench looked at. We added checks to the testbench and
changed neither the RTL nor the draw.

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Mutant
     - Change
     - What it does
     - Killed by
   * - 4
     - ``u_bank1.u_insert.u_gather_value``, byte 4 of position 10 stuck at 1
     - bank 1's insert path reads ``x[p[10]]`` as 1 whenever ``p[10]`` lies
       in bits 32 to 39, so a rule with a 0 there lands in the bucket with
       index bit 3 flipped and the keys that should hit it miss
     - ``test=migration``, gather rounds
   * - 11
     - ``u_bank2.u_valid_bits``, constant 16 of bucket 16 way 0 read as 24
     - a rule written to way 0 of bucket 16 stays invisible, and an insert
       into way 0 of bucket 24 sets the bit of bucket 16 as well
     - ``test=migration``, parity rounds
   * - 105
     - ``u_ring_slave.u_toggle_sync``, output taken from the first stage
     - the read return toggle crosses with one flop, so read data reaches
       the ring domain one ``ring_clk`` cycle early
     - ``test=ring``, read turnaround

Why they survived
=================

Mutant 4 needs position 10 of bank 1 in key byte 4 and a rule with a 0 at
that bit. No test wrote such a position set into bank 1. Mutant 11 needs a
rule in way 0 of bucket 16 of bank 2 with nothing in way 0 of bucket 24. The
workload rehash fills every bucket in index order, so bucket 24 follows
bucket 16 eight cycles later and sets its bit, and the old bank still holds
the rule in the meantime. Mutant 105 changes only when read data arrives,
and the ring test collected reads by retrying until the data was there.

The four-state simulator flags mutant 11 on its own, because the spurious
valid bit exposes an uninitialized row of the ID macro and the result goes
unknown. Sign-off builds the bench with Verilator in two states, where that
row holds ones, so the mutant survived there.

Fix
===

- Parity rounds (migration test). Region 1 moves between banks 1 and 2, so
  that every check runs after the old bank is cleared. Its 64 rules are
  steered under four position sets, two per bank, into way 0 of every bucket
  of even parity in one round and of odd parity in the other. A constant
  with one bit inverted names a bucket of the other parity, so a lost valid
  bit shows as a rule that its key no longer finds.
- Gather rounds (migration test). The same region then moves 32 times, and
  each time the spare gets positions with ``p[i]`` in key byte
  ``(i + k) mod 16``, k = 0 to 15 for each of the two banks. The all-zero
  and all-one rules fall into bucket 0 under any positions, so a byte
  select stuck at either value moves one of them and its key misses.
- Read turnaround (ring test). Forty collects follow a VERSION read request
  by 3 to 7 ring cycles, counted from header to header. The data must not be
  ready before 5 cycles and must be ready from 6 on. The ring phase moves by
  0.455 ns against the core each ring cycle, so the trials sweep it. The
  RTL gave ready at 5 in every trial, which is one cycle for the data word,
  the core's pointer synchronizer, pop and read within the next cycle, two
  for the toggle synchronizer and one for the ready bit.

Each mutant was first applied by hand to a copy of the RTL in a private
build folder and the changed bench was run there, with the four-state
simulator and with Verilator in two states as sign-off runs it. Both failed
the run named above on every mutant and passed all nine runs on the
unchanged RTL. Then the mutants check ran alone on the unchanged draw:

.. code-block:: text

   4,all,caught,test=migration,rtl/atcam_bank_gather.sv:15: u_bank1.u_insert.u_gather_value.column[164] stuck at 1
   11,all,caught,test=migration,"rtl/atcam_bank_valid_bits.sv:43: bit 3 of a constant inverted in 'set_index == 7'(b)', ..."
   105,control,caught,test=ring,"rtl/atcam_sync.sv:27: bit 0 of a constant inverted in 'stage[STAGES-1]', ..."
   PASS  mutants      2 of 2 items passed, 460 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - All modules, caught of counted
     - 28 of 30
     - 30 of 30
   * - Control logic, caught of counted
     - 19 of 20
     - 20 of 20
   * - Migration run, simulated time
     - 16 us
     - 50 us
   * - Ring run, simulated time
     - 2 us
     - 3 us
   * - All nine runs, simulated time
     - 237 us
     - 272 us
   * - All nine runs, Verilator wall time
     - 13.3 s
     - 11.5 s

The wall times come from two runs on a shared machine and are within its
noise. The migration run alone went from 0.7 s to 2.1 s.

The two equivalent mutants (24 and 97) and the hung one (7) are as before.

Rule store coverage
===================

The rule store's coverage listed two arms of the command engine that no run
reaches, and both are unreachable from the top. The ``default`` arm of the
op decode waits for op 3, which the register file never sends, and the
``default`` arm of the next-state case waits for one of the five unused state
codes. Each has an exclusion with that reason in the rule store's sign-off
configuration, and the coverage check then passed with nothing left in its
list. The second exclusion matches by text, so it also leaves out the
identical ``default: begin`` of the macro enable case, which every run
reaches.

What was not run
================

Gate-level simulation of the longer migration run was not repeated, and
the bank and rule store mutants checks were not run again. The read
turnaround bounds rest on the RTL's own latency at 0.709 ns and 4.0 ns,
and a change of either period or of the synchronizer depth moves them.

Bank-full in random bank traffic
================================

The bank bench's random run never reached a bank-full response in the
sign-off simulator, so that outcome and the ECO's reserved slots were
covered by directed cases alone. We added a random run of crowded buckets
to both revisions and an ECO case for a rehash that meets the reserve, and
changed no RTL.

- Crowd run (``test=crowd``, both revisions). Each of 16 rounds clears the
  bank, sometimes writes random positions, and sends 52 to 83 inserts with
  random masks and IDs into one to three buckets, a quarter or half of them
  missing a position. A third of the rounds stop sending a few cycles after
  the first bank-full response, as a rehash does. The run prints the count
  of each insert outcome and fails, with its seed, when an outcome that it
  aims at never occurs. In the ECO revision those outcomes include a
  reserved slot and a bank-full response to a rule that fits no position,
  which only a full reserve gives.
- Rehash at the reserve (``test=eco_rehash_full``, ECO). A back-to-back
  stream refuses an overflow at a stash count of 36. The next five rules fit
  no position, so four take the reserved slots and the fifth gets bank-full.
  The stream then stops, two and eight cycles after the response, which
  stand for the south band's round trip to spare banks 3 and 0.
- The random source drew the two words of a 128-bit value in one
  concatenation, which the simulators evaluate in opposite orders, so a
  seed gave another run in the day-to-day simulator than in sign-off's. It
  now draws the low word first in a statement of its own, which keeps the
  sign-off stimulus unchanged.

Outcome counts of the crowd run at seed 1, the same in both simulators:

.. list-table::
   :header-rows: 1

   * - Insert outcome
     - Base
     - ECO
   * - way
     - 143
     - 333
   * - stash slot (ECO: 0 to 35)
     - 638
     - 564
   * - reserved slot
     -
     - 43
   * - bank-full, bucket full
     - 162
     - 113
   * - bank-full, no fit
     - 105
     - 50
   * - not sent after a bank-full response
     - 31
     - 8

The rehash case counted 8 reserved slots, 2 refused overflows, 2 refused
rules with no fit and 8 inserts not sent, over its two streams. With the ECO
bench on the base RTL both new runs fail, the crowd run at the first
overflow that the ECO refuses.

The aim check was seen to fail. With ``+crowd=0`` the same inserts spread
over all buckets, and the crowd run ends in both revisions with:

.. code-block:: text

   MISMATCH at 2800.905 ns, cycle 3950: seed 1: no insert ended in bank-full with its bucket full

We then ran lock, design, bench, coverage and mutants alone on
``atcam_bank`` and on ``atcam_bank-eco``, on the same draw as the release
run. Every check passed. No verdict changed: each drawn mutant was already
caught, and 8 and 97 are still proved equivalent. The new runs now catch
many mutants first, 37 of 50 in the base by the crowd run, and 10 by the
crowd run and 6 by the rehash case in the ECO revision.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 172 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Base before
     - Base after
     - ECO before
     - ECO after
   * - All modules, caught of counted
     - 30 of 30
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - Control logic, caught of counted
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Lines covered
     - 223 of 223
     - 223 of 223
     - 225 of 225
     - 225 of 225
   * - Branches covered
     - 33 of 33
     - 33 of 33
     - 33 of 33
     - 33 of 33
   * - RTL simulation of all runs
     - 0.10 s
     - 0.20 s
     - 0.20 s
     - 0.22 s

The code block shows the ECO run's lines. The "before" figures are those
of the release run.

Gate-level simulation (the gatesim check alone) passed every run on the
synthesized and final netlists of both revisions, from three random starts
and from all ones, including the crowd run and the rehash case on the ECO
bank's netlists:

.. code-block:: text

   PASS  gatesim      8 of 8 items passed, 257 s     (atcam_bank)
   PASS  gatesim      20 of 20 items passed, 261 s   (atcam_bank-eco)

The top bench's rehash case was not changed. On an abort the top clears the
spare, so the top bench cannot see which outcome each rule in flight got,
and the bank bench checks that instead.
