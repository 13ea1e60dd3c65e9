=========================
Aniseed-ATCAM interface
=========================

The design has three interfaces: the search path, which takes one key per
cycle and gives its result 13 cycles later, the configuration ring on its own
clock, and scan. Software reaches every register over the ring. The banks and
the rule store are hardened partitions, and their ports are given here as
well, so that each can be verified on its own. Matching, the pipeline and the
floorplan are in the design plan.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 0.709 ns
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 4.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan enable, 0 in function, 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains, one bit per chain; ``scan_out`` is 0 while ``scan_en``
       is 0
   * - ``key_valid``, ``key_data``
     - in
     - 1, 128
     - search key, one per cycle, no backpressure
   * - ``res_valid``, ``res_hit``, ``res_id``
     - out
     - 1, 1, 16
     - search result, 13 cycles after its key
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring words to the next node, registered

``res_hit`` and ``res_id`` are 0 in every cycle with ``res_valid = 0``. A miss
gives ``res_hit = 0`` and ``res_id = 0``.

=====================  ==========================  ========
Scan pins              Chain                       Clock
=====================  ==========================  ========
``[3b+2:3b]``          bank b, three chains        ``clk``
``[12]``               rule store                  ``clk``
``[14:13]``            top core logic              ``clk``
``[15]``               top ring slave              ``ring_clk``
=====================  ==========================  ========

Every chain inverts, because the scan flops have only a QN output. In the RTL
every scan output is tied to 0, and the chains exist only after scan
insertion.

Bank ports
==========

``atcam_bank`` has the parameter ``STASH_ENTRIES`` (default 40, legal 12 to
40). The top sets no override, so the default ships. Every input is
registered at the bank's edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - scan chains
   * - ``key_valid``, ``key_data``
     - in
     - 1, 128
     - search key from K1
   * - ``res_valid``, ``res_hit``, ``res_id``
     - out
     - 1, 1, 16
     - bank result from B7, 8 cycles after the key
   * - ``cfg_valid``
     - in
     - 1
     - position write strobe
   * - ``cfg_addr``
     - in
     - 4
     - position index 0 to 13 (14 and 15 are ignored)
   * - ``cfg_data``
     - in
     - 7
     - position value
   * - ``cfg_clear``
     - in
     - 1
     - bank clear, a one-cycle pulse
   * - ``ins_valid``
     - in
     - 1
     - insert request, at most one per cycle, in any cycle
   * - ``ins_value``, ``ins_mask``
     - in
     - 128 each
     - rule value and mask
   * - ``ins_id``
     - in
     - 16
     - rule ID
   * - ``ack_valid``
     - out
     - 1
     - one response per insert, 5 cycles after its ``ins_valid``
   * - ``ack_full``
     - out
     - 1
     - 1 for bank-full, the rule is not written
   * - ``ack_stash``
     - out
     - 1
     - 1 for a stash slot, 0 for a way
   * - ``ack_slot``
     - out
     - 6
     - way (0 to 3) or stash slot (0 to ``STASH_ENTRIES - 1``), 0 on bank-full
   * - ``sts_stash_count``
     - out
     - 6
     - number of valid stash slots
   * - ``sts_overflow``
     - out
     - 1
     - sticky, set by any bank-full response
   * - ``sts_empty``
     - out
     - 1
     - registered, 1 when no way and no stash slot is valid

The timing of inserts, responses, status, clears and position writes at the
bank pins is given in the design plan, section Bank. ``ack_full``,
``ack_stash`` and ``ack_slot`` are 0 in every cycle in which ``ack_valid`` is
0.

Rule store ports
================

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - as on the bank
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1
     - scan chain
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - register access strobe, ``cfg_write = 1`` for a write
   * - ``cfg_addr``
     - in
     - 5
     - local register, the low five bits of the top address 0x020 to 0x03F
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``sts_rvalid``, ``sts_rdata``
     - out
     - 1, 32
     - read data, exactly one cycle after the read strobe, ``sts_rdata``
       loaded in every cycle and valid only with ``sts_rvalid``
   * - ``cmd_valid``
     - in
     - 1
     - command strobe, only while ``sts_busy = 0``
   * - ``cmd_op``
     - in
     - 2
     - 0 insert entry, 1 rehash region, 2 read entry
   * - ``cmd_entry``
     - in
     - 11
     - entry for insert and read, region ``cmd_entry[10:9]`` for rehash
   * - ``cmd_bank``
     - in
     - 2
     - target bank, the owner for an insert and the spare for a rehash
   * - ``sts_busy``
     - out
     - 1
     - high for the 256 cycles after reset, and from the cycle after a
       command strobe to the done cycle
   * - ``sts_done``
     - out
     - 1
     - one-cycle pulse when a command finishes
   * - ``sts_result``
     - out
     - 3
     - result code, valid with ``sts_done`` and held after it
   * - ``sts_ack_stash``, ``sts_ack_slot``
     - out
     - 1, 6
     - slot of the last accepted single insert
   * - ``ins_valid``
     - out
     - 4
     - insert valid, bit b for bank b, one-hot or zero
   * - ``ins_value``, ``ins_mask``, ``ins_id``
     - out
     - 128, 128, 16
     - insert bus, common to the four banks
   * - ``ack_valid``, ``ack_full``, ``ack_stash``
     - in
     - 4 each
     - responses, bit b from bank b
   * - ``ack_slot``
     - in
     - 24
     - bank b at ``[6b+5:6b]``

