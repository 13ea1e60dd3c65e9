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
