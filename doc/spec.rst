=========================
Aniseed-ATCAM design plan
=========================

Aniseed-ATCAM is the algorithmic ternary-match ACL engine of one ingress
pipeline. It takes one 128-bit key per cycle, with no backpressure, and returns
13 cycles later whether any rule matched and the lowest matching rule ID. The
rules are held in four identical bank partitions and mirrored in one rule store
partition, which also streams rules into a bank for single inserts and for a
bank rehash. The top level distributes the key, merges the four bank results,
runs migration and holds the configuration ring slave.

The design is built in ASAP7 and closes at 1.41 GHz at SS, 0.63 V, 100 C. The
ring runs at 250 MHz, asynchronous to the core. The ports, the register map and
the ordering rules are specified in the interface document. The targets are
those of the partition hand-off sheet, section Targets.

Levels
======

=============  ================  ==========================
Level          Module            Instances
=============  ================  ==========================
top            ``atcam``         1
bank           ``atcam_bank``    4 (``u_bank0`` to ``u_bank3``)
rule store     ``atcam_rstore``  1 (``u_rstore``)
=============  ================  ==========================

The top instantiates the banks with no parameter override, so the default of
``STASH_ENTRIES`` in the bank is the size that ships.

Search
======

Matching
--------

A rule has a 128-bit value, a 128-bit mask (bit 1 is a care bit) and a 16-bit
ID from 0 to 0xFFFE. ID 0xFFFF is reserved and marks an empty rule store entry.
A rule matches key ``k`` when ``((k ^ value) & mask) == 0``. Among all valid
slots of all four banks whose rule matches, the lowest ID wins. A hit gives
``res_hit = 1`` and ``res_id`` set to that ID. A miss gives ``res_hit = 0`` and
``res_id = 0``, and so does every cycle with ``res_valid = 0``.

Bucket index
------------

Each bank has 14 key positions ``p[0..13]`` of 7 bits each, set by software
and reset to ``p[i] = i``. The bucket index is folded from them:

``index[i] = x[p[i]] ^ x[p[i+7]]`` for ``i = 0..6``

where ``x`` is the key for a search and the rule value for an insert. A rule
fits a bank when its mask has a care bit at all 14 positions of that bank. A
rule that fits always lands in the bucket that any matching key indexes, so a
bank need only look at one bucket and its stash.

The bank stores each position predecoded, as a one-hot code of bits 2:0 and
one of bits 6:3, which takes the decode out of the search and insert index
paths.

Pipeline
--------

The latency is 13 cycles. A key on the pins in cycle ``t`` gives its result on
the pins in cycle ``t + 13``. The table counts 13 register edges, with the
macros' own input register as B2. That leaves 5 cycles under the limit of 18,
but the latency is frozen at RTL freeze and the merge return path keeps exactly
the stages below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Edge
     - Where
     - Work
   * - K0
     - top, north band, under the key pins
     - key input register
   * - K1
     - top, north band, above each bank
     - key repeater, one per bank
   * - B0
     - bank, north edge
     - key register, cloned for the way and stash halves
   * - B1
     - bank
     - gather the 14 positions and fold to the 7-bit index register, key piped
   * - B2
     - bank macros
     - macros capture the index on ``addr1``, the 4 search-valid bits of the
       bucket and the stash valid bits are captured in flops, key piped
   * - B3
     - bank
     - 4 way compares on the macro read data and ``STASH_ENTRIES`` stash
       compares, hit vector and way IDs registered
   * - B4
     - bank
     - lowest ID in groups of 4 among the ``4 + STASH_ENTRIES`` candidates
       (44 at the shipped size), stash IDs read straight from the entry flops
   * - B5
     - bank
     - lowest ID in groups of 3
   * - B6
     - bank
     - lowest ID of the last group
   * - B7
     - bank, south edge
     - bank result register
   * - R1
     - top, south band, beside each bank
     - result repeater, one per bank
   * - M
     - top, south band, near the result pins
     - merge of the four bank results, with all six pairs compared at once, a
       miss ranked above every ID and a tie given to the lower bank
   * - O
     - top, under the result pins
     - result output register