``sts_result`` uses the RESULT codes below (0, 2, 3, 4 and 6). The command
timings at the rule store pins are given in the design plan, section Rule
store.

Register map
============

Registers are reached over the ring with 16-bit word addresses and 32-bit
data. A read of an unmapped address returns 0 and a write to one is ignored.
Bits outside a register's fields are ignored on write and read as 0.
Writes to read-only registers are ignored, except for the clear of
``STATUS[2]``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - VERSION
     - RO
     - 0x41540001
     - [31:0] version
   * - 0x001
     - STATUS
     - RO, W1C
     - 0x00E43001
     - see below
   * - 0x002
     - COMMAND
     - WO
     - 0
     - [1:0] op, [26:16] entry, read as 0
   * - 0x003
     - RESULT
     - RO
     - 0
     - [0] done, [3:1] code, [4] stash, [10:5] slot
   * - 0x004
     - THRESHOLD
     - RW
     - 24
     - [5:0] stash threshold
   * - 0x005
     - STASH_COUNT
     - RO
     - 0
     - bank b stash count at [8b+5:8b]
   * - 0x020 to 0x023
     - STAGED_VALUE0 to 3
     - RW
     - 0
     - staged value, word 0 is bits 31:0
   * - 0x024 to 0x027
     - STAGED_MASK0 to 3
     - RW
     - 0
     - staged mask
   * - 0x028
     - STAGED_ID
     - RW
     - 0
     - [15:0] staged ID
   * - 0x030 to 0x033
     - READ_VALUE0 to 3
     - RO
     - 0
     - value of the last read entry
   * - 0x034 to 0x037
     - READ_MASK0 to 3
     - RO
     - 0
     - mask of the last read entry
   * - 0x038
     - READ_ID
     - RO
     - 0
     - [15:0] ID of the last read entry
   * - 0x100 + 16b + i
     - POSITION b, i
     - RW
     - i
     - [6:0] position ``p[i]`` of bank b, i = 0 to 13

The rule store window (0x020 to 0x03F) is passed to the rule store with
``cfg_addr = addr[4:0]``, during a migration as well. The top keeps a
readable copy of every position. POSITION addresses with i = 14 or 15 are
unmapped, and a write to one is ignored without setting ``STATUS[2]``.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - [0]
     - busy: rule store initialization or a command running
   * - [1]
     - migration running
   * - [2]
     - position write refused, sticky, cleared by a write to STATUS with bit 2
       set
   * - [7:4]
     - reselection trigger, bit 4+b for bank b
   * - [11:8]
     - overflow, bit 8+b is ``sts_overflow`` of bank b
   * - [13:12]
     - spare bank
   * - [23:16]
     - region map, the bank of region r at [17+2r:16+2r]

The reset value holds busy (initialization), spare bank 3 and region r mapped
to bank r. Busy drops when the 256-cycle initialization ends, which gives
0x00E43000.

The trigger of bank b is set while b is not the spare and either its stash
count is greater than THRESHOLD or its overflow bit is set.

Commands and results
====================

A write to COMMAND starts a command. Op 0 is ignored and leaves RESULT as it
is.

=====  =============  =====================================================
Op     Command        Action
=====  =============  =====================================================
1      insert         insert the staged rule into entry ``[26:16]``
2      migrate        rehash region ``[26:25]`` into the spare bank
3      read entry     load entry ``[26:16]`` into READ_VALUE, READ_MASK and
                      READ_ID when it finishes
=====  =============  =====================================================

Software reads READ_VALUE, READ_MASK and READ_ID after RESULT shows the read
entry's ``done``. A read that the core serves earlier returns the previous
entry.

