=============
Design review
=============

The plan was reviewed by reviewers who had no part in it and who worked
concrete cases through it. The first review gave the findings R1 to R7
(operation, limits and mode changes) and B1 to B4 (budgets). A second review
of the detailed design gave the cases S1 to S6, and a review of the plan's
1.5 GHz grade the cases G1 to G6. Every fix below is in the
design plan and the interface document. The bench runs are those of the top
testbench.

All nine runs of the top testbench and the three of the bank testbench pass,
in the simulator and in a Verilator build, and sign-off's lock, design and
bench checks pass at every level. The four-state run
(``make sim-xcheck``, the resets run of the top testbench and the alloc run of
the bank testbench) passes as well. The cases that needed the clock tree
and routing are judged on the release 1.0 layouts (run record Release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, result
   * - R1
     - The old bank left the merge when the last response arrived, before the
       last rule was visible in the new bank, so keys near the switch missed
       in both (up to six per migration).
     - serious
     - The merge always takes all four banks. A response follows the valid
       bit, and the old bank is cleared after every response is back.
     - bench run migration, passed
   * - R2
     - A bank clear kept occupancy, stash bits and the stash count, so the
       next rehash into that bank aborted. On an abort, rules in flight landed
       after the clear.
     - serious
     - One clear resets valid bits, occupancy, stash bits, stash count and
       overflow. The abort clears the spare only with no insert outstanding.
     - bench runs migration and abort, passed
   * - R3
     - A position write to the bank being filled, or a second migration,
       during a rehash left rules in buckets that the new positions never
       index.
     - serious
     - A command during a migration gets code 1. Position writes are refused
       during a migration (tightened by S4).
     - bench run migration, passed
   * - R4
     - A handshake ring slave lost most of a rule's staging writes at line
       rate, could not answer during a core reset and served a pending
       request again after it.
     - serious
     - A 16-entry asynchronous FIFO with Gray pointers, split reads through a
       ring-domain register, a sticky overflow flag, the core reset state in
       the ring domain and a FIFO emptied by either reset.
     - bench runs ring and resets, passed
   * - R5
     - A synchronous reset did not reach flops behind shut clock gates, so a
       stash entry could hit after reset.
     - serious
     - The synchronized reset and the bank clear are ORed into every gate
       enable whose group holds a reset flop.
     - bench run resets and the four-state run, passed
   * - R6
     - The ECO bank could not raise the reselection trigger, because the
       frozen top compared only the stash count.
     - serious
     - The base bank has a sticky overflow bit, which the base top ORs into
       the trigger.
     - bench run abort, passed, and again in the ECO revision
   * - R7
     - A refused single insert was written into the rule store and
       reappeared at the next rehash.
     - minor
     - The entry is written only after the bank accepts the rule.
     - bench run abort, passed
   * - B1
     - With the tree built, the stash gate enable at the end of the allocator
       loop left about -30 ps for the ECO's 50 ps.
     - serious
     - A grant register ends the loop, and the 50 ps are judged on the routed
       base database.
     - routed loop slack, +91.8 ps on the base bank and +107.8 ps on the ECO
       bank with sign-off's extraction at SS, passed
   * - B2
     - The stated latency of 14 cycles did not match the 13 edges of the
       stage table.
     - minor
     - The latency is 13 cycles, key in cycle t to result in cycle t+13.
     - latency check in every bench run, passed at 13 cycles
   * - B3
     - 17 rule store macros in 320 um left 4 um pin channels for 534 pins
       each.
     - minor
     - The rule store is 340 x 116 um with 6 um channels, and the west region
       narrows to 20 um.
     - the rule store's routing and sign-off run, no router marker, passed
   * - B4
     - The whole insertion delay of O was summed into the 320 ps output
       budget.
     - not a fault
     - Sign-off counts the budgets from the mean clock arrival, so the
       insertion delay cancels. The constraints use that reference.
     - sign-off's clocks check at the top, passed
   * - S1
     - Software sends an insert and a migration in one burst. The migration
       command arrives while the insert waits for its bank, is refused as busy
       and overwrites the insert's result.
     - serious
     - The FIFO pop is held from the insert's acceptance to the rule store's
       done, so the migration waits and then runs.
     - bench run commands, passed
   * - S2
     - An insert into an occupied entry replaced the mirror's rule while the
       bank kept the old one. A staged ID of 0xFFFF made a searched rule look
       like an empty entry, so the next rehash dropped it.
     - serious
     - Both are refused, with codes 3 and 4, before the rule is sent.
     - bench run commands, passed
   * - S3
     - At reset region 3 maps to the spare. After the first migration two
       regions map to one bank, and a later clear of that bank loses the
       rules of the region that was not moved.
     - serious
     - The map swaps the two regions at the end of a migration, and inserts
       into the spare's region and its migration get code 5.
     - bench run commands, passed
   * - S4
     - A position write to the spare during its rehash moved the buckets
       under rules already placed, which then missed after the switch.
     - serious
     - Position writes are refused for every bank while a migration runs, and
       otherwise accepted only for the spare or an empty bank.
     - bench run migration, passed
   * - S5
     - A ring reset alone cleared the FIFO write pointer but not the core's
       read pointer, so the core popped stale entries and replayed old writes
       and commands.
     - serious
     - The ring reset state is synchronized into the core, where it holds the
       pops and clears the read pointer and the synchronized write pointer.
       The minimum reset length covers the crossing.
     - bench run resets, passed
   * - S6
     - Against the ``clk`` pin the whole insertion delay of O adds to the
       result's delay, and the 320 ps budget is missed once that delay
       passes about 240 ps. Sign-off counts from the mean and does not see
       it.
     - no fault
     - The port budgets count from the mean clock arrival at the port
       registers, which is sign-off's reference and that of the
       specification's limits. Against the pin the case rests on the chip's
       clock balancing, not on the block, so the hand-off states the
       insertion delay from ``clk`` to the registers (min, mean and max at
       SS, TT and FF) and K0's offset, in the design plan's section Clock
       tree. An early branch for K0 and O was tried first and dropped: it
       reached O in 207 ps at best, an early K0 missed the key budget by
       53 ps and an early O failed hold at the result port.
     - clock report on the routed hierarchy (insertion delay at SS, TT and
       FF); sign-off clocks and port budget checks at the top
       (``runs/top_signoff.rst``)

   * - G1
     - The ECO cell limit was read as two limits of 400, cells added and
       cells resized, so an ECO that adds 250 cells and resizes 250 would
       pass with 500 touched.
     - serious
     - One goal on cells added and resized together (an added cell has no
       base cell to be resized against, so each counts once), at most 400,
       in the ECO bank configuration of both grades, beside the 3% move
       limit.
     - goal ``cells_added_or_resized`` in ``signoff/atcam_bank_eco.toml``
       and ``signoff/atcam_bank_eco_1500.toml``, both passing in the
       release 1.1 run: 140 at 1.41 GHz and 194 at 1.5 GHz
       (``runs/release.rst``, section Release 1.1)
   * - G2
     - A 1.5 GHz change to the one RTL or clock-tree script would build
       another 1.41 GHz bank, and the 1.41 GHz ECO would be judged against
       a base that was never signed off.
     - serious
     - The 1.41 GHz grade runs the flow's scripts as released; the 1.5 GHz
       grade's differences are its own constraints and settings files
       (``constraints/1500``, ``flow/grades/1500``), sourced after the
       flow's. The grade needed no RTL change. The later ring slave change
       and the top's hold margin touch the top alone.
     - ``make check-1410``: the final DEF and GDS of all twelve 1.41 GHz
       layouts equal the sums recorded from the release 1.1.1 build
       (``runs/release_1.1.1.sums``), whose bank, rule store and ECO bank
       sums are those of release 1.0.1 (``runs/release_1.0.1.sums``),
       compared in the release 1.1.1 run; CI compares the eight it builds
       (``check-1410-ci``); ``check-1410-selftest`` fails on a changed DEF,
       a moved GDS shape and a missing file
   * - G3
     - A register moved for timing was covered by vectors alone, which can
       miss a search that reads a row in the cycle a new rule becomes valid.
     - serious
     - A change inside one stage is proved equal to the 1.0.1 RTL with
       registers matched; one that moves a register needs a sequential
       proof from reset. The 1.5 GHz grade closed by layout alone, so no
       RTL change was made and no proof was needed.
     - the grade's RTL is the 1.0.1 RTL (synthesis reads ``rtl/`` in both
       grades); the locked testbench and sign-off's function checks of the
       1.5 GHz levels
   * - G4
     - M7 is vertical and the top has no M8, so the insert bus cannot leave
       the bands for M7: the 280 wires at double pitch would need about 560
       M6 tracks against about 250.
     - serious
     - The bus stays on M2, M4 and M6 in the bands; band register
       placement, repeater spacing and wide or spaced M6 remain the levers.
       At 0.666 ns with sign-off's extraction in the route stage none was
       needed: the repair on routed wires holds the bus, and the top's
       worst path is the key input into K0.
     - the top's 1.5 GHz run record (``runs/grade_1500.rst``), with the
       worst insert-bus paths of both grades
   * - G5
     - At 0.666 ns the base insert loop would keep only +48.8 ps against
       its 50 ps reserve for the ECO.
     - minor
     - The 1.5 GHz base loop must reach 50 ps on the routed base at SS with
       sign-off's extraction.
     - insert loop notes (``doc/insert_loop.rst``): +109.2 ps on the
       1.5 GHz base bank, whose final extraction equals sign-off's
   * - G6
     - The name table had no ECO rule store level at 1.5 GHz.
     - minor
     - The rule store is the same in both revisions, as at 1.41 GHz.
     - ``make check-eco-rstore GRADE=1500``: sources, DEF and GDS equal in
       both revisions

The reviews also checked these and found them sound: a full-region rehash in
at most 531 cycles against 2,200, back-to-back inserts to one bucket, a search
and an insert on one row, the ID write mask, one search per cycle during
migration, the bank utilization, the band wire counts, the key input path, the
macro read and compare stage, the allocator loop and the two-stage select at
SS, the IR split and the cell counts against the sign-off capacity.