A bank alone has a latency of 8 cycles, from B0 to B7. The stash IDs need no
B3 register, because an entry never changes while it is valid. The merge
always takes all four banks. What a bank returns is set only by its valid
bits, so an empty spare returns a miss and no bank mask travels with the key.
During migration
the old bank and the spare are both searched and both return the same ID for a
rule they both hold. Searches never stop, so the design keeps one search per
cycle at all times, migration included.

Bank
====

Ways and macros
---------------

A bank has 128 buckets of four ways and a flop stash. The ways sit in 17
``ram_1r1w_128x64`` macros (``u_ram0`` to ``u_ram16``), with the bucket index
as the row.

=========  ===================================================
Macro      Contents
=========  ===================================================
4w         value bits 63:0 of way w
4w+1       value bits 127:64 of way w
4w+2       mask bits 63:0 of way w
4w+3       mask bits 127:64 of way w
16         four 16-bit IDs, way w at bits [16w+15:16w]
=========  ===================================================

The read port is addressed by every search. The write port is used only by
inserts, and the ID macro's write mask selects the lane of the way being
written. A read of the row written at the same edge returns the old data.

Stash
-----

The stash holds ``STASH_ENTRIES`` entries of valid bit, value, mask and ID. It
ships with 40 entries, the top of the accepted range of 12 to 40 (see
Sizing). Each entry's data is loaded through its own clock gate, and the
valid bits are reset flops. The stash takes bucket overflow and every rule
that does not fit the bank's positions.

Insert allocator
----------------

The rule store sends at most one rule per cycle on the insert bus. The bank
handles an insert whose ``ins_valid`` is at its pins in cycle ``t`` in five
register stages, and the response is at its pins in cycle ``t + 5``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Work
   * - end of ``t``
     - input register
   * - end of ``t + 1``
     - gather, fold and fit check, fold register
   * - end of ``t + 2``
     - allocator: read the 4 occupancy bits of the addressed bucket, take the
       lowest free way, else (or if the rule does not fit) the next free stash
       slot, else report bank-full, update the occupancy and the stash's used
       count, and load the grant register
   * - end of ``t + 3``
     - write the four value and mask macros of the way at the bucket row and
       the way's lane of the ID macro, or load the stash entry through its
       clock gate, and set the search-valid or stash valid bit, the sticky
       overflow bit on bank-full and ``sts_stash_count``
   * - end of ``t + 4``
     - response register and ``sts_empty``

The bank's ``sts_stash_count`` and ``sts_overflow`` change in cycle ``t + 4``,
and ``sts_empty`` falls with the response in cycle ``t + 5``.

The macro write port and the stash gate enables are driven from the grant
register. No clock-gate enable ends the allocator loop, because a gate's clock
arrives well before the occupancy flops' once the tree is built.

Slots are freed only by a bank clear, so the ways of a bucket and the stash
fill in order. A bucket's occupancy is always 0000, 0001, 0011, 0111 or 1111,
and the next free stash slot is the number of used ones. The allocator relies
on this, and its slot choice is the same as a search for the lowest free slot.

Back-to-back inserts to one bucket are the normal case during a rehash. Since
the occupancy is updated in the decision cycle, they get consecutive free
slots. Each insert gets exactly one response, in insert order. A bank-full
response leaves the rule unwritten and sets the bank's sticky overflow bit.

The base loop must keep 50 ps of setup slack at SS on the routed database,
with propagated clocks, extracted parasitics and 5% OCV, so that the ECO's
condition fits into it.

Visibility of a new rule
------------------------

A slot's rule takes part in a search when its valid bit is set at the
search's B2 edge, for ways and stash alike, since the stash valid bits are
captured at B2 like the way valid bits. A rule written at edge ``g`` is seen
by every search whose B2 edge is ``g + 1`` or later. The way's macros are
written at the same edge as the valid bit, and a read at that edge returns the
old row, so a search sees either the old state or the whole new rule.