=====  ===============  ===================================================
Code   Name             Meaning
=====  ===============  ===================================================
0      ok               the command finished
1      busy             refused, a command or the initialization is running
2      bank full        the bank refused the rule, the entry is unchanged
3      entry occupied   refused, the entry holds a rule
4      reserved ID      refused, the staged ID is 0xFFFF
5      spare region     refused, the region maps to the spare bank
6      aborted          the migration met bank-full and was undone
=====  ===============  ===================================================

An accepted command clears ``done`` and the code, and sets them when it
finishes. A refused command (code 1 or 5) sets ``done`` and its code at once
and does nothing else. ``stash`` and ``slot`` change only when a single insert
finishes with code 0, so they always give the slot of the last rule inserted
that way.

The checks of an insert into entry ``e`` run in this order: busy, spare region
(the region ``e[10:9]`` maps to the spare), entry occupied, reserved ID, and
then the owner bank's response. A migration checks busy and the spare region.
A read entry checks busy only.

Migration
---------

A migration of region ``r`` runs with the spare as target and sets
``STATUS[1]``. On an ok finish the top clears the old bank, maps region ``r``
to the former spare, maps the region that pointed at the spare to the old bank
and makes the old bank the spare. On an abort the top clears the spare and
keeps the map. Either way ``STATUS[1]`` drops when RESULT reports the finish.
A STATUS or STASH_COUNT read served within 12 ``clk`` cycles of the finish can
still show the cleared bank's old overflow bit and stash count.

Position writes
---------------

A POSITION write to bank b is accepted when no migration runs and bank b is
the spare or empty (``sts_empty``). Any other POSITION write is refused, sets
``STATUS[2]`` and changes nothing. An accepted write takes effect for the
searches and inserts that reach the bank's B1 stage after it.

Insert and response buses
=========================

The rule store drives at most one rule per cycle on the insert bus, to one
bank. The top carries the insert, response and configuration buses through
register stages of fixed latency in the south band (design plan, section
South band). Each bank answers every insert with one response, in insert
order, 5 cycles after the insert at its pins. The slot rule is:

* a rule that fits the bank goes to the lowest free way of its bucket
* a rule that does not fit, or whose bucket is full, goes to the lowest free
  stash slot
* with no stash slot free the response is bank-full and the rule is not
  written

In the ECO revision, a rule that fits but whose bucket is full takes a stash
slot only while the stash count is below ``STASH_ENTRIES - 4`` (36). At 36 or
more it gets bank-full, the rule is not written and the sticky overflow bit
is set. A rule that does not fit still takes any free slot, the last four
included. Everything else on the buses is the same in both revisions.

The occupancy is updated in the cycle of the decision, so back-to-back inserts
to one bucket get consecutive free slots. The response is sent only after the
rule's search-valid bit is set.

During a rehash the rule store counts the outstanding inserts, and its done
pulse never comes while one is outstanding.

Ring frames
===========

Every ring word has ``ring_in_valid = 1``. A frame is a header word followed in
the next cycle by a data word, and gaps come only between frames. The first
valid word after a ring reset is taken as a header, so the previous node must
send whole frames.

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
[31:24]    hop         nodes still to pass
[23]       taken       set by the node that takes the frame
[22:21]    status      filled by the node that takes the frame
[20]       overflow    the taking node's sticky overflow flag
[19:18]    op          0 write, 1 read request, 2 collect, 3 reserved
[17:16]    reserved    0
[15:0]     addr        register address
=========  ==========  ====================================================

=======  =============  ====================================================
Status   Name           Meaning
=======  =============  ====================================================
0        not served     op 3, the data word passes unchanged
1        accepted       pushed into the FIFO, or read data returned
2        not ready      the core is in reset, or no read data is ready
3        dropped        the FIFO was full, the frame was not pushed
=======  =============  ====================================================

Forwarding
----------

The node forwards every word one ``ring_clk`` cycle later on ``ring_out_*``.

* A frame with ``taken = 1`` passes unchanged.
* A frame with ``taken = 0`` and ``hop != 0`` passes with ``hop``
  decremented.
* A frame with ``taken = 0`` and ``hop = 0`` is taken. Its header goes on with
  ``taken = 1``, the status filled and the overflow field set to the sticky
  overflow flag as it stood before this frame. Its data word goes on
  unchanged, except for a collect that returns data.

Taken frames
------------

* Write and read request. The frame is pushed into the FIFO with status 1. It
  gets status 2 and is not pushed while the core is in reset, or status 3 if
  the FIFO is full, which also sets the sticky overflow flag. The data word of
  a read request is ignored. A pushed read request clears the ready bit.
