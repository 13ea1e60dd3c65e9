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
       bucket are captured in flops, key piped
   * - B3
     - bank
     - 4 way compares on the macro read data and ``STASH_ENTRIES`` stash
       compares, hit vector and IDs registered
   * - B4, B5
     - bank
     - lowest ID among the ``4 + STASH_ENTRIES`` candidates (36 at the planned
       size), in two stages
   * - B6
     - bank
     - spare stage, used to split the compare or select where placement
       needs it
   * - B7
     - bank, south edge
     - bank result register
   * - R1
     - top, south band, beside each bank
     - result repeater, one per bank
   * - M
     - top, south band, near the result pins
     - merge of the four bank results, lowest ID wins
   * - O
     - top, under the result pins
     - result output register

A bank alone has a latency of 8 cycles, from B0 to B7. The merge always takes
all four banks. What a bank returns is set only by its valid bits, so an empty
spare returns a miss and no bank mask travels with the key. During migration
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

The stash holds ``STASH_ENTRIES`` entries of valid bit, value, mask and ID. The
planned size is 32 and the accepted range is 12 to 40. Each entry's data is
loaded through its own clock gate, and the valid bits are reset flops. The
stash takes bucket overflow and every rule that does not fit the bank's
positions.

Insert allocator
----------------

The rule store sends at most one rule per cycle on the insert bus. The bank
handles it in these steps:

* input register
* gather, fold and fit check, registered
* allocator, in a single cycle: read the 4 occupancy bits of the addressed
  bucket, take the lowest free way, else (or if the rule does not fit) the
  lowest free stash slot, else report bank-full, and update the occupancy and
  stash allocation in the same cycle
* grant register
* write the four value and mask macros of the way at the bucket row and the
  way's lane of the ID macro, or load the stash entry through its clock gate,
  and set the search-valid bit at the same edge
* response register

The macro write port and the stash gate enables are driven from the grant
register. No clock-gate enable ends the allocator loop, because a gate's clock
arrives well before the occupancy flops' once the tree is built.

Back-to-back inserts to one bucket are the normal case during a rehash. Since
the occupancy is updated in the decision cycle, they get consecutive free
slots. Each insert gets exactly one response, in insert order, at a fixed
latency of at most 8 cycles. A bank-full response leaves the rule unwritten and
sets the bank's sticky overflow bit. The bank reports its stash count and
whether it is empty.

The base loop must keep 50 ps of setup slack at SS on the routed database,
with propagated clocks, extracted parasitics and 5% OCV, so that the ECO's
condition fits into it.

Visibility of a new rule
------------------------

A slot's rule takes part in a search when its search-valid bit is set at the
search's B2 edge. The stash compares are aligned to the same B2 reference. The
way's macros are written at the same edge as the valid bit, and a read at that
edge returns the old row, so a search sees either the old state or the whole
new rule. The response is sent only after the valid bit is set, so every key
that enters the bank in the response cycle or later sees the rule.

Bank clear
----------

A bank clear resets, in one cycle, the search-valid bits, the allocator
occupancy, the stash valid bits, the stash count and the overflow bit. A core
reset does the same and also clears the pipeline valids and sets the positions
back to ``p[i] = i``. The macros keep their contents, which the cleared valid
bits hide. The top never clears a bank with an insert in flight.

A position write takes effect for the searches and inserts that reach B1 after
it. The top writes positions only into the spare bank or an empty bank, while
no migration runs, so its order against traffic does not matter.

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

After a core reset the rule store writes 0xFFFF into all 256 ID rows, which
takes 256 cycles, and reports busy until it is done. Every entry is then empty.

Commands
--------

Software stages a rule (value, mask, ID) in the rule store's registers over the
ring and then issues a command. The rule store runs one command at a time.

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

A rehash of a full region takes 512 read cycles plus the round trip through
the insert bus, the bank and the response bus, about 530 cycles against the
limit of 2,200 in the partition hand-off sheet, section Function.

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