At the bank pins, a rule inserted in cycle ``t`` is seen by every key in cycle
``t + 2`` or later and by no key in cycle ``t + 1`` or earlier. Every key that
enters the bank in the response cycle or later therefore sees the rule.

Bank clear
----------

A bank clear resets, in one cycle, the search-valid bits, the allocator
occupancy, the stash valid bits, the stash count and the overflow bit. A core
reset does the same and also clears the pipeline valids and sets the positions
back to ``p[i] = i``. The macros keep their contents, which the cleared valid
bits hide. The top never clears a bank with an insert in flight.

With ``cfg_clear`` at the bank pins in cycle ``t``, the bank is cleared at the
end of cycle ``t + 1``. Keys in cycle ``t`` or later miss the cleared rules,
and earlier keys still hit them. The status shows a stash count of 0, no
overflow and an empty bank from cycle ``t + 2``.

A position write with ``cfg_valid`` in cycle ``t`` applies to keys and
inserts from cycle ``t + 1``. The top writes positions only into the spare
bank or an empty bank, while no migration runs, so its order against traffic
does not matter.

Rule store
==========

The rule store holds 2048 entries in 17 ``fakeram_256x128`` macros
(``u_ram0`` to ``u_ram16``). Entry ``e`` is at row ``e[10:3]`` in group
``g = e[2:0]``. Its value is in macro ``2g``, its mask in macro ``2g+1`` and
its ID in macro 16 at bits ``[16g+15:16g]``. The macro has no write mask, so
an ID write is a read-modify-write of the whole ID row.

The entries form four regions of 512 (``e[10:9]``). Each region belongs to one
bank and the spare bank's region is empty. A bank therefore holds at most 512
rules, in its ways and stash together.

After a core reset the rule store writes 0xFFFF into all 256 ID rows and
reports busy for exactly 256 cycles. Every entry is then empty.

Commands
--------

Software stages a rule (value, mask, ID) in the rule store's registers over the
ring and then writes a command. The rule store runs one command at a time.

* Single insert into entry ``e``. The ID row is read. An occupied entry is
  refused, and so is a staged ID of 0xFFFF. Otherwise the rule goes to the
  owner bank, and the rule store waits for its response. On bank-full the
  mirror is left untouched. On acceptance the value and mask are written, the
  ID row is written back with the new ID, and the slot is recorded. A refused
  rule therefore never enters the mirror.
* Rehash of region ``r`` into the spare bank. The 512 entries are read in
  order, one per cycle, empty entries are skipped and every rule is sent on the
  insert bus while the outstanding responses are counted. A bank-full response
  stops the sending. The command then ends as aborted once no response is
  outstanding, else as ok after the last response. The done pulse never comes
  while a response is outstanding.
* Read entry. The value, mask and ID of entry ``e`` are loaded into read-back
  registers.

The command timings count from the command strobe in cycle 0. ``sts_busy`` is
high from cycle 1 until the done cycle. R is the round trip from
``ins_valid`` to ``ack_valid`` at the rule store pins, which for bank b is
``5 + 2 (4 - b)`` cycles through the south band (13 for bank 0, 7 for bank 3).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command and outcome
     - Timing
   * - read entry
     - done in cycle 4
   * - insert refused (occupied entry or reserved ID)
     - done in cycle 4, nothing sent
   * - insert sent to the bank
     - ``ins_valid`` in cycle 4
   * - insert, bank-full
     - done in cycle ``6 + R``
   * - insert, accepted
     - mirror written at the end of cycle ``6 + R``, done in cycle ``7 + R``
   * - rehash
     - entry k sent in cycle ``k + 4`` (empty entries skipped), done in cycle
       ``518 + R``

A rehash of a full region therefore takes at most 531 cycles, against the
limit of 2,200 in the partition hand-off sheet, section Function. The top
testbench measures at most 564 cycles from the command frame to the STATUS
poll that sees the end.

Migration
=========