* Collect. If read data is ready, the status is 1, the data word is replaced
  by the read data and the ready bit is cleared. Otherwise the status is 2 and
  the data word passes unchanged. A collect is answered during a core reset
  as well.

The core serves the FIFO in order. When a read completes, the core writes its
data into the ring-domain read data register and sets the ready bit. A read
is not started until the previous read's data has reached that register. A
collect always returns the data of the last completed read.

Every taken collect frame reports the sticky overflow flag and clears it. A
ring reset clears it as well.

Status bits
===========

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bit
     - Set by
     - Cleared by
   * - bank ``sts_overflow``, ``STATUS[11:8]``
     - a bank-full response
     - a bank clear or a core reset
   * - ``STATUS[2]``
     - a refused position write
     - a STATUS write with bit 2 set, or a core reset
   * - ``STATUS[1]``
     - an accepted migration
     - the migration's finish, or a core reset
   * - RESULT ``done``
     - the finish or refusal of a command
     - the acceptance of a command, or a core reset
   * - ring overflow flag
     - a frame dropped on a full FIFO
     - a taken collect frame, which reports it, or a ring reset
   * - ring ready bit
     - read data written by the core
     - a pushed read request, a collect with status 1, or a ring reset

Resets
======

Each reset must be held for at least 8 ``ring_clk`` cycles (32 ns), with both
clocks running. While the logic behind a port is in reset, that port accepts
nothing. Either reset can be asserted alone, and the two can overlap in either
order.

Core reset alone
----------------

* From the second ``clk`` edge after the first edge at which ``rst_n`` is
  sampled low, ``res_valid`` is 0 and the keys in flight get no result.
  Results due earlier are delivered. A key is accepted from the second
  ``clk`` cycle after the first edge at which ``rst_n`` is sampled high,
  and keys in earlier cycles get no result.
* The banks are emptied, and the positions, the region map, the spare (bank
  3), THRESHOLD (24), STATUS and RESULT return to their reset values. A
  command in progress is lost.
* The rule store writes 0xFFFF into every ID row and is busy for 256 cycles,
  so every entry is empty. A command in that time gets code 1.
* The ring node keeps forwarding. Write and read request frames get status 2
  until the ring domain sees the core out of reset, up to 4 ``ring_clk``
  cycles after ``rst_n`` rises, so a frame in that time can get either status
  1 or 2. Request frames can still get status 1 up to 4 ``ring_clk`` cycles
  after ``rst_n`` falls, and a request that gets status 1 after ``rst_n``
  falls is lost with the FIFO.
* The FIFO is emptied from both sides. The ring domain keeps its overflow
  flag, ready bit and read data, and a collect still returns the data if it
  is ready. A read request lost in the FIFO never sets the ready bit.

Ring reset alone
----------------

* Words sampled at the first ``ring_clk`` edge at which ``ring_rst_n`` is
  sampled low and at the next edge are still forwarded, and a write or read
  request among them can be taken and is then applied or lost. From the edge
  after, ``ring_out_valid`` is 0 and the input is ignored. Frames are taken
  from the second ``ring_clk`` cycle after the first edge at which
  ``ring_rst_n`` is sampled high.
* The overflow flag, the ready bit and the read data are cleared.
* The FIFO is emptied from both sides, and the core holds its pops until it
  sees the ring out of reset. Entries in the FIFO at the start of the reset
  are lost. Read data that the core returns during the reset is lost.