The core side pops one entry per cycle. It holds the pop during a single insert
command (from its acceptance to the rule store's done), while a rule store
register read is outstanding and while the ring domain is in reset. The first
hold keeps a later command from starting before the insert is complete.

Apart from the FIFO and the read data register, the only crossings are the
reset synchronizers and the reset states passed between the two domains.

Resets
======

Both resets are asynchronous and active low at the pins. Each is synchronized
in two stages into its own domain. The flops reset synchronously, because no
ASAP7 scan flop has an asynchronous reset, so the synchronized reset asserts
two cycles after the pin. The partitions receive the synchronized core reset on
their own ``rst_n``. The core reset state is also synchronized into the ring
domain, and the ring reset state into the core domain.

* A core reset alone empties the banks, resets the positions, the region map,
  the spare, the threshold and the register file, and restarts the rule store's
  initialization. ``res_valid`` stays low and keys are ignored. The ring
  slave keeps forwarding and answers write and read request frames as not
  ready. The FIFO is emptied from both sides. The ring domain keeps its sticky
  overflow flag and its read data.
* A ring reset alone holds ``ring_out_valid`` low, ignores the ring input,
  clears the sticky overflow flag, the read data and its ready bit, and empties
  the FIFO from both sides. The core keeps running, including a command in
  progress, and only its FIFO read side is cleared.

Entries in the FIFO at the start of either reset are lost.

Both resets must be held for at least 8 ``ring_clk`` cycles (32 ns) with both
clocks running. The longest chain is a reset reaching the other domain's FIFO
side:

* up to 3 edges of its own clock for the two-stage synchronizer, since the
  first stage can miss the edge after the pin falls
* up to 3 edges of the other clock for the reset state to cross over
* 1 more edge of the other clock for the pointer clear

For a core reset this is 3 x 0.709 + 4 x 4.0 = 18.1 ns, and for a ring reset
3 x 4.0 + 4 x 0.709 = 14.8 ns, which the 32 ns minimum covers with margin. Every pipeline valid and every gated group resets in one
edge, because the reset is ORed into the gate enables.

Clock gating
============

The clock gates are ASAP7 ICG cells behind the ``atcam_clock_gate`` wrapper,
with the test enable tied to ``scan_en``. We gate the stash entries, the
pipeline valid groups, and the position and configuration registers. Since the
flops reset synchronously, the synchronized reset and the bank clear are ORed
into every gate enable whose group holds a reset flop. Otherwise a flop behind
a shut gate would keep its power-up state through reset.

Scan
====

Scan uses mux-D ASAP7 scan flops, which have only a QN output, so every chain
inverts. The flops are swapped after floorplan and stitched by location after
the first global placement. The RTL declares the scan ports at every level and
ties the scan outputs to 0.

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

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Region
     - Size (um)
     - Contents
   * - top, west
     - 20 x 140, between the bands
     - ring slave, ring FIFO, reset synchronizers, register file
   * - north band
     - full width x 10
     - K0 under the key pins, K1 above each bank, key bus, configuration bus
   * - south band
     - full width x 16
     - insert bus, responses, R1 beside each bank, M and O under the result
       pins
   * - bank 0 to 3
     - 176 x 140 each
     - 16 value and mask macros in two rows of eight along the north and south
       edges, in mirrored pairs facing one pin channel, the ID macro and the
       compare, stash and allocator logic in the middle
   * - rule store
     - 340 x 119
     - 17 macros in one row of mirrored pairs with 6 um pin channels, logic
       below them next to the south band
   * - top, above the rule store
     - 340 x 21
     - migration control, mover command and response registers

Derivation
----------

We estimate 0.13 um\ :sup:`2` per placed cell and count macros into the
utilization.

* Bank. The cells take 65,000 x 0.13 = 8,450 um\ :sup:`2`. The macros were
  planned at about 400 um\ :sup:`2` each, 6,800 um\ :sup:`2` for 17, so 62%
  needs about 24,600 um\ :sup:`2`, which 176 x 140 um gives. With the macro's
  LEF size of 361 um\ :sup:`2` the same outline is at 59%.
* Rule store. The cells take 15,000 x 0.13 = 1,950 um\ :sup:`2` and the
  macros 17 x 1,404 = 23,870 um\ :sup:`2`, so 64% needs about
  40,400 um\ :sup:`2`. The single macro row sets the width: 17 x 16.72 um of
  macros and nine 6 um pin channels make 338 um, rounded to 340 um, and the
  84 um macro row leaves 35 um of the 119 um height for logic.
* Strip. The height is 10 + 140 + 16 = 166 um. The width is
  20 + 4 x 176 + 340 um of regions and five 10 um channels, 1,114 um in all.
  That is 6.7 to 1 and about 185,000 um\ :sup:`2`.
* Bands. The south band carries the insert bus, the responses and the bank
  results, about 380 wires against about 580 horizontal tracks on M4 and M6
  in 16 um. The north band carries the key and the configuration bus, about
  150 wires in 10 um.
* Pin channels. A mirrored pair of rule store macros faces 534 M4 pins across
  its channel. A 6 um channel has about 290 vertical tracks on M3 and M5, so
  most pins leave over the macros on M5.

The channels between partitions are 10 um, with 12 um as the most allowed, and
hold no top logic. M7 is vertical in ASAP7, so every east-west top wire runs in
the bands. The partitions route and carry supply on M1 to M6, and the top uses
M1 to M7.

Pins
----

=============  ========================================================
Edge           Pins
=============  ========================================================
top north      key pins in the western third, ``clk`` at mid-strip
top south      result pins in the western third
top west       ring, ``ring_clk``, both resets, scan
bank north     key and configuration pins
bank south     insert, response, result and status pins
rule store     configuration and command pins north, insert and response
               pins south
=============  ========================================================

These sizes and utilizations are those of the first floorplan. The outline is
fixed at RTL freeze from the synthesized areas and the utilizations of 62%
(bank) and 64% (rule store).

Clock tree
==========

``clk`` enters at mid-strip on the north edge. The top builds a balanced trunk
along the bands to the partitions' clock pins and its own registers, and
balances the partitions' insertion delays from their timing views. The macro
clock pins hang on the register tree. ``ring_clk`` has a small tree of its own
in the west region.

The port budgets count from the mean clock arrival at the port registers, as
sign-off defines them, so the insertion delay cancels there. The neighbours,
however, see the ``clk`` pin, and with a balanced tree the whole insertion
delay of O adds to the result's delay at the pin. We therefore clock K0 and O
from a short early branch taken off the trunk near the ``clk`` pin, with a
latency of at most 150 ps at SS from the pin to their clock pins.

* Output against the pin. The result path has 709 - 320 - 20 = 369 ps for the
  branch, the clock-to-output of O and the output buffer and wire. A scan
  flop's clock-to-output is about 80 to 95 ps at SS in the kit's Liberty,
  and the output stage about 40 ps, so 150 ps leaves about 85 ps for derates.
* Input against the mean. K0 now captures ahead of the mean arrival, which the
  key input path pays for. With about 65 ps for the input buffer, wire and
  setup, the path holds while the mean arrival stays below about 490 ps.

K0 and O sit outside sign-off's window around the mean arrival, so the top's
sign-off configuration lists them as registers clocked apart for pin timing,
with this reason.

Power grid
==========

Each partition has M1 rails and M5 and M6 straps, with its supply pins on M6.
The top adds M7 straps over the whole strip and joins them to the partitions'
M6 pins. The static drop of 3% per rail (partition hand-off sheet, section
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

Sizing
======

The sizing parameter is ``STASH_ENTRIES``, planned at 32 and accepted from 12
to 40. It is set at the first synthesis to bring the bank nearest 65,000 cells.
If the bank is still off at the end of the range, the planned size is corrected
and nothing is padded or cut. The plan is 65,000 cells per bank, 15,000 for
the rule store and 18,000 of the top's own, about 293,000 placed cells in all,
with every level below the sign-off capacity of about 110,000 cells.

Status
======

The outline and the partition budgets are those of the first floorplan. RTL
freeze has not been declared.