The top keeps a region map (region to bank, 4 x 2 bits) and the number of the
spare bank. After reset region ``r`` maps to bank ``r`` and bank 3 is the
spare. The region that maps to the spare is empty, and inserts into it and its
migration are refused. After reset that is region 3.

A bank raises its reselection trigger when it is not the spare and either its
stash count passes the software threshold or its overflow bit is set.
Software then picks new positions, writes them into the spare bank and
commands migration of the region that the triggering bank holds.

* The rule store rehashes the region into the spare while both banks are
  searched.
* On an ok finish the top clears the old bank, maps the region to the former
  spare, maps the region that pointed at the spare to the old bank (a swap, so
  the spare's region stays empty) and makes the old bank the new spare.
* On an abort the top clears the spare, which is safe because no response is
  outstanding by then, and keeps the map. Software picks other positions and
  tries again.

Every rule is in the old bank until the new bank holds it, and each response
follows the rule's visibility, so search results never change because of a
migration. While a migration runs, commands are refused as busy and position
writes are refused for every bank.

South band
==========

The insert bus, the responses, the configuration buses and the status bits
run along the south band through one register stage per bank column. Stage c
sits beside bank c, and the latencies are fixed.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Register stages
   * - FIFO pop to bank b ``cfg_*`` pins
     - register file output, then ``b + 1``
   * - register file to rule store ``cfg_*`` and ``cmd_*``
     - register file output, then 4
   * - rule store ``ins_*`` to bank b
     - ``4 - b``
   * - bank b ``ack_*`` to rule store
     - ``4 - b``
   * - rule store ``sts_*`` to register file
     - 4
   * - bank b ``sts_*`` to register file
     - ``b + 1``

Because the rule store's busy takes these stages to arrive, the register file
treats the rule store as busy for 15 cycles after reset.

Configuration ring
==================

The ring is a daisy chain of 32-bit words on ``ring_clk``. A frame is a header
word and a data word. The node takes a frame whose hop count has reached zero
and forwards every word one cycle later. The ring has no backpressure, so
writes are posted and reads are split into a read request and a later collect.

Writes and read requests cross to the core through an asynchronous FIFO of 16
entries with Gray-coded pointers. One rule's staging writes and its command (10
frames at line rate) fit whole. A write that finds the FIFO full is dropped and
sets a sticky overflow flag that the next taken frames report. Read data comes
back into a register in the ring domain, where a collect frame picks it up.

The core side pops one entry per cycle. It holds the pop:

* during a single insert command, from its acceptance to the rule store's
  done, so that no later command or position write overtakes the insert
* for one cycle on every rule store done, so that a new command never meets
  the end of the previous one
* while a rule store register read is outstanding
* for a read, while the previous read's data has not yet been taken into the
  ring domain
* while the ring domain is in reset

These are all the crossings between ``ring_clk`` and ``clk``:

* the FIFO write pointer, Gray coded, from ring to core through a two-flop
  synchronizer
* the FIFO read pointer, Gray coded, from core to ring through a two-flop
  synchronizer
* the FIFO entries, which the core loads only when the synchronized write
  pointer shows them written, selected by the one-hot read pointer
* the read return, a toggle from core to ring through a synchronizer, with
  the read data held still in the core until the acknowledge comes back
  through a synchronizer
* each domain's reset state into the other domain, through synchronizers
* the two reset synchronizers of the pins

Resets
======

Both resets are asynchronous and active low at the pins. Each is synchronized
in two stages into its own domain. The flops reset synchronously, because no
ASAP7 scan flop has an asynchronous reset, so the synchronized reset asserts
two cycles after the pin. The core reset state is also synchronized into the
ring domain, and the ring reset state into the core domain.

The synchronized core reset leaves the west region through two registers in
each bank column. The first sits halfway between the west region and the
bank and resets K1 and R1. The second sits under the bank's pins and resets
the bank and its band stage. The rule store takes the reset from column 3's
first register through a register of its own beside its pins. K1 and R1 are
therefore released one edge after the west region and the partitions two
edges after it, which is still the edge before the first key after reset
reaches a bank. A single register per column had to carry the reset up to
600 um in one cycle, and the rule store's reset pin leaves the top only
about 370 ps.