* Everything else in the core keeps its state. Searches go on, and a command
  in progress finishes and reports in RESULT.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two inserts to one bucket, back to back
     - They get consecutive free slots (ways first, then stash slots), and
       their responses come in insert order.
   * - A search and an insert on one row
     - A search sees the old state of the slot or the whole new rule, never a
       half-written slot. A rule is visible to every search that reaches B2
       after its valid bit is set, so every key that enters the bank in the
       response cycle or later sees it. For keys that enter earlier the order
       is free.
   * - The switch at the end of a rehash
     - The old bank is cleared only after every response is back, so every
       search sees each rule in at least one bank and the results do not
       change across the switch.
   * - Bank-full during a rehash, with rules in flight
     - The rule store stops sending and waits for every outstanding response.
       Rules in flight may still be placed. Only then does it finish with code
       6, and the top clears the spare, so no rule lands in the spare after
       the clear. The map is unchanged.
   * - A ring write during a rehash
     - Writes to the rule store window and THRESHOLD are accepted. COMMAND
       gets code 1 and does nothing. POSITION writes are refused and set
       ``STATUS[2]``. Reads are served.
   * - A POSITION write to a bank that is neither the spare nor empty
     - Refused, ``STATUS[2]`` is set, the position is unchanged.
   * - A write or read request on a full FIFO
     - The frame is dropped with status 3 and the sticky overflow flag is set.
   * - A command while another runs, or during initialization
     - Code 1, nothing else happens.
   * - A migration command right after a single insert
     - The FIFO pop is held from the insert's acceptance until the rule store
       is done, so the migration command waits in the FIFO and then runs with
       the new rule already in the mirror.
   * - An insert into an occupied entry
     - Code 3, the mirror and the banks are unchanged.
   * - An insert with staged ID 0xFFFF
     - Code 4, the mirror and the banks are unchanged.
   * - An insert into, or a migration of, the spare's region
     - Code 5. After every finished migration the spare's region is the one
       that pointed at the new spare, and it stays empty.
   * - A POSITION write while a migration runs
     - Refused for every bank, ``STATUS[2]`` is set.
   * - A write followed by a read of the same register
     - The FIFO keeps ring order, so the read returns the written value.
   * - Two read requests before a collect
     - The reads complete in order, and each sets the ready bit as it
       completes. A collect can therefore return the first read's data while
       the second is in flight, and it returns the second's only once that
       read completes.
   * - A collect while a read is in flight
     - Status 2, the data word passes unchanged.
   * - A core reset in mid-transfer
     - FIFO entries, a command in progress and every rule are lost. The ring
       domain keeps its overflow flag, ready bit and read data.
   * - A ring reset in mid-transfer
     - FIFO entries, the ring words that the reset ignores (section Ring
       reset alone) and the read data are lost. The core keeps its
       registers, rules and any command in progress.

ECO revision
============

The ECO revision returns one outcome that the base revision never does: an
insert of a rule that fits the owner bank can finish with code 2 (bank full)
while the bank's stash still has free slots. Software sees code 2 in RESULT,
the bank's overflow bit and trigger set in STATUS, and a count of 36 to 39 for
that bank in STASH_COUNT. The rule is not in the mirror, as for every
bank-full. During a migration the same response aborts the rehash (code 6).
VERSION and every other register are the same in both revisions.

.. list-table:: Requests that meet, ECO revision
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two inserts to one full bucket, back to back, at a stash count of 35
     - The first takes stash slot 35, and the second, which sees the count of
       36 in its own allocator cycle, gets bank-full.
   * - A rule that does not fit at a stash count of 36 to 39
     - It takes the slot given by the count, with no response change.
   * - A rule that does not fit at a stash count of 40
     - Bank-full, as in the base revision.
   * - A rehash into the spare that meets the reserve
     - The first bucket overflow at a count of 36 or more gets bank-full, the
       rehash stops sending, waits for the rules in flight (which are placed
       by the same rule, so a no-fit rule behind it can still take a reserved
       slot) and finishes with code 6. The top clears the spare, the map is
       unchanged, and the sticky overflow bit of the spare is cleared with it.
   * - A retry after such an abort
     - The spare starts empty. After new positions are written, a migration
       of the same region runs as any other.

Partition port budgets
======================

The budgets are derived in the document Partition port budgets. Each is the
input or output delay of the partition's functional SDC, counted from the
mean clock arrival at the partition's port registers, and every ``-min``
delay is 0. They are those of the first floorplan.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Partition
     - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - bank
     - ``key_valid``, ``key_data``
     - 350
     -
   * - bank
     - ``res_valid``, ``res_hit``, ``res_id``
     -
     - 315
   * - bank
     - ``ins_*``, ``cfg_*``
     - 425
     -
   * - bank
     - ``ack_*``, ``sts_*``
     -
     - 395
   * - bank
     - ``rst_n``
     - 315
     -
   * - rule store
     - ``cfg_*``
     - 315
     -
   * - rule store
     - ``cmd_*``
     - 340
     -
   * - rule store
     - ``ack_*``
     - 425
     -
   * - rule store
     - ``ins_*``, ``sts_*``
     -
     - 395
   * - rule store
     - ``rst_n``
     - 315
     -

In ``func`` the ``scan_out`` ports of the partitions have the nominal output
budget of the top's, given in the design plan, section Clocks and modes, and
``scan_in`` is held at 0. The top gates each of its ``scan_out`` pins with
``scan_en``, so in ``func`` they are constant and start no path. In ``shift`` the scan ports have 3 ns on each side.