What each reset alone does at the ports and registers, and when they accept
again, is given in the interface document, section Resets. The minimum reset
length of 8 ``ring_clk`` cycles (32 ns) covers the longest chain, a reset
reaching the other domain's FIFO side:

* up to 3 edges of its own clock for the two-stage synchronizer, since the
  first stage can miss the edge after the pin falls
* up to 3 edges of the other clock for the reset state to cross over
* 1 more edge of the other clock for the pointer clear

For a core reset this is 3 x 0.709 + 4 x 4.0 = 18.1 ns, and for a ring reset
3 x 4.0 + 4 x 0.709 = 14.8 ns, which the 32 ns minimum covers with margin.
Every pipeline valid and every gated group resets in one edge, because the
reset is ORed into the gate enables.

Clock gating
============

The clock gates are ASAP7 ICG cells behind the ``atcam_clock_gate`` wrapper,
with the test enable tied to ``scan_en``. We gate the stash entries, the
pipeline valid groups, and the position and configuration registers. Since the
flops reset synchronously, the synchronized reset and the bank clear are ORed
into every gate enable whose group holds a reset flop. Otherwise a flop behind
a shut gate would keep its power-up state through reset. A bank with 40 stash
entries has 60 clock gates, one per stash entry and the rest for the pipeline
groups, the positions, the allocator and the valid bits.

Scan
====

Scan uses mux-D ASAP7 scan flops, which have only a QN output, so every chain
inverts. The flops are swapped after floorplan and stitched by location after
the first global placement. The RTL declares the scan ports at every level and
ties the scan outputs to 0. At the top every ``scan_out`` pin is an AND of its
chain's end and ``scan_en``: the RTL gates the partitions' chains, and the
stitch adds the gate for the top's own chains. The chains in the banks and the
rule store end 30 to 900 um from the west edge, and the gate keeps them off the
functional timing.

=========================  =============================  ========
Chains                     Top pins                       Clock
=========================  =============================  ========
3 per bank                 ``scan_in/out[3b+2:3b]``       ``clk``
1 in the rule store        ``scan_in/out[12]``            ``clk``
2 in the top core logic    ``scan_in/out[14:13]``         ``clk``
1 in the ring slave        ``scan_in/out[15]``            ``ring_clk``
=========================  =============================  ========

Each chain stays inside one partition or the top and one clock domain, so no
chain needs a lockup latch.

Clocks and modes
================

============  ==========  ==========  ===========================
Clock         ``func``    ``shift``   Used by
============  ==========  ==========  ===========================
``clk``       0.709 ns    10 ns       partitions, most of the top
``ring_clk``  4.0 ns      10 ns       ring slave
============  ==========  ==========  ===========================

``scan_en`` is 0 in ``func`` and 1 in ``shift``. The uncertainty is 20 ps for
setup and 8 ps for hold in both modes, at the slow and the fast corner. The two
clocks are asynchronous. The key input budget is 285 ps, the result output
budget 320 ps and the ring I/O budget 2.0 ns.

``scan_out`` carries no data in ``func``, but rather than a false path it gets
a nominal output budget of 100 ps at every level, so that the mode needs no
exception. At the top the gate holds it at 0 in ``func``, so the budget times
no path there. ``scan_in`` is held at 0 in ``func``. In ``shift`` every port has
3 ns on each side.

Memories
========

The kit has no two-port 128x64 memory, and a search reads every cycle while
inserts write, so the bank uses a project macro. ``ram_1r1w_128x64`` is made by
a committed generator (``views/gen_ram_1r1w.py``) in the style of the kit's
fakeram views, with its size (16.72 x 21.6 um), pin layer (M4, one edge) and
timing taken from the kit's ``fakeram7_128x64``. It has a write port (``clk0``,
``csb0``, ``addr0``, ``din0``, ``wmask0``) and a read port (``clk1``,
``csb1``, ``addr1``, ``dout1``), both on ``clk``, with one cycle of read
latency. The rule store uses the kit's ``fakeram_256x128`` (16.72 x 84 um,
1RW, one cycle of read latency). Both have behavioural models of our own,
because the kit's model of ``fakeram_256x128`` ORs its writes.

Both macros have a typical view only. Their timing carries the 10% derate, and
every timing figure that rests on them is an estimate. The macro's derated
clock-to-output of about 240 ps leaves about 400 ps for the 128-bit ternary
compare and the valid gating at B3.

Floorplan
=========

The block is a strip between the preceding stage (north) and the next one
(south). From west to east it holds a top region, bank 0 to bank 3 and the
rule store. The banks are nearest the key and result pins because the search
path sets the clock. The rule store sits at the east end because the insert
bus has no latency target.

The sizes below are those of the first floorplan, taken from the synthesized
netlists. They were kept at RTL freeze (section RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Region
     - Size (um)
     - Contents
   * - top, west
     - 20 x 140, between the bands
     - ring slave, ring FIFO, reset and state synchronizers, register file
       with the migration control, held there by a placement region
   * - north band
     - full width x 10
     - K0 under the key pins, K1 above each bank, key bus
   * - south band
     - full width x 16
     - column stages of the insert, response, configuration and status buses,
       R1, M and O together under the result pins
   * - bank 0 to 3
     - 164 x 140 each
     - one way per column of macros, value macros along the south edge and
       mask macros along the north edge in mirrored pairs facing one pin
       channel, the ID macro and the compare, stash and allocator logic in the
       86 um middle
   * - rule store
     - 340 x 116
     - 17 macros in one row of mirrored pairs with 6 um pin channels, the ID
       macro with a channel of its own, logic below them next to the south
       band
   * - top, above the rule store
     - 340 x 24
     - top logic as timed placement puts it

Derivation
----------

The figures are those of the floorplan record (First floorplan sizes).
Utilization counts cells, taps and macros over the core, as sign-off does.

* Bank. The 38,506 synthesized cells take 6,578 um\ :sup:`2`, the scan swap
  adds 1,059 um\ :sup:`2`, the taps 50 um\ :sup:`2` and the 17 macros
  6,140 um\ :sup:`2`, 13,827 um\ :sup:`2` in all. At 62% this needs a core of
  22,300 um\ :sup:`2`, which is 161.8 um wide inside the 137.7 um core height,
  so the bank is 164 x 140 um. It reads 62% at floorplan and 64% placed.
* Rule store. The single macro row sets the width: 17 x 16.72 um of macros and
  nine 6 um pin channels make 338.2 um, rounded to 340 um. The 24,631 um\ :sup:`2`
  of cells, taps and macros at 64% need a core of 38,490 um\ :sup:`2`, which
  is 113.6 um high inside the 338.9 um core width. With the 1.08 um core
  margins and the row grid this gives 116 um, and the 84 um macro row leaves
  about 28 um of rows below it for logic. The rule store reads 63.8% at
  floorplan. The 3 um that it gives up go to the top region above it.
* Strip. The height is 10 + 140 + 16 = 166 um. The width is
  20 + 4 x 164 + 340 um of regions and five 10 um channels, 1,066 um in all.
  That is 6.4 to 1 and about 177,000 um\ :sup:`2`. With the partitions the
  top is at 77%.
* Bands. The south band carries about 460 bus wires past every column (the
  insert bus alone is 276), and up to 72 bank result wires more from the
  banks to R1 under the result pins, against about 580 horizontal tracks on
  M4 and M6 in 16 um.
  The north band carries the key, 129 wires in 10 um.
* Pin channels. A mirrored pair of rule store macros faces 534 M4 pins across
  its channel. A 6 um channel has about 290 vertical tracks on M3 and M5, so
  most pins leave over the macros on M5.

The channels between partitions are 10 um, with 12 um as the most allowed.
Their rows are narrower than the tap step allows, so they are removed and the
channels hold no top logic. M7 is vertical in ASAP7, so every east-west top
wire runs in the bands. The partitions use M1 to M6 and the top M1 to M7 (the
partition hand-off sheet's layers), with M1 for the cells' own pins and rails
alone: the router starts at M2, since its M1 segments over pin stubs broke
the kit's V0 rule (run record Bank sign-off).

Pins
----

=============  ========================================================
Edge           Pins
=============  ========================================================
top north      key pins in the western third, ``clk`` at mid-strip
top south      result pins in the western third
top west       ring, ``ring_clk``, both resets, scan
bank north     key pins, ``clk`` at the centre
bank south     insert, response, result, status, configuration, reset
               and scan pins
rule store     configuration, command and status pins and ``clk`` north,
               insert, response, reset and scan pins south
=============  ========================================================

Clock tree
==========

``clk`` enters at mid-strip on the north edge. The top builds a balanced trunk
along the bands to the partitions' clock pins and its own registers, and
balances the partitions' insertion delays from their timing views. The macro
clock pins hang on the register tree. ``ring_clk`` has a small tree of its own
in the west region.

The port budgets count from the mean clock arrival at the port registers,
which is sign-off's reference and that of the specification's limits, so the
insertion delay cancels there. The chip's clock tree balances the block by
its insertion delay from the ``clk`` pin, which the hand-off therefore
states. No early branch for K0 or O is built. An early branch was tried on
the first trunk (``runs/top_clock_tree.rst``): it reached O in 207 ps at
best, an early K0 missed the key budget by 53 ps and an early O failed hold
at the result port.

The insertion delay from the ``clk`` pin to the clock pins of every register
of the hierarchy (62,342 registers, all five partitions included), with K0
and O given apart, is measured by the clock report (``make clock-report``)
on the routed top and partitions, and given at SS, TT and FF in the
integration notes, section Clock insertion delay.

K0 hangs on the gated branch of the trunk's north tap, so it is clocked
after O and after the hierarchy's mean, which the key input path uses.
Sign-off lists K0 as registers clocked apart for pin timing, so the mean
arrival at the port registers is O's. The memories' clock pins are not in
the figures, since they hang on the register tree of their partition.

Power grid
==========

Each partition has M1 rails and M5 and M6 straps, with its supply pins on M6.
The top adds M7 straps at a 3.6 um pitch over the whole strip and joins them
to the partitions' M6 pins. Each bank draws about 270 mA through them, and
the top's own drop at bank 1 read 2.8% with the first 10.8 um pitch and 2.0%
with 5.4 um (run record Top level sign-off).

The static drop of 3% per rail (partition hand-off sheet, section
Targets) is split into 1.5% in the top and 1.5% in each partition, because the
drops of the two levels add. For the IR analysis ``ram_1r1w_128x64`` draws
2.5 mW and ``fakeram_256x128`` draws 4.0 mW.

Cells are RVT by default, with LVT and SLVT on critical paths. SLVT stays at or
below 28% of the cells at each level.

ECO
===

The ECO reserves the last four stash slots for rules that fit no bank. Bucket
overflow then goes to the stash only while more than four slots are free, and
otherwise returns bank-full and raises the trigger. The base revision prepares
for it:

* The stash count, the bank-full response, the sticky overflow bit and its
  path into the reselection trigger already exist, so the ECO changes the bank
  alone.
* The allocator's cells are kept in a region of lower density, so that up to
  400 cells can be added or resized near them with few moves.
* The 50 ps reserve of the allocator loop is judged on the routed base
  database, with the tree built.

The ECO is an RTL patch applied to a copy, a script on the routed bank
database, an equivalence proof against the patched RTL and a new sign-off of
every level. The floorplan, macros, pins and clock tree stay frozen, at most
400 cells are added or resized and 3% of the instances moved in the bank, and
new flops join existing clock leaves and scan chains.

ECO revision
------------

Both revisions are delivered. The base revision ships first, because the
control software must accept the new outcome of an insert before the ECO
revision is used. The ECO changes only the bank's allocator decision, and
the top and the rule store are the same in both revisions.

With ``STASH_ENTRIES`` = 40, slots are still taken in order, and the next free
slot is still the stash count. The ECO keeps the count's last four values for
rules that do not fit the bank's positions:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Insert
     - Stash count 0 to 35
     - Stash count 36 to 39
     - Stash count 40
   * - fits, free way in its bucket
     - way
     - way
     - way
   * - fits, bucket full
     - stash slot
     - bank-full (ECO), stash slot (base)
     - bank-full
   * - does not fit
     - stash slot
     - stash slot
     - bank-full

A bucket overflow therefore goes to the stash only while more than four
slots are free. Every bank-full response sets the sticky overflow bit, which
raises the reselection trigger of that bank, as in the base revision. The
decision is made in the same allocator cycle as before, from the stash count
of that cycle, so back-to-back inserts across the boundary see each other's
count: of two overflowing inserts to one full bucket at a count of 35, the
first takes slot 35 and the second is refused.

The change sits inside the single-cycle insert loop. The loop must still
close at 1.41 GHz on the routed ECO bank, and its slack is reported against
the base figure. The ECO is an RTL patch applied to a copy of the frozen
sources and a scripted change of the routed bank database. Floorplan, macros,
pins and clock tree stay frozen. At most 400 cells are added or resized and
3% of the instances moved per bank master, and new flops join existing clock
leaves and scan chains.

Sizing
======

The sizing parameter is ``STASH_ENTRIES``, accepted from 12 to 40. It is set
at the first synthesis to bring the bank nearest 65,000 cells. If the bank is
still off at the end of the range, the planned size is corrected and nothing
is padded or cut.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``STASH_ENTRIES``
     - Synthesized bank cells
   * - 12
     - 20,980
   * - 24
     - 28,029
   * - 32
     - 33,014
   * - 40
     - 38,506

Every setting is far below 65,000, so the bank ships at 40, the nearest
setting, and nothing is padded. The planned size is corrected to about
38,500 cells per bank, 4,140 for the rule store and 9,207 of the top's own,
about 167,000 cells in all, with every level well below the sign-off capacity
of about 110,000 cells. The sweep is recorded in the run record Bank sizing
sweep.

RTL freeze
==========

The RTL is frozen at commit ``ac24225``, whose last changes (the gates on
the scan outputs and the two-stage core reset) were called for by the top's
routing and are recorded in the run record Top level first route. From the
freeze on, every RTL change names its reason from a report, a review or a
failing test, and CI runs coverage with the other function checks at every
level. One change has followed: the ring slave counts a read return only
while the core is out of reset (commit ``4720380``, for a failing case of
the top testbench's test ``resets``). It changes the top alone.

The outline is the one derived under Floorplan, and the frozen netlists
give the same sizes. The areas at freeze are those of ``make place`` on the
frozen RTL. Cell counts include the memories and, at the top, the five
partition instances.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Synthesized area (um2)
     - Placed area (um2)
     - Placed utilization
     - Outline (um)
   * - bank
     - 38,506
     - 12,718, of which 6,578 logic
     - 14,234
     - 64%
     - 164 x 140
   * - rule store
     - 4,140
     - 24,038, of which 162 logic
     - 24,856
     - 63%
     - 340 x 119, 340 x 116 from the re-derivation below
   * - top
     - 9,207
     - 1,576 of its own
     - 134,751 with the partitions
     - 77%
     - 1,066 x 166

The bank's outline follows from its 62% target as derived above: 13,827 um2
of cells, taps and macros at floorplan over a 22,300 um2 core, 164 x 140 um.
The rule store's width is set by its row of 17 macros. Its height was first
kept at the 119 um that the strip leaves, at 62.3%, and was then derived from
the 64% target like the bank's, which gives 340 x 116 um and 63.8% at
floorplan on the same frozen netlist. The top region above it grows to 24 um. The two-stage reset and the scan output gates added 5 registers and
16 gates to the top and changed no partition.
